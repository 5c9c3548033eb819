`default_nettype none

// One flop stage of the raw-sample pass-through (no reset)

module raw_pass #(
    parameter WIDTH = 72
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data_out
);

    always @(posedge clk) begin
        data_out <= data_in;
    end

endmodule

`default_nettype wire
