// -----------------------------------------------------------------------------
// noe_lane_register.sv : clock-gated data register of the lane
// -----------------------------------------------------------------------------
module noe_lane_register #(
    parameter int WIDTH = 32,
    parameter int SLICE = 32
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

    // One clock gate per slice
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        localparam int LOW  = slice * SLICE;
        localparam int HIGH = (LOW + SLICE > WIDTH) ? WIDTH - 1 : LOW + SLICE - 1;

        logic              gated_clock;
        logic [HIGH:LOW]   slice_q;

        noe_clock_gate u_gate (
            .clk     (clk),
            .enable  (enable),
            .scan_en (scan_en),
            .gclk    (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            slice_q <= d[HIGH:LOW];
        end

        assign q[HIGH:LOW] = slice_q;
    end

endmodule
