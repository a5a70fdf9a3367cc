// -----------------------------------------------------------------------------
// noe_corner_turn_tb.sv : corner turn testbench with forced stalls
// -----------------------------------------------------------------------------
module noe_corner_turn_tb;

    int seed;

    localparam int PERIOD   = 1000;
    localparam int WATCHDOG = 60000;
    localparam int STEPS    = 1024;
    localparam int PLAN     = 1100;

    // =========================================================================
    // Device under test
    // =========================================================================

    logic         clk_core;
    logic         reset_core;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;
    logic         pass_start;
    logic [4:0]   pass_index;
    logic         pass_unload_read;
    logic [511:0] lane_result_data;
    logic [7:0]   lane_result_lane;
    logic [3:0]   lane_result_valid;
    logic [511:0] lane_write_data;
    logic [3:0]   lane_write_valid;
    logic [255:0] lane_kernel_data;
    logic [3:0]   lane_conflict;
    logic [3:0]   lane_stall;
    logic [255:0] load_data;
    logic         load_valid;
    logic         load_kernel;
    logic [255:0] unload_data;
    logic         unload_valid;
    logic         status_stall;

    noe_corner_turn dut (
        .clk_core          (clk_core),
        .reset_core        (reset_core),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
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

    initial begin
        clk_core = 1'b0;
        forever begin
            #(PERIOD / 2) clk_core = ~clk_core;
        end
    end

    // =========================================================================
    // Bench state
    // =========================================================================

    int unsigned  random_state;
    int           cycle;
    int           errors;
    logic [255:0] kernel_beat [STEPS];
    logic [127:0] lane_word [4][STEPS];
    int           stall_plan [PLAN];
    logic [3:0]   expect_valid;
    logic [127:0] expect_data [4];
    logic         stall_now;

    // Xorshift generator, so every simulator sees the same stimulus
    function automatic logic [31:0] draw();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic logic [127:0] draw_word();
        return {draw(), draw(), draw(), draw()};
    endfunction

    function automatic logic [3:0] draw_conflict();
        logic [3:0] flags;
        flags = 4'(draw());
        if (flags == 4'h0) begin
            flags = 4'h1 << (draw() % 4);
        end
        return flags;
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        $error("%s", message);
    endtask

    // Inputs change one time unit after the edge, outputs are read then
    task automatic step();
        @(posedge clk_core);
        #1;
        cycle++;
    endtask

    task automatic idle_inputs();
        pass_start        = 1'b0;
        pass_unload_read  = 1'b0;
        lane_result_valid = 4'b0000;
        lane_result_data  = {draw_word(), draw_word(), draw_word(), draw_word()};
        lane_result_lane  = 8'(draw());
        lane_conflict     = 4'b0000;
        load_valid        = 1'b0;
        load_kernel       = 1'b0;
        load_data         = {draw_word(), draw_word()};
    endtask

    // Switch register against the bench's own routing
    task automatic check_switch();
        if (lane_write_valid !== expect_valid) begin
            fail($sformatf("lane_write_valid %b, expected %b", lane_write_valid, expect_valid));
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (expect_valid[lane] && lane_write_data[128*lane +: 128] !== expect_data[lane]) begin
                fail($sformatf("lane_write_data of lane %0d wrong", lane));
            end
        end
    endtask

    // Stall pins settle within the cycle
    task automatic settle_stall();
        #1;
        stall_now = |lane_conflict;
        if (lane_stall !== {4{stall_now}}) begin
            fail($sformatf("lane_stall %b for lane_conflict %b", lane_stall, lane_conflict));
        end
    endtask

    // =========================================================================
    // Registered stall copy
    // =========================================================================

    logic stall_before;
    int   reset_age;

    always @(posedge clk_core) begin
        if (reset_core) begin
            reset_age <= 0;
        end else if (reset_age < 100) begin
            reset_age <= reset_age + 1;
        end
        if (reset_age >= 2 && status_stall !== stall_before) begin
            fail($sformatf("status_stall %b, expected %b", status_stall, stall_before));
        end
        stall_before <= |lane_conflict;
    end

    // =========================================================================
    // Watchdog
    // =========================================================================

    initial begin
        repeat (WATCHDOG) @(posedge clk_core);
        fail("watchdog expired");
        $finish;
    end

    // =========================================================================
    // Phases
    // =========================================================================

    task automatic apply_reset();
        reset_core = 1'b1;
        idle_inputs();
        repeat (4) step();
        reset_core = 1'b0;
        step();
        step();
        if (lane_write_valid !== 4'b0000 || unload_valid !== 1'b0 || status_stall !== 1'b0) begin
            fail("control outputs not cleared by reset");
        end
        expect_valid = 4'b0000;
    endtask

    // Kernel frame, pass_start together with beat 0, random gaps
    task automatic load_kernel_frame();
        int beat;

        for (int index = 0; index < STEPS; index++) begin
            kernel_beat[index] = {draw_word(), draw_word()};
        end
        step();
        idle_inputs();
        pass_start = 1'b1;
        pass_index = 5'd30;
        beat       = 0;
        while (beat < STEPS) begin
            if (beat == 0 || draw() % 4 != 0) begin
                load_valid  = 1'b1;
                load_kernel = 1'b1;
                load_data   = kernel_beat[beat];
                beat++;
            end
            settle_stall();
            check_switch();
            step();
            idle_inputs();
        end
        repeat (6) begin
            settle_stall();
            check_switch();
            step();
            idle_inputs();
        end
    endtask

    // Image load: beat b on load_* in cycle T drives lanes 2*(b mod 2) and
    // 2*(b mod 2)+1 on lane_write_* in cycle T+2
    task automatic load_image_frame();
        logic [255:0] held_beat;
        logic         held_valid;
        int           held_parity;
        int           beat;

        step();
        idle_inputs();
        pass_start = 1'b1;
        pass_index = 5'd0;
        held_valid = 1'b0;
        beat       = 0;
        while (beat < 512 || held_valid || expect_valid != 4'b0000) begin
            if (beat < 512 && (beat == 0 || draw() % 3 != 0)) begin
                load_valid = 1'b1;
                load_data  = {draw_word(), draw_word()};
            end
            settle_stall();
            check_switch();

            // Load register, then switch register
            expect_valid = 4'b0000;
            if (held_valid) begin
                expect_valid[2*held_parity]   = 1'b1;
                expect_valid[2*held_parity+1] = 1'b1;
                expect_data[2*held_parity]    = held_beat[127:0];
                expect_data[2*held_parity+1]  = held_beat[255:128];
            end
            held_valid = load_valid;
            if (load_valid) begin
                held_beat   = load_data;
                held_parity = beat % 2;
                beat++;
            end
            step();
            idle_inputs();
        end
        repeat (3) begin
            settle_stall();
            check_switch();
            step();
            idle_inputs();
        end
    endtask

    function automatic int destination(input int pass, input int lane, input int item);
        if (pass == 7) begin
            return lane ^ (item % 4);
        end else if (pass == 21) begin
            return lane ^ ((item >> 1) % 4);
        end else begin
            return lane;
        end
    endfunction

    // Stall bursts indexed by the number of non-stalled cycles since S
    task automatic make_plan(input int kind);
        for (int index = 0; index < PLAN; index++) begin
            stall_plan[index] = 0;
            if (kind == 1) begin
                if (draw() % 40 == 0) begin
                    stall_plan[index] = 1;
                end else if (draw() % 120 == 0) begin
                    stall_plan[index] = 2 + int'(draw() % 3);
                end
            end else if (kind == 2) begin
                if (draw() % 4 == 0) begin
                    stall_plan[index] = 1 + int'(draw() % 4);
                end
            end
        end

        // Cycle S, then the first and last steps of the pass
        if (kind != 0) begin
            stall_plan[0]    = 2;
            stall_plan[1]    = 1;
            stall_plan[2]    = 2;
            stall_plan[3]    = 1;
            stall_plan[4]    = 3;
            stall_plan[10]   = 1;
            stall_plan[1023] = 2;
            stall_plan[1024] = 1;
            stall_plan[1025] = 2;
            stall_plan[1026] = 1;
            stall_plan[1027] = 3;
            stall_plan[1032] = 1;
            stall_plan[1033] = 2;
        end
    endtask

    // One pass from pass_start to the last write-back. N counts the
    // non-stalled cycles from cycle S on. The bench plays the lanes, whose
    // result port carries step k once N = k + 9 and holds in a stall cycle.
    task automatic run_pass(input int pass, input int kind, input int reset_at);
        int           count;
        int           burst;
        int           stalls;
        int           delivered_kernel;
        int           delivered [4];
        int           item;
        int           source;
        logic [3:0]   next_valid;
        logic [127:0] next_data [4];
        logic [255:0] kernel_before;
        logic         stall_before_kernel;

        for (int lane = 0; lane < 4; lane++) begin
            for (int index = 0; index < STEPS; index++) begin
                lane_word[lane][index] = draw_word();
            end
            delivered[lane] = 0;
        end
        make_plan(kind);
        delivered_kernel = 0;

        // Cycle S-1
        step();
        idle_inputs();
        pass_start = 1'b1;
        pass_index = 5'(pass);
        settle_stall();
        check_switch();
        step();

        count               = 0;
        burst               = 0;
        stalls              = 0;
        stall_before_kernel = 1'b0;
        while (count < STEPS + 16) begin
            idle_inputs();

            // Lane result registers
            for (int lane = 0; lane < 4; lane++) begin
                item = count - 9;
                if (item >= 0 && item < STEPS) begin
                    lane_result_valid[lane]            = 1'b1;
                    lane_result_data[128*lane +: 128]  = lane_word[lane][item];
                    lane_result_lane[2*lane +: 2]      = 2'(destination(pass, lane, item));
                end
            end

            // Forced conflict flags
            if (count < PLAN && burst < stall_plan[count]) begin
                lane_conflict = draw_conflict();
                burst++;
            end else begin
                burst = 0;
            end

            // Reset in mid-traffic, the lanes go quiet with it
            if (reset_at >= 0 && count == reset_at) begin
                reset_core    = 1'b1;
                lane_conflict = 4'b0001;
                settle_stall();
                step();
                idle_inputs();
                repeat (3) begin
                    settle_stall();
                    step();
                end
                reset_core = 1'b0;
                step();
                if (lane_write_valid !== 4'b0000 || unload_valid !== 1'b0) begin
                    fail("valid outputs not cleared by reset in traffic");
                end
                expect_valid = 4'b0000;
                return;
            end

            settle_stall();
            check_switch();
            if (stall_now) begin
                stalls++;
            end

            // Words leave the switch exactly once and in step order
            if (!stall_now) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (lane_write_valid[lane]) begin
                        item   = delivered[lane];
                        source = -1;
                        for (int sender = 0; sender < 4; sender++) begin
                            if (item < STEPS && destination(pass, sender, item) == lane) begin
                                source = sender;
                            end
                        end
                        if (source < 0 || lane_write_data[128*lane +: 128] !== lane_word[source][item]) begin
                            fail($sformatf("lane %0d received a wrong word at position %0d", lane, item));
                        end
                        delivered[lane]++;
                    end
                end
            end

            // Kernel beat n is taken in the non-stalled cycle with N = n + 3
            if (pass == 14) begin
                if (!stall_now && count >= 3 && count - 3 < STEPS) begin
                    if (lane_kernel_data !== kernel_beat[count-3]) begin
                        fail($sformatf("lane_kernel_data is not kernel beat %0d", count - 3));
                    end
                    delivered_kernel++;
                end
                if (stall_before_kernel && lane_kernel_data !== kernel_before) begin
                    fail("lane_kernel_data changed after a stall cycle");
                end
                kernel_before       = lane_kernel_data;
                stall_before_kernel = stall_now;
            end

            // Switch register loads in non-stalled cycles
            if (!stall_now) begin
                next_valid = 4'b0000;
                for (int lane = 0; lane < 4; lane++) begin
                    if (lane_result_valid[lane]) begin
                        next_valid[lane_result_lane[2*lane +: 2]] = 1'b1;
                        next_data[lane_result_lane[2*lane +: 2]]  = lane_result_data[128*lane +: 128];
                    end
                end
                expect_valid = next_valid;
                for (int lane = 0; lane < 4; lane++) begin
                    if (next_valid[lane]) begin
                        expect_data[lane] = next_data[lane];
                    end
                end
                count++;
            end
            step();
        end

        for (int lane = 0; lane < 4; lane++) begin
            if (delivered[lane] != STEPS) begin
                fail($sformatf("lane %0d received %0d words in pass %0d", lane, delivered[lane], pass));
            end
        end
        if (pass == 14 && delivered_kernel != STEPS) begin
            fail($sformatf("%0d kernel beats delivered", delivered_kernel));
        end
        $display("pass %0d, stall plan %0d: %0d stall cycles", pass, kind, stalls);
    endtask

    // Unload: the lane pair of beat u drives its words, unload_* follows
    // one cycle later; nothing reaches lane_write_*
    task automatic run_unload();
        logic [255:0] held_pair;
        logic         held_valid;
        int           beat;

        step();
        idle_inputs();
        pass_start = 1'b1;
        pass_index = 5'd29;
        settle_stall();
        check_switch();
        step();
        idle_inputs();
        settle_stall();
        check_switch();
        step();
        held_valid = 1'b0;
        beat       = 0;
        while (beat < 512 || held_valid) begin
            idle_inputs();
            if (beat < 512 && cycle % 5 != 0) begin
                lane_result_valid[2*(beat%2)]   = 1'b1;
                lane_result_valid[2*(beat%2)+1] = 1'b1;
            end
            settle_stall();
            check_switch();
            if (unload_valid !== held_valid) begin
                fail($sformatf("unload_valid %b, expected %b", unload_valid, held_valid));
            end else if (held_valid && unload_data !== held_pair) begin
                fail($sformatf("unload_data wrong before beat %0d", beat));
            end
            held_valid = |lane_result_valid;
            if (held_valid) begin
                held_pair = lane_result_data[256*(beat%2) +: 256];
                beat++;
            end
            step();
        end
        idle_inputs();
        step();
        if (unload_valid !== 1'b0) begin
            fail("unload_valid stays high");
        end
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state  = 32'h9e3779b9 ^ seed;
        cycle         = 0;
        errors        = 0;
        scan_en       = 1'b0;
        scan_in       = 8'h00;
        pass_index    = 5'd0;
        stall_before  = 1'b0;
        reset_age     = 0;

        apply_reset();
        load_kernel_frame();
        load_image_frame();
        run_pass(14, 0, -1);
        run_pass(14, 1, -1);
        run_pass(14, 2, -1);
        run_pass(7, 1, -1);
        run_pass(7, 2, -1);
        run_pass(21, 1, -1);
        run_pass(3, 2, -1);
        run_pass(14, 1, 300);
        run_pass(14, 1, -1);
        run_unload();
        run_pass(7, 1, -1);
        if (scan_out !== 8'h00) begin
            fail("scan_out not tied low");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("corner turn bench failed");
        end
        $finish;
    end

endmodule
