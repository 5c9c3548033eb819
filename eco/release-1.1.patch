diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -281,13 +281,14 @@
    * - 0x0000
      - ``ID``
      - RO
-     - 0x5255_0124
-     - [31:16] 0x5255, [15:8] version 0x01, [7:0] ``PE_COUNT`` (36)
+     - 0x5255_0224
+     - [31:16] 0x5255, [15:8] version 0x02, [7:0] ``PE_COUNT`` (36)
    * - 0x0001
      - ``CONTROL``
      - RW
      - 0
-     - [0] ``run``, [1] ``eject_enable``, [2] ``eject_on_match``
+     - [0] ``run``, [1] ``eject_enable``, [2] ``eject_on_match``,
+       [3] ``eject_flat``
    * - 0x0002
      - ``STATUS``
      - RO, W1C
@@ -308,7 +309,7 @@
      - ``MIN_MAD``
      - RW
      - 1
-     - [11:0] a chunk whose MAD < ``MIN_MAD`` is flat and never ejected
+     - [11:0] a chunk whose MAD < ``MIN_MAD`` is flat
    * - 0x0006
      - ``TIMEOUT``
      - RW
@@ -338,7 +339,12 @@
 ``CONTROL.run`` starts the engine. Clearing it stops the engine after the
 current chunk, which completes and gives its result. ``eject_enable`` allows
 eject commands, and ``eject_on_match`` selects whether matching (1) or
-non-matching (0) reads are ejected.
+non-matching (0) reads are ejected. A flat chunk (MAD < ``MIN_MAD``) is taken
+as a blocked or empty pore and follows ``eject_flat`` instead: with
+``eject_flat`` = 1 it is ejected, whatever its cost, and with 0 it never is.
+The version field of ``ID`` is 0x02 in this revision, which added
+``eject_flat``. With ``eject_flat`` = 0 the block behaves exactly as revision
+0x01.
 
 ``STATUS.idle`` is 1 when ``run`` is 0 and the engine has stopped, that is
 when the result of its last chunk has been written and any start-up wait has
@@ -356,9 +362,13 @@
 ``REF_LENGTH``, is given in the design plan, section Reference layout. The
 host reads ``PE_COUNT`` from ``ID``.
 
-``THRESHOLD``, ``MIN_MAD``, ``REF_LENGTH``, ``eject_enable`` and
-``eject_on_match`` are sampled when the engine takes a chunk, five cycles
-before its first event enters the chain, and apply to that chunk to the end.
+``THRESHOLD``, ``MIN_MAD``, ``REF_LENGTH``, ``eject_enable``,
+``eject_on_match`` and ``eject_flat`` are sampled when the engine takes a
+chunk, five cycles before its first event enters the chain, and apply to that
+chunk to the end. A write to ``CONTROL`` (or to any of these registers) while
+a chunk is in the chain therefore changes nothing for that chunk or for a
+chunk already taken, and applies from the next chunk that the engine takes.
+The value read back is the value written, from the acknowledge on.
 Timeout ticks come every 1,024 cycles. A capturing slot is freed once it has
 seen ``TIMEOUT`` or more ticks since its last event word, which is between
 (``TIMEOUT`` - 1) x 1,024 + 1 and ``TIMEOUT`` x 1,024 cycles of silence, plus
@@ -411,8 +421,9 @@
      - sequence
      - counts results modulo 8, 0 for the first result after a core reset
 
-The eject bit is ``eject_enable`` and not stale and not flat and (match =
-``eject_on_match``), with stale as it stands when the eject command is sent,
+The eject bit is ``eject_enable`` and not stale and (``eject_flat`` if the
+chunk is flat, else match = ``eject_on_match``), with the chunk's sampled
+configuration and with stale as it stands when the eject command is sent,
 one cycle before the result enters the queue. A word can therefore show both
 eject and stale, when the read start came after the eject was sent.
 
@@ -703,9 +714,13 @@
        idle)
      - Acknowledged without effect, ``ref_error`` set. The running chunks
        and their results are unchanged.
