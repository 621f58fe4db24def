// ----------------------------------------------------------------------------
// tpe_tb_pkg.sv
// Scoreboard and traffic helpers of the testbench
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

  class scoreboard;

    // models
    tracker_model   tracker;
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
      shadow   = new();
      hist     = new();
      selector = new();
      phase    = PHASE_RESET;
      measure_latency = 1'b1;
      config_reset();
      clear_statistics();
    endfunction

    function void config_reset();
      sample_shift   = 0;
      tick_shift     = 10;
      lifetime       = 16;
      ratio_shift    = 2;
      skips_possible = 1'b0;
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
        shadow_pending[item.shadow_bank].push_back(item);
      end
      return item;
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

      for (int bank = 0; bank < 2; bank++)
        tracker_cycle(bank, tag_write[bank], meta_write[bank]);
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

    function bit may_be_expired(int bank, int row, longint cycle);
      longint lifetime_cycles;
      int     distance;
      if (row_last_access[bank][row] == NEVER)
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
      return !item.bounded || skips_possible;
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
      int in_windows;
      in_windows  = 0;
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
          in_windows++;
        else begin
          outside++;
          if (discarded[index].bounded)
            fail($sformatf("sample of access %0d (captured %0d, region %0d) lost outside a walk window",
                           discarded[index].id, discarded[index].cycle, discarded[index].region));
        end
      end
      return in_windows;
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
