// -----------------------------------------------------------------------------
// noe_lane_address.sv : lane read, unload and load addresses
// -----------------------------------------------------------------------------
module noe_lane_address (
    input  logic [1:0] lane_index,

    // Pass read order
    input  logic [9:0] insert_at,
    input  logic [9:0] insert_below,
    input  logic       corner_row,
    input  logic       corner_column,
    input  logic       flip_bit3,
    input  logic       padding,
    input  logic [9:0] step,
    output logic [9:0] read_address,
    output logic       read_pad,

    // Unload and load
    input  logic [8:0] unload_beat,
    output logic [9:0] unload_address,
    output logic       unload_own,
    input  logic [7:0] load_word,
    output logic [9:0] load_address
);

    // Pair index, permuted in the corner-turn passes
    logic [8:0] pair;

    always_comb begin
        pair = step[9:1];
        if (corner_row) begin
            pair[3:0] = {step[1] ^ lane_index[1], step[4:2]};
        end
        if (corner_column) begin
            pair[3:0] = {step[2] ^ lane_index[1], step[1], step[4:3]};
        end
    end

    // Pair member inserted at one address bit
    logic [9:0] inserted;

    assign inserted = ({pair, 1'b0} & ~insert_below & ~insert_at)
                    | ({1'b0, pair} & insert_below)
                    | ({10{step[0]}} & insert_at);

    // Odd lanes swap bit 3 in the return column layout and where pairs are w, w^1
    always_comb begin
        read_address    = inserted;
        read_address[3] = inserted[3] ^ (flip_bit3 & lane_index[0]);
    end

    // Pass 1 reads the zero padding without a bank access
    assign read_pad = padding & (read_address[9] | read_address[2]);

    // Unload: beat u, row u[8:3], word 2 * u[2:0] + lane_index[0]
    assign unload_address = {1'b0, unload_beat[8:4], unload_beat[3] ^ lane_index[0], 1'b0, unload_beat[2:1]};
    assign unload_own     = unload_beat[0] == lane_index[1];

    // Load: word m to row m[7:2], w = 4 * m[1:0] + lane_index
    assign load_address = {1'b0, load_word[7:2], 1'b0, load_word[1:0]};

endmodule