-   * - ``THRESHOLD``, ``MIN_MAD`` or eject bits written during a chunk
+   * - ``THRESHOLD``, ``MIN_MAD`` or eject bits (``eject_enable``,
+       ``eject_on_match``, ``eject_flat``) written during a chunk
      - The chunk keeps the values it sampled, and the next chunk takes the
        new ones.
+   * - Eject bits written at the edge at which the engine takes a chunk
+     - The register changes at that edge, and the chunk samples the value
+       from before it. The next chunk takes the new value.
    * - ``run`` cleared at the edge at which the engine takes its next chunk
      - The chunk is taken and runs to completion, then the engine stops.
    * - ``run`` cleared, then set again before the current chunk ends
diff -ruN a/rtl/control.v b/rtl/control.v
--- a/rtl/control.v
+++ b/rtl/control.v
@@ -25,6 +25,7 @@
     output reg         run,
     output reg         eject_enable,
     output reg         eject_on_match,
+    output reg         eject_flat,
     output reg  [13:0] ref_length,
     output reg  [15:0] threshold,
     output reg  [11:0] min_mad,
@@ -142,6 +143,7 @@
             run <= 1'b0;
             eject_enable <= 1'b0;
             eject_on_match <= 1'b0;
+            eject_flat <= 1'b0;
             ref_length <= 14'd8192;
             threshold <= 16'd0;
             min_mad <= 12'd1;
@@ -151,6 +153,7 @@
                 run <= access_write_data[0];
                 eject_enable <= access_write_data[1];
                 eject_on_match <= access_write_data[2];
+                eject_flat <= access_write_data[3];
             end
             if (length_accepted) begin
                 ref_length <= access_write_data[13:0];
@@ -206,8 +209,8 @@
 
     always @(*) begin
         case (access_address)
