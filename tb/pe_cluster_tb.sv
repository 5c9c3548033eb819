// Testbench of one PE cluster on its own
module pe_cluster_tb;

  localparam int EVENTS = 256;
  localparam int MAX_PE = 36;
  localparam int MAX_LINES = 8192;
  localparam int SATURATED = 65535;

  // clock
  real clk_period = 12.12;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 12.12;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // design under test
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  wire  [3:0]  scan_out;

  logic        chain_in_valid = 1'b0;
  logic        chain_in_first = 1'b0;
  logic        chain_in_last = 1'b0;
  logic [7:0]  chain_in_event = 8'd0;
  logic        chain_in_load = 1'b0;
  logic        chain_in_restart = 1'b0;
  logic [5:0]  chain_in_load_levels = 6'd0;
  logic [15:0] chain_in_cost = 16'hFFFF;
  logic [15:0] chain_in_best_cost = 16'hFFFF;
  logic [7:0]  chain_in_best_distance = 8'd0;

  wire         chain_out_valid;
  wire         chain_out_first;
  wire         chain_out_last;
  wire  [7:0]  chain_out_event;
  wire         chain_out_load;
  wire         chain_out_restart;
  wire  [5:0]  chain_out_load_levels;
  wire  [15:0] chain_out_cost;
  wire  [15:0] chain_out_best_cost;
  wire  [7:0]  chain_out_best_distance;

  logic        ref_in_valid = 1'b0;
  logic [3:0]  ref_in_select = 4'd0;
  logic [8:0]  ref_in_address = 9'd0;
  logic [31:0] ref_in_data = 32'd0;
  wire         ref_out_valid;
  wire  [3:0]  ref_out_select;
  wire  [8:0]  ref_out_address;
  wire  [31:0] ref_out_data;

  pe_cluster dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out),
    .chain_in_valid          (chain_in_valid),
    .chain_in_first          (chain_in_first),
    .chain_in_last           (chain_in_last),
    .chain_in_event          (chain_in_event),
    .chain_in_load           (chain_in_load),
    .chain_in_restart        (chain_in_restart),
    .chain_in_load_levels    (chain_in_load_levels),
    .chain_in_cost           (chain_in_cost),
    .chain_in_best_cost      (chain_in_best_cost),
    .chain_in_best_distance  (chain_in_best_distance),
    .chain_out_valid         (chain_out_valid),
    .chain_out_first         (chain_out_first),
    .chain_out_last          (chain_out_last),
    .chain_out_event         (chain_out_event),
    .chain_out_load          (chain_out_load),
    .chain_out_restart       (chain_out_restart),
    .chain_out_load_levels   (chain_out_load_levels),
    .chain_out_cost          (chain_out_cost),
    .chain_out_best_cost     (chain_out_best_cost),
    .chain_out_best_distance (chain_out_best_distance),
    .ref_in_valid            (ref_in_valid),
    .ref_in_select           (ref_in_select),
    .ref_in_address          (ref_in_address),
    .ref_in_data             (ref_in_data),
    .ref_out_valid           (ref_out_valid),
    .ref_out_select          (ref_out_select),
    .ref_out_address         (ref_out_address),
    .ref_out_data            (ref_out_data)
  );

  // run state
  string test_name = "";
  string case_name = "";
  int error_count = 0;
  int events_checked = 0;
  int tokens_checked = 0;
  int writes_checked = 0;
  int pe_count = 32;
  int latency = 0;
  longint cycle = 0;

  function automatic void error(string message);
    error_count = error_count + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_test();
    $display("%s: %0d events, %0d load tokens and %0d reference writes checked", test_name,
             events_checked, tokens_checked, writes_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > 60000) begin
      error("watchdog");
      finish_test();
    end
    if (error_count > 40) begin
      $display("too many errors, stopping");
      finish_test();
    end
  end

