// Top-level testbench of read_until_filter
module read_until_filter_tb;

  import readout_stimulus_pkg::*;

  // register map
  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL      = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h0002;
  localparam logic [15:0] ADDRESS_REF_LENGTH   = 16'h0003;
  localparam logic [15:0] ADDRESS_THRESHOLD    = 16'h0004;
  localparam logic [15:0] ADDRESS_MIN_MAD      = 16'h0005;
  localparam logic [15:0] ADDRESS_TIMEOUT      = 16'h0006;
  localparam logic [15:0] ADDRESS_CHUNK_CYCLES = 16'h0007;
  localparam logic [15:0] ADDRESS_DROPPED      = 16'h0008;
  localparam logic [15:0] ADDRESS_REFERENCE    = 16'h0800;

  localparam logic [31:0] CONTROL_RUN            = 32'h1;
  localparam logic [31:0] CONTROL_EJECT_ENABLE   = 32'h2;
  localparam logic [31:0] CONTROL_EJECT_ON_MATCH = 32'h4;
  localparam logic [31:0] CONTROL_EJECT_FLAT     = 32'h8;

  localparam logic [7:0] VERSION = 8'h03;

  localparam logic [31:0] STATUS_IDLE       = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_REF_ERROR  = 32'h4;
  localparam logic [31:0] STATUS_FLAT_SEEN  = 32'h8;

  localparam int EVENTS = 256;
  localparam int MAX_LENGTH = 8192;
  localparam int CHUNK_IDS = 64;
  localparam int SATURATED = 65535;

  // Cycles around a result's first presentation inside which a read start may or may not
  // reach the result queue in time, so the stale flag is not judged there.
  localparam int STALE_WINDOW = 16;

  // clocks
  real clk_period = 12.12;
  real cfg_period = 50.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  // The period is rounded to whole picoseconds a half cycle, as the simulator rounds each
  // delay, so that the phases that tests work out match the edges.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 12.12;
    end
    clk_period = real'(longint'(clk_period * 500.0)) / 500.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The configuration clock starts at an odd phase, so its edges drift against clk. Where
  // the two periods are in a whole ratio they do not drift, and a test that needs a given
  // phase sets cfg_rise_at to stretch one low phase of cfg_clk until that time.
  realtime cfg_rise_at = 0.0;

  initial begin
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) begin
      cfg_period = 50.0;
    end
    #(7.3);
    forever begin
      #(cfg_period / 2.0);
      if (!cfg_clk && cfg_rise_at > $realtime) begin
        #(cfg_rise_at - $realtime);
      end
      cfg_clk = ~cfg_clk;
    end
  end

  // design under test
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  logic [71:0] raw_in = 72'd0;
  wire  [71:0] raw_out;
  wire         result_valid;
  wire  [47:0] result_data;
  logic        result_ready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = 16'd0;
  logic [31:0] cfg_wdata = 32'd0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        analog_vref = 1'b0;
  logic        analog_ibias = 1'b0;
  wire         analog_monitor;

  read_until_filter dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .raw_in         (raw_in),
    .raw_out        (raw_out),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .analog_vref    (analog_vref),
    .analog_ibias   (analog_ibias),
    .analog_monitor (analog_monitor)
  );

  // run state
  string test_name = "";
  string case_name = "";
  // Folder of the generated cases; a copy of the sources elsewhere names its own
  string case_root = "tests/cases";
  int error_count = 0;
  longint watchdog_cycles = 400000;
  int pe_count = 32;
  int chain_length = 128;
  bit exact_slot = 1'b0;
  bit verbose = 1'b0;

  function automatic void error(string message);
    error_count = error_count + 1;
    $display("ERROR cycle %0d: %s", macro_cycle, message);
  endfunction

  function automatic void finish_test();
    $display("%s: %0d results checked, %0d ejects, %0d raw cycles checked", test_name,
             received_count, ejects_matched, raw_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  // Watchdogs bound a hang, and most of a test's time goes to register accesses on cfg_clk,
  // whose period is fixed in ns. Each is therefore a time, given as its count of clk cycles
  // at 12.12 ns and turned into cycles of the period that the run applies.
  localparam real BUDGET_PERIOD = 12.12;

  function automatic longint hang_budget(longint cycles);
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = BUDGET_PERIOD;
    end
    return longint'(real'(cycles) * BUDGET_PERIOD / period);
  endfunction

  always @(posedge clk) begin
    if (macro_cycle > watchdog_cycles) begin
      error($sformatf("watchdog: %s did not finish within %0d cycles", test_name, watchdog_cycles));
      finish_test();
    end
    if (error_count > 40) begin
      $display("too many errors, stopping");
      finish_test();
    end
  end

  function automatic string describe(logic [47:0] word);
    return $sformatf("seq %0d flat %0d stale %0d eject %0d match %0d slot %0d channel %0d position %0d cost %0d",
                     word[47:45], word[44], word[43], word[42], word[41], word[40:38], word[37:29],
                     word[28:16], word[15:0]);
  endfunction

  // Set once the resets have first been asserted. From a random start state the outputs
  // mean nothing before that, so results and ejects are judged only afterwards.
  bit reset_applied = 1'b0;

  // raw bus: raw_out must be raw_in of two rising edges earlier, through every reset
  logic [71:0] raw_sampled1 = 72'd0;
  logic [71:0] raw_sampled2 = 72'd0;
  int raw_edges = 0;
  int raw_checked = 0;

  always @(posedge clk) begin
    if (raw_edges >= 3) begin
      raw_checked = raw_checked + 1;
      if (raw_out !== raw_sampled2) begin
        error($sformatf("raw_out %h, expected %h", raw_out, raw_sampled2));
      end
    end
    raw_sampled2 = raw_sampled1;
    raw_sampled1 = raw_in;
    raw_edges = raw_edges + 1;
    raw_in <= {$urandom(), $urandom(), $urandom()};
  end

