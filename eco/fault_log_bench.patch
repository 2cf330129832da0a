--- a/tb/iotlb_tb.sv
+++ b/tb/iotlb_tb.sv
@@ -29,6 +29,13 @@
   } invalidation_t;
 
   typedef struct {
+    longint      cycle;
+    int          port;
+    logic [11:0] tag;
+    logic [1:0]  status;
+  } delivery_t;
+
+  typedef struct {
     logic [5:0]  miss_id;
     logic [19:0] pasid;
     logic [35:0] vpn;
@@ -247,11 +254,15 @@
   longint count_invalidations = 0;
   longint delivered_total = 0;
   longint accepted_total = 0;
-  bit     fault_log_valid = 1'b0;
-  int     fault_log_candidates [$];
-  longint fault_log_cycle = -1;
   bit     counting = 1'b1;
 
+  // faults since the last core reset or log clear
+  delivery_t fault_history [$];
+
+  // deliveries that a test records
+  delivery_t deliveries [$];
+  bit        record_deliveries = 1'b0;
+
   // probes of directed tests
   int     probe_status [int];
   int     probe_latency [int];
@@ -431,12 +442,8 @@
       else if (status == STATUS_FILL) count_fills++;
       else if (status == STATUS_FAULT) count_faults++;
     end
-    if (status == STATUS_FAULT) begin
-      if (fault_log_cycle != cycle) fault_log_candidates.delete();
-      fault_log_cycle = cycle;
-      fault_log_candidates.push_back(port * 4096 + int'(tag));
-      fault_log_valid = 1'b1;
-    end
+    if (status == STATUS_FAULT) fault_history.push_back('{cycle, port, tag, status});
+    if (record_deliveries) deliveries.push_back('{cycle, port, tag, status});
     if (request.probe != NO_PROBE) begin
       probe_status[request.probe] = int'(status);
       probe_latency[request.probe] = latency;
@@ -737,8 +744,7 @@
     count_fills = 0;
     count_faults = 0;
     count_invalidations = 0;
-    fault_log_valid = 1'b0;
-    fault_log_candidates.delete();
+    fault_history.delete();
     counting = 1'b1;
     last_reset_cycle = cycle;
   endfunction
@@ -1189,26 +1195,38 @@
     expect_read(REG_INVALIDATIONS, 32'(count_invalidations));
   endtask
 
-  task automatic check_fault_log();
+  // A log clear wins over the faults of its edge and the edge before, and empties the log of every
+  // earlier one.
+  function automatic void clear_fault_log(input longint clear_cycle);
+    delivery_t kept [$];
+    foreach (fault_history[i]) if (fault_history[i].cycle > clear_cycle) kept.push_back(fault_history[i]);
+    fault_history = kept;
+  endfunction
+
+  // The first fault stays, from the highest port of its edge. More is set by any second fault.
+  function automatic logic [31:0] expected_fault_log();
+    delivery_t first;
+    if (fault_history.size() == 0) return '0;
+    first = fault_history[0];
+    foreach (fault_history[i])
+      if (fault_history[i].cycle == first.cycle && fault_history[i].port > first.port) first = fault_history[i];
+    return {1'b1, fault_history.size() > 1, 2'(first.port), 16'b0, first.tag};
+  endfunction
+
+  function automatic string fault_log_text(input logic [31:0] value);
+    return $sformatf("valid %0d more %0d port %0d tag %03h", value[31], value[30], value[29:28], value[11:0]);
+  endfunction
+
+  task automatic check_fault_log(input string what = "");
     logic [31:0] rdata;
+    logic [31:0] expected;
     bit error;
-    bit found;
-    int entry;
     apb_read(REG_FAULT_LOG, rdata, error);
-    if (error) begin
-      fail("APB read of FAULT_LOG gave pslverr");
-      return;
-    end
-    if (!fault_log_valid) begin
-      if (rdata[31]) fail($sformatf("FAULT_LOG %08h valid with no fault response since reset or clear", rdata));
-      return;
-    end
-    // The highest-numbered port wins when several deliver a fault in one cycle.
-    entry = fault_log_candidates[0];
-    foreach (fault_log_candidates[i]) if (fault_log_candidates[i] > entry) entry = fault_log_candidates[i];
-    found = rdata === {1'b1, 1'b0, 2'(entry / 4096), 16'b0, 12'(entry % 4096)};
-    if (!found) fail($sformatf("FAULT_LOG %08h does not name the latest fault response (port %0d tag %03h)",
-                               rdata, entry / 4096, entry % 4096));
+    expected = expected_fault_log();
+    if (error) fail("APB read of FAULT_LOG gave pslverr");
+    else if (rdata !== expected)
+      fail($sformatf("FAULT_LOG %08h (%s), expected %08h (%s)%s", rdata, fault_log_text(rdata), expected,
+                     fault_log_text(expected), what == "" ? "" : {" ", what}));
   endtask
 
   // ---------------------------------------------------------------------
@@ -1305,6 +1323,12 @@
              test_name, seed, core_high_ps + core_low_ps, apb_phase_ps);
     read_vectors();
     run_test();
+
+    // run the test that +then names after the first
+    if ($value$plusargs("then=%s", test_name)) begin
+      note("second test");
+      run_test();
+    end
     finish_bench();
   end
 
--- a/tb/iotlb_tb_tests.svh
+++ b/tb/iotlb_tb_tests.svh
@@ -628,8 +628,7 @@
 
     note("clear the fault log");
     expect_write(REG_CTRL, 32'h5, 1'b0);
-    fault_log_valid = 1'b0;
-    fault_log_candidates.delete();
+    clear_fault_log(cycle);
     check_fault_log();
     expect_read(REG_CTRL, 32'h1, 32'h1);
 
@@ -1801,6 +1800,291 @@
     check_counters();
   endtask
 
+  // -----------------------------------------------------------------------
+  // fault log
+
+  localparam int NO_CTRL = -1;
+  localparam int NO_FAULT = 1000;
+
+  // One step with the ports held: an optional CTRL write, new faulting requests, then deliveries
+  // at up to four edges in a row (port masks, the first edge in the low bits).
+  typedef struct {
+    int               ctrl;
+    logic [PORTS-1:0] queue;
+    logic [15:0]      plan;
+    int               idle;
+    string            what;
+  } log_step_t;
+
+  // A CTRL write with faults at ports 1 to 3 delivered at offsets from its edge.
+  typedef struct {
+    logic [31:0] ctrl;
+    int          offset [PORTS];
+    string       what;
+  } log_write_t;
+
+  logic [19:0] log_pasid;
+  logic [35:0] marker_pages [16];
+  int          marker_total = 16;
+  int          write_lag = -1;
+  logic [PORTS-1:0] held_ports = '0;
+
+  // Send one write to a read-only page, which the walk answers with a fault. Each port takes its own
+  // two slices, so that no slice holds more responses than its landing buffer.
+  task automatic send_faults(input logic [PORTS-1:0] ports);
+    for (int port = 0; port < PORTS; port++) begin
+      if (ports[port]) send(port, log_pasid, read_only_page(log_pasid, 2 * port + pick(6, 0, 1)), WRITE_ACCESS);
+    end
+    held_ports = held_ports | ports;
+  endtask
+
+  // Wait until every request is accepted and every held port has a response waiting.
+  task automatic wait_held();
+    int waited;
+    bit ready;
+    waited = 0;
+    ready = 1'b0;
+    while (!ready && waited < 600) begin
+      @(negedge clk);
+      waited++;
+      ready = walks.size() == 0;
+      for (int port = 0; port < PORTS; port++) begin
+        if (driving[port] || port_queue[port].size() > 0) ready = 1'b0;
+        if (held_ports[port] && !rsp_waiting[port]) ready = 1'b0;
+      end
+    end
+    if (!ready) fail($sformatf("responses held at ports %b did not all reach them", held_ports));
+    cycles(24);
+  endtask
+
+  // Raise rsp_ready so that plan[k] is the set of ports that deliver at edge first + k, and check
+  // that exactly those deliveries took place. Every port is held before and after.
+  task automatic deliver_at(input longint first, input logic [PORTS-1:0] plan [$]);
+    bit seen;
+    @(negedge clk);
+    if (cycle > first - 2) fail($sformatf("deliveries planned from edge %0d, too late at %0d", first, cycle));
+    deliveries.delete();
+    record_deliveries = 1'b1;
+    while (cycle < first - 2) @(negedge clk);
+    for (int k = 0; k <= plan.size(); k++) begin
+      for (int port = 0; port < PORTS; port++) ready_hold[port] = !(k < plan.size() && plan[k][port]);
+      @(negedge clk);
+    end
+    record_deliveries = 1'b0;
+
+    // compare with the plan
+    foreach (plan[k]) begin
+      for (int port = 0; port < PORTS; port++) begin
+        seen = 1'b0;
+        foreach (deliveries[i]) if (deliveries[i].cycle == first + k && deliveries[i].port == port) seen = 1'b1;
+        if (seen != plan[k][port])
+          fail($sformatf("port %0d %s a response at edge %0d against the plan", port,
+                         seen ? "delivered" : "did not deliver", first + k));
+      end
+    end
+    foreach (deliveries[i]) held_ports[deliveries[i].port] = 1'b0;
+  endtask
+
+  task automatic run_log_step(input log_step_t step);
+    logic [PORTS-1:0] plan [$];
+    note(step.what);
+    if (step.ctrl != NO_CTRL) begin
+      expect_write(REG_CTRL, 32'(step.ctrl), 1'b0);
+      if (step.ctrl[2]) clear_fault_log(cycle);
+    end
+    if (step.queue != '0) begin
+      send_faults(step.queue);
+      wait_held();
+    end
+    for (int k = 0; k < 4; k++) if (step.plan[4 * k +: 4] != '0) begin
+      while (plan.size() < k) plan.push_back('0);
+      plan.push_back(step.plan[4 * k +: 4]);
+    end
+    if (plan.size() > 0) deliver_at(cycle + 4, plan);
+    cycles(step.idle);
+    check_fault_log(step.what);
+  endtask
+
+  // Write CTRL while port 0 delivers a fault and then a hit at every edge, and ports 1 to 3 deliver
+  // faults at the given offsets from the predicted write edge. The write must clear the counters, so
+  // that HITS gives the edge where it took effect. The prediction comes from the last such write,
+  // and the write is repeated when the edge moved.
+  task automatic write_across_faults(input log_write_t write);
+    longint setup;
+    longint predicted;
+    longint first;
+    longint write_cycle;
+    logic [PORTS-1:0] plan [$];
+    logic [PORTS-1:0] faulting;
+    logic [31:0] hits;
+    int expected_faults;
+    int marker_hits;
+    bit error;
+    bit aligned;
+
+    aligned = 1'b0;
+    for (int attempt = 0; attempt < 3 && !aligned; attempt++) begin
+      note($sformatf("CTRL write of %0h with %s", write.ctrl, write.what));
+
+      // queue the faults, port 0's ahead of its hits
+      faulting = 4'b0001;
+      for (int port = 1; port < PORTS; port++) faulting[port] = write.offset[port] != NO_FAULT;
+      send_faults(faulting);
+      wait_held();
+      for (int i = 0; i < marker_total; i++) send(0, log_pasid, marker_pages[i], READ_ACCESS);
+      wait_held();
+
+      // write, and start delivering as soon as its setup phase is seen
+      setup = apb_setup_cycle;
+      fork
+        expect_write(REG_CTRL, write.ctrl, 1'b0);
+        begin
+          while (apb_setup_cycle == setup) @(negedge clk);
+          setup = apb_setup_cycle;
+          first = cycle + 3;
+          predicted = write_lag < 0 ? first + marker_total / 2 : setup + write_lag;
+          plan.delete();
+          for (int k = 0; k <= marker_total; k++) begin
+            plan.push_back(4'b0001);
+            for (int port = 1; port < PORTS; port++)
+              if (write.offset[port] != NO_FAULT && first + k == predicted + write.offset[port]) plan[k][port] = 1'b1;
+          end
+          for (int port = 1; port < PORTS; port++)
+            if (write.offset[port] != NO_FAULT && predicted + write.offset[port] < first)
+              fail($sformatf("port %0d cannot deliver at edge %0d, before the hits start", port,
+                             predicted + write.offset[port]));
+          deliver_at(first, plan);
+        end
+      join
+      cycles(6);
+
+      // find the write edge from the hits counted after it
+      marker_hits = 0;
+      foreach (deliveries[i]) if (deliveries[i].port == 0 && deliveries[i].status == STATUS_HIT) marker_hits++;
+      if (marker_hits != marker_total)
+        fail($sformatf("port 0 delivered %0d hits around the write, not %0d", marker_hits, marker_total));
+      apb_read(REG_HITS, hits, error);
+      if (error || hits == 0 || hits >= marker_total) begin
+        fail($sformatf("HITS %0d after the CTRL write does not place its edge among the hits from edge %0d",
+                       hits, first + 1));
+        return;
+      end
+      write_cycle = first + marker_total - hits;
+      aligned = write_cycle == predicted || write_lag < 0;
+      write_lag = int'(write_cycle - setup);
+      note($sformatf("the write took effect at edge %0d, %0d cycles after its setup phase", write_cycle, write_lag));
+
+      // only the faults after the write edge are counted
+      expected_faults = 0;
+      foreach (deliveries[i])
+        if (deliveries[i].status == STATUS_FAULT && deliveries[i].cycle > write_cycle) expected_faults++;
+      expect_read(REG_FAULTS, 32'(expected_faults));
+
+      if (write.ctrl[2]) clear_fault_log(write_cycle);
+      check_fault_log($sformatf("after a CTRL write of %0h at edge %0d with %s", write.ctrl, write_cycle, write.what));
+      if (!aligned) note($sformatf("the prediction was edge %0d, so the write is repeated", predicted));
+    end
+    if (!aligned) fail($sformatf("CTRL write never took effect at the predicted edge (%s)", write.what));
+  endtask
+
+  task automatic test_fault_log();
+    log_step_t steps [$];
+    log_write_t writes [$];
+    logic [PORTS-1:0] plan [$];
+    logic [31:0] rdata;
+    logic [31:0] held;
+    bit error;
+    bit abandoned;
+    int reads;
+
+    steps = '{
+      '{NO_CTRL, 4'b1111, 16'h0002, 0, "one fault at port 1"},
+      '{NO_CTRL, 4'b0000, 16'h0008, 0, "a later fault at port 3 keeps port 1"},
+      '{NO_CTRL, 4'b0000, 16'h0041, 200, "faults at ports 0 and 2 on two edges, and More still set 200 cycles later"},
+      '{5, 4'b0001, 16'h0001, 0, "a log clear, then one fault at port 0"},
+      '{5, 4'b0101, 16'h0014, 0, "a fault at port 2, then one at port 0 at the edge that fills the log"},
+      '{5, 4'b0101, 16'h0005, 0, "faults at ports 0 and 2 at one edge"},
+      '{5, 4'b1111, 16'h000F, 0, "faults at every port at one edge"},
+      '{5, 4'b1111, 16'hC003, 0, "faults at ports 0 and 1, then at 2 and 3"},
+      '{4, 4'b1010, 16'h0008, 0, "a log clear that stops the count, then a fault at port 3"},
+      '{2, 4'b0000, 16'h0000, 0, "a counter clear with the count stopped"},
+      '{3, 4'b0000, 16'h0000, 0, "a counter clear that starts the count"},
+      '{NO_CTRL, 4'b0000, 16'h0002, 0, "a second fault with the count running"},
+      '{0, 4'b0000, 16'h0000, 0, "stopping the count"},
+      '{3, 4'b0000, 16'h0000, 0, "a counter clear that starts the count again"}
+    };
+    writes = '{
+      '{32'h7, '{NO_FAULT, NO_FAULT, NO_FAULT, NO_FAULT}, "no fault but port 0's"},
+      '{32'h7, '{NO_FAULT, NO_FAULT, NO_FAULT, -1}, "a fault at the edge before"},
+      '{32'h7, '{NO_FAULT, NO_FAULT, 0, NO_FAULT}, "a fault at the same edge"},
+      '{32'h7, '{NO_FAULT, 1, NO_FAULT, NO_FAULT}, "a fault at the edge after"},
+      '{32'h7, '{NO_FAULT, 1, 0, -1}, "faults at the edge before, the same edge and the edge after"},
+      '{32'h7, '{NO_FAULT, NO_FAULT, NO_FAULT, -2}, "a fault two edges before"},
+      '{32'h7, '{NO_FAULT, 2, 1, 1}, "two faults at the edge after and one later"},
+      '{32'h7, '{NO_FAULT, 0, 2, NO_FAULT}, "a fault at the same edge and one two edges after"},
+      '{32'h3, '{NO_FAULT, NO_FAULT, 0, -1}, "a counter clear and faults at the edge before and the same edge"},
+      '{32'h3, '{NO_FAULT, 1, NO_FAULT, 0}, "a counter clear and faults at the same edge and the edge after"}
+    };
+
+    start_run();
+    set_walker(4, 8);
+    log_pasid = new_pasid(6);
+    check_fault_log("after reset");
+
+    note("warming the pages that port 0 hits around a CTRL write");
+    for (int i = 0; i < marker_total; i++) begin
+      marker_pages[i] = new_page(i % SLICES, 40 + i);
+      send(0, log_pasid, marker_pages[i], READ_ACCESS);
+    end
+    wait_quiet();
+    for (int port = 0; port < PORTS; port++) ready_hold[port] = 1'b1;
+
+    foreach (steps[i]) run_log_step(steps[i]);
+    foreach (writes[i]) write_across_faults(writes[i]);
+
+    note("core reset with the log full");
+    if (expected_fault_log() >> 30 != 2'b11) fail("the log does not hold a fault and More before the core reset");
+    check_fault_log("before the core reset");
+    core_reset(32);
+    apb_access(1'b0, REG_FAULT_LOG, '0, rdata, error, abandoned, 1'b1);
+    if (abandoned || rdata !== '0)
+      fail($sformatf("FAULT_LOG read in the first cycle after the core reset gave pslverr %0d prdata %08h",
+                     error, rdata));
+    reads = 0;
+    do begin
+      apb_access(1'b0, REG_FAULT_LOG, '0, rdata, error, abandoned, 1'b1);
+      reads++;
+    end while (error && reads < 20);
+    if (error || rdata !== '0)
+      fail($sformatf("first FAULT_LOG read that the core side took after its reset gave pslverr %0d prdata %08h",
+                     error, rdata));
+    wait_link();
+    run_log_step('{NO_CTRL, 4'b0110, 16'h0004, 0, "the first fault since the core reset, at port 2"});
+
+    // Read in the first APB cycle after each APB reset, the second one with a fault delivered during it.
+    note("APB reset alone with the log full");
+    for (int i = 0; i < 2; i++) begin
+      fork
+        apb_reset(8);
+        if (i == 1) begin
+          plan = '{4'b0010};
+          cycles(20);
+          deliver_at(cycle + 4, plan);
+          if (apb_presetn !== 1'b0) fail("the fault was not delivered during the APB reset");
+        end
+      join
+      held = expected_fault_log();
+      apb_access(1'b0, REG_FAULT_LOG, '0, rdata, error, abandoned, 1'b1);
+      if (abandoned || error || rdata !== held)
+        fail($sformatf("FAULT_LOG read in the first cycle after an APB reset gave pslverr %0d prdata %08h, expected %08h (%s)",
+                       error, rdata, held, fault_log_text(held)));
+    end
+
+    set_ports(100, 100);
+    wait_quiet();
+    run_log_step('{5, 4'b0000, 16'h0000, 0, "a log clear with the ports released"});
+  endtask
+
 
   task automatic run_test();
     case (test_name)
@@ -1816,6 +2100,7 @@
       "review": test_review();
       "random": test_random();
       "array": test_array();
+      "fault_log": test_fault_log();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