`ifdef CHECK_GROUP_GATES
  // Group gates
  // The bench keeps its own quiet count from the chain inputs, and each group's clock gate
  // enable must match it in every cycle: open while stage 0 or stage 1 moves and until the
  // count reaches the group's last PE + 3, then closed until the next move. Tokens, costs
  // and bests do not count as moves.
  //
  // The enables are reached through a bind to the gate cell (group_gate_check below), which
  // the sign-off command does not allow in the design's own bench. This part is therefore
  // built only with CHECK_GROUP_GATES, for the second bench in signoff/pe_cluster_common.toml,
  // which runs on the RTL and its mutants but never on a netlist.
  localparam int GROUP_SIZE = 6;

  logic       stage0_valid;
  logic       stage0_first;
  logic       stage0_last;
  logic [7:0] stage0_event;
  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_last;
  logic [7:0] stage1_event;
  int         quiet_count;
  bit         gate_check_on = 1'b0;
  int         gate_cells = 0;
  int         group_gates = 0;

  wire input_moving = stage0_valid | stage1_valid | (stage0_first != stage1_first)
                    | (stage0_last != stage1_last) | (stage0_event != stage1_event);

  // A reset clears the flags and the count at once. Both event stages carry no reset
  // and keep shifting, because every group is open while the count is 0.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_first <= 1'b0;
      stage0_last <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      quiet_count <= 0;
    end else begin
      stage0_valid <= chain_in_valid;
      stage0_first <= chain_in_first;
      stage0_last <= chain_in_last;
      stage1_valid <= stage0_valid;
      stage1_first <= stage0_first;
      stage1_last <= stage0_last;
      quiet_count <= input_moving ? 0 : quiet_count + 1;
    end
  end

  always @(posedge clk) begin
    stage0_event <= chain_in_event;
    stage1_event <= stage0_event;
  end

  // quiet count at which a group's gate closes, its last PE + 3
  function automatic int closing_count(int group);
    int last_pe;
    last_pe = (group * GROUP_SIZE + GROUP_SIZE - 1 < pe_count) ? group * GROUP_SIZE + GROUP_SIZE - 1 : pe_count - 1;
    return last_pe + 3;
  endfunction

  function automatic bit group_open(int group);
    return input_moving || quiet_count < closing_count(group);
  endfunction

  // Starts once PE_COUNT is known. Every gate cell has made itself known by then.
  function automatic void start_gate_check();
    if (group_gates != (pe_count + GROUP_SIZE - 1) / GROUP_SIZE) begin
      error($sformatf("%0d group clock gates found among %0d gate cells, expected %0d", group_gates, gate_cells,
                      (pe_count + GROUP_SIZE - 1) / GROUP_SIZE));
    end
    $display("group gate check: %0d group clock gates among %0d gate cells", group_gates, gate_cells);
    gate_check_on = 1'b1;
  endfunction
`endif

  // Stimulus, one line a cycle: [15:0] cost, [31:16] best_cost, [39:32] best_distance,
  // [47:40] event, [53:48] load_levels, [56] valid, [57] first, [58] last, [59] load,
  // [60] restart. Reference writes run beside it: {valid, select, address, data}.
  logic [63:0] line [0:MAX_LINES-1];
  logic [45:0] write_line [0:MAX_LINES-1];
  int line_count = 0;

  // expected chain output, one entry per valid event: cost, best, line of the event
  int expected_cost [0:MAX_LINES-1];
  int expected_best_cost [0:MAX_LINES-1];
  int expected_best_distance [0:MAX_LINES-1];
  int expected_line [0:MAX_LINES-1];
  int expected_count = 0;

  // cluster model, from the specification
  logic [31:0] bank [0:511];
  int word_pointer = 0;
  int shadow_level [0:MAX_PE-1];
  bit shadow_pass [0:MAX_PE-1];
  int level [0:MAX_PE-1];
  bit pass [0:MAX_PE-1];
  int column [0:MAX_PE-1];
  int previous_upstream = SATURATED;
  int real_minimum = SATURATED;

  function automatic int saturate(int value);
    return (value > SATURATED) ? SATURATED : value;
  endfunction

  function automatic void model_token(bit restart, int load_levels);
    logic [31:0] word;
    if (restart) begin
      word_pointer = 0;
    end
    for (int index = 0; index < pe_count / 4; index++) begin
      word = bank[(word_pointer + index) % 512];
      for (int b = 0; b < 4; b++) begin
        shadow_level[4 * index + b] = int'(word[8*b +: 8]);
        shadow_pass[4 * index + b] = (4 * index + b) >= load_levels;
      end
    end
    word_pointer = (word_pointer + pe_count / 4) % 512;
  endfunction

  function automatic void model_event(int query, bit first, bit last, int upstream, int best_cost,
                                      int best_distance, int line_index);
    int up;
    int diagonal;
    int own;
    int low;
    int difference;
    int cost;
    if (first) begin
      for (int j = 0; j < pe_count; j++) begin
        level[j] = shadow_level[j];
        pass[j] = shadow_pass[j];
      end
    end
    up = upstream;
    diagonal = first ? 0 : previous_upstream;
    for (int j = 0; j < pe_count; j++) begin
      own = first ? 0 : column[j];
      if (pass[j]) begin
        cost = up;
      end else begin
        low = (own < up) ? own : up;
        low = (diagonal < low) ? diagonal : low;
        difference = query - level[j];
        difference = (difference < 0) ? -difference : difference;
        cost = saturate(difference + low);
      end
      diagonal = first ? 0 : column[j];
      column[j] = cost;
      up = cost;
    end
    previous_upstream = upstream;

    expected_cost[expected_count] = column[pe_count - 1];
    expected_line[expected_count] = line_index;
    expected_best_cost[expected_count] = 0;
    expected_best_distance[expected_count] = 0;
    if (last) begin
      real_minimum = SATURATED;
      for (int j = 0; j < pe_count; j++) begin
        if (pass[j]) begin
          continue;
        end
        if (column[j] < real_minimum) begin
          real_minimum = column[j];
        end
        if (column[j] < best_cost) begin
          best_cost = column[j];
          best_distance = 0;
        end else begin
          best_distance = (best_distance + 1) % 256;
        end
      end
      expected_best_cost[expected_count] = best_cost;
      expected_best_distance[expected_count] = best_distance;
    end
    expected_count = expected_count + 1;
  endfunction

  // Runs the model over all lines. The bank is the one before the lines, and the cost and
  // best of an event come one and two lines after it.
  function automatic void model_lines();
    logic [63:0] upstream_line;
    logic [63:0] best_line;
    expected_count = 0;
    for (int index = 0; index < line_count; index++) begin
      if (write_line[index][45] && write_line[index][41]) begin
        bank[write_line[index][40:32]] = write_line[index][31:0];
      end
      if (line[index][56]) begin
        upstream_line = (index + 1 < line_count) ? line[index + 1] : line[index];
        best_line = (index + 2 < line_count) ? line[index + 2] : line[index];
        model_event(int'(line[index][47:40]), line[index][57], line[index][58], int'(upstream_line[15:0]),
                    int'(best_line[31:16]), int'(best_line[39:32]), index);
      end
      if (line[index][59]) begin
        model_token(line[index][60], int'(line[index][53:48]));
      end
    end
  endfunction

  // driving and checking
  // Inputs change on the falling edge and outputs are read there, so that no order of
  // processes at the rising edge matters.
  task automatic drive_line(logic [63:0] value, logic [45:0] write);
    chain_in_cost = value[15:0];
    chain_in_best_cost = value[31:16];
    chain_in_best_distance = value[39:32];
    chain_in_event = value[47:40];
    chain_in_load_levels = value[53:48];
    chain_in_valid = value[56];
    chain_in_first = value[57];
    chain_in_last = value[58];
    chain_in_load = value[59];
    chain_in_restart = value[60];
    ref_in_valid = write[45];
    ref_in_select = write[44:41];
    ref_in_address = write[40:32];
    ref_in_data = write[31:0];
  endtask

  function automatic logic [63:0] idle_line(logic [63:0] previous);
    logic [63:0] value;
    value = 64'd0;
    value[15:0] = previous[15:0];
    value[31:16] = 16'hFFFF;
    return value;
  endfunction

  logic [63:0] driven [0:MAX_LINES-1];
  logic [45:0] written [0:MAX_LINES-1];
  logic [63:0] case_expected [0:MAX_LINES-1];

  // Drives lines 0..line_count-1 and checks every output cycle against them and the
  // model. With stop_line >= 0 the run ends after driving that line, with events still
  // in the chain, as for a reset in mid-traffic.
  task automatic run_lines(int stop_line);
    int end_line;
    int next_expected;
    int m;
    int pending_cost;
    int pending_best;
    int pending_best_delay;
    logic [63:0] expected;
    logic [45:0] write;
    end_line = (stop_line >= 0) ? stop_line : line_count;
    next_expected = 0;
    pending_cost = -1;
    pending_best = -1;
    pending_best_delay = 0;
    for (int n = 0; n < ((stop_line >= 0) ? stop_line : line_count + latency + 4); n++) begin
      @(negedge clk);

      // chain output of line n - latency
      m = n - latency;
      expected = (m >= 0 && m < end_line) ? driven[m] : 64'd0;
      if (pending_cost >= 0) begin
        if (int'(chain_out_cost) != expected_cost[pending_cost]) begin
          error($sformatf("event %0d (line %0d): chain_out_cost %0d, expected %0d", pending_cost,
                          expected_line[pending_cost], chain_out_cost, expected_cost[pending_cost]));
        end
        pending_cost = -1;
      end
      if (pending_best >= 0) begin
        pending_best_delay = pending_best_delay - 1;
        if (pending_best_delay == 0) begin
          if (int'(chain_out_best_cost) != expected_best_cost[pending_best]
              || int'(chain_out_best_distance) != expected_best_distance[pending_best]) begin
            error($sformatf("last event %0d (line %0d): best %0d distance %0d, expected %0d distance %0d",
                            pending_best, expected_line[pending_best], chain_out_best_cost,
                            chain_out_best_distance, expected_best_cost[pending_best],
                            expected_best_distance[pending_best]));
          end
          pending_best = -1;
        end
      end
      // Flags and events repeat their inputs in bubbles too. Before line 0 the flags are
      // those of idle lines or of a reset, and the events are unknown.
      if (chain_out_first !== expected[57] || chain_out_last !== expected[58]
          || chain_out_restart !== expected[60] || (m >= 0 && chain_out_event !== expected[47:40])) begin
        error($sformatf("line %0d: event %0d first %b last %b restart %b, expected %0d first %b last %b restart %b",
                        m, chain_out_event, chain_out_first, chain_out_last, chain_out_restart, expected[47:40],
                        expected[57], expected[58], expected[60]));
      end
      if (chain_out_valid !== expected[56]) begin
        error($sformatf("chain_out_valid %b, expected %b for line %0d", chain_out_valid, expected[56], m));
      end else if (expected[56]) begin
        if (next_expected >= expected_count || expected_line[next_expected] != m) begin
          error($sformatf("line %0d: valid event that the model does not expect", m));
        end else begin
          pending_cost = next_expected;
          if (expected[58]) begin
            pending_best = next_expected;
            pending_best_delay = 2;
          end
          next_expected = next_expected + 1;
          events_checked = events_checked + 1;
        end
      end
      if (chain_out_load !== expected[59]) begin
        error($sformatf("chain_out_load %b, expected %b for line %0d", chain_out_load, expected[59], m));
      end else if (expected[59]) begin
        if (chain_out_load_levels !== expected[53:48]) begin
          error($sformatf("line %0d: token levels %0d, expected %0d", m, chain_out_load_levels, expected[53:48]));
        end
        tokens_checked = tokens_checked + 1;
      end

      // reference write output of line n - 1
      write = (n >= 1 && n - 1 < end_line) ? written[n - 1] : 46'd0;
      if (write[45]) begin
        if (write[44:41] > 4'd1 && ref_out_valid !== 1'b1) begin
          error($sformatf("write of line %0d for select %b is not forwarded", n - 1, write[44:41]));
        end
        if (ref_out_valid === 1'b1 && (ref_out_select !== {write[41], write[44:42]}
            || ref_out_address !== write[40:32] || ref_out_data !== write[31:0])) begin
          error($sformatf("line %0d: ref_out select %b address %0d data %h, expected %b %0d %h", n - 1,
                          ref_out_select, ref_out_address, ref_out_data, {write[41], write[44:42]}, write[40:32],
                          write[31:0]));
        end
        writes_checked = writes_checked + 1;
      end else if (ref_out_valid !== 1'b0) begin
        error($sformatf("ref_out_valid without a write, line %0d", n - 1));
      end

      // inputs of line n
      if (n < end_line) begin
        driven[n] = line[n];
        written[n] = write_line[n];
      end else begin
        driven[n] = idle_line((n > 0) ? driven[n - 1] : 64'd0);
        written[n] = 46'd0;
      end
      drive_line(driven[n], written[n]);
    end
    if (stop_line < 0 && next_expected != expected_count) begin
      error($sformatf("%0d of %0d events came out", next_expected, expected_count));
    end
  endtask

  // Sends one event and measures the cycles to chain_out, PE_COUNT + 1.
  task automatic measure_latency();
    int waited;
    @(negedge clk);
    drive_line(64'h0300_0000_0000_FFFF, 46'd0);
    @(negedge clk);
    drive_line(64'h0000_0000_FFFF_FFFF, 46'd0);
    waited = 1;
    while (chain_out_valid !== 1'b1 && waited < 60) begin
      @(negedge clk);
      waited = waited + 1;
    end
    latency = waited;
    pe_count = latency - 1;
    if (pe_count < 24 || pe_count > 36 || pe_count % 4 != 0) begin
      error($sformatf("chain latency %0d cycles gives no valid PE_COUNT", latency));
      finish_test();
    end
    repeat (4) @(negedge clk);
  endtask

  // The top's reset synchronizer holds a cluster in reset for at least two rising edges
  // and releases it just after the last one. A shorter reset never reaches a cluster.
  task automatic reset_cluster(int edges = 5);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    drive_line(64'h0000_0000_FFFF_FFFF, 46'd0);
    repeat (edges) begin
      @(negedge clk);
      if (chain_out_valid !== 1'b0 || chain_out_first !== 1'b0 || chain_out_last !== 1'b0
          || chain_out_load !== 1'b0 || chain_out_restart !== 1'b0 || ref_out_valid !== 1'b0) begin
        error("chain or reference output flag set during reset");
      end
      @(posedge clk);
    end
    #(clk_period * 0.1);
    rst_n = 1'b1;
  endtask

  // stimulus building
  int line_cursor = 0;

  function automatic void clear_lines();
    for (int index = 0; index < MAX_LINES; index++) begin
      line[index] = 64'h0000_0000_FFFF_FFFF;
      write_line[index] = 46'd0;
    end
    line_cursor = 0;
    line_count = 0;
  endfunction

  function automatic void set_token(int index, bit restart, int load_levels);
    line[index][59] = 1'b1;
    line[index][60] = restart;
    line[index][53:48] = 6'(load_levels);
  endfunction

  function automatic void set_write(int index, int select, int address, logic [31:0] data);
    write_line[index] = {1'b1, 4'(select), 9'(address), data};
  endfunction

  // One tile of events from line first_line on, with an upstream column and a best,
  // and with a bubble before an event at the given odds (in 1/16). Returns the line
  // after the tile.
  function automatic int add_tile(int first_line, int query_seed, int upstream_kind, int best_cost,
                                  int best_distance, int bubble_odds, int count = EVENTS);
    int index;
    int upstream;
    int query;
    index = first_line;
    upstream = 1000;
    query = 128;
    for (int e = 0; e < count; e++) begin
      while (e > 0 && int'($urandom_range(15)) < bubble_odds) begin
        line[index][47:40] = 8'($urandom);
        line[index][57] = 1'($urandom);
        line[index][58] = 1'($urandom);
        index = index + 1;
      end
      case (query_seed)
        0: query = int'($urandom_range(255));
        1: query = (e % 2 == 0) ? 0 : 255;
        3: query = 0;
        default: query = (query + int'($urandom_range(40)) - 20) & 255;
      endcase
      case (upstream_kind)
        0: upstream = SATURATED;
        1: upstream = upstream + int'($urandom_range(600));
        2: upstream = (e % 3 == 0) ? SATURATED : SATURATED - int'($urandom_range(3));
        default: upstream = int'($urandom_range(200));
      endcase
      upstream = saturate(upstream);
      line[index][56] = 1'b1;
      line[index][57] = (e == 0);
      line[index][58] = (e == count - 1);
      line[index][47:40] = 8'(query);
      line[index + 1][15:0] = 16'(upstream);
      if (e == count - 1) begin
        line[index + 2][31:16] = 16'(best_cost);
        line[index + 2][39:32] = 8'(best_distance);
      end
      index = index + 1;
    end
    return index;
  endfunction

  // Costs are held between events, as the upstream register would hold them.
  function automatic void hold_costs();
    for (int index = 1; index < line_count; index++) begin
      if (!line[index - 1][56]) begin
        line[index][15:0] = line[index - 1][15:0];
      end
    end
  endfunction

  function automatic void write_bank_lines(int first_line, int first_word, int words, int level_low,
                                           int level_high);
    logic [31:0] data;
    for (int word = 0; word < words; word++) begin
      for (int b = 0; b < 4; b++) begin
        data[8*b +: 8] = 8'(level_low + int'($urandom_range(level_high - level_low)));
      end
      set_write(first_line + word, 1, first_word + word, data);
    end
  endfunction

  // Lowest real cost of the last event on a line, from the model.
  function automatic int minimum_at(int last_line);
    int saved_count;
    saved_count = line_count;
    line_count = last_line + 1;
    model_lines();
    line_count = saved_count;
    return real_minimum;
  endfunction

  function automatic int last_line_after(int first_line);
    int at;
    at = first_line;
    while (!(line[at][56] && line[at][58])) begin
      at = at + 1;
    end
    return at;
  endfunction

  // tests
  task automatic test_case();
    logic [31:0] config_values [0:2];
    logic [31:0] bank_words [0:511];
    int mismatches;
    $readmemh({"tests/cases/", case_name, "/config.hex"}, config_values);
    $readmemh({"tests/cases/", case_name, "/bank.hex"}, bank_words);
    $readmemh({"tests/cases/", case_name, "/expected.hex"}, case_expected);
    if (int'(config_values[0]) != pe_count) begin
      error($sformatf("case %s was made for PE_COUNT %0d, the cluster has %0d", case_name, config_values[0],
                      pe_count));
      finish_test();
    end

    // bank first, through the reference input
    clear_lines();
    for (int word = 0; word < 512; word++) begin
      set_write(word, 1, word, bank_words[word]);
    end
    line_count = 520;
    model_lines();
    run_lines(-1);

    clear_lines();
    $readmemh({"tests/cases/", case_name, "/stimulus.hex"}, line);
    line_count = int'(config_values[1]);
    model_lines();

    // the bench model against the case file, which the design is checked with
    mismatches = 0;
    if (expected_count != int'(config_values[2])) begin
      error($sformatf("case expects %0d events, the stimulus has %0d", config_values[2], expected_count));
    end
    for (int k = 0; k < expected_count && k < int'(config_values[2]); k++) begin
      if (case_expected[k][15:0] != 16'(expected_cost[k]) || case_expected[k][31:16] != 16'(expected_best_cost[k])
          || case_expected[k][39:32] != 8'(expected_best_distance[k])
          || int'(case_expected[k][63:52]) != expected_line[k]) begin
        mismatches = mismatches + 1;
      end
      expected_cost[k] = int'(case_expected[k][15:0]);
      expected_best_cost[k] = int'(case_expected[k][31:16]);
      expected_best_distance[k] = int'(case_expected[k][39:32]);
    end
    if (mismatches > 0) begin
      $display("note: the bench model differs from expected.hex on %0d events", mismatches);
    end
    run_lines(-1);
  endtask

  task automatic test_tiles();
    int index;
    clear_lines();
    for (int tile = 0; tile < 4; tile++) begin
      write_bank_lines(tile * (pe_count / 4), tile * (pe_count / 4), pe_count / 4, (tile % 2 == 0) ? 0 : 200,
                       (tile % 2 == 0) ? 60 : 255);
    end

    // The tokens for tiles 1 to 3 follow event 0 of the tile before by 64 cycles.
    set_token(48, 1'b1, pe_count);
    index = 48 + 2 * pe_count + 24;
    for (int tile = 0; tile < 4; tile++) begin
      if (tile < 3) begin
        set_token(index + 64, 1'b0, pe_count);
      end
      index = add_tile(index, 2, (tile == 0) ? 0 : 1, SATURATED - tile * 5000, 37 * tile + 5, 0);
    end
    line_count = index + 4;
    hold_costs();
    model_lines();
    run_lines(-1);
  endtask

  task automatic test_pass();
    int index;
    int at;
    int levels [0:5];
    int tile_start [0:5];
    clear_lines();
    write_bank_lines(0, 0, 6 * (pe_count / 4), 0, 255);
    levels[0] = pe_count - 1;
    levels[1] = 1;
    levels[2] = 0;
    levels[3] = pe_count / 2;
    levels[4] = pe_count;
    levels[5] = 5;
    set_token(6 * (pe_count / 4) + 8, 1'b1, levels[0]);
    index = 6 * (pe_count / 4) + 8 + 2 * pe_count + 24;
    for (int tile = 0; tile < 6; tile++) begin
      tile_start[tile] = index;
      if (tile < 5) begin
        set_token(index + 64, 1'b0, levels[tile + 1]);
      end
      index = add_tile(index, 0, (tile == 0) ? 0 : 1, SATURATED, 3 * tile, (tile % 2 == 1) ? 3 : 0);
    end
    line_count = index + 4;
    hold_costs();

    // upstream bests equal to the lowest real cost (ties keep the upstream one), and one below it
    for (int tile = 0; tile < 6; tile++) begin
      if (tile == 0 || tile == 3 || tile == 4) begin
        at = last_line_after(tile_start[tile]);
        void'(minimum_at(at));
        line[at + 2][31:16] = 16'((tile == 4) ? real_minimum - 1 : real_minimum);
      end
    end
    model_lines();
    run_lines(-1);
  endtask

  task automatic test_extremes();
    int index;
    int tile_a;
    int tile_b;
    clear_lines();
    for (int word = 0; word < pe_count / 4; word++) begin
      set_write(word, 1, word, (word % 2 == 0) ? 32'hFFFF_FFFF : 32'h00FF_00FF);
    end
    for (int word = pe_count / 4; word < pe_count / 2; word++) begin
      set_write(word, 1, word, 32'h0000_0000);
    end

    // a well matched tile with rising costs at the last PEs, so that the first row of
    // the next tile has a diagonal below both other operands, which must not be taken
    for (int word = pe_count / 2; word < 3 * pe_count / 4; word++) begin
      set_write(word, 1, word, (word == 3 * pe_count / 4 - 1) ? 32'h6E64_6464 : 32'h6464_6464);
    end
    for (int word = 3 * pe_count / 4; word < pe_count; word++) begin
      set_write(word, 1, word, $urandom);
    end
    for (int word = pe_count; word < 5 * pe_count / 4; word++) begin
      set_write(word, 1, word, 32'hFFFF_FFFF);
    end
    set_token(5 * pe_count / 4 + 8, 1'b1, pe_count);
    index = 5 * pe_count / 4 + 8 + 2 * pe_count + 24;
    set_token(index + 64, 1'b0, pe_count);
    index = add_tile(index, 1, 2, SATURATED, 0, 0);
    set_token(index + 64, 1'b0, pe_count);
    index = add_tile(index, 1, 1, 0, 200, 0);
    tile_a = index;
    set_token(index + 64, 1'b0, pe_count);
    index = add_tile(index, 0, 3, SATURATED, 0, 0);
    for (int at = tile_a; at < index; at++) begin
      if (line[at][56]) begin
        line[at][47:40] = line[at][58] ? 8'd103 : 8'd100;
      end
    end
    tile_b = index;
    set_token(index + 64, 1'b0, pe_count);
    index = add_tile(index, 0, 3, SATURATED, 0, 0);
    line[tile_b][47:40] = 8'd255;

    // More than 256 events after a first flag is the only way to carry a sum past 0xFFFF.
    index = add_tile(index, 3, 0, SATURATED, 0, 0, 300);
    line_count = index + 4;
    hold_costs();
    model_lines();
    run_lines(-1);
  endtask

  task automatic test_ref_forward();
    int index;
    int select;
    clear_lines();

    // writes for every select, each word written for this cluster first and then
    // overwritten for the others
    for (int word = 0; word < 2 * (pe_count / 4); word++) begin
      set_write(3 * word, 1, word, $urandom);
      set_write(3 * word + 1, 2 << (word % 3), word, $urandom);
      if (word % 2 == 0) begin
        set_write(3 * word + 2, 0, word, $urandom);
      end
    end
    for (int index2 = 6 * (pe_count / 4); index2 < 6 * (pe_count / 4) + 64; index2++) begin
      select = 1 << int'($urandom_range(3));
      set_write(index2, (select == 1) ? 8 : select, int'($urandom_range(511)), $urandom);
    end
    set_token(6 * (pe_count / 4) + 80, 1'b1, pe_count);
    index = 6 * (pe_count / 4) + 80 + 2 * pe_count + 24;
    set_token(index + 64, 1'b0, pe_count);

    // writes to other clusters while the tiles run
    for (int at = index; at < index + 2 * EVENTS; at += 5) begin
      set_write(at, 2 << int'($urandom_range(2)), int'($urandom_range(511)), $urandom);
    end
    index = add_tile(index, 0, 0, SATURATED, 0, 0);
    index = add_tile(index, 2, 3, 5000, 9, 0);
    line_count = index + 4;
    hold_costs();
    model_lines();
    run_lines(-1);
  endtask

  task automatic test_reset();
    int index;
    int stop;
    clear_lines();
    write_bank_lines(0, 0, 3 * (pe_count / 4), 30, 220);
    set_token(24, 1'b1, pe_count);
    index = 24 + 2 * pe_count + 24;
    set_token(index + 64, 1'b0, pe_count);
    index = add_tile(index, 0, 0, SATURATED, 0, 0);

    // stopped by the reset with events in every PE and a tile load under way
    set_token(index + 64, 1'b0, pe_count);
    stop = index + 70;
    index = add_tile(index, 0, 1, SATURATED, 0, 0);
    line_count = index + 4;
    hold_costs();
    model_lines();
    run_lines(stop);

    // The bank keeps its words through the reset, and a restart token loads tile 0 again.
    reset_cluster();
    repeat (2 * pe_count) begin
      @(negedge clk);
      if (chain_out_valid !== 1'b0 || chain_out_load !== 1'b0) begin
        error("chain output valid after reset without input");
      end
    end
    clear_lines();
    set_token(4, 1'b1, pe_count - 3);
    index = 4 + 2 * pe_count + 24;
    set_token(index + 64, 1'b0, pe_count);
    index = add_tile(index, 2, 0, SATURATED, 0, 0);
    index = add_tile(index, 0, 1, 30000, 4, 0);
    line_count = index + 4;
    hold_costs();
    model_lines();
    run_lines(-1);
  endtask

  // Short resets
  // Every reset lasts the synchronizer's two edges and falls in the first cycles of a
  // tile load, at one depth of event 0 in the chain, or around the last event and its
  // best at the chain end. Even runs send their restart token in the first cycle after
  // the reset and odd runs after P + 4 idle cycles. The last run is a full chunk.
  task automatic test_reset_sweep();
    int wait_cycles;
    int token_line;
    int index;
    int stops [$];
    clear_lines();
    write_bank_lines(0, 0, 2 * (pe_count / 4), 20, 235);
    line_count = 2 * (pe_count / 4) + 4;
    model_lines();
    run_lines(-1);
    reset_cluster(2);

    // stops counted from the restart token
    wait_cycles = 6 * pe_count + 32;
    for (int d = 1; d <= 6; d++) begin
      stops.push_back(d);
    end
    for (int d = 1; d <= pe_count + 3; d++) begin
      stops.push_back(wait_cycles + d);
    end
    for (int d = pe_count - 2; d <= pe_count + 5; d++) begin
      stops.push_back(wait_cycles + EVENTS - 1 + d);
    end
    stops.push_back(-1);

    foreach (stops[s]) begin
      token_line = (s % 2 == 1) ? pe_count + 4 : 0;
      clear_lines();
      set_token(token_line, 1'b1, pe_count - s % 4);
      index = token_line + wait_cycles;
      set_token(index + 64, 1'b0, pe_count);
      index = add_tile(index, 0, 0, SATURATED, 0, 0);
      index = add_tile(index, 2, 1, SATURATED, 0, 0);
      line_count = index + 4;
      hold_costs();
      model_lines();
      if (stops[s] < 0) begin
        run_lines(-1);
      end else begin
        run_lines(token_line + stops[s]);
        reset_cluster(2);
      end
    end
  endtask

  // Probe tiles
  // Every real PE but one holds level 0 and every query is high, so the only cheap
  // column is the probe PE and the chain end carries any error made in it. The tile
  // before a probe leaves small costs in the probe PE and its upstream neighbour, which
  // a first event must not use as own or diagonal operands.
  function automatic logic [31:0] tile_word(int kind, int probe, int probe_level, int word);
    logic [31:0] data;
    int pe;
    for (int b = 0; b < 4; b++) begin
      pe = 4 * word + b;
      case (kind)
        0: data[8*b +: 8] = 8'd100;
        1: data[8*b +: 8] = (pe < probe) ? 8'd100 : 8'd110;
        default: data[8*b +: 8] = (pe == probe) ? 8'(probe_level) : 8'd0;
      endcase
    end
    return data;
  endfunction

  task automatic test_probes();
    int kinds [0:31];
    int probes [0:31];
    int probe_levels [0:31];
    int queries [0:31];
    int tiles;
    int index;
    int first_line;
    int best_cost;
    int best_distance;
    int probe_pe [0:4];
    probe_pe[0] = 3;
    probe_pe[1] = 9;
    probe_pe[2] = pe_count / 2 - 1;
    probe_pe[3] = pe_count - 7;
    probe_pe[4] = pe_count - 3;

    // Each probe PE is met after a flat tile (own and diagonal equal), after a raised tile
    // (diagonal below own) and with costs that cross 0x8000 one column upstream of it.
    tiles = 0;
    for (int p = 0; p < 5; p++) begin
      for (int variant = 0; variant < 2; variant++) begin
        kinds[tiles] = variant;
        probes[tiles] = probe_pe[p];
        queries[tiles] = 100;
        kinds[tiles + 1] = 2;
        probes[tiles + 1] = probe_pe[p];
        probe_levels[tiles + 1] = 8'hFB;
        queries[tiles + 1] = 8'hFB;
        tiles = tiles + 2;
      end
      kinds[tiles] = 2;
      probes[tiles] = probe_pe[p];
      probe_levels[tiles] = 254;
      queries[tiles] = 255;
      tiles = tiles + 1;
    end

    clear_lines();
    for (int tile = 0; tile < tiles; tile++) begin
      for (int word = 0; word < pe_count / 4; word++) begin
        set_write(tile * (pe_count / 4) + word, 1, tile * (pe_count / 4) + word,
                  tile_word(kinds[tile], probes[tile], probe_levels[tile], word));
      end
    end
    first_line = tiles * (pe_count / 4) + 8;
    set_token(first_line, 1'b1, pe_count);
    index = first_line + 2 * pe_count + 24;

    // Upstream bests of cost 0 always win, so their distances run through 32 to 63 and on.
    for (int tile = 0; tile < tiles; tile++) begin
      if (tile < tiles - 1) begin
        set_token(index + 64, 1'b0, pe_count);
      end
      best_cost = (tile % 3 == 1) ? 0 : SATURATED;
      best_distance = (tile % 3 == 1) ? 24 + 3 * tile : tile;
      first_line = index;
      index = add_tile(index, 3, 0, best_cost, best_distance, 0);
      for (int at = first_line; at < index; at++) begin
        line[at][47:40] = 8'(queries[tile]);
      end
      if (kinds[tile] < 2) begin
        line[index - 1][47:40] = 8'd103;
      end
    end
    line_count = index + 4;
    hold_costs();
    model_lines();
    run_lines(-1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tiles";
    end
    void'($value$plusargs("case=%s", case_name));
    for (int word = 0; word < 512; word++) begin
      bank[word] = 32'd0;
    end
    for (int j = 0; j < MAX_PE; j++) begin
      shadow_level[j] = 0;
      shadow_pass[j] = 1'b0;
      level[j] = 0;
      pass[j] = 1'b0;
      column[j] = 0;
    end

    repeat (3) @(posedge clk);
    reset_cluster();
    repeat (4) @(posedge clk);
    measure_latency();
`ifdef CHECK_GROUP_GATES
    start_gate_check();
`endif
    case (test_name)
      "case":        test_case();
      "tiles":       test_tiles();
      "pass":        test_pass();
      "extremes":    test_extremes();
      "ref_forward": test_ref_forward();
      "reset":       test_reset();
      "reset_sweep": test_reset_sweep();
      "probes":      test_probes();
      default:       error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule

`ifdef CHECK_GROUP_GATES
// Enable of one group clock gate against the bench's quiet count
module group_gate_check (
  input wire clock,
  input wire enable
);

  int group = -1;
  bit wrong = 1'b0;

  // group number from the instance path, -1 for the shadow and level gates
  function automatic int group_of(string path);
    string head;
    string tail;
    int    stop;
    head = "pe_group[";
    tail = "].u_group_clock_gate.";
    for (int at = 0; at + head.len() <= path.len(); at++) begin
      if (path.substr(at, at + head.len() - 1) == head) begin
        stop = at + head.len();
        while (stop < path.len() && path[stop] >= "0" && path[stop] <= "9") begin
          stop++;
        end
        if (stop > at + head.len() && path.substr(stop, stop + tail.len() - 1) == tail) begin
          return path.substr(at + head.len(), stop - 1).atoi();
        end
      end
    end
    return -1;
  endfunction

  initial begin
    group = group_of($sformatf("%m"));
    pe_cluster_tb.gate_cells++;
    if (group >= 0) begin
      pe_cluster_tb.group_gates++;
    end
  end

  // Checked mid-cycle, when the enable and the model have both settled. Only the first
  // cycle of each wrong stretch is reported.
  always @(negedge clock) begin
    if (group >= 0 && pe_cluster_tb.gate_check_on) begin
      if (enable !== pe_cluster_tb.group_open(group) && !wrong) begin
        pe_cluster_tb.error($sformatf("group %0d clock gate enable %b, expected %b (quiet count %0d, input moving %b, closes at %0d)",
                                      group, enable, pe_cluster_tb.group_open(group), pe_cluster_tb.quiet_count,
                                      pe_cluster_tb.input_moving, pe_cluster_tb.closing_count(group)));
      end
      wrong = (enable !== pe_cluster_tb.group_open(group));
    end
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_1 group_gate_check group_gate_check (.clock(CLK), .enable(GATE));
`endif
