// PE cluster from an unknown start: chain controls known once reset has acted
module reset_x_cluster_tb;

  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.06 clk = ~clk;

  wire         chain_out_valid;
  wire         chain_out_first;
  wire         chain_out_last;
  wire         chain_out_load;
  wire         chain_out_restart;
  wire         ref_out_valid;
  wire  [3:0]  scan_out;

  pe_cluster dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_mode               (1'b0),
    .scan_en                 (1'b0),
    .scan_in                 (4'd0),
    .scan_out                (scan_out),
    .chain_in_valid          (1'b0),
    .chain_in_first          (1'b0),
    .chain_in_last           (1'b0),
    .chain_in_event          (8'd0),
    .chain_in_load           (1'b0),
    .chain_in_restart        (1'b0),
    .chain_in_load_levels    (6'd0),
    .chain_in_cost           (16'hFFFF),
    .chain_in_best_cost      (16'hFFFF),
    .chain_in_best_distance  (8'd0),
    .ref_in_valid            (1'b0),
    .ref_in_select           (4'd0),
    .ref_in_address          (9'd0),
    .ref_in_data             (32'd0),
    .chain_out_valid         (chain_out_valid),
    .chain_out_first         (chain_out_first),
    .chain_out_last          (chain_out_last),
    .chain_out_event         (),
    .chain_out_load          (chain_out_load),
    .chain_out_restart       (chain_out_restart),
    .chain_out_load_levels   (),
    .chain_out_cost          (),
    .chain_out_best_cost     (),
    .chain_out_best_distance (),
    .ref_out_valid           (ref_out_valid),
    .ref_out_select          (),
    .ref_out_address         (),
    .ref_out_data            ()
  );

  int errors = 0;

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({chain_out_valid, chain_out_first, chain_out_last, chain_out_load, chain_out_restart, ref_out_valid})) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("unknown at cycle %0d: valid %b first %b last %b load %b restart %b ref_valid %b", cycle, chain_out_valid,
                 chain_out_first, chain_out_last, chain_out_load, chain_out_restart, ref_out_valid);
        end
      end
    end

    if (errors == 0) begin
      $display("RESET X PASS: outputs known for %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("RESET X FAIL: %0d unknown samples", errors);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
