--- a/tb/rdfe_tb.sv
+++ b/tb/rdfe_tb.sv
@@ -164,18 +164,20 @@
   // RESULT
   int error_count = 0;
   int value_error_count = 0;               // LLR words, printed apart from the rest
+  int field_error_count = 0;               // LLR fields, printed apart as well
   int pulse_error_count = 0;
   int tx_error_count = 0;
   int check_count = 0;
+  int reset_edge_checks = 0;               // first edges after the core and AXI resets
   bit finished = 1'b0;
   string test_name = "";
   bit case_mode = 1'b0;
 
   function automatic void fail(string message);
     error_count++;
-    if (error_count - value_error_count <= MESSAGE_LIMIT)
+    if (error_count - value_error_count - field_error_count <= MESSAGE_LIMIT)
       $display("MISMATCH at edge %0d: %s", next_edge(), message);
-    else if (error_count - value_error_count == MESSAGE_LIMIT + 1)
+    else if (error_count - value_error_count - field_error_count == MESSAGE_LIMIT + 1)
       $display("further mismatches are counted but not printed");
   endfunction
 
@@ -188,6 +190,15 @@
       $display("further LLR word mismatches are counted but not printed");
   endfunction
 
+  function automatic void fail_field(string message);
+    error_count++;
+    field_error_count++;
+    if (field_error_count <= MESSAGE_LIMIT)
+      $display("MISMATCH at edge %0d: %s", next_edge(), message);
+    else if (field_error_count == MESSAGE_LIMIT + 1)
+      $display("further LLR field mismatches are counted but not printed");
+  endfunction
+
   function automatic void check(bit condition, string what);
     check_count++;
     if (condition)
@@ -199,8 +210,11 @@
   task automatic finish_run();
     if (!finished) begin
       finished = 1'b1;
-      $display("%s: %0d checks, %0d mismatches (%0d of them LLR words), %0d core edges", test_name,
-               check_count, error_count, value_error_count, next_edge());
+      if (reset_edge_checks != 2)
+        fail($sformatf("%0d first edges after the resets checked, 2 expected (one for each reset)",
+                       reset_edge_checks));
+      $display("%s: %0d checks, %0d mismatches (%0d of them LLR words, %0d LLR fields), %0d core edges",
+               test_name, check_count, error_count, value_error_count, field_error_count, next_edge());
       if (error_count == 0)
         $display("BENCH PASS");
       else
@@ -220,6 +234,81 @@
   bit axi_in_force_before = 1'b0;
   bit axi_outputs_zero = 1'b0;             // for outputs seen until the next AXI edge
 
