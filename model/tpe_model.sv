// ----------------------------------------------------------------------------
// tpe_model.sv
// Transaction-level reference model of the placement engine
// ----------------------------------------------------------------------------

package tpe_model_pkg;

  // ==========================================================================
  // Hashes and encodings
  // ==========================================================================

  localparam int TRACKER_ROWS = 2048;
  localparam int SHADOW_SETS  = 256;
  localparam int SHADOW_WAYS  = 16;
  localparam int REGIONS      = 64;
  localparam int BUCKETS      = 32;
  localparam int BUDGET_MAX   = (1 << 28) - 1;

  function automatic bit [11:0] tracker_hash(bit [33:0] page);
    return page[11:0] ^ page[23:12] ^ {2'b00, page[33:24]};
  endfunction

  function automatic bit [8:0] shadow_hash(bit [33:0] page);
    return page[8:0] ^ page[17:9] ^ page[26:18] ^ {2'b00, page[33:27]};
  endfunction

  function automatic bit [6:0] sample_hash(bit [33:0] page);
    return page[6:0] ^ page[29:23];
  endfunction

  function automatic bit is_sampled(bit [33:0] page, int shift);
    bit [6:0] mask;
    mask = 7'((1 << shift) - 1);
    return (sample_hash(page) & mask) == 0;
  endfunction

  function automatic bit [2:0] freq_level(int freq);
    for (int bit_index = 7; bit_index >= 1; bit_index--)
      if (freq[bit_index])
        return 3'(bit_index);
    return 3'd0;
  endfunction

  // hit at stack position, or -1 for a miss
  function automatic int bucket_of(int position, int shift);
    int scaled;
    if (position < 0)
      return 31;
    scaled = ((position + 1) << shift) - 1;
    return (scaled > 30) ? 30 : scaled;
  endfunction

  // page number back from the tracker tag, bank and row
  function automatic bit [33:0] page_from_tracker(bit [21:0] tag, int bank, int row);
    bit [33:0] page;
    bit [11:0] hash;
    page[33:12] = tag;
    hash        = 12'({row[10:0], bank[0]});
    page[11:0]  = hash ^ page[23:12] ^ {2'b00, page[33:24]};
    return page;
  endfunction

  // ==========================================================================
  // Time tick and expiry
  // ==========================================================================

  // The tick in cycle c is ((c + x) >> shift) mod 256 for an offset x below
  // 256 << shift. The offsets that agree with what was seen form one arc,
  // which is empty at length 0.
  typedef struct {
    int start;
    int length;
  } tick_arc_t;

  // meta fields of a row, with an expiry of -1 where it is not known
  typedef struct {
    int freq;
    int expiry;
    int level;
  } meta_fields_t;

  localparam int TICK_OPTIONS_MAX = 3;

  function automatic int tick_span(int shift);
    return 256 << shift;
  endfunction

  function automatic tick_arc_t tick_arc_full(int shift);
    return '{start: 0, length: tick_span(shift)};
  endfunction

  function automatic bit tick_arc_known(tick_arc_t arc, int shift);
    return arc.length < tick_span(shift);
  endfunction

  function automatic int tick_at(longint cycle, int offset, int shift);
    longint position;
    position = (cycle % tick_span(shift)) + offset;
    return int'((position >> shift) & 255);
  endfunction

  // offsets under which a tick lies between the ticks of two cycles
  function automatic tick_arc_t tick_arc_for(longint first, longint last, int tick, int shift);
    longint span;
    longint start;
    tick_arc_t arc;
    span  = tick_span(shift);
    start = (longint'(tick) << shift) - (last % span);
    arc.start  = int'(((start % span) + span) % span);
    arc.length = int'((longint'(1) << shift) + (last - first));
    if (arc.length > span)
      arc.length = int'(span);
    return arc;
  endfunction

  // Arcs shorter than half the span meet in one arc at most.
  function automatic tick_arc_t tick_arc_meet(tick_arc_t one, tick_arc_t other, int shift);
    int        span;
    int        offset;
    int        high;
    tick_arc_t result;
    span = tick_span(shift);
    if (one.length >= span)
      return other;
    if (other.length >= span)
      return one;
    result = '{start: 0, length: 0};
    if (one.length == 0 || other.length == 0)
      return result;
    offset = ((other.start - one.start) % span + span) % span;
    high   = (offset + other.length < one.length) ? offset + other.length : one.length;
    if (high > offset) begin
      result.start  = (one.start + offset) % span;
      result.length = high - offset;
    end else if (offset + other.length > span) begin
      high = offset + other.length - span;
      result.start  = one.start;
      result.length = (high < one.length) ? high : one.length;
    end
    return result;
  endfunction

  // Ticks that the count may hold between two cycles, or none when more
  // than TICK_OPTIONS_MAX are possible.
  function automatic void tick_options(tick_arc_t arc, longint first, longint last, int shift,
                                       ref int ticks[$], ref tick_arc_t arcs[$]);
    int low;
    int high;
    int count;
    ticks.delete();
    arcs.delete();
    if (!tick_arc_known(arc, shift) || arc.length == 0)
      return;
    low   = tick_at(first, arc.start, shift);
    high  = tick_at(last, arc.start + arc.length - 1, shift);
    count = ((high - low) & 255) + 1;
    if (count > TICK_OPTIONS_MAX)
      return;
    for (int step = 0; step < count; step++) begin
      tick_arc_t part;
      part = tick_arc_meet(arc, tick_arc_for(first, last, (low + step) & 255, shift), shift);
      if (part.length > 0) begin
        ticks.push_back((low + step) & 255);
        arcs.push_back(part);
      end
    end
  endfunction

  // the shorter arc that holds both
  function automatic tick_arc_t tick_arc_join(tick_arc_t one, tick_arc_t other, int shift);
    int        span;
    int        offset;
    tick_arc_t forward;
    tick_arc_t backward;
    span = tick_span(shift);
    if (one.length == 0)
      return other;
    if (other.length == 0)
      return one;
    offset         = ((other.start - one.start) % span + span) % span;
    forward.start  = one.start;
    forward.length = (offset + other.length > one.length) ? offset + other.length : one.length;
    offset          = ((one.start - other.start) % span + span) % span;
    backward.start  = other.start;
    backward.length = (offset + one.length > other.length) ? offset + one.length : other.length;
    if (backward.length < forward.length)
      forward = backward;
    if (forward.length > span)
      forward = tick_arc_full(shift);
    return forward;
  endfunction

  function automatic bit is_expired(int tick, int expiry);
    return ((tick - expiry) & 255) < 128;
  endfunction

  // the walker's expiry rule at one tick
  function automatic meta_fields_t expiry_rule(meta_fields_t fields, int tick, int lifetime);
    meta_fields_t result;
    if (!is_expired(tick, fields.expiry))
      return fields;
    result.freq   = fields.freq >> 1;
    result.level  = freq_level(result.freq);
    result.expiry = (tick + lifetime) & 255;
    return result;
  endfunction

  // an access update of n folded accesses with tick t
  function automatic meta_fields_t access_update(meta_fields_t fields, bit hit, bit halve, int count,
                                                 int tick, int lifetime);
    meta_fields_t result;
    result.freq = hit ? (halve ? fields.freq >> 1 : fields.freq) + count : count;
    if (result.freq > 255)
      result.freq = 255;
    result.level  = freq_level(result.freq);
    result.expiry = (tick + lifetime) & 255;
    return result;
  endfunction

  // ==========================================================================
  // Page tracker rows
  // ==========================================================================

  typedef struct {
    bit        valid;
    bit [21:0] tag;
    bit [5:0]  region;
    bit        write_seen;
    bit [33:0] page;
  } tracker_row_t;

  class tracker_model;
    tracker_row_t rows[2][TRACKER_ROWS];
    int           resident[REGIONS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int bank = 0; bank < 2; bank++)
        for (int row = 0; row < TRACKER_ROWS; row++)
          rows[bank][row] = '{default: 0};
      foreach (resident[region])
        resident[region] = 0;
    endfunction

    function bit [38:0] tag_word(int bank, int row);
      tracker_row_t entry;
      entry = rows[bank][row];
      return {9'd0, entry.write_seen, entry.region, entry.tag, entry.valid};
    endfunction

    function bit is_hit(int bank, int row, bit [21:0] tag);
      return rows[bank][row].valid && rows[bank][row].tag == tag;
    endfunction

    // one access in capture order, a merged one included
    function void apply(bit [33:0] page, bit [5:0] region, bit write);
      bit [11:0] hash;
      int        bank;
      int        row;
      hash = tracker_hash(page);
      bank = hash[0];
      row  = hash[11:1];
      if (is_hit(bank, row, page[33:12])) begin
        rows[bank][row].write_seen |= write;
        return;
      end
      if (rows[bank][row].valid)
        resident[rows[bank][row].region]--;
      rows[bank][row].valid      = 1'b1;
      rows[bank][row].tag        = page[33:12];
      rows[bank][row].region     = region;
      rows[bank][row].write_seen = write;
      rows[bank][row].page       = page;
      resident[region]++;
    endfunction

    function void demote(int bank, int row);
      if (rows[bank][row].valid)
        resident[rows[bank][row].region]--;
      rows[bank][row] = '{default: 0};
    endfunction
  endclass

  // ==========================================================================
  // Shadow tags
  // ==========================================================================

  typedef struct {
    bit         hit;
    int         way;
    int         position;
    int         bucket;
    bit [63:0]  lru_word;
    int         tag_macro;
    bit [127:0] tag_word;
  } shadow_result_t;

  class shadow_model;
    bit        valid[2][SHADOW_SETS][SHADOW_WAYS];
    bit [24:0] tag[2][SHADOW_SETS][SHADOW_WAYS];
    int        position[2][SHADOW_SETS][SHADOW_WAYS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int bank = 0; bank < 2; bank++)
        for (int set = 0; set < SHADOW_SETS; set++)
          for (int way = 0; way < SHADOW_WAYS; way++) begin
            valid[bank][set][way]    = 1'b0;
            tag[bank][set][way]      = '0;
            position[bank][set][way] = way;
          end
    endfunction

    function bit [63:0] lru_word(int bank, int set);
      bit [63:0] word;
      for (int way = 0; way < SHADOW_WAYS; way++)
        word[4*way +: 4] = 4'(position[bank][set][way]);
      return word;
    endfunction

    function bit [127:0] tag_macro_word(int bank, int set, int macro);
      bit [127:0] word;
      word = '0;
      for (int slot = 0; slot < 4; slot++) begin
        word[32*slot + 25]     = valid[bank][set][4*macro + slot];
        word[32*slot +: 25]    = tag[bank][set][4*macro + slot];
      end
      return word;
    endfunction

    // outcome of a lookup, without changing the set
    function shadow_result_t predict(int bank, int set, bit [24:0] lookup_tag, int shift);
      shadow_result_t result;
      int             victim;
      int             moved;
      result.hit = 1'b0;
      result.way = -1;
      for (int way = 0; way < SHADOW_WAYS; way++)
        if (valid[bank][set][way] && tag[bank][set][way] == lookup_tag) begin
          result.hit = 1'b1;
          result.way = way;
          break;
        end
      if (result.hit) begin
        victim          = result.way;
        result.position = position[bank][set][victim];
        result.bucket   = bucket_of(result.position, shift);
      end else begin
        victim = -1;
        for (int way = 0; way < SHADOW_WAYS; way++)
          if (!valid[bank][set][way]) begin
            victim = way;
            break;
          end
        if (victim < 0)
          for (int way = 0; way < SHADOW_WAYS; way++)
            if (position[bank][set][way] == SHADOW_WAYS - 1)
              victim = way;
        result.way      = victim;
        result.position = -1;
        result.bucket   = 31;
      end

      moved = position[bank][set][victim];
      for (int way = 0; way < SHADOW_WAYS; way++) begin
        int next_position;
        next_position = position[bank][set][way];
        if (way == victim)
          next_position = 0;
        else if (next_position < moved)
          next_position++;
        result.lru_word[4*way +: 4] = 4'(next_position);
      end

      result.tag_macro = victim / 4;
      result.tag_word  = tag_macro_word(bank, set, result.tag_macro);
      result.tag_word[32*(victim % 4) + 25]  = 1'b1;
      result.tag_word[32*(victim % 4) +: 25] = lookup_tag;
      return result;
    endfunction

    function void commit(int bank, int set, bit [24:0] lookup_tag, shadow_result_t result);
      for (int way = 0; way < SHADOW_WAYS; way++)
        position[bank][set][way] = result.lru_word[4*way +: 4];
      valid[bank][set][result.way] = 1'b1;
      tag[bank][set][result.way]   = lookup_tag;
    endfunction
  endclass

  // ==========================================================================
  // Histograms
  // ==========================================================================

  class histogram_model;
    bit [31:0] counter[REGIONS][BUCKETS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int region = 0; region < REGIONS; region++)
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          counter[region][bucket] = '0;
    endfunction

    static function int region_of(int macro, int row);
      return 8*macro + row / 16;
    endfunction

    static function int row_of(int region, int bucket);
      return 16*(region % 8) + bucket / 2;
    endfunction

    function bit [63:0] row_word(int macro, int row);
      int region;
      int pair;
      region = region_of(macro, row);
      pair   = row % 16;
      return {counter[region][2*pair + 1], counter[region][2*pair]};
    endfunction

    function void increment(int region, int bucket);
      if (counter[region][bucket] != 32'hFFFF_FFFF)
        counter[region][bucket]++;
    endfunction

    function void clear_row(int macro, int row);
      int region;
      int pair;
      region = region_of(macro, row);
      pair   = row % 16;
      counter[region][2*pair]     = '0;
      counter[region][2*pair + 1] = '0;
    endfunction
  endclass

  // ==========================================================================
  // Selector
  // ==========================================================================

  class selector_model;
    // counts as read and cleared in the walk, per region and bucket
    bit [31:0] walk_count[REGIONS][BUCKETS];
    bit        walk_read[REGIONS][BUCKETS/2];

    function new();
      start_walk();
    endfunction

    function void start_walk();
      for (int region = 0; region < REGIONS; region++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          walk_count[region][bucket] = '0;
        for (int pair = 0; pair < BUCKETS/2; pair++)
          walk_read[region][pair] = 1'b0;
      end
    endfunction

    function void record_read(int region, int pair, bit [63:0] word);
      walk_count[region][2*pair]     = word[31:0];
      walk_count[region][2*pair + 1] = word[63:32];
      walk_read[region][pair]        = 1'b1;
    endfunction

    function bit region_complete(int region);
      for (int pair = 0; pair < BUCKETS/2; pair++)
        if (!walk_read[region][pair])
          return 1'b0;
      return 1'b1;
    endfunction

    function longint unsigned total(int region);
      longint unsigned sum;
      sum = 0;
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        sum += walk_count[region][bucket];
      return sum;
    endfunction

    // budget in tracker rows
    function int budget(int region, int share, int ratio_shift);
      longint unsigned sum;
      longint unsigned threshold;
      longint unsigned running;
      int              bucket;
      sum = total(region);
      if (sum == 0)
        return BUDGET_MAX;
      threshold = (longint'(share) * sum) >> 8;
      running   = 0;
      bucket    = BUCKETS - 1;
      for (int index = 0; index < BUCKETS; index++) begin
        running += walk_count[region][index];
        if (running >= threshold) begin
          bucket = index;
          break;
        end
      end
      return ((bucket + 1) * 512) >> ratio_shift;
    endfunction

    static function int excess(int resident, int budget_rows);
      return (resident > budget_rows) ? resident - budget_rows : 0;
    endfunction
  endclass

  // ==========================================================================
  // Demotion limit
  // ==========================================================================

  typedef struct {
    longint cycle;
    int     value;
  } limit_write_t;

  typedef struct {
    longint cycle;
    int     grants;
    int     limit;
    bit     clearing_grant;
  } epoch_record_t;

  typedef struct {
    longint cycle;
    int     count;
    bit     granted;
    int     old_limit;
    int     new_limit;
  } landing_record_t;

  // The count N and the limit L hold the values of the cycle last stepped
  // plus one, so that they judge the next grant.
  class limit_model;
    int              count;
    int              limit;
    longint          cycle;
    longint          clear_cycle[$];
    limit_write_t    writes[$];
    epoch_record_t   epochs[$];
    landing_record_t landings[$];
    longint          reached_change;
    longint          last_grant;
    int              grants;

    function new();
      reset(0);
    endfunction

    function void reset(longint at);
      count          = 0;
      limit          = 0;
      cycle          = at;
      reached_change = at;
      last_grant     = -(64'sd1 << 40);
      clear_cycle.delete();
      writes.delete();
    endfunction

    function bit reached();
      return limit != 0 && count >= limit;
    endfunction

    function void schedule_clear(longint at);
      clear_cycle.push_back(at);
    endfunction

    function void schedule_write(longint at, int value);
      limit_write_t entry;
      entry.cycle = at;
      entry.value = value;
      writes.push_back(entry);
    endfunction

    // Judges a grant in cycle `at` with N(at) and L(at) and moves both on to
    // the next cycle. Returns 0 for a grant that the limit refuses.
    function bit step(longint at, bit granted);
      bit allowed;
      bit was_reached;
      bit clearing;
      int count_now;
      allowed     = !(granted && reached());
      count_now   = count;
      was_reached = reached();
      if (granted) begin
        grants++;
        last_grant = at;
      end

      clearing = 1'b0;
      while (clear_cycle.size() > 0 && clear_cycle[0] <= at) begin
        epoch_record_t record;
        clearing      = clear_cycle[0] == at;
        if (!clearing)
          count = 0;
        record.cycle  = clear_cycle.pop_front();
        record.grants = count;
        record.limit  = limit;
        record.clearing_grant = clearing && granted;
        epochs.push_back(record);
      end
      if (clearing)
        count = granted;
      else
        count += granted;

      while (writes.size() > 0 && writes[0].cycle <= at) begin
        landing_record_t record;
        record.cycle     = writes[0].cycle;
        record.count     = count_now;
        record.granted   = granted && writes[0].cycle == at;
        record.old_limit = limit;
        record.new_limit = writes[0].value;
        landings.push_back(record);
        limit = writes.pop_front().value;
      end

      if (reached() != was_reached)
        reached_change = at + 1;
      cycle = at;
      return allowed;
    endfunction
  endclass

endpackage
