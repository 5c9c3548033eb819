`default_nettype none

// Reset synchronizer: asynchronous assertion, release after two clock edges.
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // test bypass
  // In test mode the reset pin drives the flops directly, so that scan can
  // control the reset of every register.
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule

`default_nettype wire
