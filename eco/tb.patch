diff -ruN a/model/iqm_ref.py b/model/iqm_ref.py
--- a/model/iqm_ref.py
+++ b/model/iqm_ref.py
@@ -554,6 +554,37 @@
     result = run(dict(description, revision="B"))
     expect("revision B", (result["crossbar"][1]["err"], result["crossbar"][1]["nullify"]), ([True, True], True))
 
+    # Revision B: a five-cell TLP on port 0, then a one-cell TLP on port 1
+    # that follows it back to back on the crossbar. INJECT armed in cycle k
+    # lands on cell k of the first.
+    pair = [{"port": 0, "kind": "MWr", "length": 70, "seed": 80}, {"port": 1, "kind": "MWr", "length": 4, "seed": 81}]
+    for armed, wanted in (([0], [True] * 5), ([2], [False] * 2 + [True] * 3), ([4], [False] * 4 + [True]),
+                          ([1, 3], [False] + [True] * 4)):
+        writes = [{"cycle": cycle, "addr": 0x005, "value": 0x3} for cycle in armed]
+        result = run({"revision": "B", "tlps": pair, "registers": writes})
+        first, second = result["crossbar"]
+        expect(f"revision B, errors on cells {armed}", (first["err"], first["nullify"]), (wanted, True))
+        expect(f"revision B, TLP after errors on cells {armed}", (second["err"], second["nullify"]), ([False], False))
+        expect(f"revision B, back to back after errors on cells {armed}", second["first_cycle"], first["first_cycle"] + 5)
+        expect(f"revision B, count of errors on cells {armed}", result["counters"]["uncorrectable"], len(armed))
+
+    single = [{"port": 0, "kind": "MWr", "length": 4, "seed": 82}, {"port": 1, "kind": "MWr", "length": 70, "seed": 83}]
+    result = run({"revision": "B", "tlps": single, "registers": [{"cycle": 0, "addr": 0x005, "value": 0x3}]})
+    expect("revision B, one-cell TLP", [(t["err"], t["nullify"]) for t in result["crossbar"]],
+           [([True], True), ([False] * 5, False)])
+
+    # a corrected word starts no flag
+    result = run({"revision": "B", "tlps": pair, "registers": [{"cycle": 2, "addr": 0x005, "value": 0x1}]})
+    expect("revision B, corrected word", [(t["err"], t["nullify"]) for t in result["crossbar"]], [([False] * 5, False), ([False], False)])
+
+    # Without an uncorrectable error both revisions give the same results,
+    # a malformed TLP and a corrected word included.
+    stream = {"tlps": pair + [{"port": 2, "kind": "CplD", "length": 40, "send_cells": 2, "seed": 84}] + single,
+              "registers": [{"cycle": 6, "addr": 0x005, "value": 0x1}]}
+    result, reference = run(dict(stream, revision="B")), run(dict(stream, revision="A"))
+    expect("results that differ between revisions A and B without an uncorrectable error",
+           [key for key in reference if result[key] != reference[key]], [])
+
     # Port 0 requests 9 TLPs (own slot and 8 credits) and port 1 one in its own
     # slot. With shared credits only, port 0 would take all 8 and port 1 wait.
     model = simulate({"num_vc": 1, "arbiter": {"hold_until": {"0": 100}}, "tlps":
diff -ruN a/tb/iqm_tb.sv b/tb/iqm_tb.sv
--- a/tb/iqm_tb.sv
+++ b/tb/iqm_tb.sv
@@ -95,6 +95,9 @@
     Tlp grant_anchor;
     int grant_offset;
     Tlp stamp_from;
+    Tlp follow;
+    int follow_cell;
+    int follow_offset;
     int arrival_grants;
     longint free_since;
     longint not_before;
@@ -327,6 +330,13 @@
   bit req_hold_armed = 0;
   logic [18:0] req_last;
 
+  // Crossbar digest
+  bit trace_on = 0;
+  longint trace_start = 0;
+  longint trace_cells = 0;
+  longint trace_last = 0;
+  logic [63:0] trace_digest = 0;
+
   // Throughput window
   bit window_on = 0;
   longint window_in = 0;
@@ -502,6 +512,9 @@
     t.grant_anchor = null;
     t.grant_offset = 0;
     t.stamp_from = null;
+    t.follow = null;
+    t.follow_cell = -1;
+    t.follow_offset = 0;
     t.arrival_grants = 0;
     t.free_since = 0;
     t.not_before = 0;
@@ -1361,6 +1374,13 @@
     end
   endtask
 
+  // Grant cycle of a TLP that follows another's grant (follow_cell < 0) or
+  // one of its cells on the crossbar, or -1 while that is still ahead
+  function automatic longint follow_due(Tlp t);
+    if (t.follow_cell < 0) return (t.follow.gnt_cycle == 0) ? -1 : t.follow.gnt_cycle + t.follow_offset;
+    return (t.follow.out_cycle == 0) ? -1 : t.follow.out_cycle + t.follow_cell + t.follow_offset;
+  endfunction
+
   // Arbiter model
   task automatic drive_arbiter();
     logic [2:0] credit = 3'd0;
@@ -1404,6 +1424,9 @@
           if (head.grant_anchor.sop_cycle == 0 ||
               cycle + 1 < head.grant_anchor.sop_cycle + head.grant_anchor.send_cells - 1 + head.grant_offset) continue;
           anchored = i;
+        end else if (head.follow != null) begin
+          if (follow_due(head) < 0 || cycle + 1 < follow_due(head)) continue;
+          anchored = i;
         end else if (!grant_open) begin
           continue;
         end
@@ -1438,6 +1461,20 @@
     arb_req_credit <= credit;
   endtask
 
+  // Digest of the crossbar stream, one fold per cell
+  function automatic logic [63:0] fold(logic [63:0] digest, logic [63:0] word);
+    logic [63:0] product = (digest ^ word) * 64'h100000001B3;
+    return {product[34:0], product[63:35]};
+  endfunction
+
+  task automatic trace_crossbar();
+    if (!trace_on || xb_valid !== 1'b1) return;
+    trace_cells++;
+    trace_last = cycle - trace_start;
+    trace_digest = fold(trace_digest, {22'h0, 32'(trace_last), xb_sop, xb_eop, xb_err, xb_nullify, xb_dest});
+    for (int w = 0; w < 8; w++) trace_digest = fold(trace_digest, xb_data[64 * w +: 64]);
+  endtask
+
   // Outputs in the first cycle after a core reset
   task automatic check_after_reset();
     if (cycle != reset_check_cycle) return;
@@ -1452,6 +1489,7 @@
       monitor_requests();
       watch_cut();
       monitor_crossbar();
+      trace_crossbar();
       monitor_descriptors();
       check_hold_bound();
       monitor_updates();
@@ -1562,6 +1600,7 @@
     clear_cut();
 
     // scoreboard and monitors
+    trace_on = 0;
     xb_cur = null;
     xb_index = 0;
     xb_last_end = -100;
@@ -4252,6 +4291,347 @@
       $display("INFO bank_fill: %0d one-cell reads and completions stored at once, one in every four cells written", kept);
     endtask
 
+    // Uncorrectable errors on the crossbar
+
+    // A posted write of exactly the given cells, 4-DW header, no prefix
+    function automatic Tlp sized_tlp(int port, int cells);
+      int len = (cells == 1) ? 4 : 16 * cells - 4;
+      Tlp t;
+      if (len > 1024) len = 1024;
+      t = build_tlp(port, pick_tc(port, 0), KIND_MWR, len, 1, 0, 0, 0, 0, 16'h0100, 6'(rand32()));
+      if (t.cells != cells) fail("bench error: sized TLP");
+      return t;
+    endfunction
+
+    // Any word of any cell, the header words of a first cell included
+    task automatic arm_injection(input bit double);
+      int word = urange(0, 7);
+      int bit_index = urange(0, 63);
+      wait_cycles(20);
+      reg_write(ADDR_INJECT, {21'h0, 6'(bit_index), 3'(word), double, 1'b1});
+      expect_reg(ADDR_INJECT, 32'h1, 32'h1, "INJECT armed");
+      inject_mode = double ? 2 : 1;
+      inject_word = word;
+      inject_bit = bit_index;
+    endtask
+
+    // Send t with an injection armed ahead of each listed cell, a double flip
+    // where double is set. The other ports are held, so the next cell written
+    // is always the one planned.
+    task automatic send_injected(input Tlp t, input int at[$], input bit double[$]);
+      longint start;
+      for (int p = 0; p < 4; p++) if (p != t.port) port_paused[p] = 1;
+      while (cur[0] != null || cur[1] != null || cur[2] != null || cur[3] != null) @(posedge clk_core);
+      if (at[0] > 0) begin
+        t.pause_after = at[0];
+        send_direct(t);
+      end
+      foreach (at[i]) begin
+        start = cycle;
+        while (at[i] > 0 && !port_paused[t.port]) begin
+          @(posedge clk_core);
+          if (cycle - start > 20000) begin
+            fail($sformatf("injection: port %0d did not send %0d cells of %s:%s", t.port, at[i], describe(t), state_summary()));
+            return;
+          end
+        end
+        arm_injection(double[i]);
+        t.pause_after = (i + 1 < at.size()) ? at[i + 1] : -1;
+        if (i == 0 && at[0] == 0) send_direct(t);
+        else port_paused[t.port] = 0;
+      end
+      wait_port_sent(t.port, "injection");
+      expect_reg(ADDR_INJECT, 32'h1, 32'h0, "INJECT after the injection");
+      for (int p = 0; p < 4; p++) port_paused[p] = 0;
+    endtask
+
+    task automatic sticky_alone(input int port, input int cells, input int at[$], input bit double[$]);
+      send_injected(sized_tlp(port, cells), at, double);
+      wait_quiet("sticky_cells", 5000);
+    endtask
+
+    task automatic test_sticky_cells();
+      int hdr[64];
+      int data[64];
+      set_tc_maps_spread();
+      plan_generous(hdr, data);
+      reconfigure(hdr, data, 1023, 4095);
+      arbiter_default();
+      profile_default();
+
+      // one-cell TLP, then the last, a middle and the first cell
+      sticky_alone(0, 1, '{0}, '{1});
+      sticky_alone(1, 2, '{1}, '{1});
+      sticky_alone(3, 8, '{7}, '{1});
+      sticky_alone(2, 8, '{3}, '{1});
+      sticky_alone(1, 8, '{0}, '{1});
+      sticky_alone(2, 65, '{1}, '{1});
+      sticky_alone(3, 65, '{63}, '{1});
+
+      // a second error in the TLP, and corrected words before and after
+      sticky_alone(0, 6, '{1, 4}, '{1, 1});
+      sticky_alone(1, 6, '{1, 3}, '{0, 1});
+      sticky_alone(2, 6, '{2, 4}, '{1, 0});
+      sticky_alone(3, 6, '{2}, '{0});
+      drain("sticky_cells");
+      check_counters("sticky_cells");
+    endtask
+
+    // X carries an uncorrectable error at cell at (none if at < 0) and Y, on
+    // another port, is granted follow_offset cycles after X's grant
+    // (follow_cell < 0) or after X's cell follow_cell on the crossbar. The plan
+    // must put Y's first cell right after X's last. X may be cut short to
+    // sent cells, and Y may carry an error of its own at y_at.
+    task automatic error_pair(input string where, input int x_cells, input int sent, input int at, input int y_cells, input int y_at,
+                              input int follow_cell, input int follow_offset, output longint x_latency, output longint y_latency);
+      Tlp x;
+      Tlp y;
+      longint due;
+      int x_port = urange(0, 3);
+      int y_port = (x_port + urange(1, 3)) % 4;
+      x = sized_tlp(x_port, x_cells);
+      if (sent < x_cells) make_short(x, sent);
+      y = sized_tlp(y_port, y_cells);
+      y.follow = x;
+      y.follow_cell = follow_cell;
+      y.follow_offset = follow_offset;
+      if (y_at >= 0) send_injected(y, '{y_at}, '{1});
+      else send_direct(y);
+      wait_until_requested(y, 2000, where);
+      if (at >= 0) send_injected(x, '{at}, '{1});
+      else send_direct(x);
+      wait_quiet(where, 5000);
+
+      due = (follow_cell < 0) ? x.gnt_cycle + follow_offset : x.out_cycle + follow_cell + follow_offset;
+      if (y.gnt_cycle != due) fail($sformatf("bench error: %s granted in cycle %0d, planned %0d", describe(y), y.gnt_cycle, due));
+      if (y.out_cycle != x.out_cycle + x.out_cells)
+        fail($sformatf("%s: %s, granted in cycle %0d, started in cycle %0d and not right after the last cell of %s in cycle %0d",
+                       where, describe(y), y.gnt_cycle, y.out_cycle, describe(x), x.out_cycle + x.out_cells - 1));
+      x_latency = x.out_cycle - x.gnt_cycle;
+      y_latency = y.out_cycle - y.gnt_cycle;
+    endtask
+
+    // Y granted one or two cycles after X, so its first cell follows X's last
+    task automatic test_sticky_next();
+      longint x_latency;
+      longint y_latency;
+      set_tc_maps_spread();
+      arbiter_default();
+      profile_default();
+      error_pair("sticky_next", 1, 1, 0, 1, -1, -1, 1, x_latency, y_latency);
+      error_pair("sticky_next", 1, 1, 0, 3, -1, -1, 1, x_latency, y_latency);
+      error_pair("sticky_next", 4, 4, 0, 1, -1, -1, 1, x_latency, y_latency);
+      error_pair("sticky_next", 4, 4, 2, 3, -1, -1, 1, x_latency, y_latency);
+      error_pair("sticky_next", 4, 4, 3, 1, -1, -1, 1, x_latency, y_latency);
+      error_pair("sticky_next", 8, 8, 7, 2, -1, -1, 1, x_latency, y_latency);
+      error_pair("sticky_next", 8, 8, 5, 4, -1, -1, 2, x_latency, y_latency);
+
+      // a malformed X, and a Y with an error of its own on its last cell
+      error_pair("sticky_next", 6, 3, 1, 2, -1, -1, 1, x_latency, y_latency);
+      error_pair("sticky_next", 3, 3, 0, 3, 2, -1, 1, x_latency, y_latency);
+      error_pair("sticky_next", 3, 3, -1, 3, 1, -1, 1, x_latency, y_latency);
+      drain("sticky_next");
+      check_counters("sticky_next");
+    endtask
+
+    // Y granted around the cycle in which X's error cell is on the crossbar,
+    // with X long enough that Y still starts right after X's last cell. Each
+    // plan runs without the error first, and the error must not move a cell.
+    task automatic test_sticky_grant();
+      // error cell, grant offset from it, cells of X after the error cell, cells of Y
+      int plans[10][4] = '{'{0, 1, 5, 1}, '{0, 1, 6, 3}, '{1, 1, 5, 2}, '{3, 1, 9, 1}, '{2, 0, 4, 1},
+                           '{2, 0, 5, 4}, '{1, 2, 6, 1}, '{4, 2, 7, 2}, '{0, 3, 7, 1}, '{5, 1, 5, 65}};
+      int hdr[64];
+      int data[64];
+      longint clean[2];
+      longint failed[2];
+      set_tc_maps_spread();
+      plan_generous(hdr, data);
+      reconfigure(hdr, data, 1023, 4095);
+      arbiter_default();
+      profile_default();
+      foreach (plans[i]) begin
+        error_pair("sticky_grant", plans[i][0] + 1 + plans[i][2], plans[i][0] + 1 + plans[i][2], -1, plans[i][3], -1,
+                   plans[i][0], plans[i][1], clean[0], clean[1]);
+        error_pair("sticky_grant", plans[i][0] + 1 + plans[i][2], plans[i][0] + 1 + plans[i][2], plans[i][0], plans[i][3], -1,
+                   plans[i][0], plans[i][1], failed[0], failed[1]);
+        if (failed[0] != clean[0] || failed[1] != clean[1])
+          fail($sformatf("sticky_grant: with the error on cell %0d, X started %0d and Y %0d cycles after their grants, against %0d and %0d without it",
+                         plans[i][0], failed[0], failed[1], clean[0], clean[1]));
+      end
+      drain("sticky_grant");
+      check_counters("sticky_grant");
+    endtask
+
+    // A core reset while the flag is set. The next TLPs leave clean.
+    task automatic test_sticky_reset();
+      int after[3] = '{2, 3, 40};
+      int hdr[64];
+      int data[64];
+      longint start;
+      Tlp x;
+      foreach (after[round]) begin
+        set_tc_maps_spread();
+        plan_generous(hdr, data);
+        reconfigure(hdr, data, 1023, 4095);
+        arbiter_default();
+        profile_default();
+        x = sized_tlp(round, 65);
+        withhold_queue[x.queue] = 1;
+        send_injected(x, '{1}, '{1});
+        wait_until_requested(x, 2000, "sticky_reset");
+        withhold_queue[x.queue] = 0;
+        start = cycle;
+        while (x.out_cycle == 0 || cycle < x.out_cycle + after[round]) begin
+          @(posedge clk_core);
+          if (cycle - start > 5000) begin
+            fail($sformatf("sticky_reset: %s did not leave", describe(x)));
+            return;
+          end
+        end
+        if (cycle >= x.out_cycle + x.out_cells - 1) fail($sformatf("bench error: %s left before the core reset", describe(x)));
+        #(period_ns * (0.2 + 0.6 * real'(urange(0, 99)) / 100.0));
+        pulse_core_reset(4, 0);
+        wait_ports_ready(4'hF, "sticky_reset");
+        arbiter_default();
+        profile_default();
+        send_direct(sized_tlp((round + 1) % 4, 1));
+        send_direct(sized_tlp((round + 2) % 4, 2 + 2 * round));
+        wait_quiet("sticky_reset", 5000);
+        check_counters("sticky_reset");
+      end
+
+      // a register port reset leaves the flag set
+      plan_generous(hdr, data);
+      reconfigure(hdr, data, 1023, 4095);
+      x = sized_tlp(3, 65);
+      withhold_queue[x.queue] = 1;
+      send_injected(x, '{1}, '{1});
+      wait_until_requested(x, 2000, "sticky_reset");
+      withhold_queue[x.queue] = 0;
+      start = cycle;
+      while (x.out_cycle == 0 || cycle < x.out_cycle + 2) begin
+        @(posedge clk_core);
+        if (cycle - start > 5000) begin
+          fail($sformatf("sticky_reset: %s did not leave", describe(x)));
+          return;
+        end
+      end
+      #(period_ns * 0.4);
+      if (cycle >= x.out_cycle + x.out_cells - 1) fail($sformatf("bench error: %s left before the register port reset", describe(x)));
+      pulse_reg_reset(4);
+      wait_quiet("sticky_reset", 5000);
+      drain("sticky_reset");
+      check_counters("sticky_reset");
+    endtask
+
+    // A port disable leaves the flag of the port's TLPs alone
+    task automatic test_sticky_disable();
+      int hdr[64];
+      int data[64];
+      longint start;
+      Tlp x;
+      set_tc_maps_spread();
+      plan_generous(hdr, data);
+      reconfigure(hdr, data, 1023, 4095);
+      arbiter_default();
+      profile_default();
+
+      // disabled while X waits for its grant
+      x = sized_tlp(1, 12);
+      withhold_queue[x.queue] = 1;
+      send_injected(x, '{2}, '{1});
+      wait_until_requested(x, 2000, "sticky_disable");
+      set_port_enable(4'hD);
+      withhold_queue[x.queue] = 0;
+      wait_quiet("sticky_disable", 5000);
+      wait_idle_status(4'h2, "sticky_disable");
+      set_port_enable(4'hF);
+      wait_ports_ready(4'h2, "sticky_disable");
+
+      // disabled while X is on the crossbar, after its error cell. The write
+      // is performed between the rise of reg_req and that of reg_ack.
+      x = sized_tlp(2, 65);
+      withhold_queue[x.queue] = 1;
+      send_injected(x, '{0}, '{1});
+      wait_until_requested(x, 2000, "sticky_disable");
+      withhold_queue[x.queue] = 0;
+      start = cycle;
+      while (x.out_cycle == 0) begin
+        @(posedge clk_core);
+        if (cycle - start > 5000) begin
+          fail($sformatf("sticky_disable: %s did not leave", describe(x)));
+          return;
+        end
+      end
+      set_port_enable(4'hB);
+      if (ack_rise_cycle >= x.out_cycle + x.out_cells)
+        fail($sformatf("bench error: reg_ack rose in cycle %0d for the disable, after %s left the crossbar in cycle %0d",
+                       ack_rise_cycle, describe(x), x.out_cycle + x.out_cells - 1));
+      wait_quiet("sticky_disable", 5000);
+      wait_idle_status(4'h4, "sticky_disable");
+      set_port_enable(4'hF);
+      wait_ports_ready(4'h4, "sticky_disable");
+      drain("sticky_disable");
+      check_counters("sticky_disable");
+    endtask
+
+    // Random traffic without uncorrectable errors, malformed TLPs included.
+    // The bench cannot write a trace file, so every cell is folded into a
+    // digest with its cycle, and the digest is held against the same test on
+    // revision A's RTL. The window has no register access and the random
+    // draws start again with it, so the stream depends neither on the clk_reg
+    // phase nor on the tests run before.
+    task automatic test_xb_trace();
+      // Taken from this test on revision A's RTL at NUM_VC 1 and +seed=1. A
+      // change to this test, or to the draws of the traffic it uses, must
+      // take them again from revision A.
+      logic [63:0] recorded_digest = 64'h501B65E78AC1028F;
+      longint recorded_cells = 1213;
+      longint recorded_last = 1417;
+      Tlp t;
+      set_tc_maps_random();
+      wait_cycles(20);
+
+      seed_random({test_name, " window"});
+      trace_digest = 64'hCBF29CE484222325;
+      trace_cells = 0;
+      trace_last = 0;
+      trace_start = cycle;
+      trace_on = 1;
+      arbiter_default();
+      grant_pct = 70;
+      grant_delay_max = 6;
+      credit_delay_max = 4;
+      profile_default();
+      prof_max_dc = 32;
+      gen_all(1);
+      ingress_idle_pct = 10;
+      gen_budget = 500;
+      gen_on = 1;
+      for (int i = 0; i < 30; i++) begin
+        t = build_tlp(0, urange(0, 7), chance(50) ? KIND_MWR : KIND_CPLD, 4 * urange(8, 28), chance(50), chance(30), urange(0, 2),
+                      0, 0, 16'h0100, 6'(rand32()));
+        if (chance(50)) make_short(t, urange(1, t.cells - 1));
+        else make_long(t, urange(1, 3));
+        send_direct(t);
+        wait_cycles(urange(20, 80));
+      end
+      while (gen_budget > 0) @(posedge clk_core);
+      gen_on = 0;
+      wait_quiet("xb_trace", 20000);
+      trace_on = 0;
+
+      $display("INFO xb_trace: %0d cells, the last in cycle %0d of the window, digest %016h", trace_cells, trace_last, trace_digest);
+      if (seed != 1 || num_vc != 1)
+        fail($sformatf("xb_trace: no digest of revision A for seed %0d at NUM_VC %0d", seed, num_vc));
+      else if (trace_digest != recorded_digest || trace_cells != recorded_cells || trace_last != recorded_last)
+        fail($sformatf("xb_trace: %0d cells, the last in cycle %0d, digest %016h, while revision A gave %0d, %0d and %016h",
+                       trace_cells, trace_last, trace_digest, recorded_cells, recorded_last, recorded_digest));
+      drain("xb_trace");
+      check_counters("xb_trace");
+    endtask
+
   endclass
 
   TestSequence tests;
@@ -4260,7 +4640,8 @@
     return name inside {"workload", "mixed", "order", "credits", "reqcredit", "errors", "stream", "core_reset",
                         "reg_reset", "both_reset", "registers", "linked_free", "cascade", "prefix", "grant_backlog",
                         "retrain", "stamp_wrap", "stamp_mark", "bank_fill", "cut_bound", "request_timing",
-                        "link_queue", "late_stamp", "header_error"};
+                        "link_queue", "late_stamp", "header_error", "sticky_cells", "sticky_next", "sticky_grant",
+                        "sticky_reset", "sticky_disable", "xb_trace"};
   endfunction
 
   // Main sequence. +test takes one test or several separated by commas,
@@ -4332,6 +4713,12 @@
         "link_queue": tests.test_link_queue();
         "late_stamp": tests.test_late_stamp();
         "header_error": tests.test_header_error();
+        "sticky_cells": tests.test_sticky_cells();
+        "sticky_next": tests.test_sticky_next();
+        "sticky_grant": tests.test_sticky_grant();
+        "sticky_reset": tests.test_sticky_reset();
+        "sticky_disable": tests.test_sticky_disable();
+        "xb_trace": tests.test_xb_trace();
       endcase
       $display("INFO %s: %0d TLPs and %0d cells out, %0d cells in, %0d cycles, shared request credits in use at most %0d/%0d/%0d",
                test_name, tlps_out, cells_out, cells_in, cycle - test_start_cycle, max_outstanding[0], max_outstanding[1], max_outstanding[2]);
