// Top level from an unknown start: control outputs known once both resets have acted.
// The result word has no reset and is judged only while result_valid is 1.
module reset_x_tb;

  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #6.06 clk = ~clk;

  // The configuration clock starts at an odd phase, so its edges drift against clk.
  initial begin
    #3.7;
    forever #25.0 cfg_clk = ~cfg_clk;
  end

  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  wire  [7:0]  scan_out;
  wire  [71:0] raw_out;
  wire         result_valid;
  wire  [47:0] result_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         analog_monitor;

  read_until_filter dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .raw_in         (72'd0),
    .raw_out        (raw_out),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (1'b1),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (16'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .analog_vref    (1'b0),
    .analog_ibias   (1'b0),
    .analog_monitor (analog_monitor)
  );

  int errors = 0;

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("unknown %s: %h at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  initial begin
    // Both resets asserted with the clocks running, released one after the other
    repeat (2) @(negedge cfg_clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // The readout macro model has no words to send, so it stays idle.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("result_valid", result_valid);
      if (result_valid === 1'b1) begin
        expect_known("result_data", result_data);
      end
      expect_known("cfg_ack", cfg_ack);
      if (cfg_ack === 1'b1) begin
        expect_known("cfg_rdata", cfg_rdata);
      end
      expect_known("eject_valid", dut.u_readout.eject_valid);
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
