// ----------------------------------------------------------------------------
// tpe_tracker_bank.sv
// Page tracker bank with recency queues and walker
// ----------------------------------------------------------------------------

module tpe_tracker_bank
  import tpe_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slot_phase,
  input  logic        sweep_active,
  input  logic [10:0] sweep_index,
  input  logic [7:0]  now_tick,
  input  logic [7:0]  lifetime,

  // access from the arbiter register
  input  logic        acc_valid,
  input  logic [10:0] acc_row,
  input  logic [21:0] acc_tag,
  input  logic [5:0]  acc_region,
  input  logic        acc_write,
  input  logic [7:0]  acc_tick,
  output logic        room,

  // demotion
  input  logic        demote_active,
  input  logic        demote_restart,
  output logic        dem_req,
  output logic [5:0]  dem_region,
  output logic [33:0] dem_page,
  output logic        dem_write_seen,
  input  logic        dem_grant,

  // resident deltas
  output logic        gain_valid,
  output logic [5:0]  gain_region,
  output logic        loss_valid,
  output logic [5:0]  loss_region
);

  localparam logic PHASE    = 1'(BANK);
  localparam int   COUNT_W  = 5;
  localparam int   QCOUNT_W = 12;

  typedef struct packed {
    logic [2:0]        level;
    logic [TICK_W-1:0] expiry;
    logic [FREQ_W-1:0] freq;
  } fields_t;

  typedef struct packed {
    logic                 nonempty;
    logic [TRK_ROW_W-1:0] row;
    fields_t              fields;
  } tail_t;

  localparam int FIELDS_W = $bits(fields_t);

  // ==========================================================================
  // Fold buffer
  // ==========================================================================

  logic                 fold_pop;
  logic                 fold_valid;
  logic [TRK_ROW_W-1:0] fold_row;
  logic [TRK_TAG_W-1:0] fold_tag;
  logic [REGION_W-1:0]  fold_region;
  logic                 fold_write;
  logic [TICK_W-1:0]    fold_tick;
  logic [COUNT_W-1:0]   fold_count;

  tpe_tracker_fold #(.COUNT_W(COUNT_W)) u_fold (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .acc_valid   (acc_valid),
    .acc_row     (acc_row),
    .acc_tag     (acc_tag),
    .acc_region  (acc_region),
    .acc_write   (acc_write),
    .acc_tick    (acc_tick),
    .pop         (fold_pop),
    .head_valid  (fold_valid),
    .head_row    (fold_row),
    .head_tag    (fold_tag),
    .head_region (fold_region),
    .head_write  (fold_write),
    .head_tick   (fold_tick),
    .head_count  (fold_count),
    .room        (room)
  );

  // ==========================================================================
  // Queue state
  // ==========================================================================

  // The popped row's meta word goes stale when it becomes a tail, so a tail's
  // fields live only in its tail register until a row is appended behind it.
  logic [TRK_ROW_W-1:0] head  [QUEUES];
  logic [QCOUNT_W-1:0]  count [QUEUES];
  tail_t                tail  [QUEUES];
  logic [QUEUES-1:0]    nonempty;

  always_comb begin
    for (int k = 0; k < QUEUES; k++) begin
      nonempty[k] = tail[k].nonempty;
    end
  end

  // ==========================================================================
  // Read cycle
  // ==========================================================================

  logic                 read_cycle;
  logic                 take_walk;
  logic                 take_demote;
  logic [QUEUE_W-1:0]   walk_last;
  logic [QUEUE_W-1:0]   walk_queue;
  logic [QUEUE_W-1:0]   walk_candidate;
  logic [QUEUE_W-1:0]   pop_queue;
  logic [TRK_ROW_W-1:0] read_row;
  logic [QUEUES-1:0]    read_tail_match;
  fields_t              read_tail_fields;

  assign read_cycle = ~sweep_active & (slot_phase == PHASE);
  assign fold_pop   = read_cycle & fold_valid;

  // registers loaded only on this bank's read edges
  logic serve_clk;

  tpe_clock_gate u_serve_gate (
    .clk         (clk),
    .enable      (read_cycle),
    .test_enable (scan_en),
    .gated_clk   (serve_clk)
  );

  // next non-empty queue after the last one walked
  always_comb begin
    walk_queue     = walk_last;
    walk_candidate = walk_last;
    for (int step = QUEUES; step >= 1; step--) begin
      walk_candidate = walk_last + QUEUE_W'(step);
      if (nonempty[walk_candidate])
        walk_queue = walk_candidate;
    end
  end

  // demotion scan
  logic                 scan_on;
  logic [QUEUE_W-1:0]   scan_queue;
  logic                 scan_fresh;
  logic [QCOUNT_W-1:0]  scan_left;
  logic [QCOUNT_W-1:0]  scan_limit;
  logic                 scan_ready;

  assign scan_limit = scan_fresh ? count[scan_queue] : scan_left;
  assign scan_ready = demote_active & scan_on & nonempty[scan_queue] & (scan_limit != '0);

  assign take_demote = read_cycle & ~fold_valid & scan_ready;
  assign take_walk   = read_cycle & ~fold_valid & ~scan_ready;
  assign pop_queue   = scan_ready ? scan_queue : walk_queue;
  assign read_row    = fold_valid ? fold_row : head[pop_queue];

  // Tail registers change only on this bank's write edges, so the match
  // made here still holds in the write cycle.
  always_comb begin
    read_tail_fields = '0;
    for (int k = 0; k < QUEUES; k++) begin
      read_tail_match[k] = tail[k].nonempty && tail[k].row == read_row;
      if (read_tail_match[k])
        read_tail_fields = read_tail_fields | tail[k].fields;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      walk_last <= '0;
    else if (take_walk)
      walk_last <= walk_queue;
  end

  // An empty or finished queue is skipped in any cycle, so skipping costs no
  // slot pair.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_on    <= 1'b0;
      scan_queue <= '0;
      scan_fresh <= 1'b1;
    end else if (demote_restart) begin
      scan_on    <= 1'b1;
      scan_queue <= '0;
      scan_fresh <= 1'b1;
    end else if (take_demote) begin
      scan_fresh <= 1'b0;
    end else if (demote_active && scan_on && !scan_ready) begin
      scan_fresh <= 1'b1;
      if (scan_queue == QUEUE_W'(QUEUES - 1))
        scan_on <= 1'b0;
      else
        scan_queue <= scan_queue + 1'b1;
    end
  end

  always_ff @(posedge serve_clk) begin
    if (take_demote)
      scan_left <= scan_limit - 1'b1;
  end

  // ==========================================================================
  // Operation registered at the read edge
  // ==========================================================================

  logic                 serve_access;
  logic                 serve_pop;
  logic                 serve_demote;
  logic [TRK_ROW_W-1:0] serve_row;
  logic [QUEUE_W-1:0]   serve_queue;
  logic [QUEUES-1:0]    serve_popped;
  logic [TRK_TAG_W-1:0] serve_tag;
  logic [REGION_W-1:0]  serve_region;
  logic                 serve_write;
  logic [TICK_W-1:0]    serve_tick;
  logic [COUNT_W-1:0]   serve_count;
  logic [QUEUES-1:0]    serve_tail_match;
  logic                 serve_tail_hit;
  fields_t              serve_tail_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_access <= 1'b0;
      serve_pop    <= 1'b0;
      serve_demote <= 1'b0;
    end else begin
      serve_access <= fold_pop;
      serve_pop    <= take_walk | take_demote;
      serve_demote <= take_demote;
    end
  end

  always_ff @(posedge serve_clk) begin
    if (read_cycle) begin
      serve_row         <= read_row;
      serve_queue       <= pop_queue;
      serve_tag         <= fold_tag;
      serve_region      <= fold_region;
      serve_write       <= fold_write;
      serve_tick        <= fold_tick;
      serve_count       <= fold_count;
      serve_tail_match  <= read_tail_match;
      serve_tail_hit    <= |read_tail_match;
      serve_tail_fields <= read_tail_fields;
    end
  end

  always_comb begin
    for (int k = 0; k < QUEUES; k++) begin
      serve_popped[k] = serve_pop && serve_queue == QUEUE_W'(k);
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic                  tag_enable;
  logic                  tag_write;
  logic [TRK_ROW_W-1:0]  tag_address;
  logic [TRK_WORD_W-1:0] tag_wdata;
  logic                  meta_enable;
  logic                  meta_write;
  logic [TRK_ROW_W-1:0]  meta_address;
  logic [TRK_WORD_W-1:0] meta_wdata;

  // bits [38:30] of both words are always zero
  // verilator lint_off UNUSEDSIGNAL
  logic [TRK_WORD_W-1:0] tag_rdata;
  logic [TRK_WORD_W-1:0] meta_rdata;
  // verilator lint_on UNUSEDSIGNAL

  tpe_sram_2048x39 u_tag_ram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_wdata),
    .read_data  (tag_rdata)
  );

  tpe_sram_2048x39 u_meta_ram (
    .clk        (clk),
    .enable     (meta_enable),
    .write      (meta_write),
    .address    (meta_address),
    .write_data (meta_wdata),
    .read_data  (meta_rdata)
  );

  // ==========================================================================
  // Write cycle, common
  // ==========================================================================

  logic                 row_valid;
  logic [TRK_TAG_W-1:0] row_tag;
  logic [REGION_W-1:0]  row_region;
  logic                 row_write;
  logic [TRK_ROW_W-1:0] row_next;
  fields_t              stored;
  logic [FREQ_W-1:0]    halved;

  assign row_valid  = tag_rdata[TAG_VALID_BIT];
  assign row_tag    = tag_rdata[TAG_TAG_LSB +: TRK_TAG_W];
  assign row_region = tag_rdata[TAG_REGION_LSB +: REGION_W];
  assign row_write  = tag_rdata[TAG_WRITE_BIT];
  assign row_next   = meta_rdata[META_NEXT_LSB +: TRK_ROW_W];

  assign stored = serve_tail_hit ? serve_tail_fields : fields_t'(meta_rdata[FIELDS_W-1:0]);
  assign halved = stored.freq >> 1;

  // ==========================================================================
  // Write cycle, access
  // ==========================================================================

  logic                  hit;
  logic [TICK_W-1:0]     access_age;
  logic                  access_expired;
  logic [FREQ_W:0]       grow_full;
  logic [FREQ_W:0]       grow_half;
  logic [FREQ_W-1:0]     hit_freq;
  logic [FREQ_W-1:0]     access_freq;
  fields_t               access_fields;
  logic [TRK_WORD_W-1:0] access_tag_word;
  logic [TRK_WORD_W-1:0] access_meta_word;

  assign hit            = row_valid & (row_tag == serve_tag);
  assign access_age     = serve_tick - stored.expiry;
  assign access_expired = ~access_age[TICK_W-1];

  // both sums ahead of the expiry select
  assign grow_full = {1'b0, stored.freq} + (FREQ_W + 1)'(serve_count);
  assign grow_half = {1'b0, halved} + (FREQ_W + 1)'(serve_count);

  always_comb begin
    if (access_expired)
      hit_freq = grow_half[FREQ_W] ? '1 : grow_half[FREQ_W-1:0];
    else
      hit_freq = grow_full[FREQ_W] ? '1 : grow_full[FREQ_W-1:0];
  end

  assign access_freq = hit ? hit_freq : FREQ_W'(serve_count);

  assign access_fields = '{
    level:  freq_level(access_freq),
    expiry: serve_tick + lifetime,
    freq:   access_freq
  };

  always_comb begin
    access_tag_word                               = '0;
    access_tag_word[TAG_VALID_BIT]                = 1'b1;
    access_tag_word[TAG_TAG_LSB +: TRK_TAG_W]     = serve_tag;
    access_tag_word[TAG_REGION_LSB +: REGION_W]   = hit ? row_region : serve_region;
    access_tag_word[TAG_WRITE_BIT]                = serve_write | (hit & row_write);
  end

  always_comb begin
    access_meta_word                              = '0;
    access_meta_word[FIELDS_W-1:0]                = access_fields;
    access_meta_word[META_NEXT_LSB +: TRK_ROW_W]  = row_next;
  end

  // ==========================================================================
  // Write cycle, walker and demotion pops
  // ==========================================================================

  logic [TICK_W-1:0]     pop_age;
  logic                  pop_expired;
  fields_t               kept;
  logic [QUEUE_W-1:0]    target;
  logic                  demoted;
  tail_t                 target_tail;
  logic                  walk_link;
  logic                  demote_link;
  logic [TRK_WORD_W-1:0] walk_link_word;
  logic [TRK_WORD_W-1:0] demote_link_word;

  assign pop_age     = now_tick - stored.expiry;
  assign pop_expired = ~pop_age[TICK_W-1];

  always_comb begin
    kept = stored;
    if (pop_expired) begin
      kept.freq   = halved;
      kept.expiry = now_tick + lifetime;
      kept.level  = freq_level(halved);
    end
  end

  assign target = kept.level;

  // request straight from the read data
  assign dem_req        = serve_demote & row_valid & (kept.level <= serve_queue);
  assign dem_region     = row_region;
  assign dem_write_seen = row_write;
  assign dem_page       = {row_tag, {serve_row, PHASE} ^ row_tag[11:0] ^ {2'b00, row_tag[21:12]}};

  // The grant returns across the die late in the cycle. Both outcomes of a
  // demotion pop are built in full, and the grant only selects between them
  // at the macro pins and the queue registers. It comes only with a request.
  assign demoted = serve_demote & dem_grant;

  assign target_tail = tail[target];

  // old tail linked to the popped row, unless the pop emptied that queue
  assign walk_link   = target_tail.nonempty & ~(serve_popped[target] & serve_tail_hit);
  assign demote_link = tail[0].nonempty & ~(serve_popped[0] & serve_tail_hit);

  always_comb begin
    walk_link_word                               = '0;
    walk_link_word[FIELDS_W-1:0]                 = target_tail.fields;
    walk_link_word[META_NEXT_LSB +: TRK_ROW_W]   = serve_row;
    demote_link_word                             = '0;
    demote_link_word[FIELDS_W-1:0]               = tail[0].fields;
    demote_link_word[META_NEXT_LSB +: TRK_ROW_W] = serve_row;
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  logic                  base_tag_enable;
  logic                  base_meta_enable;
  logic [TRK_ROW_W-1:0]  base_meta_address;
  logic [TRK_WORD_W-1:0] base_meta_wdata;

  always_comb begin
    base_tag_enable   = 1'b0;
    tag_write         = 1'b0;
    tag_address       = serve_row;
    tag_wdata         = '0;
    base_meta_enable  = 1'b0;
    meta_write        = 1'b0;
    base_meta_address = serve_row;
    base_meta_wdata   = '0;
    if (sweep_active) begin
      base_tag_enable   = 1'b1;
      tag_write         = 1'b1;
      tag_address       = sweep_index;
      base_meta_enable  = 1'b1;
      meta_write        = 1'b1;
      base_meta_address = sweep_index;
      base_meta_wdata[META_NEXT_LSB +: TRK_ROW_W] = sweep_index + 1'b1;
    end else if (read_cycle) begin
      base_tag_enable   = ~take_walk;
      tag_address       = read_row;
      base_meta_enable  = 1'b1;
      base_meta_address = read_row;
    end else if (serve_access) begin
      base_tag_enable   = 1'b1;
      tag_write         = 1'b1;
      tag_wdata         = access_tag_word;
      base_meta_enable  = 1'b1;
      meta_write        = 1'b1;
      base_meta_wdata   = access_meta_word;
    end else if (serve_pop) begin
      tag_write         = 1'b1;
      base_meta_enable  = walk_link;
      meta_write        = 1'b1;
      base_meta_address = target_tail.row;
      base_meta_wdata   = walk_link_word;
    end
  end

  // granted demotion: tag cleared, row linked behind the tail of queue 0
  assign tag_enable   = base_tag_enable | demoted;
  assign meta_enable  = demoted ? demote_link : base_meta_enable;
  assign meta_address = demoted ? tail[0].row : base_meta_address;
  assign meta_wdata   = demoted ? demote_link_word : base_meta_wdata;

  // ==========================================================================
  // Queue update
  // ==========================================================================

  typedef struct packed {
    logic [TRK_ROW_W-1:0] head;
    logic [QCOUNT_W-1:0]  count;
    tail_t                tail;
  } queue_t;

  // one queue after a write cycle
  function automatic queue_t queue_step(
    input queue_t               now,
    input logic                 popped,
    input logic                 drained,
    input logic                 append,
    input fields_t              append_fields,
    input logic                 touched,
    input fields_t              touched_fields,
    input logic [TRK_ROW_W-1:0] row,
    input logic [TRK_ROW_W-1:0] next
  );
    queue_step = now;
    if (append && (!now.tail.nonempty || drained))
      queue_step.head = row;
    else if (popped)
      queue_step.head = next;

    if (append && !popped)
      queue_step.count = now.count + 1'b1;
    else if (!append && popped)
      queue_step.count = now.count - 1'b1;

    if (append)
      queue_step.tail = '{nonempty: 1'b1, row: row, fields: append_fields};
    else if (drained)
      queue_step.tail.nonempty = 1'b0;
    else if (touched)
      queue_step.tail.fields = touched_fields;
  endfunction

  queue_t walk_next   [QUEUES];
  queue_t demote_next [QUEUES];

  always_comb begin
    for (int k = 0; k < QUEUES; k++) begin
      walk_next[k] = queue_step(
        '{head: head[k], count: count[k], tail: tail[k]},
        serve_popped[k],
        serve_popped[k] & serve_tail_hit,
        serve_pop && target == QUEUE_W'(k),
        kept,
        serve_access & serve_tail_match[k],
        access_fields,
        serve_row,
        row_next
      );
      demote_next[k] = queue_step(
        '{head: head[k], count: count[k], tail: tail[k]},
        serve_popped[k],
        serve_popped[k] & serve_tail_hit,
        k == 0,
        '0,
        1'b0,
        '0,
        serve_row,
        row_next
      );
    end
  end

  // Queue state changes only on this bank's write edges and in the sweep.
  logic queue_clk;

  tpe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (rst | sweep_active | serve_access | serve_pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Sweep leaves rows 0 to 2047 on queue 0 and the other queues empty.
  always_ff @(posedge queue_clk) begin
    for (int k = 0; k < QUEUES; k++) begin
      if (rst || sweep_active) begin
        head[k]  <= '0;
        count[k] <= (k == 0) ? QCOUNT_W'(TRK_ROWS) : '0;
        tail[k]  <= (k == 0) ? '{nonempty: 1'b1, row: '1, fields: '0} : '0;
      end else if (demoted) begin
        head[k]  <= demote_next[k].head;
        count[k] <= demote_next[k].count;
        tail[k]  <= demote_next[k].tail;
      end else begin
        head[k]  <= walk_next[k].head;
        count[k] <= walk_next[k].count;
        tail[k]  <= walk_next[k].tail;
      end
    end
  end

  // ==========================================================================
  // Resident deltas
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
      loss_valid <= 1'b0;
    end else begin
      gain_valid <= serve_access & ~hit;
      loss_valid <= (serve_access & ~hit & row_valid) | demoted;
    end
  end

  always_ff @(posedge clk) begin
    gain_region <= serve_region;
    loss_region <= row_region;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  queues_hold_every_row : assert property (@(posedge clk) disable iff (rst || sweep_active)
    15'(count[0]) + 15'(count[1]) + 15'(count[2]) + 15'(count[3]) +
    15'(count[4]) + 15'(count[5]) + 15'(count[6]) + 15'(count[7]) == 15'(TRK_ROWS));

  grant_only_on_request : assert property (@(posedge clk) disable iff (rst)
    !dem_grant || dem_req);

  for (genvar k = 0; k < QUEUES; k++) begin : gen_check
    tail_marks_count : assert property (@(posedge clk) disable iff (rst || sweep_active)
      tail[k].nonempty == (count[k] != '0));
  end

endmodule
