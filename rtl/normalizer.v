`default_nettype none

// Normalizes one full slot at a time. We read the slot's 128 words three times
// through the event store's read port: once for the mean, once for the mean
// absolute deviation, and once to rescale each event with a 13-cycle shift-add
// multiply by the reciprocal of the MAD. Every four levels are written back as
// one word into words 0 to 63 of the slot through the write port.

module normalizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        normalize_request,
    input  wire [2:0]  normalize_slot,
    output reg         normalize_take,
    output reg         normalize_done,
    output wire [2:0]  normalize_done_slot,
    output wire [11:0] normalize_mad,

    output reg         read_request,
    output wire        read_store,
    output wire [8:0]  read_address,
    input  wire        read_grant,
    input  wire [23:0] read_levels,

    output reg         write_request,
    output wire        write_store,
    output wire [8:0]  write_address,
    output wire [31:0] write_data,
    input  wire        write_grant
);

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] SUM = 4'd1;
    localparam [3:0] MEAN = 4'd2;
    localparam [3:0] DEVIATION = 4'd3;
    localparam [3:0] MAD = 4'd4;
    localparam [3:0] DIVIDE = 4'd5;
    localparam [3:0] SCALE_READ = 4'd6;
    localparam [3:0] SCALE_WAIT = 4'd7;
    localparam [3:0] SCALE_LOAD = 4'd8;
    localparam [3:0] MULTIPLY = 4'd9;
    localparam [3:0] ROUND = 4'd10;
    localparam [3:0] WRITE = 4'd11;

    reg  [3:0]  state;
    reg  [1:0]  pending;
    reg  [6:0]  received;
    reg  [4:0]  step;
    reg         half;

    // gated datapath
    reg  [2:0]  slot;
    reg  [6:0]  word;
    reg  [19:0] sum;
    reg  [11:0] mean;
    reg  [11:0] mad;
    reg  [11:0] remainder;
    reg  [19:0] recip;
    reg  [21:0] product_high;
    reg  [12:0] product_low;
    reg  [23:0] event_pair;
    reg  [31:0] level_word;

    wire start = (state == IDLE) & normalize_request;
    wire issue = read_request & read_grant;
    wire arrival = pending[1];
    wire last_arrival = arrival & (received == 7'd127);
    wire last_word = word == 7'd127;

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pending <= 2'd0;
            received <= 7'd0;
            step <= 5'd0;
            half <= 1'b0;
            read_request <= 1'b0;
            write_request <= 1'b0;
            normalize_take <= 1'b0;
            normalize_done <= 1'b0;
        end else begin
            pending <= {pending[0], issue};
            normalize_take <= start;
            normalize_done <= 1'b0;
            if (arrival) begin
                received <= received + 7'd1;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= SUM;
                        read_request <= 1'b1;
                        received <= 7'd0;
                    end
                end
                SUM: begin
                    if (issue & last_word) begin
                        read_request <= 1'b0;
                    end
                    if (last_arrival) begin
                        state <= MEAN;
                    end
                end
                MEAN: begin
                    state <= DEVIATION;
                    read_request <= 1'b1;
                    received <= 7'd0;
                end
                DEVIATION: begin
                    if (issue & last_word) begin
                        read_request <= 1'b0;
                    end
                    if (last_arrival) begin
                        state <= MAD;
                    end
                end
                MAD: begin
                    state <= DIVIDE;
                    step <= 5'd0;
                end
                DIVIDE: begin
                    step <= step + 5'd1;
                    if (step == 5'd19) begin
                        state <= SCALE_READ;
                        read_request <= 1'b1;
                        half <= 1'b0;
                    end
                end
                SCALE_READ: begin
                    if (issue) begin
                        state <= SCALE_WAIT;
                        read_request <= 1'b0;
                    end
                end
                SCALE_WAIT: begin
                    if (arrival) begin
                        state <= SCALE_LOAD;
                    end
                end
                SCALE_LOAD: begin
                    state <= MULTIPLY;
                    step <= 5'd0;
                end
                MULTIPLY: begin
                    step <= step + 5'd1;
                    if (step == 5'd12) begin
                        state <= ROUND;
                    end
                end
                ROUND: begin
                    half <= ~half;
                    if (~half) begin
                        state <= SCALE_LOAD;
                    end else if (word[0]) begin
                        state <= WRITE;
                        write_request <= 1'b1;
                    end else begin
                        state <= SCALE_READ;
                        read_request <= 1'b1;
                    end
                end
                WRITE: begin
                    if (write_grant) begin
                        write_request <= 1'b0;
                        if (last_word) begin
                            state <= IDLE;
                            normalize_done <= 1'b1;
                        end else begin
                            state <= SCALE_READ;
                            read_request <= 1'b1;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                    read_request <= 1'b0;
                    write_request <= 1'b0;
                end
            endcase
        end
    end

    // datapath arithmetic
    wire [11:0] low_level = read_levels[11:0];
    wire [11:0] high_level = read_levels[23:12];
    wire [12:0] low_difference = {1'b0, low_level} - {1'b0, mean};
    wire [12:0] high_difference = {1'b0, high_level} - {1'b0, mean};
    wire [11:0] low_deviation = low_difference[12] ? (12'd0 - low_difference[11:0]) : low_difference[11:0];
    wire [11:0] high_deviation = high_difference[12] ? (12'd0 - high_difference[11:0]) : high_difference[11:0];
    wire [12:0] pair_sum = {1'b0, low_level} + {1'b0, high_level};
    wire [12:0] pair_deviation = {1'b0, low_deviation} + {1'b0, high_deviation};
    wire [11:0] sum_rounded = sum[19:8] + {11'd0, sum[7]};

    // Bit 12 of the trial difference is its borrow, because the remainder stays
    // below the MAD and so the shifted remainder is below twice the MAD.
    wire [12:0] trial = {remainder, 1'b1} - {1'b0, mad};
    wire        quotient_bit = ~trial[12] & (|mad);
    wire [11:0] remainder_next = quotient_bit ? trial[11:0] : {remainder[10:0], 1'b1};

    wire [11:0] selected_level = half ? event_pair[23:12] : event_pair[11:0];
    wire [12:0] difference = {1'b0, selected_level} - {1'b0, mean};

    // Bit 12 of the difference weighs -4096, so the last step subtracts.
    wire        subtract = step == 5'd12;
    wire [21:0] addend = product_low[0] ? {2'b00, recip} : 22'd0;
    wire [21:0] product_sum = subtract ? (product_high - addend) : (product_high + addend);

    // The product's bit 13 and up sit in product_high. Adding 2^14 and shifting
    // by 15 leaves product_high[20:2] plus the rounding bit product_high[1].
    wire [19:0] rounded = {product_high[20], product_high[20:2]} + 20'd128 + {19'd0, product_high[1]};
    wire [7:0]  level = rounded[19] ? 8'd0 : ((|rounded[18:8]) ? 8'd255 : rounded[7:0]);
    wire [1:0]  level_byte = {word[0], half};

    wire datapath_clock;

    clock_gate u_datapath_gate (
        .CLK(clk),
        .enable(start | (state != IDLE)),
        .test_enable(scan_en),
        .gated_clock(datapath_clock)
    );

    always @(posedge datapath_clock) begin
        case (state)
            IDLE: begin
                slot <= normalize_slot;
                word <= 7'd0;
                sum <= 20'd0;
            end
            SUM: begin
                if (issue) begin
                    word <= word + 7'd1;
                end
                if (arrival) begin
                    sum <= sum + {7'd0, pair_sum};
                end
            end
            MEAN: begin
                mean <= sum_rounded;
                sum <= 20'd0;
                word <= 7'd0;
            end
            DEVIATION: begin
                if (issue) begin
                    word <= word + 7'd1;
                end
                if (arrival) begin
                    sum <= sum + {7'd0, pair_deviation};
                end
            end
            MAD: begin
                mad <= sum_rounded;
                remainder <= 12'd0;
                word <= 7'd0;
            end
            DIVIDE: begin
                remainder <= remainder_next;
                recip <= {recip[18:0], quotient_bit};
            end
            SCALE_WAIT: begin
                if (arrival) begin
                    event_pair <= {high_level, low_level};
                end
            end
            SCALE_LOAD: begin
                product_high <= 22'd0;
                product_low <= difference;
            end
            MULTIPLY: begin
                product_high <= {product_sum[21], product_sum[21:1]};
                product_low <= {product_sum[0], product_low[12:1]};
            end
            ROUND: begin
                case (level_byte)
                    2'd0: level_word[7:0] <= level;
                    2'd1: level_word[15:8] <= level;
                    2'd2: level_word[23:16] <= level;
                    default: level_word[31:24] <= level;
                endcase
                if (half & ~word[0]) begin
                    word <= word + 7'd1;
                end
            end
            WRITE: begin
                if (write_grant & ~last_word) begin
                    word <= word + 7'd1;
                end
            end
            default: begin
            end
        endcase
    end

    assign normalize_done_slot = slot;
    assign normalize_mad = mad;
    assign read_store = slot[2];
    assign read_address = {slot[1:0], word};
    assign write_store = slot[2];
    assign write_address = {slot[1:0], 1'b0, word[6:1]};
    assign write_data = level_word;

endmodule

`default_nettype wire
