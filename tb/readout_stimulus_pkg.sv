// Event stream and eject log of the top-level testbench, which the readout macro model plays and fills
package readout_stimulus_pkg;

  // words to send: [31:22] idle cycles before the word, [21] read_start, [20:12] channel, [11:0] level
  logic [31:0] pending_words[$];

  // words sent at the macro pins, with the macro cycle of each
  logic [31:0] sent_words[$];
  longint sent_cycles[$];

  // eject commands seen at the macro pins
  logic [8:0] eject_channels[$];
  longint eject_cycles[$];

  // Counted on the falling clock edge, so that the testbench and the model read one
  // settled value at every rising edge.
  longint macro_cycle = 0;

  // analog pins
  logic monitor_level = 1'b0;
  logic vref_seen = 1'b0;
  logic ibias_seen = 1'b0;

endpackage
