--- a/tb/fle_tb.sv
+++ b/tb/fle_tb.sv
@@ -2888,6 +2888,209 @@
     end
   endtask
 
+  // COUNTER SATURATION
+  // Slice 1 looks up flows that all share one bucket pair. Once the pair's four slots are
+  // full, every install drops exactly one victim, so every install past the fourth is one
+  // VICTIM_DROPS event. Stray beats go out under the IDs of slice 3, which gets no lookup.
+  localparam int     SATURATE_SLICE   = 1;
+  localparam int     SATURATE_FLOWS   = 40;
+  localparam int     SATURATE_WINDOW  = 12;       // lookups in flight per port
+  localparam int     SATURATE_STRAYS  = 8;        // stray beats queued at the memory
+  localparam longint COUNTER_TOP      = 64'hFFFF;
+  localparam string  COUNTER_NAMES [8] = '{"LOOKUPS", "HITS", "MISSES", "PARKED", "FETCHES", "INSTALLS",
+                                           "VICTIM_DROPS", "UNRESOLVED"};
+
+  key_t       saturate_flows[$];
+  longint     saturate_lookups = 0;
+  longint     saturate_turn    = 0;
+  longint     stray_beats      = 0;
+  bit [511:0] stray_line;
+
+  // Bench totals at the last core reset, from which the counters start again
+  longint     beats_at_reset = 0;
+  longint     slice_lookups_at_reset [4];
+  longint     slice_codes_at_reset [4][4];
+  longint     slice_fetches_at_reset [4];
+
+  function automatic void saturate_restart();
+    beats_at_reset = u_memory.stray_beats_sent;
+    for (int slice = 0; slice < 4; slice++) begin
+      slice_lookups_at_reset[slice] = model.slice_lookups[slice];
+      slice_fetches_at_reset[slice] = u_memory.slice_fetches[slice];
+      for (int code = 0; code < 4; code++)
+        slice_codes_at_reset[slice][code] = model.slice_codes[slice][code];
+    end
+  endfunction
+
+  function automatic bit [15:0] saturated(longint events);
+    return events > COUNTER_TOP ? 16'hFFFF : 16'(events);
+  endfunction
+
+  function automatic longint saturate_installs();
+    return model.slice_codes[SATURATE_SLICE][CODE_FILLED] - slice_codes_at_reset[SATURATE_SLICE][CODE_FILLED];
+  endfunction
+
+  function automatic longint predicted_drops();
+    return saturate_installs() > 4 ? saturate_installs() - 4 : 0;
+  endfunction
+
+  function automatic longint lookups_in_flight();
+    return model.total_outstanding() + u_lookup0.directed.size() + u_lookup1.directed.size() + u_lookup0.holding
+           + u_lookup1.holding;
+  endfunction
+
+  // The next flow in turn with no lookup in flight. A flow looked up again while its
+  // entry is still valid would park and get FILLED without an install of its own.
+  function automatic bit flow_in_flight(key_t key);
+    if (model.key_outstanding(key))
+      return 1'b1;
+    if (u_lookup0.holding && u_lookup0.offer_key == key || u_lookup1.holding && u_lookup1.offer_key == key)
+      return 1'b1;
+    foreach (u_lookup0.directed[i])
+      if (u_lookup0.directed[i].key == key)
+        return 1'b1;
+    foreach (u_lookup1.directed[i])
+      if (u_lookup1.directed[i].key == key)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic key_t next_saturate_flow();
+    key_t key;
+    do begin
+      key = saturate_flows[saturate_turn % SATURATE_FLOWS];
+      saturate_turn++;
+    end while (flow_in_flight(key));
+    return key;
+  endfunction
+
+  // Lookups on both ports and stray lines until the slice has seen drops_target victim drops
+  // and the memory has sent beats_target stray beats since the last core reset, then a quiet
+  // stretch. A lookup may hit, because the victim pointer decides which flows stay in the
+  // pair, so lookups go on until the installs reach the target, never past it.
+  task automatic saturate_drive(longint drops_target, longint beats_target);
+    longint installs_target;
+    longint started;
+    installs_target = drops_target + 4;
+    beats_target   += beats_at_reset;
+    started = core_cycle;
+    while (saturate_installs() < installs_target || stray_beats < beats_target) begin
+      for (int port = 0; port < 2; port++) begin
+        int in_flight;
+        in_flight = port == 0 ? model.outstanding(0) + u_lookup0.directed.size() + u_lookup0.holding
+                              : model.outstanding(1) + u_lookup1.directed.size() + u_lookup1.holding;
+        if (saturate_installs() + lookups_in_flight() < installs_target && in_flight < SATURATE_WINDOW) begin
+          key_t key;
+          key = next_saturate_flow();
+          if (port == 0)
+            u_lookup0.push(key);
+          else
+            u_lookup1.push(key);
+          saturate_lookups++;
+        end
+      end
+      while (stray_beats < beats_target && stray_beats - u_memory.stray_beats_sent < SATURATE_STRAYS) begin
+        u_memory.inject_stray(6'h30 + 6'(stray_beats / 2 % 16), stray_line, 2'b00, 1'b0);
+        stray_beats += 2;
+      end
+      cycles(1);
+    end
+    for (int waited = 0; waited < 5000 && u_memory.stray_beats_sent < stray_beats; waited++)
+      cycles(1);
+    drain();
+    $display("saturate: %0d lookups, %0d installs and %0d stray beats in all, %0d cycles for this step",
+             saturate_lookups, saturate_installs(), stray_beats, core_cycle - started);
+  endtask
+
+  // Every counter of every slice and STRAY_COUNT against the events that the bench caused
+  task automatic saturate_check(string when);
+    bit [15:0] values [4][8];
+    bit [15:0] expected [8];
+    bit [15:0] stray;
+    longint    beats;
+    read_all_counters(values);
+    u_ring.read(0, REG_STRAY_COUNT, stray);
+    beats = u_memory.stray_beats_sent - beats_at_reset;
+    $display("saturate %s: STRAY_COUNT %h after %0d stray beats, slice %0d VICTIM_DROPS %h after %0d drops, LOOKUPS %h",
+             when, stray, beats, SATURATE_SLICE, values[SATURATE_SLICE][REG_VICTIM_DROPS], predicted_drops(),
+             values[SATURATE_SLICE][REG_LOOKUPS]);
+    if (stray != saturated(beats))
+      report_error($sformatf("saturation %s: STRAY_COUNT reads %h after %0d stray beats, expected %h", when, stray,
+                             beats, saturated(beats)));
+    for (int slice = 0; slice < 4; slice++) begin
+      longint filled;
+      filled = model.slice_codes[slice][CODE_FILLED] - slice_codes_at_reset[slice][CODE_FILLED];
+      expected[REG_LOOKUPS]      = 16'(model.slice_lookups[slice] - slice_lookups_at_reset[slice]);
+      expected[REG_HITS]         = 16'(model.slice_codes[slice][CODE_HIT] - slice_codes_at_reset[slice][CODE_HIT]);
+      expected[REG_MISSES]       = 16'(filled);
+      expected[REG_PARKED]       = 16'd0;
+      expected[REG_FETCHES]      = 16'(u_memory.slice_fetches[slice] - slice_fetches_at_reset[slice]);
+      expected[REG_INSTALLS]     = 16'(filled);
+      expected[REG_VICTIM_DROPS] = slice == SATURATE_SLICE ? saturated(predicted_drops()) : 16'd0;
+      expected[REG_UNRESOLVED]   = 16'd0;
+      for (int register = 0; register < 8; register++)
+        if (values[slice][register] != expected[register])
+          report_error($sformatf("saturation %s: slice %0d %s reads %h, expected %h", when, slice,
+                                 COUNTER_NAMES[register], values[slice][register], expected[register]));
+    end
+  endtask
+
+  task automatic test_saturate();
+    key_t kernel[$];
+    key_t base;
+
+    cycle_limit = 1500000;
+    memory_latency(0, 0);
+    saturate_restart();
+
+    // Flows of one bucket pair, each alone in its DRAM bucket's record slots
+    base = pick_key(SATURATE_SLICE, 1'b1);
+    hash_kernel(model.dram.secret, 18'h3FFFF, kernel);
+    while (saturate_flows.size() < SATURATE_FLOWS) begin
+      key_t key;
+      bit   fresh;
+      key = saturate_flows.size() == 0 ? base : variant(base, kernel);
+      fresh = model.dram.free_slot(model.dram.index_of(key, 0)) >= 0;
+      foreach (saturate_flows[i])
+        if (saturate_flows[i] == key)
+          fresh = 1'b0;
+      if (fresh) begin
+        saturate_flows.push_back(key);
+        place_flow(key, 0);
+      end
+    end
+
+    // Stray records that would give the wrong handle if the engine took them
+    for (int slot = 0; slot < 3; slot++) begin
+      bit [1:0]  code;
+      bit [23:0] handle;
+      bit [5:0]  flags;
+      model.dram.outcome(saturate_flows[slot], code, handle, flags);
+      stray_line[160 * slot +: 160] = make_record(saturate_flows[slot], ~handle, flags, 1'b1);
+    end
+
+    // Just below the top, at the top and past it. The beats come in pairs, so STRAY_COUNT
+    // goes from 0xFFFE to its stop in the second step, one beat past 0xFFFF.
+    saturate_drive(COUNTER_TOP - 15, COUNTER_TOP - 15);
+    saturate_check("below the top");
+    saturate_drive(COUNTER_TOP, COUNTER_TOP + 1);
+    saturate_check("at the top");
+    saturate_drive(COUNTER_TOP + 64, COUNTER_TOP + 65);
+    saturate_check("past the top");
+
+    // A core reset clears both, and counting starts again from zero
+    #0.1;
+    core_rst_n = 1'b0;
+    cycles(16);
+    #0.1;
+    core_rst_n = 1'b1;
+    wait_ready();
+    saturate_restart();
+    saturate_check("after a core reset");
+    saturate_drive(3, 6);
+    saturate_check("counting again");
+  endtask
+
   // MAIN SEQUENCE
   initial begin
     bit [15:0] status;
@@ -2944,6 +3147,7 @@
       "backpressure": test_backpressure();
       "hot_slice":    test_hot_slice();
       "random":       test_random();
+      "saturate":     test_saturate();
       default:        report_error($sformatf("unknown test %s", test_name));
     endcase
 
