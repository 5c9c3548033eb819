Test change of the metal-only ECO procedure: STATUS.eject_seen (bit 5, W1C) and ID version 0x04
--- a/rtl/control.v
+++ b/rtl/control.v
@@ -37,6 +37,7 @@
     input  wire [7:0]  slot_busy,
     input  wire [15:0] dropped_count,
     input  wire        flat_result,
+    input  wire        eject_result,
 
     // reference writes into the cluster chain
     output reg         ref_in_valid,
@@ -64,6 +65,7 @@
     reg  core_reset_flag;
     reg  ref_error;
     reg  flat_seen;
+    reg  eject_seen;
     reg  [3:0] reference_settle;
     reg        request_dropped;
 
@@ -178,6 +180,7 @@
             core_reset_flag <= 1'b1;
             ref_error <= 1'b0;
             flat_seen <= 1'b0;
+            eject_seen <= 1'b0;
         end else begin
             if (write_status && access_write_data[1]) begin
                 core_reset_flag <= 1'b0;
@@ -193,6 +196,12 @@
             end else if (write_status && access_write_data[3]) begin
                 flat_seen <= 1'b0;
             end
+            // an eject wins over a clear in the same cycle
+            if (eject_result) begin
+                eject_seen <= 1'b1;
+            end else if (write_status && access_write_data[5]) begin
+                eject_seen <= 1'b0;
+            end
         end
     end
 
@@ -218,9 +227,9 @@
 
     always @(*) begin
         case (access_address)
