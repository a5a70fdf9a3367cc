// -----------------------------------------------------------------------------
// noe_top.sv : normal operator engine top level
// -----------------------------------------------------------------------------
module noe_top (
    input  logic         clk_core,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_ring_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [47:0]  scan_in,
    output logic [47:0]  scan_out,

    input  logic [255:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,
    output logic         s_axis_tready,

    output logic [255:0] m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    output logic [7:0]   m_axis_tuser,
    input  logic         m_axis_tready,

    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_valid,
    output logic         ring_in_ready,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid,
    input  logic         ring_out_ready
);

    // Resets
    logic         core_reset;
    logic         ring_reset;
    logic         reset_core;
    logic         core_logic_reset;
    logic         core_reset_seen;
    logic         core_clear;
    logic         core_clear_seen;
    logic         ring_clear;
    logic         ring_clear_seen;

    // Sequencing
    logic         input_ready;
    logic         beat_accept;
    logic         beat_kernel;
    logic         beat_last;
    logic         framing_error_set;
    logic         credit_available;
    logic         unload_issue;
    logic         output_last;
    logic [7:0]   kernel_exponent;
    logic [7:0]   frame_exponent;
    logic         frame_active;
    logic [15:0]  frame_count;
    logic [31:0]  frame_cycles;
    logic [31:0]  frame_stalls;

    // Handshake
    logic         request_toggle;
    logic [2:0]   request_address;
    logic         request_write;
    logic [15:0]  request_data;
    logic         acknowledge_toggle;
    logic [15:0]  acknowledge_data;

    // Partition ports
    logic         pass_start;
    logic [4:0]   pass_index;
    logic [1:0]   pass_shift;
    logic         pass_unload_read;
    logic [255:0] load_data;
    logic         load_valid;
    logic         load_kernel;
    logic [255:0] unload_data;
    logic         unload_valid;
    logic         status_stall;
    logic [3:0]   status_busy;
    logic [7:0]   status_growth;
    logic [511:0] lane_result_data;
    logic [7:0]   lane_result_lane;
    logic [3:0]   lane_result_valid;
    logic [511:0] lane_write_data;
    logic [3:0]   lane_write_valid;
    logic [255:0] lane_kernel_data;
    logic [3:0]   lane_conflict;
    logic [3:0]   lane_stall;

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------
    noe_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .reset_n   (rst_core_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    noe_reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .reset_n   (rst_ring_n),
        .test_mode (test_mode),
        .reset     (ring_reset)
    );

    always_ff @(posedge clk_core) begin
        reset_core <= core_reset;
    end

    // The top leaves reset together with reset_core, so its first load beat
    // reaches a partition after the partition's own reset register has cleared.
    assign core_logic_reset = core_reset | reset_core;

    // The core reset reaches the ring directly and through the core's
    // handshake clear. The ring reset reaches the core inside ring_clear.
    noe_sync u_core_reset_to_ring (
        .clk (clk_ring),
        .d   (core_reset),
        .q   (core_reset_seen)
    );

    noe_sync u_core_clear_to_ring (
        .clk (clk_ring),
        .d   (core_clear),
        .q   (core_clear_seen)
    );

    noe_sync u_ring_clear_to_core (
        .clk (clk_core),
        .d   (ring_clear),
        .q   (ring_clear_seen)
    );

    // ---------------------------------------------------------------------------
    // Streams and sequencing
    // ---------------------------------------------------------------------------
    noe_stream_in u_stream_in (
        .clk               (clk_core),
        .reset             (core_logic_reset),
        .scan_en           (scan_en),
        .port_enable       (~core_reset),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tready     (s_axis_tready),
        .input_ready       (input_ready),
        .beat_accept       (beat_accept),
        .beat_kernel       (beat_kernel),
        .beat_last         (beat_last),
        .framing_error_set (framing_error_set),
        .load_data         (load_data),
        .load_valid        (load_valid),
        .load_kernel       (load_kernel)
    );

    noe_sequencer u_sequencer (
        .clk              (clk_core),
        .reset            (core_logic_reset),
        .beat_accept      (beat_accept),
        .beat_kernel      (beat_kernel),
        .beat_last        (beat_last),
        .input_ready      (input_ready),
        .credit_available (credit_available),
        .output_last      (output_last),
        .unload_issue     (unload_issue),
        .pass_start       (pass_start),
        .pass_index       (pass_index),
        .pass_shift       (pass_shift),
        .pass_unload_read (pass_unload_read),
        .status_busy      (status_busy),
        .status_growth    (status_growth),
        .status_stall     (status_stall),
        .kernel_exponent  (kernel_exponent),
        .frame_exponent   (frame_exponent),
        .frame_active     (frame_active),
        .frame_count      (frame_count),
        .frame_cycles     (frame_cycles),
        .frame_stalls     (frame_stalls)
    );

    noe_stream_out u_stream_out (
        .clk              (clk_core),
        .reset            (core_logic_reset),
        .scan_en          (scan_en),
        .port_enable      (~core_reset),
        .unload_data      (unload_data),
        .unload_valid     (unload_valid),
        .unload_issue     (unload_issue),
        .credit_available (credit_available),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tready    (m_axis_tready),
        .output_last      (output_last)
    );

    assign m_axis_tuser = frame_exponent;

    // ---------------------------------------------------------------------------
    // Register ring
    // ---------------------------------------------------------------------------
    noe_ring_node u_ring_node (
        .clk                (clk_ring),
        .reset              (ring_reset),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_in_ready      (ring_in_ready),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_ready     (ring_out_ready),
        .core_reset_seen    (core_reset_seen),
        .core_clear_seen    (core_clear_seen),
        .ring_clear         (ring_clear),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data)
    );

    noe_core_registers u_core_registers (
        .clk                (clk_core),
        .reset              (core_logic_reset),
        .core_reset         (core_reset),
        .ring_clear_seen    (ring_clear_seen),
        .core_clear         (core_clear),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data),
        .frame_active       (frame_active),
        .frame_count        (frame_count),
        .frame_cycles       (frame_cycles),
        .frame_stalls       (frame_stalls),
        .framing_error_set  (framing_error_set),
        .kernel_exponent    (kernel_exponent)
    );

    // ---------------------------------------------------------------------------
    // Lanes
    // ---------------------------------------------------------------------------
    noe_lane u_lane0 (
        .clk_core         (clk_core),
        .reset_core       (reset_core),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:0]),
        .scan_out         (scan_out[7:0]),
        .lane_index       (2'd0),
        .pass_start       (pass_start),
        .pass_index       (pass_index),
        .pass_shift       (pass_shift),
        .pass_unload_read (pass_unload_read),
        .result_data      (lane_result_data[127:0]),
        .result_lane      (lane_result_lane[1:0]),
        .result_valid     (lane_result_valid[0]),
        .write_data       (lane_write_data[127:0]),
        .write_valid      (lane_write_valid[0]),
        .kernel_data      (lane_kernel_data[63:0]),
        .conflict         (lane_conflict[0]),
        .stall            (lane_stall[0]),
        .status_busy      (status_busy[0]),
        .status_growth    (status_growth[1:0])
    );

    noe_lane u_lane1 (
        .clk_core         (clk_core),
        .reset_core       (reset_core),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:8]),
        .scan_out         (scan_out[15:8]),
        .lane_index       (2'd1),
        .pass_start       (pass_start),
        .pass_index       (pass_index),
        .pass_shift       (pass_shift),
        .pass_unload_read (pass_unload_read),
        .result_data      (lane_result_data[255:128]),
        .result_lane      (lane_result_lane[3:2]),
        .result_valid     (lane_result_valid[1]),
        .write_data       (lane_write_data[255:128]),
        .write_valid      (lane_write_valid[1]),
        .kernel_data      (lane_kernel_data[127:64]),
        .conflict         (lane_conflict[1]),
        .stall            (lane_stall[1]),
        .status_busy      (status_busy[1]),
        .status_growth    (status_growth[3:2])
    );

    noe_lane u_lane2 (
        .clk_core         (clk_core),
        .reset_core       (reset_core),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:16]),
        .scan_out         (scan_out[23:16]),
        .lane_index       (2'd2),
        .pass_start       (pass_start),
        .pass_index       (pass_index),
        .pass_shift       (pass_shift),
        .pass_unload_read (pass_unload_read),
        .result_data      (lane_result_data[383:256]),
        .result_lane      (lane_result_lane[5:4]),
        .result_valid     (lane_result_valid[2]),
        .write_data       (lane_write_data[383:256]),
        .write_valid      (lane_write_valid[2]),
        .kernel_data      (lane_kernel_data[191:128]),
        .conflict         (lane_conflict[2]),
        .stall            (lane_stall[2]),
        .status_busy      (status_busy[2]),
        .status_growth    (status_growth[5:4])
    );

    noe_lane u_lane3 (
        .clk_core         (clk_core),
        .reset_core       (reset_core),
        .scan_en          (scan_en),
        .scan_in          (scan_in[31:24]),
        .scan_out         (scan_out[31:24]),
        .lane_index       (2'd3),
        .pass_start       (pass_start),
        .pass_index       (pass_index),
        .pass_shift       (pass_shift),
        .pass_unload_read (pass_unload_read),
        .result_data      (lane_result_data[511:384]),
        .result_lane      (lane_result_lane[7:6]),
        .result_valid     (lane_result_valid[3]),
        .write_data       (lane_write_data[511:384]),
        .write_valid      (lane_write_valid[3]),
        .kernel_data      (lane_kernel_data[255:192]),
        .conflict         (lane_conflict[3]),
        .stall            (lane_stall[3]),
        .status_busy      (status_busy[3]),
        .status_growth    (status_growth[7:6])
    );

    // ---------------------------------------------------------------------------
    // Corner turn
    // ---------------------------------------------------------------------------
    noe_corner_turn u_corner_turn (
        .clk_core          (clk_core),
        .reset_core        (reset_core),
        .scan_en           (scan_en),
        .scan_in           (scan_in[39:32]),
        .scan_out          (scan_out[39:32]),
        .pass_start        (pass_start),
        .pass_index        (pass_index),
        .pass_unload_read  (pass_unload_read),
        .lane_result_data  (lane_result_data),
        .lane_result_lane  (lane_result_lane),
        .lane_result_valid (lane_result_valid),
        .lane_write_data   (lane_write_data),
        .lane_write_valid  (lane_write_valid),
        .lane_kernel_data  (lane_kernel_data),
        .lane_conflict     (lane_conflict),
        .lane_stall        (lane_stall),
        .load_data         (load_data),
        .load_valid        (load_valid),
        .load_kernel       (load_kernel),
        .unload_data       (unload_data),
        .unload_valid      (unload_valid),
        .status_stall      (status_stall)
    );

    // The top's own chains are stitched by the flow
    assign scan_out[47:40] = 8'h00;

endmodule
