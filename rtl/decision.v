`default_nettype none

// Decision keeps the lowest cost of a chunk over its tiles and turns it into
// a result. Tile positions come from counters that follow the tiles at the
// chain end, so no cluster needs to know its index: the best of a tile sits
// best_distance real PEs before the tile's last real position. When the last
// tile closes, the result word goes to the result queue and, if the rules
// ask for it, an eject command goes to the readout macro.

module decision #(
    parameter PE_COUNT = 32
) (
    input  wire        clk,
    input  wire        rst_n,

    // chain end
    input  wire        chain_out_valid,
    input  wire        chain_out_first,
    input  wire        chain_out_last,
    input  wire [15:0] chain_out_best_cost,
    input  wire [7:0]  chain_out_best_distance,

    // chunk context
    input  wire [13:0] chunk_ref_length,
    input  wire [2:0]  context_slot,
    input  wire [8:0]  context_channel,
    input  wire [11:0] context_mad,
    input  wire        context_stale,
    input  wire [15:0] context_threshold,
    input  wire [11:0] context_min_mad,
    input  wire        context_eject_enable,
    input  wire        context_eject_on_match,
    input  wire        context_eject_flat,
    input  wire        read_start_seen,
    input  wire [8:0]  read_start_channel,

    // result and eject
    output reg         result_write,
    output reg  [44:0] result_word,
    output reg         eject_valid,
    output reg  [8:0]  eject_channel
);

    localparam [13:0] TILE_LEVELS = 4 * PE_COUNT;

    reg         new_chunk;
    reg  [13:0] tile_base;
    reg  [13:0] tile_remaining;
    reg         setup1;
    reg         setup2;
    reg         tile_is_last;
    reg  [7:0]  tile_span;
    reg  [12:0] tile_last_position;

    reg         snapshot_last;
    reg  [12:0] snapshot_position;
    reg         best_wait1;
    reg         best_wait2;
    reg         tile_ready;
    reg         tile_final;
    reg  [15:0] tile_cost;
    reg  [12:0] tile_position;

    reg         fresh;
    reg         closing;
    reg  [15:0] chunk_cost;
    reg  [12:0] chunk_position;

    wire        tile_start = chain_out_valid && chain_out_first;
    wire        tile_stop = chain_out_valid && chain_out_last;

    // tile span and last real position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_chunk <= 1'b1;
            tile_base <= 14'd0;
            tile_remaining <= 14'd0;
            setup1 <= 1'b0;
            setup2 <= 1'b0;
            tile_is_last <= 1'b0;
            tile_span <= 8'd0;
            tile_last_position <= 13'd0;
        end else begin
            setup1 <= tile_start;
            setup2 <= setup1;

            if (tile_start && new_chunk) begin
                tile_base <= 14'd0;
                tile_remaining <= chunk_ref_length;
            end else if (tile_start) begin
                tile_base <= tile_base + TILE_LEVELS;
                tile_remaining <= tile_remaining - TILE_LEVELS;
            end

            if (setup1) begin
                tile_is_last <= (tile_remaining <= TILE_LEVELS);
                new_chunk <= (tile_remaining <= TILE_LEVELS);
                tile_span <= (tile_remaining <= TILE_LEVELS) ? tile_remaining[7:0] : TILE_LEVELS[7:0];
            end

            if (setup2) begin
                tile_last_position <= tile_base[12:0] + {5'd0, tile_span} - 13'd1;
            end
        end
    end

    // The tile best arrives two cycles after the last event, when the next
    // tile has already started at the chain end, so its position and final
    // flag are held from the last event on.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_last <= 1'b0;
            snapshot_position <= 13'd0;
            best_wait1 <= 1'b0;
            best_wait2 <= 1'b0;
            tile_ready <= 1'b0;
            tile_final <= 1'b0;
            tile_cost <= 16'hffff;
            tile_position <= 13'd0;
        end else begin
            best_wait1 <= tile_stop;
            best_wait2 <= best_wait1;
            tile_ready <= best_wait2;

            if (tile_stop) begin
                snapshot_last <= tile_is_last;
                snapshot_position <= tile_last_position;
            end

            if (best_wait2) begin
                tile_cost <= chain_out_best_cost;
                tile_position <= snapshot_position - {5'd0, chain_out_best_distance};
                tile_final <= snapshot_last;
            end
        end
    end

    // best over tiles
    wire [15:0] held_cost = fresh ? 16'hffff : chunk_cost;
    wire [12:0] held_position = fresh ? 13'd0 : chunk_position;
    wire        tile_wins = (tile_cost < held_cost);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= 1'b1;
            closing <= 1'b0;
            chunk_cost <= 16'hffff;
            chunk_position <= 13'd0;
        end else begin
            closing <= tile_ready && tile_final;

            if (tile_ready) begin
                chunk_cost <= tile_wins ? tile_cost : held_cost;
                chunk_position <= tile_wins ? tile_position : held_position;
                fresh <= 1'b0;
            end

            if (closing) begin
                fresh <= 1'b1;
            end
        end
    end

    // result and eject
    wire match = (chunk_cost <= context_threshold);
    wire flat = (context_mad < context_min_mad);
    wire stale = context_stale || (read_start_seen && read_start_channel == context_channel);
    wire eject = context_eject_enable && !stale && (flat ? context_eject_flat : (match == context_eject_on_match));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_write <= 1'b0;
            result_word <= 45'd0;
            eject_valid <= 1'b0;
        end else begin
            result_write <= closing;
            eject_valid <= closing && eject;

            if (closing) begin
                result_word <= {flat, stale, eject, match, context_slot, context_channel, chunk_position, chunk_cost};
            end
        end
    end

    // The readout macro has no reset and samples its pins at every edge. A
    // core reset clears only eject_valid, so that the macro never takes a
    // command whose channel bits are being cleared in its setup window.
    always @(posedge clk) begin
        if (closing) begin
            eject_channel <= context_channel;
        end
    end

endmodule

`default_nettype wire
