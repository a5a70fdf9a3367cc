// -----------------------------------------------------------------------------
// noe_reset_x_tb.sv : four-state reset check of noe_top
// -----------------------------------------------------------------------------
`timescale 1ns / 100fs

module noe_reset_x_tb;

    localparam realtime CORE_HALF    = 0.4444;
    localparam realtime RING_HALF    = 5.0;
    localparam realtime RESET_LENGTH = 40.0;
    localparam realtime RUN_LENGTH   = 400.0;
    localparam int      CONTROLS     = 5;

    logic         clk_core = 1'b0;
    logic         clk_ring = 1'b0;
    logic         rst_core_n;
    logic         rst_ring_n;
    logic         scan_en;
    logic         test_mode;
    logic [47:0]  scan_in;
    logic [47:0]  scan_out;
    logic [255:0] s_axis_tdata;
    logic         s_axis_tvalid;
    logic         s_axis_tlast;
    logic         s_axis_tuser;
    logic         s_axis_tready;
    logic [255:0] m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tlast;
    logic [7:0]   m_axis_tuser;
    logic         m_axis_tready;
    logic [15:0]  ring_in_data;
    logic         ring_in_valid;
    logic         ring_in_ready;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;
    logic         ring_out_ready;

    logic [CONTROLS-1:0] control;
    logic                checking;
    logic                released;
    int                  unknown_samples [CONTROLS];
    realtime             last_unknown [CONTROLS];
    int                  held_samples;
    int                  released_samples;
    int                  failures;
    realtime             release_time;
    realtime             input_rise = -1.0;
    realtime             ring_rise  = -1.0;

    noe_top u_top (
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

    // Clocks
    always #(CORE_HALF) clk_core = ~clk_core;
    always #(RING_HALF) clk_ring = ~clk_ring;

    // Control outputs
    assign control = {ring_out_valid, ring_in_ready, m_axis_tlast, m_axis_tvalid, s_axis_tready};

    function automatic string control_name(input int index);
        case (index)
            0:       return "s_axis_tready";
            1:       return "m_axis_tvalid";
            2:       return "m_axis_tlast";
            3:       return "ring_in_ready";
            4:       return "ring_out_valid";
            default: return "unnamed";
        endcase
    endfunction

    // Sampling
    // Every sample from time 0 is recorded, but only those from the end of
    // the minimum reset length on can fail.
    task automatic sample(input string clock_name);
        for (int index = 0; index < CONTROLS; index++) begin
            if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
                unknown_samples[index]++;
                last_unknown[index] = $realtime;
                if (checking) begin
                    if (failures == 0) begin
                        $display("RESETX FIRST_UNKNOWN %s %b %0.4f %s %s", control_name(index), control[index],
                                 $realtime, released ? "released" : "held", clock_name);
                    end
                    failures++;
                end
            end
        end
        if (checking && released) begin
            released_samples++;
        end else if (checking) begin
            held_samples++;
        end
    endtask

    always @(negedge clk_core) begin
        sample("clk_core");
    end

    always @(negedge clk_ring) begin
        sample("clk_ring");
    end

    // Ready rise after release
    always @(posedge s_axis_tready) begin
        if (released && input_rise < 0.0) begin
            input_rise = $realtime;
        end
    end

    always @(posedge ring_in_ready) begin
        if (released && ring_rise < 0.0) begin
            ring_rise = $realtime;
        end
    end

    // Stimulus
    initial begin
        for (int index = 0; index < CONTROLS; index++) begin
            unknown_samples[index] = 0;
            last_unknown[index]    = -1.0;
        end
        checking         = 1'b0;
        released         = 1'b0;
        held_samples     = 0;
        released_samples = 0;
        failures         = 0;

        rst_core_n     = 1'b0;
        rst_ring_n     = 1'b0;
        scan_en        = 1'b0;
        test_mode      = 1'b0;
        scan_in        = '0;
        s_axis_tdata   = '0;
        s_axis_tvalid  = 1'b0;
        s_axis_tlast   = 1'b0;
        s_axis_tuser   = 1'b0;
        m_axis_tready  = 1'b0;
        ring_in_data   = '0;
        ring_in_valid  = 1'b0;
        ring_out_ready = 1'b0;

        // Both resets for exactly the minimum length, checked just before release
        #(RESET_LENGTH);
        checking = 1'b1;
        sample("held_end");
        release_time = $realtime;
        rst_core_n   = 1'b1;
        rst_ring_n   = 1'b1;
        released     = 1'b1;

        #(RUN_LENGTH);
        report();
        $finish;
    end

    // Report
    task automatic report();
        $display("RESETX RELEASE %0.4f", release_time);
        $display("RESETX RISE s_axis_tready %0.4f", input_rise);
        $display("RESETX RISE ring_in_ready %0.4f", ring_rise);
        $display("RESETX SAMPLES held %0d released %0d", held_samples, released_samples);
        for (int index = 0; index < CONTROLS; index++) begin
            $display("RESETX CONTROL %s final %b unknown_samples %0d last_unknown %0.4f", control_name(index),
                     control[index], unknown_samples[index], last_unknown[index]);
        end
        $display("RESETX DATA m_axis_tdata unknown_bits %0d", count_unknown(m_axis_tdata));
        $display("RESETX DATA m_axis_tuser unknown_bits %0d", count_unknown({248'd0, m_axis_tuser}));
        $display("RESETX DATA ring_out_data unknown_bits %0d", count_unknown({240'd0, ring_out_data}));
        $display("RESETX DATA scan_out unknown_bits %0d", count_unknown({208'd0, scan_out}));
        if (failures == 0 && held_samples > 0 && released_samples > 0) begin
            $display("RESETX VERDICT PASS");
        end else begin
            $display("RESETX VERDICT FAIL unknown_samples %0d", failures);
        end
    endtask

    function automatic int count_unknown(input logic [255:0] value);
        int count;
        count = 0;
        for (int bit_index = 0; bit_index < 256; bit_index++) begin
            if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                count++;
            end
        end
        return count;
    endfunction

endmodule
