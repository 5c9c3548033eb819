`default_nettype none

// Two-entry result queue with a valid/ready output. The presented entry sits
// in the output register and never changes until it is taken. The entry
// behind it is still marked stale by read starts on its channel, while the
// presented entry keeps the stale flag it had when it was first presented.

module result_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        write,
    input  wire [44:0] write_word,
    input  wire        read_start_seen,
    input  wire [8:0]  read_start_channel,
    output wire [1:0]  count,

    output reg         result_valid,
    output reg  [47:0] result_data,
    input  wire        result_ready
);

    localparam STALE_BIT = 43;

    reg         spare_valid;
    reg  [47:0] spare_data;
    reg  [2:0]  sequence_number;

    wire        transfer = result_valid && result_ready;
    wire        output_free = !result_valid || transfer;
    wire        incoming_hit = read_start_seen && (read_start_channel == write_word[37:29]);
    wire        spare_hit = read_start_seen && (read_start_channel == spare_data[37:29]);

    reg  [47:0] incoming_data;
    reg  [47:0] spare_marked;

    always @(*) begin
        incoming_data = {sequence_number, write_word};
        incoming_data[STALE_BIT] = write_word[STALE_BIT] || incoming_hit;
        spare_marked = spare_data;
        spare_marked[STALE_BIT] = spare_data[STALE_BIT] || spare_hit;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            spare_valid <= 1'b0;
            spare_data <= 48'd0;
            sequence_number <= 3'd0;
        end else begin
            if (write) begin
                sequence_number <= sequence_number + 3'd1;
            end

            if (output_free && spare_valid) begin
                result_valid <= 1'b1;
                spare_valid <= write;
                spare_data <= incoming_data;
            end else if (output_free) begin
                result_valid <= write;
            end else if (write) begin
                spare_valid <= 1'b1;
                spare_data <= incoming_data;
            end else begin
                spare_data <= spare_marked;
            end
        end
    end

    // The presented word has no reset. A core reset clears only result_valid,
    // so a word that the host link takes at an edge under the reset is whole.
    always @(posedge clk) begin
        if (output_free && spare_valid) begin
            result_data <= spare_marked;
        end else if (output_free && write) begin
            result_data <= incoming_data;
        end
    end

    assign count = {1'b0, result_valid} + {1'b0, spare_valid};

endmodule

`default_nettype wire
