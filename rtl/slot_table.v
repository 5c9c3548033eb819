`default_nettype none

// Eight capture slots with their state, channel, event count, idle time, stale
// flag and MAD, and the two queues that order them: full slots wait for the
// normalizer in the order they filled, normalized slots wait for the engine in
// the order they were normalized. Registers that change only on a slot's own
// events, its idle ticks or the end of its normalization sit behind clock gates.

module slot_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [15:0] timeout,

    input  wire [7:0]  capture_take,
    input  wire        capture_restart,
    input  wire [7:0]  capture_index,
    input  wire [8:0]  capture_channel,
    input  wire [7:0]  capture_stale,

    output wire [7:0]  slot_free,
    output wire [7:0]  slot_capturing,
    output wire [7:0]  slot_filled,
    output wire [71:0] slot_channel,
    output wire [63:0] slot_count,

    output wire        normalize_request,
    output wire [2:0]  normalize_slot,
    input  wire        normalize_take,
    input  wire        normalize_done,
    input  wire [2:0]  normalize_done_slot,
    input  wire [11:0] normalize_mad,

    output reg         chunk_ready,
    output reg  [2:0]  chunk_slot,
    output reg  [8:0]  chunk_channel,
    output reg  [11:0] chunk_mad,
    output reg         chunk_stale,
    input  wire        chunk_take,

    input  wire        slot_release,
    input  wire [2:0]  release_slot,

    output wire [7:0]  slot_stale,
    output wire [7:0]  slot_busy
);

    localparam [2:0] FREE = 3'd0;
    localparam [2:0] CAPTURE = 3'd1;
    localparam [2:0] FULL = 3'd2;
    localparam [2:0] NORMALIZING = 3'd3;
    localparam [2:0] READY = 3'd4;
    localparam [2:0] RUNNING = 3'd5;

    // timeout tick every 1024 cycles
    reg [9:0] tick_divider;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_divider <= 10'd0;
        end else begin
            tick_divider <= tick_divider + 10'd1;
        end
    end

    wire tick = &tick_divider;
    wire timeout_enabled = |timeout;

    // queue heads
    reg  [2:0]  normalize_queue [0:7];
    reg  [2:0]  normalize_read_pointer;
    reg  [2:0]  normalize_write_pointer;
    reg  [3:0]  normalize_queue_count;
    reg  [2:0]  ready_queue [0:7];
    reg  [2:0]  ready_read_pointer;
    reg  [2:0]  ready_write_pointer;
    reg  [3:0]  ready_queue_count;

    wire [2:0]  ready_head = ready_queue[ready_read_pointer];
    wire        ready_any = |ready_queue_count;

    assign normalize_request = |normalize_queue_count;
    assign normalize_slot = normalize_queue[normalize_read_pointer];

    wire        normalize_pop = normalize_take & normalize_request;
    wire        chunk_pop = chunk_take & ready_any;
    wire        full_now = capture_index == 8'd255;

    reg  [2:0]  taken_slot;
    integer     i;

    always @* begin
        taken_slot = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (capture_take[i]) begin
                taken_slot = taken_slot | i[2:0];
            end
        end
    end

    // A slot that fills joins the normalizer queue one cycle later, which keeps
    // the queue write off the end of the lookup path.
    reg         full_push;
    reg  [2:0]  full_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_push <= 1'b0;
            full_slot <= 3'd0;
        end else begin
            full_push <= |capture_take & full_now;
            full_slot <= taken_slot;
        end
    end

    // per slot records
    wire [95:0] mad_vector;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : slot
            reg  [2:0]  state;
            reg  [2:0]  state_next;
            reg  [8:0]  channel;
            reg  [7:0]  count;
            reg  [15:0] idle_ticks;
            reg  [11:0] mad;
            reg         busy;
            reg         stale;

            wire take = capture_take[s];
            wire capturing = state == CAPTURE;
            wire expired = timeout_enabled & (idle_ticks >= timeout);
            wire normalize_start = normalize_pop & (normalize_slot == s);
            wire normalize_finish = normalize_done & (normalize_done_slot == s);
            wire chunk_start = chunk_pop & (ready_head == s);
            wire release_now = slot_release & (release_slot == s);

            always @* begin
                state_next = state;
                case (state)
                    FREE: begin
                        if (take) begin
                            state_next = CAPTURE;
                        end
                    end
                    CAPTURE: begin
                        if (take) begin
                            if (full_now) begin
                                state_next = FULL;
                            end
                        end else if (expired) begin
                            state_next = FREE;
                        end
                    end
                    FULL: begin
                        if (normalize_start) begin
                            state_next = NORMALIZING;
                        end
                    end
                    NORMALIZING: begin
                        if (normalize_finish) begin
                            state_next = READY;
                        end
                    end
                    READY: begin
                        if (chunk_start) begin
                            state_next = RUNNING;
                        end
                    end
                    RUNNING: begin
                        if (release_now) begin
                            state_next = FREE;
                        end
                    end
                    default: begin
                        state_next = FREE;
                    end
                endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state <= FREE;
                    busy <= 1'b0;
                    stale <= 1'b0;
                end else begin
                    state <= state_next;
                    busy <= state != FREE;
                    if (take & capture_restart) begin
                        stale <= 1'b0;
                    end else if (capture_stale[s]) begin
                        stale <= 1'b1;
                    end
                end
            end

            // channel and count change only on the slot's own events
            wire event_clock;

            clock_gate u_event_gate (
                .CLK(clk),
                .enable(take),
                .test_enable(scan_en),
                .gated_clock(event_clock)
            );

            always @(posedge event_clock or negedge rst_n) begin
                if (!rst_n) begin
                    channel <= 9'd0;
                    count <= 8'd0;
                end else begin
                    channel <= capture_channel;
                    count <= capture_index + 8'd1;
                end
            end

            // idle time in ticks, cleared by each event
            wire idle_clock;

            clock_gate u_idle_gate (
                .CLK(clk),
                .enable(take | (tick & capturing)),
                .test_enable(scan_en),
                .gated_clock(idle_clock)
            );

            always @(posedge idle_clock or negedge rst_n) begin
                if (!rst_n) begin
                    idle_ticks <= 16'd0;
                end else if (take) begin
                    idle_ticks <= 16'd0;
                end else if (idle_ticks != 16'hFFFF) begin
                    idle_ticks <= idle_ticks + 16'd1;
                end
            end

            // MAD of the normalized chunk
            wire mad_clock;

            clock_gate u_mad_gate (
                .CLK(clk),
                .enable(normalize_finish),
                .test_enable(scan_en),
                .gated_clock(mad_clock)
            );

            always @(posedge mad_clock) begin
                mad <= normalize_mad;
            end

            assign slot_busy[s] = busy;
            assign slot_stale[s] = stale;
            assign slot_free[s] = state == FREE;
            assign slot_capturing[s] = capturing;
            assign slot_filled[s] = (state == FULL) | (state == NORMALIZING) | (state == READY) | (state == RUNNING);
            assign slot_channel[9*s +: 9] = channel;
            assign slot_count[8*s +: 8] = count;
            assign mad_vector[12*s +: 12] = mad;
        end
    endgenerate

    // normalizer queue, in order of filling
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1) begin
                normalize_queue[i] <= 3'd0;
            end
            normalize_read_pointer <= 3'd0;
            normalize_write_pointer <= 3'd0;
            normalize_queue_count <= 4'd0;
        end else begin
            if (full_push) begin
                normalize_queue[normalize_write_pointer] <= full_slot;
                normalize_write_pointer <= normalize_write_pointer + 3'd1;
            end
            if (normalize_pop) begin
                normalize_read_pointer <= normalize_read_pointer + 3'd1;
            end
            if (full_push & ~normalize_pop) begin
                normalize_queue_count <= normalize_queue_count + 4'd1;
            end else if (normalize_pop & ~full_push) begin
                normalize_queue_count <= normalize_queue_count - 4'd1;
            end
        end
    end

    // ready queue, in order of normalization
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1) begin
                ready_queue[i] <= 3'd0;
            end
            ready_read_pointer <= 3'd0;
            ready_write_pointer <= 3'd0;
            ready_queue_count <= 4'd0;
        end else begin
            if (normalize_done) begin
                ready_queue[ready_write_pointer] <= normalize_done_slot;
                ready_write_pointer <= ready_write_pointer + 3'd1;
            end
            if (chunk_pop) begin
                ready_read_pointer <= ready_read_pointer + 3'd1;
            end
            if (normalize_done & ~chunk_pop) begin
                ready_queue_count <= ready_queue_count + 4'd1;
            end else if (chunk_pop & ~normalize_done) begin
                ready_queue_count <= ready_queue_count - 4'd1;
            end
        end
    end

    // head of the ready queue
    // chunk_ready drops for one cycle after each take, so the engine never sees
    // the popped head again while the registered copy catches up.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_ready <= 1'b0;
            chunk_slot <= 3'd0;
            chunk_channel <= 9'd0;
            chunk_mad <= 12'd0;
            chunk_stale <= 1'b0;
        end else begin
            chunk_ready <= ready_any & ~chunk_take;
            chunk_slot <= ready_head;
            chunk_channel <= slot_channel[9*ready_head +: 9];
            chunk_mad <= ready_any ? mad_vector[12*ready_head +: 12] : 12'd0;
            chunk_stale <= slot_stale[ready_head] | capture_stale[ready_head];
        end
    end

endmodule

`default_nettype wire
