diff --git a/doc/interface.rst b/doc/interface.rst
index 19ef35c..bd8d0c7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -281,8 +281,8 @@ list read 0 and ignore writes.
    * - 0x0000
      - ``ID``
      - RO
-     - 0x5255_0224
-     - [31:16] 0x5255, [15:8] version 0x02, [7:0] ``PE_COUNT`` (36)
+     - 0x5255_0324
+     - [31:16] 0x5255, [15:8] version 0x03, [7:0] ``PE_COUNT`` (36)
    * - 0x0001
      - ``CONTROL``
      - RW
@@ -294,7 +294,7 @@ list read 0 and ignore writes.
      - RO, W1C
      - 0x0000_0003
      - [0] ``idle`` (RO), [1] ``core_reset`` (W1C), [2] ``ref_error``
-       (W1C), [15:8] ``slot_busy`` (RO)
+       (W1C), [3] ``flat_seen`` (W1C), [15:8] ``slot_busy`` (RO)
    * - 0x0003
      - ``REF_LENGTH``
      - RW
@@ -342,15 +342,19 @@ eject commands, and ``eject_on_match`` selects whether matching (1) or
 non-matching (0) reads are ejected. A flat chunk (MAD < ``MIN_MAD``) is taken
 as a blocked or empty pore and follows ``eject_flat`` instead: with
 ``eject_flat`` = 1 it is ejected, whatever its cost, and with 0 it never is.
-The version field of ``ID`` is 0x02 in this revision, which added
-``eject_flat``. With ``eject_flat`` = 0 the block behaves exactly as revision
-0x01.
+The version field of ``ID`` is 0x03 in this revision. Revision 0x02 added
+``eject_flat``, and with ``eject_flat`` = 0 the block behaves exactly as
+revision 0x01. Revision 0x03 added ``STATUS.flat_seen``, and with bit 3 of
+``STATUS`` neither read nor written it behaves exactly as revision 0x02.
 
 ``STATUS.idle`` is 1 when ``run`` is 0 and the engine has stopped, that is
 when the result of its last chunk has been written and any start-up wait has
 ended.
 ``core_reset`` is set by every core reset and ``ref_error`` by every refused
-write. A 1 written to either clears it and a 0 leaves it. ``slot_busy[s]`` is
+write. ``flat_seen`` is set in the cycle in which a result word with flat = 1
+enters the result queue, so firmware can poll it to learn that a pore has
+blocked without reading every result, and a core reset clears it. A 1
+written to any of the three clears it and a 0 leaves it. ``slot_busy[s]`` is
 1 while slot s is not FREE.
 
 A write to ``REF_LENGTH`` is refused (acknowledged without effect, with
@@ -710,9 +714,14 @@ Register port
    * - Case
      - Outcome
    * - W1C write to ``STATUS`` and a new sticky event at the same edge
-     - Can't happen. ``ref_error`` is set only by a refused host write and
-       ``core_reset`` only by a reset, and the port performs one access at a
-       time, so a clear and a set of one bit never meet.
+     - For ``ref_error`` and ``core_reset`` it can't happen. ``ref_error`` is
+       set only by a refused host write and ``core_reset`` only by a reset,
+       and the port performs one access at a time, so a clear and a set of
+       one bit never meet.
+   * - W1C of ``flat_seen`` at the edge at which a flat result enters the
+       result queue
+     - ``flat_seen`` stays set, so no flat chunk goes unseen. The host reads
+       1 on its next read of ``STATUS``.
    * - ``REFERENCE`` or ``REF_LENGTH`` write while the engine runs (not
        idle)
      - Acknowledged without effect, ``ref_error`` set. The running chunks
diff --git a/rtl/control.v b/rtl/control.v
index 10d7a9c..2e7c75c 100644
--- a/rtl/control.v
+++ b/rtl/control.v
@@ -36,6 +36,7 @@ module control #(
     input  wire [16:0] chunk_cycles,
     input  wire [7:0]  slot_busy,
     input  wire [15:0] dropped_count,
+    input  wire        flat_result,
 
     // reference writes into the cluster chain
     output reg         ref_in_valid,
@@ -62,6 +63,7 @@ module control #(
 
     reg  core_reset_flag;
     reg  ref_error;
+    reg  flat_seen;
     reg  [3:0] reference_settle;
     reg        request_dropped;
 
@@ -175,6 +177,7 @@ module control #(
         if (!rst_n) begin
             core_reset_flag <= 1'b1;
             ref_error <= 1'b0;
+            flat_seen <= 1'b0;
         end else begin
             if (write_status && access_write_data[1]) begin
                 core_reset_flag <= 1'b0;
@@ -184,6 +187,12 @@ module control #(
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
 
@@ -209,9 +218,9 @@ module control #(
 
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
diff --git a/rtl/read_until_filter.v b/rtl/read_until_filter.v
index 862b33d..16cd7b4 100644
--- a/rtl/read_until_filter.v
+++ b/rtl/read_until_filter.v
@@ -459,6 +459,9 @@ module read_until_filter (
         .read_data         (read_data)
     );
 
+    // result word bit 44 is its flat flag
+    wire flat_result = result_write && result_word[44];
+
     control #(
         .PE_COUNT (PE_COUNT)
     ) u_control (
@@ -483,6 +486,7 @@ module read_until_filter (
         .chunk_cycles      (chunk_cycles),
         .slot_busy         (slot_busy),
         .dropped_count     (dropped_count),
+        .flat_result       (flat_result),
         .ref_in_valid      (ref_valid[0]),
         .ref_in_select     (ref_select[0]),
         .ref_in_address    (ref_address[0]),
diff --git a/tb/read_until_filter_tb.sv b/tb/read_until_filter_tb.sv
index ea6e614..fc2440a 100644
--- a/tb/read_until_filter_tb.sv
+++ b/tb/read_until_filter_tb.sv
@@ -20,7 +20,7 @@ module read_until_filter_tb;
   localparam logic [31:0] CONTROL_EJECT_ON_MATCH = 32'h4;
   localparam logic [31:0] CONTROL_EJECT_FLAT     = 32'h8;
 
-  localparam logic [7:0] VERSION = 8'h02;
+  localparam logic [7:0] VERSION = 8'h03;
 
   localparam logic [31:0] STATUS_IDLE       = 32'h1;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
