// -----------------------------------------------------------------------------
// noe_round.sv : output rounding of one butterfly value
// -----------------------------------------------------------------------------
// Kept as its own module in synthesis, so that the bits below the window
// survive and half to even can be patched in with gates only
(* keep_hierarchy *)
module noe_round (
    input  logic [32:0] value,
    input  logic [1:0]  shift,
    output logic [15:0] rounded
);

    // Revision A, round half up
    logic [16:0] window;
    logic [16:0] window_rounded;

    always_comb begin
        case (shift)
            2'd0:    window = value[30:14];
            2'd1:    window = value[31:15];
            default: window = value[32:16];
        endcase
    end

    assign window_rounded = window + 17'd1;
    assign rounded        = window_rounded[16:1];

endmodule