+  // LLR FIELDS
+  // The code 100000 (-32) is never sent. The drift cases list by pulse edge, field and class the
+  // LLR fields whose soft value lies in a directed class, and each class of the run must be met.
+  localparam int DIRECTED_DEPTH = 4096;
+  localparam int CLASSES = 8;
+  localparam logic [5:0] LLR_NEVER = 6'b100000;
+  localparam logic [5:0] LLR_LOW = 6'b100001;
+  localparam logic [5:0] LLR_HIGH = 6'b011111;
+
+  logic [47:0] directed_memory[DIRECTED_DEPTH];  // edge, field, class
+  int directed_total = 0;
+  int directed_next = 0;
+  int class_seen[CLASSES + 1];
+  bit [CLASSES:1] class_required = '0;
+  bit qpsk_case = 1'b0;                    // bits 23:12 stay 0 in every word
+
+  function automatic string class_name(int kind);
+    case (kind)
+      1: return "x >> 7 below -32";
+      2: return "x >> 7 at -32";
+      3: return "x >> 7 at -31";
+      4: return "x >> 7 above +31";
+      5: return "QPSK |x| of 6144 or more";
+      6: return "(2048 - |x|) >> 7 below -32";
+      7: return "(2048 - |x|) >> 7 at -32";
+      8: return "(2048 - |x|) >> 7 at -31";
+      default: return $sformatf("class %0d", kind);
+    endcase
+  endfunction
+
+  function automatic void check_fields(longint seen_edge);
+    logic [47:0] row;
+    logic [5:0] code;
+    int field;
+    int kind;
+
+    for (int i = 0; i < 4; i++)
+      if (llr_data[6 * i +: 6] === LLR_NEVER)
+        fail_field($sformatf("llr_data %06h: field %0d is 100000, which is never sent", llr_data, i));
+    if (qpsk_case && llr_data[23:12] !== 12'h000)
+      fail_field($sformatf("QPSK llr_data %06h: bits 23:12 are not 0", llr_data));
+
+    while (directed_next < directed_total && longint'(directed_memory[directed_next][47:16]) <= seen_edge) begin
+      row = directed_memory[directed_next];
+      directed_next++;
+      if (longint'(row[47:16]) < seen_edge)
+        continue;
+      field = int'(row[15:8]);
+      kind = int'(row[7:0]);
+      if (field > 3 || kind < 1 || kind > CLASSES || !class_required[kind]) begin
+        fail_field($sformatf("directed.hex line %0d has field %0d and class %0d", directed_next, field, kind));
+        continue;
+      end
+      class_seen[kind]++;
+      code = llr_data[6 * field +: 6];
+      if (kind == 5) begin
+        if (llr_data[23:12] !== 12'h000 || (code !== LLR_LOW && code !== LLR_HIGH))
+          fail_field($sformatf("directed field %0d (%s) of llr_data %06h: expected %06b or %06b and bits 23:12 at 0",
+                               field, class_name(kind), llr_data, LLR_LOW, LLR_HIGH));
+      end else if (code !== (kind == 4 ? LLR_HIGH : LLR_LOW)) begin
+        fail_field($sformatf("directed field %0d (%s) of llr_data %06h is %06b, expected %06b", field,
+                             class_name(kind), llr_data, code, kind == 4 ? LLR_HIGH : LLR_LOW));
+      end
+    end
+  endfunction
+
+  function automatic void finish_fields();
+    for (int kind = 1; kind <= CLASSES; kind++)
+      if (class_required[kind]) begin
+        $display("directed class %s: %0d fields", class_name(kind), class_seen[kind]);
+        if (class_seen[kind] == 0)
+          fail_field($sformatf("directed class %s never seen", class_name(kind)));
+      end
+  endfunction
+
   // EXPECTED LLR PULSES
   // A pulse marked lazy takes its word when it is compared, from the modulation that its
   // demapper step uses, because a CTRL write may land after the pulse was predicted.
@@ -307,6 +396,7 @@
       if (seen_edge - last_pulse_edge < 8)
         pulse_fail($sformatf("llr_valid pulses %0d edges apart", seen_edge - last_pulse_edge));
       last_pulse_edge = seen_edge;
+      check_fields(seen_edge);
 
       if (expected_pulses.size() == 0 || expected_pulses[0].edge_at > seen_edge) begin
         pulse_fail($sformatf("unexpected llr_valid pulse, llr_data %06h", llr_data));
@@ -695,7 +785,7 @@
   longint case_end_edge = -1;
 
   task automatic load_case();
-    string folder = {"tests/cases/", test_name};
+    string folder = {"build/meco/cases/", test_name};
     int llr_total = 0;
 
     for (int i = 0; i < EVENT_DEPTH; i++)
@@ -727,6 +817,24 @@
 
     for (int i = 0; i < llr_total; i++)
       expect_pulse(longint'(llr_memory[i][55:24]), llr_memory[i][23:0]);
+
+    // directed fields of the drift cases
+    if (test_name == "qpsk_drift" || test_name == "qam16_drift") begin
+      class_required = test_name == "qpsk_drift" ? 8'b0001_1111 : 8'b1110_1111;
+      qpsk_case = test_name == "qpsk_drift";
+      for (int i = 0; i < DIRECTED_DEPTH; i++)
+        directed_memory[i] = '1;
+      $readmemh({folder, "/directed.hex"}, directed_memory);
+      while (directed_total < DIRECTED_DEPTH && directed_memory[directed_total] !== '1)
+        directed_total++;
+      if (directed_total == 0)
+        fail($sformatf("no directed fields read from %s/directed.hex", folder));
+      if (directed_total == DIRECTED_DEPTH)
+        fail("directed.hex longer than the bench array");
+      for (int i = 1; i < directed_total; i++)
+        if (directed_memory[i][47:16] < directed_memory[i - 1][47:16])
+          fail($sformatf("directed.hex line %0d is out of edge order", i + 1));
+    end
     $display("case %s: %0d events, %0d expected pulses, end at edge %0d", test_name, event_total, llr_total,
              case_end_edge);
   endtask
@@ -838,6 +946,7 @@
                  decimal(real'(pulse_edges[last] - pulse_edges[first]) / real'(last - first)));
     end
     $display("%0d pulses compared", compared_count);
+    finish_fields();
     finish_run();
   endtask
 
@@ -1421,14 +1530,23 @@
   // ASSERTIONS
   // The flags are set before the edge that completes a reset, so the
   // assertions start one edge later, when the outputs show the reset.
+  // A disable condition reads its flag after the edge's updates, while the
+  // outputs are sampled before them, so each flag passes two stages. With
+  // one, a four-state simulator checks the unknown outputs of that edge.
+  bit core_asserts_armed = 1'b0;
+  bit axi_asserts_armed = 1'b0;
   bit core_asserts_on = 1'b0;
   bit axi_asserts_on = 1'b0;
 
-  always @(posedge clk)
-    core_asserts_on <= core_reset_acted;
+  always @(posedge clk) begin
+    core_asserts_armed <= core_reset_acted;
+    core_asserts_on <= core_asserts_armed;
+  end
 
-  always @(posedge axi_aclk)
-    axi_asserts_on <= axi_reset_acted;
+  always @(posedge axi_aclk) begin
+    axi_asserts_armed <= axi_reset_acted;
+    axi_asserts_on <= axi_asserts_armed;
+  end
 
   bit axi_checks_on;
   assign axi_checks_on = axi_asserts_on && axi_aresetn === 1'b1 && !axi_in_force;
@@ -1465,4 +1583,25 @@
                                    $past(llr_valid, 7)))
     else fail("llr_valid pulses closer than eight edges");
 
+  // FIRST EDGE AFTER EACH RESET
+  // In Verilator a disable condition reads its flag before the edge's updates, so there the
+  // assertions above start one edge later still and skip the first edge at which the outputs show
+  // the reset. The outputs seen at that edge are read at the falling edge before it, as the bench
+  // reads every output, and must be 0.
+  always @(negedge clk) begin
+    if (core_asserts_armed && !core_asserts_on) begin
+      reset_edge_checks++;
+      check(llr_valid === 1'b0 && llr_data === 24'h000000,
+            $sformatf("llr_valid and llr_data at 0 at edge %0d, the first after the core reset (llr_valid %b, llr_data %06h)",
+                      next_edge(), llr_valid, llr_data));
+    end
+
+    if (axi_asserts_armed && !axi_asserts_on && next_edge() % 2 == 0) begin
+      reset_edge_checks++;
+      check({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq} === 6'b0,
+            $sformatf("AXI ready, valid and irq at 0 at edge %0d, the first after the AXI reset (aw %b w %b ar %b b %b r %b irq %b)",
+                      next_edge(), s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
+    end
+  end
+
 endmodule
