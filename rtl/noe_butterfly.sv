// -----------------------------------------------------------------------------
// noe_butterfly.sv : radix-2 butterfly with complex multiplier
// -----------------------------------------------------------------------------
module noe_butterfly (
    input  logic               clk_core,
    input  logic               scan_en,
    input  logic               advance,

    // Static during a pass
    input  logic               inverse,
    input  logic               kernel,

    // Stage inputs
    input  logic [5:0]         twiddle_index,
    input  logic [31:0]        a_sample,
    input  logic [31:0]        b_sample,
    input  logic signed [15:0] kernel_top,
    input  logic signed [15:0] kernel_bottom,

    // Full-width values of the write-back stage
    output logic signed [32:0] top_real,
    output logic signed [32:0] top_imag,
    output logic signed [32:0] bottom_real,
    output logic signed [32:0] bottom_imag
);

    // -------------------------------------------------------------------------
    // Twiddle index register and table
    // -------------------------------------------------------------------------
    logic        [5:0]  index_q;
    logic signed [15:0] twiddle_real;
    logic signed [15:0] twiddle_imag;

    noe_lane_register #(.WIDTH(6)) u_index (
        .clk     (clk_core),
        .scan_en (scan_en),
        .enable  (advance),
        .d       (twiddle_index),
        .q       (index_q)
    );

    noe_twiddle_rom u_twiddle (
        .index (index_q),
        .wr    (twiddle_real),
        .wi    (twiddle_imag)
    );

    // -------------------------------------------------------------------------
    // Stage 1: sum, difference and multiplier operands
    // -------------------------------------------------------------------------
    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [15:0] b_real;
    logic signed [15:0] b_imag;
    logic signed [16:0] sum_real;
    logic signed [16:0] sum_imag;
    logic signed [16:0] difference_real;
    logic signed [16:0] difference_imag;
    logic signed [15:0] twiddle_imag_used;

    assign a_real = a_sample[15:0];
    assign a_imag = a_sample[31:16];
    assign b_real = b_sample[15:0];
    assign b_imag = b_sample[31:16];

    assign sum_real        = a_real + b_real;
    assign sum_imag        = a_imag + b_imag;
    assign difference_real = a_real - b_real;
    assign difference_imag = a_imag - b_imag;

    // Inverse passes multiply by the conjugate twiddle
    assign twiddle_imag_used = inverse ? -twiddle_imag : twiddle_imag;

    // Products 0..3: xr*wr, xi*wi, xr*wi, xi*wr, or s*Kt and d*Kb in pass 14
    logic signed [3:0][16:0] operand_x;
    logic signed [3:0][15:0] operand_y;
    logic signed [16:0]      term_real;
    logic signed [16:0]      term_imag;

    always_comb begin
        if (kernel) begin
            operand_x[0] = sum_real;
            operand_x[1] = sum_imag;
            operand_x[2] = difference_real;
            operand_x[3] = difference_imag;
            operand_y[0] = kernel_top;
            operand_y[1] = kernel_top;
            operand_y[2] = kernel_bottom;
            operand_y[3] = kernel_bottom;
        end else if (inverse) begin
            operand_x[0] = 17'(b_real);
            operand_x[1] = 17'(b_imag);
            operand_x[2] = 17'(b_real);
            operand_x[3] = 17'(b_imag);
            operand_y[0] = twiddle_real;
            operand_y[1] = twiddle_imag_used;
            operand_y[2] = twiddle_imag_used;
            operand_y[3] = twiddle_real;
        end else begin
            operand_x[0] = difference_real;
            operand_x[1] = difference_imag;
            operand_x[2] = difference_real;
            operand_x[3] = difference_imag;
            operand_y[0] = twiddle_real;
            operand_y[1] = twiddle_imag_used;
            operand_y[2] = twiddle_imag_used;
            operand_y[3] = twiddle_real;
        end
        term_real = inverse ? 17'(a_real) : sum_real;
        term_imag = inverse ? 17'(a_imag) : sum_imag;
    end

    logic signed [3:0][16:0] stage1_x;
    logic signed [3:0][15:0] stage1_y;
    logic signed [16:0]      stage1_term_real;
    logic signed [16:0]      stage1_term_imag;

    noe_lane_register #(.WIDTH(4 * 17 + 4 * 16 + 2 * 17)) u_stage1 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .enable  (advance),
        .d       ({operand_x, operand_y, term_real, term_imag}),
        .q       ({stage1_x, stage1_y, stage1_term_real, stage1_term_imag})
    );

    // -------------------------------------------------------------------------
    // Stage 2: partial products of the low and high operand bytes
    // -------------------------------------------------------------------------
    logic signed [3:0][24:0] low_product;
    logic signed [3:0][24:0] high_product;

    // Element selects of packed arrays are unsigned, hence the casts
    for (genvar i = 0; i < 4; i++) begin : g_partial
        assign low_product[i]  = signed'(stage1_x[i]) * signed'({1'b0, stage1_y[i][7:0]});
        assign high_product[i] = signed'(stage1_x[i]) * signed'(stage1_y[i][15:8]);
    end

    logic signed [3:0][24:0] stage2_low;
    logic signed [3:0][24:0] stage2_high;
    logic signed [16:0]      stage2_term_real;
    logic signed [16:0]      stage2_term_imag;

    noe_lane_register #(.WIDTH(8 * 25 + 2 * 17)) u_stage2 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .enable  (advance),
        .d       ({low_product, high_product, stage1_term_real, stage1_term_imag}),
        .q       ({stage2_low, stage2_high, stage2_term_real, stage2_term_imag})
    );

    // -------------------------------------------------------------------------
    // Stage 3: products and complex sums
    // -------------------------------------------------------------------------
    logic signed [3:0][32:0] product_low;
    logic signed [3:0][32:0] product_high;
    logic signed [32:0]      product_one;
    logic signed [32:0]      product_three;
    logic signed [32:0]      real_sum;
    logic signed [32:0]      imag_sum;

    for (genvar i = 0; i < 4; i++) begin : g_product
        assign product_low[i]  = 33'(signed'(stage2_low[i]));
        assign product_high[i] = {stage2_high[i], 8'd0};
    end

    assign product_one   = product_low[1] + product_high[1];
    assign product_three = product_low[3] + product_high[3];

    // Pass 14 needs the four products apart, so products 1 and 3 drop out of the sums
    assign real_sum = product_low[0] + product_high[0]
                    - (kernel ? 33'sd0 : product_low[1])
                    - (kernel ? 33'sd0 : product_high[1]);
    assign imag_sum = product_low[2] + product_high[2]
                    + (kernel ? 33'sd0 : product_low[3])
                    + (kernel ? 33'sd0 : product_high[3]);

    logic signed [32:0] addend_top_real;
    logic signed [32:0] addend_top_imag;
    logic signed [32:0] addend_bottom_real;
    logic signed [32:0] addend_bottom_imag;
    logic signed [15:0] base_real;
    logic signed [15:0] base_imag;

    always_comb begin
        if (kernel) begin
            addend_top_real    = real_sum;
            addend_top_imag    = product_one;
            addend_bottom_real = imag_sum;
            addend_bottom_imag = product_three;
        end else if (inverse) begin
            addend_top_real    = real_sum <<< 1;
            addend_top_imag    = imag_sum <<< 1;
            addend_bottom_real = real_sum <<< 1;
            addend_bottom_imag = imag_sum <<< 1;
        end else begin
            addend_top_real    = 33'(stage2_term_real) <<< 15;
            addend_top_imag    = 33'(stage2_term_imag) <<< 15;
            addend_bottom_real = real_sum <<< 1;
            addend_bottom_imag = imag_sum <<< 1;
        end
        base_real = inverse ? stage2_term_real[15:0] : 16'sd0;
        base_imag = inverse ? stage2_term_imag[15:0] : 16'sd0;
    end

    // Carry out of the low 15 bits of base - addend in the inverse passes,
    // found here to keep the borrow chain out of the write-back stage
    logic low_zero_real;
    logic low_zero_imag;

    assign low_zero_real = real_sum[13:0] == 14'd0;
    assign low_zero_imag = imag_sum[13:0] == 14'd0;

    logic signed [32:0] stage3_top_real;
    logic signed [32:0] stage3_top_imag;
    logic signed [32:0] stage3_bottom_real;
    logic signed [32:0] stage3_bottom_imag;
    logic signed [15:0] stage3_base_real;
    logic signed [15:0] stage3_base_imag;
    logic               stage3_low_zero_real;
    logic               stage3_low_zero_imag;

    noe_lane_register #(.WIDTH(4 * 33 + 2 * 16 + 2)) u_stage3 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .enable  (advance),
        .d       ({addend_top_real, addend_top_imag, addend_bottom_real, addend_bottom_imag,
                   base_real, base_imag, low_zero_real, low_zero_imag}),
        .q       ({stage3_top_real, stage3_top_imag, stage3_bottom_real, stage3_bottom_imag,
                   stage3_base_real, stage3_base_imag, stage3_low_zero_real, stage3_low_zero_imag})
    );

    // -------------------------------------------------------------------------
    // Write-back stage: final add, rounded in the lane
    // -------------------------------------------------------------------------
    // The base has 15 zero bits below it, so only bits 32..15 carry
    logic [17:0] base_real_wide;
    logic [17:0] base_imag_wide;
    logic [17:0] top_real_high;
    logic [17:0] top_imag_high;
    logic [17:0] difference_real_high;
    logic [17:0] difference_imag_high;
    logic [14:0] difference_real_low;
    logic [14:0] difference_imag_low;

    assign base_real_wide = {{2{stage3_base_real[15]}}, stage3_base_real};
    assign base_imag_wide = {{2{stage3_base_imag[15]}}, stage3_base_imag};

    assign top_real_high = base_real_wide + stage3_top_real[32:15];
    assign top_imag_high = base_imag_wide + stage3_top_imag[32:15];
    assign top_real      = {top_real_high, stage3_top_real[14:0]};
    assign top_imag      = {top_imag_high, stage3_top_imag[14:0]};

    // Inverse passes: base - addend = base + ~addend + 1
    assign difference_real_low  = ~stage3_bottom_real[14:0] + 15'd1;
    assign difference_imag_low  = ~stage3_bottom_imag[14:0] + 15'd1;
    assign difference_real_high = base_real_wide + ~stage3_bottom_real[32:15] + 18'(stage3_low_zero_real);
    assign difference_imag_high = base_imag_wide + ~stage3_bottom_imag[32:15] + 18'(stage3_low_zero_imag);

    // The base is zero outside the inverse passes
    assign bottom_real = inverse ? {difference_real_high, difference_real_low} : stage3_bottom_real;
    assign bottom_imag = inverse ? {difference_imag_high, difference_imag_low} : stage3_bottom_imag;

endmodule