-            ADDRESS_ID: register_value = {16'h5255, 8'h01, PE_COUNT_FIELD};
-            ADDRESS_CONTROL: register_value = {29'd0, eject_on_match, eject_enable, run};
+            ADDRESS_ID: register_value = {16'h5255, 8'h02, PE_COUNT_FIELD};
+            ADDRESS_CONTROL: register_value = {28'd0, eject_flat, eject_on_match, eject_enable, run};
             ADDRESS_STATUS: register_value = {16'd0, slot_busy, 5'd0, ref_error, core_reset_flag, engine_idle};
             ADDRESS_REF_LENGTH: register_value = {18'd0, ref_length};
             ADDRESS_THRESHOLD: register_value = {16'd0, threshold};
diff -ruN a/rtl/decision.v b/rtl/decision.v
--- a/rtl/decision.v
+++ b/rtl/decision.v
@@ -30,6 +30,7 @@
     input  wire [11:0] context_min_mad,
     input  wire        context_eject_enable,
     input  wire        context_eject_on_match,
+    input  wire        context_eject_flat,
     input  wire        read_start_seen,
     input  wire [8:0]  read_start_channel,
 
@@ -164,7 +165,7 @@
     wire match = (chunk_cost <= context_threshold);
     wire flat = (context_mad < context_min_mad);
     wire stale = context_stale || (read_start_seen && read_start_channel == context_channel);
-    wire eject = context_eject_enable && !stale && !flat && (match == context_eject_on_match);
+    wire eject = context_eject_enable && !stale && (flat ? context_eject_flat : (match == context_eject_on_match));
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/read_until_filter.v b/rtl/read_until_filter.v
--- a/rtl/read_until_filter.v
+++ b/rtl/read_until_filter.v
@@ -100,6 +100,7 @@
     wire        run;
     wire        eject_enable;
     wire        eject_on_match;
+    wire        eject_flat;
     wire [13:0] ref_length;
     wire [15:0] threshold;
     wire [11:0] min_mad;
@@ -333,6 +334,7 @@
     wire [11:0] context_min_mad;
     wire        context_eject_enable;
     wire        context_eject_on_match;
+    wire        context_eject_flat;
 
     tile_control #(
         .PE_COUNT (PE_COUNT)
@@ -345,6 +347,7 @@
         .min_mad                (min_mad),
         .eject_enable           (eject_enable),
         .eject_on_match         (eject_on_match),
+        .eject_flat             (eject_flat),
         .idle                   (tile_idle),
         .chunk_cycles           (chunk_cycles),
         .chunk_ready            (chunk_ready),
@@ -372,6 +375,7 @@
         .context_min_mad        (context_min_mad),
         .context_eject_enable   (context_eject_enable),
         .context_eject_on_match (context_eject_on_match),
+        .context_eject_flat     (context_eject_flat),
         .chain_in_valid         (chain_valid[0]),
         .chain_in_first         (chain_first[0]),
         .chain_in_last          (chain_last[0]),
@@ -407,6 +411,7 @@
         .context_min_mad         (context_min_mad),
         .context_eject_enable    (context_eject_enable),
         .context_eject_on_match  (context_eject_on_match),
+        .context_eject_flat      (context_eject_flat),
         .read_start_seen         (read_start_seen),
         .read_start_channel      (read_start_channel),
         .result_write            (result_write),
@@ -468,6 +473,7 @@
         .run               (run),
         .eject_enable      (eject_enable),
         .eject_on_match    (eject_on_match),
+        .eject_flat        (eject_flat),
         .ref_length        (ref_length),
         .threshold         (threshold),
         .min_mad           (min_mad),
diff -ruN a/rtl/tile_control.v b/rtl/tile_control.v
--- a/rtl/tile_control.v
+++ b/rtl/tile_control.v
@@ -20,6 +20,7 @@
     input  wire [11:0] min_mad,
     input  wire        eject_enable,
     input  wire        eject_on_match,
+    input  wire        eject_flat,
     output wire        idle,
     output reg  [16:0] chunk_cycles,
 
@@ -51,6 +52,7 @@
     output wire [11:0] context_min_mad,
     output wire        context_eject_enable,
     output wire        context_eject_on_match,
+    output wire        context_eject_flat,
 
     // chain input
     output reg         chain_in_valid,
@@ -99,8 +101,8 @@
     reg  [16:0] cycle_count;
 
     reg  [1:0]  context_count;
-    reg  [70:0] context_entry0;
-    reg  [70:0] context_entry1;
+    reg  [71:0] context_entry0;
+    reg  [71:0] context_entry1;
     reg         context_stale0;
     reg         context_stale1;
 
@@ -353,7 +355,7 @@
     // Event 0 is on the chain input five cycles after the take, which is
     // cycle 0 of the chunk time.
     wire [16:0] start_stamp = cycle_count + 17'd5;
-    wire [70:0] context_new = {start_stamp, eject_on_match, eject_enable, min_mad, threshold, chunk_mad, chunk_channel, chunk_slot};
+    wire [71:0] context_new = {eject_flat, start_stamp, eject_on_match, eject_enable, min_mad, threshold, chunk_mad, chunk_channel, chunk_slot};
     wire        stale_new = chunk_stale || (read_start_seen && read_start_channel == chunk_channel);
     wire        stale_marked0 = context_stale0 || (read_start_seen && read_start_channel == context_entry0[11:3]);
     wire        stale_marked1 = context_stale1 || (read_start_seen && read_start_channel == context_entry1[11:3]);
@@ -362,8 +364,8 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             context_count <= 2'd0;
-            context_entry0 <= 71'd0;
-            context_entry1 <= 71'd0;
+            context_entry0 <= 72'd0;
+            context_entry1 <= 72'd0;
             context_stale0 <= 1'b0;
             context_stale1 <= 1'b0;
         end else begin
@@ -398,6 +400,7 @@
     assign context_min_mad = context_entry0[51:40];
     assign context_eject_enable = context_entry0[52];
     assign context_eject_on_match = context_entry0[53];
+    assign context_eject_flat = context_entry0[71];
     assign context_stale = context_stale0;
 
     // chunk time, from event 0 on the chain input to the result write
