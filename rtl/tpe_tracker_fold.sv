// ----------------------------------------------------------------------------
// tpe_tracker_fold.sv
// Fold buffer of one tracker bank
// ----------------------------------------------------------------------------

module tpe_tracker_fold
  import tpe_pkg::*;
#(
  // An entry is read within 16 cycles of its arrival and takes at most one
  // access a cycle, so five bits hold every fold count.
  parameter int COUNT_W = 5
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // access from the arbiter register
  input  logic                 acc_valid,
  input  logic [TRK_ROW_W-1:0] acc_row,
  input  logic [TRK_TAG_W-1:0] acc_tag,
  input  logic [REGION_W-1:0]  acc_region,
  input  logic                 acc_write,
  input  logic [TICK_W-1:0]    acc_tick,

  // oldest entry
  input  logic                 pop,
  output logic                 head_valid,
  output logic [TRK_ROW_W-1:0] head_row,
  output logic [TRK_TAG_W-1:0] head_tag,
  output logic [REGION_W-1:0]  head_region,
  output logic                 head_write,
  output logic [TICK_W-1:0]    head_tick,
  output logic [COUNT_W-1:0]   head_count,

  // two free entries
  output logic                 room
);

  typedef struct packed {
    logic [TRK_ROW_W-1:0] row;
    logic [TRK_TAG_W-1:0] tag;
    logic [REGION_W-1:0]  region;
    logic                 write;
    logic [TICK_W-1:0]    tick;
    logic [COUNT_W-1:0]   count;
  } entry_t;

  // Entries stay packed from index 0 in capture order, so a higher index is
  // always younger and a pop shifts every entry down by one.
  entry_t                entry [FOLD_DEPTH];
  logic [FOLD_DEPTH-1:0] valid;

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic [FOLD_DEPTH-1:0] row_match;
  logic [FOLD_DEPTH-1:0] merge;
  logic                  younger_match;
  entry_t                merged [FOLD_DEPTH];

  // the entry being read takes no merge
  always_comb begin
    for (int j = 0; j < FOLD_DEPTH; j++) begin
      row_match[j] = valid[j] && entry[j].row == acc_row && !(pop && j == 0);
    end
  end

  // only into the youngest entry of the row
  always_comb begin
    younger_match = 1'b0;
    for (int j = FOLD_DEPTH - 1; j >= 0; j--) begin
      merge[j]      = acc_valid && row_match[j] && entry[j].tag == acc_tag && !younger_match;
      younger_match = younger_match | row_match[j];
    end
  end

  always_comb begin
    for (int j = 0; j < FOLD_DEPTH; j++) begin
      merged[j] = entry[j];
      if (merge[j]) begin
        merged[j].count = entry[j].count + 1'b1;
        merged[j].write = entry[j].write | acc_write;
      end
    end
  end

  // ==========================================================================
  // Shift and insert
  // ==========================================================================

  logic                  insert;
  entry_t                arriving;
  entry_t                shifted [FOLD_DEPTH];
  logic [FOLD_DEPTH-1:0] shifted_valid;
  logic [FOLD_DEPTH-1:0] landing;

  assign insert = acc_valid & ~|merge;

  assign arriving = '{
    row:    acc_row,
    tag:    acc_tag,
    region: acc_region,
    write:  acc_write,
    tick:   acc_tick,
    count:  COUNT_W'(1)
  };

  always_comb begin
    for (int j = 0; j < FOLD_DEPTH - 1; j++) begin
      shifted[j] = pop ? merged[j + 1] : merged[j];
    end
    shifted[FOLD_DEPTH - 1] = merged[FOLD_DEPTH - 1];
  end

  assign shifted_valid = pop ? (valid >> 1) : valid;

  // The access is written into the first free entry even when it merges,
  // and only that entry's valid bit waits for the merge decision. This keeps
  // the compare off the wide entry muxes.
  assign landing = {FOLD_DEPTH{acc_valid}} & ~shifted_valid & {shifted_valid[FOLD_DEPTH-2:0], 1'b1};

  // Without an arriving access or a pop every entry keeps its value, so the
  // buffer is clocked only in those cycles.
  logic buffer_clk;

  tpe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (rst | acc_valid | pop),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= shifted_valid | (landing & {FOLD_DEPTH{insert}});
  end

  always_ff @(posedge buffer_clk) begin
    for (int j = 0; j < FOLD_DEPTH; j++) begin
      entry[j] <= landing[j] ? arriving : shifted[j];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign head_valid  = valid[0];
  assign head_row    = entry[0].row;
  assign head_tag    = entry[0].tag;
  assign head_region = entry[0].region;
  assign head_write  = entry[0].write;
  assign head_tick   = entry[0].tick;
  assign head_count  = entry[0].count;

  // room for the access in the arbiter register and the next grant
  assign room = ~valid[FOLD_DEPTH-2];

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [FOLD_DEPTH-1:0] count_full;

  always_comb begin
    for (int j = 0; j < FOLD_DEPTH; j++) begin
      count_full[j] = &entry[j].count;
    end
  end

  fold_no_overflow : assert property (@(posedge clk) disable iff (rst)
    !(insert && shifted_valid[FOLD_DEPTH-1]));

  fold_count_no_wrap : assert property (@(posedge clk) disable iff (rst)
    (merge & count_full) == '0);

endmodule
