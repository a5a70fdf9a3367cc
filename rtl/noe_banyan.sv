// -----------------------------------------------------------------------------
// noe_banyan.sv : two-level banyan switch for four lanes
// -----------------------------------------------------------------------------
module noe_banyan (
    input  logic         clk,
    input  logic         reset,
    input  logic [511:0] word_data,
    input  logic [7:0]   word_lane,
    input  logic [3:0]   word_valid,
    output logic [511:0] route_data,
    output logic [3:0]   route_valid
);

    // The first level carries destination bit 0 on top of the word
    logic [128:0] middle_data  [4];
    logic [3:0]   middle_valid;
    logic [3:0]   collision;

    // Level 1, destination bit 1, lanes e and e+2
    for (genvar element = 0; element < 2; element++) begin : g_level1
        noe_banyan_element #(
            .WIDTH (129)
        ) u_element (
            .upper_data    ({word_lane[2*element], word_data[128*element +: 128]}),
            .upper_steer   (word_lane[2*element+1]),
            .upper_valid   (word_valid[element]),
            .lower_data    ({word_lane[2*element+4], word_data[128*element+256 +: 128]}),
            .lower_steer   (word_lane[2*element+5]),
            .lower_valid   (word_valid[element+2]),
            .output0_data  (middle_data[element]),
            .output0_valid (middle_valid[element]),
            .output1_data  (middle_data[element+2]),
            .output1_valid (middle_valid[element+2]),
            .collision     (collision[element])
        );
    end

    // Level 2, destination bit 0, positions 2f and 2f+1
    for (genvar element = 0; element < 2; element++) begin : g_level2
        noe_banyan_element #(
            .WIDTH (128)
        ) u_element (
            .upper_data    (middle_data[2*element][127:0]),
            .upper_steer   (middle_data[2*element][128]),
            .upper_valid   (middle_valid[2*element]),
            .lower_data    (middle_data[2*element+1][127:0]),
            .lower_steer   (middle_data[2*element+1][128]),
            .lower_valid   (middle_valid[2*element+1]),
            .output0_data  (route_data[256*element +: 128]),
            .output0_valid (route_valid[2*element]),
            .output1_data  (route_data[256*element+128 +: 128]),
            .output1_valid (route_valid[2*element+1]),
            .collision     (collision[element+2])
        );
    end

    // No two words on one output
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (collision == 4'b0000);
        end
    end

endmodule
