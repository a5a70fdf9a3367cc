// -----------------------------------------------------------------------------
// noe_sram_256x128.sv : single-port 256 x 128 bank wrapper
// -----------------------------------------------------------------------------
module noe_sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    // Scan shift must not disturb the array
    logic ce_gated;

    assign ce_gated = ce & ~scan_en;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ce_gated),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
