// -----------------------------------------------------------------------------
// noe_reset_sync.sv : reset synchronizer with test bypass
// -----------------------------------------------------------------------------
module noe_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset
);

    logic reset_meta;
    logic reset_sampled;

    always_ff @(posedge clk) begin
        reset_meta    <= ~reset_n;
        reset_sampled <= reset_meta;
    end

    // The tester drives the reset pin directly in shift mode
    assign reset = test_mode ? ~reset_n : reset_sampled;

endmodule
