// -----------------------------------------------------------------------------
// noe_ring_node.sv : register ring node and handshake request
// -----------------------------------------------------------------------------
module noe_ring_node (
    input  logic        clk,
    input  logic        reset,

    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,

    input  logic        core_reset_seen,
    input  logic        core_clear_seen,
    output logic        ring_clear,
    output logic        request_toggle,
    output logic [2:0]  request_address,
    output logic        request_write,
    output logic [15:0] request_data,
    input  logic        acknowledge_toggle,
    input  logic [15:0] acknowledge_data
);

    localparam logic [15:0] NODE_ID = 16'h4E4F;

    localparam logic [1:0] REPLY_DONE    = 2'b10;
    localparam logic [1:0] REPLY_REFUSED = 2'b11;

    typedef enum logic [3:0] {
        HEADER,
        FORWARD_DATA,
        TARGET_DATA,
        DECODE,
        CORE_WAIT,
        CORE_PENDING,
        REPLY_HEADER,
        REPLY_DATA,
        REPLY_DRAIN
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        input_ready;
    logic        accept;
    logic        word_reply;
    logic        word_write;
    logic [5:0]  word_hop;
    logic        word_targeted;
    logic [7:0]  target_address;
    logic        target_write;
    logic        reply_refused;
    logic        refuse;
    logic        address_local;
    logic        address_core;
    logic        address_writable;
    logic        core_unavailable;
    logic        acknowledge_seen;
    logic [15:0] reply_data;

    logic        push;
    logic [15:0] push_data;
    logic        pop;
    logic        queue_room;
    logic [15:0] head_data;
    logic [15:0] tail_data;
    logic        head_valid;
    logic        tail_valid;
    logic        head_load;
    logic        tail_load;
    logic        head_valid_next;
    logic        tail_valid_next;

    // ---------------------------------------------------------------------------
    // Input word
    // ---------------------------------------------------------------------------
    assign ring_in_ready = input_ready & ~reset;
    assign accept        = ring_in_valid & ring_in_ready;
    assign word_reply    = ring_in_data[15];
    assign word_write    = ring_in_data[14];
    assign word_hop      = ring_in_data[13:8];
    assign word_targeted = ~word_reply & (word_hop == 6'd0);

    // ---------------------------------------------------------------------------
    // Address decode
    // ---------------------------------------------------------------------------
    assign address_local    = (target_address[7:1] == 7'b0000000);
    assign address_core     = (target_address[7:3] == 5'b00010);
    assign address_writable = (target_address[2:0] == 3'd0) | (target_address[2:1] == 2'b11);
    assign refuse           = ~(address_local & ~target_write) & ~(address_core & (~target_write | address_writable));

    assign request_address = target_address[2:0];
    assign request_write   = target_write;

    // ---------------------------------------------------------------------------
    // Packet state
    // ---------------------------------------------------------------------------
    assign core_unavailable = ring_clear | core_reset_seen | core_clear_seen;

    always_comb begin
        state_next = state;
        case (state)
            HEADER: begin
                if (accept) begin
                    if (word_reply | (word_write & ~word_targeted)) begin
                        state_next = FORWARD_DATA;
                    end else if (word_write) begin
                        state_next = TARGET_DATA;
                    end else if (word_targeted) begin
                        state_next = DECODE;
                    end
                end
            end
            FORWARD_DATA: begin
                if (accept) begin
                    state_next = HEADER;
                end
            end
            TARGET_DATA: begin
                if (accept) begin
                    state_next = DECODE;
                end
            end
            DECODE: begin
                if (refuse | address_local) begin
                    state_next = REPLY_HEADER;
                end else begin
                    state_next = CORE_WAIT;
                end
            end
            CORE_WAIT: begin
                if (core_reset_seen) begin
                    state_next = REPLY_HEADER;
                end else if (!core_unavailable) begin
                    state_next = CORE_PENDING;
                end
            end
            CORE_PENDING: begin
                if (core_unavailable | (acknowledge_seen == request_toggle)) begin
                    state_next = REPLY_HEADER;
                end
            end
            REPLY_HEADER: begin
                if (queue_room) begin
                    state_next = REPLY_DATA;
                end
            end
            REPLY_DATA: begin
                if (queue_room) begin
                    state_next = REPLY_DRAIN;
                end
            end
            REPLY_DRAIN: begin
                if (!head_valid_next) begin
                    state_next = HEADER;
                end
            end
            default: begin
                state_next = HEADER;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state       <= HEADER;
            input_ready <= 1'b0;
        end else begin
            state       <= state_next;
            input_ready <= ((state_next == HEADER) | (state_next == FORWARD_DATA) | (state_next == TARGET_DATA)) & ~tail_valid_next;
        end
    end

    // A core access pending when the core reset is seen ends refused
    always_ff @(posedge clk) begin
        case (state)
            DECODE: begin
                reply_refused <= refuse;
            end
            CORE_WAIT: begin
                reply_refused <= core_reset_seen;
            end
            CORE_PENDING: begin
                reply_refused <= core_unavailable;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (accept & (state == HEADER) & word_targeted) begin
            target_address <= ring_in_data[7:0];
            target_write   <= word_write;
        end
        if (accept & (state == TARGET_DATA)) begin
            request_data <= ring_in_data;
        end
    end

    // ---------------------------------------------------------------------------
    // Handshake request side
    // ---------------------------------------------------------------------------
    noe_sync u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge_toggle),
        .q   (acknowledge_seen)
    );

    always_ff @(posedge clk) begin
        ring_clear <= reset | core_reset_seen;
    end

    // A ring reset clears the toggle through the registered ring_clear, not
    // directly, so the core has the clear one ring cycle before the toggle
    // moves. After a core reset the core end is already clear.
    always_ff @(posedge clk) begin
        if (core_unavailable) begin
            request_toggle <= 1'b0;
        end else if ((state == CORE_WAIT) & ~reset) begin
            request_toggle <= ~request_toggle;
        end
    end

    // ---------------------------------------------------------------------------
    // Reply words
    // ---------------------------------------------------------------------------
    always_comb begin
        if (reply_refused | target_write) begin
            reply_data = 16'h0000;
        end else if (!address_local) begin
            reply_data = acknowledge_data;
        end else if (target_address[0]) begin
            reply_data = {15'd0, core_reset_seen};
        end else begin
            reply_data = NODE_ID;
        end
    end

    always_comb begin
        push      = 1'b0;
        push_data = ring_in_data;
        case (state)
            HEADER: begin
                push = accept & ~word_targeted;
                if (!word_reply) begin
                    push_data = {ring_in_data[15:14], word_hop - 6'd1, ring_in_data[7:0]};
                end
            end
            FORWARD_DATA: begin
                push = accept;
            end
            REPLY_HEADER: begin
                push      = queue_room;
                push_data = {reply_refused ? REPLY_REFUSED : REPLY_DONE, 6'd0, target_address};
            end
            REPLY_DATA: begin
                push      = queue_room;
                push_data = reply_data;
            end
            default: begin
            end
        endcase
    end

    // ---------------------------------------------------------------------------
    // Output queue, two words
    // ---------------------------------------------------------------------------
    assign ring_out_valid  = head_valid & ~reset;
    assign ring_out_data   = head_data;
    assign pop             = ring_out_valid & ring_out_ready;
    assign queue_room      = ~tail_valid;
    assign tail_load       = push & head_valid & (tail_valid == pop);
    assign head_load       = (pop & tail_valid) | (push & ~tail_load);
    assign head_valid_next = head_load | (head_valid & ~pop);
    assign tail_valid_next = tail_load | (tail_valid & ~pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_data <= (pop & tail_valid) ? tail_data : push_data;
        end
        if (tail_load) begin
            tail_data <= push_data;
        end
    end

    // ---------------------------------------------------------------------------
    // Assertions
    // ---------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(push & tail_valid & ~pop));
            assert (!(head_load & head_valid & ~pop));
            assert (!(accept & (state != HEADER) & (state != FORWARD_DATA) & (state != TARGET_DATA)));
        end
    end

endmodule
