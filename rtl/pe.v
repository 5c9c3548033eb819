`default_nettype none

// One processing element of the DTW chain, holding reference column j of the
// current tile and a shadow level for the next one. Each valid event updates the
// cost D = |q - r| + min(own, up, diag) from register outputs only, because the
// absolute difference and the level switch are taken one cycle early from the
// upstream event register. On the last event of a tile the running best moves
// one cycle behind the cost. Every register but the shadow level runs on its
// group's gated clock, and the level and pass flag on a gate of their own that
// opens once a tile.
module pe (
  input  wire        clk,
  input  wire        group_clock,
  input  wire        group_active,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        shadow_clock,

  input  wire        in_valid,
  input  wire        in_first,
  input  wire        in_last,
  input  wire [7:0]  in_event,
  input  wire [15:0] in_cost,
  input  wire [15:0] in_best_cost,
  input  wire [7:0]  in_best_distance,

  output reg         out_valid,
  output reg         out_first,
  output reg         out_last,
  output reg  [7:0]  out_event,
  output reg  [15:0] out_cost,
  output reg  [15:0] out_best_cost,
  output reg  [7:0]  out_best_distance,

  input  wire [7:0]  shadow_in_level,
  input  wire        shadow_in_pass,
  output wire [7:0]  shadow_out_level,
  output wire        shadow_out_pass
);

  reg  [7:0]  level;
  reg         pass;
  reg  [7:0]  shadow_level;
  reg         shadow_pass;
  reg  [7:0]  difference;
  reg  [15:0] diagonal;
  reg         best_update;
  reg         best_pass;

  // shadow shift chain
  always @(posedge shadow_clock) begin
    shadow_level <= shadow_in_level;
    shadow_pass <= shadow_in_pass;
  end

  assign shadow_out_level = shadow_level;
  assign shadow_out_pass = shadow_pass;

  // event pipeline
  always @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last <= in_last;
    end
  end

  always @(posedge group_clock) begin
    out_event <= in_event;
  end

  // level switch and absolute difference
  // Both are taken from the upstream register, so the first event of a tile
  // already meets the new level when it enters this PE.
  wire       switch_level = in_valid & in_first;
  wire [7:0] next_level = switch_level ? shadow_level : level;
  wire       next_pass = switch_level ? shadow_pass : pass;

  // The level and pass flag load only on the first event of a tile, so their
  // gate opens once a tile instead of a hold multiplexer in every cycle. It
  // hangs on the cluster's clock rather than the group's, to keep the tree one
  // gate deep.
  wire level_clock;

  clock_gate u_level_clock_gate (
    .CLK         (clk),
    .enable      (switch_level),
    .test_enable (scan_en),
    .gated_clock (level_clock)
  );

  always @(posedge level_clock) begin
    level <= shadow_level;
  end

  always @(posedge level_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b1;
    end else begin
      pass <= shadow_pass;
    end
  end

  wire [8:0] event_minus_level = {1'b0, in_event} - {1'b0, next_level};
  wire [7:0] level_minus_event = next_level - in_event;
  wire       event_below = event_minus_level[8];
  wire [7:0] next_difference = next_pass ? 8'd0
                             : event_below ? level_minus_event
                             : event_minus_level[7:0];

  always @(posedge group_clock) begin
    difference <= next_difference;
  end

  // three-way minimum
  // The operands go straight from their registers into three side-by-side
  // compares. First events and pass PEs act on the one-hot select instead of
  // the operands, since their flags settle long before the compares do. With
  // no select the minimum is 0 (first event), and a pass PE always takes up.
  wire own_not_above_up = out_cost <= in_cost;
  wire own_not_above_diagonal = out_cost <= diagonal;
  wire up_not_above_diagonal = in_cost <= diagonal;

  wire take_own = own_not_above_up & own_not_above_diagonal & ~out_first & ~pass;
  wire take_up = (~own_not_above_up & up_not_above_diagonal & ~out_first) | pass;
  wire take_diagonal = ~own_not_above_diagonal & ~up_not_above_diagonal & ~out_first & ~pass;

  wire [15:0] minimum = ({16{take_own}} & out_cost)
                      | ({16{take_up}} & in_cost)
                      | ({16{take_diagonal}} & diagonal);

  // saturating add
  wire [16:0] sum = {1'b0, minimum} + {9'd0, difference};
  wire [15:0] next_cost = sum[16] ? 16'hFFFF : sum[15:0];

  always @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_cost <= 16'd0;
    end else if (out_valid) begin
      out_cost <= next_cost;
    end
  end

  always @(posedge group_clock) begin
    if (out_valid) begin
      diagonal <= in_cost;
    end
  end

  // running best
  always @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      best_update <= 1'b0;
      best_pass <= 1'b0;
    end else begin
      best_update <= out_valid & out_last;
      best_pass <= pass;
    end
  end

  wire take_best = ~best_pass & (out_cost < in_best_cost);

  always @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_best_cost <= 16'hFFFF;
      out_best_distance <= 8'd0;
    end else if (best_update) begin
      if (take_best) begin
        out_best_cost <= out_cost;
        out_best_distance <= 8'd0;
      end else begin
        out_best_cost <= in_best_cost;
        out_best_distance <= in_best_distance + {7'd0, ~best_pass};
      end
    end
  end

  // gated clock check
  // While the group's gate is closed, every group-gated register must already
  // hold the next value that the PE will use, or the gate would drop a change.
  // The event and difference are used only with a valid event, and the best's
  // pass copy only at a best update. Registers without reset can stay unknown
  // in a four-state simulation until an event reaches them, which loses nothing.
  wire [15:0] next_best_cost = take_best ? out_cost : in_best_cost;
  wire [7:0]  next_best_distance = take_best ? 8'd0 : in_best_distance + {7'd0, ~best_pass};
  wire        settled = (out_valid === in_valid) && (out_first === in_first) && (out_last === in_last)
                     && (!in_valid || ((out_event === in_event) && (difference === next_difference)))
                     && (!out_valid || ((out_cost === next_cost) && (diagonal === in_cost)))
                     && (best_update === (out_valid & out_last))
                     && (!(out_valid & out_last) || (best_pass === pass))
                     && (!best_update || ((out_best_cost === next_best_cost)
                                          && (out_best_distance === next_best_distance)));

  gated_hold: assert property (@(posedge clk) disable iff (!rst_n) !group_active |-> settled);

endmodule

`default_nettype wire
