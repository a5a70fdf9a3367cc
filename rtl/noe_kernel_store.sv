// -----------------------------------------------------------------------------
// noe_kernel_store.sv : kernel banks, pass 14 read and skid
// -----------------------------------------------------------------------------
module noe_kernel_store (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         stall,
    input  logic         read_start,
    input  logic         write_valid,
    input  logic [9:0]   write_beat,
    input  logic [255:0] write_data,
    output logic [255:0] kernel_data
);

    localparam int GROUP = 64;

    // =========================================================================
    // Bank port registers
    // =========================================================================

    // One column of banks is open at a time, north and south alike
    logic [7:0]   port_address;
    logic [3:0]   port_select;
    logic         port_read;
    logic         port_write;
    logic [255:0] port_data;
    logic [3:0]   next_select;
    logic [3:0]   write_select;

    assign next_select = (port_address == 8'd255) ? {port_select[2:0], 1'b0} : port_select;

    always_comb begin
        write_select = 4'b0000;
        write_select[write_beat[9:8]] = 1'b1;
    end

    // A stall in cycle S keeps the start for the next cycle, as in the lanes
    logic start_pending;
    logic read_begin;

    assign read_begin = read_start | start_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= read_begin & stall;
        end
    end

    // Read and write sequencing
    always_ff @(posedge clk) begin
        if (reset) begin
            port_read   <= 1'b0;
            port_write  <= 1'b0;
            port_select <= 4'b0000;
        end else if (read_begin) begin
            if (!stall) begin
                port_read   <= 1'b1;
                port_write  <= 1'b0;
                port_select <= 4'b0001;
            end
        end else if (port_read) begin
            if (!stall) begin
                port_read   <= |next_select;
                port_select <= next_select;
            end
        end else if (write_valid) begin
            port_write  <= 1'b1;
            port_select <= write_select;
        end else begin
            port_write  <= 1'b0;
            port_select <= 4'b0000;
        end
    end

    // Bank row address
    always_ff @(posedge clk) begin
        if (read_begin) begin
            port_address <= 8'd0;
        end else if (port_read) begin
            if (!stall) begin
                port_address <= port_address + 8'd1;
            end
        end else if (write_valid) begin
            port_address <= write_beat[7:0];
        end
    end

    // Write data
    for (genvar group = 0; group < 256 / GROUP; group++) begin : g_port_data
        logic             data_clock;
        logic [GROUP-1:0] data_group;

        noe_clock_gate u_gate (
            .clk     (clk),
            .enable  (write_valid),
            .scan_en (scan_en),
            .gclk    (data_clock)
        );

        always_ff @(posedge data_clock) begin
            data_group <= write_data[GROUP*group +: GROUP];
        end

        assign port_data[GROUP*group +: GROUP] = data_group;
    end

    // =========================================================================
    // Banks
    // =========================================================================

    logic [127:0] north_rdata [4];
    logic [127:0] south_rdata [4];

    // North, kernel beat bits [127:0]
    noe_sram_256x128 u_kbank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (port_select[0]),
        .we      (port_write),
        .addr    (port_address),
        .wdata   (port_data[127:0]),
        .rdata   (north_rdata[0])
    );

    noe_sram_256x128 u_kbank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (port_select[1]),
        .we      (port_write),
        .addr    (port_address),
        .wdata   (port_data[127:0]),
        .rdata   (north_rdata[1])
    );

    noe_sram_256x128 u_kbank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (port_select[2]),
        .we      (port_write),
        .addr    (port_address),
        .wdata   (port_data[127:0]),
        .rdata   (north_rdata[2])
    );

    noe_sram_256x128 u_kbank3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (port_select[3]),
        .we      (port_write),
        .addr    (port_address),
        .wdata   (port_data[127:0]),
        .rdata   (north_rdata[3])
    );

    // South, kernel beat bits [255:128]
    noe_sram_256x128 u_kbank4 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (port_select[0]),
        .we      (port_write),
        .addr    (port_address),
        .wdata   (port_data[255:128]),
        .rdata   (south_rdata[0])
    );

    noe_sram_256x128 u_kbank5 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (port_select[1]),
        .we      (port_write),
        .addr    (port_address),
        .wdata   (port_data[255:128]),
        .rdata   (south_rdata[1])
    );

    noe_sram_256x128 u_kbank6 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (port_select[2]),
        .we      (port_write),
        .addr    (port_address),
        .wdata   (port_data[255:128]),
        .rdata   (south_rdata[2])
    );

    noe_sram_256x128 u_kbank7 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (port_select[3]),
        .we      (port_write),
        .addr    (port_address),
        .wdata   (port_data[255:128]),
        .rdata   (south_rdata[3])
    );

    // =========================================================================
    // Read data, skid and output
    // =========================================================================

    // A read issued in a stall cycle is discarded, because the address
    // holds and the same read is issued again in the next cycle
    logic         read_valid;
    logic [3:0]   read_column;
    logic         skid_full;
    logic [255:0] skid_data;
    logic [255:0] fresh_data;
    logic         skid_load;
    logic         output_load;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= port_read & ~stall;
        end
    end

    always_ff @(posedge clk) begin
        read_column <= port_select;
    end

    // Column select
    always_comb begin
        fresh_data = '0;
        for (int column = 0; column < 4; column++) begin
            if (read_column[column]) begin
                fresh_data = fresh_data | {south_rdata[column], north_rdata[column]};
            end
        end
    end

    // Skid register state
    always_ff @(posedge clk) begin
        if (reset) begin
            skid_full <= 1'b0;
        end else if (stall) begin
            skid_full <= skid_full | read_valid;
        end else begin
            skid_full <= 1'b0;
        end
    end

    // Only the first cycle of a stall run sees a valid word leave the banks
    assign skid_load   = stall & read_valid;
    assign output_load = ~stall & (read_valid | skid_full);

    for (genvar group = 0; group < 256 / GROUP; group++) begin : g_skid
        logic             skid_clock;
        logic [GROUP-1:0] skid_group;

        noe_clock_gate u_gate (
            .clk     (clk),
            .enable  (skid_load),
            .scan_en (scan_en),
            .gclk    (skid_clock)
        );

        always_ff @(posedge skid_clock) begin
            skid_group <= fresh_data[GROUP*group +: GROUP];
        end

        assign skid_data[GROUP*group +: GROUP] = skid_group;
    end

    // Kernel output register
    for (genvar group = 0; group < 256 / GROUP; group++) begin : g_output
        logic             output_clock;
        logic [GROUP-1:0] output_group;

        noe_clock_gate u_gate (
            .clk     (clk),
            .enable  (output_load),
            .scan_en (scan_en),
            .gclk    (output_clock)
        );

        always_ff @(posedge output_clock) begin
            if (skid_full) begin
                output_group <= skid_data[GROUP*group +: GROUP];
            end else begin
                output_group <= fresh_data[GROUP*group +: GROUP];
            end
        end

        assign kernel_data[GROUP*group +: GROUP] = output_group;
    end

    // Read and write never overlap
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!((port_read || read_begin) && (write_valid || port_write)));
        end
    end

endmodule
