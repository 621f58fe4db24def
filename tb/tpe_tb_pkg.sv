// ----------------------------------------------------------------------------
// tpe_tb_pkg.sv
// Scoreboard and traffic of the testbench
// ----------------------------------------------------------------------------

package tpe_tb_pkg;

  import tpe_model_pkg::*;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint      now_cycle;
  int unsigned error_count;
  int unsigned error_print_limit = 40;
  longint      trace_from = -1;
  longint      trace_to   = -1;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("BENCH ERROR cycle %0d: %s", now_cycle, message);
    else if (error_count == error_print_limit + 1)
      $display("BENCH ERROR further errors not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", now_cycle, message);
  endfunction

  // ==========================================================================
  // Accesses
  // ==========================================================================

  class access_item;
    int        id;
    longint    cycle;
    int        lane;
    bit [33:0] page;
    bit [5:0]  region;
    bit        write;
    int        tracker_bank;
    int        row;
    bit [21:0] tracker_tag;
    bit        sampled;
    int        shift;
    int        shadow_bank;
    int        shadow_set;
    bit [24:0] shadow_tag;
    bit        bounded;
    bit        exact;
    bit        may_fold;
    longint    fold_cycle;

    function new(int id, longint cycle, int lane, bit [45:0] addr, bit [5:0] region,
                 bit write, int shift, bit bounded);
      bit [11:0] tracker;
      bit [8:0]  shadow;
      this.id           = id;
      this.cycle        = cycle;
      this.lane         = lane;
      this.page         = addr[45:12];
      this.region       = region;
      this.write        = write;
      tracker           = tracker_hash(page);
      shadow            = shadow_hash(page);
      this.tracker_bank = tracker[0];
      this.row          = tracker[11:1];
      this.tracker_tag  = page[33:12];
      this.shift        = shift;
      this.sampled      = is_sampled(page, shift);
      this.shadow_bank  = shadow[0];
      this.shadow_set   = shadow[8:1];
      this.shadow_tag   = page[33:9];
      this.bounded      = bounded;
      this.exact        = 1'b0;
      this.may_fold     = 1'b0;
      this.fold_cycle   = 0;
    endfunction
  endclass

  class hist_expect;
    access_item access;
    int         macro;
    int         row;
    int         bucket;
    longint     lru_cycle;
  endclass

  // ==========================================================================
  // Page choice
  // ==========================================================================

  // a random page with the given banks, row and sampling; -1 leaves a field free
  function automatic bit [33:0] make_page(int tracker_bank, int row, int shadow_bank,
                                          int sampled, int shift, int shadow_set = -1);
    bit [33:0] page;
    bit [11:0] tracker;
    bit [8:0]  shadow;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      page = {$urandom(), $urandom()};
      if (row >= 0 && tracker_bank >= 0) begin
        tracker    = 12'({row[10:0], tracker_bank[0]});
        page[11:0] = tracker ^ page[23:12] ^ {2'b00, page[33:24]};
      end
      tracker = tracker_hash(page);
      shadow  = shadow_hash(page);
      if (tracker_bank >= 0 && tracker[0] != tracker_bank[0])
        continue;
      if (row >= 0 && tracker[11:1] != row[10:0])
        continue;
      if (shadow_bank >= 0 && shadow[0] != shadow_bank[0])
        continue;
      if (shadow_set >= 0 && shadow[8:1] != shadow_set[7:0])
        continue;
      if (sampled >= 0 && is_sampled(page, shift) != sampled[0])
        continue;
      return page;
    end
    fail("no page found for the requested hash fields");
    return page;
  endfunction

  // ==========================================================================
  // Macro instances
  // ==========================================================================

  typedef enum int {
    MACRO_TRACKER_TAG,
    MACRO_TRACKER_META,
    MACRO_SHADOW_TAG,
    MACRO_SHADOW_LRU,
    MACRO_HIST,
    MACRO_BUDGET,
    MACRO_COUNT,
    MACRO_UNKNOWN
  } macro_kind_t;

  typedef struct {
    macro_kind_t kind;
    int          bank;
    int          index;
  } macro_id_t;

  function automatic int find_text(string text, string pattern);
    int limit;
    limit = text.len() - pattern.len();
    for (int position = 0; position <= limit; position++)
      if (text.substr(position, position + pattern.len() - 1) == pattern)
        return position;
    return -1;
  endfunction

  // first decimal digit after a pattern, for generate indices
  function automatic int index_after(string text, string pattern);
    int position;
    position = find_text(text, pattern);
    if (position < 0)
      return -1;
    for (int scan = position + pattern.len(); scan < text.len(); scan++)
      if (text[scan] >= "0" && text[scan] <= "9")
        return text[scan] - "0";
    return -1;
  endfunction

  // Netlists may flatten the path with other separators, so only the names of
  // the instances along it are matched.
  function automatic macro_id_t classify(string path);
    macro_id_t id;
    id.kind  = MACRO_UNKNOWN;
    id.bank  = -1;
    id.index = -1;
    if (find_text(path, "u_trk0") >= 0)
      id.bank = 0;
    else if (find_text(path, "u_trk1") >= 0)
      id.bank = 1;
    if (id.bank >= 0) begin
      if (find_text(path, "u_tag_ram") >= 0)
        id.kind = MACRO_TRACKER_TAG;
      else if (find_text(path, "u_meta_ram") >= 0)
        id.kind = MACRO_TRACKER_META;
      return id;
    end
    if (find_text(path, "u_shd0") >= 0)
      id.bank = 0;
    else if (find_text(path, "u_shd1") >= 0)
      id.bank = 1;
    if (id.bank >= 0) begin
      if (find_text(path, "u_lru_ram") >= 0)
        id.kind = MACRO_SHADOW_LRU;
      else if (find_text(path, "gen_tag") >= 0) begin
        id.kind  = MACRO_SHADOW_TAG;
        id.index = index_after(path, "gen_tag");
      end
      return id;
    end
    if (find_text(path, "gen_hist") >= 0) begin
      id.kind  = MACRO_HIST;
      id.index = index_after(path, "gen_hist");
    end else if (find_text(path, "u_budget_ram") >= 0)
      id.kind = MACRO_BUDGET;
    else if (find_text(path, "u_count_ram") >= 0)
      id.kind = MACRO_COUNT;
    return id;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef enum int {PHASE_RESET, PHASE_SWEEP, PHASE_READY} phase_t;

  localparam bit [63:0] LRU_INITIAL = 64'hFEDC_BA98_7654_3210;
  localparam longint    NEVER       = -(64'sd1 << 40);

  // The excess of region 63 is set four edges after its budget write, and
  // the count clears in the next cycle. Only coverage counts use it.
  localparam int        CLEAR_AFTER_BUDGET = 5;

  // a new excess restarts the scans within this many cycles of its budget
  // write
  localparam int        SCAN_RESTART_SPAN  = 12;

  typedef struct {
    bit         valid;
    int         row;
    bit [127:0] data;
  } write_slot_t;

  // ==========================================================================
  // Tracker queues followed from the meta-macro trace
  // ==========================================================================

  // A pop whose row goes to an empty queue, or back onto its own single-row
  // queue, writes nothing, and a demotion pop that is not granted looks like
  // a walker pop. The follower therefore keeps every queue state that the
  // trace allows and drops each one that a later write contradicts. The link
  // fields are read from the macro writes, while the tail registers are
  // followed inside each state.
  typedef class scoreboard;

  class queue_state;
    int     head[8];
    int     tail[8];
    int     count[8];
    bit     filled[8];
    int     tail_freq[8];
    int     tail_level[8];
    int     tail_expiry[8];
    longint tail_pop[8];
    int     tail_prior[8];
    int     walk_last;
    longint arrival[TRACKER_ROWS];

    // tick offsets that agree with this state's history
    tick_arc_t phase;

    // Demotion scan: its queue (8 once it has ended), the range of pops left
    // on that queue, whether the range still waits for the first pop after
    // a restart, and the queue that the last pop appended to. States that
    // differ only in the pops left are merged into one range.
    int     scan_queue;
    int     scan_low;
    int     scan_high;
    bit     scan_open;
    int     scan_serial;
    int     last_append;

    function queue_state copy();
      queue_state twin;
      twin = new();
      twin.head        = head;
      twin.tail        = tail;
      twin.count       = count;
      twin.filled      = filled;
      twin.tail_freq   = tail_freq;
      twin.tail_level  = tail_level;
      twin.tail_expiry = tail_expiry;
      twin.tail_pop    = tail_pop;
      twin.tail_prior  = tail_prior;
      twin.phase       = phase;
      twin.walk_last   = walk_last;
      twin.arrival     = arrival;
      twin.scan_queue  = scan_queue;
      twin.scan_low    = scan_low;
      twin.scan_high   = scan_high;
      twin.scan_open   = scan_open;
      twin.scan_serial = scan_serial;
      twin.last_append = last_append;
      return twin;
    endfunction

    function bit same(queue_state other);
      return head == other.head && tail == other.tail && count == other.count &&
             filled == other.filled && tail_freq == other.tail_freq &&
             tail_level == other.tail_level && tail_expiry == other.tail_expiry &&
             walk_last == other.walk_last &&
             scan_queue == other.scan_queue && scan_open == other.scan_open &&
             scan_serial == other.scan_serial && last_append == other.last_append;
    endfunction

    function void scan_restart(int serial);
      scan_queue  = 0;
      scan_low    = count[0];
      scan_high   = count[0];
      scan_open   = 1'b1;
      scan_serial = serial;
    endfunction

    // Queues that the next scan pop may take its row from, with the range of
    // pops left there before it. A queue's pass is bounded by its count when
    // the pass began, taken at the move onto it or before the append of the
    // pop that moved it, and after a restart at the restart or at the first
    // pop. may_end tells that the scan may have ended instead, and may_skip
    // that it may step over an empty queue, which leaves the pair to the
    // walker.
    function void scan_options(ref int sources[$], ref int lows[$], ref int highs[$],
                               output bit may_end, output bit may_skip);
      bit moved_on;
      sources.delete();
      lows.delete();
      highs.delete();
      may_end  = 1'b0;
      may_skip = 1'b0;
      if (scan_queue >= 8) begin
        may_end = 1'b1;
        return;
      end
      moved_on = !filled[scan_queue] || scan_low <= 0;
      if (filled[scan_queue]) begin
        int low;
        int high;
        low  = scan_low;
        high = scan_high;
        if (scan_open) begin
          if (count[scan_queue] < low)
            low = count[scan_queue];
          if (count[scan_queue] > high)
            high = count[scan_queue];
          moved_on = low <= 0;
        end
        if (high > 0) begin
          sources.push_back(scan_queue);
          lows.push_back((low < 1) ? 1 : low);
          highs.push_back(high);
        end
      end
      if (!moved_on)
        return;
      for (int queue = scan_queue + 1; queue < 8; queue++) begin
        int low;
        if (!filled[queue]) begin
          may_skip = 1'b1;
          continue;
        end
        low = (last_append == queue) ? count[queue] - 1 : count[queue];
        if (count[queue] > 0) begin
          sources.push_back(queue);
          lows.push_back((low < 1) ? 1 : low);
          highs.push_back(count[queue]);
        end
        if (low > 0)
          return;
      end
      may_end = 1'b1;
    endfunction

    function int filled_queues();
      int total;
      total = 0;
      foreach (filled[queue])
        total += filled[queue];
      return total;
    endfunction

    function int walker_queue();
      for (int step = 1; step <= 8; step++)
        if (filled[(walk_last + step) % 8])
          return (walk_last + step) % 8;
      return -1;
    endfunction

    function int tail_of(int row);
      for (int queue = 0; queue < 8; queue++)
        if (filled[queue] && tail[queue] == row)
          return queue;
      return -1;
    endfunction

    function meta_fields_t tail_fields(int queue);
      return '{freq: tail_freq[queue], expiry: tail_expiry[queue], level: tail_level[queue]};
    endfunction

    function void set_tail(int queue, meta_fields_t fields);
      tail_freq[queue]   = fields.freq;
      tail_expiry[queue] = fields.expiry;
      tail_level[queue]  = fields.level;
    endfunction
  endclass

  class queue_follower;
    int         bank;
    scoreboard  sb;
    bit         running;
    bit         stopped;
    int         write_parity;
    int         next_row[TRACKER_ROWS];
    int         row_freq[TRACKER_ROWS];
    int         row_level[TRACKER_ROWS];
    int         row_expiry[TRACKER_ROWS];
    longint     touched[TRACKER_ROWS];
    queue_state states[$];
    longint     demote_seen;
    int         queue_of[TRACKER_ROWS];
    string      rule_problem;

    // statistics
    int         pops;
    int         silent_pops;
    int         demotions_checked;
    int         most_states;
    int         grants_from[8];
    int         scan_pops_sure;
    int         widest_spread;
    int         widest_judged;
    int         widest_limited;
    int         sure_upper_grants;
    int         ticks_judged;
    int         ticks_open;
    int         access_halvings;
    int         walker_halvings;
    int         renewals_open;
    int         single_pops;

    function new(int bank, scoreboard sb);
      this.bank = bank;
      this.sb   = sb;
      reset();
    endfunction

    function void reset();
      running      = 1'b0;
      stopped      = 1'b0;
      write_parity = -1;
      demote_seen  = NEVER;
      states.delete();
    endfunction

    function void lose(string message);
      fail($sformatf("queue follower bank %0d: %s", bank, message));
      stopped = 1'b1;
      states.delete();
    endfunction

    // sweep end: queue 0 holds rows 0 to 2047 in order
    function void start();
      queue_state state;
      state = new();
      for (int queue = 0; queue < 8; queue++) begin
        state.head[queue]       = 0;
        state.tail[queue]       = 0;
        state.count[queue]      = 0;
        state.filled[queue]     = 1'b0;
        state.tail_freq[queue]   = 0;
        state.tail_level[queue]  = 0;
        state.tail_expiry[queue] = 0;
        state.tail_pop[queue]    = NEVER;
        state.tail_prior[queue]  = -1;
      end
      state.phase     = tick_arc_full(sb.tick_shift);
      state.tail[0]   = TRACKER_ROWS - 1;
      state.count[0]  = TRACKER_ROWS;
      state.filled[0] = 1'b1;
      state.walk_last          = 0;
      state.scan_queue         = 8;
      state.scan_low           = 0;
      state.scan_high          = 0;
      state.scan_open          = 1'b0;
      state.scan_serial        = sb.scan_serial;
      state.last_append        = -1;
      foreach (state.arrival[row])
        state.arrival[row] = now_cycle;
      for (int row = 0; row < TRACKER_ROWS; row++) begin
        next_row[row]  = (row + 1) % TRACKER_ROWS;
        row_freq[row]   = 0;
        row_level[row]  = 0;
        row_expiry[row] = 0;
        touched[row]    = NEVER;
      end
      states.push_back(state);
      running = 1'b1;
    endfunction

    // one bank write edge, or one cycle of the sweep
    function void edge_writes(write_slot_t tag_write, write_slot_t meta_write);
      if (stopped)
        return;
      if (!running) begin
        if (tag_write.valid && meta_write.valid && tag_write.data == 0 &&
            meta_write.data[29:19] == 11'((meta_write.row + 1) % TRACKER_ROWS) &&
            meta_write.row == TRACKER_ROWS - 1)
          start();
        return;
      end
      if (write_parity < 0) begin
        if (!tag_write.valid && !meta_write.valid)
          return;
        write_parity = int'(now_cycle & 1);
      end
      if (int'(now_cycle & 1) != write_parity) begin
        if (tag_write.valid || meta_write.valid)
          lose("write on an edge of the read parity");
        return;
      end

      if (tag_write.valid && tag_write.data[0])
        access(tag_write.row, meta_write);
      else
        pop(tag_write, meta_write);
      if (meta_write.valid) begin
        next_row[meta_write.row]  = meta_write.data[29:19];
        row_freq[meta_write.row]   = meta_write.data[7:0];
        row_level[meta_write.row]  = meta_write.data[18:16];
        row_expiry[meta_write.row] = meta_write.data[15:8];
      end
      if (states.size() > most_states)
        most_states = states.size();
    endfunction

    function void access(int row, write_slot_t meta_write);
      touched[row] = now_cycle;
      foreach (states[index]) begin
        int queue;
        queue = states[index].tail_of(row);
        if (queue >= 0) begin
          states[index].tail_freq[queue]   = meta_write.data[7:0];
          states[index].tail_level[queue]  = meta_write.data[18:16];
          states[index].tail_expiry[queue] = meta_write.data[15:8];
        end
      end
    endfunction

    // one queue after a write cycle, as the bank updates it
    function void step_queue(queue_state state, int queue, bit popped, bit drained, bit append,
                             int row, int next, meta_fields_t fields);
      if (append && (!state.filled[queue] || drained))
        state.head[queue] = row;
      else if (popped)
        state.head[queue] = next;
      if (append && !popped)
        state.count[queue]++;
      else if (!append && popped)
        state.count[queue]--;
      if (append) begin
        state.filled[queue] = 1'b1;
        state.tail[queue]   = row;
        state.set_tail(queue, fields);
      end else if (drained)
        state.filled[queue] = 1'b0;
    endfunction

    function void pop(write_slot_t tag_write, write_slot_t meta_write);
      queue_state grown[$];
      bit         rule_met;
      bit         demoted;
      bit         linked;
      bit         may_demote;
      bit         refusal_allowed;
      bit         grant_owed;
      bit         scan_sure;
      int         owed_source;
      int         demoted_source;
      int         link_row;
      int         link_next;
      int         link_freq;
      int         link_level;
      int         link_expiry;
      bit         renewal_open;
      bit         renewed;

      pops++;
      demoted      = tag_write.valid;
      linked       = meta_write.valid;
      link_row     = meta_write.row;
      link_next    = meta_write.data[29:19];
      link_freq    = meta_write.data[7:0];
      link_level   = meta_write.data[18:16];
      link_expiry  = meta_write.data[15:8];
      renewal_open = 1'b0;
      renewed      = 1'b0;
      if (!demoted && !linked)
        silent_pops++;
      if (sb.excess_owed() > 0)
        demote_seen = now_cycle;
      may_demote = demoted || now_cycle - demote_seen <= 64;
      rule_met   = 1'b0;
      refusal_allowed = demoted;
      grant_owed      = 1'b0;
      scan_sure       = sb.scan_surely_active();
      restarts();

      foreach (states[index]) begin
        queue_state state;
        int         walker;
        int         scan_sources[$];
        int         scan_lows[$];
        int         scan_highs[$];
        bit         may_end;
        bit         may_skip;
        bit         walker_allowed;
        state  = states[index];
        walker = state.walker_queue();
        state.scan_options(scan_sources, scan_lows, scan_highs, may_end, may_skip);
        walker_allowed = !scan_sure || may_end || may_skip;
        for (int source = 0; source < 8; source++) begin
          int           row;
          bit           single;
          int           source_options[$];
          meta_fields_t stored;
          meta_fields_t outcomes[$];
          tick_arc_t    phases[$];
          if (!state.filled[source])
            continue;
          if (source != walker && !may_demote)
            continue;
          foreach (scan_sources[option])
            if (scan_sources[option] == source)
              source_options.push_back(option);
          if (source_options.size() == 0 && (demoted || !(walker_allowed && source == walker)))
            continue;
          row = state.head[source];
          if (demoted && row != tag_write.row)
            continue;
          if (linked && row != link_next)
            continue;
          single = state.tail[source] == row;
          stored = single ? state.tail_fields(source) : row_fields(row);
          rule_outcomes(state, stored, single ? source : -1, outcomes, phases);

          if (demoted) begin
            bit           link_expected;
            bit           level_ok;
            tick_arc_t    link_fit;
            tick_arc_t    demote_phase;
            meta_fields_t cleared;
            queue_state   after;
            link_expected = state.filled[0] && !(source == 0 && single);
            if (link_expected != linked)
              continue;
            if (linked && (state.tail[0] != link_row || state.tail_freq[0] != link_freq ||
                           state.tail_level[0] != link_level))
              continue;
            link_fit = state.phase;
            if (linked && !link_phase(state, 0, link_expiry, link_fit, renewal_open))
              continue;

            // the popped page's level after the expiry rule
            level_ok     = 1'b0;
            demote_phase = '{start: 0, length: 0};
            foreach (outcomes[choice])
              if (outcomes[choice].level <= source) begin
                level_ok     = 1'b1;
                demote_phase = tick_arc_join(demote_phase, phases[choice], sb.tick_shift);
              end
            if (!level_ok)
              demote_phase = state.phase;
            demote_phase = tick_arc_meet(demote_phase, link_fit, sb.tick_shift);
            if (demotion_allowed(state, source, row, level_ok))
              rule_met = 1'b1;
            cleared = '{freq: 0, expiry: 0, level: 0};
            foreach (source_options[option]) begin
              after = state.copy();
              after.phase = demote_phase;
              for (int queue = 0; queue < 8; queue++)
                step_queue(after, queue, queue == source, queue == source && single, queue == 0,
                           row, next_row[row], cleared);
              after.arrival[row] = now_cycle;
              scan_step(after, source, scan_lows[source_options[option]],
                        scan_highs[source_options[option]], 0);
              grown.push_back(after);
            end
            demoted_source = source;
            continue;
          end

          // each outcome of the expiry rule
          foreach (outcomes[choice]) begin
            int        level;
            bit        link_expected;
            tick_arc_t link_fit;
            level = outcomes[choice].level;
            link_expected = state.filled[level] && !(source == level && single);
            if (link_expected != linked)
              continue;
            if (linked && (state.tail[level] != link_row || state.tail_freq[level] != link_freq ||
                           state.tail_level[level] != link_level))
              continue;
            link_fit = phases[choice];
            if (linked && !link_phase(state, level, link_expiry, link_fit, renewal_open))
              continue;
            if (outcomes[choice] != stored)
              renewed = 1'b1;
            // a walker pop moves the walker on, a scan pop that is not
            // granted does not
            for (int scan = 0; scan <= source_options.size(); scan++) begin
              queue_state after;
              if (scan == 0 && !(walker_allowed && source == walker))
                continue;
              if (scan > 0 && !may_demote)
                continue;
              after = state.copy();
              after.phase = link_fit;
              for (int queue = 0; queue < 8; queue++)
                step_queue(after, queue, queue == source, queue == source && single,
                           queue == level, row, next_row[row], outcomes[choice]);
              after.tail_pop[level]   = now_cycle;
              after.tail_prior[level] = stored.expiry;
              if (scan > 0 && sb.grant_due(bank, row, source, level)) begin
                grant_owed = 1'b1;
                owed_source = source;
              end else
                refusal_allowed = 1'b1;
              if (scan == 0) begin
                after.walk_last = source;
                if (scan_sure && !may_skip)
                  after.scan_queue = 8;
              end else
                scan_step(after, source, scan_lows[source_options[scan - 1]],
                          scan_highs[source_options[scan - 1]], level);
              after.last_append  = level;
              after.arrival[row] = now_cycle;
              grown.push_back(after);
            end
          end
        end
      end

      // merge equal states, keeping the later arrival of each row and the
      // tick offsets of both
      states.delete();
      foreach (grown[index]) begin
        bit merged;
        merged = 1'b0;
        foreach (states[kept])
          if (!merged && states[kept].same(grown[index])) begin
            longint kept_arrival[TRACKER_ROWS];
            longint grown_arrival[TRACKER_ROWS];

            // The rows are merged in local copies, because the simulator
            // copies the handle at every element reached through it.
            kept_arrival  = states[kept].arrival;
            grown_arrival = grown[index].arrival;
            foreach (kept_arrival[row])
              if (grown_arrival[row] > kept_arrival[row])
                kept_arrival[row] = grown_arrival[row];
            states[kept].arrival = kept_arrival;
            if (grown[index].scan_low < states[kept].scan_low)
              states[kept].scan_low = grown[index].scan_low;
            if (grown[index].scan_high > states[kept].scan_high)
              states[kept].scan_high = grown[index].scan_high;
            states[kept].phase = tick_arc_join(states[kept].phase, grown[index].phase,
                                               sb.tick_shift);
            merged = 1'b1;
          end
        if (!merged)
          states.push_back(grown[index]);
      end
      if (states.size() == 0)
        lose($sformatf("no queue state explains the pop (tag write %0d row %0d, meta write %0d row %0d next %0d)",
                       tag_write.valid, tag_write.row, meta_write.valid, meta_write.row, link_next));
      else if (states.size() > 64)
        lose($sformatf("%0d queue states remain open", states.size()));
      else if (demoted && !rule_met)
        fail($sformatf("bank %0d demoted row %0d although %s", bank, tag_write.row, rule_problem));
      else if (!refusal_allowed)
        fail($sformatf("bank %0d passed over row %0d on queue %0d in its demotion scan with %0d of %0d demotions made",
                       bank, link_next, owed_source, sb.limit.count, sb.limit.limit));
      else if (grant_owed)
        sb.note_refusal_judged();
      if (renewal_open)
        renewals_open++;
      if (renewed && states.size() > 0)
        walker_halvings++;
      if (demoted && states.size() > 0)
        grants_from[demoted_source]++;
      if (scan_sure && states.size() > 0) begin
        scan_pops_sure++;
        if (states[0].filled_queues() > widest_spread)
          widest_spread = states[0].filled_queues();
        if ((demoted || grant_owed) && states[0].filled_queues() > widest_judged)
          widest_judged = states[0].filled_queues();
        if (demoted && demoted_source > 0)
          sure_upper_grants++;
      end
      if (sb.reached_in(now_cycle) == 1 && states.size() > 0 &&
          states[0].filled_queues() > widest_limited)
        widest_limited = states[0].filled_queues();
      if (states.size() > 0)
        sb.scan_pop(bank, demoted ? tag_write.row : link_next, demoted,
                    (demoted || linked) && all_on_queue_zero());
    endfunction

    // ------------------------------------------------------------------------
    // Row fields and expiry
    // ------------------------------------------------------------------------

    function meta_fields_t row_fields(int row);
      return '{freq: row_freq[row], expiry: row_expiry[row], level: row_level[row]};
    endfunction

    // a row's fields in one state, from the tail register where it is a tail
    function meta_fields_t fields_in(queue_state state, int row);
      int queue;
      queue = state.tail_of(row);
      return (queue >= 0) ? state.tail_fields(queue) : row_fields(row);
    endfunction

    // The expiry of an old tail in its link write. A tail renewed while the
    // tick could not be told carries its pop cycle and the expiry before,
    // so a changed expiry is a renewal at that pop and fixes the phase.
    function bit link_phase(queue_state state, int queue, int seen, ref tick_arc_t fit,
                            ref bit open);
      longint renewed;
      int     prior;
      if (state.tail_expiry[queue] >= 0)
        return state.tail_expiry[queue] == seen;
      renewed = state.tail_pop[queue];
      prior   = state.tail_prior[queue];
      if (prior < 0 || seen == prior || sb.tick_open(renewed - 1, renewed) ||
          renewed <= sb.tick_open_to) begin
        open = 1'b1;
        return 1'b1;
      end
      if (!is_expired((seen - sb.lifetime) & 255, prior))
        return 1'b0;
      fit = tick_arc_meet(fit, tick_arc_for(renewed - 1, renewed, (seen - sb.lifetime) & 255,
                                            sb.tick_shift), sb.tick_shift);
      return fit.length > 0;
    endfunction

    // New tick regime after a TICK write: the phase is learned again.
    function void tick_restart();
      foreach (states[index])
        states[index].phase = tick_arc_full(sb.tick_shift);
    endfunction

    // Fields of a popped row after the expiry rule, judged with the tick of
    // the pair's read or write edge, each with the tick offsets that give
    // it. Where the tick cannot be told (the phase not yet learned, or a
    // TICK write landing) or the stored expiry is not known, the row may
    // have been renewed with any expiry. A single row that stays on its own
    // queue may also keep its fields unchanged.
    function void rule_outcomes(queue_state state, meta_fields_t stored, int single_queue,
                                ref meta_fields_t outcomes[$], ref tick_arc_t phases[$]);
      int        ticks[$];
      tick_arc_t parts[$];
      outcomes.delete();
      phases.delete();
      if (stored.expiry >= 0 && !sb.tick_open(now_cycle - 1, now_cycle))
        tick_options(state.phase, now_cycle - 1, now_cycle, sb.tick_shift, ticks, parts);
      if (ticks.size() == 0) begin
        meta_fields_t halved;
        halved = '{freq: stored.freq >> 1, expiry: -1, level: freq_level(stored.freq >> 1)};
        if (halved.freq == stored.freq)
          stored.expiry = -1;
        outcomes.push_back(stored);
        phases.push_back(state.phase);
        if (halved.freq != stored.freq) begin
          outcomes.push_back(halved);
          phases.push_back(state.phase);
        end
      end else
        foreach (ticks[choice]) begin
          meta_fields_t result;
          bit           merged;
          result = expiry_rule(stored, ticks[choice], sb.lifetime);
          merged = 1'b0;
          foreach (outcomes[kept])
            if (outcomes[kept] == result) begin
              phases[kept] = tick_arc_join(phases[kept], parts[choice], sb.tick_shift);
              merged = 1'b1;
            end
          if (!merged) begin
            outcomes.push_back(result);
            phases.push_back(parts[choice]);
          end
        end
      if (single_queue >= 0) begin
        int count;
        count = outcomes.size();
        for (int choice = 0; choice < count; choice++)
          if (outcomes[choice].level == single_queue && outcomes[choice] != stored) begin
            outcomes.push_back(stored);
            phases.push_back(phases[choice]);
            single_pops++;
          end
      end
    endfunction

    // An access write: in each open state the row's fields before it, the
    // written frequency and expiry must follow from one count of folded
    // accesses and one tick, and that tick must be the capture tick of one
    // of them. States that explain it keep the tick offsets that fit.
    // Returns the count, or 0 with a problem when no state explains it.
    function int judge_access(int row, bit hit, bit [38:0] meta, longint captures[$],
                              bit tick_open, int lifetimes[$], output bit saturated,
                              output string problem);
      int           counts[$];
      bit           saturation[$];
      int           owners[$];
      tick_arc_t    owner_phases[$];
      queue_state   kept[$];
      meta_fields_t written;
      written  = '{freq: meta[7:0], expiry: meta[15:8], level: meta[18:16]};
      problem  = "";
      saturated = 1'b0;
      if (!running || stopped) begin
        problem = "the queue follower is not running";
        return 0;
      end

      foreach (states[index]) begin
        meta_fields_t old;
        old = fields_in(states[index], row);
        foreach (lifetimes[choice]) begin
          int tick;
          tick = (int'(written.expiry) - lifetimes[choice]) & 255;
          for (int halve = 0; halve <= 1; halve++) begin
            int           base;
            int           count;
            int           last;
            meta_fields_t predicted;
            tick_arc_t    fit;
            if (halve && !hit)
              continue;
            if (hit && old.expiry >= 0 && halve != is_expired(tick, old.expiry))
              continue;
            base = !hit ? 0 : halve ? old.freq >> 1 : old.freq;
            if (written.freq == 255) begin
              count = (255 - base < 1) ? 1 : 255 - base;
              last  = captures.size() - 1;
            end else begin
              count = written.freq - base;
              last  = count - 1;
            end
            if (count < 1 || count > captures.size())
              continue;
            predicted = access_update(old, hit, halve, count, tick, lifetimes[choice]);
            if (predicted != written)
              continue;
            fit = states[index].phase;
            if (!tick_open)
              fit = tick_arc_meet(fit, tick_arc_for(captures[0], captures[last], tick,
                                                    sb.tick_shift), sb.tick_shift);
            if (trace_from >= 0 && now_cycle >= trace_from && now_cycle <= trace_to)
              $display("JUDGE %0d state %0d old %0d/%0d/%0d lifetime %0d halve %0d count %0d tick %0d offsets %0d+%0d",
                       now_cycle, index, old.freq, old.expiry, old.level, lifetimes[choice], halve,
                       count, tick, fit.start, fit.length);
            if (fit.length == 0)
              continue;
            counts.push_back(count);
            saturation.push_back(written.freq == 255);
            owners.push_back(index);
            owner_phases.push_back(fit);
          end
        end
      end

      if (counts.size() == 0) begin
        meta_fields_t old;
        int           ticks[$];
        tick_arc_t    parts[$];
        old = fields_in(states[0], row);
        tick_options(states[0].phase, captures[0], captures[captures.size() - 1], sb.tick_shift,
                     ticks, parts);
        problem = $sformatf("frequency %0d expiry %0d level %0d after a %s, the row had frequency %0d expiry %0d, %0d accesses mergeable, capture ticks %s",
                            written.freq, written.expiry, written.level, hit ? "hit" : "miss",
                            old.freq, old.expiry, captures.size(),
                            (ticks.size() == 0) ? "not known" :
                            $sformatf("%0d to %0d", ticks[0], ticks[ticks.size() - 1]));
        return 0;
      end
      foreach (counts[index])
        if (counts[index] != counts[0] || saturation[index] != saturation[0]) begin
          problem = $sformatf("the states leave the count of folded accesses open (%0d or %0d)",
                              counts[0], counts[index]);
          return 0;
        end

      // keep each state that explains the write, once for each fit
      foreach (owners[index]) begin
        bit         merged;
        queue_state state;
        merged = 1'b0;
        foreach (kept[other])
          if (!merged && kept[other] != null && owners[other] == owners[index]) begin
            kept[other].phase = tick_arc_join(kept[other].phase, owner_phases[index],
                                              sb.tick_shift);
            merged = 1'b1;
          end
        if (merged) begin
          kept.push_back(null);
          continue;
        end
        state = states[owners[index]];
        state.phase = owner_phases[index];
        kept.push_back(state);
      end
      states.delete();
      foreach (kept[index])
        if (kept[index] != null)
          states.push_back(kept[index]);

      if (tick_open)
        ticks_open++;
      else
        ticks_judged++;
      if (hit && written.freq < 255 && written.freq < fields_in(states[0], row).freq + counts[0])
        access_halvings++;
      saturated = saturation[0];
      return counts[0];
    endfunction

    // A restart from a new excess reaches the scans within a few cycles of
    // the budget write, so each open state keeps both outcomes until then.
    // The scan enable may rise a cycle after the new excess and restart the
    // scans once more. The end of a pause restarts them too, in a cycle
    // that the bench cannot tell, so while a pause may be ending every state
    // may restart at each pop.
    function void restarts();
      queue_state restarted[$];
      bit         near;
      bit         pausing;
      int         serial;
      near    = now_cycle - 1 <= sb.scan_restart_cycle + SCAN_RESTART_SPAN;
      pausing = sb.pause_ending(now_cycle - 1);
      serial  = (pausing && sb.pause_serial != 0) ? sb.pause_serial : sb.scan_serial;
      foreach (states[index]) begin
        queue_state state;
        bit         current;
        state   = states[index];
        current = state.scan_serial == sb.scan_serial ||
                  (sb.pause_serial != 0 && state.scan_serial == sb.pause_serial);
        if (!current && !near) begin
          state.scan_restart(sb.scan_serial);
          current = 1'b1;
        end
        if (state.scan_open && state.scan_queue == 0 && state.scan_serial == serial)
          continue;
        if (!current || (near && !state.scan_open) || pausing) begin
          queue_state twin;
          twin = state.copy();
          twin.scan_restart(serial);
          restarted.push_back(twin);
        end
      end
      foreach (restarted[index])
        states.push_back(restarted[index]);
    endfunction

    // A scan pop leaves the scan on its queue with one pop less, and a scan
    // on queue 7 that has no pop left has ended.
    function void scan_step(queue_state state, int source, int low, int high, int level);
      state.scan_queue  = source;
      state.scan_low    = low - 1;
      state.scan_high   = high - 1;
      state.scan_open   = 1'b0;
      state.last_append = level;
      if (source == 7 && state.scan_high == 0)
        state.scan_queue = 8;
    endfunction

    // With every row on queue 0 the walker and the scan pop the same row, so
    // only the scan state tells a refused demotion from a walker pop.
    function bit all_on_queue_zero();
      foreach (states[index])
        if (states[index].count[0] != TRACKER_ROWS)
          return 1'b0;
      return 1'b1;
    endfunction

    // Rows on each queue from its head, which must reach exactly the tail
    // and cover every row once.
    function bit members(queue_state state, output string problem);
      int total;
      foreach (queue_of[row])
        queue_of[row] = -1;
      total = 0;
      for (int queue = 0; queue < 8; queue++) begin
        int row;
        if (!state.filled[queue])
          continue;
        row = state.head[queue];
        for (int index = 0; index < state.count[queue]; index++) begin
          if (queue_of[row] >= 0) begin
            problem = $sformatf("row %0d on queues %0d and %0d", row, queue_of[row], queue);
            return 1'b0;
          end
          queue_of[row] = queue;
          total++;
          if (index < state.count[queue] - 1)
            row = next_row[row];
        end
        if (row != state.tail[queue]) begin
          problem = $sformatf("queue %0d ends at row %0d, its tail is row %0d", queue, row,
                              state.tail[queue]);
          return 1'b0;
        end
      end
      if (total != TRACKER_ROWS) begin
        problem = $sformatf("queues hold %0d rows", total);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // A demotion comes from the lowest queue that holds a demotable page of
    // an over-budget region. Pages that reached their queue, or changed,
    // after the scan restarted may stand below the scan, so they are left out.
    function bit demotion_allowed(queue_state state, int source, int popped, bit level_ok);
      string  problem;
      longint scan_start;

      if (!level_ok) begin
        rule_problem = $sformatf("its level after the expiry rule is above its queue %0d", source);
        return 1'b0;
      end

      // nothing waits below queue 0, and the members are checked on their own
      if (source == 0) begin
        demotions_checked++;
        return 1'b1;
      end

      scan_start = NEVER;
      for (int region = 0; region < REGIONS; region++)
        if (sb.excess_epoch[region] > 0 && sb.excess_cycle[region] > scan_start)
          scan_start = sb.excess_cycle[region];
      if (!members(state, problem)) begin
        rule_problem = problem;
        return 1'b0;
      end
      for (int row = 0; row < TRACKER_ROWS; row++) begin
        int queue;
        int level;
        tracker_row_t entry;
        queue = queue_of[row];
        if (row == popped || queue >= source)
          continue;
        entry = sb.tracker.rows[bank][row];
        if (!entry.valid || sb.excess[entry.region] <= 0)
          continue;
        level = (state.filled[queue] && state.tail[queue] == row) ? state.tail_level[queue]
                                                                 : row_level[row];
        if (level > queue)
          continue;
        if (state.arrival[row] >= scan_start || touched[row] >= scan_start)
          continue;
        rule_problem = $sformatf("row %0d (region %0d, level %0d) waits on queue %0d, below queue %0d",
                                 row, entry.region, level, queue, source);
        return 1'b0;
      end
      demotions_checked++;
      return 1'b1;
    endfunction

    // every row on exactly one queue in some open state
    function void check_members();
      string problem;
      if (!running || stopped)
        return;
      foreach (states[index])
        if (members(states[index], problem))
          return;
      lose(problem);
    endfunction

    function void report();
      note($sformatf("queue follower bank %0d: %0d pops, %0d without a write, %0d demotions checked, at most %0d open states",
                     bank, pops, silent_pops, demotions_checked, most_states));
      note($sformatf("queue follower bank %0d: %0d pops judged while the scan surely ran, %0d of them demotions from queues 1 to 7, rows on up to %0d queues there, %0d at a demotable pop, %0d while the limit refused; demotions from queues 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
                     bank, scan_pops_sure, sure_upper_grants, widest_spread, widest_judged,
                     widest_limited, grants_from[0],
                     grants_from[1], grants_from[2], grants_from[3], grants_from[4],
                     grants_from[5], grants_from[6], grants_from[7]));
      note($sformatf("queue follower bank %0d: %0d access ticks judged, %0d open across a TICK write, %0d halvings at an access, %0d walker outcomes that renew, %0d link writes with an open expiry, %0d single rows kept",
                     bank, ticks_judged, ticks_open, access_halvings, walker_halvings,
                     renewals_open, single_pops));
    endfunction
  endclass

  // ==========================================================================
  // Clearing cycles from the register port
  // ==========================================================================

  // A walk reads the 128 rows of each of the eight histogram macros in turn,
  // one row a cycle, so it lasts at least this many cycles.
  localparam int MIN_WALK   = 1024;
  localparam int CLEAR_RING = 1 << 16;

  // The cycles that one clearing can still be in, with the grants made before
  // each of them since the core reset.
  class clearing_bracket;
    longint low;
    longint high;
    bit     alive[];
    int     total[];
    bit     granted[];
    int     left;
    bit     from_reset;
    int     width;
    int     after_start;
    string  at_grants;
    int     grants_noted;
    int     noted_left;
    int     before_start;
    bit     holds_trace;

    function new(longint low, longint high, bit from_reset);
      this.low        = low;
      this.high       = high;
      this.from_reset = from_reset;
      width           = int'(high - low + 1);
      alive           = new[width];
      total           = new[width];
      granted         = new[width];
      foreach (alive[index])
        alive[index] = 1'b1;
      left         = width;
      noted_left   = -1;
      after_start  = -1;
      before_start = -1;
      at_grants   = "";
    endfunction

    function bit holds(longint cycle);
      return cycle >= low && cycle <= high && alive[cycle - low];
    endfunction

    function void drop(longint cycle);
      if (holds(cycle)) begin
        alive[cycle - low] = 1'b0;
        left--;
        span();
      end
    endfunction

    // smallest and largest grant total left, which bound every candidate's
    // count
    int least;
    int most;

    function void span();
      least = 32'h7FFF_FFFF;
      most  = -1;
      foreach (alive[index])
        if (alive[index]) begin
          if (total[index] < least)
            least = total[index];
          if (total[index] > most)
            most = total[index];
        end
    endfunction

    function longint first();
      for (longint cycle = low; cycle <= high; cycle++)
        if (holds(cycle))
          return cycle;
      return high;
    endfunction

    function longint last();
      for (longint cycle = high; cycle >= low; cycle--)
        if (holds(cycle))
          return cycle;
      return low;
    endfunction

    // the candidates left at each grant, written where the count changes
    function void note_grant();
      grants_noted++;
      if (left != noted_left && at_grants.len() < 80) begin
        at_grants  = {at_grants, $sformatf(" %0d at grant %0d", left, grants_noted)};
        noted_left = left;
      end
    endfunction
  endclass

  typedef struct {
    longint cycle;
    bit     is_read;
    bit     value;
  } limit_event_t;

  // Each clearing cycle is bracketed by the last STATUS read with STATUS[1]
  // at 1 and the first at 0 after it, and narrowed by EPOCHS reads and by the
  // walk start E cycles later (interface specification, section 5.5). The
  // count in a cycle t is the grants since the last clearing before t, so a
  // candidate needs only the grant total of its own cycle. Grants and
  // STATUS[3] reads are judged once every clearing before them is bracketed,
  // and each removes the candidates that it contradicts.
  class clearing_judge;
    int     total_ring[CLEAR_RING];
    int     limit_ring[CLEAR_RING];
    bit     grant_ring[CLEAR_RING];
    longint logged;
    int     total_next;

    clearing_bracket brackets[$];
    clearing_bracket history[$];
    clearing_bracket openers[$];
    int     placed;

    // the next clearing lies after the horizon
    longint horizon;
    bit     walk_seen;
    longint walk_read;
    longint quiet_read;
    longint last_break;
    longint length;
    bit     enabled;
    longint disabled_at;

    limit_event_t waiting[$];

    // statistics
    int     widest;
    int     pinned_placed;
    int     pinned_final;
    int     status_judged;
    int     epochs_judged;
    int     reached_judged;
    int     grants_judged;
    int     start_reads;
    string  summary[$];

    function new();
      length = 32'h10_0000;
      reset(0);
    endfunction

    function void reset(longint at);
      clearing_bracket start;
      brackets.delete();
      waiting.delete();
      start = new(at, at, 1'b1);
      start.total[0] = 0;
      start.span();
      brackets.push_back(start);
      logged      = at;
      total_next  = 0;
      placed      = 0;
      horizon     = 64'sh7FFF_FFFF_FFFF;
      walk_seen   = 1'b0;
      walk_read   = NEVER;
      quiet_read  = NEVER;
      last_break  = at;
      enabled     = 1'b0;
      disabled_at = at;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration seen at the register port
    // ------------------------------------------------------------------------

    // Only the E-cycle statement is taken on trust and only while CTRL[0]
    // stays set and EPOCH is not written. After an enable the first walk
    // starts no sooner than E cycles later.
    function void epoch_write(longint at, longint value);
      last_break = at;
      length     = value;
      if (enabled && horizon > at)
        horizon = at;
    endfunction

    function void control_write(longint at, bit enable);
      if (enable == enabled)
        return;
      last_break = at;
      enabled    = enable;
      if (enable) begin
        if (horizon == 64'sh7FFF_FFFF_FFFF)
          horizon = at + 8192 - 64;
      end else
        disabled_at = at;
    endfunction

    function bit rule_holds();
      clearing_bracket last;
      last = brackets[$];
      return !last.from_reset && enabled && last_break + 16 < last.low;
    endfunction

    // ------------------------------------------------------------------------
    // Cycles
    // ------------------------------------------------------------------------

    function void step(longint at, bit granted, int limit_now);
      total_ring[at % CLEAR_RING] = total_next;
      limit_ring[at % CLEAR_RING] = limit_now;
      grant_ring[at % CLEAR_RING] = granted;
      logged = at;
      total_next += granted;
      if (granted) begin
        limit_event_t entry;
        entry.cycle   = at;
        entry.is_read = 1'b0;
        entry.value   = 1'b1;
        waiting.push_back(entry);
        judge_waiting();
      end
    endfunction

    function int total_at(longint cycle);
      if (cycle > logged)
        return total_next;
      if (logged - cycle >= CLEAR_RING - 8) begin
        fail($sformatf("grant total of cycle %0d no longer held", cycle));
        return 0;
      end
      return total_ring[cycle % CLEAR_RING];
    endfunction

    function int limit_at(longint cycle, int limit_now);
      return (cycle > logged) ? limit_now : limit_ring[cycle % CLEAR_RING];
    endfunction

    // ------------------------------------------------------------------------
    // Count and limit over the candidates
    // ------------------------------------------------------------------------

    // The bracket that holds the last clearing before `cycle` in some
    // candidate, and the one before it for the candidates at or after it.
    function int bracket_before(longint cycle);
      for (int index = brackets.size() - 1; index >= 0; index--)
        if (brackets[index].low < cycle)
          return index;
      return 0;
    endfunction

    // STATUS[3] in `cycle` for each side, 2 where some candidate reads 0 and
    // another 1 (bit 0 for 0 seen, bit 1 for 1 seen)
    function int reached_seen(longint cycle, int limit_now);
      int              index;
      int              seen;
      int              total;
      int              limit;
      bit              later;
      clearing_bracket last;
      clearing_bracket prior;
      seen  = 0;
      total = total_at(cycle);
      limit = limit_at(cycle, limit_now);
      index = bracket_before(cycle);
      last  = brackets[index];
      later = 1'b0;

      // a count grows as the candidate's total shrinks, so the two ends of
      // the totals bound the rest
      if (cycle > last.high) begin
        seen |= (limit != 0 && total - last.most >= limit) ? 2 : 1;
        seen |= (limit != 0 && total - last.least >= limit) ? 2 : 1;
        return seen;
      end
      for (longint clearing = last.low; clearing <= last.high; clearing++)
        if (last.holds(clearing)) begin
          if (clearing < cycle)
            seen |= (limit != 0 && total - last.total[clearing - last.low] >= limit) ? 2 : 1;
          else
            later = 1'b1;
        end
      if (later && index > 0) begin
        prior = brackets[index - 1];
        for (longint clearing = prior.low; clearing <= prior.high; clearing++)
          if (prior.holds(clearing))
            seen |= (limit != 0 && total - prior.total[clearing - prior.low] >= limit) ? 2 : 1;
      end
      return seen;
    endfunction

    // STATUS[3] in a cycle when every candidate agrees, else -1
    function int reached_known(longint cycle, int limit_now);
      int seen;
      if (cycle > horizon + 1 || cycle > logged + 1)
        return -1;
      seen = reached_seen(cycle, limit_now);
      return (seen == 1) ? 0 : (seen == 2) ? 1 : -1;
    endfunction

    // Keeps the candidates under which STATUS[3] in `cycle` is `value`, and
    // returns 0 when there are none.
    function bit keep_reached(longint cycle, bit value);
      int              index;
      int              total;
      int              limit;
      bit              early_fits;
      bit              prior_fits;
      bit              later;
      bit              early;
      clearing_bracket last;
      clearing_bracket prior;
      total = total_at(cycle);
      limit = limit_at(cycle, 0);
      index = bracket_before(cycle);
      last  = brackets[index];
      prior = (index > 0) ? brackets[index - 1] : null;
      early_fits = 1'b0;
      prior_fits  = 1'b0;
      later       = 1'b0;
      early       = 1'b0;
      if (cycle > last.high &&
          (limit != 0 && total - last.most >= limit) == value &&
          (limit != 0 && total - last.least >= limit) == value)
        return 1'b1;
      for (longint clearing = last.low; clearing <= last.high; clearing++)
        if (last.holds(clearing)) begin
          if (clearing < cycle) begin
            early = 1'b1;
            if ((limit != 0 && total - last.total[clearing - last.low] >= limit) == value)
              early_fits = 1'b1;
          end else
            later = 1'b1;
        end
      if (later && prior != null)
        for (longint clearing = prior.low; clearing <= prior.high; clearing++)
          if (prior.holds(clearing) &&
              (limit != 0 && total - prior.total[clearing - prior.low] >= limit) == value)
            prior_fits = 1'b1;
      if (!early_fits && !(later && prior_fits))
        return 1'b0;

      for (longint clearing = last.low; clearing <= last.high; clearing++)
        if (last.holds(clearing)) begin
          if (clearing < cycle) begin
            if ((limit != 0 && total - last.total[clearing - last.low] >= limit) != value)
              last.drop(clearing);
          end else if (!prior_fits)
            last.drop(clearing);
        end
      if (later && !early && prior != null)
        for (longint clearing = prior.low; clearing <= prior.high; clearing++)
          if (prior.holds(clearing) &&
              (limit != 0 && total - prior.total[clearing - prior.low] >= limit) != value)
            prior.drop(clearing);
      return 1'b1;
    endfunction

    function void judge_waiting();
      while (waiting.size() > 0 && waiting[0].cycle <= horizon + 1 &&
             waiting[0].cycle <= logged) begin
        limit_event_t    entry;
        clearing_bracket last;
        entry = waiting.pop_front();
        last  = brackets[bracket_before(entry.cycle)];
        if (entry.is_read) begin
          reached_judged++;
          if (!keep_reached(entry.cycle, entry.value))
            fail($sformatf("STATUS sampled in cycle %0d reads limit reached %0d, which no clearing cycle that the port allows gives (count %0d, limit %0d)",
                           entry.cycle, entry.value, total_at(entry.cycle) - last.total[last.first() - last.low],
                           limit_at(entry.cycle, 0)));
        end else begin
          // a grant is a cycle in which the limit was not reached
          grants_judged++;
          if (!keep_reached(entry.cycle, 1'b0))
            fail($sformatf("demotion granted in cycle %0d beyond the limit in every clearing cycle that the port allows (count %0d, limit %0d)",
                           entry.cycle, total_at(entry.cycle) - last.total[last.first() - last.low],
                           limit_at(entry.cycle, 0)));
          if (!last.from_reset)
            last.note_grant();
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    function void status_read(longint sample, bit [31:0] data);
      clearing_bracket last;
      bit              walk;
      limit_event_t    entry;
      status_judged++;
      last = brackets[$];
      walk = data[1];

      // inside the bracket: 1 before the clearing cycle, 0 from it on
      if (!last.from_reset && sample >= last.low && sample <= last.high) begin
        for (longint clearing = last.low; clearing <= last.high; clearing++)
          if (last.holds(clearing) && walk != (sample < clearing))
            last.drop(clearing);
        if (last.left == 0)
          fail($sformatf("STATUS sampled in cycle %0d reads %h, against every clearing cycle from %0d to %0d",
                         sample, data, last.low, last.high));
      end

      // E cycles at 0 from the clearing cycle, then the next walk
      else if (sample > last.high && rule_holds() && sample < last.low + length + MIN_WALK) begin
        if (last.before_start < 0 && sample >= last.low + length - 1)
          last.before_start = last.left;
        for (longint clearing = last.low; clearing <= last.high; clearing++)
          if (last.holds(clearing) && walk != (sample >= clearing + length))
            last.drop(clearing);
        if (sample >= last.low + length - 1 && sample <= last.high + length)
          start_reads++;
        if (last.left == 0) begin
          if (walk)
            fail($sformatf("STATUS[1] reads 1 in cycle %0d, inside the %0d cycles after the clearing cycle (%0d to %0d)",
                           sample, length, last.low, last.high));
          else
            fail($sformatf("STATUS[1] reads 0 in cycle %0d, inside the walk that begins %0d cycles after the clearing cycle (%0d to %0d)",
                           sample, length, last.low, last.high));
        end
        if (last.after_start < 0 && sample >= last.low + length - 1)
          last.after_start = last.left;
        if (walk) begin
          walk_seen = 1'b1;
          walk_read = sample;
          if (sample > horizon)
            horizon = sample;
        end else if (sample + MIN_WALK > horizon)
          horizon = sample + MIN_WALK;
      end

      // the open zone after the bracket
      else if (sample > last.high) begin
        if (walk) begin
          walk_seen = 1'b1;
          walk_read = sample;
          if (sample > horizon)
            horizon = sample;
        end else if (walk_seen && sample > walk_read) begin
          if (sample <= horizon)
            fail($sformatf("STATUS[1] reads 0 in cycle %0d, %0d cycles or less after the walk was read in cycle %0d",
                           sample, MIN_WALK, walk_read));
          place(horizon + 1, sample);
        end else if (!walk_seen && sample <= horizon && !enabled && sample > disabled_at + 16)
          horizon = 64'sh7FFF_FFFF_FFFF;
        else if (!walk_seen && sample <= horizon && sample + MIN_WALK > horizon)
          horizon = sample + MIN_WALK;
        else if (!walk_seen && sample > horizon)
          quiet_read = sample;
      end

      // STATUS[3] once every clearing before the sample is bracketed
      entry.cycle   = sample;
      entry.is_read = 1'b1;
      entry.value   = data[3];
      for (int index = waiting.size(); index >= 0; index--)
        if (index == 0 || waiting[index - 1].cycle <= sample) begin
          waiting.insert(index, entry);
          break;
        end
      judge_waiting();
    endfunction

    // EPOCHS holds the new count from the second cycle after the clearing
    function void epochs_read(longint sample, bit [31:0] data);
      clearing_bracket last;
      longint          counted;
      epochs_judged++;
      last    = brackets[$];
      counted = sample - 2;
      if (!last.from_reset && counted < last.low) begin
        if (data != 32'(placed - 1))
          fail($sformatf("EPOCHS sampled in cycle %0d reads %0d, %0d clearing cycles before it at the register port",
                         sample, data, placed - 1));
      end else if (!last.from_reset && counted <= last.high) begin
        if (data != 32'(placed) && data != 32'(placed - 1))
          fail($sformatf("EPOCHS sampled in cycle %0d reads %0d, %0d or %0d expected", sample, data,
                         placed - 1, placed));
        for (longint clearing = last.low; clearing <= last.high; clearing++)
          if (last.holds(clearing) && (clearing <= counted) != (data == 32'(placed)))
            last.drop(clearing);
        if (last.left == 0)
          fail($sformatf("EPOCHS sampled in cycle %0d reads %0d, against every clearing cycle from %0d to %0d",
                         sample, data, last.low, last.high));
      end else if (data == 32'(placed)) begin
        // no walk at the quiet read and none ended before this one
        if (!walk_seen && quiet_read != NEVER && quiet_read <= counted &&
            quiet_read + MIN_WALK > horizon)
          horizon = quiet_read + MIN_WALK;
        if (counted > horizon)
          horizon = counted;
      end else if (data == 32'(placed + 1) && counted > horizon)
        place(horizon + 1, counted);
      else
        fail($sformatf("EPOCHS sampled in cycle %0d reads %0d, %0d clearing cycles placed at the register port",
                       sample, data, placed));
      judge_waiting();
    endfunction

    // ------------------------------------------------------------------------
    // Placing
    // ------------------------------------------------------------------------

    function void place(longint low, longint high);
      clearing_bracket bracket;
      if (low < brackets[$].high + 1)
        low = brackets[$].high + 1;
      if (high - low + 1 > 4096) begin
        fail($sformatf("clearing cycle not bracketed at the register port: %0d to %0d", low, high));
        low = high - 4095;
      end
      bracket = new(low, high, 1'b0);
      for (longint clearing = low; clearing <= high; clearing++) begin
        bracket.total[clearing - low]   = total_at(clearing);
        bracket.granted[clearing - low] = clearing <= logged && grant_ring[clearing % CLEAR_RING];
      end
      bracket.span();
      if (bracket.width > widest)
        widest = bracket.width;
      if (bracket.width == 1)
        pinned_placed++;
      openers.push_back(brackets[$]);
      brackets.push_back(bracket);
      history.push_back(bracket);
      if (brackets.size() > 3)
        void'(brackets.pop_front());
      placed++;
      walk_seen  = 1'b0;
      walk_read  = NEVER;
      quiet_read = NEVER;
      horizon   = rule_holds() ? low + length : high + MIN_WALK;
      judge_waiting();
    endfunction

    // ------------------------------------------------------------------------
    // Queries and summaries
    // ------------------------------------------------------------------------

    // the candidate that the bench paces itself by
    function longint lead_cycle(int epoch);
      return history[epoch].first();
    endfunction

    // grants of an epoch in some pair of candidates
    function bit epoch_may_hold(int epoch, int grants);
      clearing_bracket bracket;
      clearing_bracket prior;
      bracket = history[epoch];
      prior   = openers[epoch];
      for (longint clearing = bracket.low; clearing <= bracket.high; clearing++)
        if (bracket.holds(clearing))
          for (longint start = prior.low; start <= prior.high; start++)
            if (prior.holds(start) &&
                bracket.total[clearing - bracket.low] - prior.total[start - prior.low] == grants)
              return 1'b1;
      return 1'b0;
    endfunction

    function bit granted_in(longint cycle);
      return cycle <= logged && logged - cycle < CLEAR_RING - 8 && grant_ring[cycle % CLEAR_RING];
    endfunction

    // a grant in the clearing cycle under every candidate left
    function bit clearing_granted(int epoch);
      clearing_bracket bracket;
      bracket = history[epoch];
      for (longint clearing = bracket.low; clearing <= bracket.high; clearing++)
        if (bracket.holds(clearing) && !bracket.granted[clearing - bracket.low])
          return 1'b0;
      return 1'b1;
    endfunction

    function void flush_summaries();
      foreach (history[epoch]) begin
        clearing_bracket bracket;
        bracket = history[epoch];
        if (bracket.left == 1)
          pinned_final++;
        summary.push_back($sformatf("clearing %0d: cycles %0d to %0d (%0d)%s, %0d left at the walk start read, %0d after it, %0d at the end, candidates left:%s",
                                    summary.size(), bracket.low, bracket.high, bracket.width,
                                    bracket.holds_trace ? "" : " without the walk's end in the macro records",
                                    bracket.before_start, bracket.after_start, bracket.left,
                                    (bracket.at_grants == "") ? " no grant" : bracket.at_grants));
      end
      history.delete();
      openers.delete();
    endfunction
  endclass

  class scoreboard;

    // models
    tracker_model   tracker;
    queue_follower  follower[2];
    shadow_model    shadow;
    histogram_model hist;
    selector_model  selector;

    // configuration as last written through the register port
    int sample_shift;
    int tick_shift;
    int lifetime;
    int ratio_shift;
    int target_share[REGIONS];
    int target_copy[REGIONS];
    bit skips_possible;

    phase_t phase;
    longint ready_cycle;
    longint sweep_last_write;

    // sweep coverage
    bit sweep_tag[2][TRACKER_ROWS];
    bit sweep_meta[2][TRACKER_ROWS];
    bit sweep_lru[2][SHADOW_SETS];
    bit sweep_shadow_tag[2][4][SHADOW_SETS];
    bit sweep_hist[8][128];
    bit sweep_budget[REGIONS];
    bit sweep_count[REGIONS];

    // tracker links as last written
    int     row_next[2][TRACKER_ROWS];
    bit     row_known_tail[2][TRACKER_ROWS];
    longint row_link_cycle[2][TRACKER_ROWS];

    // pending work
    access_item tracker_pending[2][$];
    access_item shadow_pending[2][$];
    hist_expect hist_fifo[$];
    bit [63:0]  command_fifo[$];
    access_item discarded[$];

    // macro cache
    macro_id_t macro_cache[string];

    // sample queues followed edge by edge
    bit     exact_samples;
    int     shadow_write_parity[2];
    int     sample_queue_count[2];
    longint sample_queue_edge;
    int     exact_drops;
    int     exact_full_pops;

    // resident counts and demotion
    int     budget_rows[REGIONS];
    int     count_macro[REGIONS];
    int     excess[REGIONS];
    int     old_excess[REGIONS];
    longint excess_cycle[REGIONS];
    int     demotions_region[REGIONS];
    int     demotions_epoch[REGIONS];
    int     excess_epoch[REGIONS];
    int     excess_open[REGIONS];
    int     charged[REGIONS];
    longint demoted_pages[$];

    // walk
    bit     walk_active;
    longint walk_start_seen;
    longint walk_end_cycle;
    longint clear_first[8];
    longint clear_last[8];
    longint window_first[$];
    longint window_last[$];
    int     window_macro[$];
    int     walks_seen;
    int     budget_writes;

    // samples captured while the windows of one walk are watched
    bit         window_watch;
    access_item window_samples[$];
    bit         window_counted[int];

    // demotion limit, paced by the first candidate of each clearing
    limit_model    limit;
    clearing_judge judge;
    int         grants_now;
    int         grant_bank;
    int         grant_row;
    bit [33:0]  grant_page;
    int         grant_region;
    int         grant_source;
    bit         demote_enabled;
    bit         demote_enable_known;
    longint     demote_enable_cycle;
    longint     budget_seen[REGIONS];
    int         refusals_judged;
    int         back_to_back_reached;
    longint     reached_by_grant;

    // the clearing cycle that the macro records give, for coverage only
    longint     trace_clearing[int];
    bit         trace_granted[int];

    // the scan passes that the refusal check follows
    longint     restart_cycle;
    int         scan_pops[2];
    int         scan_serial;
    longint     scan_restart_cycle;
    int         serial_source;

    // scan pauses, and the serial that the restart after a sure one takes
    longint     pause_cycle;
    longint     pause_sure_cycle;
    longint     pause_sure_start;
    int         pause_serial;
    int         scan_pops_judged;
    int         grant_pairs_limited;
    int         grant_pairs_region;
    int         last_grant_region;
    longint     zero_excess_cycle;
    int         zero_excess_region;
    int         zero_excess_grants;
    longint     last_zero_grant;

    // statistics
    int     accepted;
    int     samples_expected;
    int     samples_counted;
    int     commands_built;
    int     commands_sent;
    int     worst_page_latency;
    int     worst_hist_latency;
    int     worst_page_latency_all;
    int     worst_hist_latency_all;
    int     bounded_pages;
    int     bounded_samples;
    int     folded_accesses;
    int     hit_on_tail;
    int     miss_on_tail;
    int     touch_after_append;
    int     hits;
    int     misses;
    int     shadow_hits;
    int     shadow_misses;
    bit     measure_latency;

    function new();
      tracker  = new();
      follower[0] = new(0, this);
      follower[1] = new(1, this);
      shadow   = new();
      hist     = new();
      selector = new();
      limit    = new();
      judge    = new();
      phase    = PHASE_RESET;
      measure_latency = 1'b1;
      exact_samples   = 1'b0;
      config_reset();
      clear_statistics();
    endfunction

    function void config_reset();
      sample_shift      = 0;
      tick_shift        = 10;
      lifetime          = 16;
      lifetime_before   = 16;
      tick_open_from    = NEVER;
      tick_open_to      = NEVER;
      ratio_shift       = 2;
      skips_possible    = 1'b0;
      demote_enabled      = 1'b0;
      demote_enable_known = 1'b1;
      demote_enable_cycle = now_cycle;
      foreach (target_share[region]) begin
        target_share[region] = 0;
        target_copy[region]  = 0;
      end
    endfunction

    function void clear_statistics();
      accepted               = 0;
      samples_expected       = 0;
      samples_counted        = 0;
      commands_built         = 0;
      commands_sent          = 0;
      worst_page_latency     = 0;
      worst_hist_latency     = 0;
      worst_page_latency_all = 0;
      worst_hist_latency_all = 0;
      bounded_pages          = 0;
      bounded_samples        = 0;
      walks_seen             = 0;
      budget_writes          = 0;
      discarded.delete();
      window_first.delete();
      window_last.delete();
      window_macro.delete();
      demoted_pages.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset and sweep
    // ------------------------------------------------------------------------

    function void core_reset();
      phase = PHASE_RESET;
      for (int bank = 0; bank < 2; bank++) begin
        tracker_pending[bank].delete();
        shadow_pending[bank].delete();
      end
      hist_fifo.delete();
      command_fifo.delete();
      shadow_write_parity = '{-1, -1};
      exact_samples       = 1'b0;
      follower[0].reset();
      follower[1].reset();
      config_reset();
      clear_statistics();
      tracker.clear();
      shadow.clear();
      hist.clear();
      selector.start_walk();
      walk_active = 1'b0;
      limit.reset(now_cycle);
      judge.reset(now_cycle);
      restart_cycle     = NEVER;
      scan_pops         = '{0, 0};
      scan_serial       = 0;
      scan_restart_cycle = NEVER;
      serial_source     = 0;
      pause_cycle       = NEVER;
      pause_sure_cycle  = NEVER;
      pause_sure_start  = NEVER;
      pause_serial      = 0;
      last_grant_region = -1;
      foreach (budget_rows[region]) begin
        budget_seen[region]        = NEVER;
        budget_rows[region]        = 0;
        count_macro[region]        = 0;
        excess[region]             = 0;
        old_excess[region]         = 0;
        excess_open[region]        = 0;
        excess_cycle[region]       = NEVER;
        demotions_region[region]   = 0;
        demotions_epoch[region]    = 0;
        excess_epoch[region]       = 0;
        charged[region]            = 0;
      end
    endfunction

    function void sweep_start();
      phase            = PHASE_SWEEP;
      sweep_last_write = now_cycle;
      for (int bank = 0; bank < 2; bank++) begin
        for (int row = 0; row < TRACKER_ROWS; row++) begin
          sweep_tag[bank][row]      = 1'b0;
          sweep_meta[bank][row]     = 1'b0;
          row_next[bank][row]       = (row + 1) % TRACKER_ROWS;
          row_known_tail[bank][row] = (row == TRACKER_ROWS - 1);
          row_link_cycle[bank][row] = NEVER;
        end
        for (int set = 0; set < SHADOW_SETS; set++) begin
          sweep_lru[bank][set] = 1'b0;
          for (int macro = 0; macro < 4; macro++)
            sweep_shadow_tag[bank][macro][set] = 1'b0;
        end
      end
      foreach (sweep_hist[macro, row])
        sweep_hist[macro][row] = 1'b0;
      foreach (sweep_budget[region]) begin
        sweep_budget[region] = 1'b0;
        sweep_count[region]  = 1'b0;
      end
    endfunction

    // first initial credit: the sweep must be complete
    function void core_ready();
      int missing;
      if (phase != PHASE_SWEEP) begin
        fail("credit returned outside the end of a sweep");
        return;
      end
      missing = 0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int row = 0; row < TRACKER_ROWS; row++)
          missing += !sweep_tag[bank][row] + !sweep_meta[bank][row];
        for (int set = 0; set < SHADOW_SETS; set++) begin
          missing += !sweep_lru[bank][set];
          for (int macro = 0; macro < 4; macro++)
            missing += !sweep_shadow_tag[bank][macro][set];
        end
      end
      foreach (sweep_hist[macro, row])
        missing += !sweep_hist[macro][row];
      foreach (sweep_budget[region])
        missing += !sweep_budget[region] + !sweep_count[region];
      if (missing != 0)
        fail($sformatf("core ready with %0d macro rows not written by the sweep", missing));
      if (now_cycle - sweep_last_write > 4)
        fail($sformatf("first credit %0d cycles after the last sweep write",
                       now_cycle - sweep_last_write));
      phase       = PHASE_READY;
      ready_cycle = now_cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Captures
    // ------------------------------------------------------------------------

    function access_item capture(int lane, bit [45:0] addr, bit [5:0] region, bit write,
                                 bit bounded);
      access_item item;
      item = new(accepted, now_cycle, lane, addr, region, write, sample_shift, bounded);
      if (trace_from >= 0 && now_cycle >= trace_from && now_cycle <= trace_to)
        $display("CAPTURE %0d id %0d lane %0d page %h region %0d write %0d bank %0d row %0d sampled %0d shadow %0d set %0d",
                 now_cycle, item.id, lane, item.page, region, write, item.tracker_bank, item.row,
                 item.sampled, item.shadow_bank, item.shadow_set);
      accepted++;
      tracker_pending[item.tracker_bank].push_back(item);
      if (item.sampled) begin
        samples_expected++;
        if (window_watch)
          window_samples.push_back(item);
        if (exact_samples && !sample_queue_step(now_cycle + 1, item))
          discarded.push_back(item);
        else
          shadow_pending[item.shadow_bank].push_back(item);
      end
      return item;
    endfunction

    // ------------------------------------------------------------------------
    // Sample queues
    // ------------------------------------------------------------------------

    // Sample queues followed for traffic that is granted at E1, which is
    // conflict-free for the tracker banks. A shadow bank that writes on edge w
    // is the one whose request is registered on edges of the parity of w.
    function void start_exact_samples();
      if (shadow_write_parity[0] < 0 || shadow_write_parity[1] < 0 ||
          shadow_write_parity[0] == shadow_write_parity[1]) begin
        fail("shadow bank phases not known for the sample queue model");
        return;
      end
      exact_samples         = 1'b1;
      sample_queue_count    = '{0, 0};
      sample_queue_edge     = now_cycle;
      exact_drops           = 0;
      exact_full_pops       = 0;
    endfunction

    // one edge of both queues, with the sample granted at it if any;
    // returns 0 when the sample finds its queue full
    function bit sample_queue_edge_step(longint at_edge, access_item item);
      int next_bank;
      bit pop;
      bit kept;
      next_bank = (shadow_write_parity[0] == int'(at_edge & 1)) ? 0 : 1;
      pop       = sample_queue_count[next_bank] > 0;
      kept      = 1'b1;
      if (item != null) begin
        int bank;
        bank = item.shadow_bank;
        if (bank != next_bank || sample_queue_count[bank] != 0) begin
          if (sample_queue_count[bank] >= 4 && !(pop && bank == next_bank))
            kept = 1'b0;
          else
            sample_queue_count[bank]++;
          if (sample_queue_count[bank] > 4)
            exact_full_pops++;
        end
      end
      if (pop)
        sample_queue_count[next_bank]--;
      return kept;
    endfunction

    function bit sample_queue_step(longint at_edge, access_item item);
      while (sample_queue_edge < at_edge - 1) begin
        sample_queue_edge++;
        void'(sample_queue_edge_step(sample_queue_edge, null));
      end
      sample_queue_edge = at_edge;
      item.exact = 1'b1;
      if (sample_queue_edge_step(at_edge, item))
        return 1'b1;
      item.exact = 1'b0;
      exact_drops++;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Trace
    // ------------------------------------------------------------------------

    function macro_id_t lookup(string path);
      if (!macro_cache.exists(path)) begin
        macro_cache[path] = classify(path);
        if (macro_cache[path].kind == MACRO_UNKNOWN)
          fail($sformatf("write from an unknown macro instance %s", path));
      end
      return macro_cache[path];
    endfunction

    function void drain(bit judge);
      write_slot_t tag_write[2];
      write_slot_t meta_write[2];
      write_slot_t lru_write[2];
      write_slot_t shadow_tag_write[2][4];
      write_slot_t hist_write[8];
      write_slot_t budget_write;
      write_slot_t count_write;

      if (!judge) begin
        tpe_mem_trace_pkg::events.delete();
        return;
      end

      for (int bank = 0; bank < 2; bank++) begin
        tag_write[bank].valid  = 1'b0;
        meta_write[bank].valid = 1'b0;
        lru_write[bank].valid  = 1'b0;
        for (int macro = 0; macro < 4; macro++)
          shadow_tag_write[bank][macro].valid = 1'b0;
      end
      foreach (hist_write[macro])
        hist_write[macro].valid = 1'b0;
      budget_write.valid = 1'b0;
      count_write.valid  = 1'b0;
      grants_now         = 0;

      while (tpe_mem_trace_pkg::events.size() > 0) begin
        tpe_mem_trace_pkg::mem_event_t entry;
        macro_id_t                     id;
        write_slot_t                   slot;
        entry = tpe_mem_trace_pkg::events.pop_front();
        if (!entry.is_write)
          continue;
        id         = lookup(entry.instance_name);
        if (trace_from >= 0 && now_cycle >= trace_from && now_cycle <= trace_to)
          $display("TRACE %0d %s %s %0d %h", now_cycle, id.kind.name(), (id.bank >= 0) ?
                   $sformatf("b%0d", id.bank) : $sformatf("m%0d", id.index), entry.address,
                   entry.data);
        slot.valid = 1'b1;
        slot.row   = entry.address;
        slot.data  = entry.data;
        if ($isunknown(entry.data) || $isunknown(entry.address)) begin
          fail($sformatf("unknown address or data written to %s", entry.instance_name));
          continue;
        end
        case (id.kind)
          MACRO_TRACKER_TAG:  begin
            if (tag_write[id.bank].valid) fail("two tracker tag writes in one cycle");
            tag_write[id.bank] = slot;
          end
          MACRO_TRACKER_META: begin
            if (meta_write[id.bank].valid) fail("two tracker meta writes in one cycle");
            meta_write[id.bank] = slot;
          end
          MACRO_SHADOW_LRU:   lru_write[id.bank] = slot;
          MACRO_SHADOW_TAG:   begin
            if (id.index < 0 || id.index > 3)
              fail($sformatf("shadow tag macro index unreadable in %s", entry.instance_name));
            else
              shadow_tag_write[id.bank][id.index] = slot;
          end
          MACRO_HIST:         begin
            if (id.index < 0 || id.index > 7)
              fail($sformatf("histogram index unreadable in %s", entry.instance_name));
            else
              hist_write[id.index] = slot;
          end
          MACRO_BUDGET:       budget_write = slot;
          MACRO_COUNT:        count_write = slot;
          default:            ;
        endcase
      end

      for (int bank = 0; bank < 2; bank++) begin
        tracker_cycle(bank, tag_write[bank], meta_write[bank]);
        follower[bank].edge_writes(tag_write[bank], meta_write[bank]);
        if (now_cycle % 4096 == 0)
          follower[bank].check_members();
      end
      for (int bank = 0; bank < 2; bank++)
        shadow_cycle(bank, lru_write[bank], shadow_tag_write[bank]);
      for (int macro = 0; macro < 8; macro++)
        if (hist_write[macro].valid)
          hist_cycle(macro, hist_write[macro].row, hist_write[macro].data[63:0]);
      if (budget_write.valid)
        budget_cycle(budget_write.row, budget_write.data[27:0]);
      if (count_write.valid)
        count_cycle(count_write.row, count_write.data[27:0]);
      excess_window();
      limit_cycle();
      pause_watch();
    endfunction

    // ------------------------------------------------------------------------
    // Tracker
    // ------------------------------------------------------------------------

    // A TICK write lands in some cycle between its request and its
    // acknowledge, and the tick's value and phase after it are not given.
    // An update written in that span may take either lifetime, a tick
    // counted across it is not compared, and the phase is learned again.
    int     lifetime_before;
    longint tick_open_from;
    longint tick_open_to;

    function void tick_write_started();
      tick_open_from = now_cycle;
      tick_open_to   = longint'(1) << 40;
    endfunction

    function void tick_written(int shift, int life);
      lifetime_before = lifetime;
      tick_shift      = shift;
      lifetime        = life;
      tick_open_to    = now_cycle;
      follower[0].tick_restart();
      follower[1].tick_restart();
    endfunction

    function bit tick_open(longint first, longint last);
      return last >= tick_open_from && first <= tick_open_to;
    endfunction

    function void tracker_cycle(int bank, write_slot_t tag_write, write_slot_t meta_write);
      if (!tag_write.valid && !meta_write.valid)
        return;
      if (phase == PHASE_SWEEP) begin
        sweep_tracker(bank, tag_write, meta_write);
        return;
      end
      if (phase != PHASE_READY) begin
        fail($sformatf("tracker bank %0d written before the sweep", bank));
        return;
      end
      if (tag_write.valid && tag_write.data[0]) begin
        if (!meta_write.valid || meta_write.row != tag_write.row) begin
          fail($sformatf("bank %0d row %0d: tag write without the meta write of the same row",
                         bank, tag_write.row));
          return;
        end
        access_write(bank, tag_write.row, tag_write.data[38:0], meta_write.data[38:0]);
        return;
      end
      if (tag_write.valid)
        clear_write(bank, tag_write.row, tag_write.data[38:0]);
      if (meta_write.valid)
        link_write(bank, meta_write.row, meta_write.data[38:0],
                   tag_write.valid && tag_write.row == meta_write.row);
    endfunction

    function void sweep_tracker(int bank, write_slot_t tag_write, write_slot_t meta_write);
      sweep_last_write = now_cycle;
      if (tag_write.valid) begin
        if (tag_write.data[38:0] != 0)
          fail($sformatf("sweep tag word of bank %0d row %0d is %h", bank, tag_write.row,
                         tag_write.data[38:0]));
        sweep_tag[bank][tag_write.row] = 1'b1;
      end
      if (meta_write.valid) begin
        bit [38:0] expected;
        expected = 39'(((meta_write.row + 1) % TRACKER_ROWS)) << 19;
        if (meta_write.data[38:0] != expected)
          fail($sformatf("sweep meta word of bank %0d row %0d is %h, expected %h", bank,
                         meta_write.row, meta_write.data[38:0], expected));
        sweep_meta[bank][meta_write.row] = 1'b1;
      end
    endfunction

    function void access_write(int bank, int row, bit [38:0] tag_data, bit [38:0] meta_data);
      access_item head;
      access_item members[$];
      int         followers[$];
      int         taken;
      bit         hit;
      bit         saturated;
      bit [38:0]  expected_tag;

      // skip accesses that were left over from a saturated entry
      while (tracker_pending[bank].size() > 0 && tracker_pending[bank][0].may_fold &&
             !(tracker_pending[bank][0].row == row &&
               tracker_pending[bank][0].tracker_tag == tag_data[22:1])) begin
        access_item leftover;
        leftover = tracker_pending[bank].pop_front();
        if (leftover.write && !tracker.rows[bank][leftover.row].write_seen)
          fail($sformatf("access %0d taken as folded but its write flag is not in row %0d",
                         leftover.id, leftover.row));
        tracker.apply(leftover.page, leftover.region, leftover.write);
        page_latency(leftover, leftover.fold_cycle);
        folded_accesses++;
      end

      if (tracker_pending[bank].size() == 0) begin
        fail($sformatf("bank %0d row %0d written (tag %h) with no access pending", bank, row,
                       tag_data));
        return;
      end
      head = tracker_pending[bank][0];
      if (head.row != row) begin
        fail($sformatf("bank %0d wrote row %0d, the oldest access (%0d, captured %0d) is row %0d",
                       bank, row, head.id, head.cycle, head.row));
        return;
      end

      // mergeable followers of the head
      for (int index = 1; index < tracker_pending[bank].size(); index++) begin
        access_item later;
        later = tracker_pending[bank][index];
        if (later.row != row)
          continue;
        if (later.page != head.page || later.cycle > now_cycle - 2)
          break;
        followers.push_back(index);
      end

      // The fields before the access come from the queue follower, which
      // keeps the tail registers, and its states fix the entry's count and
      // tick. The count and tick are open only across a TICK write.
      hit = tracker.is_hit(bank, row, head.tracker_tag);
      begin
        longint captures[$];
        int     lifetimes[$];
        bit     open;
        string  problem;
        captures.push_back(head.cycle);
        foreach (followers[index])
          captures.push_back(tracker_pending[bank][followers[index]].cycle);
        open = tick_open(captures[0], now_cycle);
        lifetimes.push_back(lifetime);
        if (tick_open(now_cycle, now_cycle) && lifetime_before != lifetime)
          lifetimes.push_back(lifetime_before);
        taken = follower[bank].judge_access(row, hit, meta_data, captures, open, lifetimes,
                                            saturated, problem);
        if (taken == 0) begin
          fail($sformatf("bank %0d row %0d access %0d (captured %0d): %s", bank, row, head.id,
                         head.cycle, problem));
          taken     = 1;
          saturated = 1'b0;
        end
      end

      // tail and append coverage
      if (row_known_tail[bank][row]) begin
        if (hit) hit_on_tail++;
        else     miss_on_tail++;
      end
      if (now_cycle - row_link_cycle[bank][row] <= 3)
        touch_after_append++;
      if (hit) hits++;
      else     misses++;

      // consume the entry
      members.push_back(head);
      for (int index = 0; index < taken - 1; index++)
        members.push_back(tracker_pending[bank][followers[index]]);
      for (int index = taken - 2; index >= 0; index--)
        tracker_pending[bank].delete(followers[index]);
      void'(tracker_pending[bank].pop_front());
      if (saturated)
        for (int index = taken - 1; index < followers.size(); index++) begin
          tracker_pending[bank][followers[index] - taken].may_fold   = 1'b1;
          tracker_pending[bank][followers[index] - taken].fold_cycle = now_cycle;
        end
      foreach (members[index]) begin
        tracker.apply(members[index].page, members[index].region, members[index].write);
        page_latency(members[index], now_cycle);
      end
      folded_accesses += taken - 1;

      expected_tag = tracker.tag_word(bank, row);
      if (tag_data != expected_tag)
        fail($sformatf("bank %0d row %0d tag word %h, expected %h (access %0d, page %h)", bank,
                       row, tag_data, expected_tag, head.id, head.page));

      // meta word
      if (meta_data[38:30] != 0)
        fail($sformatf("bank %0d row %0d meta bits [38:30] set: %h", bank, row, meta_data));
      if (meta_data[18:16] != freq_level(meta_data[7:0]))
        fail($sformatf("bank %0d row %0d level %0d for frequency %0d", bank, row,
                       meta_data[18:16], meta_data[7:0]));
      if (meta_data[29:19] != row_next[bank][row])
        fail($sformatf("bank %0d row %0d next link %0d changed by an access, expected %0d",
                       bank, row, meta_data[29:19], row_next[bank][row]));
    endfunction

    function void page_latency(access_item item, longint write_cycle);
      int latency;
      latency = int'(write_cycle - item.cycle);
      if (latency > worst_page_latency_all)
        worst_page_latency_all = latency;
      if (item.bounded && measure_latency) begin
        bounded_pages++;
        if (latency > worst_page_latency)
          worst_page_latency = latency;
        if (latency > 6)
          fail($sformatf("page write of access %0d (captured %0d, lane %0d) at E%0d, bound 6",
                         item.id, item.cycle, item.lane, latency));
      end
    endfunction

    function void clear_write(int bank, int row, bit [38:0] data);
      tracker_row_t entry;
      int           region;
      if (data != 0) begin
        fail($sformatf("bank %0d row %0d invalid tag word with data %h", bank, row, data));
        return;
      end
      entry = tracker.rows[bank][row];
      grants_now++;
      grant_bank   = bank;
      grant_row    = row;
      grant_page   = entry.page;
      grant_region = entry.region;
      if (!entry.valid)
        return;

      // demotion of a tracked page
      region = entry.region;
      commands_built++;
      command_fifo.push_back({4'h1, entry.region, entry.page, entry.write_seen, 19'd0});
      demoted_pages.push_back(longint'(entry.page));
      demotions_epoch[region]++;
      demotions_region[region]++;
      if (excess[region] > 0) begin
        excess[region]--;
        charged[region]++;
        if (excess_open[region] > excess[region])
          excess_open[region] = excess[region];
      end else if (old_excess[region] > 0 && now_cycle - excess_cycle[region] <= 24)
        old_excess[region]--;
      else
        fail($sformatf("page %h of region %0d demoted with no excess owed", entry.page, region));
      tracker.demote(bank, row);
    endfunction

    function void link_write(int bank, int row, bit [38:0] data, bit demoted);
      int freq;
      int level;
      int expiry;
      int next;
      freq   = data[7:0];
      expiry = data[15:8];
      level  = data[18:16];
      next   = data[29:19];
      if (data[38:30] != 0)
        fail($sformatf("bank %0d row %0d meta bits [38:30] set: %h", bank, row, data));
      if (level != freq_level(freq))
        fail($sformatf("bank %0d row %0d level %0d for frequency %0d in a link write", bank, row,
                       level, freq));
      // the fields themselves are judged by the queue follower
      if (demoted && (freq != 0 || level != 0 || expiry != 0))
        fail($sformatf("bank %0d row %0d demoted with meta %h", bank, row, data));
      row_next[bank][row]       = next;
      row_known_tail[bank][row] = 1'b0;
      if (next != row) begin
        row_known_tail[bank][next] = 1'b1;
        row_link_cycle[bank][next] = now_cycle;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Shadow tags
    // ------------------------------------------------------------------------

    function bit may_discard(access_item item);
      return !item.exact && (!item.bounded || skips_possible);
    endfunction

    function bit shadow_tags_match(shadow_result_t result, int bank, int set,
                                   write_slot_t tag_writes[4]);
      for (int macro = 0; macro < 4; macro++) begin
        bit expect_write;
        expect_write = !result.hit && macro == result.tag_macro;
        if (tag_writes[macro].valid != expect_write)
          return 1'b0;
        if (expect_write) begin
          if (tag_writes[macro].row != set)
            return 1'b0;
          for (int slot = 0; slot < 4; slot++) begin
            bit [31:0] seen;
            bit [31:0] wanted;
            seen   = tag_writes[macro].data[32*slot +: 32];
            wanted = result.tag_word[32*slot +: 32];
            if (seen[25] != wanted[25])
              return 1'b0;
            if (wanted[25] && seen[24:0] != wanted[24:0])
              return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function void shadow_cycle(int bank, write_slot_t lru_write, write_slot_t tag_writes[4]);
      bit any_tag;
      any_tag = 1'b0;
      for (int macro = 0; macro < 4; macro++)
        any_tag |= tag_writes[macro].valid;
      if (!lru_write.valid && !any_tag)
        return;

      // bits [31:26] of a way slot carry nothing and are written as zero
      for (int macro = 0; macro < 4; macro++)
        if (tag_writes[macro].valid)
          for (int slot = 0; slot < 4; slot++)
            if (tag_writes[macro].data[32*slot + 26 +: 6] != 0)
              fail($sformatf("shadow bank %0d macro %0d set %0d slot %0d written with %h",
                             bank, macro, tag_writes[macro].row, slot,
                             tag_writes[macro].data[32*slot +: 32]));

      if (phase == PHASE_SWEEP) begin
        sweep_last_write = now_cycle;
        if (lru_write.valid) begin
          if (lru_write.data[63:0] != LRU_INITIAL)
            fail($sformatf("sweep LRU word of bank %0d set %0d is %h", bank, lru_write.row,
                           lru_write.data[63:0]));
          sweep_lru[bank][lru_write.row] = 1'b1;
        end
        for (int macro = 0; macro < 4; macro++)
          if (tag_writes[macro].valid) begin
            for (int slot = 0; slot < 4; slot++)
              if (tag_writes[macro].data[32*slot + 25])
                fail($sformatf("sweep left a valid way in bank %0d macro %0d set %0d", bank,
                               macro, tag_writes[macro].row));
            sweep_shadow_tag[bank][macro][tag_writes[macro].row] = 1'b1;
          end
        return;
      end
      if (phase != PHASE_READY) begin
        fail($sformatf("shadow bank %0d written before the sweep", bank));
        return;
      end
      if (!lru_write.valid) begin
        fail($sformatf("shadow bank %0d tag write without an LRU write", bank));
        return;
      end
      if (shadow_write_parity[bank] >= 0 && shadow_write_parity[bank] != int'(now_cycle & 1))
        fail($sformatf("shadow bank %0d wrote on edges of both parities", bank));
      shadow_write_parity[bank] = int'(now_cycle & 1);

      while (shadow_pending[bank].size() > 0) begin
        access_item     head;
        shadow_result_t result;
        head = shadow_pending[bank][0];
        if (head.cycle > now_cycle - 2)
          break;
        result = shadow.predict(bank, head.shadow_set, head.shadow_tag, head.shift);
        if (head.shadow_set == lru_write.row && result.lru_word == lru_write.data[63:0] &&
            shadow_tags_match(result, bank, lru_write.row, tag_writes)) begin
          hist_expect update;
          shadow.commit(bank, head.shadow_set, head.shadow_tag, result);
          void'(shadow_pending[bank].pop_front());
          if (result.hit) shadow_hits++;
          else            shadow_misses++;
          update           = new();
          update.access    = head;
          update.bucket    = result.bucket;
          update.macro     = head.region >> 3;
          update.row       = histogram_model::row_of(head.region, result.bucket);
          update.lru_cycle = now_cycle;
          hist_fifo.push_back(update);
          return;
        end
        if (!may_discard(head)) begin
          fail($sformatf("shadow bank %0d wrote set %0d LRU %h, expected set %0d LRU %h for access %0d (captured %0d)",
                         bank, lru_write.row, lru_write.data[63:0], head.shadow_set,
                         result.lru_word, head.id, head.cycle));
          void'(shadow_pending[bank].pop_front());
          return;
        end
        discarded.push_back(shadow_pending[bank].pop_front());
      end
      fail($sformatf("shadow bank %0d wrote set %0d with no sample pending", bank, lru_write.row));
    endfunction

    // ------------------------------------------------------------------------
    // Histograms and selector
    // ------------------------------------------------------------------------

    function void hist_cycle(int macro, int row, bit [63:0] data);
      if (phase == PHASE_SWEEP) begin
        sweep_last_write = now_cycle;
        if (data != 0)
          fail($sformatf("sweep histogram word of macro %0d row %0d is %h", macro, row, data));
        sweep_hist[macro][row] = 1'b1;
        return;
      end
      if (phase != PHASE_READY) begin
        fail($sformatf("histogram %0d written before the sweep", macro));
        return;
      end

      // read and clear of the walk
      if (data == 0) begin
        int region;
        if (!walk_active) begin
          walk_active     = 1'b1;
          walk_start_seen = now_cycle;
          foreach (clear_first[index]) begin
            clear_first[index] = NEVER;
            clear_last[index]  = NEVER;
          end
          target_copy = target_share;
          selector.start_walk();
          foreach (demotions_epoch[index])
            demotions_epoch[index] = 0;
        end
        if (clear_first[macro] == NEVER)
          clear_first[macro] = now_cycle;
        clear_last[macro] = now_cycle;
        region = histogram_model::region_of(macro, row);
        selector.record_read(region, row % 16, hist.row_word(macro, row));
        hist.clear_row(macro, row);
        return;
      end

      // counter increment
      if (hist_fifo.size() == 0) begin
        fail($sformatf("histogram %0d row %0d written with %h and no bucket pending", macro, row,
                       data));
        return;
      end
      begin
        hist_expect update;
        bit [63:0]  expected;
        int         latency;
        update = hist_fifo.pop_front();
        if (update.macro != macro || update.row != row) begin
          fail($sformatf("histogram %0d row %0d written, expected macro %0d row %0d (access %0d bucket %0d)",
                         macro, row, update.macro, update.row, update.access.id, update.bucket));
          return;
        end
        if (walk_active && clear_first[macro] != NEVER &&
            update.access.cycle >= clear_first[macro] && clear_last[macro] >= now_cycle - 4)
          fail($sformatf("sample of access %0d captured at %0d counted while histogram %0d is read",
                           update.access.id, update.access.cycle, macro));
        hist.increment(update.access.region, update.bucket);
        if (window_watch)
          window_counted[update.access.id] = 1'b1;
        expected = hist.row_word(macro, row);
        if (data != expected)
          fail($sformatf("histogram %0d row %0d word %h, expected %h (region %0d bucket %0d)",
                         macro, row, data, expected, update.access.region, update.bucket));
        samples_counted++;
        latency = int'(now_cycle - update.access.cycle);
        if (latency > worst_hist_latency_all)
          worst_hist_latency_all = latency;
        if (update.access.bounded && measure_latency) begin
          bounded_samples++;
          if (latency > worst_hist_latency)
            worst_hist_latency = latency;
          if (latency > 7)
            fail($sformatf("histogram write of access %0d (captured %0d, lane %0d) at E%0d, bound 7",
                           update.access.id, update.access.cycle, update.access.lane, latency));
        end
      end
    endfunction

    function void budget_cycle(int region, bit [27:0] data);
      int expected;
      int resident;
      if (phase == PHASE_SWEEP) begin
        sweep_last_write = now_cycle;
        if (data != 0)
          fail($sformatf("sweep budget of region %0d is %h", region, data));
        sweep_budget[region] = 1'b1;
        return;
      end
      if (!walk_active) begin
        fail($sformatf("budget of region %0d written outside an epoch walk", region));
        return;
      end
      if (!selector.region_complete(region))
        fail($sformatf("budget of region %0d written before its histogram rows were read", region));
      expected = selector.budget(region, target_copy[region], ratio_shift);
      if (data != expected)
        fail($sformatf("budget of region %0d is %0d, expected %0d (total %0d, share %0d, ratio %0d)",
                       region, data, expected, selector.total(region), target_copy[region],
                       ratio_shift));
      budget_rows[region] = data;
      budget_writes++;

      // the excess replaces what the region still owed
      resident             = tracker.resident[region];
      old_excess[region]   = excess[region];
      excess[region]       = selector_model::excess(resident, data);
      excess_cycle[region] = now_cycle;
      excess_epoch[region] = excess[region];
      excess_open[region]  = 0;
      charged[region]      = 0;

      // The new excess replaces the old at the end of the third cycle after
      // the budget write, so a grant in that cycle finds its unit gone.
      if (excess[region] == 0 && old_excess[region] > 0) begin
        zero_excess_cycle  = now_cycle + 3;
        zero_excess_region = region;
      end

      // a pause that may have ended already no longer makes a sure restart
      if (excess[region] != 0) begin
        scan_serial        = ++serial_source;
        scan_restart_cycle = now_cycle;
        if (pause_sure_cycle < now_cycle - 1)
          pause_serial = 0;
      end

      // a new excess well above zero surely restarts both scans
      if (excess[region] >= 8) begin
        restart_cycle = now_cycle;
        scan_pops     = '{0, 0};
      end

      budget_seen[region] = now_cycle;
      if (region == REGIONS - 1) begin
        walk_active    = 1'b0;
        walk_end_cycle = now_cycle;
        walks_seen++;
        for (int macro = 0; macro < 8; macro++) begin
          window_first.push_back(clear_first[macro]);
          window_last.push_back(clear_last[macro]);
          window_macro.push_back(macro);
        end
      end
    endfunction

    // A count read a few cycles away from the budget write may see a later
    // gain of the region, so the excess bound follows the count for a while.
    // The units added so stay open, because the unit may have read the count
    // before the gain and never owe them.
    function void excess_window();
      for (int region = 0; region < REGIONS; region++)
        if (now_cycle > excess_cycle[region] && now_cycle - excess_cycle[region] <= 16) begin
          int candidate;
          candidate = selector_model::excess(tracker.resident[region] + charged[region],
                                             budget_rows[region]);
          if (candidate > excess_epoch[region]) begin
            excess[region]      += candidate - excess_epoch[region];
            excess_open[region] += candidate - excess_epoch[region];
            excess_epoch[region] = candidate;
          end
        end
    endfunction

    function void count_cycle(int region, bit [27:0] data);
      if (phase == PHASE_SWEEP) begin
        sweep_last_write = now_cycle;
        if (data != 0)
          fail($sformatf("sweep resident count of region %0d is %h", region, data));
        sweep_count[region] = 1'b1;
        return;
      end
      if (data[12:0] > 4096 || data[27:13] != 0)
        fail($sformatf("resident count of region %0d written as %h", region, data));
      count_macro[region] = data[12:0];
    endfunction

    // ------------------------------------------------------------------------
    // Migration commands
    // ------------------------------------------------------------------------

    function void command_sent(bit [63:0] command);
      commands_sent++;
      if (command_fifo.size() == 0) begin
        fail($sformatf("migration command %h with no demotion seen", command));
        return;
      end
      begin
        bit [63:0] expected;
        expected = command_fifo.pop_front();
        if (command != expected)
          fail($sformatf("migration command %h, expected %h", command, expected));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Demotion limit
    // ------------------------------------------------------------------------

    // One cycle of grants. The judge decides on them, and the paced model
    // follows the first candidate of each clearing that the port places.
    function void limit_cycle();
      int count_before;
      int limit_before;
      bit granted_before;
      if (phase != PHASE_READY)
        return;
      if (grants_now > 1)
        fail($sformatf("%0d demotion grants in one cycle", grants_now));
      count_before   = limit.count;
      limit_before   = limit.limit;
      granted_before = limit.last_grant == now_cycle - 1;
      judge.step(now_cycle, grants_now > 0, limit.limit);
      void'(limit.step(now_cycle, grants_now > 0));
      while (limit.epochs.size() < judge.history.size())
        follow_clearing(limit.epochs.size());

      // grants in consecutive cycles, which a grant that does not reach the
      // limit, or a region with more than one unit left, must allow
      if (grants_now > 0 && granted_before) begin
        if (limit_before != 0)
          grant_pairs_limited++;
        if (grant_region == last_grant_region)
          grant_pairs_region++;
      end
      if (grants_now > 0)
        last_grant_region = grant_region;
      if (grants_now > 0 && now_cycle == zero_excess_cycle && grant_region == zero_excess_region)
        zero_excess_grants++;
      if (grants_now > 0 && now_cycle <= zero_excess_cycle)
        last_zero_grant = now_cycle;
      if (grants_now > 0 && limit.reached() && limit.count == limit.limit && limit.count == count_before + 1) begin
        reached_by_grant = now_cycle;
        if (granted_before)
          back_to_back_reached++;
      end
    endfunction

    // A scan pop of a demotable row is refused only by the limit, by a full
    // migration queue or with demotion disabled. The excess and the enable
    // are taken as known only well away from their last change.
    function bit grant_due(int bank, int row, int source, int level);
      tracker_row_t entry;
      int           region;
      entry = tracker.rows[bank][row];
      if (phase != PHASE_READY || !entry.valid || level > source)
        return 1'b0;
      region = entry.region;
      if (!demote_enabled || !demote_enable_known || now_cycle - demote_enable_cycle < 8)
        return 1'b0;
      if (walk_active || now_cycle - walk_end_cycle < 40)
        return 1'b0;
      if (excess[region] < 2 || now_cycle - excess_cycle[region] < 40)
        return 1'b0;
      if (commands_built - commands_sent > 4)
        return 1'b0;
      return reached_in(now_cycle) == 0;
    endfunction

    // The scans surely run in the pair read in the cycle before: demotion
    // enabled, some excess held well away from its last change, the limit
    // not reached around the read, room in the migration queue and no walk
    // or restart near. Then every free pair carries a scan pop.
    function bit scan_surely_active();
      longint read_cycle;
      bit     owed;
      read_cycle = now_cycle - 1;
      if (phase != PHASE_READY || !enable_firm(read_cycle, 1'b1))
        return 1'b0;
      if (walk_active || now_cycle - walk_end_cycle < 40 ||
          read_cycle <= scan_restart_cycle + SCAN_RESTART_SPAN)
        return 1'b0;
      owed = 1'b0;
      for (int region = 0; region < REGIONS; region++)
        if (excess_firm(region))
          owed = 1'b1;
      if (!owed || commands_built - commands_sent > 4)
        return 1'b0;
      return reached_in(read_cycle) == 0 && reached_in(read_cycle - 1) == 0 &&
             reached_in(now_cycle) == 0;
    endfunction

    // The scans pause while demotion is disabled, the limit is reached or
    // eight commands wait, and restart when the pause ends. Once a sure
    // pause has given way to a cycle in which nothing can hold them, the
    // restart is sure. With nothing owed they stay idle until a new excess.
    function void pause_watch();
      bit possible;
      bit sure;
      if (phase != PHASE_READY)
        return;
      if (excess_owed() == 0) begin
        pause_serial = 0;
        return;
      end
      possible = !enable_firm(now_cycle, 1'b1) || commands_built - commands_sent > 4 ||
                 (!limit_off() && reached_in(now_cycle) != 0);
      sure     = enable_firm(now_cycle, 1'b0) || reached_in(now_cycle) == 1 ||
                 commands_built - commands_sent >= 8;
      if (possible) begin
        pause_cycle = now_cycle;
        if (sure) begin
          if (pause_sure_cycle != now_cycle - 1)
            pause_sure_start = now_cycle;
          pause_sure_cycle = now_cycle;
          if (pause_serial == 0)
            pause_serial = ++serial_source;
        end
      end else if (pause_serial != 0) begin
        scan_serial        = pause_serial;
        scan_restart_cycle = now_cycle;
        pause_serial       = 0;
      end
    endfunction

    // no limit in force or on its way
    function bit limit_off();
      return limit.limit == 0 && limit.writes.size() == 0;
    endfunction

    // no pause can end deep inside a sure one
    function bit pause_ending(longint cycle);
      if (pause_sure_cycle >= cycle && pause_sure_start + SCAN_RESTART_SPAN <= cycle)
        return 1'b0;
      return cycle <= pause_cycle + SCAN_RESTART_SPAN;
    endfunction

    function void note_refusal_judged();
      refusals_judged++;
    endfunction

    function void follow_clearing(int epoch);
      epoch_record_t   record;
      clearing_bracket bracket;
      clearing_bracket prior;
      longint          clearing;
      longint          start;
      bracket  = judge.history[epoch];
      prior    = judge.openers[epoch];
      clearing = bracket.first();
      start    = prior.first();
      record.cycle          = clearing;
      record.grants         = bracket.total[clearing - bracket.low] - prior.total[start - prior.low];
      record.limit          = limit.limit;
      record.clearing_grant = bracket.granted[clearing - bracket.low];
      limit.epochs.push_back(record);
      limit.count = judge.total_next - bracket.total[clearing - bracket.low];

      // the cycle after the walk as the budget macro shows it
      bracket.holds_trace = walk_end_cycle + CLEAR_AFTER_BUDGET >= bracket.low &&
                            walk_end_cycle + CLEAR_AFTER_BUDGET <= bracket.high;
      trace_clearing[epoch] = walk_end_cycle + CLEAR_AFTER_BUDGET;
      trace_granted[epoch]  = judge.granted_in(walk_end_cycle + CLEAR_AFTER_BUDGET);
    endfunction

    // STATUS[3] in a cycle where every clearing cycle that the port allows
    // agrees, else -1
    function int reached_in(longint cycle);
      return judge.reached_known(cycle, limit.limit);
    endfunction

    function bit enable_firm(longint cycle, bit value);
      return demote_enable_known && demote_enabled == value && cycle - demote_enable_cycle >= 8;
    endfunction

    function bit excess_firm(int region);
      return excess[region] >= 2 && now_cycle - excess_cycle[region] >= 40;
    endfunction

    // The region that the walk is making, taken one at a time in order: the
    // lowest whose budget the walk has not yet written. Its hold (Otsego-TPE
    // specification, section 9) lies between the clear of its last histogram
    // row and the end of the 40 cycles after its budget write, which
    // excess_firm leaves out.
    function int walk_region();
      for (int region = 0; region < REGIONS; region++)
        if (budget_seen[region] < walk_start_seen)
          return region;
      return REGIONS;
    endfunction

    // A pop that the bank read in the cycle before. It belongs to the scan
    // pass when the scan may have been active then, and it must be a grant
    // when the scan surely was and the unit surely grants now.
    function void scan_pop(int bank, int row, bit demoted, bit judge);
      longint       read_cycle;
      int           reached_read;
      int           region;
      tracker_row_t entry;
      read_cycle   = now_cycle - 1;
      reached_read = reached_in(read_cycle);
      if (phase != PHASE_READY || restart_cycle == NEVER)
        return;
      if (!enable_firm(read_cycle, 1'b0) && reached_read != 1)
        scan_pops[bank]++;
      if (!judge || read_cycle < restart_cycle + 12 || scan_pops[bank] > TRACKER_ROWS - 4)
        return;
      entry  = tracker.rows[bank][row];
      region = demoted ? grant_region : entry.region;
      if (!(demoted || entry.valid) || !excess_firm(region))
        return;

      // the walk holds only the region that it is making, once its rows are read
      if (walk_active && region == walk_region() && selector.region_complete(region))
        return;
      if (!enable_firm(read_cycle, 1'b1) || reached_read != 0 || reached_in(now_cycle) != 0)
        return;
      if (commands_built - commands_sent > 4)
        return;
      scan_pops_judged++;
      if (!demoted)
        fail($sformatf("bank %0d refused row %0d of region %0d in cycle %0d with %0d of %0d demotions made and %0d owed",
                       bank, row, region, now_cycle, limit.count, limit.limit, excess[region]));
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function int demotions_region_total(int region);
      return demotions_region[region];
    endfunction

    // excess owed whichever count the unit read
    function int excess_sure();
      int total;
      total = 0;
      foreach (excess[region])
        total += excess[region] - excess_open[region];
      return total;
    endfunction

    function int excess_owed();
      int total;
      total = 0;
      foreach (excess[region])
        total += excess[region];
      return total;
    endfunction

    // samples still waiting long after their capture were dropped or skipped
    function void settle();
      for (int bank = 0; bank < 2; bank++)
        while (shadow_pending[bank].size() > 0 &&
               shadow_pending[bank][0].cycle < now_cycle - 200 &&
               may_discard(shadow_pending[bank][0]))
          discarded.push_back(shadow_pending[bank].pop_front());
    endfunction

    function bit quiet();
      settle();
      return tracker_pending[0].size() == 0 && tracker_pending[1].size() == 0 &&
             shadow_pending[0].size() == 0 && shadow_pending[1].size() == 0 &&
             hist_fifo.size() == 0;
    endfunction

    // skipped samples lie in a window of their histogram macro
    function int skips_in_windows(output int outside);
      int inside_count;
      inside_count = 0;
      outside = 0;
      foreach (discarded[index]) begin
        bit in_window;
        in_window = 1'b0;
        foreach (window_macro[window])
          if (window_macro[window] == discarded[index].region >> 3 &&
              discarded[index].cycle >= window_first[window] - 64 &&
              discarded[index].cycle <= window_last[window] + 4)
            in_window = 1'b1;
        if (in_window)
          inside_count++;
        else begin
          outside++;
          if (discarded[index].bounded)
            fail($sformatf("sample of access %0d (captured %0d, region %0d) lost outside a walk window",
                           discarded[index].id, discarded[index].cycle, discarded[index].region));
        end
      end
      return inside_count;
    endfunction

    // Window flag k is up from before the first read-and-clear of macro k
    // until after its last, and the flags follow one another. A sample
    // captured well inside that span is skipped when its region is in group
    // k and counted otherwise. The first two and last eight cycles of each
    // span are not judged, because the sample decision follows the capture
    // by a cycle or more and the flag may fall a few cycles after the last
    // read.
    function void judge_windows();
      int judged[8][3][2];
      for (int macro = 0; macro < 8; macro++) begin
        longint first;
        longint last;
        bit     missing;
        for (int kind = 0; kind < 3; kind++)
          for (int lane = 0; lane < 2; lane++)
            judged[macro][kind][lane] = 0;
        if (clear_first[macro] == NEVER) begin
          fail($sformatf("window of histogram %0d not seen in the watched walk", macro));
          continue;
        end
        first = clear_first[macro] + 2;
        last  = clear_last[macro] - 8;
        foreach (window_samples[index]) begin
          access_item item;
          int         group;
          bit         counted;
          item = window_samples[index];
          if (item.cycle < first || item.cycle > last)
            continue;
          group   = item.region >> 3;
          counted = window_counted.exists(item.id);
          if (group == macro) begin
            judged[macro][0][item.lane]++;
            if (counted)
              fail($sformatf("sample of access %0d (captured %0d, region %0d) counted inside the window of histogram %0d (%0d to %0d)",
                             item.id, item.cycle, item.region, macro, clear_first[macro],
                             clear_last[macro]));
          end else begin
            judged[macro][1 + group % 2][item.lane]++;
            if (!counted)
              fail($sformatf("sample of access %0d (captured %0d, region %0d) skipped inside the window of histogram %0d (%0d to %0d)",
                             item.id, item.cycle, item.region, macro, clear_first[macro],
                             clear_last[macro]));
          end
        end
        note($sformatf("window of histogram %0d, cycles %0d to %0d: samples judged on lanes 0 and 1, %0d and %0d of its own group, %0d and %0d of other even groups, %0d and %0d of other odd groups",
                       macro, clear_first[macro], clear_last[macro],
                       judged[macro][0][0], judged[macro][0][1], judged[macro][1][0],
                       judged[macro][1][1], judged[macro][2][0], judged[macro][2][1]));
        missing = 1'b0;
        for (int kind = 0; kind < 3; kind++)
          for (int lane = 0; lane < 2; lane++)
            if (judged[macro][kind][lane] == 0)
              missing = 1'b1;
        if (missing)
          fail($sformatf("window of histogram %0d: samples of its own group and of other even and odd groups are not all present on both lanes",
                         macro));
      end
      window_watch = 1'b0;
      window_samples.delete();
      window_counted.delete();
    endfunction

    function void report_pending();
      for (int bank = 0; bank < 2; bank++) begin
        if (tracker_pending[bank].size() > 0)
          fail($sformatf("%0d accesses of tracker bank %0d never written, oldest %0d captured %0d row %0d",
                         tracker_pending[bank].size(), bank, tracker_pending[bank][0].id,
                         tracker_pending[bank][0].cycle, tracker_pending[bank][0].row));
        if (shadow_pending[bank].size() > 0) begin
          int unresolved;
          unresolved = 0;
          foreach (shadow_pending[bank][index])
            if (may_discard(shadow_pending[bank][index]))
              discarded.push_back(shadow_pending[bank][index]);
            else
              unresolved++;
          if (unresolved > 0)
            fail($sformatf("%0d samples of shadow bank %0d never looked up", unresolved, bank));
          shadow_pending[bank].delete();
        end
      end
      if (hist_fifo.size() > 0)
        fail($sformatf("%0d bucket updates never written to the histograms", hist_fifo.size()));
    endfunction
  endclass

endpackage
