// =====================================================================
// wdb_tb_scoreboard.sv
// Write history, drain pairing, pick order and forwarding checks
// =====================================================================

package wdb_tb_scoreboard_pkg;

  import wdb_pkg::*;
  import wdb_tb_pkg::*;
  import wdb_tb_hold_model_pkg::*;

  typedef struct {
    int unsigned serial;
    longint      cycle;
  } queued_write_t;

  // One queue entry as seen from the ports
  class wdb_tb_entry;
    line_key_t     key;
    int unsigned   age;
    longint        created;
    queued_write_t writes[$];
    bit            returned;
    bit            uncertain;
  endclass

  typedef struct {
    line_key_t key;
    int        age;
    longint    created;
    longint    notice_cycle;
    bit        old;
    bit        backlog;
  } notice_t;

  // Enqueue latency L_E and forward latency L_F of the top
  localparam int ENQUEUE_LATENCY = 2;
  localparam int FORWARD_LATENCY = 7;

  class wdb_tb_scoreboard;

    // L_E and L_F, checked at start-up. A write taken at edge A is in the
    // queue for a pick at A + L_E + 2.
    int                enqueue_latency;
    int                forward_latency;
    real               core_period;

    write_t            writes[$];
    int unsigned       by_line[line_key_t][$];
    int                epoch;

    wdb_tb_entry       queued   [SUBCHANNELS][line_key_t];
    notice_t           in_flight[SUBCHANNELS][$];
    wdb_tb_hold_model  holds    [SUBCHANNELS];

    // From a PHY reset until the first pick after its flush, a write to a
    // line returned by the flush may replace it or supersede it, so the
    // age of such an entry is not judged.
    longint            reset_fall [SUBCHANNELS];
    bit                unsettled  [SUBCHANNELS];

    // Last notice and last complete line of each subchannel, to know when
    // its PHY FIFO is surely empty
    longint            last_notice[SUBCHANNELS];
    realtime           last_line  [SUBCHANNELS];
    int unsigned       idle_checks;

    // Statistics
    int unsigned       lines_drained[SUBCHANNELS];
    int unsigned       notices      [SUBCHANNELS];
    int unsigned       forward_hits;
    int unsigned       forward_misses;
    int unsigned       forward_free;
    int unsigned       forward_hits_after_drain;
    int unsigned       requeued;
    int unsigned       order_checks;

    function new();
      enqueue_latency = ENQUEUE_LATENCY;
      forward_latency = FORWARD_LATENCY;
      core_period     = 1.111;
      epoch           = 0;
      forward_hits    = 0;
      forward_misses  = 0;
      forward_free    = 0;
      forward_hits_after_drain = 0;
      requeued        = 0;
      order_checks    = 0;
      idle_checks     = 0;
      for (int s = 0; s < SUBCHANNELS; s++) begin
        holds[s]         = new(s);
        reset_fall[s]    = -1;
        last_notice[s]   = -1000;
        last_line[s]     = 0.0;
        unsettled[s]     = 1'b0;
        lines_drained[s] = 0;
        notices[s]       = 0;
      end
    endfunction

    // Edge from which a write taken at edge accepted can be picked
    function longint pickable_from(longint accepted);
      return accepted + enqueue_latency + 2;
    endfunction

    // A notice sampled at edge X was loaded at X - 1, one edge after its pick
    function longint pick_of_notice(longint notice_cycle);
      return notice_cycle - 2;
    endfunction

    // ----------------------------------------------------------------
    // Host writes
    // ----------------------------------------------------------------
    function int unsigned next_serial();
      return writes.size();
    endfunction

    function void host_write(host_addr_t addr, line_t data, longint cycle);
      write_t         entry;
      int unsigned    serial;
      int unsigned    s;
      line_key_t      key;
      wdb_tb_entry    slot;
      queued_write_t  queued_write;

      key    = key_of(addr);
      serial = writes.size();
      entry.key          = key;
      entry.data         = data;
      entry.cycle        = cycle;
      entry.accepted_at  = $realtime;
      entry.epoch        = epoch;
      entry.drains       = 0;
      entry.last_done_at = 0.0;
      writes.push_back(entry);
      by_line[key].push_back(serial);

      s = key_subchannel(key);
      queued_write.serial = serial;
      queued_write.cycle  = cycle;
      if (queued[s].exists(key)) begin
        slot = queued[s][key];
        slot.writes.push_back(queued_write);
        if (slot.returned && unsettled[s]) begin
          slot.uncertain = 1'b1;
        end
        while (slot.writes.size() > 1 && slot.writes[0].cycle + 32 < cycle) begin
          void'(slot.writes.pop_front());
        end
      end else begin
        slot = new();
        slot.key     = key;
        slot.age     = serial;
        slot.created = cycle;
        slot.writes.push_back(queued_write);
        queued[s][key] = slot;
      end
    endfunction

    function int queued_count(int unsigned s);
      return queued[s].num();
    endfunction

    // ----------------------------------------------------------------
    // Drain notices, in pick order
    // ----------------------------------------------------------------
    function void drain_notice(int unsigned s, line_key_t key, longint cycle);
      notice_t       record;
      wdb_tb_entry   picked;
      wdb_tb_entry   later;
      longint        pick_edge;

      notices[s]++;
      pick_edge = pick_of_notice(cycle);
      last_notice[s] = cycle;
      unsettled[s] = 1'b0;

      // Lines announced before a core reset and not started are gone
      while (in_flight[s].size() != 0 && in_flight[s][0].old) begin
        void'(in_flight[s].pop_front());
      end

      // Bank and row holds
      if (holds[s].bank_held(pick_edge, key_bank(key))) begin
        fail($sformatf("drain notice at cycle %0d, picked at %0d, for held bank (%s)", cycle, pick_edge,
                       key_text(key)));
      end
      if (holds[s].row_held(pick_edge, key_bank(key), key_row(key))) begin
        fail($sformatf("drain notice at cycle %0d, picked at %0d, for a row inside its interval (%s)", cycle,
                       pick_edge, key_text(key)));
      end

      record.key          = key;
      record.age          = -1;
      record.created      = cycle;
      record.notice_cycle = cycle;
      record.old          = 1'b0;
      record.backlog      = 1'b0;

      if (!queued[s].exists(key)) begin
        fail($sformatf("drain notice at cycle %0d for %s, which has no queued write", cycle, key_text(key)));
      end else begin
        picked = queued[s][key];
        if (pickable_from(picked.created) > pick_edge) begin
          fail($sformatf("drain notice at cycle %0d for write %0d (%s) taken at cycle %0d, before it could be picked",
                         cycle, picked.age, key_text(key), picked.created));
        end
        if (!picked.uncertain) begin
          check_order(s, picked, pick_edge);
        end
        queued[s].delete(key);
        record.age     = picked.age;
        record.created = picked.created;

        // Writes that reach the queue at the pick edge or later form a
        // new entry, the first of them giving its age.
        foreach (picked.writes[index]) begin
          if (pickable_from(picked.writes[index].cycle) > pick_edge) begin
            if (later == null) begin
              later = new();
              later.key     = key;
              later.age     = picked.writes[index].serial;
              later.created = picked.writes[index].cycle;
            end
            later.writes.push_back(picked.writes[index]);
          end
        end
        if (later != null) begin
          queued[s][key] = later;
        end
      end
      in_flight[s].push_back(record);
    endfunction

    // Whether a ready entry stayed queued after a pick, with a credit
    // left for the next one
    function void mark_backlog(int unsigned s, longint pick_edge, bit credit_left);
      bit waiting;
      waiting = 1'b0;
      foreach (queued[s][key]) begin
        if (pickable_from(queued[s][key].created) <= pick_edge && !holds[s].bank_held(pick_edge, key_bank(key)) &&
            !holds[s].row_held(pick_edge, key_bank(key), key_row(key))) begin
          waiting = 1'b1;
          break;
        end
      end
      in_flight[s][in_flight[s].size() - 1].backlog = credit_left && waiting;
    endfunction

    // The picked entry must be the oldest ready one
    function void check_order(int unsigned s, wdb_tb_entry picked, longint pick_edge);
      if (!holds[s].trusted(pick_edge)) begin
        return;
      end
      order_checks++;
      foreach (queued[s][other]) begin
        wdb_tb_entry entry;
        entry = queued[s][other];
        if (other == picked.key || entry.age >= picked.age || entry.uncertain) begin
          continue;
        end
        if (pickable_from(entry.created) > pick_edge) begin
          continue;
        end
        if (holds[s].bank_held(pick_edge, key_bank(other)) ||
            holds[s].row_held(pick_edge, key_bank(other), key_row(other))) begin
          continue;
        end
        fail($sformatf("pick at cycle %0d took write %0d (%s) while older ready write %0d (%s) waited",
                       pick_edge, picked.age, key_text(picked.key), entry.age, key_text(other)));
        return;
      end
    endfunction

    // ----------------------------------------------------------------
    // Lines at the ECC and DFI stage
    // ----------------------------------------------------------------
    function void drain_line(int unsigned s, line_t data);
      notice_t      record;
      int unsigned  serial;
      int           position;
      write_t       entry;
      longint       pick_edge;

      if (in_flight[s].size() == 0) begin
        fail($sformatf("subchannel %0d drained a line with no drain notice", s));
        return;
      end
      record    = in_flight[s].pop_front();
      serial    = line_sequence(data);
      pick_edge = pick_of_notice(record.notice_cycle);
      lines_drained[s]++;

      if (serial >= writes.size()) begin
        fail($sformatf("subchannel %0d drained unknown data for %s", s, key_text(record.key)));
        return;
      end
      entry = writes[serial];
      if (entry.key != record.key) begin
        fail($sformatf("subchannel %0d: notice for %s paired with data of write %0d to %s",
                       s, key_text(record.key), serial, key_text(entry.key)));
        return;
      end
      if (entry.data != data) begin
        fail($sformatf("subchannel %0d: drained data of write %0d (%s) is corrupt",
                       s, serial, key_text(entry.key)));
        return;
      end
      if (entry.drains != 0) begin
        fail($sformatf("subchannel %0d drained write %0d (%s) a second time", s, serial,
                       key_text(record.key)));
      end
      if (!record.old && pickable_from(entry.cycle) > pick_edge) begin
        fail($sformatf("subchannel %0d drained write %0d (%s), taken at cycle %0d, for a pick at cycle %0d",
                       s, serial, key_text(record.key), entry.cycle, pick_edge));
      end

      // The newest write that reached the queue before the pick
      position = -1;
      foreach (by_line[record.key][index]) begin
        if (by_line[record.key][index] == serial) begin
          position = index;
        end
      end
      for (int index = position + 1; index < by_line[record.key].size(); index++) begin
        write_t newer;
        newer = writes[by_line[record.key][index]];
        if (newer.drains != 0) begin
          fail($sformatf("subchannel %0d drained write %0d (%s) after the newer write %0d",
                         s, serial, key_text(record.key), by_line[record.key][index]));
          break;
        end
        if (pickable_from(newer.cycle) <= pick_edge && newer.epoch == entry.epoch) begin
          fail($sformatf("subchannel %0d drained write %0d (%s) for a pick at cycle %0d, although write %0d taken at cycle %0d replaced it",
                         s, serial, key_text(record.key), pick_edge, by_line[record.key][index], newer.cycle));
          break;
        end
      end

      writes[serial].drains++;
      writes[serial].last_done_at = $realtime;
      last_line[s] = $realtime;
    endfunction

    // With the FIFO empty, credits in hand and the PHY side settled, an
    // entry that is ready at a pick edge must be picked there. Returns the
    // oldest such entry, or null when the pick is not certain.
    function wdb_tb_entry certain_pick(int unsigned s, longint pick_edge, int credits, bit phy_settled);
      wdb_tb_entry oldest;
      if (credits == 0 || !phy_settled || unsettled[s] || in_flight[s].size() != 0 ||
          pick_edge - last_notice[s] < 40 || $realtime - last_line[s] < 30.0 ||
          !holds[s].trusted(pick_edge)) begin
        return null;
      end
      foreach (queued[s][key]) begin
        wdb_tb_entry entry;
        entry = queued[s][key];
        if (entry.uncertain || entry.returned || pickable_from(entry.created) > pick_edge) begin
          continue;
        end
        if (holds[s].bank_held(pick_edge, key_bank(key)) ||
            holds[s].row_held(pick_edge, key_bank(key), key_row(key))) begin
          continue;
        end
        if (oldest == null || entry.age < oldest.age) begin
          oldest = entry;
        end
      end
      if (oldest != null) begin
        idle_checks++;
      end
      return oldest;
    endfunction

    // ----------------------------------------------------------------
    // Flush after a PHY reset: unsent lines return to the queue with
    // their age, unless a newer write has taken a slot for the line.
    // ----------------------------------------------------------------
    function void phy_reset_falls(int unsigned s, longint clock_edge);
      reset_fall[s] = clock_edge;
      unsettled[s]  = 1'b1;
    endfunction

    function void drain_flush(int unsigned s, longint cycle);
      foreach (in_flight[s][index]) begin
        notice_t      record;
        wdb_tb_entry  entry;
        record = in_flight[s][index];
        if (record.old || record.age < 0) begin
          continue;
        end
        if (queued[s].exists(record.key)) begin
          entry = queued[s][record.key];
          if (reset_fall[s] < 0 || pickable_from(entry.writes[0].cycle) - 1 >= reset_fall[s]) begin
            entry.uncertain = 1'b1;
          end
          continue;
        end
        entry = new();
        entry.key      = record.key;
        entry.age      = record.age;
        entry.created  = record.created;
        entry.returned = 1'b1;
        queued[s][record.key] = entry;
        requeued++;
      end
      in_flight[s].delete();
    endfunction

    // ----------------------------------------------------------------
    // Core reset: every write in the block is lost
    // ----------------------------------------------------------------
    function void core_reset(longint clock_edge);
      epoch++;
      for (int s = 0; s < SUBCHANNELS; s++) begin
        queued[s].delete();
        foreach (in_flight[s][index]) begin
          in_flight[s][index].old = 1'b1;
        end
        holds[s].clear(clock_edge);
      end
    endfunction

    // ----------------------------------------------------------------
    // Forward responses
    // ----------------------------------------------------------------
    function int newest_before(line_key_t key, longint cycle);
      int newest;
      newest = -1;
      if (by_line.exists(key)) begin
        foreach (by_line[key][index]) begin
          if (writes[by_line[key][index]].cycle < cycle) begin
            newest = by_line[key][index];
          end
        end
      end
      if (newest >= 0 && writes[newest].epoch != epoch) begin
        newest = -1;
      end
      return newest;
    endfunction

    // A line leaving drain_ within L_F core cycles of the request may
    // go either way; outside that window the outcome is fixed.
    function void forward_response(line_key_t key, longint request_cycle, realtime request_at,
                                   bit hit, line_t data);
      int      newest;
      bit      must_hit;
      bit      must_miss;
      realtime window;
      write_t  entry;

      window = forward_latency * core_period;
      newest = newest_before(key, request_cycle);
      if (newest < 0) begin
        must_hit  = 1'b0;
        must_miss = 1'b1;
      end else begin
        entry     = writes[newest];
        must_hit  = entry.drains == 0 || entry.last_done_at > request_at + window + 0.05;
        must_miss = entry.drains != 0 && entry.last_done_at < request_at - window - 0.05;
      end
      if (!must_hit && !must_miss) begin
        forward_free++;
      end

      if (hit) begin
        forward_hits++;
        if (must_miss) begin
          fail($sformatf("forward request at cycle %0d for %s hit, but %s", request_cycle,
                         key_text(key), newest < 0 ? "no write was taken before it" :
                         "its newest write had left on drain_"));
        end else if (data != entry.data) begin
          fail($sformatf("forward request at cycle %0d for %s returned write %0d, expected write %0d",
                         request_cycle, key_text(key), line_sequence(data), newest));
        end else if (entry.drains != 0) begin
          forward_hits_after_drain++;
        end
      end else begin
        forward_misses++;
        if (must_hit) begin
          fail($sformatf("forward request at cycle %0d for %s missed write %0d (taken at cycle %0d)",
                         request_cycle, key_text(key), newest, entry.cycle));
        end
        if (data != '0) begin
          fail($sformatf("forward miss at cycle %0d for %s with non-zero data", request_cycle,
                         key_text(key)));
        end
      end
    endfunction

    // ----------------------------------------------------------------
    // End of test
    // ----------------------------------------------------------------
    function int undrained();
      int count;
      count = 0;
      foreach (by_line[key]) begin
        int unsigned newest;
        newest = by_line[key][by_line[key].size() - 1];
        if (writes[newest].epoch == epoch && writes[newest].drains == 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function void final_check();
      int reported;
      reported = 0;
      foreach (by_line[key]) begin
        int unsigned newest;
        newest = by_line[key][by_line[key].size() - 1];
        if (writes[newest].epoch == epoch && writes[newest].drains == 0 && reported < 4) begin
          fail($sformatf("write %0d to %s (cycle %0d) was never drained", newest, key_text(key),
                         writes[newest].cycle));
          reported++;
        end
      end
      for (int s = 0; s < SUBCHANNELS; s++) begin
        foreach (in_flight[s][index]) begin
          if (!in_flight[s][index].old) begin
            fail($sformatf("subchannel %0d: drain notice at cycle %0d for %s has no line", s,
                           in_flight[s][index].notice_cycle, key_text(in_flight[s][index].key)));
            break;
          end
        end
      end
    endfunction

  endclass

endpackage
