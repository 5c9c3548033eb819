// Behavioural readout macro for the top-level testbench
module readout_macro (
  input  wire        clk,
  output reg         event_valid,
  output reg  [8:0]  event_channel,
  output reg  [11:0] event_level,
  output reg         event_read_start,
  input  wire        eject_valid,
  input  wire [8:0]  eject_channel,
  input  wire        analog_vref,
  input  wire        analog_ibias,
  output wire        analog_monitor
);

  import readout_stimulus_pkg::*;

  logic [31:0] word = 32'd0;
  logic holding = 1'b0;
  int idle_left = 0;

  initial begin
    event_valid = 1'b0;
    event_channel = 9'd0;
    event_level = 12'd0;
    event_read_start = 1'b0;
  end

  always @(negedge clk) begin
    macro_cycle = macro_cycle + 1;
  end

  // eject commands
  always @(posedge clk) begin
    if (eject_valid === 1'b1) begin
      eject_channels.push_back(eject_channel);
      eject_cycles.push_back(macro_cycle);
    end
  end

  // event words
  // The macro cannot be stalled, so a word leaves as soon as its idle cycles have passed.
  always @(posedge clk) begin
    if (!holding && pending_words.size() > 0) begin
      word = pending_words.pop_front();
      idle_left = int'(word[31:22]);
      holding = 1'b1;
    end
    if (holding && idle_left == 0) begin
      event_valid <= 1'b1;
      event_read_start <= word[21];
      event_channel <= word[20:12];
      event_level <= word[11:0];
      sent_words.push_back(word);
      sent_cycles.push_back(macro_cycle);
      holding = 1'b0;
    end else begin
      event_valid <= 1'b0;
      event_read_start <= 1'b0;
      if (holding) begin
        idle_left = idle_left - 1;
      end
    end
  end

  // analog pins
  assign analog_monitor = monitor_level;

  always @(analog_vref or analog_ibias) begin
    vref_seen = analog_vref;
    ibias_seen = analog_ibias;
  end

endmodule
