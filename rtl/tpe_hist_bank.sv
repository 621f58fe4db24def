// ----------------------------------------------------------------------------
// tpe_hist_bank.sv
// Histogram counters with forwarding, read and clear
// ----------------------------------------------------------------------------

module tpe_hist_bank
  import tpe_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int INDEX = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep_active,
  input  logic [6:0]  sweep_index,

  // bucket update
  input  logic        upd_valid,
  input  logic [6:0]  upd_row,
  input  logic        upd_half,
  output logic        upd_done,

  // read and clear
  input  logic        clr_valid,
  input  logic [6:0]  clr_row,
  output logic        clr_data_valid,
  output logic [63:0] clr_data
);

  localparam int WORD_W = 2 * COUNTER_W;

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic                  sweep_done;
  logic                  sweep_write;
  logic                  read_enable;
  logic [HIST_ROW_W-1:0] read_row;
  logic [WORD_W-1:0]     read_data;
  logic                  stage_valid;
  logic                  stage_clear;
  logic [HIST_ROW_W-1:0] stage_row;
  logic                  stage_half;

  // The index runs to 2047 but only its low seven bits arrive here, so a
  // flag stops the writes after the last row.
  assign sweep_write = sweep_active & ~sweep_done;

  always_ff @(posedge clk) begin
    if (rst)
      sweep_done <= 1'b0;
    else if (sweep_write && sweep_index == '1)
      sweep_done <= 1'b1;
  end

  assign read_enable = upd_valid | clr_valid;
  assign read_row    = clr_valid ? clr_row : upd_row;

  // row registered at the read edge, E4
  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= read_enable;
  end

  always_ff @(posedge clk) begin
    stage_clear <= clr_valid;
    stage_row   <= read_row;
    stage_half  <= upd_half;
  end

  // ==========================================================================
  // Increment and write
  // ==========================================================================

  logic [HIST_ROW_W-1:0] forward_row;
  logic [WORD_W-1:0]     forward_word;
  logic [WORD_W-1:0]     current_word;
  logic [COUNTER_W-1:0]  count_old;
  logic [COUNTER_W-1:0]  count_new;
  logic [WORD_W-1:0]     updated_word;
  logic                  write_enable;
  logic [HIST_ROW_W-1:0] write_row;
  logic [WORD_W-1:0]     write_data;

  // The forward register holds the last written row and word, so it is
  // right for its row whenever that row comes back, and the macro's read of
  // a row written on the same edge returns the old word.
  assign current_word = (forward_row == stage_row) ? forward_word : read_data;

  assign count_old = stage_half ? current_word[WORD_W-1:COUNTER_W] : current_word[COUNTER_W-1:0];
  assign count_new = (&count_old) ? count_old : count_old + 1'b1;

  assign updated_word = stage_half ? {count_new, current_word[COUNTER_W-1:0]}
                                   : {current_word[WORD_W-1:COUNTER_W], count_new};

  // counter write, E5
  assign write_enable = sweep_write | stage_valid;
  assign write_row    = sweep_write ? sweep_index : stage_row;
  assign write_data   = (sweep_write | stage_clear) ? '0 : updated_word;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      forward_row  <= write_row;
      forward_word <= write_data;
    end
  end

  tpe_rf_128x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data)
  );

  assign upd_done = stage_valid & ~stage_clear;

  // word returned to the selector
  always_ff @(posedge clk) begin
    if (rst)
      clr_data_valid <= 1'b0;
    else
      clr_data_valid <= stage_valid & stage_clear;
  end

  always_ff @(posedge clk) begin
    clr_data <= current_word;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  update_apart_from_clear : assert property (@(posedge clk) disable iff (rst)
    !(upd_valid && clr_valid));

endmodule
