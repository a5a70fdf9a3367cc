// -----------------------------------------------------------------------------
// noe_core_registers.sv : core register file and handshake acknowledge
// -----------------------------------------------------------------------------
module noe_core_registers (
    input  logic        clk,
    input  logic        reset,
    input  logic        core_reset,
    input  logic        ring_clear_seen,
    output logic        core_clear,

    input  logic        request_toggle,
    input  logic [2:0]  request_address,
    input  logic        request_write,
    input  logic [15:0] request_data,
    output logic        acknowledge_toggle,
    output logic [15:0] acknowledge_data,

    input  logic        frame_active,
    input  logic [15:0] frame_count,
    input  logic [31:0] frame_cycles,
    input  logic [31:0] frame_stalls,
    input  logic        framing_error_set,
    output logic [7:0]  kernel_exponent
);

    // Offsets from address 0x10
    localparam logic [2:0] KERNEL_EXP  = 3'd0;
    localparam logic [2:0] FRAME_COUNT = 3'd1;
    localparam logic [2:0] CYCLES_LO   = 3'd2;
    localparam logic [2:0] CYCLES_HI   = 3'd3;
    localparam logic [2:0] STALLS_LO   = 3'd4;
    localparam logic [2:0] STALLS_HI   = 3'd5;
    localparam logic [2:0] CORE_STATUS = 3'd6;
    localparam logic [2:0] SCRATCH     = 3'd7;

    logic        request_sync;
    logic        request_seen;
    logic        ring_answered;
    logic        clear_delayed;
    logic        access;
    logic        write_access;
    logic        read_access;
    logic [15:0] read_data;
    logic [15:0] scratch;
    logic [15:0] cycles_high;
    logic [15:0] stalls_high;
    logic        framing_error;

    // ---------------------------------------------------------------------------
    // Handshake clear
    // ---------------------------------------------------------------------------
    // After a core reset the clear holds until the ring has answered with its
    // own clear and released it again. The ring has then dropped its request
    // toggle, so no stale toggle can start an access when the clear ends.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            core_clear    <= 1'b1;
            ring_answered <= 1'b0;
        end else if (ring_clear_seen) begin
            core_clear    <= 1'b1;
            ring_answered <= 1'b1;
        end else if (ring_answered) begin
            core_clear    <= 1'b0;
        end
        clear_delayed <= core_clear;
    end

    // ---------------------------------------------------------------------------
    // Acknowledge side
    // ---------------------------------------------------------------------------
    noe_sync u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_sync)
    );

    assign access       = ~reset & ~core_clear & ~clear_delayed & (request_sync != request_seen);
    assign write_access = access & request_write;
    assign read_access  = access & ~request_write;

    // The toggle is cleared two cycles after core_clear leaves for the ring,
    // so the ring always sees the clear before the toggle moves.
    always_ff @(posedge clk) begin
        if (clear_delayed) begin
            request_seen       <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else if (access) begin
            request_seen       <= request_sync;
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    always_comb begin
        case (request_address)
            KERNEL_EXP:  read_data = {8'h00, kernel_exponent};
            FRAME_COUNT: read_data = frame_count;
            CYCLES_LO:   read_data = frame_cycles[15:0];
            CYCLES_HI:   read_data = cycles_high;
            STALLS_LO:   read_data = frame_stalls[15:0];
            STALLS_HI:   read_data = stalls_high;
            CORE_STATUS: read_data = {14'd0, framing_error, frame_active};
            default:     read_data = scratch;
        endcase
    end

    // Held for the ring until the next access
    always_ff @(posedge clk) begin
        if (access) begin
            acknowledge_data <= read_data;
        end
    end

    // ---------------------------------------------------------------------------
    // Registers
    // ---------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            kernel_exponent <= '0;
            scratch         <= '0;
            cycles_high     <= '0;
            stalls_high     <= '0;
            framing_error   <= 1'b0;
        end else begin
            if (write_access & (request_address == KERNEL_EXP)) begin
                kernel_exponent <= request_data[7:0];
            end
            if (write_access & (request_address == SCRATCH)) begin
                scratch <= request_data;
            end
            if (read_access & (request_address == CYCLES_LO)) begin
                cycles_high <= frame_cycles[31:16];
            end
            if (read_access & (request_address == STALLS_LO)) begin
                stalls_high <= frame_stalls[31:16];
            end
            if (framing_error_set) begin
                framing_error <= 1'b1;
            end else if (write_access & (request_address == CORE_STATUS) & request_data[1]) begin
                framing_error <= 1'b0;
            end
        end
    end

endmodule
