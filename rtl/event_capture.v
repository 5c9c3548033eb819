`default_nettype none

// Event words from the readout macro are registered beside its pins. In the
// next cycle the channel is compared with all eight slots and the word is
// given to its capturing slot, or a read start allocates the lowest free slot.
// The slot table updates in that same cycle, so consecutive words of one
// channel need no bypass. The halfword write to the event store follows from a
// register one cycle later.

module event_capture (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        event_valid,
    input  wire [8:0]  event_channel,
    input  wire [11:0] event_level,
    input  wire        event_read_start,

    input  wire [7:0]  slot_free,
    input  wire [7:0]  slot_capturing,
    input  wire [7:0]  slot_filled,
    input  wire [71:0] slot_channel,
    input  wire [63:0] slot_count,

    output wire [7:0]  capture_take,
    output wire        capture_restart,
    output wire [7:0]  capture_index,
    output wire [8:0]  capture_channel,
    output wire [7:0]  capture_stale,

    output reg         capture_write,
    output reg         capture_store,
    output reg  [8:0]  capture_address,
    output reg         capture_odd,
    output reg  [11:0] capture_level,

    output reg         read_start_seen,
    output reg  [8:0]  read_start_channel,
    output reg  [15:0] dropped_count
);

    // pin registers
    reg        pin_valid;
    reg [8:0]  pin_channel;
    reg        pin_read_start;
    reg [11:0] pin_level;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_channel <= 9'd0;
            pin_read_start <= 1'b0;
        end else begin
            pin_valid <= event_valid;
            pin_channel <= event_channel;
            pin_read_start <= event_read_start;
        end
    end

    always @(posedge clk) begin
        pin_level <= event_level;
    end

    // channel lookup
    wire [7:0] channel_equal;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : lookup
            assign channel_equal[s] = slot_channel[9*s +: 9] == pin_channel;
        end
    endgenerate

    wire       read_start = pin_valid & pin_read_start;
    wire [7:0] capture_match = channel_equal & slot_capturing;
    wire       capture_hit = |capture_match;
    wire       free_any = |slot_free;
    wire [7:0] lowest_free = slot_free & (~slot_free + 8'd1);
    wire       allocate = read_start & ~capture_hit;
    wire       drop = allocate & ~free_any;

    assign capture_take = pin_valid ? (capture_match | (allocate ? lowest_free : 8'd0)) : 8'd0;
    assign capture_restart = read_start;
    assign capture_channel = pin_channel;
    assign capture_stale = read_start ? (channel_equal & slot_filled) : 8'd0;

    // event position in the slot
    reg [7:0] taken_count;
    reg [2:0] taken_slot;
    integer   i;

    always @* begin
        taken_count = 8'd0;
        taken_slot = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (capture_take[i]) begin
                taken_count = taken_count | slot_count[8*i +: 8];
                taken_slot = taken_slot | i[2:0];
            end
        end
    end

    assign capture_index = read_start ? 8'd0 : taken_count;

    // event store write
    // The write is registered once more here so that the store's port
    // arbitration starts from a register and not from the slot lookup.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_write <= 1'b0;
        end else begin
            capture_write <= |capture_take;
        end
    end

    always @(posedge clk) begin
        capture_store <= taken_slot[2];
        capture_address <= {taken_slot[1:0], capture_index[7:1]};
        capture_odd <= capture_index[0];
        capture_level <= pin_level;
    end

    // read start report and refused starts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_start_seen <= 1'b0;
            read_start_channel <= 9'd0;
            dropped_count <= 16'd0;
        end else begin
            read_start_seen <= read_start;
            if (read_start) begin
                read_start_channel <= pin_channel;
            end
            if (drop && dropped_count != 16'hFFFF) begin
                dropped_count <= dropped_count + 16'd1;
            end
        end
    end

endmodule

`default_nettype wire
