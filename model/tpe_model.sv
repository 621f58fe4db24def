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

endpackage
