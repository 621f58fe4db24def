// ----------------------------------------------------------------------------
// tpe_shadow_bank.sv
// Shadow-tag lookup, LRU stack update and bucket
// ----------------------------------------------------------------------------

module tpe_shadow_bank
  import tpe_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_phase,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,
  input  logic [2:0]  sample_shift,

  // request on this bank's read edge
  input  logic        req_valid,
  input  logic [7:0]  req_set,
  input  logic [24:0] req_tag,
  input  logic [5:0]  req_region,

  // bucket to the histograms
  output logic        upd_valid,
  output logic [5:0]  upd_region,
  output logic [4:0]  upd_bucket
);

  localparam int WAYS = SHD_WAYS;
  localparam int RAMS = SHD_TAG_RAMS;
  localparam int LAST = WAYS - 1;
  localparam int POS  = LRU_POS_W;

  // way w at stack position w
  function automatic logic [63:0] lru_reset_word();
    lru_reset_word = '0;
    for (int w = 0; w < WAYS; w++)
      lru_reset_word[POS*w +: POS] = POS'(w);
  endfunction

  localparam logic [63:0] LRU_RESET = lru_reset_word();

  // ==========================================================================
  // Sweep and probe register
  // ==========================================================================

  logic                 sweep_done;
  logic                 sweep_write;
  logic                 probe_valid;
  logic [SHD_SET_W-1:0] probe_set;
  logic [SHD_TAG_W-1:0] probe_tag;
  logic [REGION_W-1:0]  probe_region;

  // The index runs to 2047 but only its low byte arrives here, so a flag
  // stops the writes after the last set.
  assign sweep_write = sweep_active & ~sweep_done;

  always_ff @(posedge clk) begin
    if (rst)
      sweep_done <= 1'b0;
    else if (sweep_write && sweep_index == '1)
      sweep_done <= 1'b1;
  end

  // request fields, E2
  always_ff @(posedge clk) begin
    if (rst)
      probe_valid <= 1'b0;
    else
      probe_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    probe_set    <= req_set;
    probe_tag    <= req_tag;
    probe_region <= req_region;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [RAMS-1:0]      tag_enable;
  logic [127:0]         tag_read_data  [RAMS];
  logic [127:0]         tag_write_data [RAMS];
  logic                 lru_enable;
  logic [63:0]          lru_read_data;
  logic [63:0]          lru_write_data;
  logic                 ram_write;
  logic [SHD_SET_W-1:0] ram_address;

  // read on the request cycle, write on the next one
  assign ram_write   = sweep_write | probe_valid;
  assign ram_address = sweep_write ? sweep_index : probe_valid ? probe_set : req_set;

  for (genvar m = 0; m < RAMS; m++) begin : gen_tag
    tpe_sram_256x128 u_tag_ram (
      .clk        (clk),
      .enable     (tag_enable[m]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (tag_write_data[m]),
      .read_data  (tag_read_data[m])
    );
  end

  tpe_sram_256x64 u_lru_ram (
    .clk        (clk),
    .enable     (lru_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (lru_write_data),
    .read_data  (lru_read_data)
  );

  // ==========================================================================
  // Compare and victim
  // ==========================================================================

  logic [WAYS-1:0]      way_valid;
  logic [SHD_TAG_W-1:0] way_tag [WAYS];
  logic [POS-1:0]       way_pos [WAYS];
  logic [WAYS-1:0]      hit;
  logic                 any_hit;
  logic                 any_invalid;
  logic [WAYS-1:0]      first_invalid;
  logic [WAYS-1:0]      at_last;
  logic [WAYS-1:0]      victim;
  logic [WAYS-1:0]      chosen;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    localparam int RAM  = w / WAYS_PER_RAM;
    localparam int SLOT = SHD_SLOT_W * (w % WAYS_PER_RAM);

    assign way_valid[w] = tag_read_data[RAM][SLOT + SHD_TAG_W];
    assign way_tag[w]   = tag_read_data[RAM][SLOT +: SHD_TAG_W];
    assign way_pos[w]   = lru_read_data[POS*w +: POS];

    assign hit[w]     = way_valid[w] & (way_tag[w] == probe_tag);
    assign at_last[w] = way_pos[w] == POS'(LAST);

    if (w == 0) begin : gen_first
      assign first_invalid[w] = ~way_valid[w];
    end else begin : gen_rest
      assign first_invalid[w] = ~way_valid[w] & (&way_valid[w-1:0]);
    end
  end

  assign any_hit     = |hit;
  assign any_invalid = ~(&way_valid);

  // lowest invalid way, else the least recent
  assign victim = any_invalid ? first_invalid : at_last;
  assign chosen = any_hit ? hit : victim;

  // ==========================================================================
  // Stack update
  // ==========================================================================

  // Positions form a permutation, so each pair of ways is compared once
  // from the read word and the other order is the complement. After the
  // tag compare a single AND-OR then decides which ways age, for the hit
  // and the victim apart, and the two are joined last.
  logic [WAYS-1:0] older [WAYS];
  logic [WAYS-1:0] ages_on_hit;
  logic [WAYS-1:0] ages_on_miss;
  logic [WAYS-1:0] ages;
  logic [POS-1:0]  new_pos [WAYS];

  // older[w][v]: way v is less recent than way w
  for (genvar w = 0; w < WAYS; w++) begin : gen_pair_row
    for (genvar v = 0; v < WAYS; v++) begin : gen_pair
      if (v == w) begin : gen_self
        assign older[w][v] = 1'b0;
      end else if (v > w) begin : gen_compare
        assign older[w][v] = way_pos[v] > way_pos[w];
      end else begin : gen_mirror
        assign older[w][v] = ~older[v][w];
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : gen_age
    assign ages_on_hit[w]  = |(hit & older[w]);
    assign ages_on_miss[w] = |(victim & older[w]);
  end

  assign ages = any_hit ? ages_on_hit : ages_on_miss;

  for (genvar w = 0; w < WAYS; w++) begin : gen_new_pos
    always_comb begin
      if (chosen[w])
        new_pos[w] = '0;
      else if (ages[w])
        new_pos[w] = way_pos[w] + 1'b1;
      else
        new_pos[w] = way_pos[w];
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  logic [63:0]           lru_next;
  logic [SHD_SLOT_W-1:0] fill_slot;

  always_comb begin
    lru_next = '0;
    for (int w = 0; w < WAYS; w++)
      lru_next[POS*w +: POS] = new_pos[w];
  end

  assign lru_enable     = sweep_write | req_valid | probe_valid;
  assign lru_write_data = sweep_write ? LRU_RESET : lru_next;

  // valid at bit 25, upper bits zero
  assign fill_slot = {{(SHD_SLOT_W - SHD_TAG_W - 1){1'b0}}, 1'b1, probe_tag};

  for (genvar m = 0; m < RAMS; m++) begin : gen_fill
    logic [WAYS_PER_RAM-1:0] replace;

    assign replace       = victim[WAYS_PER_RAM*m +: WAYS_PER_RAM];
    assign tag_enable[m] = sweep_write | req_valid | (probe_valid & ~any_hit & (|replace));

    for (genvar j = 0; j < WAYS_PER_RAM; j++) begin : gen_slot
      always_comb begin
        if (sweep_write)
          tag_write_data[m][SHD_SLOT_W*j +: SHD_SLOT_W] = '0;
        else if (replace[j])
          tag_write_data[m][SHD_SLOT_W*j +: SHD_SLOT_W] = fill_slot;
        else
          tag_write_data[m][SHD_SLOT_W*j +: SHD_SLOT_W] = tag_read_data[m][SHD_SLOT_W*j +: SHD_SLOT_W];
      end
    end
  end

  // ==========================================================================
  // Bucket
  // ==========================================================================

  logic [POS-1:0]      hit_pos;
  logic [6:0]          shift_fill;
  logic [POS+6:0]      scaled;
  logic [BUCKET_W-1:0] bucket;

  always_comb begin
    hit_pos = '0;
    for (int w = 0; w < WAYS; w++)
      hit_pos = hit_pos | (way_pos[w] & {POS{hit[w]}});
  end

  // ((p + 1) << s) - 1 is p << s with the low s bits set
  assign shift_fill = ~(7'h7f << sample_shift);
  assign scaled     = ({7'b0, hit_pos} << sample_shift) | {{POS{1'b0}}, shift_fill};

  always_comb begin
    if (!any_hit)
      bucket = 5'd31;
    else if (scaled >= (POS+7)'(30))
      bucket = 5'd30;
    else
      bucket = scaled[BUCKET_W-1:0];
  end

  // bucket register, E3
  always_ff @(posedge clk) begin
    if (rst)
      upd_valid <= 1'b0;
    else
      upd_valid <= probe_valid;
  end

  // held between updates to keep the long bus quiet
  always_ff @(posedge clk) begin
    if (probe_valid) begin
      upd_region <= probe_region;
      upd_bucket <= bucket;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  request_on_own_edge : assert property (@(posedge clk) disable iff (rst)
    req_valid |-> slot_phase == 1'(BANK));
  read_apart_from_write : assert property (@(posedge clk) disable iff (rst)
    !(req_valid && probe_valid));
  single_hit : assert property (@(posedge clk) disable iff (rst)
    probe_valid |-> $onehot0(hit));

endmodule
