// =====================================================================
// wdb_tb_hold_model.sv
// Expected RFM requests, history and bank holds
// =====================================================================

package wdb_tb_hold_model_pkg;

  import wdb_pkg::*;
  import wdb_tb_pkg::*;

  // ------------------------------------------------------------------
  // Tracker timing at the scheduler port
  // ------------------------------------------------------------------
  // A notice captured at edge N updates the RFM request, history, bank
  // hold and overflow count at edge N+3; the pick at edge N+4 sees them.
  // A done captured at edge D clears the request at edge D+1, unless a
  // blacklisting of the same bank lands on that edge.
  localparam int NOTICE_TO_STATE = 3;
  localparam int DONE_TO_CLEAR   = 1;

  // History actions
  localparam int ACTION_NONE      = 0;
  localparam int ACTION_MADE      = 1;
  localparam int ACTION_RESTARTED = 2;
  localparam int ACTION_OVERFLOW  = 3;

  typedef struct {
    int     bank;
    int     row;
    longint made;
    longint expires;
  } history_entry_t;

  typedef struct {
    longint effective;
    int     bank;
    int     row;
    int     action;
  } blacklist_event_t;

  typedef struct {
    longint captured;
    int     bank;
    bit     matched;
  } done_event_t;

  typedef struct {
    longint start;
    longint finish;
  } window_t;

  class wdb_tb_hold_model;

    int unsigned      subchannel;
    int               min_interval;

    // RFM requests after the latest edge, and after each recent edge
    logic [BANKS-1:0] pending;
    logic [BANKS-1:0] pending_after[longint];

    window_t          overflow[BANKS][$];
    history_entry_t   history[$];
    blacklist_event_t blacklists[$];
    done_event_t      dones[$];
    longint           bank_changed[BANKS];

    bit               history_full_seen;
    bit               done_unmatched_seen;
    int               actions[4];
    int               action_mismatches;
    longint           trusted_from;
    longint           last_edge;

    function new(int unsigned subchannel);
      this.subchannel   = subchannel;
      this.min_interval = MIN_INTERVAL_RESET;
      clear(0);
    endfunction

    // Core reset of the partition
    function void clear(longint clock_edge);
      pending             = '0;
      pending_after.delete();
      history.delete();
      blacklists.delete();
      dones.delete();
      history_full_seen   = 1'b0;
      done_unmatched_seen = 1'b0;
      action_mismatches   = 0;
      trusted_from        = clock_edge;
      last_edge           = clock_edge;
      for (int action = 0; action < 4; action++) begin
        actions[action] = 0;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        overflow[bank].delete();
        bank_changed[bank] = clock_edge;
      end
    endfunction

    // ----------------------------------------------------------------
    // Inputs captured at the port
    // ----------------------------------------------------------------
    // The expected history action may be given (case file), else it is
    // worked out here.
    function void blacklisting(longint clock_edge, int bank, int row, int action = -1);
      blacklist_event_t entry;
      entry.effective = clock_edge + NOTICE_TO_STATE;
      entry.bank      = bank;
      entry.row       = row;
      entry.action    = action;
      blacklists.push_back(entry);
    endfunction

    function void done(longint clock_edge, int bank);
      done_event_t entry;
      entry.captured = clock_edge;
      entry.bank     = bank;
      entry.matched  = 1'b0;
      dones.push_back(entry);
    endfunction

    // ----------------------------------------------------------------
    // State after an edge
    // ----------------------------------------------------------------
    function bit live(history_entry_t entry, longint clock_edge);
      return entry.made <= clock_edge - 1 && clock_edge <= entry.expires;
    endfunction

    function int history_action(longint clock_edge, int bank, int row);
      int count;
      count = 0;
      foreach (history[index]) begin
        if (live(history[index], clock_edge)) begin
          count++;
          if (history[index].bank == bank && history[index].row == row) begin
            return ACTION_RESTARTED;
          end
        end
      end
      return count < HISTORY_ENTRIES ? ACTION_MADE : ACTION_OVERFLOW;
    endfunction

    function void step(longint clock_edge);
      logic [BANKS-1:0] set_now;
      window_t          window;

      last_edge      = clock_edge;
      set_now        = '0;

      // Blacklisted activations
      for (int index = 0; index < blacklists.size(); index++) begin
        blacklist_event_t entry;
        int               action;
        entry = blacklists[index];
        if (entry.effective != clock_edge) begin
          continue;
        end
        set_now[entry.bank]      = 1'b1;
        pending[entry.bank]      = 1'b1;
        bank_changed[entry.bank] = clock_edge;

        action = history_action(clock_edge, entry.bank, entry.row);
        if (entry.action >= 0 && entry.action != action) begin
          action_mismatches++;
          action = entry.action;
        end
        actions[action]++;
        case (action)
          ACTION_RESTARTED: begin
            foreach (history[slot]) begin
              if (live(history[slot], clock_edge) && history[slot].bank == entry.bank &&
                  history[slot].row == entry.row) begin
                history[slot].expires = clock_edge + min_interval;
              end
            end
          end
          ACTION_MADE: begin
            history_entry_t made;
            made.bank    = entry.bank;
            made.row     = entry.row;
            made.made    = clock_edge;
            made.expires = clock_edge + min_interval;
            history.push_back(made);
          end
          default: begin
            history_full_seen = 1'b1;
            window.start      = clock_edge;
            window.finish     = clock_edge + min_interval;
            overflow[entry.bank].push_back(window);
          end
        endcase
      end
      for (int index = blacklists.size() - 1; index >= 0; index--) begin
        if (blacklists[index].effective <= clock_edge) begin
          blacklists.delete(index);
        end
      end

      // Matched dones clear one edge after capture
      for (int index = dones.size() - 1; index >= 0; index--) begin
        done_event_t entry;
        entry = dones[index];
        if (entry.captured + DONE_TO_CLEAR == clock_edge) begin
          if (entry.matched && !set_now[entry.bank]) begin
            pending[entry.bank]      = 1'b0;
            bank_changed[entry.bank] = clock_edge;
          end
          dones.delete(index);
        end
      end
      foreach (dones[index]) begin
        if (dones[index].captured == clock_edge) begin
          dones[index].matched = pending[dones[index].bank];
          if (!pending[dones[index].bank]) begin
            done_unmatched_seen = 1'b1;
          end
        end
      end

      pending_after[clock_edge] = pending;
      pending_after.delete(clock_edge - 16);

      // Forget what has long ended
      for (int index = history.size() - 1; index >= 0; index--) begin
        if (history[index].expires + 16 < clock_edge) begin
          history.delete(index);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        while (overflow[bank].size() != 0 && overflow[bank][0].finish + 16 < clock_edge) begin
          void'(overflow[bank].pop_front());
        end
      end
    endfunction

    // ----------------------------------------------------------------
    // Queries for the pick at edge pick_edge, which sees the state after
    // edge pick_edge-1. Called after step(pick_edge-1).
    // ----------------------------------------------------------------
    function bit trusted(longint pick_edge);
      return pick_edge > trusted_from;
    endfunction

    function bit overflow_active(int bank, longint clock_edge);
      foreach (overflow[bank][index]) begin
        if (overflow[bank][index].start <= clock_edge && clock_edge < overflow[bank][index].finish) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit bank_held(longint pick_edge, int bank);
      if (!trusted(pick_edge)) begin
        return 1'b0;
      end
      if (!pending_after.exists(pick_edge - 1)) begin
        return pending[bank] || overflow_active(bank, pick_edge - 1);
      end
      return pending_after[pick_edge - 1][bank] || overflow_active(bank, pick_edge - 1);
    endfunction

    function bit row_held(longint pick_edge, int bank, int row);
      if (!trusted(pick_edge)) begin
        return 1'b0;
      end
      foreach (history[index]) begin
        if (history[index].bank == bank && history[index].row == row &&
            history[index].made <= pick_edge - 1 && pick_edge - 1 < history[index].expires) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Edge after which no hold of this model is left
    function longint holds_end();
      longint finish;
      finish = last_edge;
      foreach (history[index]) begin
        if (history[index].expires > finish) begin
          finish = history[index].expires;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        foreach (overflow[bank][index]) begin
          if (overflow[bank][index].finish > finish) begin
            finish = overflow[bank][index].finish;
          end
        end
      end
      foreach (blacklists[index]) begin
        if (blacklists[index].effective + min_interval > finish) begin
          finish = blacklists[index].effective + min_interval;
        end
      end
      return finish;
    endfunction

  endclass

endpackage