-            ADDRESS_ID: register_value = {16'h5255, 8'h03, PE_COUNT_FIELD};
+            ADDRESS_ID: register_value = {16'h5255, 8'h04, PE_COUNT_FIELD};
             ADDRESS_CONTROL: register_value = {28'd0, eject_flat, eject_on_match, eject_enable, run};
-            ADDRESS_STATUS: register_value = {16'd0, slot_busy, 4'd0, flat_seen, ref_error, core_reset_flag, engine_idle};
+            ADDRESS_STATUS: register_value = {16'd0, slot_busy, 2'd0, eject_seen, 1'b0, flat_seen, ref_error, core_reset_flag, engine_idle};
             ADDRESS_REF_LENGTH: register_value = {18'd0, ref_length};
             ADDRESS_THRESHOLD: register_value = {16'd0, threshold};
             ADDRESS_MIN_MAD: register_value = {20'd0, min_mad};
--- a/rtl/read_until_filter.v
+++ b/rtl/read_until_filter.v
@@ -462,6 +462,11 @@
     // result word bit 44 is its flat flag
     wire flat_result = result_write && result_word[44];
 
+    // Result word bit 42 is its eject flag, written at the edge that raises
+    // eject_valid, so this is the cycle of the eject command. It is taken
+    // here because eject_valid's register is placed by the readout macro.
+    wire eject_result = result_write && result_word[42];
+
     control #(
         .PE_COUNT (PE_COUNT)
     ) u_control (
@@ -487,6 +492,7 @@
         .slot_busy         (slot_busy),
         .dropped_count     (dropped_count),
         .flat_result       (flat_result),
+        .eject_result      (eject_result),
         .ref_in_valid      (ref_valid[0]),
         .ref_in_select     (ref_select[0]),
         .ref_in_address    (ref_address[0]),
--- a/model/ruf_model.py
+++ b/model/ruf_model.py
@@ -18,12 +18,13 @@
 TIMEOUT_MARGIN = 8
 
 # register fields
-VERSION = 0x03
+VERSION = 0x04
 CONTROL_RUN = 0x1
 CONTROL_EJECT_ENABLE = 0x2
 CONTROL_EJECT_ON_MATCH = 0x4
 CONTROL_EJECT_FLAT = 0x8
 STATUS_FLAT_SEEN = 0x8
+STATUS_EJECT_SEEN = 0x20
 
 
 def identity(pe_count):
@@ -40,6 +41,16 @@
         return False
     return seen
 
+
+def eject_seen(seen, eject_sent, status_write):
+    """STATUS.eject_seen after one cycle: an eject command sent to the readout
+    macro sets it, a write of STATUS with bit 5 set clears it, and a set wins."""
+    if eject_sent:
+        return True
+    if status_write is not None and status_write & STATUS_EJECT_SEEN:
+        return False
+    return seen
+
 
 def sat16(value):
     return min(value, SATURATED)
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -301,8 +301,8 @@
     identity = model.identity(36)
     if bad:
         identity ^= 1 << 9
-    if identity != 0x52550324:
-        failures.append("ID for PE_COUNT 36 is %08x, expected 52550324" % identity)
+    if identity != 0x52550424:
+        failures.append("ID for PE_COUNT 36 is %08x, expected 52550424" % identity)
 
     # flat_seen: set, kept, cleared only by bit 3, and a set wins over a clear
     steps = [(False, None, False), (True, None, True), (False, 0x6, True), (False, None, True),
@@ -314,6 +314,17 @@
             seen = False
         if seen != expected:
             failures.append("flat_seen after %r is %r, expected %r" % ((flat_result, status_write), seen, expected))
+
+    # eject_seen: set, kept, cleared only by bit 5, and a set wins over a clear
+    steps = [(False, None, False), (True, None, True), (False, 0x1E, True), (False, None, True),
+             (True, 0x20, True), (False, 0x20, False), (False, None, False)]
+    seen = False
+    for eject_sent, status_write, expected in steps:
+        seen = model.eject_seen(seen, eject_sent, status_write)
+        if bad and status_write == 0x20 and eject_sent:
+            seen = False
+        if seen != expected:
+            failures.append("eject_seen after %r is %r, expected %r" % ((eject_sent, status_write), seen, expected))
     return failures
 
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -282,8 +282,8 @@
    * - 0x0000
      - ``ID``
      - RO
-     - 0x5255_0324
-     - [31:16] 0x5255, [15:8] version 0x03, [7:0] ``PE_COUNT`` (36)
+     - 0x5255_0424
+     - [31:16] 0x5255, [15:8] version 0x04, [7:0] ``PE_COUNT`` (36)
    * - 0x0001
      - ``CONTROL``
      - RW
@@ -295,7 +295,8 @@
      - RO, W1C
      - 0x0000_0003
      - [0] ``idle`` (RO), [1] ``core_reset`` (W1C), [2] ``ref_error``
-       (W1C), [3] ``flat_seen`` (W1C), [15:8] ``slot_busy`` (RO)
+       (W1C), [3] ``flat_seen`` (W1C), [5] ``eject_seen`` (W1C),
+       [15:8] ``slot_busy`` (RO)
    * - 0x0003
      - ``REF_LENGTH``
      - RW
@@ -343,11 +344,14 @@
 non-matching (0) reads are ejected. A flat chunk (MAD < ``MIN_MAD``) is taken
 as a blocked or empty pore and follows ``eject_flat`` instead: with
 ``eject_flat`` = 1 it is ejected, whatever its cost, and with 0 it never is.
-The version field of ``ID`` is 0x03 in this revision, release 2.1. Revision
+The version field of ``ID`` is 0x04 in this revision. Revision
 0x02 (release 2.0) added ``eject_flat``, and with ``eject_flat`` = 0 the
-block behaves exactly as revision 0x01. Revision 0x03 added
+block behaves exactly as revision 0x01. Revision 0x03 (release 2.1) added
 ``STATUS.flat_seen``, and with bit 3 of ``STATUS`` neither read nor written
 it behaves exactly as revision 0x02, whose ``STATUS`` bit 3 reads 0.
+Revision 0x04 added ``STATUS.eject_seen``, and with bit 5 of ``STATUS``
+neither read nor written it behaves exactly as revision 0x03, whose
+``STATUS`` bit 5 reads 0.
 
 ``STATUS.idle`` is 1 when ``run`` is 0 and the engine has stopped, that is
 when the result of its last chunk has been written and any start-up wait has
@@ -355,9 +359,11 @@
 ``core_reset`` is set by every core reset and ``ref_error`` by every refused
 write. ``flat_seen`` is set in the cycle in which a result word with flat = 1
 enters the result queue, so firmware can poll it to learn that a pore has
-blocked without reading every result, and a core reset clears it. A 1
-written to any of the three clears it and a 0 leaves it. ``slot_busy[s]`` is
-1 while slot s is not FREE.
+blocked without reading every result, and a core reset clears it.
+``eject_seen`` is set in the same way in the cycle in which an eject command
+is sent to the readout macro (``eject_valid`` = 1), and a core reset clears
+it. A 1 written to any of the four clears it and a 0 leaves it.
+``slot_busy[s]`` is 1 while slot s is not FREE.
 
 A write to ``REF_LENGTH`` is refused (acknowledged without effect, with
 ``ref_error`` set) when the 32-bit value written is 0, greater than 8,192 or
@@ -724,6 +730,8 @@
        result queue
      - ``flat_seen`` stays set, so no flat chunk goes unseen. The host reads
        1 on its next read of ``STATUS``.
+   * - W1C of ``eject_seen`` at the edge at which an eject command is sent
+     - ``eject_seen`` stays set, as ``flat_seen`` does.
    * - ``REFERENCE`` or ``REF_LENGTH`` write while the engine runs (not
        idle)
      - Acknowledged without effect, ``ref_error`` set. The running chunks
