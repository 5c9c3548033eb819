--- a/rtl/control.v
+++ b/rtl/control.v
@@ -36,6 +36,7 @@
     input  wire [16:0] chunk_cycles,
     input  wire [7:0]  slot_busy,
     input  wire [15:0] dropped_count,
+    input  wire        flat_result,
 
     // reference writes into the cluster chain
     output reg         ref_in_valid,
@@ -62,6 +63,7 @@
 
     reg  core_reset_flag;
     reg  ref_error;
+    reg  flat_seen;
     reg  [3:0] reference_settle;
     reg        request_dropped;
 
@@ -175,6 +177,7 @@
         if (!rst_n) begin
             core_reset_flag <= 1'b1;
             ref_error <= 1'b0;
+            flat_seen <= 1'b0;
         end else begin
             if (write_status && access_write_data[1]) begin
                 core_reset_flag <= 1'b0;
@@ -184,6 +187,12 @@
             end else if (refused) begin
                 ref_error <= 1'b1;
             end
+            // a flat result wins over a clear in the same cycle
+            if (flat_result) begin
+                flat_seen <= 1'b1;
+            end else if (write_status && access_write_data[3]) begin
+                flat_seen <= 1'b0;
+            end
         end
     end
 
@@ -209,9 +218,9 @@
 
     always @(*) begin
         case (access_address)
