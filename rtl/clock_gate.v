`default_nettype none

// Integrated clock gate with scan test enable.
module clock_gate (
  input  wire CLK,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clock
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (CLK),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule

`default_nettype wire
