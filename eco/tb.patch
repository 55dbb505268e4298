--- a/tb/ctu_tb.sv
+++ b/tb/ctu_tb.sv
@@ -86,18 +86,29 @@
   logic [159:0] responses [RESPONSE_COUNT];
 
   string test_name;
+  string cases;
   bit verbose;
   real period_ns;
   longint cycle;
   longint limit_cycles = 0;
   int errors = 0;
+  string first_error;
   int epoch = 0;
   bit armed = 1'b0;
   bit reset_busy;
   int fall_edges;
-  int rise_edges;
   realtime edge_time;
 
+  // reset window and stale output
+  longint reset_first;
+  longint reset_last;
+  int reset_lead;
+  int reset_tail;
+  bit ports_cleared;
+  longint last_input;
+  bit held_stale;
+  bit stale_packet;
+
   // driver settings
   int out_mode = 3;
   int out_percent;
@@ -153,13 +164,14 @@
       $display("BENCH PASS");
     end else begin
       $display("%s: %0d errors", test_name, errors);
-      $display("BENCH FAIL");
+      $display("BENCH FAIL %s: %s", test_name, first_error);
       $error("%s failed", test_name);
     end
     $finish;
   endtask
 
   task automatic fail(input string message);
+    if (errors == 0) first_error = $sformatf("cycle %0d: %s", cycle, message);
     errors++;
     $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
     if (errors >= ERROR_LIMIT) finish_run();
