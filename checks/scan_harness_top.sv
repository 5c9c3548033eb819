// Top level in shift mode, both clocks on the shift clock
module scan_harness (
  input  wire       clk,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  read_until_filter dut (
    .clk            (clk),
    .cfg_clk        (clk),
    .rst_n          (1'b1),
    .cfg_rst_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .raw_in         (72'd0),
    .raw_out        (),
    .result_valid   (),
    .result_data    (),
    .result_ready   (1'b0),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (16'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack        (),
    .cfg_rdata      (),
    .analog_vref    (1'b0),
    .analog_ibias   (1'b0),
    .analog_monitor ()
  );

endmodule
