`default_nettype none

// Loads the next tile's levels into the shadow registers of the cluster's PEs.
// A load token starts PE_COUNT/4 reads from bank port 1 at the word pointer (or
// at word 0 on restart), and the captured words are shifted out one level per
// cycle, last PE first in, with the pass flag set from load_levels upwards. The
// token itself leaves the cluster PE_COUNT cycles after entering the loader, in
// step with the events.
module cluster_loader #(
  parameter PE_COUNT = 32
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        token_load,
  input  wire        token_restart,
  input  wire [5:0]  token_load_levels,

  output reg         read_enable,
  output reg  [8:0]  read_address,
  input  wire [31:0] read_data,

  output reg         shift_enable,
  output reg  [7:0]  shift_level,
  output reg         shift_pass,

  output reg         out_load,
  output reg         out_restart,
  output reg  [5:0]  out_load_levels
);

  localparam [5:0] LAST_LEVEL = PE_COUNT[5:0] - 6'd1;
  localparam [5:0] LAST_WORD_START = PE_COUNT[5:0] - 6'd4;

  reg  [1:0] read_wait;
  reg        selecting;
  reg  [5:0] level_index;
  reg        held_restart;
  reg  [5:0] held_load_levels;

  // token capture
  always @(posedge clk) begin
    if (token_load) begin
      held_restart <= token_restart;
      held_load_levels <= token_load_levels;
    end
  end

  // load sequence
  // Word k is read while level 4k-2 is selected, so it is captured just as the
  // previous word runs out.
  wire next_read = selecting & (level_index[1:0] == 2'd1) & (level_index < LAST_WORD_START);
  wire forward_token = selecting & (level_index == LAST_WORD_START);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 2'b00;
      selecting <= 1'b0;
      level_index <= 6'd0;
      read_enable <= 1'b0;
      shift_enable <= 1'b0;
    end else begin
      read_wait <= {read_wait[0], token_load};
      read_enable <= token_load | next_read;
      shift_enable <= selecting;

      if (token_load) begin
        selecting <= 1'b0;
      end else if (read_wait[1]) begin
        selecting <= 1'b1;
      end else if (level_index == LAST_LEVEL) begin
        selecting <= 1'b0;
      end

      if (read_wait[1]) begin
        level_index <= 6'd0;
      end else if (selecting) begin
        level_index <= level_index + 6'd1;
      end
    end
  end

  // word pointer
  // The read address register is the pointer itself. It has no reset, so the
  // first token after a reset must carry restart.
  always @(posedge clk) begin
    if (token_load & token_restart) begin
      read_address <= 9'd0;
    end else if (read_enable) begin
      read_address <= read_address + 9'd1;
    end
  end

  // level selection
  always @(posedge clk) begin
    shift_level <= read_data[8 * level_index[1:0] +: 8];
    shift_pass <= level_index >= held_load_levels;
  end

  // token forwarding
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_load <= 1'b0;
      out_restart <= 1'b0;
      out_load_levels <= 6'd0;
    end else begin
      out_load <= forward_token;
      out_restart <= forward_token & held_restart;
      if (forward_token) begin
        out_load_levels <= held_load_levels;
      end
    end
  end

endmodule

`default_nettype wire
