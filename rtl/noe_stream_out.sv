// -----------------------------------------------------------------------------
// noe_stream_out.sv : output buffer and unload credits
// -----------------------------------------------------------------------------
module noe_stream_out (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         port_enable,

    input  logic [255:0] unload_data,
    input  logic         unload_valid,
    input  logic         unload_issue,
    output logic         credit_available,

    output logic [255:0] m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready,
    output logic         output_last
);

    // The head register and the memory behind it hold 16 beats together
    localparam int         MEMORY_DEPTH = 15;
    localparam int         DEPTH        = MEMORY_DEPTH + 1;
    localparam logic [8:0] BEFORE_LAST  = 9'd510;

    logic [MEMORY_DEPTH-1:0] write_select;
    logic [MEMORY_DEPTH-1:0] read_select;
    logic [MEMORY_DEPTH-1:0] entry_clock;
    logic [255:0]            memory_term [MEMORY_DEPTH];
    logic [255:0]            memory_word;
    logic [3:0]              memory_count;
    logic                    memory_empty;
    logic                    memory_write;
    logic                    memory_read;
    logic [255:0]            head_data;
    logic                    head_valid;
    logic                    head_free;
    logic                    head_load;
    logic                    head_wanted;
    logic                    head_bypass;
    logic                    head_clock;
    logic [4:0]              reserved;
    logic [4:0]              occupancy;
    logic [8:0]              beat_index;
    logic                    push;
    logic                    pop;

    assign push             = unload_valid;
    assign m_axis_tvalid    = head_valid & port_enable;
    assign pop              = m_axis_tvalid & m_axis_tready;
    assign m_axis_tdata     = head_data;
    assign output_last      = pop & m_axis_tlast;
    assign credit_available = ~reserved[4];
    assign occupancy        = {4'd0, head_valid} + {1'b0, memory_count};

    // ---------------------------------------------------------------------------
    // Head register
    // ---------------------------------------------------------------------------
    // A beat goes straight to the head when the memory is empty, so the
    // buffer adds one cycle of latency only.
    // m_axis_tready arrives 400 ps into the cycle, and the clock gates take
    // their enables from a clock ahead of their branch. It therefore reaches
    // one gate enable only, the head's, through two gates (head_wanted is
    // early); the memory's gates open without it (see Memory).
    assign memory_empty = (memory_count == 4'd0);
    assign head_free    = ~head_valid | pop;
    assign head_bypass  = head_free & memory_empty & push;
    assign memory_read  = head_free & ~memory_empty;
    assign head_wanted  = push | ~memory_empty;
    assign head_load    = head_wanted & (~head_valid | (port_enable & m_axis_tready));
    assign memory_write = push & ~head_bypass;

    always_comb begin
        memory_word = '0;
        for (int slot = 0; slot < MEMORY_DEPTH; slot++) begin
            memory_word = memory_word | memory_term[slot];
        end
    end

    noe_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clock)
    );

    // The select comes from memory_count alone, so the late tready reaches
    // only the gate enables.
    always_ff @(posedge head_clock) begin
        head_data <= memory_empty ? unload_data : memory_word;
    end

    // ---------------------------------------------------------------------------
    // Memory
    // ---------------------------------------------------------------------------
    // Each pushed beat is written to the entry under write_select, also when
    // it goes to the head instead; write_select and memory_count then stay, and
    // the copy is never read. That happens only with the memory empty, so the
    // entry holds no beat, and the gates need no m_axis_tready.
    for (genvar slot = 0; slot < MEMORY_DEPTH; slot++) begin : g_entry
        logic [255:0] value;

        noe_clock_gate u_gate (
            .clk     (clk),
            .enable  (push & write_select[slot]),
            .scan_en (scan_en),
            .gclk    (entry_clock[slot])
        );

        always_ff @(posedge entry_clock[slot]) begin
            value <= unload_data;
        end

        assign memory_term[slot] = {256{read_select[slot]}} & value;
    end

    // ---------------------------------------------------------------------------
    // Pointers, credits and beat index
    // ---------------------------------------------------------------------------
    // reserved counts held beats plus reads in flight, so a read is issued
    // only when its beat is sure of an entry.
    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid   <= 1'b0;
            memory_count <= '0;
            write_select <= MEMORY_DEPTH'(1);
            read_select  <= MEMORY_DEPTH'(1);
            reserved     <= '0;
            beat_index   <= '0;
            m_axis_tlast <= 1'b0;
        end else begin
            head_valid   <= head_load | (head_valid & ~pop);
            memory_count <= memory_count + {3'd0, memory_write} - {3'd0, memory_read};
            reserved     <= reserved + {4'd0, unload_issue} - {4'd0, pop};
            if (memory_write) begin
                write_select <= {write_select[MEMORY_DEPTH-2:0], write_select[MEMORY_DEPTH-1]};
            end
            if (memory_read) begin
                read_select <= {read_select[MEMORY_DEPTH-2:0], read_select[MEMORY_DEPTH-1]};
            end
            if (pop) begin
                beat_index   <= beat_index + 9'd1;
                m_axis_tlast <= (beat_index == BEFORE_LAST);
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Assertions
    // ---------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(memory_write & ~memory_read & (memory_count == 4'(MEMORY_DEPTH))));
            assert (!(push & (reserved == occupancy)));
            assert (occupancy <= reserved);
            assert (reserved <= 5'(DEPTH));
            assert (!(unload_issue & ~credit_available));
            assert (!(m_axis_tvalid & ~m_axis_tready & head_load));
            assert (head_load == (head_bypass | memory_read));
            assert (!(push & ~memory_write & ~memory_empty));
            assert ((write_select & (write_select - 1'b1)) == '0);
            assert ((read_select & (read_select - 1'b1)) == '0);
            assert (!(memory_write & (write_select == '0)));
            assert (!(memory_read & (read_select == '0)));
        end
    end

endmodule
