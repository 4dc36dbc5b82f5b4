package clownfish_gs_model_pkg;

  localparam int SLOTS = 512;
  localparam int RANK_DEPTH = 16;
  localparam int WINDOW = 128;
  localparam int MAX_PACKETS = 8191;
  localparam int SETTLE_CYCLES = 135;
  localparam int PICK_DEPTH = 4;
  localparam int RETURN_LATENCY = 8;
  localparam int FREEZE_CYCLES = 8;

  typedef struct {
    int     slot;
    int     generation;
    int     packet;
    longint cycle;
    bit     droppable;
  } ask_t;

  typedef struct {
    int     slot;
    int     generation;
    int     count;
    longint cycle;
  } done_t;

  typedef enum int {
    HEADER_DROPPED_KIND,
    HEADER_DROPPED_LENGTH,
    HEADER_DROPPED_STALE,
    HEADER_DUPLICATE,
    HEADER_ASKED,
    HEADER_FIRST,
    HEADER_DONE
  } header_outcome_t;

  class clownfish_gs_model;

    int errors;

    // slot state
    bit         active[SLOTS];
    int         generation[SLOTS];
    int         count[SLOTS];
    int         remaining[SLOTS];
    int         base[SLOTS];
    int         granted[SLOTS];
    int         first_granted[SLOTS];
    longint     last_grant_at[SLOTS];
    int         message_grants[SLOTS];
    bit [8191:0] arrived[SLOTS];

    // registers
    int grant_limit;
    int outstanding;
    longint limit_zero_at;
    longint return_cycles[$];
    bit     count_settled;
    int     returns;
    int     count_low;
    int     count_high;
    int headers_in;
    int credits_out;
    int headers_dropped;
    int coalesce_hold[4];
    int dropped_length[4];
    int dropped_stale[4];
    int duplicates[4];
    int trimmed[4];
    int nack_ranges[4];
    bit ranges_dropped[4];

    // credits still owed by the block
    ask_t  asks[4][$];
    done_t dones[4][$];

    // timing of port events
    longint last_header[4];
    longint last_spent[4];
    longint last_request[4];
    longint last_done[4];
    longint last_grant;
    longint hold_changed[4];
    longint limit_changed;
    int     previous_limit;
    longint crd_ready_low;
    longint starve;

    // order check
    bit order_strict;
    int order_streak[4];
    int order_streak_max;
    int order_bound;

    // figures
    int     nack_latency_max;
    int     nack_latency_count;
    int     nack_latency_any;
    int     grants;
    int     requests;
    int     done_credits;
    int     opened;
    int     completed;
    int     first_arrivals;
    int     asked;
    int     dropped_asks;
    int     grant_drops;
    int     free_window;
    int     done_distance_min;

    function new();
      errors = 0;
      order_bound = 20;
      order_strict = 0;
      order_streak_max = 0;
      nack_latency_max = 0;
      nack_latency_count = 0;
      nack_latency_any = 0;
      grants = 0;
      requests = 0;
      done_credits = 0;
      opened = 0;
      completed = 0;
      first_arrivals = 0;
      asked = 0;
      dropped_asks = 0;
      grant_drops = 0;
      free_window = 0;
      done_distance_min = 1 << 30;
      returns = 0;
      reset(0);
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (errors <= 25)
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endfunction

    // core reset
    function void reset(longint cycle);
      for (int s = 0; s < SLOTS; s++) begin
        active[s] = 0;
        generation[s] = 0;
        count[s] = 0;
        remaining[s] = 0;
        base[s] = 0;
        granted[s] = 0;
        first_granted[s] = 0;
        message_grants[s] = 0;
      end
      grant_limit = 122;
      previous_limit = 122;
      outstanding = 0;
      limit_zero_at = -1;
      return_cycles.delete();
      count_settled = 1;
      headers_in = 0;
      credits_out = 0;
      headers_dropped = 0;
      for (int i = 0; i < 4; i++) begin
        coalesce_hold[i] = 0;
        dropped_length[i] = 0;
        dropped_stale[i] = 0;
        duplicates[i] = 0;
        trimmed[i] = 0;
        nack_ranges[i] = 0;
        ranges_dropped[i] = 0;
        asks[i].delete();
        dones[i].delete();
        last_header[i] = cycle;
        last_spent[i] = cycle;
        last_request[i] = cycle;
        last_done[i] = cycle;
        hold_changed[i] = cycle;
        order_streak[i] = 0;
      end
      last_grant = cycle;
      limit_changed = cycle;
      crd_ready_low = cycle;
      starve = 0;
    endfunction

    function int saturate(int value);
      return (value > 65535) ? 65535 : value;
    endfunction

    function int cap(int slot);
      int window_end;
      window_end = base[slot] + WINDOW;
      return (count[slot] < window_end) ? count[slot] : window_end;
    endfunction

    function bit grantable(int slot);
      return active[slot] && (granted[slot] < cap(slot));
    endfunction

    function int active_in_slice(int slice);
      int total;
      total = 0;
      for (int s = slice; s < SLOTS; s += 4)
        if (active[s])
          total++;
      return total;
    endfunction

    function int grantable_in_slice(int slice);
      int total;
      total = 0;
      for (int s = slice; s < SLOTS; s += 4)
        if (active[s] && granted[s] < count[s])
          total++;
      return total;
    endfunction

    function bit any_grantable();
      for (int s = 0; s < SLOTS; s++)
        if (grantable(s))
          return 1;
      return 0;
    endfunction

    function int pending_asks();
      int total;
      total = 0;
      for (int i = 0; i < 4; i++)
        foreach (asks[i][k])
          if (!asks[i][k].droppable)
            total++;
      return total;
    endfunction

    function int pending_dones();
      return dones[0].size() + dones[1].size() + dones[2].size() + dones[3].size();
    endfunction

    function int active_total();
      int total;
      total = 0;
      for (int s = 0; s < SLOTS; s++)
        if (active[s])
          total++;
      return total;
    endfunction

    // header processing, in order of acceptance
    function header_outcome_t header(bit [127:0] data, longint cycle);
      int kind;
      int opening;
      int slot;
      int packet;
      int payload;
      int length;
      int unscheduled;
      int message_generation;
      int slice;
      int packets;
      int age;
      int window_base;
      ask_t entry;
      done_t finished;

      kind = data[1:0];
      slot = data[12:4];
      packet = data[25:13];
      payload = data[37:26];
      length = data[61:38];
      unscheduled = data[69:62];
      message_generation = data[73:70];
      slice = slot & 3;
      headers_in++;

      if (kind >= 2) begin
        headers_dropped = saturate(headers_dropped + 1);
        return HEADER_DROPPED_KIND;
      end

      last_header[slice] = cycle;
      packets = (length + 2047) / 2048;

      // checks in order: length, generation, packet number
      if (length == 0 || packets > MAX_PACKETS) begin
        dropped_length[slice] = saturate(dropped_length[slice] + 1);
        return HEADER_DROPPED_LENGTH;
      end
      if (!active[slot]) begin
        age = (message_generation - generation[slot]) & 15;
        if (age < 1 || age > 7) begin
          dropped_stale[slice] = saturate(dropped_stale[slice] + 1);
          return HEADER_DROPPED_STALE;
        end
        if (packet >= packets) begin
          dropped_length[slice] = saturate(dropped_length[slice] + 1);
          return HEADER_DROPPED_LENGTH;
        end

        // only a packet below the first granted offset opens a message
        opening = (unscheduled >= 128) ? 128 : unscheduled;
        if (opening > packets)
          opening = packets;
        if (packet >= opening) begin
          dropped_stale[slice] = saturate(dropped_stale[slice] + 1);
          grant_drops++;
          return HEADER_DROPPED_STALE;
        end
        active[slot] = 1;
        generation[slot] = message_generation;
        count[slot] = packets;
        remaining[slot] = length;
        base[slot] = 0;
        granted[slot] = opening;
        first_granted[slot] = granted[slot];
        message_grants[slot] = 0;
        arrived[slot] = '0;
        opened++;
      end else begin
        if (message_generation != generation[slot]) begin
          dropped_stale[slice] = saturate(dropped_stale[slice] + 1);
          return HEADER_DROPPED_STALE;
        end
        if (packet >= count[slot]) begin
          dropped_length[slice] = saturate(dropped_length[slice] + 1);
          return HEADER_DROPPED_LENGTH;
        end
      end

      window_base = base[slot];
      if (packet < window_base || arrived[slot][packet]) begin
        duplicates[slice] = saturate(duplicates[slice] + 1);
        return HEADER_DUPLICATE;
      end
      if (kind == 1 || packet >= window_base + WINDOW) begin
        trimmed[slice] = saturate(trimmed[slice] + 1);
        entry.slot = slot;
        entry.generation = message_generation;
        entry.packet = packet;
        entry.cycle = cycle;
        entry.droppable = 0;
        asks[slice].push_back(entry);
        asked++;
        return HEADER_ASKED;
      end

      // A packet whose grant has not left the port is dropped, unless its grant was picked by cycle n + 2 (header in n).
      // The model does not time picks, which run up to PICK_DEPTH credits ahead of the port, so the runs keep out of that window.
      if (packet >= granted[slot]) begin
        if (!picks_stopped(cycle) && packet - granted[slot] < PICK_DEPTH) begin
          free_window++;
          fail(cycle, $sformatf("slot %0d packet %0d arrived %0d grants ahead of the port while its grant may be picked (outcome depends on the cycle of the pick, which the model does not time; run must avoid it)",
                                slot, packet, packet - granted[slot]));
        end
        dropped_stale[slice] = saturate(dropped_stale[slice] + 1);
        grant_drops++;
        return HEADER_DROPPED_STALE;
      end

      // first arrival
      arrived[slot][packet] = 1;
      first_arrivals++;
      remaining[slot] = (payload > remaining[slot]) ? 0 : remaining[slot] - payload;
      if (packet >= first_granted[slot]) begin
        return_cycles.push_back(cycle);
        returns++;
        if (outstanding > 0)
          outstanding--;
      end
      while (base[slot] < count[slot] && arrived[slot][base[slot]])
        base[slot]++;
      if (base[slot] < count[slot])
        return HEADER_FIRST;

      // message done
      active[slot] = 0;
      completed++;
      finished.slot = slot;
      finished.generation = generation[slot];
      finished.count = count[slot];
      finished.cycle = cycle;
      dones[slice].push_back(finished);
      foreach (asks[slice][k])
        if (asks[slice][k].slot == slot && asks[slice][k].generation == generation[slot])
          asks[slice][k].droppable = 1;
      return HEADER_DONE;
    endfunction

    // one credit transfer at the port
    function void credit(bit [63:0] data, longint cycle);
      int kind;
      int slot;
      int packet;
      int range;
      int message_generation;
      int slice;

      kind = data[1:0];
      slot = data[10:2];
      packet = data[23:11];
      range = data[28:24];
      message_generation = data[32:29];
      slice = slot & 3;
      credits_out++;

      if (data[63:33] != 0)
        fail(cycle, $sformatf("credit %h has reserved bits set", data));
      case (kind)
        0: grant(slot, packet, range, message_generation, cycle);
        1: request(slot, packet, range, message_generation, cycle);
        2: done(slot, packet, range, message_generation, cycle);
        default: fail(cycle, $sformatf("credit %h has type 3", data));
      endcase
    endfunction

    function void grant(int slot, int packet, int range, int message_generation, longint cycle);
      int slice;
      int limit;
      slice = slot & 3;
      grants++;
      if (range != 1)
        fail(cycle, $sformatf("pull grant slot %0d has count %0d", slot, range));
      limit = grant_limit;
      if (cycle - limit_changed < 400 && previous_limit > limit)
        limit = previous_limit;
      if (outstanding >= limit)
        fail(cycle, $sformatf("pull grant slot %0d packet %0d with %0d outstanding, limit %0d", slot, packet, outstanding, limit));
      outstanding++;
      last_grant = cycle;
      starve = 0;
      priority_check(cycle, 0);

      if (!active[slot] || generation[slot] != message_generation) begin
        fail(cycle, $sformatf("pull grant slot %0d generation %0d packet %0d for a message that is not active (active %0d, generation %0d)",
                              slot, message_generation, packet, active[slot], generation[slot]));
        return;
      end
      if (packet != granted[slot])
        fail(cycle, $sformatf("pull grant slot %0d packet %0d, expected packet %0d", slot, packet, granted[slot]));
      if (packet >= cap(slot))
        fail(cycle, $sformatf("pull grant slot %0d packet %0d at or beyond its cap %0d (count %0d, base %0d)",
                              slot, packet, cap(slot), count[slot], base[slot]));
      order_check(slot, cycle);
      last_grant_at[slot] = cycle;
      message_grants[slot]++;
      granted[slot] = packet + 1;
      if (granted[slot] == count[slot])
        last_spent[slice] = cycle;
    endfunction

    function void request(int slot, int packet, int range, int message_generation, longint cycle);
      int slice;
      int latency;
      bit matched;
      slice = slot & 3;
      requests++;
      nack_ranges[slice] = saturate(nack_ranges[slice] + 1);
      last_request[slice] = cycle;
      if (range < 1 || range > 16) begin
        fail(cycle, $sformatf("retransmit request slot %0d packet %0d with count %0d", slot, packet, range));
        return;
      end
      while (asks[slice].size() > 0 && asks[slice][0].droppable &&
             !(asks[slice][0].slot == slot && asks[slice][0].generation == message_generation && asks[slice][0].packet == packet)) begin
        void'(asks[slice].pop_front());
        dropped_asks++;
      end
      matched = asks[slice].size() >= range;
      for (int i = 0; i < range && matched; i++)
        if (asks[slice][i].slot != slot || asks[slice][i].generation != message_generation || asks[slice][i].packet != packet + i)
          matched = 0;
      if (!matched) begin
        if (asks[slice].size() > 0)
          fail(cycle, $sformatf("retransmit request slot %0d generation %0d packets %0d+%0d, next asked packet is slot %0d generation %0d packet %0d",
                                slot, message_generation, packet, range, asks[slice][0].slot, asks[slice][0].generation, asks[slice][0].packet));
        else
          fail(cycle, $sformatf("retransmit request slot %0d generation %0d packets %0d+%0d, nothing was asked for", slot, message_generation, packet, range));
        for (int i = 0; i < range; i++)
          foreach (asks[slice][k])
            if (asks[slice][k].slot == slot && asks[slice][k].packet == packet + i) begin
              asks[slice].delete(k);
              break;
            end
        return;
      end

      latency = int'(cycle - asks[slice][range - 1].cycle);
      if (latency > nack_latency_any)
        nack_latency_any = latency;
      if (coalesce_hold[slice] == 0 && asks[slice][range - 1].cycle > hold_changed[slice] + 64 &&
          crd_ready_low < asks[slice][range - 1].cycle && !other_request_since(slice, asks[slice][range - 1].cycle)) begin
        nack_latency_count++;
        if (latency > nack_latency_max)
          nack_latency_max = latency;
        if (latency > 12)
          fail(cycle, $sformatf("retransmit request slot %0d packets %0d+%0d took %0d cycles from cycle %0d (hold 0 since cycle %0d)",
                                slot, packet, range, latency, asks[slice][range - 1].cycle, hold_changed[slice]));
      end
      for (int i = 0; i < range; i++)
        void'(asks[slice].pop_front());
    endfunction

    function bit other_request_since(int slice, longint since);
      for (int i = 0; i < 4; i++)
        if (i != slice && last_request[i] >= since)
          return 1;
      return 0;
    endfunction

    function void done(int slot, int packet, int range, int message_generation, longint cycle);
      int slice;
      slice = slot & 3;
      done_credits++;
      last_done[slice] = cycle;
      priority_check(cycle, 2);
      if (range != 0)
        fail(cycle, $sformatf("message done slot %0d has count %0d", slot, range));
      if (dones[slice].size() == 0) begin
        fail(cycle, $sformatf("message done slot %0d generation %0d count %0d, no message of the slice has completed",
                              slot, message_generation, packet));
        return;
      end
      if (message_grants[slot] > 0 && cycle - last_grant_at[slot] < done_distance_min)
        done_distance_min = int'(cycle - last_grant_at[slot]);
      if (dones[slice][0].slot != slot || dones[slice][0].generation != message_generation || dones[slice][0].count != packet)
        fail(cycle, $sformatf("message done slot %0d generation %0d count %0d, expected slot %0d generation %0d count %0d",
                              slot, message_generation, packet, dones[slice][0].slot, dones[slice][0].generation, dones[slice][0].count));
      void'(dones[slice].pop_front());
    endfunction

    // retransmit requests first, then message done, then grants
    function void priority_check(longint cycle, int kind);
      if (cycle - crd_ready_low < 24)
        return;
      for (int i = 0; i < 4; i++) begin
        if (coalesce_hold[i] != 0 || cycle - hold_changed[i] < 100)
          continue;
        foreach (asks[i][k])
          if (!asks[i][k].droppable) begin
            if (asks[i][k].cycle <= cycle - 24 && last_request[i] <= cycle - 24)
              fail(cycle, $sformatf("credit type %0d sent while slice %0d has waited since cycle %0d to ask for slot %0d packet %0d",
                                    kind, i, asks[i][k].cycle, asks[i][k].slot, asks[i][k].packet));
            break;
          end
        if (kind == 0 && dones[i].size() > 0 && dones[i][0].cycle <= cycle - 24 && last_done[i] <= cycle - 24)
          fail(cycle, $sformatf("pull grant sent while slice %0d has waited since cycle %0d to send message done for slot %0d",
                                i, dones[i][0].cycle, dones[i][0].slot));
      end
    endfunction

    // grants of one slice follow its smallest message once the list is exact
    function void order_check(int slot, longint cycle);
      int slice;
      int best;
      bit exact;
      slice = slot & 3;
      exact = order_strict || (cycle - last_header[slice] > SETTLE_CYCLES + 24 && cycle - last_spent[slice] > SETTLE_CYCLES + 24);
      if (!exact) begin
        order_streak[slice] = 0;
        return;
      end
      best = remaining[slot];
      for (int s = slice; s < SLOTS; s += 4)
        if (grantable(s) && remaining[s] < best)
          best = remaining[s];
      if (remaining[slot] > best)
        order_streak[slice]++;
      else
        order_streak[slice] = 0;
      if (order_streak[slice] > order_streak_max)
        order_streak_max = order_streak[slice];
      if (order_streak[slice] == order_bound + 1)
        fail(cycle, $sformatf("slice %0d sent %0d grants in a row while a message with fewer remaining bytes (%0d < %0d) could be granted",
                              slice, order_streak[slice], best, remaining[slot]));
    endfunction

    // once a cycle
    function void tick(longint cycle, bit crd_ready);
      if (!crd_ready)
        crd_ready_low = cycle;
      if (!crd_ready || outstanding >= grant_limit || (cycle & 7) != 0)
        return;
      if (!any_grantable()) begin
        starve = 0;
        return;
      end
      starve += 8;
      if (starve >= 800) begin
        fail(cycle, $sformatf("no pull grant for %0d cycles while a message can be granted and %0d of %0d grants are outstanding",
                              starve, outstanding, grant_limit));
        starve = 0;
      end
    endfunction

    // when traffic has drained
    function void final_check(longint cycle);
      foreach (asks[i]) begin
        foreach (asks[i][k])
          if (!asks[i][k].droppable)
            fail(cycle, $sformatf("slot %0d packet %0d asked for at cycle %0d was never requested",
                                  asks[i][k].slot, asks[i][k].packet, asks[i][k].cycle));
        asks[i].delete();
        foreach (dones[i][k])
          fail(cycle, $sformatf("slot %0d completed at cycle %0d and got no message done", dones[i][k].slot, dones[i][k].cycle));
        dones[i].delete();
      end
    endfunction

    // no grant can be picked: GRANT_LIMIT 0 for long enough that the credit registers have drained
    function bit picks_stopped(longint cycle);
      return grant_limit == 0 && limit_zero_at >= 0 && cycle - limit_zero_at >= FREEZE_CYCLES && crd_ready_low < limit_zero_at;
    endfunction

    // a return reaches the count RETURN_LATENCY cycles after its header's acceptance
    function int returns_in_flight(longint cycle);
      while (return_cycles.size() > 0 && return_cycles[0] <= cycle - RETURN_LATENCY)
        void'(return_cycles.pop_front());
      return return_cycles.size();
    endfunction

    // The block's count lies between the grants sent and not taken, and that plus the picks not yet sent and the
    // returns not yet counted. The bounds are kept over a ring access, for a read of the count in traffic.
    function void count_track(longint cycle);
      int low;
      int high;
      low = outstanding;
      high = outstanding + PICK_DEPTH + returns_in_flight(cycle);
      if (low < count_low)
        count_low = low;
      if (high > count_high)
        count_high = high;
    endfunction

    function void set_limit(int value, longint cycle);
      previous_limit = grant_limit;
      grant_limit = value;
      limit_zero_at = -1;
      limit_changed = cycle;
    endfunction

    function void set_hold(int slice, int value, longint cycle);
      coalesce_hold[slice] = value;
      hold_changed[slice] = cycle;
    endfunction

    // expected register value; returns 0 for an unmapped address
    function bit register(int node, int address, output bit [31:0] value, output bit writable);
      int slice;
      value = 0;
      writable = 0;
      if (node == 0) begin
        case (address)
          0: value = 32'h0C1F0005;
          1: begin value = grant_limit; writable = 1; end
          2: begin value = outstanding; writable = 1; end
          3: value = headers_in;
          4: value = credits_out;
          5: value = headers_dropped;
          default: return 0;
        endcase
        return 1;
      end
      slice = node - 1;
      case (address)
        0: begin value = coalesce_hold[slice]; writable = 1; end
        1: value = active_in_slice(slice);
        2: value = (grantable_in_slice(slice) > RANK_DEPTH) ? RANK_DEPTH : grantable_in_slice(slice);
        3: value = dropped_length[slice];
        4: value = dropped_stale[slice];
        5: value = duplicates[slice];
        6: value = trimmed[slice];
        7: value = nack_ranges[slice];
        default: return 0;
      endcase
      return 1;
    endfunction

  endclass

endpackage
