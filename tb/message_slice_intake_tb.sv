module message_slice_intake_tb;

  real period_ns = 1.12;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_reset = 1'b1;
  logic ring_reset = 1'b1;

  string test_case = "nack";
  int unsigned seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
  end

  always #(period_ns * 0.5ns) clk = ~clk;
  always #2ns ring_clk = ~ring_clk;

  logic        hdr_valid = 1'b0;
  logic        hdr_trimmed = 1'b0;
  logic [6:0]  hdr_slot = '0;
  logic [12:0] hdr_packet = '0;
  logic [11:0] hdr_payload = '0;
  logic [23:0] hdr_length = '0;
  logic [7:0]  hdr_unscheduled = '0;
  logic [3:0]  hdr_generation = '0;
  logic        intake_ready;
  logic        nack_valid;
  logic [6:0]  nack_slot;
  logic [12:0] nack_packet;
  logic [4:0]  nack_count;
  logic [3:0]  nack_generation;
  logic        nack_pop = 1'b0;
  logic        done_valid;
  logic [6:0]  done_slot;
  logic [12:0] done_packet;
  logic [3:0]  done_generation;
  logic        done_pop = 1'b0;
  logic        grant_valid;
  logic [6:0]  grant_slot;
  logic [12:0] grant_packet;
  logic [23:0] grant_key;
  logic [3:0]  grant_generation;
  logic        budget_return;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0]  scan_out;

  message_slice dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .node_id         (3'd1),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .hdr_valid       (hdr_valid),
    .hdr_trimmed     (hdr_trimmed),
    .hdr_scheduled   (1'b0),
    .hdr_slot        (hdr_slot),
    .hdr_packet      (hdr_packet),
    .hdr_payload     (hdr_payload),
    .hdr_length      (hdr_length),
    .hdr_unscheduled (hdr_unscheduled),
    .hdr_generation  (hdr_generation),
    .intake_ready    (intake_ready),
    .nack_valid      (nack_valid),
    .nack_slot       (nack_slot),
    .nack_packet     (nack_packet),
    .nack_count      (nack_count),
    .nack_generation (nack_generation),
    .nack_pop        (nack_pop),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_packet     (done_packet),
    .done_generation (done_generation),
    .done_pop        (done_pop),
    .grant_valid     (grant_valid),
    .grant_slot      (grant_slot),
    .grant_packet    (grant_packet),
    .grant_key       (grant_key),
    .grant_generation(grant_generation),
    .grant_pop       (1'b0),
    .budget_return   (budget_return),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (1'b1),
    .ring_out_data   (ring_out_data)
  );

  typedef struct packed {
    logic [7:0]  gap;
    logic        trimmed;
    logic [6:0]  slot;
    logic [3:0]  generation;
    logic [12:0] packet;
    logic [23:0] length;
    logic [7:0]  unscheduled;
  } header_t;

  typedef struct packed {
    logic [6:0]  slot;
    logic [3:0]  generation;
    logic [12:0] packet;
    logic [4:0]  count;
  } request_t;

  typedef struct packed {
    logic [6:0]  slot;
    logic [3:0]  generation;
    logic [12:0] packet;
  } done_t;

  int errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    $display("BENCH FAIL %s", text);
    if (errors == 0)
      first_error = text;
    errors++;
  endfunction

  // reference model
  bit         active [128];
  logic [3:0] stored_generation [128];
  int         packet_count [128];
  int         base [128];
  bit [127:0] arrived [128];
  int         message_length [128];
  int         message_unscheduled [128];

  bit       range_open = 0;
  request_t range;
  int       range_last_cycle = 0;

  request_t expected_requests [$];
  done_t    expected_done [$];
  request_t seen_requests [$];
  done_t    seen_done [$];

  int expected_trimmed = 0;
  int expected_duplicates = 0;
  int expected_stale = 0;
  int expected_length_drops = 0;
  int open_cases = 0;

  function automatic void close_range();
    if (range_open)
      expected_requests.push_back(range);
    range_open = 0;
  endfunction

  // COALESCE_HOLD is 0, so only a packet in the very next cycle extends a range
  function automatic void ask_again(int slot, logic [3:0] generation, int packet, int cycle);
    expected_trimmed++;
    if (range_open && cycle - range_last_cycle == 1 && int'(range.slot) == slot && range.generation == generation
        && int'(range.packet) + int'(range.count) == packet && range.count < 16) begin
      range.count = range.count + 5'd1;
      range_last_cycle = cycle;
    end else begin
      close_range();
      range_open = 1;
      range.slot = 7'(slot);
      range.generation = generation;
      range.packet = 13'(packet);
      range.count = 5'd1;
      range_last_cycle = cycle;
    end
    if (range.count == 16)
      close_range();
  endfunction

  function automatic int count_of(int length);
    return (length + 2047) / 2048;
  endfunction

  function automatic int first_granted(int unscheduled, int count);
    int granted = unscheduled > 128 ? 128 : unscheduled;
    return granted < count ? granted : count;
  endfunction

  function automatic bit completes(header_t header);
    int slot = int'(header.slot);
    int packet = int'(header.packet);
    int count = count_of(int'(header.length));
    if (header.trimmed || header.length == 0 || count > 8191)
      return 0;
    if (!active[slot]) begin
      logic [3:0] distance = header.generation - stored_generation[slot];
      return distance != 0 && distance <= 7 && count == 1 && packet == 0
          && first_granted(int'(header.unscheduled), count) == 1;
    end
    if (header.generation != stored_generation[slot] || packet != base[slot] || packet >= packet_count[slot])
      return 0;
    for (int next = packet + 1; next < packet_count[slot]; next++)
      if (!arrived[slot][next])
        return 0;
    return 1;
  endfunction

  // a message that completes in the cycle after one of its packets was asked for again drops that
  // range, which the model does not follow, so the drive avoids it
  function automatic bit completes_beside_range(header_t header, int cycle);
    return completes(header) && range_open && range.slot == header.slot
        && range.generation == header.generation && cycle - range_last_cycle == 1;
  endfunction

  function automatic void model_header(header_t header, int cycle);
    int slot = int'(header.slot);
    int packet = int'(header.packet);
    int count = count_of(int'(header.length));

    if (header.length == 0 || count > 8191) begin
      expected_length_drops++;
      return;
    end

    // checks in order: generation, packet, grant
    if (!active[slot]) begin
      logic [3:0] distance = header.generation - stored_generation[slot];
      if (distance == 0 || distance > 7) begin
        expected_stale++;
        return;
      end
      if (packet >= count) begin
        expected_length_drops++;
        return;
      end
      if (packet >= first_granted(int'(header.unscheduled), count)) begin
        expected_stale++;
        return;
      end
      if (first_granted(int'(header.unscheduled), count) != count || count > 128)
        fail($sformatf("bench error: slot %0d opens a message that needs grants", slot));
      active[slot] = 1;
      stored_generation[slot] = header.generation;
      packet_count[slot] = count;
      base[slot] = 0;
      arrived[slot] = '0;
    end else begin
      if (header.generation != stored_generation[slot]) begin
        expected_stale++;
        return;
      end
      if (packet >= packet_count[slot]) begin
        expected_length_drops++;
        return;
      end
    end

    if (packet < base[slot] || arrived[slot][packet]) begin
      expected_duplicates++;
      return;
    end
    if (header.trimmed || packet >= base[slot] + 128) begin
      ask_again(slot, header.generation, packet, cycle);
      return;
    end

    // first arrival
    arrived[slot][packet] = 1;
    while (base[slot] < packet_count[slot] && arrived[slot][base[slot]])
      base[slot]++;
    if (base[slot] == packet_count[slot]) begin
      done_t entry;
      active[slot] = 0;
      entry.slot = header.slot;
      entry.generation = header.generation;
      entry.packet = 13'(packet_count[slot]);
      expected_done.push_back(entry);
      if (range_open && int'(range.slot) == slot && range.generation == header.generation) begin
        if (cycle - range_last_cycle <= 1) begin
          open_cases++;
          range_open = 0;
        end else begin
          close_range();
        end
      end
    end
  endfunction

  // spine stand-in: the queue credits, the pick and the pops
  bit  running = 0;
  bit  driving = 0;
  bit  random_drive = 0;
  bit  pops_held = 1;
  bit  pops_free = 0;
  int  storm = 0;
  int  cycle = 0;
  int  idle_cycles = 0;
  int  blocked_cycles = 0;
  int  quiet_cycles = 0;
  int  nack_stored = 0;
  int  done_stored = 0;
  bit  nack_picked = 0;
  bit  done_picked = 0;
  int  last_pick_cycle = 0;
  int  pop_stretch = 0;
  int  pick_percent = 100;
  bit [3:0] ready_history = '0;
  bit [3:0] drive_history = '0;
  header_t  driven [3];
  int  boundaries = 0;
  int  nack_full_boundaries = 0;
  int  done_full_boundaries = 0;
  int  traces = 0;
  int  headers = 0;

  // stimulus
  header_t plan [$];

  function automatic void plan_header(bit trimmed, int slot, int generation, int packet, int length,
                                      int unscheduled, int gap);
    header_t header;
    header.gap = 8'(gap);
    header.trimmed = trimmed;
    header.slot = 7'(slot);
    header.generation = 4'(generation);
    header.packet = 13'(packet);
    header.length = 24'(length);
    header.unscheduled = 8'(unscheduled);
    plan.push_back(header);
  endfunction

  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  int pool [16];

  function automatic header_t message_header(int slot, bit trimmed, int packet);
    header_t header;
    header.gap = 0;
    header.trimmed = trimmed;
    header.slot = 7'(slot);
    header.generation = stored_generation[slot];
    header.packet = 13'(packet);
    header.length = 24'(message_length[slot]);
    header.unscheduled = 8'(message_unscheduled[slot]);
    return header;
  endfunction

  function automatic header_t random_candidate();
    int slot = pool[below(16)];
    int roll = below(100);
    header_t header;

    // a stretch of held pops may get a request, or a done entry, from almost every header
    if (storm == 2 && pops_held && roll < 90) begin
      if (active[slot])
        return message_header(slot, 0, base[slot]);
      message_length[slot] = 1 + below(2048);
      message_unscheduled[slot] = 1;
      header = message_header(slot, 0, 0);
      header.generation = stored_generation[slot] + 4'd1;
      return header;
    end
    if (storm == 1 && pops_held && roll < 90) begin
      if (!active[slot]) begin
        int count = 30 + below(11);
        message_length[slot] = count * 2048;
        message_unscheduled[slot] = count;
        header = message_header(slot, 1, 1 + below(count - 1));
        header.generation = stored_generation[slot] + 4'd1;
        return header;
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        int packet = base[slot] + below(packet_count[slot] - base[slot]);
        bit next = range_open && int'(range.slot) == slot && int'(range.packet) + int'(range.count) == packet;
        if (!arrived[slot][packet] && !next)
          return message_header(slot, 1, packet);
      end
    end

    // continue the open range
    if (range_open && active[range.slot] && range.generation == stored_generation[range.slot] && roll < 35) begin
      int next = int'(range.packet) + int'(range.count);
      slot = int'(range.slot);
      if (next < packet_count[slot] && !arrived[slot][next])
        return message_header(slot, 1, next);
    end

    if (!active[slot]) begin
      int count;
      if (roll < 3) begin
        header = message_header(slot, 0, 0);
        header.generation = stored_generation[slot];
        header.length = 24'd2048;
        header.unscheduled = 8'd1;
        return header;
      end
      if (roll < 5) begin
        header = message_header(slot, 0, 0);
        header.length = 0;
        return header;
      end
      roll = below(100);
      count = roll < 50 ? 1 : roll < 75 ? 2 + below(7) : 9 + below(32);
      message_length[slot] = (count - 1) * 2048 + 1 + below(2048);
      message_unscheduled[slot] = below(2) == 0 ? count : 128 + below(128);
      header = message_header(slot, below(4) == 0, below(4) == 0 ? below(count) : 0);
      header.generation = stored_generation[slot] + 4'(1 + below(3));
      return header;
    end

    if (roll < 2)
      return message_header(slot, 0, packet_count[slot] + below(8));
    if (roll < 4) begin
      header = message_header(slot, 0, base[slot]);
      header.generation = stored_generation[slot] + 4'(1 + below(7));
      return header;
    end
    roll = below(100);
    if (roll < 50)
      return message_header(slot, below(100) < 45, base[slot]);
    if (roll < 80)
      return message_header(slot, below(100) < 45, base[slot] + below(packet_count[slot] - base[slot]));
    return message_header(slot, below(100) < 45, below(packet_count[slot]));
  endfunction

  function automatic header_t random_header(int cycle);
    header_t header;
    for (int attempt = 0; attempt < 8; attempt++) begin
      header = random_candidate();
      if (!completes_beside_range(header, cycle))
        return header;
    end
    header.length = 0;
    return header;
  endfunction

  function automatic string describe(header_t header);
    return $sformatf("%s slot %0d generation %0d packet %0d", header.trimmed ? "trimmed" : "data",
                     header.slot, header.generation, header.packet);
  endfunction

  function automatic void update_pops();
    if (!random_drive || !driving) begin
      pops_held = !pops_free;
      pick_percent = 100;
      return;
    end
    if (pop_stretch == 0) begin
      pops_held = !pops_held;
      pop_stretch = pops_held ? 20 + below(130) : 5 + below(56);
      storm = below(3);
      pick_percent = below(3) == 0 ? 25 : below(2) == 0 ? 50 : 100;
    end
    pop_stretch--;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (running) begin
      header_t header;
      bit allowed;
      bit drive;
      int payload;

      // outputs of this cycle
      if (grant_valid)
        fail($sformatf("cycle %0d: grant of slot %0d packet %0d, but every message is unscheduled", cycle,
                       grant_slot, grant_packet));
      if (budget_return)
        fail($sformatf("cycle %0d: budget returned, but no packet needs a grant", cycle));
      if (nack_valid) begin
        request_t request;
        request.slot = nack_slot;
        request.generation = nack_generation;
        request.packet = nack_packet;
        request.count = nack_count;
        seen_requests.push_back(request);
        nack_stored++;
        if (nack_stored > 4)
          fail($sformatf("cycle %0d: retransmit request sent with no NACK queue credit", cycle));
      end
      if (done_valid) begin
        done_t entry;
        entry.slot = done_slot;
        entry.generation = done_generation;
        entry.packet = done_packet;
        seen_done.push_back(entry);
        done_stored++;
        if (done_stored > 4)
          fail($sformatf("cycle %0d: done entry sent with no done queue credit", cycle));
      end
      quiet_cycles = (hdr_valid || nack_valid || done_valid || nack_stored != 0 || done_stored != 0) ? 0
                     : quiet_cycles + 1;

      // pops are registered copies of the previous cycle's pick
      nack_pop = nack_picked;
      done_pop = done_picked;
      nack_picked = 0;
      done_picked = 0;
      update_pops();
      if (!pops_held && below(100) < pick_percent) begin
        if (nack_stored > 0) begin
          nack_stored--;
          nack_picked = 1;
        end else if (done_stored > 0) begin
          done_stored--;
          done_picked = 1;
        end
      end
      if (nack_picked || done_picked)
        last_pick_cycle = cycle;

      // a header only inside the promise of some earlier intake_ready
      allowed = ready_history != 0;
      drive = 0;
      if (driving && random_drive) begin
        header = random_header(cycle);
        drive = allowed;
      end else if (driving && plan.size() != 0) begin
        header = plan[0];
        drive = allowed && idle_cycles >= int'(header.gap);
        blocked_cycles = (!allowed && idle_cycles >= int'(header.gap)) ? blocked_cycles + 1 : 0;
        if (drive)
          void'(plan.pop_front());
      end

      hdr_valid = drive;
      hdr_trimmed = header.trimmed;
      hdr_slot = header.slot;
      hdr_packet = header.packet;
      hdr_length = header.length;
      hdr_unscheduled = header.unscheduled;
      hdr_generation = header.generation;
      payload = int'(header.length) - int'(header.packet) * 2048;
      hdr_payload = 12'(payload > 2048 ? 2048 : payload < 0 ? 0 : payload);
      if (drive) begin
        model_header(header, cycle);
        headers++;
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end

      // the fourth cycle after the last one with intake_ready high, headers in all four
      if (drive && ready_history == 4'b1000 && drive_history[2:0] == 3'b111) begin
        boundaries++;
        if (cycle - last_pick_cycle > 4 && nack_stored == 4)
          nack_full_boundaries++;
        if (cycle - last_pick_cycle > 4 && done_stored == 4)
          done_full_boundaries++;
        if (!random_drive && traces < 2) begin
          traces++;
          $display("boundary: intake_ready last high in cycle %0d, spine queues hold %0d requests and %0d done entries, no pop since cycle %0d",
                   cycle - 4, nack_stored, done_stored, last_pick_cycle);
          for (int back = 2; back >= 0; back--)
            $display("  cycle %0d: %s", cycle - 1 - back, describe(driven[back]));
          $display("  cycle %0d: %s", cycle, describe(header));
        end
      end

      ready_history = {ready_history[2:0], intake_ready};
      drive_history = {drive_history[2:0], drive};
      driven[2] = driven[1];
      driven[1] = driven[0];
      driven[0] = header;
    end
  end

  // register ring, node 1
  task automatic ring_read(input int address, output int value);
    bit answered = 0;
    @(negedge ring_clk);
    ring_in_data = {4'b0000, 1'b0, 3'd1, 8'(address), 32'd0};
    ring_in_valid = 1;
    while (!ring_in_ready)
      @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 0;
    value = -1;
    for (int wait_cycles = 0; wait_cycles < 64 && !answered; wait_cycles++) begin
      if (ring_out_valid && ring_out_data[44]) begin
        answered = 1;
        if (ring_out_data[45] || ring_out_data[42:40] != 3'd1 || ring_out_data[39:32] != 8'(address))
          fail($sformatf("ring read of address %0d answered with word %h", address, ring_out_data));
        value = int'(ring_out_data[31:0]);
      end else begin
        @(negedge ring_clk);
      end
    end
    if (!answered)
      fail($sformatf("ring read of address %0d not answered", address));
  endtask

  task automatic check_counter(input string name, input int address, input int expected);
    int value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  function automatic string request_text(request_t request);
    return $sformatf("slot %0d generation %0d packet %0d count %0d", request.slot, request.generation,
                     request.packet, request.count);
  endfunction

  function automatic string done_text(done_t entry);
    return $sformatf("slot %0d generation %0d count %0d", entry.slot, entry.generation, entry.packet);
  endfunction

  function automatic void compare_requests();
    int balance [logic [28:0]];
    int shown = 0;
    int length = expected_requests.size() > seen_requests.size() ? expected_requests.size() : seen_requests.size();
    string lost = "";
    string extra = "";
    for (int index = 0; index < length; index++) begin
      string text = "";
      if (index >= seen_requests.size())
        text = $sformatf("request %0d missing, expected %s", index, request_text(expected_requests[index]));
      else if (index >= expected_requests.size())
        text = $sformatf("request %0d extra: %s", index, request_text(seen_requests[index]));
      else if (seen_requests[index] != expected_requests[index])
        text = $sformatf("request %0d is %s, expected %s", index, request_text(seen_requests[index]),
                         request_text(expected_requests[index]));
      if (text != "" && shown < 4)
        fail(text);
      if (text != "")
        shown++;
    end
    if (shown == 0)
      return;
    foreach (expected_requests[index])
      balance[expected_requests[index]]++;
    foreach (seen_requests[index])
      balance[seen_requests[index]]--;
    foreach (balance[key]) begin
      request_t request = key;
      if (balance[key] > 0)
        lost = {lost, " ", $sformatf("%0d", request.packet)};
      if (balance[key] < 0)
        extra = {extra, " ", $sformatf("%0d", request.packet)};
    end
    fail($sformatf("%0d of %0d requests out of place; lost first packets:%s; extra first packets:%s", shown,
                   expected_requests.size(), lost == "" ? " none" : lost, extra == "" ? " none" : extra));
  endfunction

  function automatic void compare_done();
    int shown = 0;
    int length = expected_done.size() > seen_done.size() ? expected_done.size() : seen_done.size();
    for (int index = 0; index < length; index++) begin
      string text = "";
      if (index >= seen_done.size())
        text = $sformatf("done entry %0d missing, expected %s", index, done_text(expected_done[index]));
      else if (index >= expected_done.size())
        text = $sformatf("done entry %0d extra: %s", index, done_text(seen_done[index]));
      else if (seen_done[index] != expected_done[index])
        text = $sformatf("done entry %0d is %s, expected %s", index, done_text(seen_done[index]),
                         done_text(expected_done[index]));
      if (text != "" && shown < 4)
        fail(text);
      if (text != "")
        shown++;
    end
    if (shown != 0)
      fail($sformatf("%0d of %0d done entries out of place", shown, expected_done.size()));
  endfunction

  // directed cases
  task automatic plan_nack();
    plan_header(0, 86, 1, 0, 245760, 120, 16);
    for (int packet = 1; packet <= 41; packet += 2)
      plan_header(1, 86, 1, packet, 245760, 120, packet == 1 ? 3 : 0);
  endtask

  task automatic plan_done();
    for (int slot = 100; slot < 104; slot++) begin
      plan_header(0, slot, 5, 0, 3 * 2048, 3, 0);
      plan_header(0, slot, 5, 1, 3 * 2048, 3, 0);
    end
    for (int index = 0; index < 48; index++) begin
      if (index % 12 == 11)
        plan_header(0, 100 + index / 12, 5, 2, 3 * 2048, 3, index == 0 ? 4 : 0);
      else
        plan_header(0, index % 24, 1 + index / 24 + (index % 3) * 2, 0, 1 + (index * 37) % 2048,
                    index % 2 == 0 ? 1 : 200, index == 0 ? 4 : 0);
    end
  endtask

  task automatic plan_mixed();
    int single = 0;
    plan_header(0, 50, 3, 0, 60 * 2048, 60, 0);
    for (int first = 1; first + 3 < 60; first += 5) begin
      plan_header(1, 50, 3, first, 60 * 2048, 60, first == 1 ? 3 : 0);
      plan_header(1, 50, 3, first + 1, 60 * 2048, 60, 0);
      plan_header(0, 60 + single, 2, 0, 2048, 1, 0);
      single++;
      plan_header(1, 50, 3, first + 3, 60 * 2048, 60, 0);
      plan_header(0, 60 + single, 2, 0, 100, 1, 0);
      single++;
    end
    for (int packet = 0; packet < 60; packet++)
      plan_header(0, 50, 3, packet, 60 * 2048, 60, packet == 0 ? 2 : 0);
  endtask

  int active_slots = 0;

  initial begin
    if (!$value$plusargs("case=%s", test_case))
      test_case = "nack";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'd2654435761 + 32'd12345;
    if (random_state == 0)
      random_state = 1;
    foreach (active[slot]) begin
      active[slot] = 0;
      stored_generation[slot] = 0;
      packet_count[slot] = 0;
      base[slot] = 0;
      arrived[slot] = '0;
      message_length[slot] = 0;
      message_unscheduled[slot] = 0;
    end
    for (int index = 0; index < 16; index++)
      pool[index] = (index * 8 + below(8)) % 128;

    case (test_case)
      "nack": plan_nack();
      "done": plan_done();
      "mixed": plan_mixed();
      "random": random_drive = 1;
      default: begin
        $display("BENCH FAIL unknown case %s", test_case);
        $finish;
      end
    endcase

    // resets: the ring's is applied for more than 8 ring_clk cycles and released first
    repeat (40) @(negedge clk);
    @(negedge ring_clk);
    ring_reset = 0;
    repeat (8) @(negedge clk);
    core_reset = 0;
    running = 1;
    driving = 1;

    // directed: pops stay low until the drive has been held back 40 cycles, then run freely
    if (random_drive) begin
      wait (cycle >= 2450);
    end else begin
      wait (blocked_cycles >= 40 || (plan.size() == 0 && idle_cycles >= 40));
      $display("cycle %0d: pops resume after %0d headers", cycle, headers);
      pops_free = 1;
      wait (plan.size() == 0);
    end
    driving = 0;
    pops_free = 1;
    @(negedge clk);
    close_range();
    wait (quiet_cycles >= 60 || cycle >= 6000);
    if (quiet_cycles < 60)
      fail("outputs did not settle by cycle 6000");

    compare_requests();
    compare_done();
    if (open_cases != 0)
      fail($sformatf("bench error: %0d messages completed beside their open range", open_cases));
    if (nack_full_boundaries + done_full_boundaries == 0)
      fail("the drive never reached the fourth cycle after intake_ready fell with a spine queue full and pops low");

    check_counter("TRIMMED", 6, expected_trimmed);
    check_counter("NACK_RANGES", 7, expected_requests.size());
    check_counter("DUPLICATES", 5, expected_duplicates);
    check_counter("DROPPED_STALE", 4, expected_stale);
    check_counter("DROPPED_LENGTH", 3, expected_length_drops);
    active_slots = 0;
    foreach (active[slot])
      active_slots += int'(active[slot]);
    check_counter("MESSAGES_ACTIVE", 1, active_slots);

    $display("case %s seed %0d: %0d cycles, %0d headers, %0d requests and %0d done entries, %0d boundaries (%0d with the NACK queue full, %0d with the done queue full)",
             test_case, seed, cycle, headers, expected_requests.size(), expected_done.size(), boundaries,
             nack_full_boundaries, done_full_boundaries);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  end

  initial begin
    #50us;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