@@ -191,23 +203,40 @@
   // reset windows, counted in rising edges
   always @(posedge clk) begin
     if (rst_n === 1'b0) begin
+      if (fall_edges == 0) begin
+        reset_first = cycle;
+        reset_lead = test_mode ? 0 : 2;
+        reset_tail = test_mode ? 0 : 3;
+        held_stale = 1'b0;
+        stale_packet = 1'b0;
+      end
+      reset_last = cycle;
       fall_edges = fall_edges + 1;
-      rise_edges = 0;
     end else begin
       fall_edges = 0;
-      if (rise_edges < 10) rise_edges = rise_edges + 1;
+    end
+    if (cycle >= reset_first + reset_lead) ports_cleared = 1'b1;
+    if (in_valid === 1'b1 && in_ready === 1'b1) begin
+      if (armed && last_input <= reset_last + reset_tail && cycle > reset_last + reset_tail)
+        $display("%s: first word after a %0d-edge reset moved at its edge %0d", test_name,
+                 reset_last - reset_first + 1, cycle - reset_first + 1);
+      last_input = cycle;
     end
   end
 
-  // In test mode the resets follow rst_n without the synchronizer, so the ports fall at the first
-  // edge, and the time to rise is not specified.
+  function automatic string window_text();
+    return $sformatf("at edge %0d of a %0d-edge reset, where the ports must be low at edges %0d to %0d",
+                     cycle - reset_first + 1, reset_last - reset_first + 1, reset_lead + 1,
+                     reset_last - reset_first + 1 + reset_tail);
+  endfunction
+
+  // The ports are low from the edge that clears them until the whole logic is out of reset. In
+  // test mode the resets follow rst_n without the synchronizer, so that is while rst_n is low.
   always @(negedge clk) begin
-    if (rst_n === 1'b0 && fall_edges >= (test_mode ? 1 : 3)) begin
-      if (in_ready !== 1'b0) fail($sformatf("in_ready=%b after edge %0d of reset", in_ready, fall_edges));
-      if (out_valid !== 1'b0) fail($sformatf("out_valid=%b after edge %0d of reset", out_valid, fall_edges));
+    if (cycle >= reset_first + reset_lead && cycle <= reset_last + reset_tail) begin
+      if (in_ready !== 1'b0) fail($sformatf("in_ready=%b %s", in_ready, window_text()));
+      if (out_valid !== 1'b0) fail($sformatf("out_valid=%b %s, offering %s", out_valid, window_text(), hex(out_data)));
     end
-    if (rst_n === 1'b1 && !test_mode && rise_edges <= 3 && in_ready !== 1'b0)
-      fail($sformatf("in_ready=%b after edge %0d since reset", in_ready, rise_edges));
   end
 
   // watchdog
@@ -238,9 +267,9 @@
     return int'(responses[index][159:144]);
   endfunction
 
-  // the logic that sends now: while rst_n is low, the one from before the reset
+  // the logic that sends now: the one from before the reset until the reset clears the ports
   function automatic int sender_epoch();
-    return rst_n === 1'b1 ? epoch : epoch - 1;
+    return ports_cleared ? epoch : epoch - 1;
   endfunction
 
   // skip what a reset took away
@@ -380,8 +409,25 @@
     out_ready = ready;
     if (!ready) ready_low = ready_low + 1;
     if (armed) begin
-      if (out_valid === 1'b1 && out_ready) out_word(out_first, out_last, out_data);
-      else if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid unknown");
+      // Nothing is offered after a reset until a word has moved at the input after it, and a
+      // word offered before then stays stale until it moves.
+      if (out_valid === 1'b1 && ports_cleared && last_input <= reset_last + reset_tail) begin
+        if (!held_stale && cycle > reset_last + reset_tail)
+          fail($sformatf("out_valid=1 at edge %0d of a %0d-edge reset, with no word sent since, offering %s",
+                         cycle - reset_first + 1, reset_last - reset_first + 1, hex(out_data)));
+        held_stale = 1'b1;
+      end
+      if (out_valid === 1'b1 && out_ready) begin
+        if (out_first) stale_packet = 1'b0;
+        if (held_stale) begin
+          fail($sformatf("word from before the reset moved at the output: first=%b last=%b %s", out_first, out_last,
+                         hex(out_data)));
+          held_stale = 1'b0;
+          stale_packet = !out_last;
+        end else if (!stale_packet) begin
+          out_word(out_first, out_last, out_data);
+        end
+      end else if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid unknown");
       if (in_ready !== 1'b0 && in_ready !== 1'b1) fail("in_ready unknown");
     end
   end
@@ -446,6 +492,7 @@
     if (offset > 0.0) #(offset);
     rst_n = 1'b0;
     epoch++;
+    ports_cleared = 1'b0;
     #(period_ns * length);
     rst_n = 1'b1;
     reset_busy = 1'b0;
@@ -552,8 +599,16 @@
     armed = 1'b0;
     reset_busy = 1'b0;
     fall_edges = 0;
-    rise_edges = 5;
     edge_time = 0.0;
+    reset_first = 0;
+    reset_last = 0;
+    reset_lead = 0;
+    reset_tail = 0;
+    ports_cleared = 1'b1;
+    last_input = 0;
+    held_stale = 1'b0;
+    stale_packet = 1'b0;
+    first_error = "";
     out_mode = 3;
     out_percent = 100;
     out_hold = 0;
@@ -591,11 +646,12 @@
     foreach (responses[i]) responses[i] = '0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/";
     verbose = $test$plusargs("verbose");
-    $display("%s: reading tests/cases/%s.*", test_name, test_name);
-    $readmemh({"tests/cases/", test_name, ".steps"}, steps);
-    $readmemh({"tests/cases/", test_name, ".updates"}, updates);
-    $readmemh({"tests/cases/", test_name, ".responses"}, responses);
+    $display("%s: reading %s%s.*", test_name, cases, test_name);
+    $readmemh({cases, test_name, ".steps"}, steps);
+    $readmemh({cases, test_name, ".updates"}, updates);
+    $readmemh({cases, test_name, ".responses"}, responses);
     if (steps[0][159:152] !== OP_LIMIT || steps[0][63:0] == 0) begin
       fail("no program for this test");
       finish_run();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,8 +3,8 @@
 
 ``ctu_tb`` drives one instance of ``ctu`` (``dut``, default parameters) from a
 program of link operations and checks every output word against the
-reference model. Each run reads three files from ``tests/cases/``, named after
-its ``+test=NAME`` plusarg:
+reference model. Each run reads three files from ``tests/cases/``, or from the
+folder that ``+cases=DIR/`` names, after its ``+test=NAME`` plusarg:
 
 * ``NAME.steps``, the program: words to send with their ``first`` and
   ``last`` flags, strobes, resets, waits and ``out_ready`` patterns,
@@ -39,12 +39,21 @@
 
 Every expected entry carries the number of resets before it. After a reset,
 entries from before it that have not arrived are skipped, and a packet that
-the reset cut short is abandoned at the next ``out_first``. During a reset the
-bench checks that ``in_ready`` and ``out_valid`` are low from the third
-rising edge on, and that ``in_ready`` stays low until the fourth edge after
-``rst_n`` rises. In ``test_mode`` the resets bypass the synchronizer, so the
-ports must be low from the first rising edge, and the time for ``in_ready``
-to rise is not checked.
+the reset cut short is abandoned at the next ``out_first``.
+
+The bench numbers the rising edges of a reset from the first that samples
+``rst_n`` low (edge 1) to the last (edge n). A word that moves at edge 3 or
+earlier still belongs to the logic from before the reset. ``in_ready`` and
+``out_valid`` must be low from edge 3 to edge n + 3, the last edge at which
+the rest of the logic is held in reset. After that the output must offer
+nothing until a word has moved at the input. A word offered in that time is
+taken as one from before the reset, and when it moves the run fails instead
+of comparing it. In ``test_mode`` the resets bypass the synchronizer, so the
+ports must be low from edge 1 to edge n, and the time for ``in_ready`` to
+rise is not checked. The run prints the edge at which the first word after
+each reset moved.
+
+A failing run ends with ``BENCH FAIL`` and its first error.
 
 Latency is measured from the transfer of a delta's last word to the transfer
 of the last word of its update packet, and every update whose interval had
@@ -69,8 +78,9 @@
 
 ``RTL_FILES`` are the files listed in ``design.json``. The kit's cell models
 are needed only for the clock gate cell. ``+verbose`` prints every program
-step. The macro models in ``tb/models/`` stick one data bit at 1 in every
-instance whose module name or path suffix equals an entry of
+step, and ``+cases=DIR/`` reads the vectors from ``DIR`` instead of
+``tests/cases/``. The macro models in ``tb/models/`` stick one data bit at 1
+in every instance whose module name or path suffix equals an entry of
 ``+ram_fault=TEXT``, where commas separate the entries, and
 ``+ram_fault_bit=N`` picks the bit.
 
@@ -105,7 +115,10 @@
                              in phase E, in phase A with an update queued, and in mid-traffic, with
                              ``rst_n`` moving at the falling edge, 20 ps before and 20 ps after a
                              rising edge, then one in ``test_mode`` with a response held at the
-                             output (R3, R14, R15, R16)
+                             output, then pulses that one, two and three edges sample, at each of
+                             the three phases, first with two read responses held at the output,
+                             then with an update held there and an anchor or a delta half taken
+                             at the input (R3, R14, R15, R16)
 ``reset_random``             random start state, 4-cycle resets only, in mid-anchor and mid-update
 ``strobes``                  long output holds across strobes, with a doubled and a missing strobe
                              (R4)
@@ -171,6 +184,10 @@
 * ``MBIST_CYCLES`` is checked against 5,120 to 10,000 cycles, not exactly.
 * An upper bound on the time for ``in_ready`` to rise after a reset, which the
   specification does not give.
+* A pulse on ``rst_n`` shorter than one period, which no edge may sample.
+* Short pulses while words move on either link. Every pulse shorter than 4
+  cycles has ``out_ready`` held low, and only the rest of a packet offered at
+  the input.
 * ``scan_en`` and ``scan_in`` stay at 0, and ``test_mode`` is 1 only for the
   reset in the ``reset`` run. The collar's read bypass is proved by the
   formal checks instead (Formal checks, section What is proved).
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -582,6 +582,52 @@
     scenario.delta(9)
     scenario.sync()
     scenario.counters()
+
+    # pulses that one, two and three edges sample, with read responses held at the output
+    pulses = [(length, phase) for length in (1, 2, 3)
+              for phase in (PHASE_BEFORE_EDGE, PHASE_MID, PHASE_AFTER_EDGE)]
+    for length, phase in pulses:
+        scenario.strobe(pending=False, settle=True)
+        scenario.out_hold(1000)
+        scenario.read(model.REG_SYMBOLS)
+        scenario.read(model.REG_STATUS)
+        delay = 12
+        scenario.reset(length, phase, background=True, delay=delay)
+        # Offer the next read from the fourth edge of the pulse on, because a word that moves at the
+        # third is still taken by the logic that the reset clears.
+        scenario.wait(delay + 4)
+        scenario.out_hold(20)
+        scenario.read(model.REG_SYMBOLS)
+        scenario.read(model.REG_ID)
+        scenario.sync(responses_only=True)
+
+    # the same pulses with an update held at the output and a packet half taken at the input
+    for index, (length, phase) in enumerate(pulses):
+        held = 40 + index
+        cut = 20 + index
+        scenario.anchor(held)
+        scenario.sync()
+        scenario.out_hold(1000)
+        scenario.delta(held)
+        scenario.wait(300)
+        if index % 2:
+            words = model.delta_packet(cut, model.random_factor(scenario.rng), *model.random_weights(scenario.rng))
+        else:
+            words = model.anchor_packet(cut, model.random_inverse(scenario.rng))
+        half = len(words) // 2
+        scenario.send(words[:half], last=False)
+        scenario.reset(length, phase, background=True)
+        for word in words[half:-1]:
+            scenario.send_word(word)
+        scenario.send_word(words[-1], last=True)
+        scenario.out_hold(20)
+
+        # the rest of the packet is dropped, and its sub-band has no anchor
+        scenario.delta(cut)
+        scenario.counters()
+        scenario.anchor(cut)
+        scenario.delta(cut)
+        scenario.sync()
     return scenario
 
 
