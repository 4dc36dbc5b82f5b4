module clownfish_gs_tb;

  import clownfish_gs_model_pkg::*;

  localparam int WHEEL = 4096;
  localparam int RING_NODES = 5;

  // an ahead packet is offered only this far beyond the grants at the port, so that its grant cannot be picked yet
  localparam int AHEAD_MARGIN = 7;

  // A reset takes effect at the fourth edge of its clock after its assertion, so the outputs are judged low from the
  // fifth, and whatever was in flight is dropped at the fourth.
  localparam int CORE_RESET_SETTLE = 5;
  localparam int RING_RESET_SETTLE = 5;

  typedef struct {
    int        index;
    bit [47:0] word;
  } ring_item_t;

  // ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         crd_valid;
  logic         crd_ready;
  logic [63:0]  crd_data;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  clownfish_gs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .crd_valid     (crd_valid),
    .crd_ready     (crd_ready),
    .crd_data      (crd_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  clownfish_gs_model model;

  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle;
  longint trace_from;
  longint trace_to;
  longint ring_cycle;
  event   tick_event;
  event   ring_event;

  // clocks
  initial begin
    real ring_phase;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));
    ring_phase = 0.13 + 0.29 * (seed % 11);
    clk = 0;
    ring_clk = 0;
    fork
      forever #(period_ns / 2.0 * 1ns) clk = ~clk;
      begin
        #(ring_phase * 1ns);
        forever #(2.0 * 1ns) ring_clk = ~ring_clk;
      end
    join_none
  end

  // knobs of the traffic and of the credit link
  bit     fill_enable;
  bit     fill_random;
  int     fill_slices;
  int     fill_max_active;
  int     length_min;
  int     length_max;
  int     unscheduled_min;
  int     unscheduled_max;
  int     trim_permille;
  int     duplicate_permille;
  int     delay_min;
  int     delay_max;
  bit     hold_sends;
  bit     react;
  int     crd_mode;
  bit     offer_in_reset;
  int     repeat_trim_slot;
  int     repeat_trim_packet;
  int     repeat_trim_left;
  bit     ignore_requests[SLOTS];
  int     runner_permille;
  int     ahead_lead[SLOTS];
  bit [127:0] ahead_queue[$];
  int     ahead_offered;
  int     ahead_discarded;
  bit     count_span_pending;
  int     count_span_written;
  int     count_span_low;
  int     count_span_high;
  int     count_span_reads;

  // senders, one per slot
  bit     sender_busy[SLOTS];
  int     sender_generation[SLOTS];
  int     sender_length[SLOTS];
  int     sender_count[SLOTS];
  int     sender_unscheduled[SLOTS];
  longint sender_free_at[SLOTS];
  longint sender_last_delivery[SLOTS];
  int     sender_messages;
  int     sender_active;

  bit [127:0] wheel[WHEEL][$];
  bit [127:0] ready_queue[$];
  bit [127:0] direct_queue[$];
  bit [127:0] held_queue[$];
  int         wheel_entries;

  // header and credit port state
  bit         offer_valid;
  bit         offer_direct;
  int         direct_pending;
  bit [127:0] offer_data;
  bit         core_judge;
  bit         core_in_reset;
  int         core_reset_age;
  int         core_release_age;
  int         hdr_ready_rise_max;
  bit         core_fall_pending;
  int         core_fall_max;
  bit         ring_fall_pending;
  int         ring_fall_max;
  bit         credit_pending;
  bit [63:0]  credit_pending_data;
  longint     headers_taken;
  longint     credits_taken;
  longint     window_headers;
  longint     window_credits;
  longint     window_cycles;
  bit         window_on;
  int         hdr_stall;
  int         late_copies;

  // ring host state
  bit         ring_judge;
  bit         ring_in_reset;
  int         ring_reset_age;
  int         ring_release_age;
  int         ring_ready_rise_max;
  int         ring_out_mode;
  bit         ring_offer_valid;
  ring_item_t ring_offer;
  ring_item_t ring_queue[$];
  ring_item_t ring_flight[$];
  bit [47:0]  ring_result[int];
  bit         ring_lost[int];
  int         ring_issued;
  int         ring_words_out;
  bit         ring_out_pending;
  bit [47:0]  ring_out_pending_data;
  int         ring_words_in;
  int         crd_data_slice_last;

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(int permille);
    return int'($urandom_range(999, 0)) < permille;
  endfunction

  // header of a packet, reserved bits random
  function automatic bit [127:0] make_header(int kind, bit scheduled, int slot, int packet, int payload,
                                             int length, int unscheduled, int message_generation);
    bit [127:0] header;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[1:0] = kind[1:0];
    header[2] = scheduled;
    header[12:4] = slot[8:0];
    header[25:13] = packet[12:0];
    header[37:26] = payload[11:0];
    header[61:38] = length[23:0];
    header[69:62] = unscheduled[7:0];
    header[73:70] = message_generation[3:0];
    return header;
  endfunction

  function automatic void push_direct(bit [127:0] header);
    direct_queue.push_back(header);
    direct_pending++;
  endfunction

  function automatic int unscheduled_packets(int slot);
    int packets;
    packets = (sender_unscheduled[slot] >= 128) ? 128 : sender_unscheduled[slot];
    return (packets > sender_count[slot]) ? sender_count[slot] : packets;
  endfunction

  function automatic int packet_payload(int length, int packet);
    int rest;
    rest = length - 2048 * packet;
    return (rest > 2048) ? 2048 : rest;
  endfunction

  function automatic bit [127:0] packet_header(int slot, int packet, bit trimmed);
    int payload;
    payload = packet_payload(sender_length[slot], packet);
    if (trimmed && chance(500))
      payload = 0;
    return make_header(trimmed ? 1 : 0, packet >= unscheduled_packets(slot), slot, packet, payload,
                       sender_length[slot], sender_unscheduled[slot], sender_generation[slot]);
  endfunction

  function automatic void schedule(bit [127:0] header, int delay);
    int slot;
    slot = header[12:4];
    if (cycle + delay > sender_last_delivery[slot])
      sender_last_delivery[slot] = cycle + delay;
    wheel[(cycle + delay) % WHEEL].push_back(header);
    wheel_entries++;
  endfunction

  // one packet onto the network: it may be trimmed or duplicated on the way
  function automatic void send(int slot, int packet, int delay);
    bit [127:0] header;
    bit trimmed;
    trimmed = chance(trim_permille);
    if (slot == repeat_trim_slot && packet == repeat_trim_packet && repeat_trim_left > 0) begin
      trimmed = 1;
      repeat_trim_left--;
    end
    header = packet_header(slot, packet, trimmed);
    if (delay == 0)
      ready_queue.push_back(header);
    else
      schedule(header, delay);
    if (chance(duplicate_permille)) begin
      header[1:0] = 0;
      schedule(header, delay + random_range(1, 300));
    end
  endfunction

  // a host opens a message in a slot
  function automatic void open_message(int slot, int packets, int unscheduled, bit direct);
    int step;
    step = random_range(1, 7);
    sender_generation[slot] = (sender_generation[slot] + step) & 15;
    sender_busy[slot] = 1;
    sender_count[slot] = packets;
    sender_length[slot] = 2048 * (packets - 1) + random_range(1, 2048);
    sender_unscheduled[slot] = unscheduled;
    sender_messages++;
    sender_active++;
    for (int p = 0; p < unscheduled_packets(slot); p++)
      if (direct)
        push_direct(packet_header(slot, p, 0));
      else
        send(slot, p, 0);
  endfunction

  function automatic int free_slot();
    if (fill_random)
      for (int i = 0; i < 16; i++) begin
        int s;
        s = random_range(0, SLOTS - 1);
        if (fill_slices[s & 3] && !sender_busy[s] && sender_free_at[s] <= cycle && sender_last_delivery[s] < cycle)
          return s;
      end
    for (int s = 0; s < SLOTS; s++)
      if (fill_slices[s & 3] && !sender_busy[s] && sender_free_at[s] <= cycle && sender_last_delivery[s] < cycle)
        return s;
    return -1;
  endfunction

  function automatic void fill();
    int slot;
    int unscheduled;
    if (sender_active >= fill_max_active)
      return;
    slot = free_slot();
    if (slot < 0)
      return;
    unscheduled = random_range(unscheduled_min, unscheduled_max);
    open_message(slot, random_range(length_min, length_max), unscheduled, 0);
    ahead_lead[slot] = chance(runner_permille) ? random_range(AHEAD_MARGIN + 1, AHEAD_MARGIN + 3) : 0;
  endfunction

  // senders react to credits like the transport
  function automatic void sender_credit(bit [63:0] data);
    int kind;
    int slot;
    int packet;
    int range;
    int message_generation;
    bit [127:0] header;
    kind = data[1:0];
    slot = data[10:2];
    packet = data[23:11];
    range = data[28:24];
    message_generation = data[32:29];
    if (!sender_busy[slot] || sender_generation[slot] != message_generation)
      return;
    case (kind)
      0: begin
        if (hold_sends)
          held_queue.push_back(packet_header(slot, packet, 0));
        else
          send(slot, packet, random_range(delay_min, delay_max));
        if (ahead_lead[slot] > 0 && packet + ahead_lead[slot] < sender_count[slot])
          ahead_queue.push_back(packet_header(slot, packet + ahead_lead[slot], 0));
      end
      1: begin
        if (ignore_requests[slot])
          return;
        for (int i = 0; i < range; i++)
          if (packet + i < sender_count[slot])
            send(slot, packet + i, random_range(delay_min, delay_max));
      end
      2: begin
        sender_busy[slot] = 0;
        ahead_lead[slot] = 0;
        sender_active--;
        sender_free_at[slot] = cycle + random_range(0, 40);
      end
      default: ;
    endcase
  endfunction

  // held grant sends leave when the hold ends
  function automatic void release_held();
    while (held_queue.size() > 0) begin
      bit [127:0] header;
      header = held_queue.pop_front();
      if (chance(trim_permille))
        header[1:0] = 1;
      schedule(header, random_range(delay_min, delay_max));
    end
  endfunction

  // a core reset loses every message; late copies from before it arrive after it
  function automatic void sender_reset();
    bit [127:0] header;
    bit [127:0] late[$];
    for (int i = 0; i < WHEEL; i++) begin
      foreach (wheel[i][k]) begin
        header = wheel[i][k];
        if (header[73:70] >= 8 && late.size() < 6)
          late.push_back(header);
      end
      wheel[i].delete();
    end
    ready_queue.delete();
    direct_queue.delete();
    held_queue.delete();
    ahead_queue.delete();
    wheel_entries = 0;
    direct_pending = 0;
    if (offer_direct)
      offer_valid = 0;
    foreach (late[k])
      push_direct(late[k]);
    late_copies += late.size();
    for (int s = 0; s < SLOTS; s++) begin
      sender_busy[s] = 0;
      sender_generation[s] = 0;
      sender_free_at[s] = 0;
      sender_last_delivery[s] = 0;
      ahead_lead[s] = 0;
    end
    sender_active = 0;
  endfunction

  function automatic bit traffic_idle();
    return sender_active == 0 && wheel_entries == 0 && ready_queue.size() == 0 && ahead_queue.size() == 0 &&
           direct_queue.size() == 0 && held_queue.size() == 0 && !offer_valid;
  endfunction

  // clk domain: monitor, model and drivers
  always @(posedge clk) begin
    cycle++;
    clock_tick();
    -> tick_event;
  end

  task automatic clock_tick();
    bit header_taken;
    bit credit_taken;

    if (!rst_n) begin
      core_reset_age++;
      core_release_age = 0;
      if (core_fall_pending && hdr_ready === 1'b0 && crd_valid === 1'b0) begin
        core_fall_pending = 0;
        if (core_reset_age > core_fall_max)
          core_fall_max = core_reset_age;
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_judge = 1;
      core_release_age = 1;
    end else if (core_release_age > 0) begin
      core_release_age++;
    end

    // outputs held low in reset
    if (!rst_n && core_reset_age >= CORE_RESET_SETTLE) begin
      if (hdr_ready !== 1'b0)
        model.fail(cycle, "hdr_ready is not low during core reset");
      if (crd_valid !== 1'b0)
        model.fail(cycle, "crd_valid is not low during core reset");
    end
    if (!rst_n && core_reset_age == CORE_RESET_SETTLE - 1) begin
      core_judge = 0;
      credit_pending = 0;
      model.reset(cycle);
      sender_reset();
    end
    if (core_release_age > 0 && core_judge) begin
      if (hdr_ready === 1'b1) begin
        if (core_release_age - 1 > hdr_ready_rise_max)
          hdr_ready_rise_max = core_release_age - 1;
        core_release_age = 0;
      end else if (core_release_age == 10) begin
        model.fail(cycle, "hdr_ready did not rise within 8 cycles of the core reset release");
      end
    end

    credit_taken = core_judge && crd_valid === 1'b1 && crd_ready === 1'b1;
    header_taken = core_judge && offer_valid && hdr_ready === 1'b1;

    // credit link rules
    if (core_judge && rst_n) begin
      if (crd_valid !== 1'b0 && crd_valid !== 1'b1)
        model.fail(cycle, "crd_valid is unknown");
      if (credit_pending && (crd_valid !== 1'b1 || crd_data !== credit_pending_data))
        model.fail(cycle, $sformatf("credit %h was withdrawn or changed before its transfer", credit_pending_data));
      credit_pending = crd_valid === 1'b1 && crd_ready !== 1'b1;
      credit_pending_data = crd_data;
      if (hdr_ready !== 1'b0 && hdr_ready !== 1'b1)
        model.fail(cycle, "hdr_ready is unknown");
    end

    if (cycle >= trace_from && cycle <= trace_to) begin
      if (credit_taken)
        $display("trace %0d credit type %0d slot %0d packet %0d count %0d", cycle, crd_data[1:0], crd_data[10:2], crd_data[23:11], crd_data[28:24]);
      if (header_taken)
        $display("trace %0d header kind %0d slot %0d packet %0d", cycle, offer_data[1:0], offer_data[12:4], offer_data[25:13]);
      if (crd_ready !== 1'b1 || crd_valid !== 1'b1)
        $display("trace %0d crd_valid %b crd_ready %b hdr_ready %b", cycle, crd_valid, crd_ready, hdr_ready);
    end
    if (credit_taken) begin
      model.credit(crd_data, cycle);
      sender_credit(crd_data);
      crd_data_slice_last = crd_data[3:2];
      credits_taken++;
      if (window_on)
        window_credits++;
    end
    if (header_taken) begin
      void'(model.header(offer_data, cycle));
      headers_taken++;
      if (window_on)
        window_headers++;
      if (offer_direct)
        direct_pending--;
      offer_valid = 0;
      hdr_stall = 0;
    end
    if (window_on)
      window_cycles++;
    if (core_judge && rst_n) begin
      model.tick(cycle, crd_ready === 1'b1);
      model.count_track(cycle);
    end

    // a header that waits a long time with the credit link open means a hang
    if (offer_valid && core_judge && rst_n) begin
      hdr_stall++;
      if (hdr_stall == 3000)
        model.fail(cycle, "hdr_ready has been low for 3000 cycles");
    end

    // network delivery
    while (wheel[cycle % WHEEL].size() > 0) begin
      ready_queue.push_back(wheel[cycle % WHEEL].pop_front());
      wheel_entries--;
    end

    // next header
    if (!offer_valid && (rst_n || offer_in_reset)) begin
      if (direct_queue.size() > 0) begin
        offer_valid = 1;
        offer_direct = 1;
        offer_data = direct_queue.pop_front();
      end else if (rst_n && core_judge) begin
        offer_ahead();
        if (!offer_valid && ready_queue.size() == 0 && fill_enable)
          fill();
        if (!offer_valid && ready_queue.size() > 0) begin
          offer_valid = 1;
          offer_direct = 0;
          offer_data = ready_queue.pop_front();
        end
      end
    end
    if (!rst_n && !offer_in_reset)
      offer_valid = 0;
    hdr_valid <= offer_valid;
    hdr_data <= offer_valid ? offer_data : {$urandom, $urandom, $urandom, $urandom};

    case (crd_mode)
      0: crd_ready <= 1'b1;
      1: crd_ready <= ~crd_ready;
      2: crd_ready <= chance(500);
      default: crd_ready <= 1'b0;
    endcase
  endtask

  // A packet sent ahead of its grant is offered only while its grant is far enough from the port and the packet is in
  // the window; otherwise the sender drops it.
  function automatic void offer_ahead();
    while (!offer_valid && ahead_queue.size() > 0) begin
      bit [127:0] header;
      int slot;
      int packet;
      header = ahead_queue.pop_front();
      slot = header[12:4];
      packet = header[25:13];
      if (model.active[slot] && model.generation[slot] == header[73:70] &&
          packet >= model.granted[slot] + AHEAD_MARGIN && packet < model.base[slot] + WINDOW) begin
        offer_valid = 1;
        offer_direct = 0;
        offer_data = header;
        ahead_offered++;
      end else begin
        ahead_discarded++;
      end
    end
  endfunction

  // ring_clk domain: ring host before ring_in and after ring_out
  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_tick();
    -> ring_event;
  end

  task automatic ring_tick();
    bit in_taken;
    bit out_taken;
    ring_item_t item;

    if (!ring_rst_n) begin
      ring_reset_age++;
      ring_release_age = 0;
      if (ring_fall_pending && ring_in_ready === 1'b0 && ring_out_valid === 1'b0) begin
        ring_fall_pending = 0;
        if (ring_reset_age > ring_fall_max)
          ring_fall_max = ring_reset_age;
      end
    end else if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_judge = 1;
      ring_release_age = 1;
    end else if (ring_release_age > 0) begin
      ring_release_age++;
    end

    if (!ring_rst_n && ring_reset_age >= RING_RESET_SETTLE) begin
      if (ring_in_ready !== 1'b0)
        model.fail(cycle, "ring_in_ready is not low during ring reset");
      if (ring_out_valid !== 1'b0)
        model.fail(cycle, "ring_out_valid is not low during ring reset");
    end
    if (!ring_rst_n && ring_reset_age == RING_RESET_SETTLE - 1) begin
      ring_judge = 0;
      ring_out_pending = 0;
      foreach (ring_flight[k])
        ring_lost[ring_flight[k].index] = 1;
      ring_flight.delete();
    end
    if (ring_release_age > 0 && ring_judge) begin
      if (ring_in_ready === 1'b1) begin
        if (ring_release_age - 1 > ring_ready_rise_max)
          ring_ready_rise_max = ring_release_age - 1;
        ring_release_age = 0;
      end else if (ring_release_age == 8) begin
        model.fail(cycle, "ring_in_ready did not rise within 6 ring_clk cycles of the ring reset release");
      end
    end

    in_taken = ring_judge && ring_offer_valid && ring_in_ready === 1'b1;
    out_taken = ring_judge && ring_out_valid === 1'b1 && ring_out_ready === 1'b1;

    if (ring_judge && ring_rst_n) begin
      if (ring_out_pending && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_pending_data))
        model.fail(cycle, $sformatf("ring word %h was withdrawn or changed before its transfer", ring_out_pending_data));
      ring_out_pending = ring_out_valid === 1'b1 && ring_out_ready !== 1'b1;
      ring_out_pending_data = ring_out_data;
    end

    if (out_taken) begin
      ring_words_out++;
      if (ring_flight.size() == 0) begin
        model.fail(cycle, $sformatf("ring word %h left ring_out with no word in the ring", ring_out_data));
      end else begin
        item = ring_flight.pop_front();
        ring_word_check(item.word, ring_out_data);
        ring_result[item.index] = ring_out_data;
      end
    end
    if (in_taken) begin
      ring_words_in++;
      ring_flight.push_back(ring_offer);
      ring_offer_valid = 0;
    end

    if (!ring_offer_valid && ring_queue.size() > 0) begin
      ring_offer_valid = 1;
      ring_offer = ring_queue.pop_front();
    end
    ring_in_valid <= ring_offer_valid;
    ring_in_data <= ring_offer_valid ? ring_offer.word : {$urandom, $urandom};
    case (ring_out_mode)
      0: ring_out_ready <= 1'b1;
      1: ring_out_ready <= chance(500);
      default: ring_out_ready <= 1'b0;
    endcase
  endtask

  // a word leaves the ring as it entered, answered by its own node
  function automatic void ring_word_check(bit [47:0] sent, bit [47:0] seen);
    bit is_request;
    is_request = !sent[44] && sent[42:40] < RING_NODES;
    if (!is_request) begin
      if (seen !== sent)
        model.fail(cycle, $sformatf("ring word %h passed through as %h", sent, seen));
      return;
    end
    if (seen[43:32] !== sent[43:32] || seen[47:46] !== sent[47:46] || seen[44] !== 1'b1)
      model.fail(cycle, $sformatf("ring request %h answered as %h", sent, seen));
  endfunction

  function automatic bit [47:0] ring_word(bit write, int node, int address, bit [31:0] data);
    bit [47:0] word;
    word = 0;
    word[31:0] = data;
    word[39:32] = address[7:0];
    word[42:40] = node[2:0];
    word[43] = write;
    return word;
  endfunction

  function automatic int ring_post(bit [47:0] word);
    ring_item_t item;
    item.index = ring_issued++;
    item.word = word;
    ring_queue.push_back(item);
    return item.index;
  endfunction

  // waits for the answer of one posted word; returns 0 if the word was lost
  task automatic ring_wait(int index, output bit [47:0] answer, output bit answered);
    answered = 0;
    answer = 0;
    for (int i = 0; i < 400; i++) begin
      if (ring_result.exists(index)) begin
        answer = ring_result[index];
        answered = 1;
        return;
      end
      if (ring_lost.exists(index))
        return;
      @(ring_event);
    end
    model.fail(cycle, $sformatf("ring word %0d got no answer in 400 ring_clk cycles", index));
  endtask

  task automatic ring_access(bit write, int node, int address, bit [31:0] data, output bit [31:0] value, output bit error);
    bit [47:0] answer;
    bit answered;
    ring_wait(ring_post(ring_word(write, node, address, data)), answer, answered);
    value = answer[31:0];
    error = answer[45];
    if (!answered)
      error = 1;
  endtask

  task automatic step(int cycles);
    repeat (cycles) @(tick_event);
  endtask

  task automatic ring_step(int cycles);
    repeat (cycles) @(ring_event);
  endtask

  // register access checked against the model, in a quiet state
  task automatic check_register(int node, int address);
    bit [31:0] expected;
    bit [31:0] value;
    bit writable;
    bit mapped;
    bit error;
    mapped = model.register(node, address, expected, writable);
    ring_access(0, node, address, 0, value, error);
    if (!mapped) begin
      if (!error)
        model.fail(cycle, $sformatf("read of unmapped node %0d address %0h gave no error", node, address));
      return;
    end
    if (error)
      model.fail(cycle, $sformatf("read of node %0d address %0h gave an error", node, address));
    else if (value !== expected)
      model.fail(cycle, $sformatf("node %0d address %0h reads %0d, expected %0d", node, address, value, expected));
  endtask

  task automatic check_registers();
    for (int address = 0; address < 6; address++)
      check_register(0, address);
    for (int node = 1; node < RING_NODES; node++)
      for (int address = 0; address < 8; address++)
        check_register(node, address);
  endtask

  // a new limit is given to the model before the write, which may act before its answer
  // A written count takes effect at some edge of the access, so the returns seen during it are taken from the written
  // value. The model's count can then be below the block's, never above it.
  task automatic write_register(int node, int address, bit [31:0] data, output bit [31:0] value, output bit error);
    int returns_before;
    if (node == 0 && address == 1)
      model.set_limit(data[12:0], cycle);
    if (node > 0 && address == 0 && data[3:0] != 0)
      model.set_hold(node - 1, data[3:0], cycle);
    if (node == 0 && address == 2) begin
      model.count_settled = 0;
      returns_before = model.returns;
    end
    ring_access(1, node, address, data, value, error);
    if (!error && node == 0 && address == 1 && data[12:0] == 0)
      model.limit_zero_at = cycle;
    if (!error && node == 0 && address == 2)
      model.outstanding = (data[12:0] > model.returns - returns_before) ? data[12:0] - (model.returns - returns_before) : 0;
    if (!error && node > 0 && address == 0)
      model.set_hold(node - 1, data[3:0], cycle);
  endtask

  task automatic set_limit(int limit);
    bit [31:0] value;
    bit error;
    write_register(0, 1, limit, value, error);
    if (error || value != limit)
      model.fail(cycle, $sformatf("GRANT_LIMIT write of %0d answered %0d error %0d", limit, value, error));
  endtask

  task automatic set_hold(int slice, int hold);
    bit [31:0] value;
    bit error;
    write_register(slice + 1, 0, hold, value, error);
    if (error || value != hold)
      model.fail(cycle, $sformatf("COALESCE_HOLD write of %0d to slice %0d answered %0d error %0d", hold, slice, value, error));
  endtask

  task automatic read_register(int node, int address, output bit [31:0] value);
    bit error;
    ring_access(0, node, address, 0, value, error);
    if (error)
      model.fail(cycle, $sformatf("read of node %0d address %0h gave an error", node, address));
  endtask

  // every message completes, every asked packet is requested
  task automatic drain(int limit);
    int waited;
    fill_enable = 0;
    trim_permille = 0;
    duplicate_permille = 0;
    hold_sends = 0;
    runner_permille = 0;
    crd_mode = 0;
    release_held();
    waited = 0;
    while (!(traffic_idle() && model.active_total() == 0 && model.pending_asks() == 0 && model.pending_dones() == 0) && waited < limit) begin
      step(16);
      waited += 16;
    end
    if (waited >= limit) begin
      model.fail(cycle, $sformatf("traffic did not drain in %0d cycles: %0d sender messages, %0d active slots, %0d asks, %0d dones owed",
                                  limit, sender_active, model.active_total(), model.pending_asks(), model.pending_dones()));
      for (int s = 0; s < SLOTS; s++)
        if (model.active[s] && model.errors < 25)
          $display("  slot %0d count %0d base %0d granted %0d remaining %0d sender %0d",
                   s, model.count[s], model.base[s], model.granted[s], model.remaining[s], sender_busy[s]);
    end
    step(40);
    model.final_check(cycle);
    drained_count_check();
  endtask

  // once drained, the count over the ring is the model's; after a write in traffic it is the written value less the
  // count that the write replaced
  task automatic drained_count_check();
    bit [31:0] value;
    read_register(0, 2, value);
    if (count_span_pending) begin
      count_span_pending = 0;
      if (count_span_written - int'(value) < count_span_low || count_span_written - int'(value) > count_span_high)
        model.fail(cycle, $sformatf("GRANT_OUTSTANDING is %0d after a write of %0d in traffic, expected the write less %0d to %0d",
                                    value, count_span_written, count_span_low, count_span_high));
      model.outstanding = value;
    end else begin
      expect_equal("GRANT_OUTSTANDING after the drain", value, model.outstanding);
    end
    model.count_settled = 1;
  endtask

  // a read of the count in traffic lies within the count's bounds over the access
  task automatic read_count_in_flight();
    bit [31:0] value;
    model.count_low = 1 << 30;
    model.count_high = -1;
    read_register(0, 2, value);
    if (!model.count_settled)
      return;
    count_span_reads++;
    if (int'(value) < model.count_low || int'(value) > model.count_high)
      model.fail(cycle, $sformatf("GRANT_OUTSTANDING read in traffic is %0d, outside %0d to %0d over the access",
                                  value, model.count_low, model.count_high));
  endtask

  task automatic core_reset(int cycles);
    rst_n <= 1'b0;
    core_in_reset = 1;
    core_reset_age = 0;
    core_fall_pending = 1;
    step(cycles);
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    ring_rst_n <= 1'b0;
    ring_in_reset = 1;
    ring_reset_age = 0;
    ring_fall_pending = 1;
    ring_step(cycles);
    ring_rst_n <= 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_in_reset || core_release_age > 0)
      step(1);
  endtask

  task automatic wait_ring_ready();
    while (ring_in_reset || ring_release_age > 0)
      ring_step(1);
  endtask

  task automatic default_traffic();
    fill_enable = 1;
    fill_random = 0;
    fill_slices = 4'b1111;
    fill_max_active = 120;
    length_min = 1;
    length_max = 24;
    unscheduled_min = 1;
    unscheduled_max = 1;
    trim_permille = 0;
    duplicate_permille = 0;
    delay_min = 20;
    delay_max = 40;
    hold_sends = 0;
    react = 1;
    crd_mode = 0;
    runner_permille = 0;
  endtask

  task automatic rate_window(int cycles, output real header_rate, output real credit_rate);
    window_headers = 0;
    window_credits = 0;
    window_cycles = 0;
    window_on = 1;
    step(cycles);
    window_on = 0;
    header_rate = real'(window_headers) / real'(window_cycles);
    credit_rate = real'(window_credits) / real'(window_cycles);
  endtask

  // start-up: both resets from power-up
  task automatic start_up(int core_cycles, int ring_cycles);
    fork
      begin
        step(core_cycles);
        rst_n <= 1'b1;
      end
      begin
        ring_step(ring_cycles);
        ring_rst_n <= 1'b1;
      end
    join
    wait_core_ready();
    wait_ring_ready();
  endtask

  // a message whose packets the test sends itself
  task automatic prepare_message(int slot, int packets, int unscheduled, int tail_bytes);
    sender_generation[slot] = (sender_generation[slot] + random_range(1, 7)) & 15;
    sender_busy[slot] = 1;
    sender_count[slot] = packets;
    sender_length[slot] = 2048 * (packets - 1) + tail_bytes;
    sender_unscheduled[slot] = unscheduled;
    sender_messages++;
    sender_active++;
  endtask

  function automatic void direct(int slot, int packet, bit trimmed);
    push_direct(packet_header(slot, packet, trimmed));
  endfunction

  task automatic wait_direct();
    while (direct_pending > 0)
      step(1);
  endtask

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen != expected)
      model.fail(cycle, $sformatf("%s is %0d, expected %0d", what, seen, expected));
  endtask

  task automatic print_rates(string name, real header_rate, real credit_rate);
    $display("run %s: header rate %0.4f, credit rate %0.4f over %0d cycles", name, header_rate, credit_rate, window_cycles);
    if (header_rate < 1.0)
      model.fail(cycle, $sformatf("header rate %0.4f is below 1.0", header_rate));
    if (credit_rate < 1.0)
      model.fail(cycle, $sformatf("credit rate %0.4f is below 1.0", credit_rate));
  endtask

  // sustained traffic over all slices
  task automatic test_workload();
    real header_rate;
    real credit_rate;
    default_traffic();
    trim_permille = 12;
    duplicate_permille = 2;
    step(700);
    rate_window(2500, header_rate, credit_rate);
    $display("FIGURE header_rate %0.4f", header_rate);
    $display("FIGURE credit_rate %0.4f", credit_rate);
    print_rates("workload", header_rate, credit_rate);
    drain(8000);
    check_registers();
    $display("FIGURE nack_latency %0d", model.nack_latency_max);
    if (model.nack_latency_count < 10)
      model.fail(cycle, $sformatf("only %0d retransmit requests were measured without contention", model.nack_latency_count));
  endtask

  // every message in one slice, short messages, one header a cycle
  task automatic test_one_slice();
    real header_rate;
    real credit_rate;
    default_traffic();
    fill_random = 1;
    fill_slices = 4'b0001;
    length_min = 2;
    length_max = 6;
    trim_permille = 8;
    step(600);
    rate_window(1500, header_rate, credit_rate);
    print_rates("one_slice", header_rate, credit_rate);
    drain(6000);
    check_registers();
  endtask

  // more active messages than list entries, and spent messages filling the list
  task automatic test_list();
    int slots[$];
    int packets;
    int order[128];
    bit [31:0] value;
    set_limit(0);

    // 40 messages in slice 1, in slots spread over the whole slice
    for (int i = 0; i < 128; i++)
      order[i] = i;
    order.shuffle();
    for (int i = 0; i < 40; i++) begin
      int slot;
      slot = 1 + 4 * order[i];
      packets = random_range(12, 40);
      prepare_message(slot, packets, 2, random_range(1, 2048));
      direct(slot, 0, 0);
      direct(slot, 1, 0);
      slots.push_back(slot);
    end
    wait_direct();
    step(SETTLE_CYCLES + 60);
    check_register(2, 1);
    check_register(2, 2);
    read_register(2, 2, value);
    expect_equal("MESSAGES_RANKED of slice 1 with 40 grantable messages", value, RANK_DEPTH);
    hold_sends = 1;
    set_limit(4000);
    while (model.any_grantable())
      step(50);
    step(200);
    check_register(2, 2);
    $display("run list: 40 messages granted, longest run of grants behind a smaller message %0d", model.order_streak_max);
    hold_sends = 0;
    release_held();
    drain(6000);

    // 32 short messages that become fully granted, 8 longer ones behind them
    set_limit(0);
    order.shuffle();
    for (int i = 0; i < 32; i++)
      begin
        prepare_message(2 + 4 * order[i], 3, 1, 100 + 10 * i);
        direct(2 + 4 * order[i], 0, 0);
      end
    for (int i = 32; i < 40; i++)
      begin
        prepare_message(2 + 4 * order[i], random_range(20, 30), 1, 1000);
        direct(2 + 4 * order[i], 0, 0);
      end
    wait_direct();
    step(SETTLE_CYCLES + 60);
    hold_sends = 1;
    set_limit(4000);
    step(600);
    for (int i = 0; i < 40; i++)
      if (model.granted[2 + 4 * order[i]] != model.count[2 + 4 * order[i]])
        model.fail(cycle, $sformatf("slot %0d has %0d of %0d packets granted after the short messages were fully granted",
                                    2 + 4 * order[i], model.granted[2 + 4 * order[i]], model.count[2 + 4 * order[i]]));
    check_register(3, 2);
    hold_sends = 0;
    release_held();
    drain(4000);

    // 32 messages that each stop at their window cap and stay ranked, so the candidate moves down the list
    set_limit(0);
    order.shuffle();
    for (int i = 0; i < RANK_DEPTH; i++) begin
      prepare_message(4 * order[i], 140, 1, 100 + 50 * i);
      direct(4 * order[i], 0, 0);
    end
    wait_direct();
    step(SETTLE_CYCLES + 60);
    hold_sends = 1;
    set_limit(8000);
    step(RANK_DEPTH * 128 + 200);
    for (int i = 0; i < RANK_DEPTH; i++)
      if (model.granted[4 * order[i]] != 129)
        model.fail(cycle, $sformatf("slot %0d was granted up to packet %0d, expected its window cap 129",
                                    4 * order[i], model.granted[4 * order[i]]));
    $display("run list: 32 messages granted to their window caps, longest run of grants behind a smaller message %0d", model.order_streak_max);
    hold_sends = 0;
    release_held();
    drain(6000);

    list_flag_groups();
    list_sweep_positions();
    list_sweep_wrap();
    list_reserve_hold();
    list_sweep_busy();
    list_sweep_hold();
    list_tail_grant();
    list_cap_position();
    set_limit(122);
    check_registers();
    expect_equal("headers of the list run dropped by the grant rule", model.grant_drops, 0);
  endtask

  // Every slot of a slot flag group is ranked through the sweep while the other slots of its group enter and leave
  // the list. Each message opens behind 16 smaller ones, so its state word is in memory before it is ranked, and a
  // slot whose ranked flag were lost would be read by the sweep and ranked a second time.
  task automatic list_flag_groups();
    for (int round = 0; round < 2; round++) begin
      set_limit(0);

      // 16 small messages fill the list of each slice
      for (int slice = 0; slice < 4; slice++)
        for (int i = 0; i < 16; i++) begin
          int slot;
          slot = 4 * (8 * ((slice + 8 * round + 1 + i / 8) % 16) + i % 8) + slice;
          prepare_message(slot, 2, 1, 1 + 6 * i);
          direct(slot, 0, 0);
        end
      wait_direct();
      step(10);

      // two whole groups of each slice wait outside the list
      for (int slice = 0; slice < 4; slice++)
        for (int i = 0; i < 16; i++) begin
          int slot;
          slot = 4 * (8 * ((slice + 8 * round + 4 * (i / 8)) % 16) + i % 8) + slice;
          prepare_message(slot, 20, 1, 500 + 90 * i);
          direct(slot, 0, 0);
        end
      wait_direct();
      step(20);

      // the small messages finish first and the groups come in behind them
      set_limit(122);
      drain(8000);
    end
  endtask

  // In each slice s, a grantable message waits outside the full list at each position p = s mod 4 in turn, with
  // fully granted messages at p + 1 and near the top of the slice, which the sweep visits but never ranks, so that
  // the sweep wraps to find it. One entry is then freed, and the sweep must fill it with the waiting message.
  // Every entry is a message of 130 packets, 128 of them unscheduled, that has taken its grant of packet 128 and
  // stops at its window cap, so it stays ranked without taking grants. Its packet 1 moves the cap, and the grant of
  // packet 129 then spends the entry, which frees it without any packet sent ahead of its grant.
  task automatic list_sweep_positions();
    int ranked_slots[4][$];
    int capped[$];
    set_limit(122);

    // 16 entries at positions s + 2 mod 4; the top candidate at s + 3 mod 4
    for (int slice = 0; slice < 4; slice++) begin
      prepare_message(4 * (124 + (slice + 3) % 4) + slice, 2, 2, 2047);
      direct(4 * (124 + (slice + 3) % 4) + slice, 0, 0);
      for (int i = 0; i < RANK_DEPTH; i++) begin
        ranked_slots[slice].push_back(4 * ((i < RANK_DEPTH - 1) ? 4 * i + (slice + 2) % 4 : 64 + (slice + 2) % 4) + slice);
        capped.push_back(ranked_slots[slice][i]);
        prepare_message(ranked_slots[slice][i], 130, 128, 1 + i);
        direct(ranked_slots[slice][i], 0, 0);
      end
    end
    wait_direct();
    step(200);

    for (int round = 0; round < 32; round++) begin
      // the fully granted message, and the waiting one with its key above every entry
      for (int slice = 0; slice < 4; slice++)
        if (4 * round + slice < 127) begin
          prepare_message(4 * (4 * round + slice + 1) + slice, 2, 2, 2047);
          direct(4 * (4 * round + slice + 1) + slice, 0, 0);
          prepare_message(4 * (4 * round + slice) + slice, 130, 128, 100 + 50 * round);
          direct(4 * (4 * round + slice) + slice, 0, 0);
          capped.push_back(4 * (4 * round + slice) + slice);
        end
      wait_direct();
      step(10);

      // the oldest entry is spent and the waiting message takes its place
      for (int slice = 0; slice < 4; slice++)
        if (4 * round + slice < 127) begin
          direct(ranked_slots[slice].pop_front(), 1, 0);
          ranked_slots[slice].push_back(4 * (4 * round + slice) + slice);
        end
      wait_direct();
      step(30);
      for (int slice = 0; slice < 4; slice++)
        check_register(slice + 1, 2);

      for (int slice = 0; slice < 4; slice++)
        if (4 * round + slice < 127)
          direct(4 * (4 * round + slice + 1) + slice, 1, 0);
    end

    // the rest finish through their unscheduled packets and the grants of packets 128 and 129
    for (int slice = 0; slice < 4; slice++)
      direct(4 * (124 + (slice + 3) % 4) + slice, 1, 0);
    foreach (capped[i])
      for (int packet = 1; packet < 128; packet++)
        if (!model.arrived[capped[i]][packet])
          direct(capped[i], packet, 0);
    wait_direct();
    drain(4000);
  endtask

  // In each slice the sweep's only candidates are fully granted messages at positions 9 and 127, so its pick moves
  // between them. A waiting message then opens at position 8 behind a full list, and the sweep must wrap from 127 to
  // it, past the candidate at 9. The entries stop at their window caps as in the sweep position case, and one of them
  // is spent, which the waiting message must fill.
  task automatic list_sweep_wrap();
    int entries[4][$];
    set_limit(122);
    for (int slice = 0; slice < 4; slice++) begin
      prepare_message(4 * 127 + slice, 2, 2, 2047);
      direct(4 * 127 + slice, 0, 0);
      prepare_message(4 * 9 + slice, 2, 2, 2047);
      direct(4 * 9 + slice, 0, 0);
      for (int i = 0; i < RANK_DEPTH; i++) begin
        entries[slice].push_back(4 * (16 + i) + slice);
        prepare_message(entries[slice][i], 130, 128, 1 + i);
        direct(entries[slice][i], 0, 0);
      end
    end
    wait_direct();
    step(200);

    for (int slice = 0; slice < 4; slice++) begin
      prepare_message(4 * 8 + slice, 130, 128, 500);
      direct(4 * 8 + slice, 0, 0);
    end
    wait_direct();
    step(20);
    for (int slice = 0; slice < 4; slice++)
      direct(entries[slice][0], 1, 0);
    wait_direct();
    step(30);
    for (int slice = 0; slice < 4; slice++)
      check_register(slice + 1, 2);

    // finish
    for (int slice = 0; slice < 4; slice++) begin
      direct(4 * 127 + slice, 1, 0);
      direct(4 * 9 + slice, 1, 0);
      entries[slice].push_back(4 * 8 + slice);
      foreach (entries[slice][i])
        for (int packet = 1; packet < 128; packet++)
          if (!model.arrived[entries[slice][i]][packet])
            direct(entries[slice][i], packet, 0);
    end
    wait_direct();
    drain(4000);
  endtask

  // The reserve keeps a waiting message through a long run of headers that leave the sweep no state read, and puts it
  // in the list as soon as an entry becomes spent. The headers are stale copies for an inactive slot of slice 2. The
  // first entry takes the 8 grants that the slice commits with GRANT_LIMIT at 0, and a limit of 1 lets one of them
  // leave, so that the slice commits the last grant of the first entry in the middle of the run.
  task automatic list_reserve_hold();
    int first;
    int waiting;
    int stale;
    int entries[$];
    set_limit(0);
    first = 2;
    waiting = 66;
    stale = 82;
    prepare_message(first, 10, 1, 1);
    direct(first, 0, 0);
    for (int i = 0; i < RANK_DEPTH - 1; i++) begin
      entries.push_back(4 * (1 + i) + 2);
      prepare_message(entries[i], 12, 11, 1 + i);
      direct(entries[i], 0, 0);
    end
    wait_direct();
    step(10);
    prepare_message(waiting, 12, 11, 500);
    direct(waiting, 0, 0);
    wait_direct();
    step(20);

    hold_sends = 1;
    for (int i = 0; i < 400; i++)
      push_direct(make_header(0, 0, stale, 0, 2048, 4096, 1, sender_generation[stale]));
    step(20);
    set_limit(1);
    step(20);
    check_register(3, 2);
    wait_direct();

    hold_sends = 0;
    release_held();
    entries.push_back(waiting);
    foreach (entries[i])
      for (int packet = 1; packet < 11; packet++)
        direct(entries[i], packet, 0);
    wait_direct();
    set_limit(122);
    drain(4000);
  endtask

  // The sweep reads only in cycles that leave the state read port free. Slice 2 has 16 sweep candidates, a waiting
  // message and 15 fully granted ones, and takes headers in a pattern of 15 stale copies for an inactive slot and one
  // header of a ranked slot. The entries stop at their window caps as in the sweep position case, and the ranked
  // headers bring packets 2 to 11 and then packet 1 of the first entry, which moves its cap and spends it. The
  // waiting message must take its place.
  task automatic list_sweep_busy();
    int waiting;
    int stale;
    int entries[$];
    int spent[$];
    set_limit(122);
    waiting = 66;
    stale = 82;
    for (int i = 0; i < RANK_DEPTH; i++) begin
      entries.push_back(4 * i + 2);
      prepare_message(entries[i], 130, 128, 1 + i);
      direct(entries[i], 0, 0);
    end
    for (int i = 0; i < 15; i++) begin
      spent.push_back(4 * (24 + i) + 2);
      prepare_message(spent[i], 2, 2, 2047);
      direct(spent[i], 0, 0);
    end
    wait_direct();
    step(200);

    for (int period = 0; period < 32; period++)
      for (int i = 0; i < 16; i++)
        if (i == 15 && period < 11)
          direct(entries[0], (period < 10) ? period + 2 : 1, 0);
        else if (i == 15)
          direct(entries[1], 0, 0);
        else if (period == 0 && i == 0)
          direct(waiting, 0, 0);
        else
          push_direct(make_header(0, 0, stale, 0, 2048, 4096, 1, sender_generation[stale]));
    step(420);
    check_register(3, 2);
    wait_direct();

    entries.push_back(waiting);
    foreach (entries[i])
      for (int packet = 1; packet < 128; packet++)
        if (!model.arrived[entries[i]][packet])
          direct(entries[i], packet, 0);
    foreach (spent[i])
      direct(spent[i], 1, 0);
    wait_direct();
    drain(4000);
  endtask

  // The sweep keeps its pick through cycles that leave it no state read, so that two candidates are read in turn
  // however the busy cycles fall. Slice 2 has one fully granted message, which the sweep holds alone, then a waiting
  // message opens behind the full list, and every other header is a stale copy for an inactive slot of the slice.
  // The headers between them are for a ranked slot or for slice 0. The first entry is spent early in the run, as in
  // the busy case, and the waiting message must fill its place while the stale copies still arrive. Both phases of
  // the busy cycles are run, since a pick that moved in busy cycles would read only one of the two candidates in one
  // of them.
  task automatic list_sweep_hold();
    int waiting;
    int spent;
    int stale;
    int filler;
    int entries[$];
    bit [31:0] value;
    for (int phase = 0; phase < 2; phase++) begin
      set_limit(122);
      waiting = 66;
      spent = 98;
      stale = 82;
      filler = 84;
      entries.delete();
      for (int i = 0; i < RANK_DEPTH; i++) begin
        entries.push_back(4 * i + 2);
        prepare_message(entries[i], 130, 128, 1 + i);
        direct(entries[i], 0, 0);
      end
      prepare_message(spent, 2, 2, 2047);
      direct(spent, 0, 0);
      wait_direct();
      step(200);

      // busy and free cycles in turn, from the waiting message's first header
      prepare_message(waiting, 130, 128, 500);
      direct(waiting, 0, 0);
      if (phase == 1)
        push_direct(make_header(0, 0, filler, 0, 2048, 4096, 1, sender_generation[filler]));
      for (int i = 0; i < 360; i++) begin
        push_direct(make_header(0, 0, stale, 0, 2048, 4096, 1, sender_generation[stale]));
        if (i < 11)
          direct(entries[0], (i < 10) ? i + 2 : 1, 0);
        else
          push_direct(make_header(0, 0, filler, 0, 2048, 4096, 1, sender_generation[filler]));
      end
      step(80);
      read_register(3, 2, value);
      if (direct_pending == 0)
        model.fail(cycle, "the stale copies ended before MESSAGES_RANKED of slice 2 was read");
      expect_equal($sformatf("MESSAGES_RANKED of slice 2 with the sweep held off every other cycle, phase %0d", phase),
                   value, RANK_DEPTH);
      wait_direct();

      entries.push_back(waiting);
      foreach (entries[i])
        for (int packet = 1; packet < 128; packet++)
          if (!model.arrived[entries[i]][packet])
            direct(entries[i], packet, 0);
      direct(spent, 1, 0);
      wait_direct();
      drain(4000);
    end
  endtask

  // The tail entry is the candidate, behind 15 entries that stop at their window caps, and commits a grant in every
  // cycle. Smaller messages then arrive one at a time, each evicting the tail in a cycle in which it commits, so the
  // evicted word must carry that last grant or its packet would be granted again when the message returns.
  task automatic list_tail_grant();
    int capped[$];
    int arriving[$];
    int tail;
    set_limit(0);
    for (int i = 0; i < RANK_DEPTH - 1; i++) begin
      capped.push_back(4 * (2 + i) + 1);
      prepare_message(capped[i], 130, 128, 1 + 10 * i);
      direct(capped[i], 0, 0);
    end
    tail = 4 * 40 + 1;
    prepare_message(tail, 140, 1, 1000);
    direct(tail, 0, 0);
    wait_direct();
    step(20);

    hold_sends = 1;
    set_limit(4000);
    step(20);
    for (int i = 0; i < 4; i++) begin
      arriving.push_back(4 * (50 + i) + 1);
      prepare_message(arriving[i], 135, 1, 2000 - 400 * i);
      direct(arriving[i], 0, 0);
      wait_direct();
      step(7 + 5 * i);
    end
    step(40);

    hold_sends = 0;
    release_held();
    foreach (capped[i])
      for (int packet = 1; packet < 128; packet++)
        direct(capped[i], packet, 0);
    wait_direct();
    set_limit(122);
    drain(8000);
  endtask

  // A message that stops at its window cap is inserted behind 5 to 8 messages that stop at their packet counts, one
  // position per slice. It takes its grants up to the window cap before any more of its packets arrive, and must stay
  // ranked and not spent, so that it is granted again once its window moves.
  task automatic list_cap_position();
    set_limit(0);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 5 + s; i++) begin
        prepare_message(4 * (70 + i) + s, 20, 1, 100 + 10 * i);
        direct(4 * (70 + i) + s, 0, 0);
      end
    wait_direct();
    step(20);
    for (int s = 0; s < 4; s++) begin
      prepare_message(4 * 79 + s, 140, 125, 1000);
      direct(4 * 79 + s, 0, 0);
    end
    wait_direct();
    step(20);

    set_limit(122);
    step(800);
    for (int s = 0; s < 4; s++)
      expect_equal($sformatf("granted offset of slot %0d at its window cap", 4 * 79 + s), model.granted[4 * 79 + s], 129);
    for (int s = 0; s < 4; s++)
      for (int p = 1; p < 125; p++)
        direct(4 * 79 + s, p, 0);
    drain(6000);
  endtask

  // a message moves from the tail of the list to the head and back
  task automatic test_update();
    int slot[4];
    int earlier;
    int switched;
    set_limit(0);
    model.order_strict = 1;
    for (int i = 0; i < 4; i++) begin
      slot[i] = 3 + 4 * (i + 2);
      prepare_message(slot[i], 100, 4, 100 + 500 * i);
      direct(slot[i], 0, 0);
      direct(slot[i], 1, 0);
    end
    wait_direct();
    step(SETTLE_CYCLES + 40);
    hold_sends = 1;
    set_limit(4000);
    step(20);

    // the tail message receives two packets and becomes the smallest
    earlier = model.granted[slot[3]];
    direct(slot[3], 2, 0);
    direct(slot[3], 3, 0);
    wait_direct();
    step(60);
    switched = model.granted[slot[3]] - earlier;
    $display("run update: %0d grants of the updated tail message in the 60 cycles after its update", switched);
    if (switched < 20)
      model.fail(cycle, $sformatf("the message moved to the head got only %0d grants", switched));

    // the others receive packets and it returns to the tail
    for (int i = 0; i < 3; i++) begin
      direct(slot[i], 2, 0);
      direct(slot[i], 3, 0);
    end
    earlier = model.granted[slot[3]];
    wait_direct();
    step(60);
    if (model.granted[slot[3]] - earlier > 30)
      model.fail(cycle, $sformatf("the message moved back to the tail got %0d more grants", model.granted[slot[3]] - earlier));
    while (model.any_grantable())
      step(20);
    $display("run update: longest run of grants behind a smaller message %0d", model.order_streak_max);
    model.order_strict = 0;
    hold_sends = 0;
    release_held();
    drain(4000);
    set_limit(122);
    check_registers();
  endtask

  // window, field widths and grant start
  task automatic test_window();
    int slot;
    bit [127:0] header;
    default_traffic();
    fill_enable = 0;
    delay_min = 10;
    delay_max = 20;

    // repeated trim at the window base
    slot = 0;
    prepare_message(slot, 400, 1, 7);
    repeat_trim_slot = slot;
    repeat_trim_packet = 1;
    repeat_trim_left = 4;
    direct(slot, 0, 0);
    step(600);
    drain(4000);
    if (repeat_trim_left > 0)
      model.fail(cycle, "the packet at the window base was not asked for again often enough");
    repeat_trim_slot = -1;

    // first packet to grant is the smaller of unscheduled and packet count
    prepare_message(5, 4, 10, 300);
    for (int p = 0; p < 4; p++)
      direct(5, p, 0);
    prepare_message(9, 130, 200, 2048);
    for (int p = 0; p < 128; p++)
      direct(9, p, p % 17 == 3);
    prepare_message(13, 20, 8, 1);
    for (int p = 0; p < 8; p++)
      direct(13, p, p < 3);
    drain(3000);

    // a late copy after message done is dropped
    header = packet_header(13, 0, 0);
    push_direct(header);
    header[1:0] = 1;
    push_direct(header);
    wait_direct();
    step(30);
    if (model.active[13])
      model.fail(cycle, "a late copy reopened a finished message");

    // length and packet number checks
    push_direct(make_header(0, 0, 17, 0, 2048, 8192 * 2048 - 2047, 0, 1));
    push_direct(make_header(0, 0, 17, 0, 0, 0, 0, 1));
    push_direct(make_header(1, 0, 17, 5, 2048, 4 * 2048, 0, 1));
    push_direct(make_header(2, 0, 17, 0, 2048, 2048, 1, 1));
    push_direct(make_header(3, 1, 18, 0, 2048, 2048, 1, 1));
    wait_direct();
    step(30);
    check_registers();

    // the largest message, with sparse packets at the top of its range
    slot = 21;
    prepare_message(slot, 8191, 128, 2048);
    ignore_requests[slot] = 1;
    hold_sends = 1;
    direct(slot, 0, 0);
    direct(slot, 8190, 1);
    direct(slot, 8189, 0);
    direct(slot, 4095, 1);
    direct(slot, 4096, 0);
    wait_direct();
    step(40);
    expect_equal("packet count of the largest message", model.count[slot], 8191);
    expect_equal("asks of the largest message still owed", model.pending_asks(), 0);
    hold_sends = 0;
    release_held();
    for (int p = 1; p < 128; p++)
      direct(slot, p, 0);

    // smaller messages fill the list and evict it, then it enters again past packet 512. The grants stop first, so
    // that none of them is spent when the last is inserted and the largest message returns through the sweep with no
    // packet of its own in flight; the first header after its return then reads its list entry.
    while (model.granted[slot] < 700 && model.active[slot])
      step(20);
    set_limit(0);
    step(60);
    for (int i = 0; i < RANK_DEPTH + 2; i++)
      if (1 + 4 * (i + 10) != slot) begin
        prepare_message(1 + 4 * (i + 10), 4, 1, 100 + 16 * i);
        direct(1 + 4 * (i + 10), 0, 0);
      end
    wait_direct();
    step(20);
    set_limit(122);
    drain(14000);
    ignore_requests[slot] = 0;
    check_registers();

    // In each slice a message of 168 packets completes on packet 120, its last missing one, once every packet above
    // it has arrived. The window then spans the wrap of the bitmap, and positions 40 to 119 lie outside it.
    for (int s = 0; s < 4; s++) begin
      prepare_message(4 * 60 + s, 168, 128, 900);
      for (int p = 0; p < 128; p++)
        if (p != 120)
          direct(4 * 60 + s, p, 0);
    end
    wait_direct();
    for (int waited = 0; waited < 3000; waited += 20) begin
      bit complete;
      complete = 1;
      for (int s = 0; s < 4; s++)
        for (int p = 121; p < 168; p++)
          if (!model.arrived[4 * 60 + s][p])
            complete = 0;
      if (complete)
        break;
      step(20);
    end
    for (int s = 0; s < 4; s++)
      expect_equal($sformatf("window base of slot %0d before its last packet", 4 * 60 + s), model.base[4 * 60 + s], 120);
    for (int s = 0; s < 4; s++)
      direct(4 * 60 + s, 120, 0);
    wait_direct();
    step(30);
    for (int s = 0; s < 4; s++)
      if (model.active[4 * 60 + s] || sender_busy[4 * 60 + s])
        model.fail(cycle, $sformatf("slot %0d did not complete on its last packet across the bitmap wrap", 4 * 60 + s));
    drain(3000);
  endtask

  // budget with trims, duplicates, writes and a core reset
  task automatic test_budget();
    bit [31:0] value;
    default_traffic();
    fill_random = 1;
    trim_permille = 80;
    duplicate_permille = 40;
    step(1500);

    // senders stop: grants must stop at the limit, counted without trims and duplicates
    hold_sends = 1;
    fill_enable = 0;
    step(500);
    read_register(0, 2, value);
    expect_equal("GRANT_OUTSTANDING with the senders stopped", value, model.outstanding);
    $display("run budget: %0d grants outstanding with the senders stopped, limit %0d", model.outstanding, model.grant_limit);
    hold_sends = 0;
    release_held();
    fill_enable = 1;
    step(300);
    drain(6000);
    read_register(0, 2, value);
    expect_equal("GRANT_OUTSTANDING after trims and duplicates", value, model.outstanding);
    expect_equal("outstanding grants after drain", model.outstanding, 0);
    check_registers();

    // grants stop exactly at the limit
    set_limit(0);
    default_traffic();
    fill_max_active = 24;
    length_min = 8;
    length_max = 30;
    hold_sends = 1;
    step(200);
    fill_enable = 0;
    step(60);
    begin
      bit error;
      write_register(0, 2, 7, value, error);
      if (error || value != 7)
        model.fail(cycle, "GRANT_OUTSTANDING write failed");
    end
    set_limit(50);
    step(400);
    expect_equal("outstanding grants held at GRANT_LIMIT", model.outstanding, 50);
    read_register(0, 2, value);
    expect_equal("GRANT_OUTSTANDING at the limit", value, 50);
    hold_sends = 0;
    release_held();
    set_limit(122);
    drain(6000);
    read_register(0, 2, value);
    expect_equal("GRANT_OUTSTANDING after the written offset", value, 7);
    expect_equal("model outstanding after the written offset", model.outstanding, 7);
    check_registers();

    // core reset in mid-traffic
    default_traffic();
    trim_permille = 50;
    duplicate_permille = 20;
    step(700 + random_range(0, 50));
    core_reset(40);
    wait_core_ready();
    step(100);
    $display("run budget: %0d late copies from before the core reset", late_copies);
    step(600);
    drain(6000);
    read_register(0, 2, value);
    expect_equal("GRANT_OUTSTANDING after a core reset", value, model.outstanding);
    check_registers();

    // The count is set to 0 in mid-traffic, so returns of earlier grants meet a count at 0 while new grants are
    // picked. The limit is far above the grants in flight, so the write cannot change which grants leave. After the
    // drain every grant picked since the write has come back, and the saturated count is 0.
    default_traffic();
    fill_random = 1;
    set_limit(4000);
    step(400);
    begin
      bit error;
      write_register(0, 2, 0, value, error);
      if (error || value != 0)
        model.fail(cycle, "GRANT_OUTSTANDING write of 0 in mid-traffic failed");
    end
    step(400);
    drain(6000);
    read_register(0, 2, value);
    expect_equal("GRANT_OUTSTANDING after a write of 0 in mid-traffic", value, 0);
    expect_equal("model outstanding after a write of 0 in mid-traffic", model.outstanding, 0);
    set_limit(122);
    check_registers();
  endtask

  // same-slot headers at distances 1 to 4, and headers just after reset
  task automatic test_same_slot();
    int target;
    int filler[3];
    int next_filler[3];
    int p;
    int distance;
    int shape;

    // headers to every slice in the first cycles after a core reset
    for (int round = 0; round < 2; round++) begin
      offer_in_reset = 1;
      fork
        core_reset(40);
        begin
          step(8);
          for (int s = 0; s < 4; s++) begin
            prepare_message(s, 1, 1, 64);
            direct(s, 0, 0);
          end
        end
      join
      wait_core_ready();
      wait_direct();
      offer_in_reset = 0;
      step(30);
      expect_equal("messages done after the first headers", model.done_credits, 4 * (round + 1));
    end
    model.done_credits = 0;

    default_traffic();
    fill_enable = 0;
    target = 0;
    prepare_message(target, 120, 128, 999);
    for (int i = 0; i < 3; i++) begin
      filler[i] = 4 * (i + 1);
      prepare_message(filler[i], 120, 128, 1500);
      next_filler[i] = 0;
    end
    p = 0;
    distance = 1;
    while (p < 118) begin
      shape = random_range(0, 4);
      case (shape)
        0: begin direct(target, p, 0); end
        1: begin direct(target, p + 1, 0); end
        2: begin direct(target, p, 1); end
        3: begin direct(target, p, 0); end
        default: begin direct(target, p, 0); end
      endcase
      for (int i = 0; i < distance - 1; i++) begin
        int which;
        which = i % 3;
        if (next_filler[which] < 120)
          direct(filler[which], next_filler[which]++, 0);
      end
      case (shape)
        0: begin direct(target, p + 1, 0); end
        1: begin direct(target, p, 0); end
        2: begin direct(target, p, 0); direct(target, p + 1, 0); end
        3: begin direct(target, p, 0); direct(target, p + 1, 0); end
        default: begin direct(target, p, 1); direct(target, p + 1, 0); end
      endcase
      p += 2;
      distance = (distance % 4) + 1;
    end
    for (int q = p; q < 120; q++)
      direct(target, q, 0);
    for (int i = 0; i < 3; i++)
      while (next_filler[i] < 120)
        direct(filler[i], next_filler[i]++, 0);
    wait_direct();
    step(60);

    // a full window: packets 1 to 127, then the base packet, back to back
    target = 16;
    prepare_message(target, 300, 128, 2048);
    for (int q = 127; q >= 1; q--)
      direct(target, q, 0);
    direct(target, 0, 0);
    direct(target, 127, 0);
    direct(target, 128, 1);
    wait_direct();
    step(20);
    if (model.base[target] < 128)
      model.fail(cycle, $sformatf("window base is %0d after a full window, expected at least 128", model.base[target]));
    drain(4000);
    check_registers();
  endtask

  // credit link backpressure
  task automatic test_backpressure();
    int low_run;
    int waited;
    int log_type[$];
    int log_slice[$];
    int leading;
    int per_slice[4];
    int done_owed;
    int done_before_grant;
    bit grant_seen;

    default_traffic();
    fill_random = 1;
    length_min = 1;
    length_max = 3;
    unscheduled_min = 1;
    unscheduled_max = 3;
    trim_permille = 120;
    step(300);

    // held low until the queues fill and hdr_ready falls
    crd_mode = 3;
    trim_permille = 300;
    low_run = 0;
    waited = 0;
    while (low_run < 60 && waited < 5000) begin
      step(1);
      waited++;
      if (hdr_ready === 1'b0)
        low_run++;
      else
        low_run = 0;
    end
    if (low_run < 60)
      model.fail(cycle, "hdr_ready did not fall with crd_ready held low for 5000 cycles");
    fill_enable = 0;
    trim_permille = 0;
    done_owed = 0;
    for (int s = 0; s < 4; s++)
      done_owed += (model.dones[s].size() < 4) ? model.dones[s].size() : 4;
    crd_mode = 0;
    grant_seen = 0;
    done_before_grant = 0;
    for (int i = 0; i < 60; i++) begin
      int earlier_requests;
      int earlier_dones;
      int earlier_grants;
      earlier_requests = model.requests;
      earlier_dones = model.done_credits;
      earlier_grants = model.grants;
      step(1);
      if (model.requests != earlier_requests) begin
        log_type.push_back(1);
        log_slice.push_back(crd_data_slice_last);
      end else if (model.done_credits != earlier_dones) begin
        log_type.push_back(2);
        log_slice.push_back(crd_data_slice_last);
        if (!grant_seen && log_type.size() > 4)
          done_before_grant++;
      end else if (model.grants != earlier_grants) begin
        log_type.push_back(0);
        log_slice.push_back(crd_data_slice_last);
        if (log_type.size() > 4)
          grant_seen = 1;
      end
    end
    // up to four credits were picked before the release: pick register, two skid entries and the port register
    leading = 4;
    per_slice = '{0, 0, 0, 0};
    while (leading < log_type.size() && log_type[leading] == 1) begin
      per_slice[log_slice[leading]]++;
      leading++;
    end
    $display("run backpressure: held %0d cycles, %0d requests lead after release (%0d %0d %0d %0d), %0d of %0d queued dones before the first grant",
             waited, leading, per_slice[0], per_slice[1], per_slice[2], per_slice[3], done_before_grant, done_owed);
    if (per_slice[0] >= 4 && per_slice[1] >= 4 && per_slice[2] >= 4 && per_slice[3] >= 4)
      for (int i = 5; i < 20; i++)
        if (log_slice[i] != (log_slice[i - 1] + 1) % 4)
          model.fail(cycle, $sformatf("retransmit request %0d after release came from slice %0d after slice %0d", i, log_slice[i], log_slice[i - 1]));
    if (grant_seen && done_before_grant < done_owed)
      model.fail(cycle, $sformatf("a grant left after %0d message done credits while %0d were queued", done_before_grant, done_owed));

    // toggling every cycle, then random
    fill_enable = 1;
    trim_permille = 30;
    length_max = 12;
    unscheduled_max = 1;
    crd_mode = 1;
    step(700);
    for (int i = 0; i < 6; i++) begin
      read_count_in_flight();
      step(random_range(5, 60));
    end
    crd_mode = 2;
    step(500);
    for (int i = 0; i < 6; i++) begin
      read_count_in_flight();
      step(random_range(5, 60));
    end
    drain(6000);
    check_registers();
  endtask

  // every register of every node
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] expected;
    bit error;
    bit writable;
    int index[$];
    bit [47:0] answer;
    bit answered;
    int unmapped_spine[3] = '{6, 8'h7f, 8'hff};
    int unmapped_slice[3] = '{8, 8'h40, 8'hff};

    check_registers();

    // writes of every register, in each node
    for (int node = 0; node < RING_NODES; node++)
      for (int address = 0; address < ((node == 0) ? 6 : 8); address++) begin
        void'(model.register(node, address, expected, writable));
        data = $urandom;
        if (node == 0 && address == 2)
          model.count_settled = 0;
        ring_access(1, node, address, data, value, error);
        if (writable) begin
          bit [31:0] masked;
          masked = (node == 0) ? (data & 32'h1fff) : (data & 32'hf);
          if (error || value !== masked)
            model.fail(cycle, $sformatf("write of %h to node %0d address %0d answered %h error %0d", data, node, address, value, error));
          if (node == 0 && address == 1)
            model.set_limit(masked, cycle);
          if (node == 0 && address == 2) begin
            model.outstanding = masked;
            model.count_settled = 0;
          end
          if (node > 0)
            model.set_hold(node - 1, masked, cycle);
        end else if (!error) begin
          model.fail(cycle, $sformatf("write to read-only node %0d address %0d gave no error", node, address));
        end
        check_register(node, address);
      end

    // unmapped addresses
    for (int node = 0; node < RING_NODES; node++)
      for (int i = 0; i < 3; i++) begin
        int address;
        address = (node == 0) ? unmapped_spine[i] : unmapped_slice[i];
        ring_access(0, node, address, 0, value, error);
        if (!error)
          model.fail(cycle, $sformatf("read of unmapped node %0d address %0h gave no error", node, address));
        ring_access(1, node, address, $urandom, value, error);
        if (!error)
          model.fail(cycle, $sformatf("write of unmapped node %0d address %0h gave no error", node, address));
      end

    // nodes that do not exist, responses and reserved bits pass unchanged
    for (int node = RING_NODES; node < 8; node++)
      index.push_back(ring_post(ring_word(node & 1, node, 0, $urandom)));
    index.push_back(ring_post(ring_word(0, 1, 2, $urandom) | 48'h1000_0000_0000));
    index.push_back(ring_post(ring_word(0, 0, 0, 0) | 48'hc000_0000_0000));
    foreach (index[k]) begin
      ring_wait(index[k], answer, answered);
      if (!answered)
        model.fail(cycle, $sformatf("ring word %0d was lost", index[k]));
    end
    index.delete();

    // back to back writes to one slice, then read
    ring_out_mode = 1;
    for (int round = 0; round < 4; round++) begin
      int node;
      node = 1 + round;
      index.push_back(ring_post(ring_word(1, node, 0, 5)));
      index.push_back(ring_post(ring_word(1, node, 0, 9 + round)));
      index.push_back(ring_post(ring_word(0, node, 0, 0)));
      index.push_back(ring_post(ring_word(1, 0, 1, 100 + round)));
      index.push_back(ring_post(ring_word(1, 0, 1, 60 + round)));
      index.push_back(ring_post(ring_word(0, 0, 1, 0)));
      foreach (index[k]) begin
        ring_wait(index[k], answer, answered);
        case (k)
          0: expected = 5;
          1: expected = 9 + round;
          2: expected = 9 + round;
          3: expected = 100 + round;
          default: expected = 60 + round;
        endcase
        if (!answered || answer[45] || answer[31:0] !== expected)
          model.fail(cycle, $sformatf("back to back access %0d to node %0d answered %h, expected data %0d", k, node, answer, expected));
      end
      index.delete();
      model.set_hold(node - 1, 9 + round, cycle);
      model.set_limit(60 + round, cycle);
    end
    ring_out_mode = 0;

    // a ring word offered through a ring reset is taken in the first cycle
    fork
      ring_reset(8);
      begin
        ring_step(RING_RESET_SETTLE + 1);
        index.push_back(ring_post(ring_word(0, 0, 0, 0)));
        index.push_back(ring_post(ring_word(0, 3, 0, 0)));
      end
    join
    wait_ring_ready();
    foreach (index[k]) begin
      ring_wait(index[k], answer, answered);
      if (!answered || answer[45])
        model.fail(cycle, $sformatf("ring word offered during ring reset answered %0d error %0d", answered, answer[45]));
    end
    index.delete();
    $display("run registers: ring_in_ready rose %0d ring_clk cycles after the ring reset release", ring_ready_rise_max);
    check_registers();

    // traffic with the written settings, then counters against the model
    for (int s = 0; s < 4; s++)
      set_hold(s, s);
    set_limit(122);
    begin
      bit [31:0] cleared;
      bit refused;
      write_register(0, 2, 0, cleared, refused);
    end
    default_traffic();
    trim_permille = 40;
    step(800);
    drain(5000);
    check_registers();
  endtask

  // each reset alone in mid-traffic, and accesses just after it
  task automatic test_resets();
    int index[$];
    bit [47:0] answer;
    bit answered;

    default_traffic();
    fill_random = 1;
    trim_permille = 30;
    step(500);

    // core reset alone: the ring answers with errors
    offer_in_reset = 1;
    fork
      core_reset(300);
      begin
        step(10);
        for (int node = 0; node < RING_NODES; node++)
          index.push_back(ring_post(ring_word(node % 2, node, node % 2, 1)));
        foreach (index[k]) begin
          ring_wait(index[k], answer, answered);
          if (!answered || !answer[45])
            model.fail(cycle, $sformatf("ring access to node %0d during core reset answered %0d error %0d", k, answered, answer[45]));
        end
        index.delete();
        for (int s = 0; s < 4; s++) begin
          prepare_message(s + 40, 3, 1, 500);
          direct(s + 40, 0, 0);
        end
      end
    join
    wait_core_ready();
    for (int node = 0; node < RING_NODES; node++)
      index.push_back(ring_post(ring_word(0, node, 0, 0)));
    wait_direct();
    offer_in_reset = 0;
    foreach (index[k]) begin
      ring_wait(index[k], answer, answered);
      if (!answered || answer[45])
        model.fail(cycle, $sformatf("ring access to node %0d just after core reset answered %0d error %0d", k, answered, answer[45]));
    end
    index.delete();
    $display("run resets: hdr_ready rose %0d cycles after the core reset release", hdr_ready_rise_max);
    step(400);

    // ring reset alone: traffic goes on
    for (int node = 0; node < RING_NODES; node++)
      index.push_back(ring_post(ring_word(0, node, 3, 0)));
    ring_step(2);
    fork
      ring_reset(12);
      begin
        ring_step(RING_RESET_SETTLE + 1);
        index.push_back(ring_post(ring_word(0, 0, 0, 0)));
      end
    join
    wait_ring_ready();
    begin
      int last;
      last = index[index.size() - 1];
      ring_wait(last, answer, answered);
      if (!answered || answer[45] || answer[31:0] !== 32'h0C1F0005)
        model.fail(cycle, $sformatf("ring read offered during ring reset answered %0d with %h", answered, answer));
    end
    index.delete();
    step(300);
    drain(6000);
    check_registers();

    // Scan shift leaves the registers in any state, so both resets follow it, given in test mode, where the
    // synchronizers pass the reset ports straight through. Test mode ends only once both domains are out of reset.
    // The ports are not judged from the shift on until each reset has released its domain.
    crd_mode = 3;
    core_judge = 0;
    ring_judge = 0;
    credit_pending = 0;
    ring_out_pending = 0;
    test_mode <= 1'b1;
    scan_en <= 1'b1;
    step(40);
    scan_en <= 1'b0;
    step(2);
    fork
      core_reset(32);
      ring_reset(8);
    join
    wait_core_ready();
    wait_ring_ready();
    step(4);
    test_mode <= 1'b0;
    step(4);
    default_traffic();
    fill_random = 1;
    trim_permille = 30;
    step(500);
    drain(6000);
    check_registers();
  endtask

  // the shortest resets, alone and together, and in each cycle of a ring access
  task automatic test_reset_min();
    int index;
    bit [47:0] answer;
    bit answered;
    bit [31:0] value;
    int entered;

    default_traffic();
    fill_random = 1;
    trim_permille = 30;
    step(300);
    core_reset(32);
    wait_core_ready();
    step(200);
    ring_reset(8);
    wait_ring_ready();
    step(200);
    fork
      core_reset(32);
      ring_reset(8);
    join
    wait_core_ready();
    wait_ring_ready();
    step(200);

    // core reset in each clk cycle of a write to a slice register
    $display("run reset_min: core resets in a ring write from cycle %0d", cycle);
    for (int offset = 0; offset < 28; offset++) begin
      int node;
      node = 1 + offset % 4;
      entered = ring_words_in;
      model.set_hold(node - 1, 1 + offset % 15, cycle);
      index = ring_post(ring_word(1, node, 0, 1 + offset % 15));
      while (ring_words_in == entered)
        step(1);
      step(offset);
      core_reset(32);
      wait_core_ready();
      ring_wait(index, answer, answered);
      if (!answered)
        model.fail(cycle, $sformatf("write offered %0d cycles before a core reset got no answer", offset));
      read_register(node, 0, value);
      if (answered && answer[45] && value != 0)
        model.fail(cycle, $sformatf("refused write left COALESCE_HOLD at %0d", value));
      if (value != 0 && value != 1 + offset % 15)
        model.fail(cycle, $sformatf("COALESCE_HOLD is %0d after a write of %0d across a core reset", value, 1 + offset % 15));
      model.set_hold(node - 1, value, cycle);
      step(random_range(5, 60));
    end

    // ring reset, then both, in each ring_clk cycle of a write
    $display("run reset_min: ring resets in a ring write from cycle %0d", cycle);
    for (int both = 0; both < 2; both++)
      for (int offset = 0; offset < 8; offset++) begin
        int node;
        bit [31:0] old;
        node = 1 + offset % 4;
        read_register(node, 0, old);
        entered = ring_words_in;
        model.set_hold(node - 1, 1 + (old + 3) % 15, cycle);
        index = ring_post(ring_word(1, node, 0, 1 + (old + 3) % 15));
        while (ring_words_in == entered)
          ring_step(1);
        ring_step(offset);
        if (both)
          fork
            core_reset(32);
            ring_reset(8);
          join
        else
          ring_reset(8);
        wait_core_ready();
        wait_ring_ready();
        ring_wait(index, answer, answered);
        read_register(node, 0, value);
        if (both) begin
          if (value != 0 && value != 1 + (old + 3) % 15)
            model.fail(cycle, $sformatf("COALESCE_HOLD is %0d after a write across both resets", value));
        end else if (value != old && value != 1 + (old + 3) % 15) begin
          model.fail(cycle, $sformatf("COALESCE_HOLD is %0d after a write of %0d across a ring reset, was %0d", value, 1 + (old + 3) % 15, old));
        end
        model.set_hold(node - 1, value, cycle);
        step(random_range(5, 60));
      end
    for (int s = 0; s < 4; s++)
      set_hold(s, 0);
    drain(6000);
    check_registers();
  endtask

  // retransmit ranges, the coalescing hold and a message done over an open range
  task automatic test_coalesce();
    int slot;
    int earlier;
    default_traffic();
    fill_enable = 0;
    delay_min = 200;
    delay_max = 300;
    slot = 0;
    prepare_message(slot, 200, 128, 2048);

    // isolated trims, hold 0
    for (int p = 0; p < 8; p++) begin
      direct(slot, 10 * p, 1);
      wait_direct();
      step(25);
    end
    expect_equal("retransmit requests for 8 isolated trims", model.requests, 8);

    // consecutive trims merge up to 16
    earlier = model.requests;
    for (int p = 100; p < 103; p++)
      direct(slot, p, 1);
    wait_direct();
    step(25);
    expect_equal("retransmit requests for 3 consecutive trims", model.requests - earlier, 1);
    earlier = model.requests;
    for (int p = 103; p < 120; p++)
      direct(slot, p, 1);
    wait_direct();
    step(25);
    expect_equal("retransmit requests for 17 consecutive trims", model.requests - earlier, 2);
    earlier = model.requests;
    prepare_message(4, 1, 1, 100);
    direct(slot, 1, 1);
    direct(slot, 3, 1);
    direct(4, 0, 1);
    wait_direct();
    step(25);
    expect_equal("retransmit requests for 2 trims with a gap and one of another slot", model.requests - earlier, 3);
    $display("run coalesce: largest retransmit latency with hold 0 is %0d cycles", model.nack_latency_max);

    // hold 5 merges trims 3 cycles apart
    set_hold(0, 5);
    earlier = model.requests;
    direct(slot, 121, 1);
    direct(slot, 125, 0);
    direct(slot, 126, 0);
    direct(slot, 122, 1);
    wait_direct();
    step(40);
    expect_equal("retransmit requests for 2 trims inside the hold", model.requests - earlier, 1);
    earlier = model.requests;
    direct(slot, 90, 1);
    for (int i = 0; i < 8; i++)
      direct(slot, 92 + i, 0);
    direct(slot, 91, 1);
    wait_direct();
    step(40);
    expect_equal("retransmit requests for 2 trims beyond the hold", model.requests - earlier, 2);

    // with hold H a trim H + 1 cycles after the last still extends the range, H + 2 cycles after does not
    for (int round = 0; round < 4; round++) begin
      int hold;
      int first;
      hold = (round < 2) ? 2 : 6;
      first = 11 + 2 * round + 6 * (round / 2);
      set_hold(0, hold);
      earlier = model.requests;
      direct(slot, first, 1);
      for (int i = 0; i < hold + round % 2; i++)
        push_direct(make_header(2, 0, 2, 0, 0, 0, 0, 0));
      direct(slot, first + 1, 1);
      wait_direct();
      step(40);
      expect_equal($sformatf("retransmit requests for 2 trims %0d cycles apart with hold %0d", hold + 1 + round % 2, hold),
                   model.requests - earlier, 1 + round % 2);
    end

    // the hold counts again from an extension: a range of two trims takes a third H + 1 cycles later, not H + 2
    for (int round = 0; round < 4; round++) begin
      int hold;
      int first;
      hold = (round < 2) ? 6 : 12;
      first = 31 + 4 * round + 2 * (round / 2);
      set_hold(0, hold);
      earlier = model.requests;
      direct(slot, first, 1);
      direct(slot, first + 1, 1);
      for (int i = 0; i < hold + round % 2; i++)
        push_direct(make_header(2, 0, 2, 0, 0, 0, 0, 0));
      direct(slot, first + 2, 1);
      wait_direct();
      step(40);
      expect_equal($sformatf("retransmit requests for an extended range and a trim %0d cycles later with hold %0d",
                             hold + 1 + round % 2, hold),
                   model.requests - earlier, 1 + round % 2);
    end

    // a message completes while its range is open
    set_hold(1, 15);
    earlier = model.requests;
    prepare_message(1, 3, 3, 80);
    direct(1, 0, 0);
    direct(1, 1, 0);
    direct(1, 2, 1);
    direct(1, 2, 0);
    wait_direct();
    step(40);
    expect_equal("retransmit requests for a range open at message done", model.requests - earlier, 0);
    if (model.active[1])
      model.fail(cycle, "message with its last packet resent did not complete");

    // 16 packets close a range at once, even with a hold
    earlier = model.requests;
    prepare_message(5, 40, 40, 80);
    for (int p = 0; p < 16; p++)
      direct(5, p, 1);
    wait_direct();
    step(14);
    expect_equal("retransmit requests 14 cycles after a range of 16 with hold 15", model.requests - earlier, 1);
    for (int s = 0; s < 4; s++)
      set_hold(s, 0);
    for (int p = 16; p < 40; p++)
      direct(5, p, 0);
    for (int p = 0; p < 128; p++)
      direct(slot, p, 0);
    drain(6000);
    check_registers();
  endtask

  // sender state for a message whose headers the run writes itself
  task automatic own_message(int slot, int message_generation, int packets, int unscheduled);
    sender_generation[slot] = message_generation;
    sender_busy[slot] = 1;
    sender_count[slot] = packets;
    sender_length[slot] = 2048 * packets;
    sender_unscheduled[slot] = unscheduled;
    sender_messages++;
    sender_active++;
  endtask

  // packets ahead of their grants, late packets after a core reset, and the grant count against the model
  task automatic test_grants();
    int runners[$];
    int slot;
    int lead;
    int closest;
    bit [31:0] value;
    bit error;
    default_traffic();
    fill_enable = 0;
    delay_min = 10;
    delay_max = 20;

    // Grants are frozen with GRANT_LIMIT 0, so each slice queues 8 grants of its candidate and holds a ninth. The
    // runners then send 1 to 9 packets from the granted offset, which meet grants 0 to 8 deep in the queue and
    // packets not yet committed. Every one is dropped, and the resend under its grant is the first arrival.
    set_limit(0);
    for (int i = 0; i < 12; i++) begin
      slot = 300 + i;
      prepare_message(slot, 60, 2, random_range(1, 2048));
      direct(slot, 0, 0);
      direct(slot, 1, 0);
      runners.push_back(slot);
    end
    wait_direct();
    for (int round = 0; round < 5; round++) begin
      if (round > 0)
        set_limit(0);
      step(20);
      foreach (runners[i]) begin
        slot = runners[i];
        lead = (round == 0) ? 9 : 1 + (i + round) % 8;
        for (int p = model.granted[slot]; p < model.granted[slot] + lead; p++)
          if (model.active[slot] && p < model.count[slot] && p < model.base[slot] + WINDOW)
            direct(slot, p, 0);
      end
      wait_direct();
      step(10);
      set_limit(random_range(4, 24));
      step(80);
    end
    set_limit(122);
    drain(6000);

    // one-packet messages, one of them with no unscheduled packet, which cannot open its slot
    for (int i = 0; i < 6; i++) begin
      prepare_message(320 + i, 1, 1, random_range(1, 2048));
      direct(320 + i, 0, i == 5);
    end
    push_direct(make_header(0, 1, 326, 0, 700, 700, 0, 3));
    prepare_message(327, 1, 1, 5);
    direct(327, 0, 0);
    wait_direct();
    step(40);
    expect_equal("slot 326 active after a one-packet header with no unscheduled packet", model.active[326], 0);
    drain(2000);

    // the window edge: 127 packets of 200 arrive without packet 0, so the cap is 128; packets 128 and 129 are
    // beyond the window and asked for again, and the sender waits for their grants
    slot = 340;
    prepare_message(slot, 200, 128, 2048);
    ignore_requests[slot] = 1;
    for (int p = 1; p < 128; p++)
      direct(slot, p, 0);
    direct(slot, 128, 0);
    direct(slot, 129, 0);
    wait_direct();
    step(40);
    expect_equal("granted offset at the window edge", model.granted[slot], 128);
    direct(slot, 0, 0);
    drain(4000);
    ignore_requests[slot] = 0;

    // the last granted packet sent in the cycle after its grant, so that its message done follows as closely as
    // the grant rule lets it
    delay_min = 0;
    delay_max = 0;
    for (int i = 0; i < 8; i++) begin
      prepare_message(350 + i, 3, 2, random_range(1, 2048));
      direct(350 + i, 0, 0);
      direct(350 + i, 1, 0);
      wait_direct();
      step(random_range(0, 6));
    end
    drain(2000);
    closest = model.done_distance_min;
    $display("run grants: closest message done after the last grant of its message %0d cycles", closest);

    // late packets after a core reset: every generation, with packets above and below the first granted offset,
    // while grants are out, so that a unit returned by a late packet would show in the count
    default_traffic();
    trim_permille = 20;
    step(300);
    core_reset(40);
    wait_core_ready();
    fill_enable = 0;
    hold_sends = 1;
    for (int s = 0; s < 4; s++) begin
      prepare_message(400 + s, 30, 1, 1000);
      direct(400 + s, 0, 0);
    end
    wait_direct();
    step(120);
    for (int message_generation = 0; message_generation < 16; message_generation++) begin
      push_direct(make_header(0, 1, 200 + 2 * message_generation, 4, 2048, 6 * 2048, 3, message_generation));
      if (message_generation >= 1 && message_generation <= 7) begin
        slot = 201 + 2 * message_generation;
        own_message(slot, message_generation, 6, 3);
        push_direct(make_header(0, 1, slot, 1, 2048, 6 * 2048, 3, message_generation));
        direct(slot, 0, 0);
        direct(slot, 2, 0);
      end
    end
    wait_direct();
    step(40);
    for (int message_generation = 0; message_generation < 16; message_generation++)
      expect_equal($sformatf("slot %0d active after a late packet 4 of generation %0d", 200 + 2 * message_generation, message_generation),
                   model.active[200 + 2 * message_generation], 0);
    read_count_in_flight();
    hold_sends = 0;
    release_held();
    drain(6000);

    // runners 8 ahead in sustained traffic, reads of the count while returns are in flight, and a write of the
    // count in a cycle with picks and returns
    default_traffic();
    fill_random = 1;
    trim_permille = 20;
    runner_permille = 300;
    length_min = 4;
    length_max = 40;
    step(500);
    for (int i = 0; i < 6; i++) begin
      read_count_in_flight();
      step(random_range(5, 60));
    end
    // the limit is far above the written count, so that grants go on and the returns of the replaced count all come
    set_limit(4000);
    model.count_low = 1 << 30;
    model.count_high = -1;
    count_span_written = 200;
    write_register(0, 2, count_span_written, value, error);
    if (error || value != count_span_written)
      model.fail(cycle, $sformatf("GRANT_OUTSTANDING write of %0d in traffic answered %0d error %0d", count_span_written, value, error));
    count_span_low = model.count_low;
    count_span_high = model.count_high;
    count_span_pending = 1;
    step(300);
    drain(6000);
    write_register(0, 2, 0, value, error);
    drain(200);
    set_limit(122);
    check_registers();
  endtask

  task automatic run_test();
    if (test_name == "reset_min")
      start_up(32, 8);
    else
      start_up(40, 10);
    case (test_name)
      "workload":     test_workload();
      "one_slice":    test_one_slice();
      "list":         test_list();
      "update":       test_update();
      "window":       test_window();
      "budget":       begin
        test_budget();
        test_grants();
      end
      "same_slot":    test_same_slot();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "resets":       test_resets();
      "reset_min":    test_reset_min();
      "coalesce":     test_coalesce();
      default:        model.fail(cycle, $sformatf("unknown test %s", test_name));
    endcase
  endtask

  // watchdog
  initial begin
    #(200_000 * 1ns);
    $display("BENCH FAIL watchdog: run %s did not finish by 200 us (cycle %0d)", test_name, cycle);
    $finish;
  end

  initial begin
    model = new;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    crd_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    ring_cycle = 0;
    core_judge = 0;
    core_in_reset = 1;
    core_reset_age = 0;
    core_fall_pending = 1;
    core_fall_max = 0;
    ring_fall_pending = 1;
    ring_fall_max = 0;
    core_release_age = 0;
    ring_judge = 0;
    ring_in_reset = 1;
    ring_reset_age = 0;
    ring_release_age = 0;
    ring_out_mode = 0;
    ring_offer_valid = 0;
    ring_issued = 0;
    ring_words_in = 0;
    offer_valid = 0;
    offer_direct = 0;
    direct_pending = 0;
    offer_in_reset = 0;
    credit_pending = 0;
    ring_out_pending = 0;
    window_on = 0;
    late_copies = 0;
    hdr_stall = 0;
    hdr_ready_rise_max = 0;
    ring_ready_rise_max = 0;
    wheel_entries = 0;
    sender_messages = 0;
    sender_active = 0;
    for (int s = 0; s < SLOTS; s++) begin
      sender_busy[s] = 0;
      sender_generation[s] = 0;
      sender_free_at[s] = 0;
      sender_last_delivery[s] = 0;
      ignore_requests[s] = 0;
    end
    repeat_trim_slot = -1;
    repeat_trim_packet = 0;
    repeat_trim_left = 0;
    runner_permille = 0;
    ahead_offered = 0;
    ahead_discarded = 0;
    count_span_pending = 0;
    count_span_reads = 0;
    for (int s = 0; s < SLOTS; s++)
      ahead_lead[s] = 0;
    default_traffic();
    fill_enable = 0;

    run_test();

    $display("run %s seed %0d: %0d cycles, %0d headers, %0d credits (%0d grants, %0d requests, %0d done)",
             test_name, seed, cycle, headers_taken, credits_taken, model.grants, model.requests, model.done_credits);
    $display("run %s: outputs low %0d clk cycles after rst_n fell and %0d ring_clk cycles after ring_rst_n fell, ready %0d clk and %0d ring_clk cycles after release",
             test_name, core_fall_max, ring_fall_max, hdr_ready_rise_max, ring_ready_rise_max);
    $display("run %s: %0d messages opened, %0d completed, %0d asks, %0d ring words, largest retransmit latency %0d (%0d measured without contention, largest %0d)",
             test_name, model.opened, model.completed, model.asked, ring_words_out, model.nack_latency_any,
             model.nack_latency_count, model.nack_latency_max);
    $display("run %s: %0d headers dropped by the grant rule, %0d ahead packets offered and %0d withheld, %0d count reads in traffic, closest message done after a grant %0d cycles",
             test_name, model.grant_drops, ahead_offered, ahead_discarded, count_span_reads, model.done_distance_min);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  end

endmodule
