diff --git a/tb/clownfish_gs_model_pkg.sv b/tb/clownfish_gs_model_pkg.sv
--- a/tb/clownfish_gs_model_pkg.sv
+++ b/tb/clownfish_gs_model_pkg.sv
@@ -8,6 +8,7 @@
   localparam int PICK_DEPTH = 4;
   localparam int RETURN_LATENCY = 8;
   localparam int FREEZE_CYCLES = 8;
+  localparam bit [31:0] BLOCK_ID = 32'h0C1F0004;
 
   typedef struct {
     int     slot;
@@ -647,7 +648,7 @@
       writable = 0;
       if (node == 0) begin
         case (address)
-          0: value = 32'h0C1F0003;
+          0: value = BLOCK_ID;
           1: begin value = grant_limit; writable = 1; end
           2: begin value = outstanding; writable = 1; end
           3: value = headers_in;
@@ -672,6 +673,30 @@
       return 1;
     endfunction
 
+    // write-clear counters
+    function bit clearable(int node, int address);
+      if (node == 0)
+        return address == 5;
+      return node < 5 && address >= 3 && address <= 7;
+    endfunction
+
+    function void set_counter(int node, int address, int value);
+      int slice;
+      slice = node - 1;
+      if (node == 0) begin
+        headers_dropped = value;
+        return;
+      end
+      case (address)
+        3: dropped_length[slice] = value;
+        4: dropped_stale[slice] = value;
+        5: duplicates[slice] = value;
+        6: trimmed[slice] = value;
+        7: nack_ranges[slice] = value;
+        default: ;
+      endcase
+    endfunction
+
   endclass
 
 endpackage
diff --git a/tb/clownfish_gs_tb.sv b/tb/clownfish_gs_tb.sv
--- a/tb/clownfish_gs_tb.sv
+++ b/tb/clownfish_gs_tb.sv
@@ -13,6 +13,17 @@
   localparam int CORE_RESET_SETTLE = 5;
   localparam int RING_RESET_SETTLE = 5;
 
+  // write-clear counters: the spine's, then five of each slice
+  localparam int COUNTERS = 21;
+  localparam int EVENT_SLOT = 500;
+  localparam int STALE_SLOT = 504;
+  localparam int STREAM = 64;
+  localparam int SATURATED = 65535;
+
+  // At 1.12 ns the edges of clk and ring_clk line up again every 25 clk cycles (7 ring_clk cycles), so a ring
+  // access started at the same place in that pattern reaches its register at the same clk edge.
+  localparam int CLOCK_PATTERN = 25;
+
   typedef struct {
     int        index;
     bit [47:0] word;
@@ -154,6 +165,8 @@
   bit         offer_valid;
   bit         offer_direct;
   int         direct_pending;
+  int         direct_streak;
+  longint     direct_taken_at;
   bit [127:0] offer_data;
   bit         core_judge;
   bit         core_in_reset;
@@ -194,6 +207,7 @@
   bit [47:0]  ring_out_pending_data;
   int         ring_words_in;
   int         crd_data_slice_last;
+  bit         event_injection;
 
   function automatic int random_range(int low, int high);
     if (high <= low)
@@ -497,8 +511,11 @@
       headers_taken++;
       if (window_on)
         window_headers++;
-      if (offer_direct)
+      if (offer_direct) begin
         direct_pending--;
+        direct_streak = (direct_taken_at == cycle - 1) ? direct_streak + 1 : 1;
+        direct_taken_at = cycle;
+      end
       offer_valid = 0;
       hdr_stall = 0;
     end
@@ -1967,7 +1984,11 @@
         if (node == 0 && address == 2)
           model.count_settled = 0;
         ring_access(1, node, address, data, value, error);
-        if (writable) begin
+        if (model.clearable(node, address)) begin
+          if (error || value !== 0)
+            model.fail(cycle, $sformatf("clear of node %0d address %0d answered %h error %0d", node, address, value, error));
+          model.set_counter(node, address, 0);
+        end else if (writable) begin
           bit [31:0] masked;
           masked = (node == 0) ? (data & 32'h1fff) : (data & 32'hf);
           if (error || value !== masked)
@@ -2136,7 +2157,7 @@
       int last;
       last = index[index.size() - 1];
       ring_wait(last, answer, answered);
-      if (!answered || answer[45] || answer[31:0] !== 32'h0C1F0003)
+      if (!answered || answer[45] || answer[31:0] !== BLOCK_ID)
         model.fail(cycle, $sformatf("ring read offered during ring reset answered %0d with %h", answered, answer));
     end
     index.delete();
@@ -2562,6 +2583,386 @@
     check_registers();
   endtask
 
+  function automatic int counter_node(int index);
+    return (index == 0) ? 0 : 1 + (index - 1) / 5;
+  endfunction
+
+  function automatic int counter_address(int index);
+    return (index == 0) ? 5 : 3 + (index - 1) % 5;
+  endfunction
+
+  function automatic string counter_name(int index);
+    string names[5] = '{"DROPPED_LENGTH", "DROPPED_STALE", "DUPLICATES", "TRIMMED", "NACK_RANGES"};
+    if (index == 0)
+      return "HEADERS_DROPPED";
+    return $sformatf("%s of slice %0d", names[(index - 1) % 5], (index - 1) / 5);
+  endfunction
+
+  function automatic int model_count(int index);
+    bit [31:0] value;
+    bit writable;
+    void'(model.register(counter_node(index), counter_address(index), value, writable));
+    return value;
+  endfunction
+
+  function automatic void reserve_event_slots();
+    for (int slot = EVENT_SLOT; slot < STALE_SLOT + 4; slot++)
+      sender_free_at[slot] = longint'(1) << 40;
+  endfunction
+
+  // The spine counts a reserved kind. A slice counts a length of 0 or of 8,192 packets, or a generation that is
+  // not newer, in its stale slot, and a repeat of the first packet or a trimmed copy of the second in its event
+  // message. Each trimmed copy of one packet closes the range of the one before, so it also counts one
+  // retransmit request.
+  function automatic bit [127:0] event_header(int index);
+    int slice;
+    int age;
+    slice = counter_node(index) - 1;
+    age = chance(500) ? 0 : random_range(8, 15);
+    if (index == 0)
+      return make_header(random_range(2, 3), 0, random_range(0, SLOTS - 1), 0, 0, 2048, 1, 1);
+    case (counter_address(index))
+      3: return make_header(0, 0, STALE_SLOT + slice, 0, 0, chance(500) ? 0 : 24'hffffff, 1, 1);
+      4: return make_header(0, 0, STALE_SLOT + slice, 0, 2048, 2048, 1, model.generation[STALE_SLOT + slice] + age);
+      5: return packet_header(EVENT_SLOT + slice, 0, 0);
+      default: return packet_header(EVENT_SLOT + slice, 1, 1);
+    endcase
+  endfunction
+
+  function automatic void push_events(int index, int events);
+    for (int i = 0; i < events; i++)
+      push_direct(event_header(index));
+  endfunction
+
+  task automatic open_event_messages();
+    for (int slice = 0; slice < 4; slice++) begin
+      prepare_message(EVENT_SLOT + slice, 2, 2, 1000);
+      ignore_requests[EVENT_SLOT + slice] = 1;
+      direct(EVENT_SLOT + slice, 0, 0);
+    end
+  endtask
+
+  task automatic close_event_messages();
+    for (int slice = 0; slice < 4; slice++)
+      direct(EVENT_SLOT + slice, 1, 0);
+    wait_direct();
+    step(80);
+    for (int slice = 0; slice < 4; slice++)
+      ignore_requests[EVENT_SLOT + slice] = 0;
+    reserve_event_slots();
+  endtask
+
+  task automatic expect_count(int index, string when);
+    bit [31:0] value;
+    read_register(counter_node(index), counter_address(index), value);
+    expect_equal($sformatf("%s %s", counter_name(index), when), value, model_count(index));
+  endtask
+
+  task automatic expect_clear(int index, bit [47:0] answer, bit answered, string when);
+    if (!answered || answer[45] || answer[31:0] !== 0)
+      model.fail(cycle, $sformatf("clear of %s %s answered %h (answered %0d)", counter_name(index), when, answer, answered));
+  endtask
+
+  task automatic clear(int index, string when);
+    bit [47:0] answer;
+    bit answered;
+    ring_wait(ring_post(ring_word(1, counter_node(index), counter_address(index), $urandom)), answer, answered);
+    expect_clear(index, answer, answered, when);
+    model.set_counter(counter_node(index), counter_address(index), 0);
+  endtask
+
+  // clears in traffic, with the reserved kinds, bad lengths and stale generations that the senders never make
+  task automatic clear_in_traffic();
+    int low[COUNTERS];
+    int high[COUNTERS];
+    int index[$];
+    bit [47:0] answer;
+    bit answered;
+    bit [31:0] value;
+    default_traffic();
+    fill_random = 1;
+    trim_permille = 30;
+    duplicate_permille = 5;
+    runner_permille = 200;
+    event_injection = 1;
+    fork
+      while (event_injection) begin
+        int pick;
+        step(random_range(3, 20));
+        pick = random_range(0, 8);
+        push_direct(event_header((pick == 0) ? 0 : 1 + 5 * ((pick - 1) / 2) + (pick - 1) % 2));
+      end
+    join_none
+    step(600);
+
+    // A count that the block keeps after the clear lies between the model's count from 64 cycles before the
+    // writes to 64 cycles after their answers, which allows for the slice's latency and the credit's.
+    foreach (low[i])
+      low[i] = model_count(i);
+    step(64);
+    for (int i = 0; i < COUNTERS; i++)
+      index.push_back(ring_post(ring_word(1, counter_node(i), counter_address(i), $urandom)));
+    foreach (index[k]) begin
+      ring_wait(index[k], answer, answered);
+      expect_clear(k, answer, answered, "in traffic");
+    end
+    step(64);
+    foreach (high[i])
+      high[i] = model_count(i);
+    step(400);
+    event_injection = 0;
+    step(30);
+    drain(8000);
+
+    foreach (low[i]) begin
+      read_register(counter_node(i), counter_address(i), value);
+      if (int'(value) < model_count(i) - high[i] || int'(value) > model_count(i) - low[i])
+        model.fail(cycle, $sformatf("%s is %0d after a clear in traffic, expected %0d to %0d", counter_name(i), value,
+                                    model_count(i) - high[i], model_count(i) - low[i]));
+      model.set_counter(counter_node(i), counter_address(i), value);
+    end
+    $display("run %s: counts of %0d to %0d in all at the clears in traffic", test_name, low.sum(), high.sum());
+    reserve_event_slots();
+  endtask
+
+  // one access from a fixed place of the clock pattern, in a stream of one event a cycle that starts with it
+  task automatic access_in_stream(int index, bit write, output bit [31:0] value, output bit error);
+    while (cycle % CLOCK_PATTERN != 0)
+      step(1);
+    push_events(index, STREAM);
+    ring_access(write, counter_node(index), counter_address(index), write ? $urandom : 0, value, error);
+    wait_direct();
+    if (direct_streak < STREAM)
+      model.fail(cycle, $sformatf("the stream of %s events was taken with gaps", counter_name(index)));
+    step(60);
+  endtask
+
+  // A read and a clear from the same place in the same stream reach the register block in the same cycle. The
+  // read returns the count before that cycle's event. The clear takes effect at the edge that ends the next
+  // cycle and wins over that cycle's event, so it must leave exactly the events after that edge: all but the
+  // ones before the access, the access cycle's and the next one's.
+  task automatic clear_meets_event(int index, output int seen);
+    int counted;
+    bit [31:0] value;
+    bit error;
+    read_register(counter_node(index), counter_address(index), value);
+    counted = value;
+    access_in_stream(index, 0, value, error);
+    seen = int'(value) - counted;
+    if (error || seen < 1 || seen > STREAM - 2) begin
+      model.fail(cycle, $sformatf("read of %s found %0d of %0d events before it (error %0d)", counter_name(index), seen,
+                                  STREAM, error));
+      return;
+    end
+    access_in_stream(index, 1, value, error);
+    if (error || value !== 0)
+      model.fail(cycle, $sformatf("clear of %s in a stream answered %h error %0d", counter_name(index), value, error));
+    model.set_counter(counter_node(index), counter_address(index), STREAM - 2 - seen);
+    expect_count(index, "after a clear in the cycle of an event");
+  endtask
+
+  task automatic clear_across_ring_reset();
+    int index;
+    int waited;
+    bit [47:0] answer;
+    bit answered;
+    open_event_messages();
+    wait_direct();
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+
+      // the answer waits at ring_out when the ring reset falls, so the clear has been done
+      push_events(counter, 3);
+      wait_direct();
+      step(40);
+      ring_out_mode = 2;
+      index = ring_post(ring_word(1, counter_node(counter), counter_address(counter), $urandom));
+      waited = 0;
+      while (ring_out_valid !== 1'b1 && waited < 100) begin
+        ring_step(1);
+        waited++;
+      end
+      if (waited == 100)
+        model.fail(cycle, $sformatf("the answer to a clear of %s did not reach ring_out", counter_name(counter)));
+      ring_reset(8);
+      wait_ring_ready();
+      ring_out_mode = 0;
+      model.set_counter(counter_node(counter), counter_address(counter), 0);
+      expect_count(counter, "after a clear whose answer a ring reset dropped");
+
+      // a clear offered during the ring reset is taken in its first cycle
+      push_events(counter, 3);
+      wait_direct();
+      step(40);
+      fork
+        ring_reset(8);
+        begin
+          ring_step(RING_RESET_SETTLE + 1);
+          index = ring_post(ring_word(1, counter_node(counter), counter_address(counter), $urandom));
+        end
+      join
+      wait_ring_ready();
+      ring_wait(index, answer, answered);
+      expect_clear(counter, answer, answered, "offered during a ring reset");
+      model.set_counter(counter_node(counter), counter_address(counter), 0);
+      expect_count(counter, "after a clear offered during a ring reset");
+
+      push_events(counter, 1);
+      wait_direct();
+      step(40);
+      expect_count(counter, "one event after a clear");
+    end
+    close_event_messages();
+  endtask
+
+  // Writes during a core reset are refused. After it the events start in the first cycle of hdr_ready, and
+  // each node gets a read and a clear of one counter from the first ring_clk cycle, a different node first in
+  // each round. A clear after a read that was served must be served too, and leave only the events after it.
+  task automatic clear_after_core_reset();
+    int index[$];
+    int target[RING_NODES];
+    int reads[RING_NODES];
+    int writes[RING_NODES];
+    bit [47:0] answer;
+    bit answered;
+    bit [47:0] read_answer;
+    bit read_answered;
+    bit [31:0] value;
+    int events;
+    int counted;
+    default_traffic();
+    fill_random = 1;
+    trim_permille = 20;
+    for (int round = 0; round < 5; round++) begin
+      target[0] = 0;
+      for (int slice = 0; slice < 4; slice++)
+        target[slice + 1] = 1 + 5 * slice + (slice + round) % 5;
+      fill_enable = 1;
+      step(300);
+      fill_enable = 0;
+
+      offer_in_reset = 1;
+      fork
+        core_reset(60);
+        begin
+          step(CORE_RESET_SETTLE + 1);
+          reserve_event_slots();
+          for (int node = 0; node < RING_NODES; node++)
+            index.push_back(ring_post(ring_word(1, node, counter_address(target[node]), $urandom)));
+          foreach (index[k]) begin
+            ring_wait(index[k], answer, answered);
+            if (!answered || !answer[45] || answer[31:0] !== 0)
+              model.fail(cycle, $sformatf("clear of %s during core reset answered %h (answered %0d)",
+                                          counter_name(target[k]), answer, answered));
+          end
+          index.delete();
+          open_event_messages();
+          for (int i = 0; i < 40; i++)
+            foreach (target[node])
+              push_direct(event_header(target[node]));
+        end
+      join
+      wait_core_ready();
+
+      for (int k = 0; k < RING_NODES; k++) begin
+        int node;
+        node = (round + k) % RING_NODES;
+        reads[node] = ring_post(ring_word(0, node, counter_address(target[node]), 0));
+        writes[node] = ring_post(ring_word(1, node, counter_address(target[node]), $urandom));
+      end
+      wait_direct();
+      step(60);
+      foreach (target[node]) begin
+        ring_wait(reads[node], read_answer, read_answered);
+        ring_wait(writes[node], answer, answered);
+        read_register(node, counter_address(target[node]), value);
+        events = model_count(target[node]);
+        if (read_answered && !read_answer[45]) begin
+          expect_clear(target[node], answer, answered, "after a served read, just after a core reset");
+          counted = read_answer[31:0];
+          if (value < 1 || counted + int'(value) > events - 1)
+            model.fail(cycle, $sformatf("%s is %0d after a clear just after a core reset, with %0d of %0d events before the read",
+                                        counter_name(target[node]), value, counted, events));
+        end else if (answered && !answer[45]) begin
+          if (answer[31:0] !== 0 || value > events)
+            model.fail(cycle, $sformatf("clear of %s just after a core reset answered %h and left %0d of %0d events",
+                                        counter_name(target[node]), answer, value, events));
+        end else if (value != events) begin
+          model.fail(cycle, $sformatf("refused clear of %s just after a core reset left %0d of %0d events",
+                                      counter_name(target[node]), value, events));
+        end
+        model.set_counter(node, counter_address(target[node]), value);
+      end
+      close_event_messages();
+    end
+    offer_in_reset = 0;
+    drain(8000);
+    reserve_event_slots();
+  endtask
+
+  // The spine's counter and slice 0's reach 0xFFFF by events, the trimmed stream counting retransmit requests
+  // too, and count again after a clear.
+  task automatic clear_saturated();
+    open_event_messages();
+    for (int index = 0; index < 5; index++)
+      push_events(index, SATURATED + 3);
+    wait_direct();
+    step(100);
+    for (int index = 0; index < 6; index++)
+      expect_count(index, "after 65,538 events");
+    for (int index = 0; index < 6; index++) begin
+      clear(index, "at saturation");
+      expect_count(index, "after a clear at saturation");
+    end
+    for (int index = 0; index < 5; index++)
+      push_events(index, 1);
+    wait_direct();
+    step(40);
+    for (int index = 0; index < 6; index++)
+      expect_count(index, "one event after a clear at saturation");
+    close_event_messages();
+  endtask
+
+  // The cases of a name: one case alone, "all", or "short", which is all but the saturation (330,000 cycles,
+  // more than a sign-off run may take). Once a check has failed the later cases are skipped, which keeps a
+  // failing run short.
+  function automatic bit clear_case(string name, string which);
+    if (name == which)
+      return 1;
+    return (name == "all" || (name == "short" && which != "saturated")) && model.errors == 0;
+  endfunction
+
+  // the write-clear counters' cases: the registers run takes the short set, and the counter_clear run the
+  // case that +case names, or all of them
+  task automatic test_counter_clear(string name);
+    reserve_event_slots();
+    if (clear_case(name, "traffic"))
+      clear_in_traffic();
+    if (clear_case(name, "event")) begin
+      int seen;
+      int fewest;
+      int most;
+      fewest = STREAM;
+      most = 0;
+      open_event_messages();
+      wait_direct();
+      for (int index = 0; index < COUNTERS; index++) begin
+        clear_meets_event(index, seen);
+        fewest = (seen < fewest) ? seen : fewest;
+        most = (seen > most) ? seen : most;
+      end
+      close_event_messages();
+      $display("run %s: the accesses met the streams after %0d to %0d of %0d events", test_name, fewest, most, STREAM);
+    end
+    if (clear_case(name, "ring_reset"))
+      clear_across_ring_reset();
+    if (clear_case(name, "core_reset"))
+      clear_after_core_reset();
+    if (clear_case(name, "saturated"))
+      clear_saturated();
+    drain(4000);
+    check_registers();
+  endtask
+
   task automatic run_test();
     if (test_name == "reset_min")
       start_up(32, 8);
@@ -2579,18 +2980,32 @@
       end
       "same_slot":    test_same_slot();
       "backpressure": test_backpressure();
-      "registers":    test_registers();
+      "registers":    begin
+        test_registers();
+        test_counter_clear("short");
+      end
       "resets":       test_resets();
       "reset_min":    test_reset_min();
       "coalesce":     test_coalesce();
+      "counter_clear": begin
+        string name;
+        if (!$value$plusargs("case=%s", name))
+          name = "all";
+        test_counter_clear(name);
+      end
       default:        model.fail(cycle, $sformatf("unknown test %s", test_name));
     endcase
   endtask
 
-  // watchdog
+  // watchdog, longer for the runs that saturate counters
   initial begin
-    #(200_000 * 1ns);
-    $display("BENCH FAIL watchdog: run %s did not finish by 200 us (cycle %0d)", test_name, cycle);
+    string name;
+    int limit_us;
+    limit_us = 200;
+    if ($value$plusargs("test=%s", name) && name == "counter_clear")
+      limit_us = 600;
+    #(limit_us * 1us);
+    $display("BENCH FAIL watchdog: run %s did not finish by %0d us (cycle %0d)", test_name, limit_us, cycle);
     $finish;
   end
 
@@ -2628,6 +3043,8 @@
     offer_valid = 0;
     offer_direct = 0;
     direct_pending = 0;
+    direct_streak = 0;
+    direct_taken_at = -1;
     offer_in_reset = 0;
     credit_pending = 0;
     ring_out_pending = 0;