`ifdef CROSSING_PROBES
  // read data crossing
  // RTL runs only, since they name a register inside the design. The front end takes
  // the core's read data at the edge at which cfg_ack rises for a read, and the SDC
  // gives that crossing 10 ns of wire and logic, so the word must have settled that
  // long before the edge, also when a core reset repeats the read just before it.
  localparam real CROSSING_MAX_DELAY = 10.0;
  realtime read_data_change = 0.0;
  realtime read_data_taken = -1.0;
  int read_data_takes = 0;

  always @(dut.u_control.read_data) begin
    read_data_change = $realtime;
    if (read_data_taken == $realtime) begin
      error($sformatf("read data changes at %0.3f ns, at the cfg_clk edge that takes it", $realtime));
    end
  end

  always @(posedge cfg_ack) begin
    if (cfg_write === 1'b0 && cfg_req === 1'b1) begin
      read_data_takes = read_data_takes + 1;
      read_data_taken = $realtime;
      if ($realtime - read_data_change < CROSSING_MAX_DELAY) begin
        error($sformatf("read data taken at %0.3f ns, %0.3f ns after it changed", $realtime,
                        $realtime - read_data_change));
      end
    end
  end

  final begin
    $display("CROSSING PROBES: %0d reads taken by the front end", read_data_takes);
  end
`endif

  // register port
  // The host drives on the falling edge of cfg_clk and samples on the rising edge.
  int access_limit = 200;

  // acknowledge only for a pending request
  realtime ack_rise_time = 0.0;
  bit request_acknowledged = 1'b0;
  bit one_acknowledge = 1'b0;

  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
    if (reset_applied && cfg_ack === 1'b1) begin
      if (cfg_req !== 1'b1) begin
        $error("cfg_ack rises at %0.3f ns with no request pending", $realtime);
        error("cfg_ack without a request");
      end else begin
        if (one_acknowledge && request_acknowledged) begin
          $error("cfg_ack rises a second time at %0.3f ns for one request", $realtime);
          error("second cfg_ack for one request");
        end
        request_acknowledged = 1'b1;
      end
    end
  end

  always @(negedge cfg_req) begin
    request_acknowledged = 1'b0;
  end

  // word of the last read
  // cfg_rdata has no reset. It takes a new word only at the edge at which cfg_ack rises for
  // a read, and keeps it through both resets. Before the first read it is unknown, or random
  // in a netlist, so it is judged only once a read has been acknowledged.
  logic [31:0] read_word = 32'd0;
  bit read_word_known = 1'b0;
  bit read_word_reported = 1'b0;
  logic read_ack_sampled = 1'b0;
  bit read_waiting = 1'b0;
  bit cfg_reset_seen = 1'b0;

  always @(negedge cfg_rst_n) begin
    cfg_reset_seen = 1'b1;
  end

  function automatic bit read_word_kept();
    return !read_word_known || cfg_rdata === read_word;
  endfunction

  function automatic string read_word_text();
    return read_word_known ? $sformatf("last read %h", read_word) : "no read yet";
  endfunction

  // Called from the port monitor at every rising cfg_clk edge, so that both judge one sample
  // in a fixed order. A configuration reset asserted in the cycle after the front end has
  // taken a read clears cfg_ack before the host can see it, while cfg_rdata already shows
  // the new word. The host has no acknowledge then and ignores the word, so that one change
  // is allowed, and the function returns 1 for it.
  function automatic bit sample_read_word();
    bit cut_off;
    cut_off = 1'b0;
    if (reset_applied && cfg_ack === 1'b1 && read_ack_sampled !== 1'b1 && cfg_req === 1'b1 && !cfg_write) begin
      read_word = cfg_rdata;
      read_word_known = 1'b1;
      read_word_reported = 1'b0;
    end else if (read_waiting && cfg_reset_seen && cfg_rdata !== read_word) begin
      read_word = cfg_rdata;
      read_word_known = 1'b1;
      read_word_reported = 1'b0;
      cut_off = 1'b1;
    end else if (!read_word_kept() && !read_word_reported) begin
      error($sformatf("cfg_rdata changes from %h to %h by %0.1f ns with no read acknowledge", read_word, cfg_rdata,
                      $realtime));
      read_word_reported = 1'b1;
    end
    read_waiting = reset_applied && cfg_rst_n === 1'b1 && cfg_req === 1'b1 && !cfg_write && cfg_ack !== 1'b1;
    read_ack_sampled = cfg_ack;
    cfg_reset_seen = 1'b0;
    return cut_off;
  endfunction

  realtime clk_rise_time = 0.0;
  longint clk_rise_cycle = 0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    clk_rise_cycle = macro_cycle;
  end

  // Clk cycle in which the core performs the last access, the third rising clk edge after
  // the cfg_clk edge that samples the request. A test that needs an access to land inside
  // some span checks this cycle.
  longint access_cycle = -1;

  // Called at the sampling edge. A clk edge at this very time counts as before it.
  function automatic longint access_edge_cycle();
    longint cycle;
    cycle = clk_rise_cycle;
    if (longint'(($realtime - clk_rise_time) * 1000.0) >= longint'(clk_period * 1000.0)) begin
      cycle = cycle + 1;
    end
    return cycle + 3;
  endfunction

  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (waited == 0) begin
        access_cycle = access_edge_cycle();
      end
      waited = waited + 1;
    end while (cfg_ack !== 1'b1 && waited < access_limit);
    value = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      error($sformatf("no cfg_ack for %s of address %h", write ? "write" : "read", address));
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end while (cfg_ack !== 1'b0 && waited < access_limit);
    if (cfg_ack !== 1'b0) begin
      error($sformatf("cfg_ack stays high after the request for address %h", address));
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'd0, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    register_read(ADDRESS_STATUS, value);
    if ((value & mask) !== (expected & mask)) begin
      error($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
    end
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(ADDRESS_CONTROL, 32'h0, {what, ", CONTROL"});
    expect_status(STATUS_IDLE | STATUS_CORE_RESET, 32'hFFFF_FFFF, {what, ", STATUS"});
    expect_register(ADDRESS_REF_LENGTH, 32'd8192, {what, ", REF_LENGTH"});
    expect_register(ADDRESS_THRESHOLD, 32'h0, {what, ", THRESHOLD"});
    expect_register(ADDRESS_MIN_MAD, 32'h1, {what, ", MIN_MAD"});
    expect_register(ADDRESS_TIMEOUT, 32'h200, {what, ", TIMEOUT"});
    expect_register(ADDRESS_CHUNK_CYCLES, 32'h0, {what, ", CHUNK_CYCLES"});
    expect_register(ADDRESS_DROPPED, 32'h0, {what, ", DROPPED"});
  endtask

  // reference held by the engine, by position
  logic [7:0] reference_level [0:MAX_LENGTH-1];
  int reference_length = MAX_LENGTH;

  function automatic int tile_count(int length);
    return (length + chain_length - 1) / chain_length;
  endfunction

  // Position of PE k of a cluster in a tile, or -1 for a pass PE.
  function automatic int reference_position(int length, int tile, int cluster, int pe);
    int tiles;
    int last_cluster_levels;
    tiles = tile_count(length);
    last_cluster_levels = (length - (tiles - 1) * chain_length) / 4;
    if (tile < tiles - 1) begin
      return tile * chain_length + cluster * pe_count + pe;
    end
    if (pe < last_cluster_levels) begin
      return (tiles - 1) * chain_length + cluster * last_cluster_levels + pe;
    end
    return -1;
  endfunction

  function automatic logic [31:0] bank_word(int length, int bank, int word);
    logic [31:0] data;
    int tile;
    int pe;
    int position;
    data = 32'd0;
    tile = word / (pe_count / 4);
    for (int b = 0; b < 4; b++) begin
      pe = 4 * (word % (pe_count / 4)) + b;
      position = reference_position(length, tile, bank, pe);
      // pass PEs get a pattern, so that one that ignores its pass flag shows up
      data[8*b +: 8] = (position < 0) ? 8'(8'h5A + 37 * pe + 11 * bank) : reference_level[position];
    end
    return data;
  endfunction

  task automatic write_reference_words(int length, int first_tile, int last_tile);
    int words_per_tile;
    words_per_tile = pe_count / 4;
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = first_tile * words_per_tile; word < (last_tile + 1) * words_per_tile; word++) begin
        register_write(ADDRESS_REFERENCE + 16'(bank * 512 + word), bank_word(length, bank, word));
      end
    end
  endtask

  task automatic load_reference(int length);
    reference_length = length;
    register_write(ADDRESS_REF_LENGTH, 32'(length));
    write_reference_words(length, 0, tile_count(length) - 1);
  endtask

  // Smooth random levels around 128, about 32 levels of mean deviation.
  task automatic make_reference(int length);
    int knot;
    int next_knot;
    int span;
    int position;
    knot = 72 + int'($urandom_range(112));
    position = 0;
    while (position < length) begin
      span = 3 + int'($urandom_range(5));
      next_knot = 72 + int'($urandom_range(112));
      for (int step = 0; step < span && position < length; step++) begin
        reference_level[position] = 8'(knot + (next_knot - knot) * step / span);
        position = position + 1;
      end
      knot = next_knot;
    end
  endtask

  // configuration that the engine samples at a chunk's start
  int config_threshold = 0;
  int config_min_mad = 1;
  logic [31:0] config_control = 32'h0;

  task automatic configure(int threshold, int min_mad, logic [31:0] control);
    config_threshold = threshold;
    config_min_mad = min_mad;
    register_write(ADDRESS_THRESHOLD, 32'(threshold));
    register_write(ADDRESS_MIN_MAD, 32'(min_mad));
    set_control(control);
  endtask

  task automatic set_control(logic [31:0] control);
    config_control = control;
    register_write(ADDRESS_CONTROL, control);
  endtask

  // capture model: the chunks that the design must deliver, in order of filling
  logic [11:0] chunk_event [0:CHUNK_IDS-1][0:EVENTS-1];
  int chunk_channel [0:CHUNK_IDS-1];
  longint chunk_fill_cycle [0:CHUNK_IDS-1];
  longint chunk_restart_cycle [0:CHUNK_IDS-1];
  int chunk_threshold [0:CHUNK_IDS-1];
  int chunk_min_mad [0:CHUNK_IDS-1];
  logic [31:0] chunk_control [0:CHUNK_IDS-1];
  int chunks_in_flight[$];
  int next_chunk_id = 0;

  bit capturing [0:511];
  longint channel_word_cycle [0:511];
  int capture_count [0:511];
  int capture_chunk [0:511];
  int capturing_total = 0;
  int slot_ambiguities = 0;

  longint core_reset_from = -1;
  longint core_reset_until = -1;
  bit core_reset_cleared = 1'b1;

  initial begin
    for (int channel = 0; channel < 512; channel++) begin
      capturing[channel] = 1'b0;
      capture_count[channel] = 0;
      capture_chunk[channel] = 0;
    end
  end

  function automatic void clear_capture_model();
    for (int channel = 0; channel < 512; channel++) begin
      capturing[channel] = 1'b0;
      capture_count[channel] = 0;
    end
    capturing_total = 0;
    chunks_in_flight.delete();
    expected_sequence = 0;
    core_reset_cleared = 1'b1;
  endfunction

  function automatic void capture_word(logic [31:0] word, longint cycle);
    int channel;
    int id;
    channel = int'(word[20:12]);

    if (word[21]) begin
      // stale marking
      foreach (chunks_in_flight[index]) begin
        id = chunks_in_flight[index];
        if (chunk_channel[id] == channel && chunk_restart_cycle[id] < 0) begin
          chunk_restart_cycle[id] = cycle;
        end
      end

      if (capturing[channel]) begin
        capture_count[channel] = 0;
      end else if (capturing_total + chunks_in_flight.size() >= 8) begin
        // A filled slot is released before its result, at a time the bench does not see.
        if (chunks_in_flight.size() > 0) begin
          slot_ambiguities = slot_ambiguities + 1;
        end
        return;
      end else begin
        capturing[channel] = 1'b1;
        capture_count[channel] = 0;
        capture_chunk[channel] = next_chunk_id;
        next_chunk_id = (next_chunk_id + 1) % CHUNK_IDS;
        capturing_total = capturing_total + 1;
      end
    end

    if (!capturing[channel]) begin
      return;
    end
    id = capture_chunk[channel];
    chunk_event[id][capture_count[channel]] = word[11:0];
    capture_count[channel] = capture_count[channel] + 1;
    if (capture_count[channel] == EVENTS) begin
      chunk_channel[id] = channel;
      chunk_fill_cycle[id] = cycle;
      chunk_restart_cycle[id] = -1;
      chunk_threshold[id] = config_threshold;
      chunk_min_mad[id] = config_min_mad;
      chunk_control[id] = config_control;
      chunks_in_flight.push_back(id);
      if (verbose) begin
        $display("chunk of channel %0d filled at %0d", channel, cycle);
      end
      capturing[channel] = 1'b0;
      capturing_total = capturing_total - 1;
    end
  endfunction

  always @(posedge clk) begin
    logic [31:0] word;
    longint cycle;
    while (sent_words.size() > 0) begin
      word = sent_words.pop_front();
      cycle = sent_cycles.pop_front();
      channel_word_cycle[word[20:12]] = cycle;
      if (!core_reset_cleared && cycle >= core_reset_from) begin
        clear_capture_model();
      end
      if (core_reset_from >= 0 && cycle >= core_reset_from
          && (core_reset_until < 0 || cycle <= core_reset_until)) begin
        continue;
      end
      capture_word(word, cycle);
    end
    if (!core_reset_cleared && macro_cycle >= core_reset_from) begin
      clear_capture_model();
    end
  end

  // Channels whose capture slots the design has freed after a silent timeout.
  function automatic void timeout_channels(int first, int last);
    for (int channel = first; channel <= last; channel++) begin
      if (capturing[channel]) begin
        capturing[channel] = 1'b0;
        capturing_total = capturing_total - 1;
      end
    end
  endfunction

  // normalizer and subsequence DTW, from the specification
  int normalized [0:EVENTS-1];
  int dtw_column [0:MAX_LENGTH-1];

  function automatic int normalize_chunk(int id);
    return normalize_levels(chunk_event[id]);
  endfunction

  function automatic int normalize_levels(logic [11:0] levels [0:EVENTS-1]);
    longint sum;
    longint deviation;
    longint reciprocal;
    longint scaled;
    int mean;
    int mad;
    int difference;
    sum = 0;
    for (int e = 0; e < EVENTS; e++) begin
      sum = sum + longint'(levels[e]);
    end
    mean = int'((sum + 128) / 256);
    deviation = 0;
    for (int e = 0; e < EVENTS; e++) begin
      difference = int'(levels[e]) - mean;
      deviation = deviation + ((difference < 0) ? -difference : difference);
    end
    mad = int'((deviation + 128) / 256);
    reciprocal = (mad == 0) ? 0 : (longint'(1048575) / mad);
    for (int e = 0; e < EVENTS; e++) begin
      scaled = ((longint'(levels[e]) - mean) * reciprocal + 16384) >>> 15;
      scaled = scaled + 128;
      normalized[e] = (scaled < 0) ? 0 : ((scaled > 255) ? 255 : int'(scaled));
    end
    return mad;
  endfunction

  function automatic void align_chunk(int length, output int best_cost, output int best_position);
    int up;
    int diagonal;
    int own;
    int low;
    int difference;
    int cost;
    for (int i = 0; i < EVENTS; i++) begin
      up = SATURATED;
      diagonal = (i == 0) ? 0 : SATURATED;
      for (int j = 0; j < length; j++) begin
        own = (i == 0) ? 0 : dtw_column[j];
        low = (own < up) ? own : up;
        low = (diagonal < low) ? diagonal : low;
        difference = normalized[i] - int'(reference_level[j]);
        difference = (difference < 0) ? -difference : difference;
        cost = difference + low;
        cost = (cost > SATURATED) ? SATURATED : cost;
        diagonal = own;
        dtw_column[j] = cost;
        up = cost;
      end
    end
    best_cost = SATURATED;
    best_position = 0;
    for (int j = 0; j < length; j++) begin
      if (dtw_column[j] < best_cost) begin
        best_cost = dtw_column[j];
        best_position = j;
      end
    end
  endfunction

  // Result word of a chunk, with match, flat and eject as if it were not stale.
  function automatic logic [47:0] model_word(int id, int sequence_number);
    logic [47:0] word;
    int mad;
    int cost;
    int position;
    bit match;
    bit flat;
    bit eject;
    mad = normalize_chunk(id);
    align_chunk(reference_length, cost, position);
    match = cost <= chunk_threshold[id];
    flat = mad < chunk_min_mad[id];
    eject = chunk_control[id][1] && (flat ? chunk_control[id][3] : (match == chunk_control[id][2]));
    word = 48'd0;
    word[15:0] = 16'(cost);
    word[28:16] = 13'(position);
    word[37:29] = 9'(chunk_channel[id]);
    word[41] = match;
    word[42] = eject;
    word[44] = flat;
    word[47:45] = 3'(sequence_number);
    return word;
  endfunction

  // results at the port
  logic [47:0] received_words[$];
  longint received_cycles[$];
  longint received_fills[$];
  int received_count = 0;
  int expected_sequence = 0;
  int ready_mode = 0;
  longint ready_from_cycle = 0;
  bit result_waiting = 1'b0;
  logic [47:0] waiting_data = 48'd0;
  longint present_cycle = -1;

  // expected eject commands, from results with the eject flag
  logic [8:0] eject_expected_channel[$];
  longint eject_expected_presented[$];
  longint eject_expected_restart[$];
  int ejects_matched = 0;

  // case file contents
  logic [31:0] case_config [0:7];
  logic [31:0] case_reference [0:2047];
  logic [31:0] case_events [0:16383];
  logic [47:0] case_expected [0:255];
  bit case_mode = 1'b0;
  bit compare_model = 1'b1;

  function automatic void check_case_result(logic [47:0] word, int index);
    logic [47:0] mask;
    mask = exact_slot ? 48'hFFFF_FFFF_FFFF : 48'hFE3F_FFFF_FFFF;
    if (index >= int'(case_config[6])) begin
      error($sformatf("result %0d beyond the %0d that the case expects: %s", index, case_config[6],
                      describe(word)));
      return;
    end
    if (((word ^ case_expected[index]) & mask) != 48'd0) begin
      error($sformatf("result %0d: got      %s", index, describe(word)));
      $display("    expected %s", describe(case_expected[index]));
    end
  endfunction

  function automatic void check_model_result(logic [47:0] word, longint presented, int id);
    logic [47:0] expected;
    logic [47:0] mask;
    longint restart;
    bit stale_known;
    bit stale;
    bit eject_possible;
    bit eject_required;
    expected = model_word(id, expected_sequence);
    restart = chunk_restart_cycle[id];

    // stale: set by a read start before the first presentation, frozen after it
    stale_known = 1'b1;
    stale = 1'b0;
    if (restart >= 0 && restart + STALE_WINDOW < presented) begin
      stale = 1'b1;
    end else if (restart >= 0 && restart <= presented) begin
      stale_known = 1'b0;
    end
    expected[43] = stale;

    // eject: decided when the result enters the queue, which a late read start may follow
    eject_possible = expected[42];
    eject_required = expected[42] && (restart < 0 || restart > presented);
    mask = 48'hFA3F_FFFF_FFFF;
    if (!stale_known) begin
      mask[43] = 1'b0;
    end
    if (case_mode) begin
      if (((expected ^ case_expected[received_count - 1]) & mask) != 48'd0) begin
        $display("note: bench model differs from expected.hex at result %0d: %s", received_count - 1,
                 describe(expected));
      end
      return;
    end
    if (exact_slot) begin
      mask[40:38] = 3'b111;
    end
    if (((word ^ expected) & mask) != 48'd0 || (word[42] && !eject_possible)
        || (!word[42] && eject_required)) begin
      error($sformatf("result %0d: got      %s", received_count - 1, describe(word)));
      $display("    expected %s (read start at %0d, presented at %0d, eject %s)", describe(expected),
               restart, presented, eject_required ? "required" : (eject_possible ? "allowed" : "never"));
    end
  endfunction

  function automatic void take_result(logic [47:0] word, longint presented);
    int id;
    received_words.push_back(word);
    received_cycles.push_back(macro_cycle);
    received_count = received_count + 1;

    if (verbose) begin
      $display("result at %0d, presented at %0d: %s", macro_cycle, presented, describe(word));
    end

    if (word[42]) begin
      eject_expected_channel.push_back(word[37:29]);
      eject_expected_presented.push_back(presented);
      eject_expected_restart.push_back(-1);
    end

    if (case_mode) begin
      check_case_result(word, received_count - 1);
    end

    received_fills.push_back((chunks_in_flight.size() > 0) ? chunk_fill_cycle[chunks_in_flight[0]] : -1);
    if (chunks_in_flight.size() == 0) begin
      if (!case_mode) begin
        error($sformatf("result that no captured read explains: %s", describe(word)));
      end
    end else begin
      id = chunks_in_flight.pop_front();
      if (word[42]) begin
        eject_expected_restart[eject_expected_restart.size() - 1] = chunk_restart_cycle[id];
      end
      // Against a case file the bench model is cross-checked on the first result only,
      // because an alignment against the full reference is slow in simulation.
      if (compare_model && !(case_mode && received_count > 1)) begin
        check_model_result(word, presented, id);
      end
    end
    expected_sequence = (expected_sequence + 1) % 8;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || !reset_applied) begin
      if (rst_n !== 1'b1 && result_valid !== 1'b0) begin
        error("result_valid is not low during the core reset");
      end
      result_waiting = 1'b0;
      present_cycle = -1;
    end else begin
      if (result_waiting) begin
        if (result_valid !== 1'b1) begin
          error("result_valid fell before the transfer");
        end else if (result_data !== waiting_data) begin
          error($sformatf("result_data changed while waiting for ready: %s", describe(result_data)));
        end
      end
      if (result_valid === 1'b1) begin
        if (present_cycle < 0) begin
          present_cycle = macro_cycle;
        end
        if (result_ready) begin
          take_result(result_data, present_cycle);
          present_cycle = -1;
          result_waiting = 1'b0;
        end else begin
          result_waiting = 1'b1;
          waiting_data = result_data;
        end
      end else begin
        result_waiting = 1'b0;
      end
    end

    case (ready_mode)
      0: result_ready <= 1'b1;
      1: result_ready <= ($urandom_range(3) != 0);
      3: result_ready <= (macro_cycle + 1 >= ready_from_cycle);
      default: result_ready <= 1'b0;
    endcase
  end

  // ejects against the results that announce them, in order
  always @(posedge clk) begin
    logic [8:0] channel;
    longint cycle;
    while (eject_expected_channel.size() > 0 && eject_channels.size() > 0) begin
      channel = eject_channels.pop_front();
      cycle = eject_cycles.pop_front();
      if (channel !== eject_expected_channel[0]) begin
        error($sformatf("eject for channel %0d, the next result with eject is channel %0d", channel,
                        eject_expected_channel[0]));
      end else if (cycle > eject_expected_presented[0] + 4) begin
        error($sformatf("eject for channel %0d at cycle %0d, after its result at %0d", channel, cycle,
                        eject_expected_presented[0]));
      end else if (eject_expected_restart[0] >= 0 && cycle > eject_expected_restart[0] + STALE_WINDOW) begin
        error($sformatf("eject for channel %0d at cycle %0d, though a read start at %0d made it stale",
                        channel, cycle, eject_expected_restart[0]));
      end
      ejects_matched = ejects_matched + 1;
      void'(eject_expected_channel.pop_front());
      void'(eject_expected_presented.pop_front());
      void'(eject_expected_restart.pop_front());
    end
    if (eject_expected_channel.size() > 0 && macro_cycle > eject_expected_presented[0] + 12) begin
      error($sformatf("no eject for channel %0d, whose result at cycle %0d has the eject flag",
                      eject_expected_channel[0], eject_expected_presented[0]));
      void'(eject_expected_channel.pop_front());
      void'(eject_expected_presented.pop_front());
      void'(eject_expected_restart.pop_front());
    end
  end

  task automatic check_ejects_drained();
    repeat (16) @(posedge clk);
    if (eject_channels.size() > 0) begin
      error($sformatf("%0d ejects without a result that announces them, first for channel %0d at %0d",
                      eject_channels.size(), eject_channels[0], eject_cycles[0]));
    end
  endtask

  // stimulus
  logic [11:0] read_level [0:15][0:EVENTS-1];
  int read_channel [0:15];
  int noise_channel = 509;

  function automatic logic [31:0] event_word(int idle, bit read_start, int channel, int level);
    return {10'(idle), read_start, 9'(channel), 12'(level)};
  endfunction

  function automatic void push_word(int idle, bit read_start, int channel, int level);
    pending_words.push_back(event_word(idle, read_start, channel, level));
  endfunction

  function automatic int clamp_sample(int value);
    return (value < 0) ? 0 : ((value > 4095) ? 4095 : value);
  endfunction

  // A read that follows the reference backwards from its last position, each level held
  // for one to three events, scaled and offset like a pore current.
  function automatic void make_match_read(int index, int channel, int last_position, int offset,
                                          int scale);
    int position;
    int dwell;
    int e;
    read_channel[index] = channel;
    position = last_position;
    e = EVENTS - 1;
    while (e >= 0) begin
      dwell = 1 + int'($urandom_range(2));
      for (int d = 0; d < dwell && e >= 0; d++) begin
        read_level[index][e] = 12'(clamp_sample(offset + scale * (int'(reference_level[position]) - 128)
                                                + int'($urandom_range(8)) - 4));
        e = e - 1;
      end
      position = (position > 0) ? position - 1 : 0;
    end
  endfunction

  function automatic void make_random_read(int index, int channel);
    int level;
    read_channel[index] = channel;
    level = 2000;
    for (int e = 0; e < EVENTS; e++) begin
      if (e % 2 == 0 || $urandom_range(1) == 0) begin
        level = 1200 + int'($urandom_range(1600));
      end
      read_level[index][e] = 12'(level);
    end
  endfunction

  // Mostly one level with a few high spikes, so that it normalizes to about 112.
  function automatic void make_skewed_read(int index, int channel);
    read_channel[index] = channel;
    for (int e = 0; e < EVENTS; e++) begin
      read_level[index][e] = (e % 43 == 20) ? 12'd3000 : 12'(1000 + int'($urandom_range(6)));
    end
  endfunction

  function automatic void make_flat_read(int index, int channel, int level);
    read_channel[index] = channel;
    for (int e = 0; e < EVENTS; e++) begin
      read_level[index][e] = 12'(level);
    end
  endfunction

  // Events first..last of reads first_read..last_read, interleaved, with idle gaps of up to
  // max_gap cycles and stray words on a channel that never starts a read.
  function automatic void push_reads(int first_read, int last_read, int first, int last, int max_gap);
    for (int e = first; e <= last; e++) begin
      for (int r = first_read; r <= last_read; r++) begin
        push_word(int'($urandom_range(max_gap)), e == 0, read_channel[r], int'(read_level[r][e]));
        if ($urandom_range(9) == 0) begin
          push_word(0, 1'b0, noise_channel, int'($urandom_range(4095)));
        end
      end
    end
  endfunction

  task automatic wait_sent();
    while (pending_words.size() > 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_results(int count, int limit, input string what);
    longint start;
    start = macro_cycle;
    while (received_count < count && macro_cycle < start + limit) begin
      @(posedge clk);
    end
    if (received_count < count) begin
      error($sformatf("%s: %0d results after %0d cycles, expected %0d", what, received_count, limit, count));
    end
  endtask

  task automatic wait_chunks_filled(int count, int limit, input string what);
    longint start;
    start = macro_cycle;
    while (chunks_in_flight.size() < count && macro_cycle < start + limit) begin
      @(posedge clk);
    end
    if (chunks_in_flight.size() < count) begin
      error($sformatf("%s: only %0d chunks filled", what, chunks_in_flight.size()));
    end
  endtask

  task automatic expect_no_result(int cycles, input string what);
    int earlier;
    earlier = received_count;
    repeat (cycles) @(posedge clk);
    if (received_count != earlier || result_valid === 1'b1) begin
      error($sformatf("%s: a result arrived", what));
    end
  endtask

  // Cycles that one chunk needs in the chain, for waits.
  function automatic int chunk_span();
    return tile_count(reference_length) * 256 + 8 * pe_count + 6000;
  endfunction

  // A cycle inside the running window of the chunk whose result comes next, by its
  // CHUNK_CYCLES, which is read as soon as that result has arrived.
  task automatic check_inside_next_chunk(longint cycle, input string what);
    wait_results(received_count + 1, 3 * chunk_span(), what);
    check_inside_last_chunk(cycle, what);
  endtask

  task automatic check_inside_last_chunk(longint cycle, input string what);
    logic [31:0] chunk_cycles;
    longint result_cycle;
    result_cycle = received_cycles[received_cycles.size() - 1];
    register_read(ADDRESS_CHUNK_CYCLES, chunk_cycles);
    check_chunk_cycles(chunk_cycles, what);
    if (cycle < result_cycle - longint'(chunk_cycles) + 8 || cycle > result_cycle - 8) begin
      error($sformatf("%s: cycle %0d lies outside the chunk from %0d to %0d", what, cycle,
                      result_cycle - longint'(chunk_cycles), result_cycle));
    end
  endtask

  // resets
  // Both resets start high for a few cycles and then fall. A two-state simulator applies an
  // asynchronous reset only on its edge, and a register on a gated clock sees no other, so
  // the synchronized resets must first have risen.
  task automatic power_on();
    repeat (4) @(posedge cfg_clk);
    #(cfg_period * 0.3);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_applied = 1'b1;
    eject_channels.delete();
    eject_cycles.delete();
    repeat (8) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    #(cfg_period * 0.4);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    read_identity();
  endtask

  task automatic read_identity();
    logic [31:0] value;
    register_read(ADDRESS_ID, value);
    if (value[31:16] !== 16'h5255 || value[15:8] !== VERSION) begin
      error($sformatf("ID reads %h", value));
    end
    pe_count = int'(value[7:0]);
    if (pe_count < 24 || pe_count > 36 || pe_count % 4 != 0) begin
      error($sformatf("ID gives PE_COUNT %0d", pe_count));
      finish_test();
    end
    chain_length = 4 * pe_count;
  endtask

  // Asserted and released between clock edges, as an outside reset would be.
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(clk_period * 0.27);
    rst_n = 1'b0;
    core_reset_from = macro_cycle;
    core_reset_until = -1;
    core_reset_cleared = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b1;
    core_reset_until = macro_cycle + 3;
  endtask

  // Ejects of results that the reset threw away, and none while it was asserted.
  function automatic void forget_ejects_before_reset();
    while (eject_channels.size() > 0 && eject_cycles[0] <= core_reset_until) begin
      if (eject_cycles[0] > core_reset_from + 1) begin
        error($sformatf("eject for channel %0d at cycle %0d, during the core reset", eject_channels[0],
                        eject_cycles[0]));
      end
      void'(eject_channels.pop_front());
      void'(eject_cycles.pop_front());
    end
    eject_expected_channel.delete();
    eject_expected_presented.delete();
    eject_expected_restart.delete();
  endfunction

  // CHUNK_CYCLES, read after a result
  longint chunk_cycles_max = 0;

  function automatic int expected_chunk_cycles();
    return 256 * tile_count(reference_length) + 4 * pe_count + 8;
  endfunction

  function automatic void check_chunk_cycles(logic [31:0] value, input string what);
    if (value !== 32'(expected_chunk_cycles())) begin
      error($sformatf("%s: CHUNK_CYCLES %0d, expected %0d for %0d tiles", what, value, expected_chunk_cycles(),
                      tile_count(reference_length)));
    end
  endfunction

  task automatic measure_chunk_cycles();
    logic [31:0] value;
    register_read(ADDRESS_CHUNK_CYCLES, value);
    if (int'(value) < tile_count(reference_length) * 256) begin
      error($sformatf("CHUNK_CYCLES %0d is shorter than %0d tiles of 256 events", value,
                      tile_count(reference_length)));
    end
    check_chunk_cycles(value, "after a result");
    if (longint'(value) > chunk_cycles_max) begin
      chunk_cycles_max = longint'(value);
    end
  endtask

  // case files
  task automatic run_case(input string name, bit measure);
    string directory;
    int length;
    int words;
    int results;
    int tiles;
    int position;
    logic [31:0] value;
    longint first_result;
    directory = {case_root, "/", name, "/"};
    $readmemh({directory, "config.hex"}, case_config);
    $readmemh({directory, "reference.hex"}, case_reference);
    $readmemh({directory, "events.hex"}, case_events);
    $readmemh({directory, "expected.hex"}, case_expected);
    case_mode = 1'b1;
    length = int'(case_config[0]);
    words = int'(case_config[5]);
    results = int'(case_config[6]);
    if (int'(case_config[7]) != pe_count) begin
      error($sformatf("case %s was made for PE_COUNT %0d, the design has %0d", name, case_config[7], pe_count));
      finish_test();
    end
    $display("case %s: REF_LENGTH %0d, %0d event words, %0d results", name, length, words, results);

    // reference by position, from the bank image
    reference_length = length;
    tiles = tile_count(length);
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < tiles * pe_count / 4; word++) begin
        for (int b = 0; b < 4; b++) begin
          position = reference_position(length, word / (pe_count / 4), bank, 4 * (word % (pe_count / 4)) + b);
          if (position >= 0) begin
            reference_level[position] = case_reference[bank * 512 + word][8*b +: 8];
          end
        end
      end
    end

    register_write(ADDRESS_REF_LENGTH, case_config[0]);
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < tiles * pe_count / 4; word++) begin
        register_write(ADDRESS_REFERENCE + 16'(bank * 512 + word), case_reference[bank * 512 + word]);
      end
    end
    register_write(ADDRESS_TIMEOUT, case_config[4]);
    configure(int'(case_config[1]), int'(case_config[2]), case_config[3]);

    for (int index = 0; index < words; index++) begin
      pending_words.push_back(case_events[index]);
    end

    // results, and the chunk time after each
    first_result = -1;
    while (received_count < results) begin
      wait_results(received_count + 1, 3 * chunk_span(), {"case ", name});
      if (received_count == 0) begin
        finish_test();
      end
      if (first_result < 0) begin
        first_result = received_cycles[0];
      end
      if (measure) begin
        measure_chunk_cycles();
      end
    end
    expect_no_result((expected_chunk_cycles() + 200 < 2000) ? expected_chunk_cycles() + 200 : 2000,
                     {"case ", name, ", after the last result"});
    check_ejects_drained();

    if (measure) begin
      if (results > 1) begin
        $display("throughput: %0d results in %0d cycles after the first, %.0f cycles a result, about %.0f decisions a second",
                 results - 1, received_cycles[results - 1] - first_result,
                 real'(received_cycles[results - 1] - first_result) / (results - 1),
                 (results - 1) * 1.0e9 / (real'(received_cycles[results - 1] - first_result) * clk_period));
      end
    end
  endtask

  // tests
  localparam int DIRECTED_LENGTH = 148;

  // normalizer time of one chunk, with margin
  localparam int NORMALIZE_CYCLES = 4800;

  // Cycles from a chunk's fill to its first event in the chain while the engine waits for
  // work, and its CHUNK_CYCLES, learned from the first result of a run.
  longint start_delay = 0;
  longint chunk_cycles_seen = 0;

  task automatic learn_chunk_timing();
    logic [31:0] value;
    register_read(ADDRESS_CHUNK_CYCLES, value);
    check_chunk_cycles(value, "first chunk");
    chunk_cycles_seen = longint'(value);
    start_delay = received_cycles[received_cycles.size() - 1] - chunk_cycles_seen
                  - received_fills[received_fills.size() - 1];
    if (verbose) begin
      $display("chunk timing: %0d cycles from fill to start, %0d cycles a chunk", start_delay,
               chunk_cycles_seen);
    end
  endtask

  task automatic wait_running(longint fill);
    while (macro_cycle < fill + start_delay + chunk_cycles_seen / 2) begin
      @(posedge clk);
    end
  endtask

  // Just inside the chunk's running window, for a series of accesses that must all land in it
  task automatic wait_started(longint fill);
    while (macro_cycle < fill + start_delay + 16) begin
      @(posedge clk);
    end
  endtask

  function automatic longint newest_fill();
    return chunk_fill_cycle[chunks_in_flight[chunks_in_flight.size() - 1]];
  endfunction

  task automatic test_workload();
    int tiles;
    watchdog_cycles = hang_budget(300000);
    power_on();
    expect_reset_values("after power-on");
    run_case("workload", 1'b1);

    // matches in the last tile of the full reference, checked by the bench model
    case_mode = 1'b0;
    tiles = tile_count(reference_length);
    make_match_read(0, 300, reference_length - 1, 2000, 6);
    make_match_read(1, 301, (tiles - 1) * chain_length + 3, 1900, 7);
    push_reads(0, 1, 0, EVENTS - 1, 2);
    for (int r = 0; r < 2; r++) begin
      wait_results(received_count + 1, 3 * chunk_span(), "matches in the last tile");
      measure_chunk_cycles();
    end
    check_ejects_drained();
    $display("FIGURE chunk_cycles %0d", chunk_cycles_max);
    set_control(32'h0);
    expect_status(STATUS_IDLE, STATUS_IDLE, "after the run bit is cleared");
  endtask

  task automatic test_case();
    watchdog_cycles = hang_budget(220000);
    ready_mode = 1;
    power_on();
    run_case(case_name, 1'b0);
  endtask

  task automatic raise_request(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  task automatic complete_request(input string what);
    int waited;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < access_limit) begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end
    if (cfg_ack !== 1'b1) begin
      error({what, ": the request is never acknowledged"});
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < access_limit) begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end
  endtask

  task automatic test_core_reset();
    int first;
    logic [31:0] value;
    watchdog_cycles = hang_budget(120000);
    power_on();
    register_write(ADDRESS_STATUS, STATUS_CORE_RESET);
    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "after clearing core_reset");
    make_reference(DIRECTED_LENGTH);
    load_reference(DIRECTED_LENGTH);
    configure(5000, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE);
    make_match_read(0, 4, 74, 1800, 6);
    push_reads(0, 0, 0, EVENTS - 1, 2);
    wait_results(1, 3 * chunk_span(), "first chunk");
    learn_chunk_timing();

    // one chunk in the chain, one behind it, one read capturing
    make_match_read(1, 5, 145, 1900, 6);
    make_match_read(2, 7, 49, 2100, 7);
    make_random_read(3, 6);
    push_reads(1, 2, 0, EVENTS - 1, 1);
    push_reads(3, 3, 0, 99, 1);
    wait_chunks_filled(2, 4000, "before the first core reset");
    wait_running(chunk_fill_cycle[chunks_in_flight[0]]);
    push_reads(3, 3, 100, EVENTS - 1, 12);
    wait_cycles(100);
    core_reset_pulse(40);

    // first cycle after the reset
    expect_status(STATUS_IDLE | STATUS_CORE_RESET, 32'hFFFF_FFFF, "first access after the core reset");
    expect_reset_values("after the core reset");
    forget_ejects_before_reset();
    wait_sent();
    expect_status(32'h0, 32'h0000_FF00, "words of a read cut by the core reset");
    expect_no_result(int'(chunk_cycles_seen) + 300, "chunks of before the core reset");

    // The banks keep the reference. The length is a register, so it is written again.
    register_write(ADDRESS_REF_LENGTH, 32'(DIRECTED_LENGTH));
    configure(5000, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE);
    make_match_read(4, 8, 111, 1900, 6);
    make_random_read(5, 9);
    push_reads(4, 5, 0, EVENTS - 1, 2);
    first = received_count;
    wait_results(first + 2, 4 * chunk_span(), "chunks after the core reset");
    register_read(ADDRESS_CHUNK_CYCLES, value);
    check_chunk_cycles(value, "after the core reset");
    if (received_words[first][47:45] !== 3'd0) begin
      error("the first result after the core reset does not have sequence number 0");
    end

    // a request held across a second reset, with a result waiting for ready and a chunk behind it
    ready_mode = 2;
    make_match_read(6, 10, 128, 2000, 6);
    make_random_read(8, 12);
    push_reads(6, 6, 0, EVENTS - 1, 2);
    while (result_valid !== 1'b1) begin
      @(posedge clk);
    end
    push_reads(8, 8, 0, EVENTS - 1, 1);
    wait_chunks_filled(2, 4000, "before the second core reset");
    wait_cycles(200);
    raise_request(1'b1, ADDRESS_STATUS, STATUS_CORE_RESET);
    #(cfg_period * 0.2);
    fork
      core_reset_pulse(60);
      begin
        wait (rst_n === 1'b0);
        while (rst_n !== 1'b1) begin
          @(posedge cfg_clk);
          if (cfg_ack !== 1'b0) begin
            error("cfg_ack during the core reset");
          end
        end
      end
    join
    complete_request("request held across the core reset");
    forget_ejects_before_reset();
    ready_mode = 0;

    // the held write has cleared the flag that the reset set
    expect_status(STATUS_IDLE, 32'hFFFF_FFFF, "after the request held across the core reset");
    expect_no_result(int'(chunk_cycles_seen) + 300, "chunk of before the second core reset");
    register_write(ADDRESS_REF_LENGTH, 32'(DIRECTED_LENGTH));
    configure(5000, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE);
    make_match_read(7, 11, 29, 1700, 8);
    push_reads(7, 7, 0, EVENTS - 1, 2);
    first = received_count;
    wait_results(first + 1, 3 * chunk_span(), "chunk after the second core reset");
    if (received_words[first][47:45] !== 3'd0) begin
      error("the first result after the second core reset does not have sequence number 0");
    end
    check_ejects_drained();
  endtask

  task automatic test_cfg_reset();
    int earlier;
    watchdog_cycles = hang_budget(100000);
    power_on();
    register_write(ADDRESS_STATUS, STATUS_CORE_RESET);
    make_reference(DIRECTED_LENGTH);
    load_reference(DIRECTED_LENGTH);
    configure(3000, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE | CONTROL_EJECT_ON_MATCH);
    for (int r = 0; r < 4; r++) begin
      if (r % 2 == 0) begin
        make_match_read(r, 100 + r, 49 + 48 * r, 1900 + 50 * r, 6);
      end else begin
        make_random_read(r, 100 + r);
      end
    end
    push_reads(0, 3, 0, EVENTS - 1, 2);
    wait_results(1, 3 * chunk_span(), "first result");

    // a write held across a long configuration reset, with results arriving meanwhile
    raise_request(1'b1, ADDRESS_TIMEOUT, 32'h0123);
    @(posedge cfg_clk);
    #(cfg_period * 0.35);
    cfg_rst_n = 1'b0;
    earlier = received_count;
    for (int cycle = 0; cycle < 1500; cycle++) begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b0 || !read_word_kept()) begin
        error($sformatf("cfg_ack %b, cfg_rdata %h during the configuration reset (%s)",
                        cfg_ack, cfg_rdata, read_word_text()));
      end
    end
    if (received_count == earlier) begin
      error("no result during the configuration reset");
    end
    #(cfg_period * 0.45);
    cfg_rst_n = 1'b1;
    complete_request("write held across the configuration reset");
    expect_register(ADDRESS_TIMEOUT, 32'h0123, "write held across the configuration reset");

    // short reset, then an access in the first cfg_clk cycle after it
    @(posedge cfg_clk);
    #(cfg_period * 0.3);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(cfg_period * 0.5);
    cfg_rst_n = 1'b1;
    if (cfg_ack !== 1'b0 || !read_word_kept()) begin
      error($sformatf("cfg_ack %b, cfg_rdata %h after the configuration reset (%s)",
                      cfg_ack, cfg_rdata, read_word_text()));
    end
    expect_register(ADDRESS_THRESHOLD, 32'd3000, "first access after the configuration reset");

    // reset in the acknowledge phase, with the request already dropped
    raise_request(1'b0, ADDRESS_THRESHOLD, 32'd0);
    while (cfg_ack !== 1'b1) begin
      @(posedge cfg_clk);
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    #(cfg_period * 0.5);
    cfg_rst_n = 1'b1;
    repeat (20) begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b0) begin
        error("cfg_ack after a configuration reset that left no request");
      end
    end
    expect_register(ADDRESS_CONTROL, CONTROL_RUN | CONTROL_EJECT_ENABLE | CONTROL_EJECT_ON_MATCH,
                    "CONTROL after the configuration reset");
    expect_status(32'h0, STATUS_IDLE | STATUS_CORE_RESET | STATUS_REF_ERROR, "after the configuration reset");

    // unlisted addresses and the write-only reference
    register_write(16'h0009, 32'hFFFF_FFFF);
    expect_register(16'h0009, 32'h0, "unlisted address 0x0009");
    register_write(16'h07FF, 32'hFFFF_FFFF);
    expect_register(16'h07FF, 32'h0, "unlisted address 0x07FF");
    register_write(16'h1000, 32'hFFFF_FFFF);
    expect_register(16'h1000, 32'h0, "unlisted address 0x1000");
    expect_register(ADDRESS_REFERENCE + 16'd5, 32'h0, "reference read");
    expect_register(ADDRESS_THRESHOLD, 32'd3000, "THRESHOLD after writes to unlisted addresses");
    register_write(ADDRESS_MIN_MAD, 32'd1);
    if (cfg_rdata !== 32'd3000) begin
      error($sformatf("cfg_rdata %h after a write, expected the last read data", cfg_rdata));
    end

    // traffic goes on
    make_match_read(4, 104, 145, 2000, 7);
    make_random_read(5, 105);
    push_reads(4, 5, 0, EVENTS - 1, 2);
    wait_results(6, 6 * chunk_span(), "results after the configuration resets");
    check_ejects_drained();
  endtask

  // Configuration reset during the settle of a reference write
  // The core takes a request at the third rising clk edge after the cfg_clk edge that
  // samples it (two synchronizer flops, then its own register). Its acknowledge level
  // comes back through two flops, the front end then drops its request, and cfg_ack
  // rises one cfg_clk edge later.
  task automatic wait_access_edge(realtime sampled);
    int edges;
    edges = 0;
    while (edges < 3) begin
      @(posedge clk);
      if ($realtime > sampled) begin
        edges = edges + 1;
      end
    end
  endtask

  task automatic wait_acknowledge_edge(realtime raised);
    do begin
      @(posedge cfg_clk);
    end while ($realtime <= raised);
    repeat (3) @(posedge cfg_clk);
  endtask

  // Picoseconds from the last rising clk edge to a time, within one clk cycle. Phases are
  // judged in whole picoseconds, the simulator's step, so that a prediction and the edge
  // itself agree.
  function automatic longint phase_ps(realtime moment);
    longint period_ps;
    period_ps = longint'(clk_period * 1000.0);
    return longint'((moment - clk_rise_time) * 1000.0) % period_ps;
  endfunction

  // Waits for a falling cfg_clk edge after which the next rising edge, which samples a
  // request raised now, falls in quarter bin of a clk cycle, at least 20 ps inside it. The
  // search ends once the drift of the two clocks has swept one clk cycle, and is skipped
  // where that would take over 64 cfg_clk cycles, as in a whole ratio of the periods. The
  // next low phase is then stretched to put that edge in the middle of the bin.
  task automatic wait_sampling_bin(int bin);
    longint period_ps;
    longint drift_ps;
    longint offset_ps;
    longint stretch_ps;
    longint inside_ps;
    int tries;
    int sweep;
    period_ps = longint'(clk_period * 1000.0);
    drift_ps = longint'(cfg_period * 1000.0) % period_ps;
    drift_ps = (drift_ps < period_ps - drift_ps) ? drift_ps : period_ps - drift_ps;
    sweep = (drift_ps == 0) ? 1 : int'(period_ps / drift_ps) + 2;
    sweep = (sweep <= 64) ? sweep : 1;
    tries = 0;
    do begin
      @(negedge cfg_clk);
      offset_ps = phase_ps($realtime + cfg_period / 2.0);
      inside_ps = (4 * offset_ps) % period_ps;
      tries = tries + 1;
    end while ((int'(4 * offset_ps / period_ps) != bin || inside_ps < 80 || inside_ps > period_ps - 80)
               && tries < sweep);
    if (int'(4 * offset_ps / period_ps) != bin || inside_ps < 80 || inside_ps > period_ps - 80) begin
      stretch_ps = ((2 * bin + 1) * period_ps / 8 - offset_ps + period_ps) % period_ps;
      cfg_rise_at = $realtime + cfg_period / 2.0 + real'(stretch_ps) / 1000.0;
    end
  endtask

  // Called at the sampling edge
  function automatic void check_sampling_bin(int bin, input string what);
    longint offset_ps;
    offset_ps = phase_ps($realtime);
    if (int'(4 * offset_ps / longint'(clk_period * 1000.0)) != bin) begin
      error($sformatf("%s: request sampled %0d ps after a clk edge, outside quarter bin %0d", what, offset_ps, bin));
    end
  endfunction

  task automatic check_acknowledge_edge(bit write, logic [15:0] address, logic [31:0] data, int settle, int bin,
                                        input string what);
    realtime sampled;
    realtime expected;
    wait_sampling_bin(bin);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    @(posedge cfg_clk);
    sampled = $realtime;
    check_sampling_bin(bin, what);
    wait_access_edge(sampled);
    repeat (settle) @(posedge clk);
    wait_acknowledge_edge($realtime);
    expected = $realtime;
    complete_request(what);
    if (ack_rise_time != expected) begin
      error($sformatf("%s: cfg_ack rises at %0.3f ns, expected at %0.3f ns for a settle of %0d cycles", what,
                      ack_rise_time, expected, settle));
    end
  endtask

  // Words that interrupted writes rewrite, in the span of the read that judges them,
  // with their levels before and after
  localparam int TRIAL_WORDS = 4;
  localparam int OUTCOMES = 1 << TRIAL_WORDS;
  int trial_position [0:TRIAL_WORDS-1];
  logic [7:0] trial_old [0:TRIAL_WORDS-1][0:3];
  logic [7:0] trial_new [0:TRIAL_WORDS-1][0:3];
  logic [15:0] trial_address [0:TRIAL_WORDS-1];
  logic [31:0] trial_data [0:TRIAL_WORDS-1];

  function automatic logic [15:0] position_address(int position);
    return ADDRESS_REFERENCE + 16'((position / pe_count) * 512 + (position % pe_count) / 4);
  endfunction

  // Bit t of performed set means that the write of word t reached its bank.
  function automatic void set_trial_levels(int performed);
    for (int t = 0; t < TRIAL_WORDS; t++) begin
      for (int b = 0; b < 4; b++) begin
        reference_level[trial_position[t] + b] = performed[t] ? trial_new[t][b] : trial_old[t][b];
      end
    end
  endfunction

  // Picks the words and their new levels, and makes read 0 follow the new reference back
  // from last. Retried until every outcome aligns read 0 differently, so that its result
  // tells which writes were performed.
  function automatic bit plan_trial_words(int last, int channel);
    int cost [0:OUTCOMES-1];
    int position [0:OUTCOMES-1];
    int lowest;
    int delta;
    bit taken;
    bit distinct;
    // above bank 0, whose words the port trials rewrite
    lowest = (last - 100 > pe_count) ? last - 100 : pe_count;
    for (int attempt = 0; attempt < 24; attempt++) begin
      for (int t = 0; t < TRIAL_WORDS; t++) begin
        do begin
          trial_position[t] = 4 * ((lowest + int'($urandom_range(last - 4 - lowest))) / 4);
          taken = 1'b0;
          for (int u = 0; u < t; u++) begin
            taken = taken || (trial_position[u] == trial_position[t]);
          end
        end while (taken);
        for (int b = 0; b < 4; b++) begin
          trial_old[t][b] = reference_level[trial_position[t] + b];
          delta = 48 + int'($urandom_range(48));
          trial_new[t][b] = (trial_old[t][b] >= 8'd128) ? trial_old[t][b] - 8'(delta) : trial_old[t][b] + 8'(delta);
        end
      end

      set_trial_levels(OUTCOMES - 1);
      for (int t = 0; t < TRIAL_WORDS; t++) begin
        trial_address[t] = position_address(trial_position[t]);
        trial_data[t] = bank_word(reference_length, trial_position[t] / pe_count, (trial_position[t] % pe_count) / 4);
      end
      make_match_read(0, channel, last, 2000, 6);
      void'(normalize_levels(read_level[0]));
      for (int performed = 0; performed < OUTCOMES; performed++) begin
        set_trial_levels(performed);
        align_chunk(reference_length, cost[performed], position[performed]);
      end
      set_trial_levels(0);

      distinct = 1'b1;
      for (int h = 0; h < OUTCOMES; h++) begin
        for (int g = 0; g < h; g++) begin
          distinct = distinct && (cost[g] != cost[h] || position[g] != position[h]);
        end
      end
      if (distinct) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Noise words on a channel that never starts a read, so that event words keep arriving
  // through every reset.
  task automatic keep_traffic();
    if (pending_words.size() < 64) begin
      for (int w = 0; w < 64; w++) begin
        push_word(int'($urandom_range(3)), 1'b0, noise_channel, int'($urandom_range(4095)));
      end
    end
  endtask

  // registers for the first read after a reset
  localparam logic [15:0] first_read_address [0:3] = '{ADDRESS_ID, ADDRESS_REF_LENGTH, ADDRESS_THRESHOLD,
                                                        ADDRESS_MIN_MAD};

  function automatic logic [31:0] register_model(logic [15:0] address);
    case (address)
      ADDRESS_ID:         return {16'h5255, VERSION, 8'(pe_count)};
      ADDRESS_REF_LENGTH: return 32'(reference_length);
      ADDRESS_THRESHOLD:  return 32'(config_threshold);
      default:            return 32'(config_min_mad);
    endcase
  endfunction

  int trial_count = 0;

  // A reference write that a configuration reset interrupts in clk cycle k of its settle.
  // The host gives the write up. Its next access is raised in the first cfg_clk cycle after
  // the reset, as a read (variant 0) or a write (1 and 3), or after a quiet spell (2).
  // The write is raised so that the cfg_clk edge that samples it falls in quarter bin of a
  // clk cycle, which sets how soon the request reaches the core.
  task automatic settle_reset_trial(int k, int variant, int bin, logic [15:0] address, logic [31:0] data);
    logic [15:0] read_address;
    logic [31:0] read_expected;
    realtime sampled;
    realtime asserted;
    logic [31:0] value;
    logic [31:0] timeout_value;
    string what;
    what = $sformatf("settle cycle %0d, variant %0d, phase %0d", k, variant, bin);
    trial_count = trial_count + 1;
    keep_traffic();

    // A read that the core does not perform would return the data of the read before, so
    // the first read after the reset goes to a register that holds other data.
    for (int r = 0; r < 4; r++) begin
      read_address = first_read_address[(bin + r) % 4];
      read_expected = register_model(read_address);
      if (read_expected !== cfg_rdata) begin
        break;
      end
    end

    wait_sampling_bin(bin);
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    @(posedge cfg_clk);
    sampled = $realtime;
    check_sampling_bin(bin, what);
    wait_access_edge(sampled);
    repeat (k - 1) @(posedge clk);
    #(clk_period * ((variant == 1) ? 0.5 : ((variant == 2) ? 0.9 : 0.1)));
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    asserted = $realtime;

    // A reset from the host ends on a falling cfg_clk edge two cycles on (variant 1). One
    // from a reset source on another clock may last only 20 ns and end at any time.
    if (variant == 1) begin
      do begin
        @(negedge cfg_clk);
      end while ($realtime < asserted + 20.0);
      repeat (2) @(negedge cfg_clk);
    end else begin
      #(20.0);
    end
    cfg_rst_n = 1'b1;
    if (cfg_ack !== 1'b0 || !read_word_kept()) begin
      error($sformatf("%s: cfg_ack %b, cfg_rdata %h as the reset ends (%s)", what,
                      cfg_ack, cfg_rdata, read_word_text()));
    end

    // the first cycle after the reset ends at the third rising edge
    repeat (2) @(posedge cfg_clk);
    case (variant)
      0: begin
        register_read(read_address, value);
        if (value !== read_expected) begin
          error($sformatf("%s: first access, a read of %h, gives %h, expected %h", what, read_address, value,
                          read_expected));
        end
      end
      2: begin
        repeat (16) @(posedge cfg_clk);
        expect_register(ADDRESS_THRESHOLD, 32'(config_threshold), {what, ", access after a quiet spell"});
      end
      default: begin
        timeout_value = 32'h0180 + 32'(trial_count);
        register_write(ADDRESS_TIMEOUT, timeout_value);
        expect_register(ADDRESS_TIMEOUT, timeout_value, {what, ", first access a TIMEOUT write"});
      end
    endcase
  endtask

  // A trial whose write gives a word of bank 0 its own levels, so that only the port is judged.
  task automatic settle_reset_port_trial(int k, int variant, int bin);
    int word;
    word = (k + 4 * variant + bin) % (pe_count / 4);
    settle_reset_trial(k, variant, bin, position_address(4 * word), bank_word(chain_length, 0, word));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    value = 32'h0;
    repeat (20) begin
      register_read(ADDRESS_STATUS, value);
      if (value[0]) begin
        break;
      end
    end
    if (!value[0]) begin
      error({what, ": STATUS.idle does not rise"});
    end
  endtask

  // The result must agree with one outcome of the judged writes, each performed or not.
  function automatic void judge_settle_result(int k, int index, int sequence_number, int id);
    logic [47:0] word;
    logic [47:0] expected;
    word = received_words[index];
    for (int performed = OUTCOMES - 1; performed >= 0; performed--) begin
      set_trial_levels(performed);
      expected = model_word(id, sequence_number);
      if (((word ^ expected) & 48'hFE3F_FFFF_FFFF) == 48'd0) begin
        for (int t = 0; t < TRIAL_WORDS; t++) begin
          if (performed[t]) begin
            $display("settle cycle %0d, variant %0d: interrupted write performed", k + t / 2, t % 2);
          end else begin
            $display("settle cycle %0d, variant %0d: interrupted write not performed", k + t / 2, t % 2);
          end
        end
        return;
      end
    end

    set_trial_levels(OUTCOMES - 1);
    error($sformatf("settle cycles %0d and %0d: the result fits no outcome of the interrupted writes: %s", k, k + 1,
                    describe(word)));
    $display("    if all were performed %s", describe(model_word(id, sequence_number)));
  endfunction

  // acknowledge edges of plain and reference accesses at several phases
  task automatic check_acknowledge_edges();
    for (int j = 0; j < 4; j++) begin
      repeat (j) @(posedge cfg_clk);
      check_acknowledge_edge(1'b0, ADDRESS_ID, 32'd0, 0, j, "ID read");
      repeat (j) @(posedge cfg_clk);
      check_acknowledge_edge(1'b1, ADDRESS_REFERENCE + 16'(j), bank_word(chain_length, 0, j), 12, j,
                             "reference write");
    end
  endtask

  // Settle cycles k and k + 1 each take the short-pulse trials at all four phases and one
  // long-pulse and one quiet trial. The first read-first and the long-pulse trial write the
  // judged words.
  task automatic test_cfg_reset_settle();
    int last;
    int first;
    int id;
    int base;
    watchdog_cycles = macro_cycle + hang_budget(60000);
    compare_model = 1'b0;
    power_on();
    base = received_count;
    register_write(ADDRESS_STATUS, STATUS_CORE_RESET);
    make_reference(chain_length);
    load_reference(chain_length);
    configure(3000, 7, CONTROL_EJECT_ENABLE | CONTROL_EJECT_ON_MATCH);

    check_acknowledge_edges();

    one_acknowledge = 1'b1;
    for (int k = 1; k <= 12; k = k + 2) begin
      last = chain_length - 1 - int'($urandom_range(7));
      if (!plan_trial_words(last, 200 + k)) begin
        error($sformatf("settle cycles %0d and %0d: no words whose outcomes the result can tell apart", k, k + 1));
        continue;
      end
      push_reads(0, 0, 0, EVENTS - 1, 5);
      first = received_count;
      for (int cycle = k; cycle <= k + 1; cycle++) begin
        settle_reset_trial(cycle, 0, 0, trial_address[2 * (cycle - k)], trial_data[2 * (cycle - k)]);
        for (int bin = 1; bin < 4; bin++) begin
          settle_reset_port_trial(cycle, 0, bin);
        end
        settle_reset_trial(cycle, 1, cycle % 4, trial_address[2 * (cycle - k) + 1], trial_data[2 * (cycle - k) + 1]);
        settle_reset_port_trial(cycle, 2, (cycle + 1) % 4);
        for (int bin = 0; bin < 4; bin++) begin
          settle_reset_port_trial(cycle, 3, bin);
        end
      end
      expect_status(STATUS_IDLE, STATUS_IDLE | STATUS_CORE_RESET | STATUS_REF_ERROR, "after the interrupted writes");

      // align the read against the reference that the writes left
      wait_chunks_filled(1, 4000, "read around the resets");
      id = chunks_in_flight[0];
      set_control(CONTROL_RUN | CONTROL_EJECT_ENABLE | CONTROL_EJECT_ON_MATCH);
      wait_results(first + 1, 3 * chunk_span(), "read around the resets");
      set_control(CONTROL_EJECT_ENABLE | CONTROL_EJECT_ON_MATCH);
      wait_idle("after the read around the resets");
      if (received_count > first) begin
        judge_settle_result(k, first, (first - base) % 8, id);
      end
    end
    one_acknowledge = 1'b0;
    compare_model = 1'b1;
    check_ejects_drained();
  endtask

  // Second clock ratio
  // With cfg_clk at 60 ns the access after the reset meets the settle at other phases than
  // at 50 ns, and an acknowledge raised for the dropped write then shows with no request at
  // all. Only the port is judged here, since the interrupted write lands on the core side,
  // where the ratio changes nothing.
  localparam real SECOND_CFG_PERIOD = 60.0;

  // The new period starts at a falling edge, so no phase is shorter than either half period.
  task automatic set_cfg_period(real period);
    @(negedge cfg_clk);
    cfg_period = period;
    repeat (2) @(posedge cfg_clk);
  endtask

  task automatic test_cfg_reset_settle_port();
    watchdog_cycles = macro_cycle + hang_budget(40000);
    power_on();
    $display("settle sweep at cfg_clk %0.1f ns, clk %0.2f ns", cfg_period, clk_period);
    register_write(ADDRESS_STATUS, STATUS_CORE_RESET);
    make_reference(chain_length);
    reference_length = chain_length;
    register_write(ADDRESS_REF_LENGTH, 32'(chain_length));
    configure(3000, 7, CONTROL_EJECT_ENABLE | CONTROL_EJECT_ON_MATCH);
    check_acknowledge_edges();

    one_acknowledge = 1'b1;
    for (int cycle = 1; cycle <= 12; cycle++) begin
      for (int bin = 0; bin < 4; bin++) begin
        settle_reset_port_trial(cycle, 0, bin);
      end
      settle_reset_port_trial(cycle, 1, cycle % 4);
      settle_reset_port_trial(cycle, 2, (cycle + 1) % 4);
      for (int bin = 0; bin < 4; bin++) begin
        settle_reset_port_trial(cycle, 3, bin);
      end
    end
    one_acknowledge = 1'b0;
    expect_status(STATUS_IDLE, STATUS_IDLE | STATUS_REF_ERROR, "after the interrupted writes at the second ratio");
  endtask

  // Register port around a reset of one domain
  // The host keeps a stream of accesses going and raises each one at the first falling
  // cfg_clk edge after it has sampled cfg_ack low. In each sweep point one reset pulse
  // starts at a swept time after the raise of the point's first access.
  localparam int PORT_REGISTERS = 5;
  localparam int PORT_ID = 0;
  localparam int PORT_TIMEOUT = 1;
  localparam int PORT_MIN_MAD = 2;
  localparam int PORT_THRESHOLD = 3;
  localparam int PORT_STATUS = 4;
  localparam logic [31:0] PORT_TIMEOUT_VALUE = 32'h77;
  localparam logic [31:0] PORT_MIN_MAD_VALUE = 32'h555;

  // A write of THRESHOLD (-1) among reads, never two reads of one register in a row, so
  // that the data of the read before can't pass for the right value.
  localparam int PORT_STREAM_LENGTH = 7;
  localparam int port_stream [0:PORT_STREAM_LENGTH-1] = '{-1, PORT_ID, PORT_THRESHOLD, PORT_TIMEOUT, PORT_STATUS,
                                                           PORT_MIN_MAD, PORT_THRESHOLD};

  // The reset is swept over 12 cfg_clk cycles from the raise of an access, through its
  // acknowledge and into the next request. Steps are no divisor of any clk period.
  localparam int PORT_SPAN_CYCLES = 12;

  function automatic logic [15:0] port_address(int register);
    case (register)
      PORT_ID:        return ADDRESS_ID;
      PORT_TIMEOUT:   return ADDRESS_TIMEOUT;
      PORT_MIN_MAD:   return ADDRESS_MIN_MAD;
      PORT_THRESHOLD: return ADDRESS_THRESHOLD;
      default:        return ADDRESS_STATUS;
    endcase
  endfunction

  function automatic string port_name(int register);
    case (register)
      PORT_ID:        return "ID";
      PORT_TIMEOUT:   return "TIMEOUT";
      PORT_MIN_MAD:   return "MIN_MAD";
      PORT_THRESHOLD: return "THRESHOLD";
      default:        return "STATUS";
    endcase
  endfunction

  // STATUS.core_reset is never cleared here, so STATUS reads idle and core_reset throughout.
  function automatic logic [31:0] port_reset_value(int register);
    case (register)
      PORT_ID:        return {16'h5255, VERSION, 8'(pe_count)};
      PORT_TIMEOUT:   return 32'h200;
      PORT_MIN_MAD:   return 32'h1;
      PORT_THRESHOLD: return 32'h0;
      default:        return STATUS_IDLE | STATUS_CORE_RESET;
    endcase
  endfunction

  // Values that a read may return, in three sets: for an access clear of any core reset, for
  // one that overlaps the last core reset, and what that reset leaves behind, which becomes
  // the first set once the core has settled.
  localparam int PORT_NOW = 0;
  localparam int PORT_AROUND = 1;
  localparam int PORT_AFTER = 2;
  localparam int PORT_CHOICES = 8;
  logic [31:0] port_values [0:2][0:PORT_REGISTERS-1][0:PORT_CHOICES-1];
  int port_value_count [0:2][0:PORT_REGISTERS-1];

  function automatic bit port_allows(int set, int register, logic [31:0] value);
    for (int choice = 0; choice < port_value_count[set][register]; choice++) begin
      if (port_values[set][register][choice] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void port_allow(int set, int register, logic [31:0] value);
    if (!port_allows(set, register, value) && port_value_count[set][register] < PORT_CHOICES) begin
      port_values[set][register][port_value_count[set][register]] = value;
      port_value_count[set][register] = port_value_count[set][register] + 1;
    end
  endfunction

  function automatic void port_allow_only(int set, int register, logic [31:0] value);
    port_value_count[set][register] = 0;
    port_allow(set, register, value);
  endfunction

  function automatic void port_copy(int to, int from, int register);
    port_value_count[to][register] = 0;
    for (int choice = 0; choice < port_value_count[from][register]; choice++) begin
      port_allow(to, register, port_values[from][register][choice]);
    end
  endfunction

  function automatic string port_choices(int set, int register);
    string text;
    text = "";
    for (int choice = 0; choice < port_value_count[set][register]; choice++) begin
      if (choice > 0) begin
        text = {text, " or "};
      end
      text = {text, $sformatf("%h", port_values[set][register][choice])};
    end
    return text;
  endfunction

  // last core reset of the sweep, and five clk cycles after its release
  realtime port_reset_at = -1.0;
  realtime port_settled_at = -1.0;

  // An access overlaps the core reset if it was still open at the assertion and was raised
  // before the core had settled. A write that overlaps it may or may not take effect.
  function automatic bit port_overlaps(realtime raised);
    return port_reset_at >= 0.0 && port_reset_at <= $realtime && (port_settled_at < 0.0 || raised <= port_settled_at);
  endfunction

  function automatic void port_core_reset_asserted();
    port_reset_at = $realtime;
    port_settled_at = -1.0;
    for (int register = 0; register < PORT_REGISTERS; register++) begin
      port_copy(PORT_AROUND, PORT_NOW, register);
      port_allow(PORT_AROUND, register, port_reset_value(register));
      port_allow_only(PORT_AFTER, register, port_reset_value(register));
    end
  endfunction

  function automatic void port_core_reset_settled();
    port_settled_at = $realtime;
    for (int register = 0; register < PORT_REGISTERS; register++) begin
      port_copy(PORT_NOW, PORT_AFTER, register);
    end
  endfunction

  // data of the read before, to name a read that returns it
  int port_previous_register = -1;
  logic [31:0] port_previous_value = 32'd0;

  function automatic string port_owner(int register, logic [31:0] value);
    if ((^value) === 1'bx) begin
      return "unknown bits";
    end
    if (value === 32'd0) begin
      return "0";
    end
    if (port_previous_register >= 0 && port_previous_register != register && value === port_previous_value) begin
      return {"the data of the read of ", port_name(port_previous_register), " before it"};
    end
    for (int other = 0; other < PORT_REGISTERS; other++) begin
      if (other != register && (port_allows(PORT_NOW, other, value) || port_allows(PORT_AROUND, other, value)
                                || value === port_reset_value(other))) begin
        return {"a value of ", port_name(other)};
      end
    end
    return "no register's value";
  endfunction

  string port_point = "";
  int port_points = 0;
  int port_accesses = 0;
  int port_cut_offs = 0;

  function automatic void port_read_done(int register, logic [31:0] value, realtime raised);
    int set;
    set = port_overlaps(raised) ? PORT_AROUND : PORT_NOW;
    if (!port_allows(set, register, value)) begin
      error($sformatf("%s: read of %s raised at %0.1f ns gives %h (%s), expected %s", port_point, port_name(register),
                      raised, value, port_owner(register, value), port_choices(set, register)));
    end else if (set == PORT_NOW) begin
      port_allow_only(PORT_NOW, register, value);
    end
    port_previous_register = register;
    port_previous_value = value;
  endfunction

  function automatic void port_write_done(int register, logic [31:0] data, realtime raised, bit acknowledged);
    if (!acknowledged) begin
      port_allow(PORT_NOW, register, data);
    end else if (port_overlaps(raised)) begin
      port_allow(PORT_AROUND, register, data);
      port_allow(PORT_AFTER, register, data);
      if (port_settled_at >= 0.0) begin
        port_allow(PORT_NOW, register, data);
      end
    end else begin
      port_allow_only(PORT_NOW, register, data);
    end
  endfunction

  // port monitor
  // The host reads the monitor's sample of each rising cfg_clk edge, so that both judge the
  // same values.
  event port_sampled;
  bit port_watch = 1'b0;
  logic port_ack = 1'b0;
  logic port_request = 1'b0;
  logic [31:0] port_rdata = 32'd0;
  bit port_answered = 1'b0;
  int port_quiet_edges = 0;
  realtime cfg_rise_time = 0.0;
  bit read_cut_off = 1'b0;
  int port_set = PORT_NOW;

  // open access of the stream
  int port_register = PORT_ID;
  realtime port_raised = 0.0;

  always @(posedge cfg_clk) begin
    read_cut_off = sample_read_word();
    if (port_watch) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        error($sformatf("%s: cfg_ack is %b", port_point, cfg_ack));
      end
      if (cfg_ack === 1'b1 && port_ack !== 1'b1) begin
        if (cfg_req !== 1'b1) begin
          error($sformatf("%s: cfg_ack rises by %0.1f ns with cfg_req low", port_point, $realtime));
        end else if (port_request !== 1'b1) begin
          error($sformatf("%s: cfg_ack is high by %0.1f ns, at the first edge that samples the request", port_point,
                          $realtime));
        end else if (port_answered) begin
          error($sformatf("%s: cfg_ack rises a second time for one request by %0.1f ns", port_point, $realtime));
        end
        port_answered = 1'b1;
      end
      if (cfg_req !== 1'b1) begin
        port_answered = 1'b0;
      end

      // word of a read whose acknowledge the reset cut off
      if (read_cut_off) begin
        port_cut_offs = port_cut_offs + 1;
        port_set = port_overlaps(port_raised) ? PORT_AROUND : PORT_NOW;
        if (!port_allows(port_set, port_register, cfg_rdata)) begin
          error($sformatf("%s: cfg_rdata %h (%s) by %0.1f ns, in a read of %s that the reset cut off, expected %s",
                          port_point, cfg_rdata, port_owner(port_register, cfg_rdata), $realtime,
                          port_name(port_register), port_choices(port_set, port_register)));
        end
      end

      // configuration reset and the two edges after it
      if (cfg_rst_n !== 1'b1 || port_quiet_edges > 0) begin
        if (cfg_ack !== 1'b0 || !read_word_kept()) begin
          error($sformatf("%s: cfg_ack %b, cfg_rdata %h at %0.1f ns, in the configuration reset (%s)",
                          port_point, cfg_ack, cfg_rdata, $realtime, read_word_text()));
        end
        port_quiet_edges = (cfg_rst_n !== 1'b1) ? 2 : port_quiet_edges - 1;
      end
    end
    port_ack = cfg_ack;
    port_request = cfg_req;
    port_rdata = cfg_rdata;
    cfg_rise_time = $realtime;
    -> port_sampled;
  end

  // reset pulse of a sweep point
  bit port_pulse_busy = 1'b0;
  bit port_pulse_core = 1'b1;
  realtime port_pulse_delay = 0.0;
  realtime port_pulse_width = 0.0;
  int port_pulse_mode = 0;

  // Waits until 1 ps after the next rising edge of a clock, or until 1 ps before it.
  task automatic port_near_edge(bit core_clock, bit ahead);
    longint now_ps;
    longint edge_ps;
    if (!ahead) begin
      if (core_clock) begin
        @(posedge clk);
      end else begin
        @(posedge cfg_clk);
      end
      #(0.001);
    end else begin
      now_ps = longint'($realtime * 1000.0);
      edge_ps = longint'((core_clock ? clk_rise_time : cfg_rise_time) * 1000.0);
      while (edge_ps <= now_ps + 1) begin
        edge_ps = edge_ps + longint'((core_clock ? clk_period : cfg_period) * 1000.0);
      end
      #(real'(edge_ps - now_ps - 1) / 1000.0);
    end
  endtask

  // Mode 0 asserts and releases the reset clear of any edge. Mode 1 asserts it 1 ps after a
  // rising edge of the reset domain's own clock, and mode 2 releases it 1 ps before one.
  // Mode 3 asserts it 1 ps before a rising edge of the other clock and releases it 1 ps after
  // one. At the periods in use every edge falls on a 10 ps grid and the pulse starts 1 ps off
  // it, so no pin changes at an edge itself, where the order of events in the simulator
  // would decide.
  task automatic port_pulse();
    #(port_pulse_delay + 0.001);
    if (port_pulse_mode == 1) begin
      port_near_edge(port_pulse_core, 1'b0);
    end else if (port_pulse_mode == 3) begin
      port_near_edge(!port_pulse_core, 1'b1);
    end
    if (port_pulse_core) begin
      rst_n = 1'b0;
      port_core_reset_asserted();
      core_reset_from = macro_cycle;
      core_reset_until = -1;
      core_reset_cleared = 1'b0;
    end else begin
      cfg_rst_n = 1'b0;
    end

    #(port_pulse_width);
    if (port_pulse_mode == 2) begin
      port_near_edge(port_pulse_core, 1'b1);
    end else if (port_pulse_mode == 3) begin
      port_near_edge(!port_pulse_core, 1'b0);
    end
    if (port_pulse_core) begin
      rst_n = 1'b1;
      core_reset_until = macro_cycle + 3;
      repeat (5) @(posedge clk);
      port_core_reset_settled();
    end else begin
      cfg_rst_n = 1'b1;
      repeat (3) @(posedge cfg_clk);
    end
    port_pulse_busy = 1'b0;
  endtask

  // One access of the stream. It ends once the host has sampled cfg_ack low after dropping
  // cfg_req, so that the next one is raised at the first legal edge. The host drops the
  // request hold cycles after it has seen cfg_ack high, and keeps it up until then.
  task automatic port_access(bit write, int register, logic [31:0] data, int hold, bit swept);
    realtime raised;
    int waited;
    bit acknowledged;
    string what;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = port_address(register);
    cfg_wdata = write ? data : 32'd0;
    cfg_req = 1'b1;
    raised = $realtime;
    port_register = register;
    port_raised = raised;
    port_accesses = port_accesses + 1;
    if (swept) begin
      port_pulse_busy = 1'b1;
      fork
        port_pulse();
      join_none
    end

    waited = 0;
    do begin
      @(port_sampled);
      waited = waited + 1;
    end while (port_ack !== 1'b1 && waited < access_limit);
    acknowledged = (port_ack === 1'b1);
    what = $sformatf("read of %s raised at %0.1f ns", port_name(register), raised);
    if (write) begin
      what = $sformatf("write of %s raised at %0.1f ns", port_name(register), raised);
    end
    if (!acknowledged) begin
      error($sformatf("%s: %s has no cfg_ack within %0d cfg_clk cycles", port_point, what, access_limit));
    end else if (!write) begin
      port_read_done(register, port_rdata, raised);
    end

    repeat (hold) @(port_sampled);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(port_sampled);
      waited = waited + 1;
    end while (port_ack !== 1'b0 && waited < access_limit);
    if (port_ack !== 1'b0) begin
      error($sformatf("%s: cfg_ack stays high after the %s", port_point, what));
    end
    if (write) begin
      port_write_done(register, data, raised, acknowledged);
    end
  endtask

  int port_threshold_count = 0;

  function automatic logic [31:0] port_next_threshold();
    port_threshold_count = port_threshold_count + 1;
    return 32'h4000 + 32'(port_threshold_count % 16'h4000);
  endfunction

  task automatic port_restore();
    port_access(1'b1, PORT_TIMEOUT, PORT_TIMEOUT_VALUE, 0, 1'b0);
    port_access(1'b1, PORT_MIN_MAD, PORT_MIN_MAD_VALUE, 0, 1'b0);
    port_access(1'b1, PORT_THRESHOLD, port_next_threshold(), 0, 1'b0);
  endtask

  int port_next = 0;

  // Pulse widths spread evenly on a logarithmic scale, in the order of a golden-ratio
  // sequence, and kept on a 10 ps grid. The configuration reset gets hold cycles of 0 to 4.
  localparam real GOLDEN_FRACTION = 0.6180339887;

  task automatic port_sweep(bit core, real step);
    realtime span;
    realtime delay;
    real shortest;
    real longest;
    real fraction;
    int hold;
    int operation;
    span = real'(PORT_SPAN_CYCLES) * cfg_period;
    shortest = core ? 3.0 : 2.0;
    longest = core ? 150.0 : 3.0 * cfg_period;
    for (int point = 0; real'(point) * step < span; point++) begin
      delay = real'(point) * step;
      fraction = real'(point) * GOLDEN_FRACTION - $floor(real'(point) * GOLDEN_FRACTION);
      port_pulse_core = core;
      port_pulse_delay = delay;
      port_pulse_width = real'(longint'(shortest * ((longest / shortest) ** fraction) * 100.0)) / 100.0;
      port_pulse_mode = point % 4;
      hold = core ? 0 : point % 5;
      port_point = $sformatf("reset point %0d (%0.2f ns after the raise, %0.2f ns wide, mode %0d, hold %0d)", point,
                             delay, port_pulse_width, port_pulse_mode, hold);
      for (int access = 0; access < 2; access++) begin
        operation = port_stream[port_next];
        port_next = (port_next + 1) % PORT_STREAM_LENGTH;
        if (operation < 0) begin
          port_access(1'b1, PORT_THRESHOLD, port_next_threshold(), hold, access == 0);
        end else begin
          port_access(1'b0, operation, 32'd0, hold, access == 0);
        end
      end
      wait (!port_pulse_busy);

      // The core reset has returned the registers to their reset values.
      if (core) begin
        port_point = $sformatf("after reset point %0d", point);
        port_restore();
      end
      port_points = port_points + 1;
    end
  endtask

  // A test chained behind cfg_reset starts again at the run's own cfg_clk period.
  task automatic port_start();
    real period;
    if (!$value$plusargs("cfg_period_ns=%f", period)) begin
      period = 50.0;
    end
    if (period != cfg_period) begin
      set_cfg_period(period);
    end
    power_on();
    for (int register = 0; register < PORT_REGISTERS; register++) begin
      port_allow_only(PORT_NOW, register, port_reset_value(register));
    end
    port_reset_at = -1.0;
    port_settled_at = -1.0;
    port_previous_register = -1;
    port_points = 0;
    port_accesses = 0;
    port_cut_offs = 0;
    port_point = "start";
    port_watch = 1'b1;
    port_restore();
  endtask

  task automatic port_end();
    port_point = "end";
    for (int register = 0; register < PORT_REGISTERS; register++) begin
      port_access(1'b0, register, 32'd0, 0, 1'b0);
    end
    port_watch = 1'b0;
    $display("%s: %0d sweep points, %0d accesses, %0d reads cut off by the reset", test_name, port_points,
             port_accesses, port_cut_offs);
  endtask

  task automatic test_port_core_reset();
    watchdog_cycles = macro_cycle + hang_budget(150000);
    port_start();
    port_sweep(1'b1, 3.1);
    port_end();
  endtask

  task automatic test_port_cfg_reset();
    watchdog_cycles = macro_cycle + hang_budget(150000);
    port_start();
    port_sweep(1'b0, 1.3);
    port_end();
  endtask

  // Chunks that each take their own CONTROL and THRESHOLD, from tests/cases/eject_flat
  localparam int DIRECTED_CHUNKS = 16;
  logic [31:0] directed_config [0:7];
  logic [31:0] directed_reference [0:2047];
  logic [11:0] directed_reads [0:DIRECTED_CHUNKS*EVENTS-1];
  logic [31:0] directed_schedule [0:DIRECTED_CHUNKS-1];
  logic [47:0] directed_expected [0:DIRECTED_CHUNKS-1];
  bit directed_started [0:DIRECTED_CHUNKS-1];

  // Slot and sequence aside: the slot depends on timing, and the bench model judges the sequence.
  localparam logic [47:0] DIRECTED_MASK = 48'h1E3F_FFFF_FFFF;

  task automatic write_directed_config(int chunk);
    config_threshold = int'(directed_schedule[chunk][15:0]);
    register_write(ADDRESS_THRESHOLD, 32'(config_threshold));
    set_control(32'(directed_schedule[chunk][19:16]));
  endtask

  task automatic push_directed_read(int chunk);
    push_reads(chunk, chunk, directed_started[chunk] ? 1 : 0, EVENTS - 1, 0);
    directed_started[chunk] = 1'b1;
  endtask

  // A read start on the chunk's channel after its fill, which is the first word of the
  // next read on that channel, or a lone word if there is none.
  function automatic void make_directed_stale(int chunk, int chunks);
    int channel;
    channel = int'(directed_schedule[chunk][29:21]);
    for (int later = chunk + 1; later < chunks; later++) begin
      if (read_channel[later] == channel && !directed_started[later]) begin
        push_reads(later, later, 0, 0, 0);
        directed_started[later] = 1'b1;
        return;
      end
    end
    push_word(0, 1'b1, channel, 2000);
  endfunction

  // The chunk's fill, and the configuration it must have sampled, on the bench's record.
  task automatic wait_directed_fill(int chunk, longint after, output longint fill);
    int id;
    longint start;
    bit found;
    start = macro_cycle;
    found = 1'b0;
    fill = -1;
    while (!found && macro_cycle < start + 4000) begin
      foreach (chunks_in_flight[index]) begin
        id = chunks_in_flight[index];
        if (!found && chunk_channel[id] == read_channel[chunk] && chunk_fill_cycle[id] >= after) begin
          found = 1'b1;
          fill = chunk_fill_cycle[id];
          chunk_threshold[id] = int'(directed_schedule[chunk][15:0]);
          chunk_min_mad[id] = config_min_mad;
          chunk_control[id] = 32'(directed_schedule[chunk][19:16]);
        end
      end
      if (!found) begin
        @(posedge clk);
      end
    end
    if (!found) begin
      error($sformatf("eject_flat chunk %0d: its read on channel %0d does not fill", chunk, read_channel[chunk]));
      finish_test();
    end
  endtask

  task automatic check_directed_result(int chunk);
    logic [47:0] word;
    int matched;
    matched = ejects_matched;
    wait_results(received_count + 1, 3 * chunk_span(), $sformatf("eject_flat chunk %0d", chunk));
    word = received_words[received_count - 1];
    if (((word ^ directed_expected[chunk]) & DIRECTED_MASK) != 48'd0) begin
      error($sformatf("eject_flat chunk %0d: got      %s", chunk, describe(word)));
      $display("    expected %s", describe(directed_expected[chunk]));
    end

    // the command goes with the eject bit, and none is sent without it
    wait_cycles(16);
    if (eject_channels.size() != 0) begin
      error($sformatf("eject_flat chunk %0d: eject for channel %0d that no result announces", chunk,
                      eject_channels[0]));
      eject_channels.delete();
      eject_cycles.delete();
    end
    if (ejects_matched != matched + int'(directed_expected[chunk][42])) begin
      error($sformatf("eject_flat chunk %0d: %0d eject commands, expected %0d", chunk, ejects_matched - matched,
                      directed_expected[chunk][42]));
    end
  endtask

  // The flat case first, which has eject_flat at 0 and so gives revision 0x01's results. Then
  // the directed chunks on the same reference, which take the other combinations of the
  // eject bits. From chunk 2 on, each chunk's configuration is written while the chunk
  // before it runs, which keeps its own.
  task automatic test_eject_flat();
    int chunks;
    longint fill;
    longint next_fill;
    longint write_start;
    longint write_end;
    logic [31:0] value;
    watchdog_cycles = hang_budget(160000);
    ready_mode = 1;
    power_on();
    expect_register(ADDRESS_ID, {16'h5255, VERSION, 8'h24}, "ID");
    run_case("flat", 1'b0);
    case_mode = 1'b0;
    exact_slot = 1'b0;
    ready_mode = 0;

    $readmemh({case_root, "/eject_flat/config.hex"}, directed_config);
    $readmemh({case_root, "/eject_flat/reference.hex"}, directed_reference);
    $readmemh({case_root, "/eject_flat/reads.hex"}, directed_reads);
    $readmemh({case_root, "/eject_flat/schedule.hex"}, directed_schedule);
    $readmemh({case_root, "/eject_flat/expected.hex"}, directed_expected);
    chunks = int'(directed_config[3]);
    if (int'(directed_config[4]) != pe_count || int'(directed_config[0]) != reference_length
        || chunks > DIRECTED_CHUNKS) begin
      error("eject_flat chunks were made for another PE_COUNT or reference length");
      finish_test();
    end
    for (int word = 0; word < 2048; word++) begin
      if (directed_reference[word] !== case_reference[word]) begin
        error($sformatf("eject_flat chunks were made for another reference, word %0d", word));
        finish_test();
      end
    end
    for (int chunk = 0; chunk < chunks; chunk++) begin
      read_channel[chunk] = int'(directed_schedule[chunk][29:21]);
      for (int e = 0; e < EVENTS; e++) begin
        read_level[chunk][e] = directed_reads[chunk * EVENTS + e];
      end
      directed_started[chunk] = 1'b0;
    end

    // CONTROL holds bits 0 to 3 and nothing above, and run at 0 lets the engine stop
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDRESS_CONTROL, 32'h0000_000E, "CONTROL after all ones but run");
    register_write(ADDRESS_CONTROL, CONTROL_EJECT_FLAT);
    expect_register(ADDRESS_CONTROL, CONTROL_EJECT_FLAT, "CONTROL with eject_flat alone");
    config_control = CONTROL_EJECT_FLAT;
    expect_status(STATUS_IDLE, STATUS_IDLE, "with eject_flat alone");
    config_min_mad = int'(directed_config[1]);
    register_write(ADDRESS_MIN_MAD, 32'(config_min_mad));
    register_write(ADDRESS_TIMEOUT, directed_config[2]);

    // chunk 0 alone, which gives the chunk timing, then chunk 1's configuration while idle
    write_directed_config(0);
    push_directed_read(0);
    wait_directed_fill(0, macro_cycle, fill);
    check_directed_result(0);
    learn_chunk_timing();
    write_directed_config(1);
    push_directed_read(1);
    wait_directed_fill(1, macro_cycle, fill);

    for (int chunk = 1; chunk < chunks; chunk++) begin
      if (directed_schedule[chunk][20]) begin
        make_directed_stale(chunk, chunks);
      end

      // The next read fills once this chunk has been taken, so that the normalizer is free.
      while (macro_cycle < fill + start_delay) begin
        @(posedge clk);
      end
      if (chunk + 1 < chunks) begin
        next_fill = macro_cycle;
        push_directed_read(chunk + 1);
      end

      // the next configuration, while this chunk runs
      wait_running(fill);
      write_start = macro_cycle;
      if (chunk + 1 < chunks) begin
        write_directed_config(chunk + 1);
        register_read(ADDRESS_CONTROL, value);
        if (value !== 32'(directed_schedule[chunk + 1][19:16])) begin
          error($sformatf("eject_flat chunk %0d: CONTROL reads %h after writing %h", chunk + 1, value,
                          directed_schedule[chunk + 1][19:16]));
        end
      end
      write_end = macro_cycle;
      check_directed_result(chunk);
      if (chunk + 1 < chunks) begin
        check_inside_last_chunk(write_start, $sformatf("eject_flat chunk %0d, configuration of the next", chunk));
        check_inside_last_chunk(write_end, $sformatf("eject_flat chunk %0d, end of the next one's configuration",
                                                     chunk));
        wait_directed_fill(chunk + 1, next_fill, fill);
      end
    end

    set_control(CONTROL_EJECT_FLAT);
    expect_status(STATUS_IDLE, STATUS_IDLE, "after the eject_flat chunks");
    check_ejects_drained();
  endtask

  task automatic test_ref_write_busy();
    logic [31:0] value;
    longint write_cycle;
    longint start_window;
    longint chunk_start;
    longint reference_cycle;
    longint length_cycle;
    longint threshold_cycle;
    longint control_cycle;
    longint status_cycle;
    int cost;
    int position;
    int threshold;
    int first;
    watchdog_cycles = hang_budget(120000);
    power_on();
    make_reference(DIRECTED_LENGTH);
    load_reference(DIRECTED_LENGTH);
    configure(20000, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE | CONTROL_EJECT_ON_MATCH);
    make_match_read(0, 29, 61, 2000, 6);
    push_reads(0, 0, 0, EVENTS - 1, 2);
    wait_results(1, 3 * chunk_span(), "first chunk");
    learn_chunk_timing();

    // Reference and length writes while a chunk runs. They start as the chunk starts, since
    // at 8 ns the five accesses on cfg_clk take about half of this short chunk.
    make_match_read(1, 30, 98, 2000, 6);
    push_reads(1, 1, 0, EVENTS - 1, 2);
    wait_chunks_filled(1, 2000, "chunk for the reference write");
    wait_started(newest_fill());
    first = received_count;
    write_cycle = macro_cycle;
    register_write(ADDRESS_REFERENCE, ~bank_word(DIRECTED_LENGTH, 0, 0));
    reference_cycle = access_cycle;
    expect_status(STATUS_REF_ERROR, STATUS_REF_ERROR | STATUS_IDLE, "reference write while running");
    register_write(ADDRESS_STATUS, STATUS_REF_ERROR);
    expect_status(32'h0, STATUS_REF_ERROR, "after clearing ref_error");
    register_write(ADDRESS_REF_LENGTH, 32'd300);
    length_cycle = access_cycle;
    expect_status(STATUS_REF_ERROR, STATUS_REF_ERROR, "REF_LENGTH write while running");
    expect_register(ADDRESS_REF_LENGTH, 32'(DIRECTED_LENGTH), "REF_LENGTH after a write while running");
    register_write(ADDRESS_STATUS, STATUS_REF_ERROR);
    wait_results(first + 1, 3 * chunk_span(), "reference write");
    if (verbose && received_count > first) begin
      $display("reference write performed at cycle %0d and REF_LENGTH write at %0d, in the chunk ending at %0d",
               reference_cycle, length_cycle, received_cycles[first]);
    end
    check_inside_last_chunk(write_cycle, "reference write");
    check_inside_last_chunk(reference_cycle, "reference write, performed");
    check_inside_last_chunk(length_cycle, "REF_LENGTH write, performed");

    // THRESHOLD written while a chunk runs applies from the next chunk
    make_match_read(2, 31, 123, 1900, 7);
    push_reads(2, 2, 0, EVENTS - 1, 2);
    wait_chunks_filled(1, 2000, "chunk for the THRESHOLD write");
    void'(normalize_chunk(chunks_in_flight[0]));
    align_chunk(reference_length, cost, position);
    threshold = (cost <= 20000) ? cost - 1 : cost;
    wait_running(newest_fill());
    first = received_count;
    write_cycle = macro_cycle;
    register_write(ADDRESS_THRESHOLD, 32'(threshold));
    threshold_cycle = access_cycle;
    config_threshold = threshold;
    wait_results(first + 1, 3 * chunk_span(), "THRESHOLD write");
    check_inside_last_chunk(write_cycle, "THRESHOLD write");
    check_inside_last_chunk(threshold_cycle, "THRESHOLD write, performed");
    make_random_read(3, 32);
    for (int e = 0; e < EVENTS; e++) begin
      read_level[3][e] = read_level[2][e];
    end
    push_reads(3, 3, 0, EVENTS - 1, 2);
    wait_results(4, 3 * chunk_span(), "chunk after the THRESHOLD write");
    if (received_words[2][41] == received_words[3][41]) begin
      error("equal reads give the same match flag on both sides of a THRESHOLD change");
    end

    // stop at the end of a chunk, with the next one queued behind it
    make_match_read(4, 33, 147, 2100, 6);
    make_skewed_read(5, 34);
    push_reads(4, 4, 0, EVENTS - 1, 1);
    push_reads(5, 5, 0, EVENTS - 1, 1);
    wait_chunks_filled(2, 4000, "chunks around the stop");
    wait_running(chunk_fill_cycle[chunks_in_flight[0]]);
    first = received_count;
    write_cycle = macro_cycle;
    set_control(CONTROL_EJECT_ENABLE | CONTROL_EJECT_ON_MATCH);
    control_cycle = access_cycle;
    expect_status(32'h0, STATUS_IDLE, "just after the run bit is cleared");
    status_cycle = access_cycle;

    // A refused write is performed once, even when the host holds its request until the
    // engine has gone idle.
    raise_request(1'b1, ADDRESS_REF_LENGTH, 32'd300);
    @(posedge cfg_clk);
    length_cycle = access_edge_cycle();
    while (cfg_ack !== 1'b1) begin
      @(posedge cfg_clk);
    end
    wait_results(first + 1, 3 * chunk_span(), "stop");
    wait_cycles(100);
    complete_request("REF_LENGTH write held until idle");
    check_inside_last_chunk(write_cycle, "stop");
    check_inside_last_chunk(control_cycle, "stop, CONTROL write performed");
    check_inside_last_chunk(status_cycle, "stop, STATUS read performed");
    check_inside_last_chunk(length_cycle, "stop, held REF_LENGTH write performed");
    expect_status(STATUS_REF_ERROR | STATUS_IDLE, STATUS_REF_ERROR | STATUS_IDLE, "REF_LENGTH write held until idle");
    expect_register(ADDRESS_REF_LENGTH, 32'(DIRECTED_LENGTH), "REF_LENGTH write held until idle");
    register_write(ADDRESS_STATUS, STATUS_REF_ERROR);
    value = 32'h0;
    repeat (20) begin
      register_read(ADDRESS_STATUS, value);
      if (value[0]) begin
        break;
      end
    end
    if (!value[0]) begin
      error("STATUS.idle does not rise after the last chunk");
    end
    expect_no_result(int'(start_delay + chunk_cycles_seen) + 300, "while stopped");
    register_read(ADDRESS_STATUS, value);
    if (value[15:8] == 8'h0) begin
      error("the queued chunk holds no slot while stopped");
    end

    // lengths that are refused while idle
    register_write(ADDRESS_REF_LENGTH, 32'd0);
    expect_status(STATUS_REF_ERROR, STATUS_REF_ERROR, "REF_LENGTH 0");
    register_write(ADDRESS_STATUS, STATUS_REF_ERROR);
    register_write(ADDRESS_REF_LENGTH, 32'd8196);
    expect_status(STATUS_REF_ERROR, STATUS_REF_ERROR, "REF_LENGTH 8196");
    register_write(ADDRESS_STATUS, STATUS_REF_ERROR);
    register_write(ADDRESS_REF_LENGTH, 32'd602);
    expect_status(STATUS_REF_ERROR, STATUS_REF_ERROR, "REF_LENGTH 602");
    register_write(ADDRESS_STATUS, STATUS_REF_ERROR);
    expect_register(ADDRESS_REF_LENGTH, 32'(DIRECTED_LENGTH), "REF_LENGTH after refused lengths");

    // New levels near 255, which drive the costs of a read that normalizes low past 0x8000.
    for (int p = 0; p < DIRECTED_LENGTH; p++) begin
      reference_level[p] = (p % 5 == 0) ? 8'd250 : 8'd255;
    end
    write_reference_words(DIRECTED_LENGTH, 0, tile_count(DIRECTED_LENGTH) - 1);
    expect_status(32'h0, STATUS_REF_ERROR, "reference write while idle");

    // The queued chunk starts START_WAIT cycles after the run bit, which bounds its CHUNK_CYCLES.
    start_window = macro_cycle;
    set_control(CONTROL_RUN | CONTROL_EJECT_ENABLE | CONTROL_EJECT_ON_MATCH);
    wait_results(6, 3 * chunk_span(), "queued chunk after the new start");
    register_read(ADDRESS_CHUNK_CYCLES, value);
    check_chunk_cycles(value, "chunk after START_WAIT");
    chunk_start = received_cycles[5] - longint'(value) - (6 * pe_count + 32);
    if (verbose) begin
      $display("chunk start %0d cycles after the CONTROL write began", chunk_start - start_window);
    end
    if (chunk_start < start_window || chunk_start > start_window + 64) begin
      error($sformatf("CHUNK_CYCLES %0d puts the first event %0d cycles after the run bit, expected START_WAIT %0d",
                      value, received_cycles[5] - longint'(value) - start_window, 6 * pe_count + 32));
    end
    make_match_read(6, 35, 49, 2000, 6);
    push_reads(6, 6, 0, EVENTS - 1, 2);
    wait_results(7, 3 * chunk_span(), "chunk after the reference change");
    check_ejects_drained();
  endtask

  // Read starts on chunks that wait behind another chunk's result
  // Four chunks are normalized while the engine is stopped and then run back to back, so
  // each result comes 256 T cycles after the one before. The third and fourth chunks are
  // taken while the result ahead of them is still in the chain, and each gets a read start
  // on its channel in that span. The two read starts lie one cycle apart in phase against
  // the result ahead, because a stale flag that toggled instead of holding would pass one.
  localparam int BEHIND_LEAD = 80;

  task automatic test_restart_behind();
    int first;
    int behind;
    longint spacing;
    longint ahead;
    longint chunk_start;
    longint restart [0:1];
    longint lead [0:1];
    logic [47:0] word;
    logic [31:0] value;

    // four chunks held while stopped
    set_control(CONTROL_EJECT_ENABLE);
    for (int r = 0; r < 4; r++) begin
      make_random_read(12 + r, 26 + r);
    end
    push_reads(12, 15, 0, EVENTS - 1, 1);
    wait_chunks_filled(4, 3000, "chunks to hold");

    // The engine needs the fourth chunk only at the last tile of the third, about 1,800
    // cycles after the run bit, so the run bit goes in before that chunk is normalized.
    wait_cycles(4 * int'(start_delay) - 1000);

    first = received_count;
    spacing = 256 * tile_count(reference_length);
    set_control(CONTROL_RUN | CONTROL_EJECT_ENABLE);
    wait_results(first + 1, 3 * chunk_span(), "first of the held chunks");

    // The word is pushed on a falling edge, so the macro sends it at the next rising edge.
    for (int k = 0; k < 2; k++) begin
      ahead = received_cycles[first + k] + spacing;
      while (macro_cycle < ahead - BEHIND_LEAD - k - 1) begin
        @(posedge clk);
      end
      @(negedge clk);
      push_word(0, 1'b1, read_channel[14 + k], 2000);
      wait_sent();
      restart[k] = channel_word_cycle[read_channel[14 + k]];
      wait_results(first + k + 2, 2 * chunk_span(), "result ahead of the restarted chunk");
    end
    wait_results(first + 4, 3 * chunk_span(), "restarted chunks");
    if (received_count < first + 4) begin
      return;
    end

    for (int k = 1; k < 4; k++) begin
      if (received_cycles[first + k] - received_cycles[first + k - 1] != spacing) begin
        error($sformatf("held chunk %0d: result %0d cycles after the one before, expected %0d back to back", k,
                        received_cycles[first + k] - received_cycles[first + k - 1], spacing));
      end
    end

    // each read start came while its chunk ran and the result ahead was not yet written
    for (int k = 0; k < 2; k++) begin
      behind = first + k + 2;
      ahead = received_cycles[behind - 1];
      chunk_start = received_cycles[behind] - longint'(expected_chunk_cycles());
      lead[k] = ahead - restart[k];
      $display("read start on channel %0d at cycle %0d, %0d cycles after its chunk started, %0d before the result ahead",
               read_channel[14 + k], restart[k], restart[k] - chunk_start, lead[k]);
      if (restart[k] < chunk_start + 8 || restart[k] > ahead - 8) begin
        error($sformatf("read start on channel %0d at cycle %0d lies outside the span from %0d to %0d",
                        read_channel[14 + k], restart[k], chunk_start, ahead));
      end
      word = received_words[behind];
      if (word[37:29] != 9'(read_channel[14 + k]) || !word[43] || word[42]) begin
        error($sformatf("chunk behind a result, then a read start: %s", describe(word)));
      end
    end
    if ((lead[0] - lead[1]) % 2 == 0) begin
      error($sformatf("read starts %0d and %0d cycles ahead of their results have the same phase", lead[0], lead[1]));
    end
    register_read(ADDRESS_CHUNK_CYCLES, value);
    check_chunk_cycles(value, "after the restarted chunks");
    check_ejects_drained();
  endtask

  task automatic test_read_restart();
    longint restart_cycle;
    int first;
    watchdog_cycles = hang_budget(120000);
    power_on();
    make_reference(DIRECTED_LENGTH);
    load_reference(DIRECTED_LENGTH);
    // every chunk that is neither flat nor stale is ejected
    configure(0, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE);

    // restart while capturing: the chunk is the second read
    make_random_read(0, 20);
    make_match_read(1, 20, 74, 2000, 6);
    push_reads(0, 0, 0, 99, 2);
    push_reads(1, 1, 0, EVENTS - 1, 2);
    wait_results(1, 3 * chunk_span(), "restart while capturing");
    learn_chunk_timing();

    // restart on the word after the fill
    make_random_read(2, 25);
    make_random_read(3, 25);
    push_reads(2, 2, 0, EVENTS - 1, 1);
    push_reads(3, 3, 0, EVENTS - 1, 1);
    wait_results(3, 6 * chunk_span(), "restart just after the fill");

    // restart while the chunk runs
    make_match_read(4, 21, 111, 2000, 6);
    make_random_read(5, 21);
    push_reads(4, 4, 0, EVENTS - 1, 2);
    wait_chunks_filled(1, 2000, "chunk to run");
    wait_running(newest_fill());
    restart_cycle = macro_cycle;
    push_reads(5, 5, 0, EVENTS - 1, 2);
    check_inside_next_chunk(restart_cycle, "restart while running");
    wait_results(5, 3 * chunk_span(), "read after the restart while running");

    // restart while queued, with the engine stopped
    set_control(CONTROL_EJECT_ENABLE);
    make_match_read(6, 22, 145, 2000, 6);
    make_random_read(7, 22);
    push_reads(6, 6, 0, EVENTS - 1, 2);
    wait_chunks_filled(1, 2000, "queued chunk");
    wait_cycles(200);
    push_reads(7, 7, 0, 20, 2);
    wait_sent();
    expect_no_result(500, "while stopped");
    set_control(CONTROL_RUN | CONTROL_EJECT_ENABLE);
    wait_results(6, 3 * chunk_span(), "queued chunk after the new start");

    // restarts while results wait for ready
    ready_mode = 2;
    make_match_read(8, 23, 37, 2000, 6);
    make_match_read(9, 24, 86, 2000, 6);
    make_random_read(10, 23);
    make_random_read(11, 24);
    push_reads(8, 9, 0, EVENTS - 1, 2);
    first = received_count;
    wait_chunks_filled(2, 2000, "chunks to hold");
    while (eject_channels.size() < 2) begin
      @(posedge clk);
    end
    wait_cycles(50);
    if (result_valid !== 1'b1 || result_data[37:29] !== 9'd23) begin
      error("the result of channel 23 is not waiting at the port");
    end
    push_reads(10, 11, 0, 0, 0);
    wait_cycles(600);
    push_reads(10, 11, 1, 20, 2);
    ready_mode = 0;
    wait_results(first + 2, 3 * chunk_span(), "held results");
    expect_status(32'h0000_0700, 32'h0000_FF00, "slots of the reads started by the restarts");
    if (received_words[first][37:29] != 9'd23 || received_words[first][43] || !received_words[first][42]) begin
      error($sformatf("presented result, then a read start: %s", describe(received_words[first])));
    end
    if (received_words[first + 1][37:29] != 9'd24 || !received_words[first + 1][43]
        || !received_words[first + 1][42]) begin
      error($sformatf("queued result, then a read start: %s", describe(received_words[first + 1])));
    end
    expect_register(ADDRESS_DROPPED, 32'h0, "DROPPED");
    check_ejects_drained();
    test_restart_behind();
  endtask

  task automatic test_timeout();
    longint silent_from;
    longint silent_until;
    watchdog_cycles = hang_budget(100000);
    power_on();
    make_reference(DIRECTED_LENGTH);
    load_reference(DIRECTED_LENGTH);
    register_write(ADDRESS_TIMEOUT, 32'd2);
    configure(6000, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE);

    // eight reads go silent
    for (int r = 0; r < 8; r++) begin
      make_random_read(r, 40 + r);
    end
    push_reads(0, 7, 0, 59, 2);
    wait_sent();
    silent_from = channel_word_cycle[40];
    silent_until = channel_word_cycle[40];
    for (int channel = 41; channel <= 47; channel++) begin
      silent_from = (channel_word_cycle[channel] < silent_from) ? channel_word_cycle[channel] : silent_from;
      silent_until = (channel_word_cycle[channel] > silent_until) ? channel_word_cycle[channel] : silent_until;
    end
    expect_status(32'h0000_FF00, 32'h0000_FF00, "eight reads capturing");
    push_word(0, 1'b1, 48, 2000);
    for (int e = 0; e < 5; e++) begin
      push_word(1, 1'b0, 48, 2000);
    end
    wait_sent();
    expect_register(ADDRESS_DROPPED, 32'd1, "read start with every slot taken");

    // Freed after 1025 to 2048 cycles of silence at TIMEOUT 2, plus three. A STATUS read
    // samples between its request and its acknowledge, which takes under 40 cycles.
    while (macro_cycle < silent_from + 1024 - 40) begin
      @(posedge clk);
    end
    expect_status(32'h0000_FF00, 32'h0000_FF00, "slots before the timeout");
    if (access_cycle > silent_from + 1024) begin
      error($sformatf("STATUS read before the timeout performed at cycle %0d, after %0d", access_cycle,
                      silent_from + 1024));
    end
    while (macro_cycle < silent_until + 2 * 1024 + 4) begin
      @(posedge clk);
    end
    expect_status(32'h0, 32'h0000_FF00, "slots after the timeout");
    timeout_channels(40, 47);

    // later words of the silent reads are ignored
    push_reads(0, 7, 60, 99, 1);
    wait_sent();
    expect_status(32'h0, 32'h0000_FF00, "late words of timed-out reads");
    expect_no_result(300, "late words of timed-out reads");

    // new reads, two of them on channels that timed out
    make_match_read(0, 40, 69, 1800, 7);
    make_random_read(1, 41);
    make_match_read(2, 50, 138, 1800, 7);
    make_random_read(3, 51);
    push_reads(0, 3, 0, EVENTS - 1, 1);
    wait_results(4, 8 * chunk_span(), "reads after the timeout");

    // TIMEOUT 0 keeps a silent slot
    register_write(ADDRESS_TIMEOUT, 32'd0);
    make_match_read(4, 60, 123, 2000, 6);
    push_reads(4, 4, 0, 9, 1);
    wait_sent();
    wait_cycles(2 * 1024 + 64);
    expect_status(32'h0000_0100, 32'h0000_FF00, "silent slot with TIMEOUT 0");
    push_reads(4, 4, 10, EVENTS - 1, 1);
    wait_results(5, 3 * chunk_span(), "read kept with TIMEOUT 0");
    expect_register(ADDRESS_DROPPED, 32'd1, "DROPPED at the end");
    check_ejects_drained();
  endtask

  // Two results held at the port stop the engine. The host takes the first in the very
  // cycle in which the second chunk's result is written, so the engine takes the waiting
  // chunk in that cycle too. The reads sit in slots 4 to 7 and fill out of slot order.
  task automatic test_queue();
    int fill_slot [0:3];
    longint first_present;
    longint resume_edge;
    longint expected_present;
    int first;
    watchdog_cycles = hang_budget(60000);
    power_on();
    make_reference(chain_length);
    load_reference(chain_length);
    configure(3000, 1, CONTROL_EJECT_ENABLE);

    // slots 0 to 3 keep capturing
    for (int r = 0; r < 4; r++) begin
      make_random_read(r, 310 + r);
    end
    push_reads(0, 3, 0, 29, 1);

    // read starts in slot order 4, 5, 6, 7, fills in the order 4, 6, 7, 5
    make_match_read(4, 314, chain_length - 20, 1900, 6);
    make_random_read(5, 316);
    make_match_read(6, 317, chain_length / 2, 2000, 7);
    make_skewed_read(7, 315);
    fill_slot[0] = 4;
    fill_slot[1] = 6;
    fill_slot[2] = 7;
    fill_slot[3] = 5;
    push_reads(4, 4, 0, 0, 1);
    push_reads(7, 7, 0, 0, 1);
    push_reads(5, 6, 0, 0, 1);
    push_reads(4, 7, 1, EVENTS - 1, 1);
    wait_sent();
    expect_status(32'h0000_FF00, 32'h0000_FF00, "eight slots taken");

    // three chunks normalized before the engine starts
    wait_cycles(3 * NORMALIZE_CYCLES);
    ready_mode = 2;
    set_control(CONTROL_RUN | CONTROL_EJECT_ENABLE);
    while (result_valid !== 1'b1) begin
      @(posedge clk);
    end
    first_present = macro_cycle;

    // The second chunk ran back to back, and its result is written 256 T cycles after the
    // first. The third waits for room and starts five cycles after it is taken.
    resume_edge = first_present + 256 * tile_count(reference_length) - 2;
    ready_from_cycle = resume_edge;
    ready_mode = 3;
    wait_results(3, 2 * chunk_span(), "chunks around the full result queue");
    expected_present = resume_edge + 7 + expected_chunk_cycles();
    if (received_count >= 3 && received_cycles[2] != expected_present) begin
      error($sformatf("chunk taken when the queue made room: result at cycle %0d, expected %0d",
                      received_cycles[2], expected_present));
    end
    wait_results(4, 3 * chunk_span(), "last chunk of slots 4 to 7");
    for (int r = 0; r < 4 && r < received_count; r++) begin
      if (received_words[r][40:38] !== 3'(fill_slot[r])) begin
        error($sformatf("result %0d from slot %0d, expected slot %0d", r, received_words[r][40:38], fill_slot[r]));
      end
    end
    expect_status(32'h0000_0F00, 32'h0000_FF00, "slots 4 to 7 free again");
    expect_register(ADDRESS_DROPPED, 32'h0, "DROPPED");

    // the engine comes to rest with no chunk counted against the queue
    set_control(CONTROL_EJECT_ENABLE);
    expect_status(STATUS_IDLE, STATUS_IDLE, "after the run bit is cleared");
    check_ejects_drained();
  endtask

  // flat_seen
  // Cycles from the fill of a flat chunk to the edge after its result enters the queue,
  // while the normalizer and the engine wait for work, learned from the first flat chunk.
  longint flat_delay = 0;
  int coincidences = 0;

  // Back to back and with no stray words, so that the fill cycle is known when pushed.
  task automatic push_flat_read(int index, int channel);
    make_flat_read(index, channel, 2000);
    for (int e = 0; e < EVENTS; e++) begin
      push_word(0, e == 0, channel, int'(read_level[index][e]));
    end
  endtask

  // One flat chunk against a STATUS write of flat_seen's bit. The write is performed at
  // the third clk edge after the cfg_clk edge that samples the request, and the read is
  // timed so that its result enters the queue offset edges after that one. Both edges are
  // then measured, so the outcome is judged on what happened, and a write that meets the
  // result at one edge must leave flat_seen set.
  task automatic flat_clear_trial(int offset, int index, int channel);
    realtime cfg_edge;
    realtime clk_edge;
    realtime sample_time;
    real phase;
    real margin;
    longint now_cycle;
    longint access_cycle;
    longint fill_cycle;
    longint result_edge;
    realtime expected_ack;
    logic [31:0] value;
    string what;
    int first;
    int step;
    int tries;
    real stretch;
    what = $sformatf("flat_seen clear at offset %0d, cfg_clk %0.1f ns", offset, cfg_period);

    register_write(ADDRESS_STATUS, STATUS_FLAT_SEEN);
    expect_status(32'h0, STATUS_FLAT_SEEN, {what, ", before the trial"});

    // the cfg_clk edge that will sample the write, clear of every clk edge by 1 ns
    do begin
      @(posedge cfg_clk);
      cfg_edge = $realtime;
      @(posedge clk);
      clk_edge = $realtime;
      now_cycle = macro_cycle;
      step = int'((flat_delay + EVENTS + 64) * clk_period / cfg_period) + 1;
      tries = 0;
      do begin
        sample_time = cfg_edge + step * cfg_period;
        phase = (sample_time - clk_edge) / clk_period;
        margin = (phase - $floor(phase)) * clk_period;
        step = step + 1;
        tries = tries + 1;
      end while ((margin < 1.0 || margin > clk_period - 1.0) && tries < 64);

      // In a whole ratio of the periods every edge keeps its phase, so the next low phase of
      // cfg_clk is stretched to move them all to the middle of a clk cycle.
      if (margin < 1.0 || margin > clk_period - 1.0) begin
        stretch = clk_period / 2.0 - margin;
        if (stretch < 0.0) begin
          stretch = stretch + clk_period;
        end
        cfg_rise_at = cfg_edge + cfg_period + stretch;
      end
    end while (margin < 1.0 || margin > clk_period - 1.0);
    access_cycle = now_cycle + longint'($floor(phase)) + 3;
    fill_cycle = access_cycle + offset + 1 - flat_delay;

    // The words are pushed on a falling edge, so the last one goes out at the fill cycle.
    while (macro_cycle < fill_cycle - EVENTS) begin
      @(posedge clk);
    end
    @(negedge clk);
    first = received_count;
    push_flat_read(index, channel);

    // request raised on the falling cfg_clk edge before the sampling one
    if ($realtime < sample_time - cfg_period * 0.75) begin
      #(sample_time - cfg_period * 0.75 - $realtime);
    end
    raise_request(1'b1, ADDRESS_STATUS, STATUS_FLAT_SEEN);
    @(posedge cfg_clk);
    if ($realtime < sample_time - 0.01 || $realtime > sample_time + 0.01) begin
      error($sformatf("%s: the request is sampled at %0.3f ns, expected %0.3f ns", what, $realtime, sample_time));
    end
    wait_access_edge($realtime);
    if (macro_cycle != access_cycle) begin
      error($sformatf("%s: access edge at cycle %0d, expected %0d", what, macro_cycle, access_cycle));
    end
    wait_acknowledge_edge($realtime);
    expected_ack = $realtime;
    complete_request(what);
    if (ack_rise_time != expected_ack) begin
      error($sformatf("%s: cfg_ack rises at %0.3f ns, expected %0.3f ns", what, ack_rise_time, expected_ack));
    end

    // outcome, by the edges that were seen
    wait_results(first + 1, 3 * chunk_span(), what);
    if (received_count <= first) begin
      return;
    end
    result_edge = received_cycles[first] - 1;
    register_read(ADDRESS_STATUS, value);
    $display("%s: write performed at edge %0d, flat result entered the queue at edge %0d, flat_seen %0d", what,
             access_cycle, result_edge, value[3]);
    if (result_edge == access_cycle) begin
      coincidences = coincidences + 1;
    end
    if (value[3] !== (result_edge >= access_cycle)) begin
      error($sformatf("%s: flat_seen %0d after a clear at edge %0d and a flat result at edge %0d", what, value[3],
                      access_cycle, result_edge));
    end
  endtask

  task automatic test_flat_seen();
    int first;
    logic [31:0] value;
    watchdog_cycles = macro_cycle + hang_budget(60000);
    power_on();
    expect_register(ADDRESS_ID, {16'h5255, VERSION, 8'(pe_count)}, "ID");
    expect_status(STATUS_IDLE | STATUS_CORE_RESET, 32'hFFFF_FFFF, "after power-on");
    register_write(ADDRESS_STATUS, STATUS_CORE_RESET);

    // Four levels, one in each bank's first word, keep the chunks short.
    reference_length = 4;
    make_reference(4);
    register_write(ADDRESS_REF_LENGTH, 32'd4);
    for (int bank = 0; bank < 4; bank++) begin
      register_write(ADDRESS_REFERENCE + 16'(bank * 512), bank_word(4, bank, 0));
    end
    configure(0, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE | CONTROL_EJECT_FLAT);

    // a flat chunk sets it, and writes without bit 3 leave it
    first = received_count;
    push_flat_read(0, 70);
    wait_results(first + 1, 3 * chunk_span(), "first flat chunk");
    if (received_count <= first) begin
      return;
    end
    flat_delay = received_cycles[first] - received_fills[first];
    $display("flat chunk: %0d cycles from its fill to the edge after its result", flat_delay);
    if (!received_words[first][44]) begin
      error($sformatf("the first flat chunk is not flat: %s", describe(received_words[first])));
    end
    expect_status(STATUS_FLAT_SEEN, 32'hFFFF_FFFF, "after a flat result");
    make_random_read(1, 71);
    push_reads(1, 1, 0, EVENTS - 1, 0);
    register_write(ADDRESS_STATUS, 32'h0);
    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "after a write of 0");
    register_write(ADDRESS_STATUS, STATUS_CORE_RESET | STATUS_REF_ERROR);
    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "after a write of bits 1 and 2");
    register_write(ADDRESS_STATUS, ~STATUS_FLAT_SEEN);
    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "after a write of all bits but 3");
    register_write(ADDRESS_STATUS, STATUS_FLAT_SEEN);
    expect_status(32'h0, 32'h0000_00FF, "after a write of bit 3");

    // a chunk that is not flat leaves it clear
    wait_results(first + 2, 3 * chunk_span(), "chunk that is not flat");
    if (received_count > first + 1 && received_words[first + 1][44]) begin
      error($sformatf("the random read gives a flat chunk: %s", describe(received_words[first + 1])));
    end
    expect_status(32'h0, 32'h0000_00FF, "after a result that is not flat");

    // clears one edge after, and at the edge of, a flat result
    flat_clear_trial(-1, 2, 72);
    flat_clear_trial(0, 3, 73);

    // core reset, then an access in its first cycle
    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "before the core reset");
    core_reset_pulse(20);
    expect_status(STATUS_IDLE | STATUS_CORE_RESET, 32'hFFFF_FFFF, "first access after the core reset");
    forget_ejects_before_reset();

    // second clock ratio, with a clear one edge before a flat result
    set_cfg_period(SECOND_CFG_PERIOD);
    register_write(ADDRESS_REF_LENGTH, 32'd4);
    configure(0, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE | CONTROL_EJECT_FLAT);
    flat_clear_trial(1, 4, 74);
    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "at the second clock ratio");
    register_write(ADDRESS_STATUS, STATUS_CORE_RESET | STATUS_REF_ERROR);
    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "after a write of bits 1 and 2 at the second clock ratio");
    register_write(ADDRESS_STATUS, STATUS_FLAT_SEEN);
    expect_status(32'h0, 32'h0000_00FF, "after a write of bit 3 at the second clock ratio");

    if (coincidences == 0) begin
      error("no STATUS write met a flat result at one edge");
    end
    check_ejects_drained();
  endtask

  task automatic test_raw();
    watchdog_cycles = hang_budget(40000);
    power_on();
    wait_cycles(300);

    // core reset, with a configuration reset inside it
    @(posedge clk);
    #(clk_period * 0.45);
    rst_n = 1'b0;
    wait_cycles(20);
    #(clk_period * 0.2);
    cfg_rst_n = 1'b0;
    wait_cycles(60);
    #(clk_period * 0.7);
    rst_n = 1'b1;
    wait_cycles(40);
    cfg_rst_n = 1'b1;
    wait_cycles(300);

    // configuration reset alone, then a core reset alone
    cfg_rst_n = 1'b0;
    wait_cycles(50);
    cfg_rst_n = 1'b1;
    wait_cycles(200);
    core_reset_pulse(30);
    wait_cycles(300);
    expect_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "after the resets");

    // analog pins pass straight through
    for (int step = 0; step < 4; step++) begin
      analog_vref = step[0];
      analog_ibias = step[1];
      monitor_level = step[0] ^ step[1];
      #(1.0);
      if (vref_seen !== analog_vref || ibias_seen !== analog_ibias || analog_monitor !== monitor_level) begin
        error($sformatf("analog pins: vref %b at the macro %b, ibias %b at the macro %b, monitor %b from the macro %b",
                        analog_vref, vref_seen, analog_ibias, ibias_seen, analog_monitor, monitor_level));
      end
    end
    wait_cycles(100);
    if (raw_checked < 1000) begin
      error("raw bus checked on too few cycles");
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":         test_workload();
      "case":             test_case();
      "core_reset":       test_core_reset();
      "cfg_reset": begin
        test_cfg_reset();
        test_cfg_reset_settle();
        set_cfg_period(SECOND_CFG_PERIOD);
        test_cfg_reset_settle_port();
      end
      "cfg_reset_settle": test_cfg_reset_settle();
      "cfg_reset_port":   test_cfg_reset_settle_port();
      "eject_flat":       test_eject_flat();
      "ref_write_busy":   test_ref_write_busy();
      "read_restart":     test_read_restart();
      "timeout":          test_timeout();
      "raw":              test_raw();
      "queue":            test_queue();
      "port_core_reset":  test_port_core_reset();
      "port_cfg_reset":   test_port_cfg_reset();
      "flat_seen":        test_flat_seen();
      default:            error($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may chain tests, named with commas between them, to stay within the
  // sign-off command's twelve runs.
  initial begin
    int start;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    exact_slot = $test$plusargs("exact_slot");
    verbose = $test$plusargs("verbose");
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (slot_ambiguities > 0 && !case_mode) begin
      error($sformatf("%0d read starts met a slot whose release time the bench does not know",
                      slot_ambiguities));
    end
    finish_test();
  end

endmodule
