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
    int     walk_last;
    longint arrival[TRACKER_ROWS];

    function queue_state copy();
      queue_state twin;
      twin = new();
      twin.head       = head;
      twin.tail       = tail;
      twin.count      = count;
      twin.filled     = filled;
      twin.tail_freq  = tail_freq;
      twin.tail_level = tail_level;
      twin.walk_last  = walk_last;
      twin.arrival    = arrival;
      return twin;
    endfunction

    function bit same(queue_state other);
      return head == other.head && tail == other.tail && count == other.count &&
             filled == other.filled && tail_freq == other.tail_freq &&
             tail_level == other.tail_level && walk_last == other.walk_last;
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
        state.tail_freq[queue]  = 0;
        state.tail_level[queue] = 0;
      end
      state.tail[0]   = TRACKER_ROWS - 1;
      state.count[0]  = TRACKER_ROWS;
      state.filled[0] = 1'b1;
      state.walk_last = 0;
      foreach (state.arrival[row])
        state.arrival[row] = now_cycle;
      for (int row = 0; row < TRACKER_ROWS; row++) begin
        next_row[row]  = (row + 1) % TRACKER_ROWS;
        row_freq[row]  = 0;
        row_level[row] = 0;
        touched[row]   = NEVER;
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
        row_freq[meta_write.row]  = meta_write.data[7:0];
        row_level[meta_write.row] = meta_write.data[18:16];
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
          states[index].tail_freq[queue]  = meta_write.data[7:0];
          states[index].tail_level[queue] = meta_write.data[18:16];
        end
      end
    endfunction

    // one queue after a write cycle, as the bank updates it
    function void step_queue(queue_state state, int queue, bit popped, bit drained, bit append,
                             int row, int next, int freq, int level);
      if (append && (!state.filled[queue] || drained))
        state.head[queue] = row;
      else if (popped)
        state.head[queue] = next;
      if (append && !popped)
        state.count[queue]++;
      else if (!append && popped)
        state.count[queue]--;
      if (append) begin
        state.filled[queue]     = 1'b1;
        state.tail[queue]       = row;
        state.tail_freq[queue]  = freq;
        state.tail_level[queue] = level;
      end else if (drained)
        state.filled[queue] = 1'b0;
    endfunction

    function void pop(write_slot_t tag_write, write_slot_t meta_write);
      queue_state grown[$];
      bit         rule_met;
      bit         demoted;
      bit         linked;
      bit         may_demote;
      int         link_row;
      int         link_next;
      int         link_freq;
      int         link_level;

      pops++;
      demoted    = tag_write.valid;
      linked     = meta_write.valid;
      link_row   = meta_write.row;
      link_next  = meta_write.data[29:19];
      link_freq  = meta_write.data[7:0];
      link_level = meta_write.data[18:16];
      if (!demoted && !linked)
        silent_pops++;
      if (sb.excess_owed() > 0)
        demote_seen = now_cycle;
      may_demote = demoted || now_cycle - demote_seen <= 64;
      rule_met   = 1'b0;

      foreach (states[index]) begin
        queue_state state;
        int         walker;
        state  = states[index];
        walker = state.walker_queue();
        for (int source = 0; source < 8; source++) begin
          int row;
          bit single;
          int stored_freq;
          int stored_level;
          if (!state.filled[source])
            continue;
          if (source != walker && !may_demote)
            continue;
          row = state.head[source];
          if (demoted && row != tag_write.row)
            continue;
          if (linked && row != link_next)
            continue;
          single       = state.tail[source] == row;
          stored_freq  = single ? state.tail_freq[source] : row_freq[row];
          stored_level = single ? state.tail_level[source] : row_level[row];

          if (demoted) begin
            bit         link_expected;
            queue_state after;
            link_expected = state.filled[0] && !(source == 0 && single);
            if (link_expected != linked)
              continue;
            if (linked && (state.tail[0] != link_row || state.tail_freq[0] != link_freq ||
                           state.tail_level[0] != link_level))
              continue;
            if (demotion_allowed(state, source, row))
              rule_met = 1'b1;
            after = state.copy();
            for (int queue = 0; queue < 8; queue++)
              step_queue(after, queue, queue == source, queue == source && single, queue == 0,
                         row, next_row[row], 0, 0);
            after.arrival[row] = now_cycle;
            grown.push_back(after);
            continue;
          end

          // kept fields with and without the expiry halving
          for (int halve = 0; halve <= 1; halve++) begin
            int freq;
            int level;
            bit link_expected;
            freq  = halve ? stored_freq >> 1 : stored_freq;
            level = halve ? freq_level(freq) : stored_level;
            if (halve && (freq == stored_freq || !sb.may_be_expired(bank, row, now_cycle)))
              continue;
            link_expected = state.filled[level] && !(source == level && single);
            if (link_expected != linked)
              continue;
            if (linked && (state.tail[level] != link_row || state.tail_freq[level] != link_freq ||
                           state.tail_level[level] != link_level))
              continue;
            // a walker pop moves the walker on, a scan pop that is not
            // granted does not
            for (int scan = 0; scan <= 1; scan++) begin
              queue_state after;
              if (scan == 0 && source != walker)
                continue;
              if (scan == 1 && !may_demote)
                continue;
              after = state.copy();
              for (int queue = 0; queue < 8; queue++)
                step_queue(after, queue, queue == source, queue == source && single,
                           queue == level, row, next_row[row], freq, level);
              if (scan == 0)
                after.walk_last = source;
              after.arrival[row] = now_cycle;
              grown.push_back(after);
            end
          end
        end
      end

      // merge equal states, keeping the later arrival of each row
      states.delete();
      foreach (grown[index]) begin
        bit merged;
        merged = 1'b0;
        foreach (states[kept])
          if (!merged && states[kept].same(grown[index])) begin
            foreach (states[kept].arrival[row])
              if (grown[index].arrival[row] > states[kept].arrival[row])
                states[kept].arrival[row] = grown[index].arrival[row];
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
    function bit demotion_allowed(queue_state state, int source, int popped);
      string  problem;
      longint scan_start;
      int     popped_freq;
      int     popped_level;

      // the popped page itself, after the expiry rule
      popped_freq  = row_freq[popped];
      popped_level = row_level[popped];
      if (state.filled[source] && state.tail[source] == popped) begin
        popped_freq  = state.tail_freq[source];
        popped_level = state.tail_level[source];
      end
      if (popped_level > source &&
          !(sb.may_be_expired(bank, popped, now_cycle) && freq_level(popped_freq >> 1) <= source)) begin
        rule_problem = $sformatf("its level %0d is above its queue %0d", popped_level, source);
        return 1'b0;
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

    // tracker meta fields as last written
    int     row_freq[2][TRACKER_ROWS];
    int     row_level[2][TRACKER_ROWS];
    int     row_expiry[2][TRACKER_ROWS];
    int     row_next[2][TRACKER_ROWS];
    longint row_last_access[2][TRACKER_ROWS];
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
      tick_change_cycle = now_cycle;
      ratio_shift       = 2;
      skips_possible    = 1'b0;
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
      foreach (budget_rows[region]) begin
        budget_rows[region]        = 0;
        count_macro[region]        = 0;
        excess[region]             = 0;
        old_excess[region]         = 0;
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
      seen_tick_cycle  = NEVER;
      for (int bank = 0; bank < 2; bank++) begin
        for (int row = 0; row < TRACKER_ROWS; row++) begin
          sweep_tag[bank][row]      = 1'b0;
          sweep_meta[bank][row]     = 1'b0;
          row_freq[bank][row]       = 0;
          row_level[bank][row]      = 0;
          row_expiry[bank][row]     = 0;
          row_next[bank][row]       = (row + 1) % TRACKER_ROWS;
          row_last_access[bank][row] = NEVER;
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
    endfunction

    // ------------------------------------------------------------------------
    // Tracker
    // ------------------------------------------------------------------------

    // the tick as last seen in an access write, for the expiry of other rows
    int     seen_tick;
    longint seen_tick_cycle;
    longint tick_change_cycle = NEVER;

    function bit may_be_expired(int bank, int row, longint cycle);
      longint lifetime_cycles;
      int     distance;
      if (row_last_access[bank][row] == NEVER)
        return 1'b1;

      // ticks counted under an older TICK setting cannot be followed
      if (row_last_access[bank][row] <= tick_change_cycle || seen_tick_cycle <= tick_change_cycle)
        return 1'b1;
      lifetime_cycles = longint'(lifetime - 1) << tick_shift;
      if ((cycle - row_last_access[bank][row]) >= lifetime_cycles)
        return 1'b1;
      if (seen_tick_cycle == NEVER)
        return 1'b0;
      distance = (seen_tick + int'((cycle - seen_tick_cycle) >> tick_shift) -
                  row_expiry[bank][row]) & 255;
      return distance < 130 || distance >= 254;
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
      int         freq_now;
      int         freq_old;
      int         taken;
      bit         hit;
      bit         found;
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

      // The frequency tells how many accesses the entry folded. The written
      // expiry gives the entry's tick, so the expiry of the row as last written
      // decides the halving. Other halvings are taken only when no count fits,
      // because the walker may have renewed an expired tail row unseen.
      hit      = tracker.is_hit(bank, row, head.tracker_tag);
      freq_now = meta_data[7:0];
      freq_old = row_freq[bank][row];
      found    = 1'b0;
      taken    = 1;
      saturated = 1'b0;
      begin
        int entry_tick;
        int shifts[$];
        entry_tick = (int'(meta_data[15:8]) - lifetime) & 255;
        seen_tick       = entry_tick;
        seen_tick_cycle = head.cycle;
        if (((entry_tick - row_expiry[bank][row]) & 255) < 128)
          shifts.push_back(1);
        else
          shifts.push_back(0);
        if (may_be_expired(bank, row, head.cycle))
          for (int shift = 0; shift <= 8; shift++)
            if (shift != shifts[0])
              shifts.push_back(shift);
        foreach (shifts[choice])
          for (int count = 1; count <= followers.size() + 1 && !found; count++) begin
            int expected;
            expected = hit ? (freq_old >> shifts[choice]) + count : count;
            if (expected > 255)
              expected = 255;
            if (expected == freq_now) begin
              found     = 1'b1;
              taken     = count;
              saturated = (freq_now == 255);
            end
          end
      end
      if (!found)
        fail($sformatf("bank %0d row %0d: frequency %0d after %s of %0d (was %0d, %0d mergeable)",
                       bank, row, freq_now, hit ? "a hit" : "a miss", head.id, freq_old,
                       followers.size()));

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
      if (meta_data[18:16] != freq_level(freq_now))
        fail($sformatf("bank %0d row %0d level %0d for frequency %0d", bank, row,
                       meta_data[18:16], freq_now));
      if (meta_data[29:19] != row_next[bank][row])
        fail($sformatf("bank %0d row %0d next link %0d changed by an access, expected %0d",
                       bank, row, meta_data[29:19], row_next[bank][row]));
      row_freq[bank][row]        = freq_now;
      row_level[bank][row]       = meta_data[18:16];
      row_expiry[bank][row]      = meta_data[15:8];
      row_last_access[bank][row] = members[members.size() - 1].cycle;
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
      end else if (old_excess[region] > 0 && now_cycle - excess_cycle[region] <= 24)
        old_excess[region]--;
      else
        fail($sformatf("page %h of region %0d demoted with no excess owed", entry.page, region));
      tracker.demote(bank, row);
      row_freq[bank][row]        = 0;
      row_level[bank][row]       = 0;
      row_expiry[bank][row]      = 0;
      row_last_access[bank][row] = NEVER;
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
      if (demoted) begin
        if (freq != 0 || level != 0 || expiry != 0)
          fail($sformatf("bank %0d row %0d demoted with meta %h", bank, row, data));
      end else if (!may_be_expired(bank, row, now_cycle)) begin
        if (freq != row_freq[bank][row] || expiry != row_expiry[bank][row])
          fail($sformatf("bank %0d row %0d link write carries frequency %0d expiry %0d, row has %0d and %0d",
                         bank, row, freq, expiry, row_freq[bank][row], row_expiry[bank][row]));
      end else begin
        bit halved;
        halved = 1'b0;
        for (int shift = 0; shift <= 8; shift++)
          if (freq == (row_freq[bank][row] >> shift))
            halved = 1'b1;
        if (!halved)
          fail($sformatf("bank %0d row %0d link write carries frequency %0d, row has %0d",
                         bank, row, freq, row_freq[bank][row]));
      end
      row_freq[bank][row]       = freq;
      row_level[bank][row]      = level;
      row_expiry[bank][row]     = expiry;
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
      charged[region]      = 0;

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
    function void excess_window();
      for (int region = 0; region < REGIONS; region++)
        if (now_cycle > excess_cycle[region] && now_cycle - excess_cycle[region] <= 16) begin
          int candidate;
          candidate = selector_model::excess(tracker.resident[region] + charged[region],
                                             budget_rows[region]);
          if (candidate > excess_epoch[region]) begin
            excess[region]      += candidate - excess_epoch[region];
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
    // Queries
    // ------------------------------------------------------------------------

    function int demotions_region_total(int region);
      return demotions_region[region];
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
