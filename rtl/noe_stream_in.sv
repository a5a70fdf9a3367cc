// -----------------------------------------------------------------------------
// noe_stream_in.sv : input stream register and beat count
// -----------------------------------------------------------------------------
module noe_stream_in (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         port_enable,

    input  logic [255:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,
    output logic         s_axis_tready,

    input  logic         input_ready,
    output logic         beat_accept,
    output logic         beat_kernel,
    output logic         beat_last,
    output logic         framing_error_set,

    output logic [255:0] load_data,
    output logic         load_valid,
    output logic         load_kernel
);

    localparam logic [9:0] IMAGE_LAST  = 10'd511;
    localparam logic [9:0] KERNEL_LAST = 10'd1023;

    logic       in_frame;
    logic       frame_kernel;
    logic [9:0] beat_count;
    logic       load_clock;

    assign s_axis_tready     = input_ready & port_enable;
    assign beat_accept       = s_axis_tvalid & s_axis_tready;
    assign beat_kernel       = in_frame ? frame_kernel : s_axis_tuser;
    assign beat_last         = (beat_count == (beat_kernel ? KERNEL_LAST : IMAGE_LAST));
    assign framing_error_set = beat_accept & (s_axis_tlast != beat_last);

    // ---------------------------------------------------------------------------
    // Beat count
    // ---------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            in_frame     <= 1'b0;
            frame_kernel <= 1'b0;
            beat_count   <= '0;
        end else if (beat_accept) begin
            in_frame     <= ~beat_last;
            frame_kernel <= beat_kernel;
            beat_count   <= beat_last ? 10'd0 : beat_count + 10'd1;
        end
    end

    // ---------------------------------------------------------------------------
    // Load register to the corner turn
    // ---------------------------------------------------------------------------
    noe_clock_gate u_load_gate (
        .clk     (clk),
        .enable  (beat_accept),
        .scan_en (scan_en),
        .gclk    (load_clock)
    );

    always_ff @(posedge load_clock) begin
        load_data <= s_axis_tdata;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            load_valid  <= 1'b0;
            load_kernel <= 1'b0;
        end else begin
            load_valid  <= beat_accept;
            load_kernel <= beat_accept & beat_kernel;
        end
    end

endmodule
