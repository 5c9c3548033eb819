// PE cluster in shift mode
module scan_harness (
  input  wire       clk,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  pe_cluster dut (
    .clk                     (clk),
    .rst_n                   (1'b1),
    .test_mode               (1'b1),
    .scan_en                 (1'b1),
    .scan_in                 (scan_in[3:0]),
    .scan_out                (scan_out[3:0]),
    .chain_in_valid          (1'b0),
    .chain_in_first          (1'b0),
    .chain_in_last           (1'b0),
    .chain_in_event          (8'd0),
    .chain_in_load           (1'b0),
    .chain_in_restart        (1'b0),
    .chain_in_load_levels    (6'd0),
    .chain_in_cost           (16'd0),
    .chain_in_best_cost      (16'd0),
    .chain_in_best_distance  (8'd0),
    .ref_in_valid            (1'b0),
    .ref_in_select           (4'd0),
    .ref_in_address          (9'd0),
    .ref_in_data             (32'd0),
    .chain_out_valid         (),
    .chain_out_first         (),
    .chain_out_last          (),
    .chain_out_event         (),
    .chain_out_load          (),
    .chain_out_restart       (),
    .chain_out_load_levels   (),
    .chain_out_cost          (),
    .chain_out_best_cost     (),
    .chain_out_best_distance (),
    .ref_out_valid           (),
    .ref_out_select          (),
    .ref_out_address         (),
    .ref_out_data            ()
  );

  assign scan_out[7:4] = 4'd0;

endmodule