-            ADDRESS_ID: register_value = {16'h5255, 8'h02, PE_COUNT_FIELD};
+            ADDRESS_ID: register_value = {16'h5255, 8'h03, PE_COUNT_FIELD};
             ADDRESS_CONTROL: register_value = {28'd0, eject_flat, eject_on_match, eject_enable, run};
-            ADDRESS_STATUS: register_value = {16'd0, slot_busy, 5'd0, ref_error, core_reset_flag, engine_idle};
+            ADDRESS_STATUS: register_value = {16'd0, slot_busy, 4'd0, flat_seen, ref_error, core_reset_flag, engine_idle};
             ADDRESS_REF_LENGTH: register_value = {18'd0, ref_length};
             ADDRESS_THRESHOLD: register_value = {16'd0, threshold};
             ADDRESS_MIN_MAD: register_value = {20'd0, min_mad};
--- a/rtl/read_until_filter.v
+++ b/rtl/read_until_filter.v
@@ -459,6 +459,9 @@
         .read_data         (read_data)
     );
 
+    // result word bit 44 is its flat flag
+    wire flat_result = result_write && result_word[44];
+
     control #(
         .PE_COUNT (PE_COUNT)
     ) u_control (
@@ -483,6 +486,7 @@
         .chunk_cycles      (chunk_cycles),
         .slot_busy         (slot_busy),
         .dropped_count     (dropped_count),
+        .flat_result       (flat_result),
         .ref_in_valid      (ref_valid[0]),
         .ref_in_select     (ref_select[0]),
         .ref_in_address    (ref_address[0]),
--- a/tb/read_until_filter_tb.sv
+++ b/tb/read_until_filter_tb.sv
@@ -20,11 +20,12 @@
   localparam logic [31:0] CONTROL_EJECT_ON_MATCH = 32'h4;
   localparam logic [31:0] CONTROL_EJECT_FLAT     = 32'h8;
 
-  localparam logic [7:0] VERSION = 8'h02;
+  localparam logic [7:0] VERSION = 8'h03;
 
   localparam logic [31:0] STATUS_IDLE       = 32'h1;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
   localparam logic [31:0] STATUS_REF_ERROR  = 32'h4;
+  localparam logic [31:0] STATUS_FLAT_SEEN  = 32'h8;
 
   localparam int EVENTS = 256;
   localparam int MAX_LENGTH = 8192;
@@ -1869,7 +1870,7 @@
     watchdog_cycles = 160000;
     ready_mode = 1;
     power_on();
-    expect_register(ADDRESS_ID, 32'h5255_0224, "ID");
+    expect_register(ADDRESS_ID, {16'h5255, VERSION, 8'h24}, "ID");
     run_case("flat", 1'b0);
     case_mode = 1'b0;
     exact_slot = 1'b0;
@@ -2406,6 +2407,183 @@
     check_ejects_drained();
   endtask
 
+  // flat_seen
+  // Cycles from the fill of a flat chunk to the edge after its result enters the queue,
+  // while the normalizer and the engine wait for work, learned from the first flat chunk.
+  longint flat_delay = 0;
+  int coincidences = 0;
+
+  // Back to back and with no stray words, so that the fill cycle is known when pushed.
+  task automatic push_flat_read(int index, int channel);
+    make_flat_read(index, channel, 2000);
+    for (int e = 0; e < EVENTS; e++) begin
+      push_word(0, e == 0, channel, int'(read_level[index][e]));
+    end
+  endtask
+
+  // One flat chunk against a STATUS write of flat_seen's bit. The write is performed at
+  // the third clk edge after the cfg_clk edge that samples the request, and the read is
+  // timed so that its result enters the queue offset edges after that one. Both edges are
+  // then measured, so the outcome is judged on what happened, and a write that meets the
+  // result at one edge must leave flat_seen set.
+  task automatic flat_clear_trial(int offset, int index, int channel);
+    realtime cfg_edge;
+    realtime clk_edge;
+    realtime sample_time;
+    real phase;
+    real margin;
+    longint now_cycle;
+    longint access_cycle;
+    longint fill_cycle;
+    longint result_edge;
+    realtime expected_ack;
+    logic [31:0] value;
+    string what;
+    int first;
+    int step;
+    what = $sformatf("flat_seen clear at offset %0d, cfg_clk %0.1f ns", offset, cfg_period);
+
+    register_write(ADDRESS_STATUS, STATUS_FLAT_SEEN);
+    expect_status(32'h0, STATUS_FLAT_SEEN, {what, ", before the trial"});
+
+    // the cfg_clk edge that will sample the write, clear of every clk edge by 1 ns
+    @(posedge cfg_clk);
+    cfg_edge = $realtime;
+    @(posedge clk);
+    clk_edge = $realtime;
+    now_cycle = macro_cycle;
+    step = int'((flat_delay + EVENTS + 64) * clk_period / cfg_period) + 1;
+    do begin
+      sample_time = cfg_edge + step * cfg_period;
+      phase = (sample_time - clk_edge) / clk_period;
+      margin = (phase - $floor(phase)) * clk_period;
+      step = step + 1;
+    end while (margin < 1.0 || margin > clk_period - 1.0);
+    access_cycle = now_cycle + longint'($floor(phase)) + 3;
+    fill_cycle = access_cycle + offset + 1 - flat_delay;
+
+    // The words are pushed on a falling edge, so the last one goes out at the fill cycle.
+    while (macro_cycle < fill_cycle - EVENTS) begin
+      @(posedge clk);
+    end
+    @(negedge clk);
+    first = received_count;
+    push_flat_read(index, channel);
+
+    // request raised on the falling cfg_clk edge before the sampling one
+    if ($realtime < sample_time - cfg_period * 0.75) begin
+      #(sample_time - cfg_period * 0.75 - $realtime);
+    end
+    raise_request(1'b1, ADDRESS_STATUS, STATUS_FLAT_SEEN);
+    @(posedge cfg_clk);
+    if ($realtime < sample_time - 0.01 || $realtime > sample_time + 0.01) begin
+      error($sformatf("%s: the request is sampled at %0.3f ns, expected %0.3f ns", what, $realtime, sample_time));
+    end
+    wait_access_edge($realtime);
+    if (macro_cycle != access_cycle) begin
+      error($sformatf("%s: access edge at cycle %0d, expected %0d", what, macro_cycle, access_cycle));
+    end
+    wait_acknowledge_edge($realtime);
+    expected_ack = $realtime;
+    complete_request(what);
+    if (ack_rise_time != expected_ack) begin
+      error($sformatf("%s: cfg_ack rises at %0.3f ns, expected %0.3f ns", what, ack_rise_time, expected_ack));
+    end
+
+    // outcome, by the edges that were seen
+    wait_results(first + 1, 3 * chunk_span(), what);
+    if (received_count <= first) begin
+      return;
+    end
+    result_edge = received_cycles[first] - 1;
+    register_read(ADDRESS_STATUS, value);
+    $display("%s: write performed at edge %0d, flat result entered the queue at edge %0d, flat_seen %0d", what,
+             access_cycle, result_edge, value[3]);
+    if (result_edge == access_cycle) begin
+      coincidences = coincidences + 1;
+    end
+    if (value[3] !== (result_edge >= access_cycle)) begin
+      error($sformatf("%s: flat_seen %0d after a clear at edge %0d and a flat result at edge %0d", what, value[3],
+                      access_cycle, result_edge));
+    end
+  endtask
+
+  task automatic test_flat_seen();
+    int first;
+    logic [31:0] value;
+    watchdog_cycles = macro_cycle + 60000;
+    power_on();
+    expect_register(ADDRESS_ID, {16'h5255, VERSION, 8'(pe_count)}, "ID");
+    expect_status(STATUS_IDLE | STATUS_CORE_RESET, 32'hFFFF_FFFF, "after power-on");
+    register_write(ADDRESS_STATUS, STATUS_CORE_RESET);
+
+    // Four levels, one in each bank's first word, keep the chunks short.
+    reference_length = 4;
+    make_reference(4);
+    register_write(ADDRESS_REF_LENGTH, 32'd4);
+    for (int bank = 0; bank < 4; bank++) begin
+      register_write(ADDRESS_REFERENCE + 16'(bank * 512), bank_word(4, bank, 0));
+    end
+    configure(0, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE | CONTROL_EJECT_FLAT);
+
+    // a flat chunk sets it, and writes without bit 3 leave it
+    first = received_count;
+    push_flat_read(0, 70);
+    wait_results(first + 1, 3 * chunk_span(), "first flat chunk");
+    if (received_count <= first) begin
+      return;
+    end
+    flat_delay = received_cycles[first] - received_fills[first];
+    $display("flat chunk: %0d cycles from its fill to the edge after its result", flat_delay);
+    if (!received_words[first][44]) begin
+      error($sformatf("the first flat chunk is not flat: %s", describe(received_words[first])));
+    end
+    expect_status(STATUS_FLAT_SEEN, 32'hFFFF_FFFF, "after a flat result");
+    make_random_read(1, 71);
+    push_reads(1, 1, 0, EVENTS - 1, 0);
+    register_write(ADDRESS_STATUS, 32'h0);
+    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "after a write of 0");
+    register_write(ADDRESS_STATUS, STATUS_CORE_RESET | STATUS_REF_ERROR);
+    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "after a write of bits 1 and 2");
+    register_write(ADDRESS_STATUS, ~STATUS_FLAT_SEEN);
+    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "after a write of all bits but 3");
+    register_write(ADDRESS_STATUS, STATUS_FLAT_SEEN);
+    expect_status(32'h0, 32'h0000_00FF, "after a write of bit 3");
+
+    // a chunk that is not flat leaves it clear
+    wait_results(first + 2, 3 * chunk_span(), "chunk that is not flat");
+    if (received_count > first + 1 && received_words[first + 1][44]) begin
+      error($sformatf("the random read gives a flat chunk: %s", describe(received_words[first + 1])));
+    end
+    expect_status(32'h0, 32'h0000_00FF, "after a result that is not flat");
+
+    // clears one edge after, and at the edge of, a flat result
+    flat_clear_trial(-1, 2, 72);
+    flat_clear_trial(0, 3, 73);
+
+    // core reset, then an access in its first cycle
+    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "before the core reset");
+    core_reset_pulse(20);
+    expect_status(STATUS_IDLE | STATUS_CORE_RESET, 32'hFFFF_FFFF, "first access after the core reset");
+    forget_ejects_before_reset();
+
+    // second clock ratio, with a clear one edge before a flat result
+    set_cfg_period(SECOND_CFG_PERIOD);
+    register_write(ADDRESS_REF_LENGTH, 32'd4);
+    configure(0, 1, CONTROL_RUN | CONTROL_EJECT_ENABLE | CONTROL_EJECT_FLAT);
+    flat_clear_trial(1, 4, 74);
+    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "at the second clock ratio");
+    register_write(ADDRESS_STATUS, STATUS_CORE_RESET | STATUS_REF_ERROR);
+    expect_status(STATUS_FLAT_SEEN, STATUS_FLAT_SEEN, "after a write of bits 1 and 2 at the second clock ratio");
+    register_write(ADDRESS_STATUS, STATUS_FLAT_SEEN);
+    expect_status(32'h0, 32'h0000_00FF, "after a write of bit 3 at the second clock ratio");
+
+    if (coincidences == 0) begin
+      error("no STATUS write met a flat result at one edge");
+    end
+    check_ejects_drained();
+  endtask
+
   task automatic test_raw();
     watchdog_cycles = 40000;
     power_on();
@@ -2451,15 +2629,8 @@
     end
   endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    void'($value$plusargs("case=%s", case_name));
-    void'($value$plusargs("cases=%s", case_root));
-    exact_slot = $test$plusargs("exact_slot");
-    verbose = $test$plusargs("verbose");
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload":         test_workload();
       "case":             test_case();
       "core_reset":       test_core_reset();
@@ -2477,8 +2648,29 @@
       "timeout":          test_timeout();
       "raw":              test_raw();
       "queue":            test_queue();
-      default:            error($sformatf("unknown test %s", test_name));
+      "flat_seen":        test_flat_seen();
+      default:            error($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // A run may chain tests, named with commas between them, to stay within the
+  // sign-off command's twelve runs.
+  initial begin
+    int start;
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "workload";
+    end
+    void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases=%s", case_root));
+    exact_slot = $test$plusargs("exact_slot");
+    verbose = $test$plusargs("verbose");
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
     if (slot_ambiguities > 0 && !case_mode) begin
       error($sformatf("%0d read starts met a slot whose release time the bench does not know",
                       slot_ambiguities));
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=ref_write_busy",
       "+test=read_restart",
       "+test=timeout",
-      "+test=raw",
+      "+test=raw,flat_seen",
       "+test=queue"
     ]
   },
--- a/model/ruf_model.py
+++ b/model/ruf_model.py
@@ -18,11 +18,12 @@
 TIMEOUT_MARGIN = 8
 
 # register fields
-VERSION = 0x02
+VERSION = 0x03
 CONTROL_RUN = 0x1
 CONTROL_EJECT_ENABLE = 0x2
 CONTROL_EJECT_ON_MATCH = 0x4
 CONTROL_EJECT_FLAT = 0x8
+STATUS_FLAT_SEEN = 0x8
 
 
 def identity(pe_count):
@@ -30,6 +31,16 @@
     return 0x52550000 | VERSION << 8 | pe_count
 
 
+def flat_seen(seen, flat_result, status_write):
+    """STATUS.flat_seen after one cycle: a flat result entering the queue sets
+    it, a write of STATUS with bit 3 set clears it, and a set wins."""
+    if flat_result:
+        return True
+    if status_write is not None and status_write & STATUS_FLAT_SEEN:
+        return False
+    return seen
+
+
 def sat16(value):
     return min(value, SATURATED)
 
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -301,8 +301,19 @@
     identity = model.identity(36)
     if bad:
         identity ^= 1 << 9
-    if identity != 0x52550224:
-        failures.append("ID for PE_COUNT 36 is %08x, expected 52550224" % identity)
+    if identity != 0x52550324:
+        failures.append("ID for PE_COUNT 36 is %08x, expected 52550324" % identity)
+
+    # flat_seen: set, kept, cleared only by bit 3, and a set wins over a clear
+    steps = [(False, None, False), (True, None, True), (False, 0x6, True), (False, None, True),
+             (True, 0x8, True), (False, 0x8, False), (False, None, False)]
+    seen = False
+    for flat_result, status_write, expected in steps:
+        seen = model.flat_seen(seen, flat_result, status_write)
+        if bad and status_write == 0x8 and flat_result:
+            seen = False
+        if seen != expected:
+            failures.append("flat_seen after %r is %r, expected %r" % ((flat_result, status_write), seen, expected))
     return failures
 
 
