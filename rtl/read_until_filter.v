`default_nettype none

// Texoma-RUF read-until filter, one 512-channel half. Event words from the
// readout macro are captured and normalized per chunk, aligned against the
// reference by the chain of four PE clusters, and decided on at the chain end.
// The register port runs on its own clock, and the raw-sample bus of the other
// half crosses the block through two flop stages.

module read_until_filter (
    input  wire        clk,
    input  wire        cfg_clk,
    input  wire        rst_n,
    input  wire        cfg_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire [71:0] raw_in,
    output wire [71:0] raw_out,

    output wire        result_valid,
    output wire [47:0] result_data,
    input  wire        result_ready,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    input  wire        analog_vref,
    input  wire        analog_ibias,
    output wire        analog_monitor
);

    // Must equal the default of pe_cluster, whose instances take no override.
    localparam PE_COUNT = 36;

    // resets
    wire core_rst_n;
    wire config_rst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_config_reset_sync (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (config_rst_n)
    );

    // raw pass-through
    wire [71:0] raw_middle;

    raw_pass #(
        .WIDTH (72)
    ) u_raw_stage_a (
        .clk      (clk),
        .data_in  (raw_in),
        .data_out (raw_middle)
    );

    raw_pass #(
        .WIDTH (72)
    ) u_raw_stage_b (
        .clk      (clk),
        .data_in  (raw_middle),
        .data_out (raw_out)
    );

    // readout macro
    wire        event_valid;
    wire [8:0]  event_channel;
    wire [11:0] event_level;
    wire        event_read_start;
    wire        eject_valid;
    wire [8:0]  eject_channel;

    readout_macro u_readout (
        .clk              (clk),
        .event_valid      (event_valid),
        .event_channel    (event_channel),
        .event_level      (event_level),
        .event_read_start (event_read_start),
        .eject_valid      (eject_valid),
        .eject_channel    (eject_channel),
        .analog_vref      (analog_vref),
        .analog_ibias     (analog_ibias),
        .analog_monitor   (analog_monitor)
    );

    // capture side
    wire        run;
    wire        eject_enable;
    wire        eject_on_match;
    wire        eject_flat;
    wire [13:0] ref_length;
    wire [15:0] threshold;
    wire [11:0] min_mad;
    wire [15:0] timeout;
    wire        chunk_ready;
    wire [2:0]  chunk_slot;
    wire [8:0]  chunk_channel;
    wire [11:0] chunk_mad;
    wire        chunk_stale;
    wire        chunk_take;
    wire        replay_read;
    wire [2:0]  replay_slot;
    wire [5:0]  replay_word;
    wire [31:0] replay_data;
    wire        slot_release;
    wire [2:0]  release_slot;
    wire        read_start_seen;
    wire [8:0]  read_start_channel;
    wire [7:0]  slot_busy;
    wire [15:0] dropped_count;

    capture_side u_capture (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .event_valid        (event_valid),
        .event_channel      (event_channel),
        .event_level        (event_level),
        .event_read_start   (event_read_start),
        .timeout            (timeout),
        .chunk_ready        (chunk_ready),
        .chunk_slot         (chunk_slot),
        .chunk_channel      (chunk_channel),
        .chunk_mad          (chunk_mad),
        .chunk_stale        (chunk_stale),
        .chunk_take         (chunk_take),
        .replay_read        (replay_read),
        .replay_slot        (replay_slot),
        .replay_word        (replay_word),
        .replay_data        (replay_data),
        .slot_release       (slot_release),
        .release_slot       (release_slot),
        .read_start_seen    (read_start_seen),
        .read_start_channel (read_start_channel),
        .slot_stale         (),
        .slot_busy          (slot_busy),
        .dropped_count      (dropped_count)
    );

    // cluster chain
    // Index c of each array is the input of u_cluster<c>, index 4 is the
    // output of u_cluster3.
    wire        chain_valid [0:4];
    wire        chain_first [0:4];
    wire        chain_last [0:4];
    wire [7:0]  chain_event [0:4];
    wire        chain_load [0:4];
    wire        chain_restart [0:4];
    wire [5:0]  chain_load_levels [0:4];
    wire [15:0] chain_cost [0:4];
    wire [15:0] chain_best_cost [0:4];
    wire [7:0]  chain_best_distance [0:4];
    wire        ref_valid [0:4];
    wire [3:0]  ref_select [0:4];
    wire [8:0]  ref_address [0:4];
    wire [31:0] ref_data [0:4];
    wire [3:0]  cluster_scan [0:4];

    assign cluster_scan[0] = scan_in[3:0];

    pe_cluster u_cluster0 (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .test_mode               (test_mode),
        .scan_en                 (scan_en),
        .scan_in                 (cluster_scan[0]),
        .scan_out                (cluster_scan[1]),
        .chain_in_valid          (chain_valid[0]),
        .chain_in_first          (chain_first[0]),
        .chain_in_last           (chain_last[0]),
        .chain_in_event          (chain_event[0]),
        .chain_in_load           (chain_load[0]),
        .chain_in_restart        (chain_restart[0]),
        .chain_in_load_levels    (chain_load_levels[0]),
        .chain_in_cost           (chain_cost[0]),
        .chain_in_best_cost      (chain_best_cost[0]),
        .chain_in_best_distance  (chain_best_distance[0]),
        .chain_out_valid         (chain_valid[1]),
        .chain_out_first         (chain_first[1]),
        .chain_out_last          (chain_last[1]),
        .chain_out_event         (chain_event[1]),
        .chain_out_load          (chain_load[1]),
        .chain_out_restart       (chain_restart[1]),
        .chain_out_load_levels   (chain_load_levels[1]),
        .chain_out_cost          (chain_cost[1]),
        .chain_out_best_cost     (chain_best_cost[1]),
        .chain_out_best_distance (chain_best_distance[1]),
        .ref_in_valid            (ref_valid[0]),
        .ref_in_select           (ref_select[0]),
        .ref_in_address          (ref_address[0]),
        .ref_in_data             (ref_data[0]),
        .ref_out_valid           (ref_valid[1]),
        .ref_out_select          (ref_select[1]),
        .ref_out_address         (ref_address[1]),
        .ref_out_data            (ref_data[1])
    );

    pe_cluster u_cluster1 (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .test_mode               (test_mode),
        .scan_en                 (scan_en),
        .scan_in                 (cluster_scan[1]),
        .scan_out                (cluster_scan[2]),
        .chain_in_valid          (chain_valid[1]),
        .chain_in_first          (chain_first[1]),
        .chain_in_last           (chain_last[1]),
        .chain_in_event          (chain_event[1]),
        .chain_in_load           (chain_load[1]),
        .chain_in_restart        (chain_restart[1]),
        .chain_in_load_levels    (chain_load_levels[1]),
        .chain_in_cost           (chain_cost[1]),
        .chain_in_best_cost      (chain_best_cost[1]),
        .chain_in_best_distance  (chain_best_distance[1]),
        .chain_out_valid         (chain_valid[2]),
        .chain_out_first         (chain_first[2]),
        .chain_out_last          (chain_last[2]),
        .chain_out_event         (chain_event[2]),
        .chain_out_load          (chain_load[2]),
        .chain_out_restart       (chain_restart[2]),
        .chain_out_load_levels   (chain_load_levels[2]),
        .chain_out_cost          (chain_cost[2]),
        .chain_out_best_cost     (chain_best_cost[2]),
        .chain_out_best_distance (chain_best_distance[2]),
        .ref_in_valid            (ref_valid[1]),
        .ref_in_select           (ref_select[1]),
        .ref_in_address          (ref_address[1]),
        .ref_in_data             (ref_data[1]),
        .ref_out_valid           (ref_valid[2]),
        .ref_out_select          (ref_select[2]),
        .ref_out_address         (ref_address[2]),
        .ref_out_data            (ref_data[2])
    );

    pe_cluster u_cluster2 (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .test_mode               (test_mode),
        .scan_en                 (scan_en),
        .scan_in                 (cluster_scan[2]),
        .scan_out                (cluster_scan[3]),
        .chain_in_valid          (chain_valid[2]),
        .chain_in_first          (chain_first[2]),
        .chain_in_last           (chain_last[2]),
        .chain_in_event          (chain_event[2]),
        .chain_in_load           (chain_load[2]),
        .chain_in_restart        (chain_restart[2]),
        .chain_in_load_levels    (chain_load_levels[2]),
        .chain_in_cost           (chain_cost[2]),
        .chain_in_best_cost      (chain_best_cost[2]),
        .chain_in_best_distance  (chain_best_distance[2]),
        .chain_out_valid         (chain_valid[3]),
        .chain_out_first         (chain_first[3]),
        .chain_out_last          (chain_last[3]),
        .chain_out_event         (chain_event[3]),
        .chain_out_load          (chain_load[3]),
        .chain_out_restart       (chain_restart[3]),
        .chain_out_load_levels   (chain_load_levels[3]),
        .chain_out_cost          (chain_cost[3]),
        .chain_out_best_cost     (chain_best_cost[3]),
        .chain_out_best_distance (chain_best_distance[3]),
        .ref_in_valid            (ref_valid[2]),
        .ref_in_select           (ref_select[2]),
        .ref_in_address          (ref_address[2]),
        .ref_in_data             (ref_data[2]),
        .ref_out_valid           (ref_valid[3]),
        .ref_out_select          (ref_select[3]),
        .ref_out_address         (ref_address[3]),
        .ref_out_data            (ref_data[3])
    );

    pe_cluster u_cluster3 (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .test_mode               (test_mode),
        .scan_en                 (scan_en),
        .scan_in                 (cluster_scan[3]),
        .scan_out                (cluster_scan[4]),
        .chain_in_valid          (chain_valid[3]),
        .chain_in_first          (chain_first[3]),
        .chain_in_last           (chain_last[3]),
        .chain_in_event          (chain_event[3]),
        .chain_in_load           (chain_load[3]),
        .chain_in_restart        (chain_restart[3]),
        .chain_in_load_levels    (chain_load_levels[3]),
        .chain_in_cost           (chain_cost[3]),
        .chain_in_best_cost      (chain_best_cost[3]),
        .chain_in_best_distance  (chain_best_distance[3]),
        .chain_out_valid         (chain_valid[4]),
        .chain_out_first         (chain_first[4]),
        .chain_out_last          (chain_last[4]),
        .chain_out_event         (chain_event[4]),
        .chain_out_load          (chain_load[4]),
        .chain_out_restart       (chain_restart[4]),
        .chain_out_load_levels   (chain_load_levels[4]),
        .chain_out_cost          (chain_cost[4]),
        .chain_out_best_cost     (chain_best_cost[4]),
        .chain_out_best_distance (chain_best_distance[4]),
        .ref_in_valid            (ref_valid[3]),
        .ref_in_select           (ref_select[3]),
        .ref_in_address          (ref_address[3]),
        .ref_in_data             (ref_data[3]),
        .ref_out_valid           (ref_valid[4]),
        .ref_out_select          (ref_select[4]),
        .ref_out_address         (ref_address[4]),
        .ref_out_data            (ref_data[4])
    );

    // tile control and spill
    wire        tile_idle;
    wire [16:0] chunk_cycles;
    wire [1:0]  queue_count;
    wire        result_write;
    wire [44:0] result_word;
    wire [13:0] chunk_ref_length;
    wire [2:0]  context_slot;
    wire [8:0]  context_channel;
    wire [11:0] context_mad;
    wire        context_stale;
    wire [15:0] context_threshold;
    wire [11:0] context_min_mad;
    wire        context_eject_enable;
    wire        context_eject_on_match;
    wire        context_eject_flat;

    tile_control #(
        .PE_COUNT (PE_COUNT)
    ) u_tile_control (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .run                    (run),
        .ref_length             (ref_length),
        .threshold              (threshold),
        .min_mad                (min_mad),
        .eject_enable           (eject_enable),
        .eject_on_match         (eject_on_match),
        .eject_flat             (eject_flat),
        .idle                   (tile_idle),
        .chunk_cycles           (chunk_cycles),
        .chunk_ready            (chunk_ready),
        .chunk_slot             (chunk_slot),
        .chunk_channel          (chunk_channel),
        .chunk_mad              (chunk_mad),
        .chunk_stale            (chunk_stale),
        .chunk_take             (chunk_take),
        .replay_read            (replay_read),
        .replay_slot            (replay_slot),
        .replay_word            (replay_word),
        .replay_data            (replay_data),
        .slot_release           (slot_release),
        .release_slot           (release_slot),
        .read_start_seen        (read_start_seen),
        .read_start_channel     (read_start_channel),
        .queue_count            (queue_count),
        .result_write           (result_write),
        .chunk_ref_length       (chunk_ref_length),
        .context_slot           (context_slot),
        .context_channel        (context_channel),
        .context_mad            (context_mad),
        .context_stale          (context_stale),
        .context_threshold      (context_threshold),
        .context_min_mad        (context_min_mad),
        .context_eject_enable   (context_eject_enable),
        .context_eject_on_match (context_eject_on_match),
        .context_eject_flat     (context_eject_flat),
        .chain_in_valid         (chain_valid[0]),
        .chain_in_first         (chain_first[0]),
        .chain_in_last          (chain_last[0]),
        .chain_in_event         (chain_event[0]),
        .chain_in_load          (chain_load[0]),
        .chain_in_restart       (chain_restart[0]),
        .chain_in_load_levels   (chain_load_levels[0]),
        .chain_in_cost          (chain_cost[0]),
        .chain_in_best_cost     (chain_best_cost[0]),
        .chain_in_best_distance (chain_best_distance[0]),
        .chain_out_valid        (chain_valid[4]),
        .chain_out_first        (chain_first[4]),
        .chain_out_cost         (chain_cost[4])
    );

    // decision and result queue
    decision #(
        .PE_COUNT (PE_COUNT)
    ) u_decision (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .chain_out_valid         (chain_valid[4]),
        .chain_out_first         (chain_first[4]),
        .chain_out_last          (chain_last[4]),
        .chain_out_best_cost     (chain_best_cost[4]),
        .chain_out_best_distance (chain_best_distance[4]),
        .chunk_ref_length        (chunk_ref_length),
        .context_slot            (context_slot),
        .context_channel         (context_channel),
        .context_mad             (context_mad),
        .context_stale           (context_stale),
        .context_threshold       (context_threshold),
        .context_min_mad         (context_min_mad),
        .context_eject_enable    (context_eject_enable),
        .context_eject_on_match  (context_eject_on_match),
        .context_eject_flat      (context_eject_flat),
        .read_start_seen         (read_start_seen),
        .read_start_channel      (read_start_channel),
        .result_write            (result_write),
        .result_word             (result_word),
        .eject_valid             (eject_valid),
        .eject_channel           (eject_channel)
    );

    result_queue u_result_queue (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .write              (result_write),
        .write_word         (result_word),
        .read_start_seen    (read_start_seen),
        .read_start_channel (read_start_channel),
        .count              (queue_count),
        .result_valid       (result_valid),
        .result_data        (result_data),
        .result_ready       (result_ready)
    );

    // register port
    wire        request;
    wire        access_write;
    wire [15:0] access_address;
    wire [31:0] access_write_data;
    wire        ack_level;
    wire [31:0] read_data;

    config_port u_config_port (
        .cfg_clk           (cfg_clk),
        .cfg_rst_n         (config_rst_n),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .request           (request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .ack_level         (ack_level),
        .read_data         (read_data)
    );

    // result word bit 44 is its flat flag
    wire flat_result = result_write && result_word[44];

    control #(
        .PE_COUNT (PE_COUNT)
    ) u_control (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .request           (request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .ack_level         (ack_level),
        .read_data         (read_data),
        .run               (run),
        .eject_enable      (eject_enable),
        .eject_on_match    (eject_on_match),
        .eject_flat        (eject_flat),
        .ref_length        (ref_length),
        .threshold         (threshold),
        .min_mad           (min_mad),
        .timeout           (timeout),
        .tile_idle         (tile_idle),
        .chunk_cycles      (chunk_cycles),
        .slot_busy         (slot_busy),
        .dropped_count     (dropped_count),
        .flat_result       (flat_result),
        .ref_in_valid      (ref_valid[0]),
        .ref_in_select     (ref_select[0]),
        .ref_in_address    (ref_address[0]),
        .ref_in_data       (ref_data[0])
    );

    // Scan chains are stitched after placement, so the outputs are tied low
    // until then.
    assign scan_out = 8'd0;

endmodule

`default_nettype wire
