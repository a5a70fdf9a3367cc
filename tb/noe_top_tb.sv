// -----------------------------------------------------------------------------
// noe_top_tb.sv : self-checking testbench of the engine top
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module noe_top_tb;

    // =========================================================================
    // Constants
    // =========================================================================
    localparam int IMAGE_BEATS    = 512;
    localparam int KERNEL_BEATS   = 1024;
    localparam int MOST_FRAMES    = 2;
    localparam int META_WORDS     = 16;
    localparam int MOST_RECORDS   = 64;

    localparam logic [255:0] MISSING_BEAT = {8{32'hDEAD_BEEF}};
    localparam logic [31:0]  MISSING_WORD = 32'hDEAD_BEEF;

    localparam logic [1:0] KIND_READ    = 2'b00;
    localparam logic [1:0] KIND_WRITE   = 2'b01;
    localparam logic [1:0] KIND_DONE    = 2'b10;
    localparam logic [1:0] KIND_REFUSED = 2'b11;

    localparam logic [7:0] ADDRESS_NODE_ID     = 8'h00;
    localparam logic [7:0] ADDRESS_NODE_STATUS = 8'h01;
    localparam logic [7:0] ADDRESS_KERNEL_EXP  = 8'h10;
    localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h11;
    localparam logic [7:0] ADDRESS_CYCLES_LO   = 8'h12;
    localparam logic [7:0] ADDRESS_CYCLES_HI   = 8'h13;
    localparam logic [7:0] ADDRESS_STALLS_LO   = 8'h14;
    localparam logic [7:0] ADDRESS_STALLS_HI   = 8'h15;
    localparam logic [7:0] ADDRESS_CORE_STATUS = 8'h16;
    localparam logic [7:0] ADDRESS_SCRATCH     = 8'h17;

    localparam logic [15:0] NODE_ID_VALUE = 16'h4E4F;

    localparam int OUTCOME_DONE    = 0;
    localparam int OUTCOME_REFUSED = 1;
    localparam int OUTCOME_LOST    = 2;

    localparam int SOURCE_IMAGE        = 0;
    localparam int SOURCE_KERNEL       = 1;
    localparam int SOURCE_OTHER_KERNEL = 2;

    localparam int RESET_CORE = 1;
    localparam int RESET_RING = 2;
    localparam int RESET_BOTH = 3;

    localparam int READY_ALWAYS = 0;
    localparam int READY_NEVER  = 1;
    localparam int READY_RANDOM = 2;

    localparam real MINIMUM_RESET_NS = 40.0;

    // Inputs change this long after the clock edge. In Verilator a timed
    // process that assigns at the edge, even with <=, races the design's flops.
    localparam real CORE_DRIVE_NS = 0.1;
    localparam real RING_DRIVE_NS = 1.0;

    // Limits in cycles of the clock that is waited on
    localparam int STREAM_READY_LIMIT = 5000;
    localparam int FRAME_WAIT_LIMIT   = 150000;
    localparam int RING_READY_LIMIT   = 300;
    localparam int RING_REPLY_LIMIT   = 300;
    localparam int RING_REPLY_BOUND   = 16;
    localparam int CORE_READY_BOUND   = 9;
    localparam int RING_READY_BOUND   = 7;

    // Frame budget without conflict stalls, first input beat to last output beat
    localparam int FRAME_CYCLE_LIMIT  = 31500;

    // =========================================================================
    // Plusargs and random numbers
    // =========================================================================
    string test_name      = "workload";
    string rounding       = "up";
    int    seed           = 1;
    real   core_period_ns = 0.8888;
    real   ring_period_ns = 10.0;
    real   ring_phase_ns  = 3.7;

    logic [31:0] random_state = 32'h9E37_79B9;

    function automatic logic [31:0] random_word();
        logic [31:0] value;
        value = random_state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state = value;
        return value;
    endfunction

    function automatic int random_below(input int limit);
        logic [31:0] value;
        value = random_word();
        return int'(value % limit);
    endfunction

    // =========================================================================
    // Failure reporting
    // =========================================================================
    int error_count = 0;

    function automatic void finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
        end
        $finish;
    endfunction

    function automatic void fail(input string reason);
        error_count++;
        $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
        if (error_count >= 10) begin
            finish_run();
        end
    endfunction

    // =========================================================================
    // Clocks
    // =========================================================================
    logic clk_core       = 1'b0;
    logic clk_ring       = 1'b0;
    bit   clocks_running = 1'b0;

    initial begin
        wait (clocks_running);
        forever begin
            #(core_period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        wait (clocks_running);
        #(ring_phase_ns);
        forever begin
            #(ring_period_ns / 2.0);
            clk_ring = ~clk_ring;
        end
    end

    longint core_cycle = 0;
    longint ring_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    always @(posedge clk_ring) begin
        ring_cycle <= ring_cycle + 1;
    end

    // =========================================================================
    // Drive points
    // =========================================================================
    // Every process that waits on a clock edge notes its time, so that an
    // input can be changed clear of the edges from any point in time.
    real core_edge_ns = -100.0;
    real ring_edge_ns = -100.0;

    task automatic core_edge();
        @(posedge clk_core);
        core_edge_ns = $realtime;
    endtask

    task automatic ring_edge();
        @(posedge clk_ring);
        ring_edge_ns = $realtime;
    endtask

    task automatic core_drive_point();
        real since;
        since = $realtime - core_edge_ns;
        if (since < CORE_DRIVE_NS) begin
            #(CORE_DRIVE_NS - since);
        end
        else if (since > core_period_ns - 2.0 * CORE_DRIVE_NS) begin
            core_edge();
            #(CORE_DRIVE_NS);
        end
    endtask

    task automatic ring_drive_point();
        real since;
        since = $realtime - ring_edge_ns;
        if (since < RING_DRIVE_NS) begin
            #(RING_DRIVE_NS - since);
        end
        else if (since > ring_period_ns - 2.0 * RING_DRIVE_NS) begin
            ring_edge();
            #(RING_DRIVE_NS);
        end
    endtask

    // =========================================================================
    // Design
    // =========================================================================
    logic         rst_core_n     = 1'b0;
    logic         rst_ring_n     = 1'b0;
    logic         scan_en        = 1'b0;
    logic         test_mode      = 1'b0;
    logic [47:0]  scan_in        = '0;
    logic [47:0]  scan_out;
    logic [255:0] s_axis_tdata   = '0;
    logic         s_axis_tvalid  = 1'b0;
    logic         s_axis_tlast   = 1'b0;
    logic         s_axis_tuser   = 1'b0;
    logic         s_axis_tready;
    logic [255:0] m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tlast;
    logic [7:0]   m_axis_tuser;
    logic         m_axis_tready  = 1'b1;
    logic [15:0]  ring_in_data   = '0;
    logic         ring_in_valid  = 1'b0;
    logic         ring_in_ready;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;
    logic         ring_out_ready = 1'b1;

    noe_top dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tready  (m_axis_tready),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready)
    );

    // =========================================================================
    // Vectors
    // =========================================================================
    logic [255:0] kernel_beats       [0:KERNEL_BEATS-1];
    logic [255:0] other_kernel_beats [0:KERNEL_BEATS-1];
    logic [255:0] input_beats        [0:MOST_FRAMES*IMAGE_BEATS-1];
    logic [255:0] output_beats       [0:MOST_FRAMES*IMAGE_BEATS-1];
    logic [31:0]  meta_words         [0:META_WORDS-1];
    int           frame_total = 0;

    task automatic load_case(input string name);
        string stem;
        string output_file;
        stem = {"tests/cases/", name};
        for (int index = 0; index < KERNEL_BEATS; index++) begin
            kernel_beats[index] = MISSING_BEAT;
        end
        for (int index = 0; index < MOST_FRAMES * IMAGE_BEATS; index++) begin
            input_beats[index]  = MISSING_BEAT;
            output_beats[index] = MISSING_BEAT;
        end
        for (int index = 0; index < META_WORDS; index++) begin
            meta_words[index] = MISSING_WORD;
        end
        output_file = (rounding == "even") ? {stem, ".out_even.hex"} : {stem, ".out.hex"};

        $readmemh({stem, ".meta.hex"}, meta_words);
        $readmemh({stem, ".kernel.hex"}, kernel_beats);
        $readmemh({stem, ".in.hex"}, input_beats);
        $readmemh(output_file, output_beats);

        // file shape
        frame_total = int'(meta_words[0]);
        if (meta_words[0] == MISSING_WORD || frame_total < 1 || frame_total > MOST_FRAMES) begin
            fail($sformatf("%s.meta.hex gives %0d frames, expected 1 to %0d", name, frame_total, MOST_FRAMES));
            frame_total = 0;
            return;
        end
        if (meta_words[1 + 2 * frame_total] == MISSING_WORD || meta_words[2 + 2 * frame_total] != MISSING_WORD) begin
            fail($sformatf("%s.meta.hex does not hold exactly %0d words", name, 2 + 2 * frame_total));
        end
        if (kernel_beats[KERNEL_BEATS-1] == MISSING_BEAT) begin
            fail($sformatf("%s.kernel.hex holds fewer than %0d beats", name, KERNEL_BEATS));
        end
        if (input_beats[frame_total * IMAGE_BEATS - 1] == MISSING_BEAT
            || (frame_total < MOST_FRAMES && input_beats[frame_total * IMAGE_BEATS] != MISSING_BEAT)) begin
            fail($sformatf("%s.in.hex does not hold exactly %0d beats", name, frame_total * IMAGE_BEATS));
        end
        if (output_beats[frame_total * IMAGE_BEATS - 1] == MISSING_BEAT
            || (frame_total < MOST_FRAMES && output_beats[frame_total * IMAGE_BEATS] != MISSING_BEAT)) begin
            fail($sformatf("%s does not hold exactly %0d beats", output_file, frame_total * IMAGE_BEATS));
        end
        $display("case %s: %0d frames, KERNEL_EXP %0d, rounding %s", name, frame_total,
                 $signed(meta_words[1]), rounding);
    endtask

    task automatic load_other_kernel(input string name);
        for (int index = 0; index < KERNEL_BEATS; index++) begin
            other_kernel_beats[index] = MISSING_BEAT;
        end
        $readmemh({"tests/cases/", name, ".kernel.hex"}, other_kernel_beats);
        if (other_kernel_beats[KERNEL_BEATS-1] == MISSING_BEAT) begin
            fail($sformatf("%s.kernel.hex holds fewer than %0d beats", name, KERNEL_BEATS));
        end
    endtask

    function automatic logic [7:0] case_kernel_exponent();
        return meta_words[1][7:0];
    endfunction

    function automatic logic [7:0] frame_exponent(input int frame);
        return meta_words[2 + 2 * frame][7:0];
    endfunction

    function automatic logic [31:0] frame_stalls(input int frame);
        return meta_words[3 + 2 * frame];
    endfunction

    function automatic logic [255:0] beat_data(input int source, input int frame, input int beat);
        case (source)
            SOURCE_IMAGE:  return input_beats[frame * IMAGE_BEATS + beat];
            SOURCE_KERNEL: return kernel_beats[beat];
            default:       return other_kernel_beats[beat];
        endcase
    endfunction

    // =========================================================================
    // Resets
    // =========================================================================
    real core_reset_fall_ns = 0.0;
    real core_reset_rise_ns = -1.0;
    real ring_reset_fall_ns = 0.0;
    real ring_reset_rise_ns = -1.0;
    int  core_reset_count   = 1;
    int  ring_reset_epoch   = 1;

    task automatic assert_resets(input int which);
        if (which == RESET_CORE || which == RESET_BOTH) begin
            rst_core_n         = 1'b0;
            core_reset_fall_ns = $realtime;
            core_reset_count++;
        end
        if (which == RESET_RING || which == RESET_BOTH) begin
            rst_ring_n         = 1'b0;
            ring_reset_fall_ns = $realtime;
            ring_reset_epoch++;
        end
    endtask

    task automatic release_resets(input int which);
        if (which == RESET_CORE || which == RESET_BOTH) begin
            rst_core_n         = 1'b1;
            core_reset_rise_ns = $realtime;
        end
        if (which == RESET_RING || which == RESET_BOTH) begin
            rst_ring_n         = 1'b1;
            ring_reset_rise_ns = $realtime;
        end
    endtask

    task automatic pulse_resets(input int which, input real length_ns);
        assert_resets(which);
        #(length_ns);
        release_resets(which);
    endtask

    // The windows leave the synchronizer and one register stage before a reset must show
    function automatic bit core_reset_window(input real now);
        if (!rst_core_n) begin
            return now - core_reset_fall_ns > 5.5 * core_period_ns;
        end
        return now - core_reset_rise_ns <= 1.5 * core_period_ns
               && core_reset_rise_ns - core_reset_fall_ns > 5.5 * core_period_ns;
    endfunction

    function automatic bit ring_reset_window(input real now);
        if (!rst_ring_n) begin
            return now - ring_reset_fall_ns > 3.05 * ring_period_ns;
        end
        return now - ring_reset_rise_ns <= 1.5 * ring_period_ns
               && ring_reset_rise_ns - ring_reset_fall_ns > 3.05 * ring_period_ns;
    endfunction

    // =========================================================================
    // Frame records
    // =========================================================================
    int     frame_of_record    [MOST_RECORDS];
    longint first_cycle        [MOST_RECORDS];
    longint loaded_cycle       [MOST_RECORDS];
    longint last_cycle         [MOST_RECORDS];
    bit     record_done        [MOST_RECORDS];
    bit     record_aborted     [MOST_RECORDS];
    bit     record_throttled   [MOST_RECORDS];
    int     record_count       = 0;
    int     expected_records   [$];
    int     output_beat        = 0;
    int     accepted_beats     = 0;
    longint kernel_first_cycle = -1;

    initial begin
        for (int index = 0; index < MOST_RECORDS; index++) begin
            frame_of_record[index]  = 0;
            first_cycle[index]      = -1;
            loaded_cycle[index]     = -1;
            last_cycle[index]       = -1;
            record_done[index]      = 1'b0;
            record_aborted[index]   = 1'b0;
            record_throttled[index] = 1'b0;
        end
    end

    function automatic int new_record(input int frame);
        int record;
        record = record_count;
        if (record_count >= MOST_RECORDS) begin
            fail("too many frames in one run");
            return MOST_RECORDS - 1;
        end
        record_count++;
        frame_of_record[record] = frame;
        return record;
    endfunction

    function automatic void abort_frames();
        foreach (expected_records[index]) begin
            record_aborted[expected_records[index]] = 1'b1;
        end
        expected_records.delete();
        output_beat = 0;
    endfunction

    // =========================================================================
    // Stream input
    // =========================================================================
    task automatic serve_stream_frame(
        input  int source,
        input  int frame,
        input  int gap_percent,
        input  int extra_last,
        input  bit omit_last,
        input  bit random_tuser,
        output int record,
        output bit completed
    );
        int beats;
        int waited;
        int resets_at_start;
        bit started;
        bit reported;
        beats           = (source == SOURCE_IMAGE) ? IMAGE_BEATS : KERNEL_BEATS;
        resets_at_start = core_reset_count;
        started         = 1'b0;
        reported        = 1'b0;
        record          = -1;
        completed       = 1'b0;
        accepted_beats  = 0;

        for (int beat = 0; beat < beats; beat++) begin
            // gap before the beat
            if (gap_percent > 0 && random_below(100) < gap_percent) begin
                int length;
                length = (random_below(16) == 0) ? 8 + random_below(40) : 1 + random_below(4);
                core_drive_point();
                s_axis_tvalid = 1'b0;
                s_axis_tdata  = ~beat_data(source, frame, beat);
                repeat (length) begin
                    core_edge();
                    if (core_reset_count != resets_at_start) begin
                        core_drive_point();
                        s_axis_tvalid = 1'b0;
                        return;
                    end
                    if (started && !s_axis_tready && !reported) begin
                        fail($sformatf("s_axis_tready fell during a load, before beat %0d", beat));
                        reported = 1'b1;
                    end
                end
            end

            // offer the beat
            core_drive_point();
            s_axis_tvalid = 1'b1;
            s_axis_tdata  = beat_data(source, frame, beat);
            s_axis_tlast  = (beat == beats - 1 && !omit_last) || beat == extra_last;
            if (beat == 0) begin
                s_axis_tuser = (source != SOURCE_IMAGE);
            end
            else begin
                s_axis_tuser = random_tuser && random_below(2) == 1;
            end

            waited = 0;
            forever begin
                core_edge();
                if (core_reset_count != resets_at_start) begin
                    core_drive_point();
                    s_axis_tvalid = 1'b0;
                    s_axis_tlast  = 1'b0;
                    return;
                end
                if (s_axis_tready) begin
                    break;
                end
                if (started && !reported) begin
                    fail($sformatf("s_axis_tready fell during a load, at beat %0d", beat));
                    reported = 1'b1;
                end
                waited++;
                if (waited > (started ? STREAM_READY_LIMIT : FRAME_WAIT_LIMIT)) begin
                    fail($sformatf("s_axis_tready stayed 0 for %0d cycles at beat %0d", waited, beat));
                    core_drive_point();
                    s_axis_tvalid = 1'b0;
                    return;
                end
            end
            accepted_beats++;

            // first accepted beat
            if (!started) begin
                started = 1'b1;
                if (source == SOURCE_IMAGE) begin
                    record = new_record(frame);
                    first_cycle[record]      = core_cycle;
                    record_throttled[record] = (gap_percent > 0);
                    expected_records.push_back(record);
                end
                else begin
                    kernel_first_cycle = core_cycle;
                end
            end
        end

        core_drive_point();
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
        if (source == SOURCE_IMAGE) begin
            loaded_cycle[record] = core_cycle;
        end
        completed = 1'b1;
    endtask

    // One process drives every frame, so that its code is built once
    int stream_requests          = 0;
    int stream_replies           = 0;
    int stream_request_source    = 0;
    int stream_request_frame     = 0;
    int stream_request_gap       = 0;
    int stream_request_last      = -1;
    bit stream_request_omit_last = 1'b0;
    bit stream_request_tuser     = 1'b0;
    int stream_reply_record      = -1;
    bit stream_reply_completed   = 1'b0;

    initial begin
        forever begin
            wait (stream_requests != stream_replies);
            serve_stream_frame(stream_request_source, stream_request_frame, stream_request_gap, stream_request_last,
                               stream_request_omit_last, stream_request_tuser, stream_reply_record,
                               stream_reply_completed);
            stream_replies++;
        end
    end

    task automatic stream_frame(
        input  int source,
        input  int frame,
        input  int gap_percent,
        input  int extra_last,
        input  bit omit_last,
        input  bit random_tuser,
        output int record,
        output bit completed
    );
        stream_request_source    = source;
        stream_request_frame     = frame;
        stream_request_gap       = gap_percent;
        stream_request_last      = extra_last;
        stream_request_omit_last = omit_last;
        stream_request_tuser     = random_tuser;
        accepted_beats           = 0;
        stream_requests++;
        wait (stream_replies == stream_requests);
        record    = stream_reply_record;
        completed = stream_reply_completed;
    endtask

    // =========================================================================
    // Stream output
    // =========================================================================
    int           output_ready_mode   = READY_ALWAYS;
    int           output_ready_low    = 0;
    bit           output_monitor_on   = 1'b0;
    bit           output_hold_pending = 1'b0;
    logic [255:0] output_hold_data    = '0;
    logic         output_hold_last    = 1'b0;
    logic [7:0]   output_hold_user    = '0;
    int           core_quiet          = 0;
    int           core_reset_acted     = 0;
    int           core_release_edges  = -1;

    always @(posedge clk_core) begin
        case (output_ready_mode)
            READY_ALWAYS: m_axis_tready <= 1'b1;
            READY_NEVER:  m_axis_tready <= 1'b0;
            default: begin
                if (output_ready_low > 0) begin
                    output_ready_low--;
                    m_axis_tready <= 1'b0;
                end
                else if (random_below(1000) < 6) begin
                    output_ready_low = 20 + random_below(280);
                    m_axis_tready <= 1'b0;
                end
                else begin
                    m_axis_tready <= random_below(100) < 55;
                end
            end
        endcase
    end

    function automatic void compare_output_beat();
        int           record;
        int           frame;
        logic [255:0] expected;
        bit           expected_last;
        logic [7:0]   expected_user;
        record        = expected_records[0];
        frame         = frame_of_record[record];
        expected      = output_beats[frame * IMAGE_BEATS + output_beat];
        expected_last = (output_beat == IMAGE_BEATS - 1);
        expected_user = frame_exponent(frame);
        if (m_axis_tdata !== expected) begin
            fail($sformatf("frame %0d beat %0d: m_axis_tdata %h, expected %h", frame, output_beat,
                           m_axis_tdata, expected));
        end
        if (m_axis_tlast !== expected_last) begin
            fail($sformatf("frame %0d beat %0d: m_axis_tlast %b, expected %b", frame, output_beat,
                           m_axis_tlast, expected_last));
        end
        if (m_axis_tuser !== expected_user) begin
            fail($sformatf("frame %0d beat %0d: m_axis_tuser %0d, expected %0d", frame, output_beat,
                           $signed(m_axis_tuser), $signed(expected_user)));
        end
        output_beat++;
        if (output_beat == IMAGE_BEATS) begin
            last_cycle[record]  = core_cycle;
            record_done[record] = 1'b1;
            void'(expected_records.pop_front());
            output_beat = 0;
        end
    endfunction

    function automatic void watch_output_stream();
        real now;
        now = $realtime;
        core_edge_ns = now;

        // the core reset takes effect
        if (!rst_core_n && core_reset_acted != core_reset_count && now - core_reset_fall_ns > 5.5 * core_period_ns) begin
            abort_frames();
            core_reset_acted = core_reset_count;
        end

        // edges since the core reset pin rose
        if (!rst_core_n) begin
            core_quiet         = 8;
            core_release_edges = 0;
        end
        else begin
            if (core_quiet > 0) begin
                core_quiet--;
            end
            if (core_release_edges >= 0) begin
                core_release_edges++;
            end
        end

        if (!output_monitor_on) begin
            output_hold_pending = 1'b0;
            return;
        end

        // ports in reset
        if (core_reset_window(now)) begin
            if (s_axis_tready) begin
                fail("s_axis_tready is 1 while the core is in reset");
            end
            if (m_axis_tvalid) begin
                fail("m_axis_tvalid is 1 while the core is in reset");
            end
        end

        // s_axis_tready rises after the core reset
        if (rst_core_n && core_release_edges > 0) begin
            if (s_axis_tready) begin
                core_release_edges = -1;
            end
            else if (core_release_edges > CORE_READY_BOUND) begin
                fail($sformatf("s_axis_tready still 0 %0d clk_core cycles after the core reset", core_release_edges - 1));
                core_release_edges = -1;
            end
        end

        // output held until taken
        if (output_hold_pending && core_quiet == 0) begin
            if (!m_axis_tvalid) begin
                fail("m_axis_tvalid fell before m_axis_tready rose");
            end
            else if (m_axis_tdata !== output_hold_data || m_axis_tlast !== output_hold_last
                     || m_axis_tuser !== output_hold_user) begin
                fail("m_axis beat changed while m_axis_tready was 0");
            end
        end
        output_hold_pending = m_axis_tvalid && !m_axis_tready;
        output_hold_data    = m_axis_tdata;
        output_hold_last    = m_axis_tlast;
        output_hold_user    = m_axis_tuser;

        // frames slowed by m_axis_tready
        if (!m_axis_tready) begin
            foreach (expected_records[index]) begin
                record_throttled[expected_records[index]] = 1'b1;
            end
        end

        // no input between a frame's last beat and its last output beat
        if (expected_records.size() > 0) begin
            int record;
            record = expected_records[0];
            if (loaded_cycle[record] >= 0 && core_cycle > loaded_cycle[record] && s_axis_tready) begin
                fail($sformatf("s_axis_tready is 1 during the passes or unload of frame %0d",
                               frame_of_record[record]));
            end
        end

        // output beats
        if (m_axis_tvalid && expected_records.size() == 0) begin
            fail("m_axis_tvalid is 1 with no frame in flight");
        end
        else if (m_axis_tvalid && m_axis_tready) begin
            compare_output_beat();
        end
    endfunction

    always @(posedge clk_core) begin
        watch_output_stream();
    end

    // =========================================================================
    // Ring
    // =========================================================================
    int          ring_ready_mode    = READY_ALWAYS;
    int          ring_ready_low     = 0;
    bit          ring_monitor_on    = 1'b0;
    bit          ring_hold_pending  = 1'b0;
    logic [15:0] ring_hold_data     = '0;
    int          ring_quiet         = 0;
    int          ring_release_edges = -1;
    logic [15:0] ring_received[$];
    longint      ring_word_cycle    = 0;
    longint      ring_request_cycle = 0;
    real         ring_word_ns       = 0.0;
    real         ring_header_ns     = 0.0;

    always @(posedge clk_ring) begin
        case (ring_ready_mode)
            READY_ALWAYS: ring_out_ready <= 1'b1;
            READY_NEVER:  ring_out_ready <= 1'b0;
            default: begin
                if (ring_ready_low > 0) begin
                    ring_ready_low--;
                    ring_out_ready <= 1'b0;
                end
                else if (random_below(100) < 3) begin
                    ring_ready_low = 10 + random_below(30);
                    ring_out_ready <= 1'b0;
                end
                else begin
                    ring_out_ready <= random_below(100) < 70;
                end
            end
        endcase
    end

    function automatic void watch_ring();
        real now;
        now = $realtime;
        ring_edge_ns = now;

        if (!rst_ring_n) begin
            ring_quiet         = 4;
            ring_release_edges = 0;
        end
        else begin
            if (ring_quiet > 0) begin
                ring_quiet--;
            end
            if (ring_release_edges >= 0) begin
                ring_release_edges++;
            end
        end

        if (!ring_monitor_on) begin
            ring_hold_pending = 1'b0;
            return;
        end

        // ports in reset
        if (ring_reset_window(now)) begin
            if (ring_in_ready) begin
                fail("ring_in_ready is 1 while the ring node is in reset");
            end
            if (ring_out_valid) begin
                fail("ring_out_valid is 1 while the ring node is in reset");
            end
        end

        // ring_in_ready rises after the ring reset
        if (rst_ring_n && ring_release_edges > 0) begin
            if (ring_in_ready) begin
                ring_release_edges = -1;
            end
            else if (ring_release_edges > RING_READY_BOUND) begin
                fail($sformatf("ring_in_ready still 0 %0d clk_ring cycles after the ring reset", ring_release_edges - 1));
                ring_release_edges = -1;
            end
        end

        // word held until taken
        if (ring_hold_pending && ring_quiet == 0) begin
            if (!ring_out_valid) begin
                fail("ring_out_valid fell before ring_out_ready rose");
            end
            else if (ring_out_data !== ring_hold_data) begin
                fail($sformatf("ring_out_data changed from %h to %h while ring_out_ready was 0",
                               ring_hold_data, ring_out_data));
            end
        end
        ring_hold_pending = ring_out_valid && !ring_out_ready;
        ring_hold_data    = ring_out_data;

        if (ring_out_valid && ring_out_ready) begin
            ring_received.push_back(ring_out_data);
            ring_word_cycle = ring_cycle;
            ring_word_ns    = now;
        end
    endfunction

    always @(posedge clk_ring) begin
        watch_ring();
    end

    function automatic string register_name(input logic [7:0] address);
        case (address)
            ADDRESS_NODE_ID:     return "NODE_ID";
            ADDRESS_NODE_STATUS: return "NODE_STATUS";
            ADDRESS_KERNEL_EXP:  return "KERNEL_EXP";
            ADDRESS_FRAME_COUNT: return "FRAME_COUNT";
            ADDRESS_CYCLES_LO:   return "CYCLES_LO";
            ADDRESS_CYCLES_HI:   return "CYCLES_HI";
            ADDRESS_STALLS_LO:   return "STALLS_LO";
            ADDRESS_STALLS_HI:   return "STALLS_HI";
            ADDRESS_CORE_STATUS: return "CORE_STATUS";
            ADDRESS_SCRATCH:     return "SCRATCH";
            default:             return $sformatf("address %h", address);
        endcase
    endfunction

    function automatic string outcome_name(input int outcome);
        case (outcome)
            OUTCOME_DONE:    return "done";
            OUTCOME_REFUSED: return "refused";
            default:         return "lost";
        endcase
    endfunction

    // A word taken while rst_ring_n is low, before the node's synchronizer acts
    bit  ring_taken_in_reset = 1'b0;
    real ring_taken_ns       = 0.0;

    // One word on ring_in. It is withdrawn when a ring reset starts before it is taken.
    task automatic ring_put(input logic [15:0] word, output bit accepted);
        int waited;
        int epoch;
        waited   = 0;
        epoch    = ring_reset_epoch;
        accepted = 1'b0;
        ring_drive_point();
        ring_in_valid = 1'b1;
        ring_in_data  = word;
        forever begin
            ring_edge();
            if (ring_in_ready) begin
                accepted      = 1'b1;
                ring_taken_ns = $realtime;
                if (!rst_ring_n) begin
                    ring_taken_in_reset = 1'b1;
                end
                return;
            end
            if (ring_reset_epoch != epoch) begin
                ring_drive_point();
                ring_in_valid = 1'b0;
                return;
            end
            waited++;
            if (waited > RING_READY_LIMIT) begin
                fail($sformatf("ring_in_ready stayed 0 for %0d clk_ring cycles", waited));
                ring_drive_point();
                ring_in_valid = 1'b0;
                return;
            end
        end
    endtask

    task automatic ring_collect(input int epoch, input int count, output bit lost);
        int waited;
        waited = 0;
        lost   = 1'b0;
        while (ring_received.size() < count) begin
            ring_edge();
            if (ring_received.size() >= count) begin
                break;
            end
            if (ring_reset_epoch != epoch || (ring_taken_in_reset && rst_ring_n)) begin
                lost = 1'b1;
                return;
            end
            waited++;
            if (waited > RING_REPLY_LIMIT) begin
                fail($sformatf("no ring reply after %0d clk_ring cycles", waited));
                lost = 1'b1;
                return;
            end
        end
    endtask

    function automatic void take_reply(
        input  logic [1:0]  kind,
        input  logic [7:0]  address,
        output int          outcome,
        output logic [15:0] data
    );
        logic [15:0] header;
        header  = ring_received.pop_front();
        data    = ring_received.pop_front();
        outcome = OUTCOME_LOST;
        if (header[13:0] != {6'd0, address}) begin
            fail($sformatf("reply header %h to a request for %s", header, register_name(address)));
        end
        case (header[15:14])
            KIND_DONE:    outcome = OUTCOME_DONE;
            KIND_REFUSED: outcome = OUTCOME_REFUSED;
            default:      fail($sformatf("reply header %h is a request", header));
        endcase
        if (outcome == OUTCOME_REFUSED && data != 16'h0000) begin
            fail($sformatf("refused reply for %s carries %h", register_name(address), data));
        end
        if (outcome == OUTCOME_DONE && kind == KIND_WRITE && data != 16'h0000) begin
            fail($sformatf("write reply for %s carries %h", register_name(address), data));
        end
    endfunction

    // A request for this node and its reply
    task automatic serve_ring_transaction(
        input  logic [1:0]  kind,
        input  logic [7:0]  address,
        input  logic [15:0] data,
        output int          outcome,
        output logic [15:0] reply_data
    );
        bit     accepted;
        bit     lost;
        int     epoch;
        int     resets;
        longint last_word_cycle;
        outcome    = OUTCOME_LOST;
        reply_data = '0;
        resets     = core_reset_count;
        if (ring_received.size() != 0) begin
            fail($sformatf("%0d unexpected words on ring_out, first %h", ring_received.size(), ring_received[0]));
            ring_received.delete();
        end

        epoch               = ring_reset_epoch;
        ring_taken_in_reset = 1'b0;
        ring_header_ns      = $realtime;
        ring_put({kind, 6'd0, address}, accepted);

        // a packet cut by a ring reset is not continued
        if (accepted && kind == KIND_WRITE && (ring_taken_in_reset || ring_reset_epoch != epoch)) begin
            accepted = 1'b0;
        end
        if (accepted && kind == KIND_WRITE) begin
            ring_put(data, accepted);
        end
        last_word_cycle    = ring_cycle;
        ring_request_cycle = last_word_cycle;
        ring_drive_point();
        ring_in_valid = 1'b0;
        if (!accepted) begin
            return;
        end

        ring_collect(epoch, 2, lost);
        if (lost) begin
            return;
        end
        take_reply(kind, address, outcome, reply_data);

        // reply time with ring_out_ready held at 1
        if (ring_ready_mode == READY_ALWAYS && ring_reset_epoch == epoch && core_reset_count == resets
            && rst_core_n && rst_ring_n && ring_word_cycle - last_word_cycle > longint'(RING_REPLY_BOUND)) begin
            fail($sformatf("reply for %s left %0d clk_ring cycles after the request",
                           register_name(address), ring_word_cycle - last_word_cycle));
        end
    endtask

    // A request for a node further on, which must come out with its hop count less one
    task automatic serve_ring_forward(
        input  logic [1:0]  kind,
        input  logic [5:0]  hop,
        input  logic [7:0]  address,
        input  logic [15:0] data,
        output int          outcome
    );
        bit          accepted;
        bit          lost;
        int          epoch;
        int          count;
        logic [15:0] word;
        outcome             = OUTCOME_LOST;
        count               = (kind == KIND_READ) ? 1 : 2;
        epoch               = ring_reset_epoch;
        ring_taken_in_reset = 1'b0;
        ring_put({kind, hop, address}, accepted);
        if (accepted && count == 2 && (ring_taken_in_reset || ring_reset_epoch != epoch)) begin
            accepted = 1'b0;
        end
        if (accepted && count == 2) begin
            ring_put(data, accepted);
        end
        ring_drive_point();
        ring_in_valid = 1'b0;
        if (!accepted) begin
            return;
        end
        ring_collect(epoch, count, lost);
        if (lost) begin
            return;
        end
        word = ring_received.pop_front();
        if (word != {kind, hop - 6'd1, address}) begin
            fail($sformatf("forwarded header %h, expected %h", word, {kind, hop - 6'd1, address}));
        end
        if (count == 2) begin
            word = ring_received.pop_front();
            if (word != data) begin
                fail($sformatf("forwarded data %h, expected %h", word, data));
            end
        end
        outcome = OUTCOME_DONE;
    endtask

    // One process serves every ring request, so that its code is built once
    int          ring_requests        = 0;
    int          ring_replies         = 0;
    bit          ring_busy            = 1'b0;
    bit          ring_forwarding      = 1'b0;
    logic [1:0]  ring_request_kind    = 2'b00;
    logic [5:0]  ring_request_hop     = 6'd0;
    logic [7:0]  ring_request_address = 8'h00;
    logic [15:0] ring_request_data    = 16'h0000;
    int          ring_reply_outcome   = 0;
    logic [15:0] ring_reply_data      = 16'h0000;

    initial begin
        forever begin
            wait (ring_requests != ring_replies);
            if (ring_forwarding) begin
                serve_ring_forward(ring_request_kind, ring_request_hop, ring_request_address, ring_request_data,
                                   ring_reply_outcome);
            end
            else begin
                serve_ring_transaction(ring_request_kind, ring_request_address, ring_request_data,
                                       ring_reply_outcome, ring_reply_data);
            end
            ring_replies++;
        end
    end

    task automatic ring_request(
        input  bit          forwarding,
        input  logic [1:0]  kind,
        input  logic [5:0]  hop,
        input  logic [7:0]  address,
        input  logic [15:0] data,
        output int          outcome,
        output logic [15:0] reply_data
    );
        // one user at a time
        forever begin
            wait (!ring_busy);
            if (!ring_busy) begin
                break;
            end
        end
        ring_busy            = 1'b1;
        ring_forwarding      = forwarding;
        ring_request_kind    = kind;
        ring_request_hop     = hop;
        ring_request_address = address;
        ring_request_data    = data;
        ring_requests++;
        wait (ring_replies == ring_requests);
        outcome    = ring_reply_outcome;
        reply_data = ring_reply_data;
        ring_busy  = 1'b0;
    endtask

    task automatic ring_transaction(
        input  logic [1:0]  kind,
        input  logic [7:0]  address,
        input  logic [15:0] data,
        output int          outcome,
        output logic [15:0] reply_data
    );
        ring_request(1'b0, kind, 6'd0, address, data, outcome, reply_data);
    endtask

    task automatic ring_forward(
        input  logic [1:0]  kind,
        input  logic [5:0]  hop,
        input  logic [7:0]  address,
        input  logic [15:0] data,
        output int          outcome
    );
        logic [15:0] unused;
        ring_request(1'b1, kind, hop, address, data, outcome, unused);
    endtask

    // =========================================================================
    // Register access
    // =========================================================================
    task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
        int          outcome;
        logic [15:0] data;
        ring_transaction(KIND_READ, address, 16'h0000, outcome, data);
        if (outcome != OUTCOME_DONE) begin
            fail($sformatf("read of %s %s", register_name(address), outcome_name(outcome)));
        end
        else if (data != expected) begin
            fail($sformatf("%s reads %h, expected %h", register_name(address), data, expected));
        end
    endtask

    task automatic read_register(input logic [7:0] address, output logic [15:0] data);
        int outcome;
        ring_transaction(KIND_READ, address, 16'h0000, outcome, data);
        if (outcome != OUTCOME_DONE) begin
            fail($sformatf("read of %s %s", register_name(address), outcome_name(outcome)));
        end
    endtask

    task automatic expect_access(
        input logic [1:0]  kind,
        input logic [7:0]  address,
        input logic [15:0] data,
        input int          expected
    );
        int          outcome;
        logic [15:0] reply;
        ring_transaction(kind, address, data, outcome, reply);
        if (outcome != expected) begin
            fail($sformatf("%s of %s %s, expected %s", kind == KIND_WRITE ? "write" : "read",
                           register_name(address), outcome_name(outcome), outcome_name(expected)));
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        expect_access(KIND_WRITE, address, data, OUTCOME_DONE);
    endtask

    // Reads a core register, again while the ring domain still shows the core in reset
    task automatic read_after_reset(input logic [7:0] address, output logic [15:0] data);
        int outcome;
        for (int attempt = 0; attempt < 20; attempt++) begin
            ring_transaction(KIND_READ, address, 16'h0000, outcome, data);
            if (outcome == OUTCOME_DONE) begin
                return;
            end
            if (outcome == OUTCOME_LOST) begin
                fail($sformatf("read of %s lost", register_name(address)));
                return;
            end
        end
        fail($sformatf("read of %s still refused", register_name(address)));
    endtask

    task automatic wait_core_visible();
        int          outcome;
        logic [15:0] data;
        for (int attempt = 0; attempt < 40; attempt++) begin
            ring_transaction(KIND_READ, ADDRESS_NODE_STATUS, 16'h0000, outcome, data);
            if (outcome != OUTCOME_DONE) begin
                fail($sformatf("read of NODE_STATUS %s", outcome_name(outcome)));
                return;
            end
            if (data == 16'h0000) begin
                return;
            end
            if (data != 16'h0001) begin
                fail($sformatf("NODE_STATUS reads %h", data));
                return;
            end
        end
        fail("NODE_STATUS still shows the core in reset");
    endtask

    task automatic wait_stream_idle();
        int waited;
        waited = 0;
        while (!s_axis_tready) begin
            core_edge();
            waited++;
            if (waited > STREAM_READY_LIMIT) begin
                fail("s_axis_tready does not rise in idle");
                return;
            end
        end
    endtask

    task automatic expect_core_reset_values();
        expect_register(ADDRESS_KERNEL_EXP, 16'h0000);
        expect_register(ADDRESS_FRAME_COUNT, 16'h0000);
        expect_register(ADDRESS_CYCLES_HI, 16'h0000);
        expect_register(ADDRESS_CYCLES_LO, 16'h0000);
        expect_register(ADDRESS_CYCLES_HI, 16'h0000);
        expect_register(ADDRESS_STALLS_HI, 16'h0000);
        expect_register(ADDRESS_STALLS_LO, 16'h0000);
        expect_register(ADDRESS_STALLS_HI, 16'h0000);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
        expect_register(ADDRESS_SCRATCH, 16'h0000);
    endtask

    task automatic set_kernel_exponent();
        write_register(ADDRESS_KERNEL_EXP, {8'h00, case_kernel_exponent()});
        expect_register(ADDRESS_KERNEL_EXP, {8'h00, case_kernel_exponent()});
    endtask

    // =========================================================================
    // Frames
    // =========================================================================
    task automatic start_up();
        rst_core_n         = 1'b0;
        rst_ring_n         = 1'b0;
        core_reset_fall_ns = 0.0;
        ring_reset_fall_ns = 0.0;
        #(50.0);
        $asserton;
        output_monitor_on = 1'b1;
        ring_monitor_on   = 1'b1;
        #(50.0 + random_below(1000) / 100.0);
        release_resets(RESET_BOTH);
        wait_core_visible();
        expect_register(ADDRESS_NODE_ID, NODE_ID_VALUE);
        wait_stream_idle();
    endtask

    task automatic send_kernel(input int source, input int gap_percent);
        int record;
        bit completed;
        stream_frame(source, 0, gap_percent, -1, 1'b0, 1'b1, record, completed);
        if (!completed) begin
            fail("kernel frame not taken");
        end
    endtask

    task automatic wait_loaded(input int record);
        int waited;
        waited = 0;
        while (record_count <= record || loaded_cycle[record] < 0) begin
            core_edge();
            waited++;
            if (waited > FRAME_WAIT_LIMIT) begin
                fail("frame not loaded");
                return;
            end
        end
    endtask

    task automatic wait_frame(input int record);
        int waited;
        waited = 0;
        while (record_count <= record || !record_done[record]) begin
            core_edge();
            if (record < record_count && record_aborted[record]) begin
                fail($sformatf("frame %0d aborted", frame_of_record[record]));
                return;
            end
            waited++;
            if (waited > FRAME_WAIT_LIMIT) begin
                fail($sformatf("frame output not complete after %0d clk_core cycles", waited));
                return;
            end
        end
    endtask

    function automatic longint frame_cycles(input int record);
        return last_cycle[record] - first_cycle[record] + 1;
    endfunction

    task automatic expect_frame_counters(input int record);
        logic [31:0] cycles;
        logic [31:0] stalls;
        cycles = 32'(frame_cycles(record));
        stalls = frame_stalls(frame_of_record[record]);
        $display("frame %0d: %0d cycles from first input beat to last output beat",
                 frame_of_record[record], cycles);

        // budget of a frame with no input gaps and m_axis_tready held high
        if (!record_throttled[record] && cycles - stalls > 32'(FRAME_CYCLE_LIMIT)) begin
            fail($sformatf("frame %0d: %0d cycles less %0d stall cycles, over the budget of %0d",
                           frame_of_record[record], cycles, stalls, FRAME_CYCLE_LIMIT));
        end
        expect_register(ADDRESS_CYCLES_LO, cycles[15:0]);
        expect_register(ADDRESS_CYCLES_HI, cycles[31:16]);
        expect_register(ADDRESS_STALLS_LO, stalls[15:0]);
        expect_register(ADDRESS_STALLS_HI, stalls[31:16]);
    endtask

    task automatic run_frames(input int gap_percent, input bit random_tuser);
        int base;
        int record;
        bit completed;
        base = record_count;
        fork
            begin
                for (int frame = 0; frame < frame_total; frame++) begin
                    stream_frame(SOURCE_IMAGE, frame, gap_percent, -1, 1'b0, random_tuser, record, completed);
                end
            end
            begin
                for (int frame = 0; frame < frame_total; frame++) begin
                    wait_frame(base + frame);
                    expect_frame_counters(base + frame);
                end
            end
        join
    endtask

    // =========================================================================
    // Resets across a register access
    // =========================================================================
    logic [15:0] scratch_model = 16'h0000;
    bit          background_stop = 1'b0;

    task automatic drop_ring_words(output int count, output logic [15:0] first, output logic [15:0] second);
        count  = ring_received.size();
        first  = (count > 0) ? ring_received[0] : 16'h0000;
        second = (count > 1) ? ring_received[1] : 16'h0000;
        ring_received.delete();
    endtask

    task automatic measure_access(output real span_ns);
        int          outcome;
        logic [15:0] data;
        ring_transaction(KIND_WRITE, ADDRESS_SCRATCH, 16'h5A5A, outcome, data);
        if (outcome != OUTCOME_DONE) begin
            fail("write of SCRATCH not done");
        end
        scratch_model = 16'h5A5A;
        span_ns = ring_word_ns - ring_header_ns;
    endtask

    // One register access with a reset of minimum length offset_ns after its header
    task automatic sweep_point(input int which, input real offset_ns, input int index);
        logic [15:0] held_value;
        logic [15:0] written;
        logic [15:0] data;
        logic [15:0] first;
        logic [15:0] second;
        logic [1:0]  kind;
        int          variant;
        int          outcome;
        int          left;
        real         fall_ns;
        real         taken_ns;

        variant = (which == RESET_RING) ? index % 3 : index % 2;
        kind    = (variant == 1) ? KIND_READ : KIND_WRITE;
        if (which == RESET_RING) begin
            held_value = scratch_model;
        end
        else begin
            // a third value last on the acknowledge path, so that a stale reply shows
            held_value = 16'h1000 + 16'(index);
            write_register(ADDRESS_SCRATCH, 16'h2000 + 16'(index));
            expect_register(ADDRESS_SCRATCH, 16'h2000 + 16'(index));
            write_register(ADDRESS_SCRATCH, held_value);
        end
        written = ~held_value;
        fall_ns = 1.0e12;

        ring_edge();
        fork
            begin
                #(offset_ns + 5.0 * ring_period_ns);
                fall_ns = $realtime;
                pulse_resets(which, MINIMUM_RESET_NS);
            end
            begin
                repeat (5) ring_edge();
                if (variant == 2) begin
                    ring_forward(KIND_WRITE, 6'd2, ADDRESS_SCRATCH, written, outcome);
                end
                else begin
                    ring_transaction(kind, ADDRESS_SCRATCH, written, outcome, data);
                end
            end
        join
        taken_ns = ring_taken_ns;

        // a reply that came out while the reset was on its way
        if (outcome == OUTCOME_LOST && variant != 2 && ring_received.size() >= 2) begin
            take_reply(kind, ADDRESS_SCRATCH, outcome, data);
        end
        drop_ring_words(left, first, second);
        if (which == RESET_CORE && left != 0) begin
            fail($sformatf("%0d unexpected words on ring_out after a core reset, first %h", left, first));
        end
        if (variant == 2 && outcome == OUTCOME_LOST && left >= 1 && first != {KIND_WRITE, 6'd1, ADDRESS_SCRATCH}) begin
            fail($sformatf("forwarded header %h, cut by the ring reset", first));
        end

        case (which)
            // A done access ran before the reset or after it, so a done write may survive
            RESET_CORE, RESET_BOTH: begin
                if (which == RESET_CORE && outcome == OUTCOME_LOST) begin
                    fail($sformatf("no reply to a %s pending at a core reset", kind == KIND_READ ? "read" : "write"));
                end
                else if (kind == KIND_READ && outcome == OUTCOME_DONE && data != held_value && data != 16'h0000) begin
                    fail($sformatf("SCRATCH read as %h across a reset, expected %h or 0000", data, held_value));
                end
                else if (kind == KIND_READ && outcome == OUTCOME_DONE && taken_ns >= fall_ns && data != 16'h0000) begin
                    fail($sformatf("SCRATCH read as %h by a request taken after rst_core_n fell", data));
                end
                wait_core_visible();
                read_register(ADDRESS_SCRATCH, data);
                if (data != 16'h0000 && !(kind == KIND_WRITE && outcome == OUTCOME_DONE && data == written)) begin
                    fail($sformatf("SCRATCH %h after a reset and a %s %s", data, outcome_name(outcome),
                                   kind == KIND_READ ? "read" : "write"));
                end
                // a request taken after the core reset began can only be done after it
                if (kind == KIND_WRITE && outcome == OUTCOME_DONE && taken_ns >= fall_ns && data != written) begin
                    fail($sformatf("write of SCRATCH taken after rst_core_n fell is done but SCRATCH reads %h", data));
                end
                expect_register(ADDRESS_KERNEL_EXP, 16'h0000);
            end
            default: begin
                if (kind == KIND_READ && outcome == OUTCOME_DONE && data != held_value) begin
                    fail($sformatf("SCRATCH read as %h during a ring reset, held %h", data, held_value));
                end
                read_after_reset(ADDRESS_SCRATCH, data);
                if (variant == 0 && outcome == OUTCOME_DONE && data != written) begin
                    fail($sformatf("SCRATCH %h after a write that was done, expected %h", data, written));
                end
                else if (variant == 0 && outcome != OUTCOME_DONE && data != held_value && data != written) begin
                    fail($sformatf("SCRATCH %h after a write cut by a ring reset, expected %h or %h", data, held_value, written));
                end
                else if (variant == 0 && outcome == OUTCOME_REFUSED && data != held_value) begin
                    fail($sformatf("SCRATCH %h after a refused write, expected %h", data, held_value));
                end
                else if (variant != 0 && data != held_value) begin
                    fail($sformatf("SCRATCH changed from %h to %h without a write", held_value, data));
                end
                scratch_model = data;
                expect_register(ADDRESS_KERNEL_EXP, {8'h00, case_kernel_exponent()});
            end
        endcase
    endtask

    task automatic sweep_resets(input int which);
        real span_ns;
        real offset_ns;
        int  index;
        measure_access(span_ns);
        index = 0;
        offset_ns = -45.0;
        while (offset_ns <= span_ns + 20.0) begin
            sweep_point(which, offset_ns, index);
            index++;
            offset_ns = offset_ns + core_period_ns;
        end
        $display("%s reset at %0d points across a register access of %0.1f ns",
                 which == RESET_CORE ? "core" : which == RESET_RING ? "ring" : "both", index, span_ns);
    endtask

    // A reset of minimum length and an access offered as the reset pin rises
    task automatic first_cycle_access(input int which, input int index);
        logic [15:0] value;
        logic [15:0] data;
        int          outcome;
        value = 16'hC000 + 16'(index);
        ring_edge();
        #(0.3 + index * ring_period_ns / 12.0);
        pulse_resets(which, MINIMUM_RESET_NS);

        if (which == RESET_RING && index % 2 == 0) begin
            ring_transaction(KIND_READ, ADDRESS_NODE_ID, 16'h0000, outcome, data);
            if (outcome != OUTCOME_DONE || data != NODE_ID_VALUE) begin
                fail($sformatf("NODE_ID read in the first cycle after a ring reset: %s, %h", outcome_name(outcome), data));
            end
            return;
        end

        ring_transaction(KIND_WRITE, ADDRESS_SCRATCH, value, outcome, data);
        if (outcome == OUTCOME_LOST) begin
            fail("no reply to a write in the first cycle after a reset");
        end
        if (which == RESET_RING) begin
            read_after_reset(ADDRESS_SCRATCH, data);
            if (data != (outcome == OUTCOME_DONE ? value : scratch_model)) begin
                fail($sformatf("SCRATCH %h after a %s write in the first cycle after a ring reset",
                               data, outcome_name(outcome)));
            end
            scratch_model = data;
        end
        else begin
            wait_core_visible();
            expect_register(ADDRESS_SCRATCH, outcome == OUTCOME_DONE ? value : 16'h0000);
        end
    endtask

    task automatic first_cycle_accesses(input int which);
        for (int index = 0; index < 12; index++) begin
            first_cycle_access(which, index);
        end
    endtask

    // A done reply to a read that meets the end of a core reset leaves at least
    // two clk_ring cycles later than the reply to a read with nothing pending,
    // taken as the ring stops seeing the reset. The ring starts the access only
    // once it sees the core end leave its handshake clear, which ends after the
    // ring's own clear and comes back through two flops.
    task automatic read_at_clear_end(input int offset, input longint reply_cycles);
        logic [15:0] data;
        int          outcome;
        longint      seen_end_cycle;

        // a value that a stale read would return
        write_register(ADDRESS_SCRATCH, 16'h6000 + 16'(offset + 8));
        assert_resets(RESET_CORE);
        #(MINIMUM_RESET_NS);

        // The pin rises 3 ns after a clk_ring edge, so the core's synchronizer
        // releases well before the next one and the edge count below holds
        ring_edge();
        #(3.0);
        release_resets(RESET_CORE);
        fork
            begin
                repeat (2) core_edge();
                repeat (2) ring_edge();
                seen_end_cycle = ring_cycle;
            end
            begin
                repeat (offset + 1) ring_edge();
                ring_transaction(KIND_READ, ADDRESS_SCRATCH, 16'h0000, outcome, data);
            end
        join

        // outcome, value and reply time
        if (ring_request_cycle != seen_end_cycle + offset) begin
            fail($sformatf("read taken %0d clk_ring edges after the core reset was seen to end, expected %0d",
                           ring_request_cycle - seen_end_cycle, offset));
        end
        if (outcome == OUTCOME_LOST || (outcome == OUTCOME_REFUSED && offset > 0)) begin
            fail($sformatf("read of SCRATCH %0d clk_ring edges after the core reset was seen to end %s",
                           offset, outcome_name(outcome)));
        end
        else if (outcome == OUTCOME_DONE && data != 16'h0000) begin
            fail($sformatf("SCRATCH read as %h %0d clk_ring edges after the core reset was seen to end",
                           data, offset));
        end
        else if (outcome == OUTCOME_DONE && ring_word_cycle - seen_end_cycle < reply_cycles + 2) begin
            fail($sformatf("read taken %0d clk_ring edges after the core reset was seen to end replied after %0d cycles, expected at least %0d",
                           offset, ring_word_cycle - seen_end_cycle, reply_cycles + 2));
        end
        wait_core_visible();
    endtask

    task automatic reads_at_clear_end();
        logic [15:0] data;
        longint      reply_cycles;

        // reply time with nothing pending
        read_register(ADDRESS_SCRATCH, data);
        reply_cycles = ring_word_cycle - ring_request_cycle;

        for (int offset = -1; offset <= 3; offset++) begin
            read_at_clear_end(offset, reply_cycles);
        end
    endtask

    // Reads and writes that stop at the first reply lost to a reset
    task automatic ring_background();
        int          outcome;
        int          epoch;
        int          resets;
        logic [15:0] data;
        logic [15:0] value;
        epoch  = ring_reset_epoch;
        resets = core_reset_count;
        while (!background_stop) begin
            case (random_below(3))
                0: begin
                    ring_transaction(KIND_READ, ADDRESS_NODE_ID, 16'h0000, outcome, data);
                    if (outcome == OUTCOME_DONE && data != NODE_ID_VALUE) begin
                        fail($sformatf("NODE_ID reads %h", data));
                    end
                end
                1: begin
                    value = 16'(random_word());
                    ring_transaction(KIND_WRITE, ADDRESS_SCRATCH, value, outcome, data);
                    if (outcome == OUTCOME_DONE) begin
                        scratch_model = value;
                    end
                end
                default: begin
                    ring_transaction(KIND_READ, ADDRESS_SCRATCH, 16'h0000, outcome, data);
                    if (outcome == OUTCOME_DONE && epoch == ring_reset_epoch && resets == core_reset_count
                        && data != scratch_model) begin
                        fail($sformatf("SCRATCH reads %h, expected %h", data, scratch_model));
                    end
                end
            endcase
            if (outcome == OUTCOME_LOST) begin
                return;
            end
            if (outcome == OUTCOME_REFUSED && resets == core_reset_count) begin
                fail("core register access refused with no reset");
            end
        end
    endtask

    // =========================================================================
    // Tests
    // =========================================================================
    task automatic test_workload();
        int          base;
        int          record;
        bit          completed;
        logic [15:0] count;
        int          worst_record;
        load_case("workload");
        start_up();
        send_kernel(SOURCE_KERNEL, 0);
        set_kernel_exponent();

        base = record_count;
        fork
            begin
                for (int frame = 0; frame < frame_total; frame++) begin
                    stream_frame(SOURCE_IMAGE, frame, 0, -1, 1'b0, 1'b0, record, completed);
                end
            end
            begin
                wait_loaded(base);
                repeat (200) core_edge();
                expect_register(ADDRESS_CORE_STATUS, 16'h0001);
                wait_frame(base);
                read_register(ADDRESS_FRAME_COUNT, count);
                expect_frame_counters(base);
                for (int frame = 1; frame < frame_total; frame++) begin
                    wait_frame(base + frame);
                    expect_register(ADDRESS_FRAME_COUNT, count + 16'(frame));
                    expect_frame_counters(base + frame);
                end
                expect_register(ADDRESS_CORE_STATUS, 16'h0000);
            end
        join

        // figures of the slowest frame, whose stall count the registers have matched
        worst_record = base;
        for (int frame = 1; frame < frame_total; frame++) begin
            if (frame_cycles(base + frame) > frame_cycles(worst_record)) begin
                worst_record = base + frame;
            end
        end
        $display("FIGURE frame_cycles %0d", frame_cycles(worst_record));
        $display("FIGURE stall_cycles %0d", frame_stalls(frame_of_record[worst_record]));
    endtask

    task automatic test_kernel_load();
        int record;
        bit completed;
        int frames_done;
        load_case("impulse");
        load_other_kernel("workload");
        start_up();

        // kernel frames with tlast early, then with none
        stream_frame(SOURCE_OTHER_KERNEL, 0, 0, 300, 1'b0, 1'b1, record, completed);
        expect_register(ADDRESS_CORE_STATUS, 16'h0002);
        write_register(ADDRESS_CORE_STATUS, 16'h0002);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
        stream_frame(SOURCE_OTHER_KERNEL, 0, 0, -1, 1'b1, 1'b1, record, completed);
        expect_register(ADDRESS_CORE_STATUS, 16'h0002);
        write_register(ADDRESS_CORE_STATUS, 16'h0000);
        expect_register(ADDRESS_CORE_STATUS, 16'h0002);
        write_register(ADDRESS_CORE_STATUS, 16'hFFFD);
        expect_register(ADDRESS_CORE_STATUS, 16'h0002);
        write_register(ADDRESS_CORE_STATUS, 16'h0002);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
        expect_register(ADDRESS_FRAME_COUNT, 16'h0000);

        // the case's kernel overwrites it
        send_kernel(SOURCE_KERNEL, 0);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
        expect_register(ADDRESS_FRAME_COUNT, 16'h0000);
        expect_register(ADDRESS_CYCLES_LO, 16'h0000);
        set_kernel_exponent();
        run_frames(0, 1'b1);
        expect_register(ADDRESS_FRAME_COUNT, 16'(frame_total));

        // a kernel frame offered during an image frame waits for idle
        fork
            begin
                stream_frame(SOURCE_IMAGE, 0, 0, -1, 1'b0, 1'b0, record, completed);
                stream_frame(SOURCE_OTHER_KERNEL, 0, 0, -1, 1'b0, 1'b0, record, completed);
            end
            begin
                wait_frame(record_count);
                expect_register(ADDRESS_FRAME_COUNT, 16'(frame_total + 1));
            end
        join
        if (kernel_first_cycle <= last_cycle[record_count - 1]) begin
            fail("kernel frame taken before the image frame's last output beat");
        end
        expect_register(ADDRESS_FRAME_COUNT, 16'(frame_total + 1));
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);

        // the kernel taken after pass 14, with no reset between, serves the next frame
        frames_done = frame_total + 1;
        load_case("workload");
        set_kernel_exponent();
        fork
            stream_frame(SOURCE_IMAGE, 0, 0, -1, 1'b0, 1'b0, record, completed);
            begin
                wait_frame(record_count);
                expect_frame_counters(record_count - 1);
            end
        join
        expect_register(ADDRESS_FRAME_COUNT, 16'(frames_done + 1));
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
    endtask

    task automatic test_input_gaps();
        int record;
        bit completed;
        int extra;
        load_case("workload");
        start_up();
        send_kernel(SOURCE_KERNEL, 30);
        set_kernel_exponent();
        run_frames(30, 1'b1);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);

        // an early tlast sets FRAMING_ERROR and the frame goes on by count
        extra = 1 + random_below(IMAGE_BEATS - 2);
        fork
            stream_frame(SOURCE_IMAGE, frame_total - 1, 30, extra, 1'b0, 1'b1, record, completed);
            begin
                wait_frame(record_count);
                expect_frame_counters(record_count - 1);
            end
        join
        expect_register(ADDRESS_CORE_STATUS, 16'h0002);
        write_register(ADDRESS_CORE_STATUS, 16'h0002);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
        expect_register(ADDRESS_FRAME_COUNT, 16'(frame_total + 1));
    endtask

    task automatic test_backpressure();
        int          record;
        bit          completed;
        int          stop_beat;
        logic [31:0] cycles;
        load_case("workload");
        start_up();
        send_kernel(SOURCE_KERNEL, 0);
        set_kernel_exponent();
        expect_register(ADDRESS_CYCLES_HI, 16'h0000);

        // a gap long enough to carry the cycle count past 16 bits
        output_ready_mode = READY_RANDOM;
        stop_beat = 64 + random_below(IMAGE_BEATS - 128);
        fork
            stream_frame(SOURCE_IMAGE, 0, 0, -1, 1'b0, 1'b0, record, completed);
            begin
                wait_loaded(record_count);
                while (output_beat < stop_beat && !record_done[record_count - 1]) begin
                    core_edge();
                end
                output_ready_low = 40000;
                repeat (20000) core_edge();
                expect_register(ADDRESS_CORE_STATUS, 16'h0001);
                wait_frame(record_count - 1);
            end
        join
        output_ready_mode = READY_ALWAYS;

        cycles = 32'(frame_cycles(record));
        if (cycles < 32'h10000) begin
            fail($sformatf("backpressure frame took only %0d cycles", cycles));
        end
        expect_register(ADDRESS_CYCLES_HI, 16'h0000);
        expect_frame_counters(record);
        expect_register(ADDRESS_CYCLES_HI, cycles[31:16]);
        expect_register(ADDRESS_STALLS_HI, 16'h0000);
        expect_register(ADDRESS_CYCLES_HI, cycles[31:16]);
        expect_register(ADDRESS_FRAME_COUNT, 16'h0001);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);

        // random gaps on the second frame
        output_ready_mode = READY_RANDOM;
        fork
            stream_frame(SOURCE_IMAGE, frame_total - 1, 0, -1, 1'b0, 1'b0, record, completed);
            wait_frame(record_count);
        join
        output_ready_mode = READY_ALWAYS;
        expect_frame_counters(record);
        expect_register(ADDRESS_FRAME_COUNT, 16'h0002);
    endtask

    task automatic long_core_reset();
        int          outcome;
        logic [15:0] data;
        assert_resets(RESET_CORE);
        #(60.0);
        expect_register(ADDRESS_NODE_STATUS, 16'h0001);
        expect_register(ADDRESS_NODE_ID, NODE_ID_VALUE);
        expect_access(KIND_READ, ADDRESS_SCRATCH, 16'h0000, OUTCOME_REFUSED);
        expect_access(KIND_WRITE, ADDRESS_KERNEL_EXP, 16'h0055, OUTCOME_REFUSED);
        expect_access(KIND_WRITE, ADDRESS_SCRATCH, 16'h0077, OUTCOME_REFUSED);
        expect_access(KIND_READ, ADDRESS_CYCLES_LO, 16'h0000, OUTCOME_REFUSED);
        expect_access(KIND_READ, 8'h42, 16'h0000, OUTCOME_REFUSED);
        #(random_below(1000) / 100.0);
        release_resets(RESET_CORE);

        // access in the first cycle after
        ring_transaction(KIND_READ, ADDRESS_SCRATCH, 16'h0000, outcome, data);
        if (outcome == OUTCOME_LOST || (outcome == OUTCOME_DONE && data != 16'h0000)) begin
            fail($sformatf("SCRATCH read just after a core reset: %s, %h", outcome_name(outcome), data));
        end
        wait_core_visible();
        wait_stream_idle();
        expect_core_reset_values();
    endtask

    task automatic test_core_reset();
        int          record;
        int          aborted_record;
        bit          completed;
        int          outcome;
        int          stop_beat;
        logic [15:0] data;
        load_case("workload");
        start_up();
        send_kernel(SOURCE_KERNEL, 0);
        set_kernel_exponent();
        write_register(ADDRESS_SCRATCH, 16'h1234);

        // reset during the load
        stop_beat      = 100 + random_below(300);
        accepted_beats = 0;
        fork
            stream_frame(SOURCE_IMAGE, 0, 0, -1, 1'b0, 1'b0, record, completed);
            begin
                while (accepted_beats < stop_beat) begin
                    core_edge();
                end
                long_core_reset();
            end
        join
        if (completed) begin
            fail("frame load went on through a core reset");
        end

        // reset during the passes, a write offered as it ends
        set_kernel_exponent();
        write_register(ADDRESS_SCRATCH, 16'h4321);
        stream_frame(SOURCE_IMAGE, 0, 0, -1, 1'b0, 1'b0, record, completed);
        repeat (2000 + random_below(8000)) core_edge();
        expect_register(ADDRESS_CORE_STATUS, 16'h0001);
        pulse_resets(RESET_CORE, MINIMUM_RESET_NS);
        ring_transaction(KIND_WRITE, ADDRESS_SCRATCH, 16'hBEEF, outcome, data);
        if (outcome == OUTCOME_LOST) begin
            fail("no reply to a write in the first cycle after a core reset");
        end
        wait_core_visible();
        wait_stream_idle();
        expect_register(ADDRESS_SCRATCH, outcome == OUTCOME_DONE ? 16'hBEEF : 16'h0000);
        expect_register(ADDRESS_KERNEL_EXP, 16'h0000);
        expect_register(ADDRESS_FRAME_COUNT, 16'h0000);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
        if (!record_aborted[record]) begin
            fail("frame in its passes not aborted by the core reset");
        end

        // reset during the passes, the next frame held on s_axis through it
        set_kernel_exponent();
        stream_frame(SOURCE_IMAGE, 0, 0, -1, 1'b0, 1'b0, record, completed);
        aborted_record = record;
        repeat (2000 + random_below(24000)) core_edge();
        assert_resets(RESET_CORE);
        fork
            stream_frame(SOURCE_IMAGE, 1 % frame_total, 25, -1, 1'b0, 1'b0, record, completed);
            begin
                #(MINIMUM_RESET_NS);
                release_resets(RESET_CORE);
                wait_core_visible();
                set_kernel_exponent();
            end
        join
        if (!record_aborted[aborted_record]) begin
            fail("frame in its passes not aborted by the core reset");
        end
        if (!completed || record < 0) begin
            fail("frame held through a core reset not taken");
        end
        else begin
            wait_frame(record);
            expect_frame_counters(record);
            expect_register(ADDRESS_FRAME_COUNT, 16'h0001);
        end

        // reset during the unload, with gaps in m_axis_tready
        set_kernel_exponent();
        output_ready_mode = READY_RANDOM;
        stop_beat = 32 + random_below(IMAGE_BEATS - 64);
        stream_frame(SOURCE_IMAGE, 1 % frame_total, 0, -1, 1'b0, 1'b0, record, completed);
        while (output_beat < stop_beat && !record_done[record]) begin
            core_edge();
        end
        pulse_resets(RESET_CORE, MINIMUM_RESET_NS);
        output_ready_mode = READY_ALWAYS;
        wait_core_visible();
        wait_stream_idle();
        expect_core_reset_values();
        if (!record_aborted[record]) begin
            fail("frame in its unload not aborted by the core reset");
        end

        // every cycle of a register access
        first_cycle_accesses(RESET_CORE);
        sweep_resets(RESET_CORE);

        // the kernel stays through core resets
        wait_stream_idle();
        expect_core_reset_values();
        set_kernel_exponent();
        run_frames(0, 1'b0);
        expect_register(ADDRESS_FRAME_COUNT, 16'(frame_total));

        // reads as the handshake clear ends
        reads_at_clear_end();
    endtask

    task automatic test_ring_reset();
        int          base;
        int          record;
        bit          completed;
        logic [15:0] count;
        logic [15:0] data;
        load_case("workload");
        start_up();
        send_kernel(SOURCE_KERNEL, 0);
        set_kernel_exponent();
        write_register(ADDRESS_SCRATCH, 16'h2468);
        scratch_model = 16'h2468;

        base = record_count;
        fork
            begin
                for (int frame = 0; frame < frame_total; frame++) begin
                    stream_frame(SOURCE_IMAGE, frame, 0, -1, 1'b0, 1'b0, record, completed);
                end
            end
            begin
                wait_loaded(base);
                first_cycle_accesses(RESET_RING);
                sweep_resets(RESET_RING);
            end
        join
        wait_frame(base + frame_total - 1);

        // core registers through one more ring reset
        read_register(ADDRESS_FRAME_COUNT, count);
        if (count != 16'(frame_total)) begin
            fail($sformatf("FRAME_COUNT reads %0d after %0d frames", count, frame_total));
        end
        pulse_resets(RESET_RING, MINIMUM_RESET_NS);
        expect_register(ADDRESS_NODE_ID, NODE_ID_VALUE);
        read_after_reset(ADDRESS_FRAME_COUNT, data);
        if (data != count) begin
            fail($sformatf("FRAME_COUNT changed from %0d to %0d in a ring reset", count, data));
        end
        expect_register(ADDRESS_KERNEL_EXP, {8'h00, case_kernel_exponent()});
        expect_register(ADDRESS_SCRATCH, scratch_model);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
        expect_frame_counters(base + frame_total - 1);
        expect_register(ADDRESS_NODE_STATUS, 16'h0000);
    endtask

    task automatic shift_and_reset();
        // shift with the clock gates open and the banks held
        output_monitor_on = 1'b0;
        ring_monitor_on   = 1'b0;
        output_ready_mode = READY_NEVER;
        ring_ready_mode   = READY_NEVER;
        core_edge();
        core_drive_point();

        // In a scan netlist the chains really shift here, and the outputs
        // carry scan data until the next reset, so the RTL assertions of the
        // other levels are held off until that reset has acted.
        $assertoff;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        repeat (80) core_edge();
        core_drive_point();
        scan_en = 1'b0;
        #(1.0);

        // resets straight through the bypassed synchronizers
        pulse_resets(RESET_BOTH, MINIMUM_RESET_NS);
        $asserton;
        #(5.0);
        test_mode = 1'b0;
        #(5.0);

        assert_resets(RESET_BOTH);
        #(35.0);
        ring_received.delete();
        output_monitor_on = 1'b1;
        ring_monitor_on   = 1'b1;
        output_ready_mode = READY_ALWAYS;
        ring_ready_mode   = READY_ALWAYS;
        #(MINIMUM_RESET_NS - 35.0);
        release_resets(RESET_BOTH);
        wait_core_visible();
        wait_stream_idle();
        expect_core_reset_values();
    endtask

    task automatic test_reset_both();
        int          stop_beat;
        int          base;
        int          record;
        bit          completed;
        int          left;
        logic [15:0] first;
        logic [15:0] second;
        load_case("workload");
        start_up();
        send_kernel(SOURCE_KERNEL, 0);

        // from a random state in load, passes and idle
        for (int start = 0; start < 3; start++) begin
            set_kernel_exponent();
            write_register(ADDRESS_SCRATCH, 16'h3000 + 16'(start));
            scratch_model   = 16'h3000 + 16'(start);
            background_stop = 1'b0;
            accepted_beats  = 0;
            base = record_count;
            fork
                begin
                    if (start < 2) begin
                        stream_frame(SOURCE_IMAGE, 0, 10, -1, 1'b0, 1'b0, record, completed);
                    end
                end
                ring_background();
                begin
                    case (start)
                        0: begin
                            stop_beat = 50 + random_below(400);
                            wait (accepted_beats >= stop_beat);
                        end
                        1: begin
                            wait_loaded(base);
                            repeat (500 + random_below(6000)) core_edge();
                        end
                        default: begin
                            #(50.0 + random_below(30000) / 100.0);
                        end
                    endcase
                    background_stop = 1'b1;
                    #(random_below(1000) / 100.0);
                    pulse_resets(RESET_BOTH, MINIMUM_RESET_NS);
                end
            join
            drop_ring_words(left, first, second);
            wait_core_visible();
            wait_stream_idle();
            expect_core_reset_values();
            if (start < 2 && !record_aborted[base]) begin
                fail("frame not aborted by both resets");
            end
        end

        // every cycle of a register access
        first_cycle_accesses(RESET_BOTH);
        sweep_resets(RESET_BOTH);

        // shift mode, then a frame on the kernel that was kept
        shift_and_reset();
        set_kernel_exponent();
        run_frames(0, 1'b0);
        expect_register(ADDRESS_FRAME_COUNT, 16'(frame_total));
    endtask

    task automatic test_single_case(input string name);
        load_case(name);
        start_up();
        send_kernel(SOURCE_KERNEL, 0);
        set_kernel_exponent();
        run_frames(0, 1'b0);
        expect_register(ADDRESS_FRAME_COUNT, 16'(frame_total));
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
    endtask

    // -------------------------------------------------------------------------
    // Ring traffic with forwarding
    // -------------------------------------------------------------------------
    logic [15:0] traffic_words[$];
    int          traffic_gaps[$];
    logic [15:0] traffic_expected[$];
    logic [7:0]  kernel_exponent_model = 8'h00;

    function automatic void model_access(
        input  logic [1:0]  kind,
        input  logic [7:0]  address,
        input  logic [15:0] data,
        output logic [1:0]  reply,
        output logic [15:0] value
    );
        reply = KIND_REFUSED;
        value = 16'h0000;
        case (address)
            ADDRESS_NODE_ID: begin
                if (kind == KIND_READ) begin
                    reply = KIND_DONE;
                    value = NODE_ID_VALUE;
                end
            end
            ADDRESS_NODE_STATUS, ADDRESS_FRAME_COUNT, ADDRESS_CYCLES_LO, ADDRESS_CYCLES_HI,
            ADDRESS_STALLS_LO, ADDRESS_STALLS_HI: begin
                if (kind == KIND_READ) begin
                    reply = KIND_DONE;
                end
            end
            ADDRESS_KERNEL_EXP: begin
                reply = KIND_DONE;
                if (kind == KIND_READ) begin
                    value = {8'h00, kernel_exponent_model};
                end
                else begin
                    kernel_exponent_model = data[7:0];
                end
            end
            ADDRESS_CORE_STATUS: begin
                reply = KIND_DONE;
            end
            ADDRESS_SCRATCH: begin
                reply = KIND_DONE;
                if (kind == KIND_READ) begin
                    value = scratch_model;
                end
                else begin
                    scratch_model = data;
                end
            end
            default: begin
            end
        endcase
    endfunction

    function automatic int traffic_gap(input bit gaps);
        int pick;
        if (!gaps) begin
            return 0;
        end
        pick = random_below(100);
        if (pick < 60) begin
            return 0;
        end
        if (pick < 92) begin
            return 1 + random_below(3);
        end
        return 5 + random_below(16);
    endfunction

    function automatic void add_word(input logic [15:0] word, input bit gaps);
        traffic_words.push_back(word);
        traffic_gaps.push_back(traffic_gap(gaps));
    endfunction

    function automatic void add_local(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data,
                                      input bit gaps);
        logic [1:0]  reply;
        logic [15:0] value;
        add_word({kind, 6'd0, address}, gaps);
        if (kind == KIND_WRITE) begin
            add_word(data, gaps);
        end
        model_access(kind, address, data, reply, value);
        traffic_expected.push_back({reply, 6'd0, address});
        traffic_expected.push_back(value);
    endfunction

    function automatic logic [15:0] traffic_data();
        case (random_below(4))
            0:       return {KIND_READ, 6'd0, ADDRESS_SCRATCH};
            1:       return {KIND_WRITE, 6'd0, ADDRESS_KERNEL_EXP};
            default: return 16'(random_word());
        endcase
    endfunction

    function automatic logic [7:0] traffic_address();
        logic [7:0] mapped [10];
        mapped = '{ADDRESS_NODE_ID, ADDRESS_NODE_STATUS, ADDRESS_KERNEL_EXP, ADDRESS_FRAME_COUNT,
                   ADDRESS_CYCLES_LO, ADDRESS_CYCLES_HI, ADDRESS_STALLS_LO, ADDRESS_STALLS_HI,
                   ADDRESS_CORE_STATUS, ADDRESS_SCRATCH};
        if (random_below(4) == 0) begin
            return 8'(random_word());
        end
        return mapped[random_below(10)];
    endfunction

    function automatic void add_mixed_packet();
        int          pick;
        logic [1:0]  kind;
        logic [5:0]  hop;
        logic [7:0]  address;
        logic [15:0] data;
        pick    = random_below(100);
        hop     = 6'(1 + random_below(63));
        address = traffic_address();
        data    = traffic_data();
        if (pick < 35) begin
            kind = (random_below(2) == 0) ? KIND_READ : KIND_WRITE;
            add_local(kind, address, data, 1'b1);
        end
        else if (pick < 60) begin
            add_word({KIND_READ, hop, address}, 1'b1);
            traffic_expected.push_back({KIND_READ, hop - 6'd1, address});
        end
        else if (pick < 80) begin
            add_word({KIND_WRITE, hop, address}, 1'b1);
            add_word(data, 1'b1);
            traffic_expected.push_back({KIND_WRITE, hop - 6'd1, address});
            traffic_expected.push_back(data);
        end
        else begin
            kind = (random_below(2) == 0) ? KIND_DONE : KIND_REFUSED;
            hop  = 6'(random_below(64));
            add_word({kind, hop, address}, 1'b1);
            add_word(data, 1'b1);
            traffic_expected.push_back({kind, hop, address});
            traffic_expected.push_back(data);
        end
    endfunction

    task automatic run_traffic(input string what);
        int index;
        int idle;
        int total;
        bit accepted;
        total = traffic_expected.size();
        if (ring_received.size() != 0) begin
            fail("unexpected words on ring_out before traffic");
            ring_received.delete();
        end
        fork
            begin
                for (int word = 0; word < traffic_words.size(); word++) begin
                    if (traffic_gaps[word] > 0) begin
                        ring_drive_point();
                        ring_in_valid = 1'b0;
                        repeat (traffic_gaps[word]) ring_edge();
                    end
                    ring_put(traffic_words[word], accepted);
                    if (!accepted) begin
                        break;
                    end
                end
                ring_drive_point();
                ring_in_valid = 1'b0;
            end
            begin
                index = 0;
                idle  = 0;
                while (index < total) begin
                    ring_edge();
                    while (ring_received.size() > 0 && index < total) begin
                        logic [15:0] word;
                        word = ring_received.pop_front();
                        if (word != traffic_expected[index]) begin
                            fail($sformatf("%s: ring_out word %0d is %h, expected %h", what, index, word,
                                           traffic_expected[index]));
                        end
                        index++;
                        idle = 0;
                    end
                    idle++;
                    if (idle > 2000) begin
                        fail($sformatf("%s: ring_out stopped after %0d of %0d words", what, index, total));
                        break;
                    end
                end
            end
        join
        repeat (40) ring_edge();
        if (ring_received.size() != 0) begin
            fail($sformatf("%s: %0d extra words on ring_out, first %h", what, ring_received.size(), ring_received[0]));
            ring_received.delete();
        end
        traffic_words.delete();
        traffic_gaps.delete();
        traffic_expected.delete();
    endtask

    task automatic test_ring_traffic();
        start_up();
        scratch_model         = 16'h0000;
        kernel_exponent_model = 8'h00;

        // every address, back to back
        for (int address = 0; address < 256; address++) begin
            add_local(KIND_READ, 8'(address), 16'h0000, 1'b0);
        end
        run_traffic("reads of every address");
        for (int address = 0; address < 256; address++) begin
            add_local(KIND_WRITE, 8'(address), 16'(random_word()), 1'b0);
        end
        for (int address = 0; address < 256; address++) begin
            add_local(KIND_READ, 8'(address), 16'h0000, 1'b0);
        end
        run_traffic("writes of every address");

        // forwarded words, replies passing through and local requests, with both sides stalling
        ring_ready_mode = READY_RANDOM;
        for (int packet = 0; packet < 600; packet++) begin
            add_mixed_packet();
        end
        run_traffic("mixed traffic");
        ring_ready_mode = READY_ALWAYS;

        // a local request right behind forwarded words, ring_out_ready held at 0
        ring_ready_mode = READY_NEVER;
        add_word({KIND_WRITE, 6'd5, ADDRESS_SCRATCH}, 1'b0);
        add_word(16'h1111, 1'b0);
        traffic_expected.push_back({KIND_WRITE, 6'd4, ADDRESS_SCRATCH});
        traffic_expected.push_back(16'h1111);
        add_local(KIND_READ, ADDRESS_SCRATCH, 16'h0000, 1'b0);
        add_word({KIND_READ, 6'd1, ADDRESS_NODE_ID}, 1'b0);
        traffic_expected.push_back({KIND_READ, 6'd0, ADDRESS_NODE_ID});
        add_local(KIND_WRITE, ADDRESS_SCRATCH, 16'h2222, 1'b0);
        add_local(KIND_READ, ADDRESS_SCRATCH, 16'h0000, 1'b0);
        fork
            run_traffic("requests behind a stalled ring_out");
            begin
                repeat (60) ring_edge();
                ring_ready_mode = READY_ALWAYS;
            end
        join

        expect_register(ADDRESS_KERNEL_EXP, {8'h00, kernel_exponent_model});
        expect_register(ADDRESS_SCRATCH, scratch_model);
        expect_register(ADDRESS_NODE_STATUS, 16'h0000);
        expect_register(ADDRESS_FRAME_COUNT, 16'h0000);
        expect_register(ADDRESS_CORE_STATUS, 16'h0000);
    endtask

    // =========================================================================
    // Run
    // =========================================================================
    real watchdog_ns = 1.0e6;

    initial begin
        // Gate-level runs start every register at random, and the RTL
        // assertions of the other levels would judge that state before
        // reset has acted, so they wait for the first reset.
        $assertoff;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rounding=%s", rounding));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
        if (random_state == 32'h0000_0000) begin
            random_state = 32'h1;
        end
        void'(random_word());
        ring_phase_ns = 0.5 + random_below(900) / 100.0;
        $display("test %s, seed %0d, clk_core %0.4f ns, clk_ring %0.1f ns, ring phase %0.2f ns",
                 test_name, seed, core_period_ns, ring_period_ns, ring_phase_ns);

        case (test_name)
            "workload":     watchdog_ns = 250000.0 * core_period_ns;
            "backpressure": watchdog_ns = 300000.0 * core_period_ns;
            "core_reset":   watchdog_ns = 500000.0 * core_period_ns;
            "ring_reset":   watchdog_ns = 400000.0 * core_period_ns;
            "reset_both":   watchdog_ns = 500000.0 * core_period_ns;
            "ring_traffic": watchdog_ns = 400000.0 * core_period_ns;
            default:        watchdog_ns = 250000.0 * core_period_ns;
        endcase
        clocks_running = 1'b1;

        case (test_name)
            "workload":     test_workload();
            "kernel_load":  test_kernel_load();
            "input_gaps":   test_input_gaps();
            "backpressure": test_backpressure();
            "core_reset":   test_core_reset();
            "ring_reset":   test_ring_reset();
            "reset_both":   test_reset_both();
            "fullscale":    test_single_case("fullscale");
            "halfround":    test_single_case("halfround");
            "thresholds":   test_single_case("thresholds");
            "ring_traffic": test_ring_traffic();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        // nothing left over
        repeat (50) ring_edge();
        if (expected_records.size() != 0) begin
            fail($sformatf("%0d frames still expected on m_axis", expected_records.size()));
        end
        if (ring_received.size() != 0) begin
            fail($sformatf("%0d unexpected words on ring_out", ring_received.size()));
        end
        finish_run();
    end

    initial begin
        wait (clocks_running);
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
    end

endmodule
