// ----------------------------------------------------------------------------
// enable_duty.sv
// Duty of each register group's load enable
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package enable_duty_pkg;

  class duty_row;
    string  group;
    string  enable;
    longint cycles;
    longint enabled;
    longint unknown;
    longint reset_cycles;
    longint reset_enabled;

    function new(string group, string enable);
      this.group  = group;
      this.enable = enable;
    endfunction
  endclass

  duty_row rows[$];

endpackage

// ============================================================================
// One group
// ============================================================================

// An indexed group counts each of its rows in every cycle, so its duty is the
// mean over the rows.
module enable_duty_count #(
  parameter string GROUP  = "",
  parameter string ENABLE = "",
  parameter int    ROWS   = 1
) (
  input logic            clk,
  input logic            rst,
  input logic [ROWS-1:0] enable
);

  enable_duty_pkg::duty_row row;

  initial begin
    row = new(GROUP, ENABLE);
    enable_duty_pkg::rows.push_back(row);
  end

  // Cycles under reset are counted apart, where a gate's reset term opens it.
  always @(posedge clk) begin
    if ($sampled(rst) === 1'b1) begin
      row.reset_cycles  += ROWS;
      row.reset_enabled += $countones($sampled(enable));
    end
    if ($sampled(rst) === 1'b0) begin
      row.cycles  += ROWS;
      row.enabled += $countones($sampled(enable));
      if ($isunknown($sampled(enable)))
        row.unknown++;
    end
  end

endmodule

// ============================================================================
// Probe
// ============================================================================

`define CORE_GROUP(name, group, text, rows, signal) \
  enable_duty_count #(.GROUP(group), .ENABLE(text), .ROWS(rows)) u_``name ( \
    .clk (tb.clk_core), .rst (tb.dut.rst_core), .enable (signal));

`define REG_GROUP(name, group, text, rows, signal) \
  enable_duty_count #(.GROUP(group), .ENABLE(text), .ROWS(rows)) u_``name ( \
    .clk (tb.clk_reg), .rst (tb.dut.rst_reg), .enable (signal));

module enable_duty;

  import enable_duty_pkg::*;

  tpe_tb tb ();

  // state codes of the selector walk and the register unit's core side
  localparam logic [2:0] WALK_IDLE    = 3'd0;
  localparam logic [2:0] WALK_DRAIN   = 3'd1;
  localparam logic [2:0] WALK_READ    = 3'd2;
  localparam logic [2:0] WALK_PRODUCT = 3'd3;
  localparam logic [2:0] WALK_SEARCH  = 3'd4;
  localparam logic [2:0] WALK_BUDGET  = 3'd5;
  localparam logic [2:0] WALK_COUNT   = 3'd6;
  localparam logic [1:0] CORE_IDLE    = 2'd0;
  localparam logic [1:0] CORE_DECODE  = 2'd1;
  localparam logic [1:0] CORE_COLLECT = 2'd2;

  // ==========================================================================
  // Row enables of indexed groups
  // ==========================================================================

  logic [7:0]  lane0_entry_write;
  logic [7:0]  lane1_entry_write;
  logic [7:0]  sample_entry_write;
  logic [1:0]  sample_count_step;
  logic [7:0]  inflight_step;
  logic [63:0] delta_step;
  logic [63:0] target_write;
  logic [63:0] excess_write;
  logic [6:0]  store_write;
  logic [15:0] row_load;
  logic [15:0] row_gate;
  logic [7:0]  hist_sweep_last;
  logic [7:0]  hist_forward;
  logic [7:0]  hist_gate;

  for (genvar i = 0; i < 8; i++) begin : gen_lane_entry
    assign lane0_entry_write[i] = tb.dut.u_lane0.capture_kept && tb.dut.u_lane0.write_ptr == 3'(i);
    assign lane1_entry_write[i] = tb.dut.u_lane1.capture_kept && tb.dut.u_lane1.write_ptr == 3'(i);
  end

  for (genvar i = 0; i < 4; i++) begin : gen_sample_entry
    assign sample_entry_write[i]     = tb.dut.u_arb.sample_push[0]
                                     && tb.dut.u_arb.gen_sample_queue[0].write_ptr == 2'(i);
    assign sample_entry_write[4 + i] = tb.dut.u_arb.sample_push[1]
                                     && tb.dut.u_arb.gen_sample_queue[1].write_ptr == 2'(i);
  end

  assign sample_count_step = tb.dut.u_arb.sample_push ^ tb.dut.u_arb.sample_pop;

  for (genvar k = 0; k < 8; k++) begin : gen_hist_row
    assign inflight_step[k]   = tb.dut.u_arb.gen_inflight[k].add != tb.dut.u_arb.hist_done[k];
    assign hist_sweep_last[k] = tb.dut.gen_hist[k].u_hist.sweep_write
                              && tb.dut.gen_hist[k].u_hist.sweep_index == 7'h7f;
    assign hist_forward[k]    = tb.dut.gen_hist[k].u_hist.write_enable;
    assign hist_gate[k]       = 1'b0;
  end

  for (genvar r = 0; r < 64; r++) begin : gen_region_row
    assign delta_step[r]   = (tb.dut.u_res.fold_write && tb.dut.u_res.fold_region == 6'(r))
                           || tb.dut.u_res.step[r] != '0;
    assign target_write[r] = tb.dut.u_sel.target_wr_valid && tb.dut.u_sel.target_wr_index == 6'(r);
    assign excess_write[r] = tb.dut.u_grant.u_excess_gate.enable
                           && ((tb.dut.u_grant.excess_valid && tb.dut.u_grant.excess_region == 6'(r))
                               || (tb.dut.u_grant.build_valid && tb.dut.u_grant.build_region == 6'(r)));
  end

  for (genvar i = 0; i < 7; i++) begin : gen_store_row
    assign store_write[i] = tb.dut.u_dem.u_store_gate.enable && tb.dut.u_dem.stage_valid
                          && tb.dut.u_dem.write_pointer == 3'(i);
  end

  for (genvar i = 0; i < 16; i++) begin : gen_buffer_row
    assign row_load[i] = tb.dut.u_sel.walk_state == WALK_READ && tb.dut.u_sel.clear_arrived
                       && tb.dut.u_sel.receive_index == 4'(i);
    assign row_gate[i] = tb.dut.u_sel.gen_row[i].u_row_gate.enable;
  end

  // ==========================================================================
  // Sequencer and reset synchronizers
  // ==========================================================================

  `CORE_GROUP(seq_sweep_active, "u_seq.sweep_active", "sweep_active && sweep_index == 2047", 1,
              tb.dut.u_seq.sweep_active && tb.dut.u_seq.sweep_index == 11'd2047)
  `CORE_GROUP(seq_sweep_index,  "u_seq.sweep_index",  "sweep_active", 1, tb.dut.u_seq.sweep_active)
  `CORE_GROUP(seq_core_ready,   "u_seq.core_ready",   "sweep_active && sweep_index == 2047", 1,
              tb.dut.u_seq.sweep_active && tb.dut.u_seq.sweep_index == 11'd2047)
  `CORE_GROUP(seq_slot_phase,   "u_seq.slot_phase",   "none", 1, 1'b1)
  `CORE_GROUP(seq_prescale,     "u_seq.prescale",     "none", 1, 1'b1)
  `CORE_GROUP(seq_now_tick,     "u_seq.now_tick",     "tick_step", 1, tb.dut.u_seq.tick_step)
  `CORE_GROUP(seq_now_stamp,    "u_seq.now_stamp",    "none", 1, 1'b1)
  `CORE_GROUP(core_sync,        "u_rst_core_sync.stage*_n", "none", 1, 1'b1)
  `REG_GROUP(reg_sync,          "u_rst_reg_sync.stage*_n",  "none", 1, 1'b1)

  // ==========================================================================
  // Lanes
  // ==========================================================================

  `CORE_GROUP(lane0_capture_valid, "u_lane0.capture_valid", "none", 1, 1'b1)
  `CORE_GROUP(lane0_capture,       "u_lane0.capture",       "none", 1, 1'b1)
  `CORE_GROUP(lane0_ready,         "u_lane0.ready_at_capture", "none", 1, 1'b1)
  `CORE_GROUP(lane0_entries,       "u_lane0.entries[*]",    "capture_kept && write_ptr == *", 8,
              lane0_entry_write)
  `CORE_GROUP(lane0_read_ptr,      "u_lane0.read_ptr",      "pop", 1, tb.dut.u_lane0.pop)
  `CORE_GROUP(lane0_write_ptr,     "u_lane0.write_ptr",     "push", 1, tb.dut.u_lane0.push)
  `CORE_GROUP(lane0_count,         "u_lane0.count",         "push != pop", 1,
              tb.dut.u_lane0.push != tb.dut.u_lane0.pop)
  `CORE_GROUP(lane0_drop_pulse,    "u_lane0.drop_pulse",    "none", 1, 1'b1)
  `CORE_GROUP(lane0_credits_owed,  "u_lane0.credits_owed",  "!head_pop && credits_owed != 0", 1,
              !tb.dut.u_lane0.head_pop && tb.dut.u_lane0.credits_owed != '0)
  `CORE_GROUP(lane0_ha_credit,     "u_lane0.ha_credit",     "none", 1, 1'b1)

  `CORE_GROUP(lane1_capture_valid, "u_lane1.capture_valid", "none", 1, 1'b1)
  `CORE_GROUP(lane1_capture,       "u_lane1.capture",       "none", 1, 1'b1)
  `CORE_GROUP(lane1_ready,         "u_lane1.ready_at_capture", "none", 1, 1'b1)
  `CORE_GROUP(lane1_entries,       "u_lane1.entries[*]",    "capture_kept && write_ptr == *", 8,
              lane1_entry_write)
  `CORE_GROUP(lane1_read_ptr,      "u_lane1.read_ptr",      "pop", 1, tb.dut.u_lane1.pop)
  `CORE_GROUP(lane1_write_ptr,     "u_lane1.write_ptr",     "push", 1, tb.dut.u_lane1.push)
  `CORE_GROUP(lane1_count,         "u_lane1.count",         "push != pop", 1,
              tb.dut.u_lane1.push != tb.dut.u_lane1.pop)
  `CORE_GROUP(lane1_drop_pulse,    "u_lane1.drop_pulse",    "none", 1, 1'b1)
  `CORE_GROUP(lane1_credits_owed,  "u_lane1.credits_owed",  "!head_pop && credits_owed != 0", 1,
              !tb.dut.u_lane1.head_pop && tb.dut.u_lane1.credits_owed != '0)
  `CORE_GROUP(lane1_ha_credit,     "u_lane1.ha_credit",     "none", 1, 1'b1)

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  `CORE_GROUP(arb_acc_valid,  "u_arb.acc_valid",  "none", 1, 1'b1)
  `CORE_GROUP(arb_acc_bank,   "u_arb.acc_bank",   "none", 1, 1'b1)
  `CORE_GROUP(arb_acc_row,    "u_arb.acc_row",    "none", 1, 1'b1)
  `CORE_GROUP(arb_acc_tag,    "u_arb.acc_tag",    "none", 1, 1'b1)
  `CORE_GROUP(arb_acc_region, "u_arb.acc_region", "none", 1, 1'b1)
  `CORE_GROUP(arb_acc_write,  "u_arb.acc_write",  "none", 1, 1'b1)
  `CORE_GROUP(arb_acc_tick,   "u_arb.acc_tick",   "none", 1, 1'b1)
  `CORE_GROUP(arb_sample_entries, "u_arb.gen_sample_queue[*].entries[*]",
              "sample_push[bank] && write_ptr == *", 8, sample_entry_write)
  `CORE_GROUP(arb_sample_read_ptr,  "u_arb.gen_sample_queue[*].read_ptr",  "sample_pop[bank]", 2,
              tb.dut.u_arb.sample_pop)
  `CORE_GROUP(arb_sample_write_ptr, "u_arb.gen_sample_queue[*].write_ptr", "sample_push[bank]", 2,
              tb.dut.u_arb.sample_push)
  `CORE_GROUP(arb_sample_count,     "u_arb.gen_sample_queue[*].count",
              "sample_push[bank] != sample_pop[bank]", 2, sample_count_step)
  `CORE_GROUP(arb_shd_valid,  "u_arb.shd_valid",  "none", 1, 1'b1)
  `CORE_GROUP(arb_shd_bank,   "u_arb.shd_bank",   "none", 1, 1'b1)
  `CORE_GROUP(arb_shd_set,    "u_arb.shd_set",    "none", 1, 1'b1)
  `CORE_GROUP(arb_shd_tag,    "u_arb.shd_tag",    "none", 1, 1'b1)
  `CORE_GROUP(arb_shd_region, "u_arb.shd_region", "none", 1, 1'b1)
  `CORE_GROUP(arb_skip_pulse, "u_arb.skip_pulse", "none", 1, 1'b1)
  `CORE_GROUP(arb_drop_pulse, "u_arb.drop_pulse", "none", 1, 1'b1)
  `CORE_GROUP(arb_inflight_count, "u_arb.gen_inflight[*].count",
              "none (holds unless add != hist_done[k])", 8, inflight_step)
  `CORE_GROUP(arb_inflight_zero,  "u_arb.inflight_zero",
              "none (holds unless add != hist_done[k])", 8, inflight_step)

  // ==========================================================================
  // Tracker banks
  // ==========================================================================

  `CORE_GROUP(trk0_fold_valid, "u_trk0.u_fold.valid", "none", 1, 1'b1)
  `CORE_GROUP(trk0_fold_entry, "u_trk0.u_fold.entry[*]", "none (holds unless acc_valid || pop)", 1,
              tb.dut.u_trk0.u_fold.acc_valid || tb.dut.u_trk0.u_fold.pop)
  `CORE_GROUP(trk0_walk_last, "u_trk0.walk_last", "take_walk", 1, tb.dut.u_trk0.take_walk)
  `CORE_GROUP(trk0_scan_on, "u_trk0.scan_on",
              "demote_restart || take_demote || demote_active && scan_on && !scan_ready", 1,
              tb.dut.u_trk0.demote_restart || tb.dut.u_trk0.take_demote
              || (tb.dut.u_trk0.demote_active && tb.dut.u_trk0.scan_on
                  && !tb.dut.u_trk0.scan_ready))
  `CORE_GROUP(trk0_scan_queue, "u_trk0.scan_queue",
              "demote_restart || take_demote || demote_active && scan_on && !scan_ready", 1,
              tb.dut.u_trk0.demote_restart || tb.dut.u_trk0.take_demote
              || (tb.dut.u_trk0.demote_active && tb.dut.u_trk0.scan_on
                  && !tb.dut.u_trk0.scan_ready))
  `CORE_GROUP(trk0_scan_fresh, "u_trk0.scan_fresh",
              "demote_restart || take_demote || demote_active && scan_on && !scan_ready", 1,
              tb.dut.u_trk0.demote_restart || tb.dut.u_trk0.take_demote
              || (tb.dut.u_trk0.demote_active && tb.dut.u_trk0.scan_on
                  && !tb.dut.u_trk0.scan_ready))
  `CORE_GROUP(trk0_scan_left, "u_trk0.scan_left", "take_demote", 1, tb.dut.u_trk0.take_demote)
  `CORE_GROUP(trk0_serve_access, "u_trk0.serve_access", "none", 1, 1'b1)
  `CORE_GROUP(trk0_serve_pop, "u_trk0.serve_pop", "none", 1, 1'b1)
  `CORE_GROUP(trk0_serve_demote, "u_trk0.serve_demote", "none", 1, 1'b1)
  `CORE_GROUP(trk0_serve_row, "u_trk0.serve_row", "read_cycle", 1, tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_serve_queue, "u_trk0.serve_queue", "read_cycle", 1, tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_serve_tag, "u_trk0.serve_tag", "read_cycle", 1, tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_serve_region, "u_trk0.serve_region", "read_cycle", 1, tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_serve_write, "u_trk0.serve_write", "read_cycle", 1, tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_serve_tick, "u_trk0.serve_tick", "read_cycle", 1, tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_serve_count, "u_trk0.serve_count", "read_cycle", 1, tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_serve_tail_match, "u_trk0.serve_tail_match", "read_cycle", 1,
              tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_serve_tail_hit, "u_trk0.serve_tail_hit", "read_cycle", 1,
              tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_serve_tail_fields, "u_trk0.serve_tail_fields", "read_cycle", 1,
              tb.dut.u_trk0.read_cycle)
  `CORE_GROUP(trk0_head, "u_trk0.head[*]",
              "none (holds unless sweep_active || serve_access || serve_pop)", 1,
              tb.dut.u_trk0.sweep_active || tb.dut.u_trk0.serve_access || tb.dut.u_trk0.serve_pop)
  `CORE_GROUP(trk0_count, "u_trk0.count[*]",
              "none (holds unless sweep_active || serve_access || serve_pop)", 1,
              tb.dut.u_trk0.sweep_active || tb.dut.u_trk0.serve_access || tb.dut.u_trk0.serve_pop)
  `CORE_GROUP(trk0_tail, "u_trk0.tail[*]",
              "none (holds unless sweep_active || serve_access || serve_pop)", 1,
              tb.dut.u_trk0.sweep_active || tb.dut.u_trk0.serve_access || tb.dut.u_trk0.serve_pop)
  `CORE_GROUP(trk0_gain_valid, "u_trk0.gain_valid", "none", 1, 1'b1)
  `CORE_GROUP(trk0_loss_valid, "u_trk0.loss_valid", "none", 1, 1'b1)
  `CORE_GROUP(trk0_gain_region, "u_trk0.gain_region", "none", 1, 1'b1)
  `CORE_GROUP(trk0_loss_region, "u_trk0.loss_region", "none", 1, 1'b1)

  `CORE_GROUP(trk1_fold_valid, "u_trk1.u_fold.valid", "none", 1, 1'b1)
  `CORE_GROUP(trk1_fold_entry, "u_trk1.u_fold.entry[*]", "none (holds unless acc_valid || pop)", 1,
              tb.dut.u_trk1.u_fold.acc_valid || tb.dut.u_trk1.u_fold.pop)
  `CORE_GROUP(trk1_walk_last, "u_trk1.walk_last", "take_walk", 1, tb.dut.u_trk1.take_walk)
  `CORE_GROUP(trk1_scan_on, "u_trk1.scan_on",
              "demote_restart || take_demote || demote_active && scan_on && !scan_ready", 1,
              tb.dut.u_trk1.demote_restart || tb.dut.u_trk1.take_demote
              || (tb.dut.u_trk1.demote_active && tb.dut.u_trk1.scan_on
                  && !tb.dut.u_trk1.scan_ready))
  `CORE_GROUP(trk1_scan_queue, "u_trk1.scan_queue",
              "demote_restart || take_demote || demote_active && scan_on && !scan_ready", 1,
              tb.dut.u_trk1.demote_restart || tb.dut.u_trk1.take_demote
              || (tb.dut.u_trk1.demote_active && tb.dut.u_trk1.scan_on
                  && !tb.dut.u_trk1.scan_ready))
  `CORE_GROUP(trk1_scan_fresh, "u_trk1.scan_fresh",
              "demote_restart || take_demote || demote_active && scan_on && !scan_ready", 1,
              tb.dut.u_trk1.demote_restart || tb.dut.u_trk1.take_demote
              || (tb.dut.u_trk1.demote_active && tb.dut.u_trk1.scan_on
                  && !tb.dut.u_trk1.scan_ready))
  `CORE_GROUP(trk1_scan_left, "u_trk1.scan_left", "take_demote", 1, tb.dut.u_trk1.take_demote)
  `CORE_GROUP(trk1_serve_access, "u_trk1.serve_access", "none", 1, 1'b1)
  `CORE_GROUP(trk1_serve_pop, "u_trk1.serve_pop", "none", 1, 1'b1)
  `CORE_GROUP(trk1_serve_demote, "u_trk1.serve_demote", "none", 1, 1'b1)
  `CORE_GROUP(trk1_serve_row, "u_trk1.serve_row", "read_cycle", 1, tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_serve_queue, "u_trk1.serve_queue", "read_cycle", 1, tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_serve_tag, "u_trk1.serve_tag", "read_cycle", 1, tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_serve_region, "u_trk1.serve_region", "read_cycle", 1, tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_serve_write, "u_trk1.serve_write", "read_cycle", 1, tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_serve_tick, "u_trk1.serve_tick", "read_cycle", 1, tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_serve_count, "u_trk1.serve_count", "read_cycle", 1, tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_serve_tail_match, "u_trk1.serve_tail_match", "read_cycle", 1,
              tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_serve_tail_hit, "u_trk1.serve_tail_hit", "read_cycle", 1,
              tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_serve_tail_fields, "u_trk1.serve_tail_fields", "read_cycle", 1,
              tb.dut.u_trk1.read_cycle)
  `CORE_GROUP(trk1_head, "u_trk1.head[*]",
              "none (holds unless sweep_active || serve_access || serve_pop)", 1,
              tb.dut.u_trk1.sweep_active || tb.dut.u_trk1.serve_access || tb.dut.u_trk1.serve_pop)
  `CORE_GROUP(trk1_count, "u_trk1.count[*]",
              "none (holds unless sweep_active || serve_access || serve_pop)", 1,
              tb.dut.u_trk1.sweep_active || tb.dut.u_trk1.serve_access || tb.dut.u_trk1.serve_pop)
  `CORE_GROUP(trk1_tail, "u_trk1.tail[*]",
              "none (holds unless sweep_active || serve_access || serve_pop)", 1,
              tb.dut.u_trk1.sweep_active || tb.dut.u_trk1.serve_access || tb.dut.u_trk1.serve_pop)
  `CORE_GROUP(trk1_gain_valid, "u_trk1.gain_valid", "none", 1, 1'b1)
  `CORE_GROUP(trk1_loss_valid, "u_trk1.loss_valid", "none", 1, 1'b1)
  `CORE_GROUP(trk1_gain_region, "u_trk1.gain_region", "none", 1, 1'b1)
  `CORE_GROUP(trk1_loss_region, "u_trk1.loss_region", "none", 1, 1'b1)

  // ==========================================================================
  // Shadow banks and histograms
  // ==========================================================================

  `CORE_GROUP(shd0_sweep_done, "u_shd0.sweep_done", "sweep_write && sweep_index == 255", 1,
              tb.dut.u_shd0.sweep_write && tb.dut.u_shd0.sweep_index == 8'hff)
  `CORE_GROUP(shd0_probe_valid, "u_shd0.probe_valid", "none", 1, 1'b1)
  `CORE_GROUP(shd0_probe_set, "u_shd0.probe_set", "none", 1, 1'b1)
  `CORE_GROUP(shd0_probe_tag, "u_shd0.probe_tag", "none", 1, 1'b1)
  `CORE_GROUP(shd0_probe_region, "u_shd0.probe_region", "none", 1, 1'b1)
  `CORE_GROUP(shd0_upd_valid, "u_shd0.upd_valid", "none", 1, 1'b1)
  `CORE_GROUP(shd0_upd_region, "u_shd0.upd_region", "probe_valid", 1, tb.dut.u_shd0.probe_valid)
  `CORE_GROUP(shd0_upd_bucket, "u_shd0.upd_bucket", "probe_valid", 1, tb.dut.u_shd0.probe_valid)

  `CORE_GROUP(shd1_sweep_done, "u_shd1.sweep_done", "sweep_write && sweep_index == 255", 1,
              tb.dut.u_shd1.sweep_write && tb.dut.u_shd1.sweep_index == 8'hff)
  `CORE_GROUP(shd1_probe_valid, "u_shd1.probe_valid", "none", 1, 1'b1)
  `CORE_GROUP(shd1_probe_set, "u_shd1.probe_set", "none", 1, 1'b1)
  `CORE_GROUP(shd1_probe_tag, "u_shd1.probe_tag", "none", 1, 1'b1)
  `CORE_GROUP(shd1_probe_region, "u_shd1.probe_region", "none", 1, 1'b1)
  `CORE_GROUP(shd1_upd_valid, "u_shd1.upd_valid", "none", 1, 1'b1)
  `CORE_GROUP(shd1_upd_region, "u_shd1.upd_region", "probe_valid", 1, tb.dut.u_shd1.probe_valid)
  `CORE_GROUP(shd1_upd_bucket, "u_shd1.upd_bucket", "probe_valid", 1, tb.dut.u_shd1.probe_valid)

  `CORE_GROUP(hist_sweep_done,     "gen_hist[*].u_hist.sweep_done",
              "sweep_write && sweep_index == 127", 8, hist_sweep_last)
  `CORE_GROUP(hist_stage_valid,    "gen_hist[*].u_hist.stage_valid",    "none", 8, 8'hff)
  `CORE_GROUP(hist_stage_clear,    "gen_hist[*].u_hist.stage_clear",    "none", 8, 8'hff)
  `CORE_GROUP(hist_stage_row,      "gen_hist[*].u_hist.stage_row",      "none", 8, 8'hff)
  `CORE_GROUP(hist_stage_half,     "gen_hist[*].u_hist.stage_half",     "none", 8, 8'hff)
  `CORE_GROUP(hist_forward_row,    "gen_hist[*].u_hist.forward_row",    "write_enable", 8,
              hist_forward)
  `CORE_GROUP(hist_forward_word,   "gen_hist[*].u_hist.forward_word",   "write_enable", 8,
              hist_forward)
  `CORE_GROUP(hist_clr_data_valid, "gen_hist[*].u_hist.clr_data_valid", "none", 8, 8'hff)
  `CORE_GROUP(hist_clr_data,       "gen_hist[*].u_hist.clr_data",       "none", 8, 8'hff)

  // ==========================================================================
  // Resident counts
  // ==========================================================================

  `CORE_GROUP(res_sweep_done,  "u_res.sweep_done",  "sweep_active && sweep_index == 63", 1,
              tb.dut.u_res.sweep_active && tb.dut.u_res.sweep_index == 6'd63)
  `CORE_GROUP(res_gain0_seen,  "u_res.gain0_seen",  "none", 1, 1'b1)
  `CORE_GROUP(res_loss0_seen,  "u_res.loss0_seen",  "none", 1, 1'b1)
  `CORE_GROUP(res_gain1_seen,  "u_res.gain1_seen",  "none", 1, 1'b1)
  `CORE_GROUP(res_loss1_seen,  "u_res.loss1_seen",  "none", 1, 1'b1)
  `CORE_GROUP(res_gain0_where, "u_res.gain0_where", "none", 1, 1'b1)
  `CORE_GROUP(res_loss0_where, "u_res.loss0_where", "none", 1, 1'b1)
  `CORE_GROUP(res_gain1_where, "u_res.gain1_where", "none", 1, 1'b1)
  `CORE_GROUP(res_loss1_where, "u_res.loss1_where", "none", 1, 1'b1)
  `CORE_GROUP(res_delta,       "u_res.delta[*]",
              "none (holds unless fold_write && fold_region == * || step[*] != 0)", 64, delta_step)
  `CORE_GROUP(res_reg_pending, "u_res.reg_pending",
              "reg_rd_valid || reg_count_read || reg_budget_read", 1,
              tb.dut.u_res.reg_rd_valid || tb.dut.u_res.reg_count_read
              || tb.dut.u_res.reg_budget_read)
  `CORE_GROUP(res_reg_budget,  "u_res.reg_budget",  "reg_rd_valid", 1, tb.dut.u_res.reg_rd_valid)
  `CORE_GROUP(res_reg_region,  "u_res.reg_region",  "reg_rd_valid", 1, tb.dut.u_res.reg_rd_valid)
  `CORE_GROUP(res_sel_read_done,    "u_res.sel_read_done",    "none", 1, 1'b1)
  `CORE_GROUP(res_reg_read_done,    "u_res.reg_read_done",    "none", 1, 1'b1)
  `CORE_GROUP(res_read_delta,       "u_res.read_delta",       "none", 1, 1'b1)
  `CORE_GROUP(res_candidate_valid,  "u_res.candidate_valid",  "none", 1, 1'b1)
  `CORE_GROUP(res_candidate,        "u_res.candidate",        "none", 1, 1'b1)
  `CORE_GROUP(res_fold_pending,     "u_res.fold_pending",     "none", 1, 1'b1)
  `CORE_GROUP(res_fold_region,      "u_res.fold_region",      "fold_read", 1, tb.dut.u_res.fold_read)
  `CORE_GROUP(res_budget_read_done, "u_res.budget_read_done", "none", 1, 1'b1)
  `CORE_GROUP(res_count_rd_ack,     "u_res.count_rd_ack",     "none", 1, 1'b1)
  `CORE_GROUP(res_reg_rd_ack,       "u_res.reg_rd_ack",       "none", 1, 1'b1)
  `CORE_GROUP(res_count_rd_value,   "u_res.count_rd_value",   "sel_read_done", 1,
              tb.dut.u_res.sel_read_done)
  `CORE_GROUP(res_reg_rd_value,     "u_res.reg_rd_value",     "reg_read_done || budget_read_done", 1,
              tb.dut.u_res.reg_read_done || tb.dut.u_res.budget_read_done)

  // ==========================================================================
  // Selector
  // ==========================================================================

  `CORE_GROUP(sel_epoch_timer, "u_sel.epoch_timer", "!epoch_enable || walk_start || !walk_active", 1,
              !tb.dut.u_sel.epoch_enable || tb.dut.u_sel.walk_start || !tb.dut.u_sel.walk_active)
  `CORE_GROUP(sel_epoch_pulse, "u_sel.epoch_pulse", "none", 1, 1'b1)
  `CORE_GROUP(sel_target,      "u_sel.target[*]",   "target_clk && target_wr_index == *", 64,
              target_write)
  `CORE_GROUP(sel_share,       "u_sel.share[*]",    "share_clk", 1, tb.dut.u_sel.u_share_gate.enable)
  `CORE_GROUP(sel_walk_state,  "u_sel.walk_state",  "walk_clk", 1, tb.dut.u_sel.u_walk_gate.enable)
  `CORE_GROUP(sel_walk_active, "u_sel.walk_active", "walk_clk", 1, tb.dut.u_sel.u_walk_gate.enable)
  `CORE_GROUP(sel_window,      "u_sel.window",      "walk_clk", 1, tb.dut.u_sel.u_walk_gate.enable)
  `CORE_GROUP(sel_clr_valid,   "u_sel.clr_valid",   "walk_clk", 1, tb.dut.u_sel.u_walk_gate.enable)
  `CORE_GROUP(sel_count_rd_valid,  "u_sel.count_rd_valid",  "walk_clk", 1,
              tb.dut.u_sel.u_walk_gate.enable)
  `CORE_GROUP(sel_budget_wr_valid, "u_sel.budget_wr_valid", "walk_clk", 1,
              tb.dut.u_sel.u_walk_gate.enable)
  `CORE_GROUP(sel_excess_valid,    "u_sel.excess_valid",    "walk_clk", 1,
              tb.dut.u_sel.u_walk_gate.enable)
  `CORE_GROUP(sel_region, "u_sel.region",
              "walk_clk && (walk_state == WALK_IDLE || walk_state == WALK_COUNT && count_rd_ack)", 1,
              tb.dut.u_sel.u_walk_gate.enable && (tb.dut.u_sel.walk_state == WALK_IDLE
              || (tb.dut.u_sel.walk_state == WALK_COUNT && tb.dut.u_sel.count_rd_ack)))
  `CORE_GROUP(sel_request_count, "u_sel.request_count",
              "walk_clk && (walk_state != WALK_READ || !request_count[4])", 1,
              tb.dut.u_sel.u_walk_gate.enable && (tb.dut.u_sel.walk_state != WALK_READ
              || !tb.dut.u_sel.request_count[4]))
  `CORE_GROUP(sel_receive_index, "u_sel.receive_index",
              "walk_clk && (walk_state != WALK_READ || clear_arrived)", 1,
              tb.dut.u_sel.u_walk_gate.enable && (tb.dut.u_sel.walk_state != WALK_READ
              || tb.dut.u_sel.clear_arrived))
  `CORE_GROUP(sel_clr_row, "u_sel.clr_row", "walk_clk", 1, tb.dut.u_sel.u_walk_gate.enable)
  `CORE_GROUP(sel_total, "u_sel.total",
              "walk_clk && (walk_state == WALK_DRAIN || WALK_COUNT || WALK_READ && clear_arrived)", 1,
              tb.dut.u_sel.u_walk_gate.enable && (tb.dut.u_sel.walk_state == WALK_DRAIN
              || tb.dut.u_sel.walk_state == WALK_COUNT
              || (tb.dut.u_sel.walk_state == WALK_READ && tb.dut.u_sel.clear_arrived)))
  `CORE_GROUP(sel_row_word, "u_sel.gen_row[*].row_word",
              "row_clk (walk_state == WALK_READ && clear_arrived && receive_index == *)", 16, row_load)
  `CORE_GROUP(sel_product, "u_sel.product",
              "walk_clk && (walk_state == WALK_READ || walk_state == WALK_PRODUCT)", 1,
              tb.dut.u_sel.u_walk_gate.enable && (tb.dut.u_sel.walk_state == WALK_READ
              || tb.dut.u_sel.walk_state == WALK_PRODUCT))
  `CORE_GROUP(sel_product_step, "u_sel.product_step",
              "walk_clk && (walk_state == WALK_READ || walk_state == WALK_PRODUCT)", 1,
              tb.dut.u_sel.u_walk_gate.enable && (tb.dut.u_sel.walk_state == WALK_READ
              || tb.dut.u_sel.walk_state == WALK_PRODUCT))
  `CORE_GROUP(sel_running_sum, "u_sel.running_sum",
              "walk_clk && (walk_state != WALK_SEARCH || !search_found)", 1,
              tb.dut.u_sel.u_walk_gate.enable && (tb.dut.u_sel.walk_state != WALK_SEARCH
              || !tb.dut.u_sel.search_found))
  `CORE_GROUP(sel_search_index, "u_sel.search_index",
              "walk_clk && (walk_state != WALK_SEARCH || !search_found)", 1,
              tb.dut.u_sel.u_walk_gate.enable && (tb.dut.u_sel.walk_state != WALK_SEARCH
              || !tb.dut.u_sel.search_found))
  `CORE_GROUP(sel_budget_wr_region, "u_sel.budget_wr_region", "walk_clk && walk_state == WALK_SEARCH", 1,
              tb.dut.u_sel.u_walk_gate.enable && tb.dut.u_sel.walk_state == WALK_SEARCH)
  `CORE_GROUP(sel_budget_wr_value,  "u_sel.budget_wr_value",  "walk_clk && walk_state == WALK_SEARCH", 1,
              tb.dut.u_sel.u_walk_gate.enable && tb.dut.u_sel.walk_state == WALK_SEARCH)
  `CORE_GROUP(sel_count_rd_region,  "u_sel.count_rd_region",  "walk_clk && walk_state == WALK_BUDGET", 1,
              tb.dut.u_sel.u_walk_gate.enable && tb.dut.u_sel.walk_state == WALK_BUDGET)
  `CORE_GROUP(sel_excess_region,    "u_sel.excess_region",    "walk_clk && walk_state == WALK_COUNT", 1,
              tb.dut.u_sel.u_walk_gate.enable && tb.dut.u_sel.walk_state == WALK_COUNT)
  `CORE_GROUP(sel_excess_value,     "u_sel.excess_value",     "walk_clk && walk_state == WALK_COUNT", 1,
              tb.dut.u_sel.u_walk_gate.enable && tb.dut.u_sel.walk_state == WALK_COUNT)

  // ==========================================================================
  // Demotion grants
  // ==========================================================================

  `CORE_GROUP(grant_excess, "u_grant.excess[*]",
              "excess_clk && (excess_valid && excess_region == * || build_valid && build_region == *)",
              64, excess_write)
  `CORE_GROUP(grant_credit,         "u_grant.credit",
              "none (holds unless granted != credit_return)", 1,
              tb.dut.u_grant.granted != tb.dut.u_grant.credit_return)
  `CORE_GROUP(grant_demote_active,  "u_grant.demote_active",  "none", 1, 1'b1)
  `CORE_GROUP(grant_demote_owed,    "u_grant.demote_owed",    "none", 1, 1'b1)
  `CORE_GROUP(grant_demote_restart, "u_grant.demote_restart", "none", 1, 1'b1)
  `CORE_GROUP(grant_limit_wr_valid, "u_grant.limit_wr_valid", "none", 1, 1'b1)
  `CORE_GROUP(grant_limit_data,     "u_grant.limit_data",     "none", 1, 1'b1)
  `CORE_GROUP(grant_epoch_pulse,    "u_grant.epoch_pulse",    "none", 1, 1'b1)
  `CORE_GROUP(grant_demote_limit,   "u_grant.demote_limit",   "none (holds unless limit_wr_valid)", 1,
              tb.dut.u_grant.limit_wr_valid)
  `CORE_GROUP(grant_count,          "u_grant.grant_count",
              "none (holds unless epoch_pulse || build_valid)", 1,
              tb.dut.u_grant.epoch_pulse || tb.dut.u_grant.build_valid)
  `CORE_GROUP(grant_count_plus_one, "u_grant.count_plus_one",
              "none (holds unless epoch_pulse || build_valid)", 1,
              tb.dut.u_grant.epoch_pulse || tb.dut.u_grant.build_valid)
  `CORE_GROUP(grant_count_plus_two, "u_grant.count_plus_two",
              "none (holds unless epoch_pulse || build_valid)", 1,
              tb.dut.u_grant.epoch_pulse || tb.dut.u_grant.build_valid)
  `CORE_GROUP(grant_limit_reached,  "u_grant.limit_reached",  "none", 1, 1'b1)
  `CORE_GROUP(grant_grant_enable,   "u_grant.grant_enable",   "none", 1, 1'b1)
  `CORE_GROUP(grant_build_valid,    "u_grant.build_valid",    "excess_clk", 1,
              tb.dut.u_grant.u_excess_gate.enable)
  `CORE_GROUP(grant_build_entry,    "u_grant.build_entry",    "excess_clk && (dem0_req || dem1_req)", 1,
              tb.dut.u_grant.u_excess_gate.enable
              && (tb.dut.u_grant.dem0_req || tb.dut.u_grant.dem1_req))

  // ==========================================================================
  // Migration queue
  // ==========================================================================

  `CORE_GROUP(dem_stage_valid,    "u_dem.stage_valid",    "store_clk", 1,
              tb.dut.u_dem.u_store_gate.enable)
  `CORE_GROUP(dem_stage_entry,    "u_dem.stage_entry",    "store_clk && build_valid", 1,
              tb.dut.u_dem.u_store_gate.enable && tb.dut.u_dem.build_valid)
  `CORE_GROUP(dem_store,          "u_dem.store[*]",       "store_clk && stage_valid && write_pointer == *",
              7, store_write)
  `CORE_GROUP(dem_pin_entry,      "u_dem.pin_entry",      "pin_free && refill_valid", 1,
              tb.dut.u_dem.pin_free && tb.dut.u_dem.refill_valid)
  `CORE_GROUP(dem_mig_valid,      "u_dem.mig_valid",      "pin_free", 1, tb.dut.u_dem.pin_free)
  `CORE_GROUP(dem_read_pointer,   "u_dem.read_pointer",   "store_pop", 1, tb.dut.u_dem.store_pop)
  `CORE_GROUP(dem_write_pointer,  "u_dem.write_pointer",  "store_push", 1, tb.dut.u_dem.store_push)
  `CORE_GROUP(dem_store_count,    "u_dem.store_count",
              "none (holds unless store_push != store_pop)", 1,
              tb.dut.u_dem.store_push != tb.dut.u_dem.store_pop)
  `CORE_GROUP(dem_credit_return,  "u_dem.credit_return",  "none", 1, 1'b1)

  // ==========================================================================
  // Register unit, register side
  // ==========================================================================

  `REG_GROUP(regs_req_level,  "u_regs.req_level",  "accept || complete", 1,
             tb.dut.u_regs.accept || tb.dut.u_regs.complete)
  `REG_GROUP(regs_ack_pulse,  "u_regs.ack_pulse",  "none", 1, 1'b1)
  `REG_GROUP(regs_rdata_out,  "u_regs.rdata_out",  "none", 1, 1'b1)
  `REG_GROUP(regs_held_write, "u_regs.held_write", "accept", 1, tb.dut.u_regs.accept)
  `REG_GROUP(regs_held_addr,  "u_regs.held_addr",  "accept", 1, tb.dut.u_regs.accept)
  `REG_GROUP(regs_held_wdata, "u_regs.held_wdata", "accept", 1, tb.dut.u_regs.accept)
  `REG_GROUP(regs_ack_sync,   "u_regs.u_ack_sync.stage*",   "none", 1, 1'b1)
  `REG_GROUP(regs_ready_sync, "u_regs.u_ready_sync.stage*", "none", 1, 1'b1)

  // ==========================================================================
  // Register unit, core side
  // ==========================================================================

  `CORE_GROUP(regs_req_sync,        "u_regs.u_req_sync.stage*", "none", 1, 1'b1)
  `CORE_GROUP(regs_core_state,      "u_regs.core_state",      "core_clk", 1,
              tb.dut.u_regs.u_core_gate.enable)
  `CORE_GROUP(regs_ack_level,       "u_regs.ack_level",       "core_clk", 1,
              tb.dut.u_regs.u_core_gate.enable)
  `CORE_GROUP(regs_abandon,         "u_regs.abandon",         "core_clk", 1,
              tb.dut.u_regs.u_core_gate.enable)
  `CORE_GROUP(regs_res_wait,        "u_regs.res_wait",        "core_clk", 1,
              tb.dut.u_regs.u_core_gate.enable)
  `CORE_GROUP(regs_res_rd_valid,    "u_regs.res_rd_valid",    "core_clk", 1,
              tb.dut.u_regs.u_core_gate.enable)
  `CORE_GROUP(regs_target_wr_valid, "u_regs.target_wr_valid", "core_clk", 1,
              tb.dut.u_regs.u_core_gate.enable)
  `CORE_GROUP(regs_core_write, "u_regs.core_write", "core_clk && core_state == CORE_IDLE && req_seen", 1,
              tb.dut.u_regs.u_core_gate.enable && tb.dut.u_regs.core_state == CORE_IDLE
              && tb.dut.u_regs.req_seen)
  `CORE_GROUP(regs_core_addr,  "u_regs.core_addr",  "core_clk && core_state == CORE_IDLE && req_seen", 1,
              tb.dut.u_regs.u_core_gate.enable && tb.dut.u_regs.core_state == CORE_IDLE
              && tb.dut.u_regs.req_seen)
  `CORE_GROUP(regs_core_wdata, "u_regs.core_wdata", "core_clk && core_state == CORE_IDLE && req_seen", 1,
              tb.dut.u_regs.u_core_gate.enable && tb.dut.u_regs.core_state == CORE_IDLE
              && tb.dut.u_regs.req_seen)

  `define CONFIG_WRITE(address) \
    (tb.dut.u_regs.u_core_gate.enable && tb.dut.u_regs.core_state == CORE_DECODE \
     && tb.dut.u_regs.core_write && tb.dut.u_regs.core_addr == 14'(address))

  `CORE_GROUP(regs_epoch_enable,  "u_regs.epoch_enable",  "core_clk && decode write of CTRL",   1,
              `CONFIG_WRITE(1))
  `CORE_GROUP(regs_demote_enable, "u_regs.demote_enable", "core_clk && decode write of CTRL",   1,
              `CONFIG_WRITE(1))
  `CORE_GROUP(regs_sample_shift,  "u_regs.sample_shift",  "core_clk && decode write of SAMPLE", 1,
              `CONFIG_WRITE(2))
  `CORE_GROUP(regs_tick_shift,    "u_regs.tick_shift",    "core_clk && decode write of TICK",   1,
              `CONFIG_WRITE(3))
  `CORE_GROUP(regs_lifetime,      "u_regs.lifetime",      "core_clk && decode write of TICK",   1,
              `CONFIG_WRITE(3))
  `CORE_GROUP(regs_epoch_length,  "u_regs.epoch_length",  "core_clk && decode write of EPOCH",  1,
              `CONFIG_WRITE(4))
  `CORE_GROUP(regs_ratio_shift,   "u_regs.ratio_shift",   "core_clk && decode write of RATIO",  1,
              `CONFIG_WRITE(5))
  `CORE_GROUP(regs_region_select, "u_regs.region_select", "core_clk && decode write of REGION", 1,
              `CONFIG_WRITE(14))
  `CORE_GROUP(regs_res_rd_budget, "u_regs.res_rd_budget", "core_clk && core_state == CORE_DECODE", 1,
              tb.dut.u_regs.u_core_gate.enable && tb.dut.u_regs.core_state == CORE_DECODE)
  `CORE_GROUP(regs_target_value,  "u_regs.target_value",  "core_clk", 1,
              tb.dut.u_regs.u_core_gate.enable)
  `CORE_GROUP(regs_core_rdata,    "u_regs.core_rdata",
              "core_clk && (core_state == CORE_DECODE && core_write || core_state == CORE_COLLECT)", 1,
              tb.dut.u_regs.u_core_gate.enable
              && ((tb.dut.u_regs.core_state == CORE_DECODE && tb.dut.u_regs.core_write)
                  || tb.dut.u_regs.core_state == CORE_COLLECT))

  `CORE_GROUP(regs_accept_seen,     "u_regs.accept_seen",     "none", 1, 1'b1)
  `CORE_GROUP(regs_sample_seen,     "u_regs.sample_seen",     "none", 1, 1'b1)
  `CORE_GROUP(regs_skip_seen,       "u_regs.skip_seen",       "none", 1, 1'b1)
  `CORE_GROUP(regs_drop_seen,       "u_regs.drop_seen",       "none", 1, 1'b1)
  `CORE_GROUP(regs_demote_seen,     "u_regs.demote_seen",     "none", 1, 1'b1)
  `CORE_GROUP(regs_lane0_drop_seen, "u_regs.lane0_drop_seen", "none", 1, 1'b1)
  `CORE_GROUP(regs_lane1_drop_seen, "u_regs.lane1_drop_seen", "none", 1, 1'b1)
  `CORE_GROUP(regs_epoch_seen,      "u_regs.epoch_seen",      "none", 1, 1'b1)
  `CORE_GROUP(regs_epochs_count,    "u_regs.epochs_count",    "none (holds unless epoch_seen)", 1,
              tb.dut.u_regs.epoch_seen)
  `CORE_GROUP(regs_accesses_count,  "u_regs.accesses_count",  "none (holds unless accept_seen)", 1,
              tb.dut.u_regs.accept_seen)
  `CORE_GROUP(regs_samples_count,   "u_regs.samples_count",   "none (holds unless sample_seen)", 1,
              tb.dut.u_regs.sample_seen)
  `CORE_GROUP(regs_skips_count,     "u_regs.skips_count",     "none (holds unless skip_seen)", 1,
              tb.dut.u_regs.skip_seen)
  `CORE_GROUP(regs_drops_count,     "u_regs.drops_count",     "none (holds unless drop_seen)", 1,
              tb.dut.u_regs.drop_seen)
  `CORE_GROUP(regs_demotions_count, "u_regs.demotions_count", "none (holds unless demote_seen)", 1,
              tb.dut.u_regs.demote_seen)
  `CORE_GROUP(regs_lane_drop_count, "u_regs.lane_drop_count",
              "none (holds unless lane0_drop_seen || lane1_drop_seen)", 1,
              tb.dut.u_regs.lane0_drop_seen || tb.dut.u_regs.lane1_drop_seen)

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  `CORE_GROUP(gate_target, "u_sel.u_target_gate",      "rst | target_wr_valid", 1,
              tb.dut.u_sel.u_target_gate.enable)
  `CORE_GROUP(gate_share,  "u_sel.u_share_gate",       "walk_start", 1,
              tb.dut.u_sel.u_share_gate.enable)
  `CORE_GROUP(gate_walk,   "u_sel.u_walk_gate",        "rst | walk_start | walk_active", 1,
              tb.dut.u_sel.u_walk_gate.enable)
  `CORE_GROUP(gate_row,    "u_sel.gen_row[*].u_row_gate",
              "walk_state == WALK_READ && clear_arrived && receive_index == *", 16, row_gate)
  `CORE_GROUP(gate_excess, "u_grant.u_excess_gate",
              "rst | excess_valid | dem0_req | dem1_req | build_valid", 1,
              tb.dut.u_grant.u_excess_gate.enable)
  `CORE_GROUP(gate_store,  "u_dem.u_store_gate",       "rst | build_valid | stage_valid", 1,
              tb.dut.u_dem.u_store_gate.enable)
  `CORE_GROUP(gate_core,   "u_regs.u_core_gate",       "rst_core | req_seen | (core_state != CORE_IDLE)", 1,
              tb.dut.u_regs.u_core_gate.enable)

  `CORE_GROUP(gate_lane0_entry, "u_lane0.u_entry_gate", "capture_kept", 1,
              tb.dut.u_lane0.u_entry_gate.enable)
  `CORE_GROUP(gate_lane1_entry, "u_lane1.u_entry_gate", "capture_kept", 1,
              tb.dut.u_lane1.u_entry_gate.enable)
  `CORE_GROUP(gate_trk0_buffer, "u_trk0.u_fold.u_buffer_gate", "rst | acc_valid | pop", 1,
              tb.dut.u_trk0.u_fold.u_buffer_gate.enable)
  `CORE_GROUP(gate_trk0_serve,  "u_trk0.u_serve_gate",  "read_cycle", 1,
              tb.dut.u_trk0.u_serve_gate.enable)
  `CORE_GROUP(gate_trk0_queue,  "u_trk0.u_queue_gate",
              "rst | sweep_active | serve_access | serve_pop", 1, tb.dut.u_trk0.u_queue_gate.enable)
  `CORE_GROUP(gate_trk1_buffer, "u_trk1.u_fold.u_buffer_gate", "rst | acc_valid | pop", 1,
              tb.dut.u_trk1.u_fold.u_buffer_gate.enable)
  `CORE_GROUP(gate_trk1_serve,  "u_trk1.u_serve_gate",  "read_cycle", 1,
              tb.dut.u_trk1.u_serve_gate.enable)
  `CORE_GROUP(gate_trk1_queue,  "u_trk1.u_queue_gate",
              "rst | sweep_active | serve_access | serve_pop", 1, tb.dut.u_trk1.u_queue_gate.enable)
  `CORE_GROUP(gate_result,      "u_res.u_result_gate",
              "sel_read_done | reg_read_done | budget_read_done", 1, tb.dut.u_res.u_result_gate.enable)
  `CORE_GROUP(gate_limit,       "u_grant.u_limit_gate",
              "rst | limit_wr_valid | epoch_pulse | build_valid", 1, tb.dut.u_grant.u_limit_gate.enable)
  `CORE_GROUP(gate_epochs,      "u_regs.u_epochs_gate",    "rst_core | epoch_seen", 1,
              tb.dut.u_regs.u_epochs_gate.enable)
  `CORE_GROUP(gate_samples,     "u_regs.u_samples_gate",   "rst_core | sample_seen", 1,
              tb.dut.u_regs.u_samples_gate.enable)
  `CORE_GROUP(gate_skips,       "u_regs.u_skips_gate",     "rst_core | skip_seen", 1,
              tb.dut.u_regs.u_skips_gate.enable)
  `CORE_GROUP(gate_drops,       "u_regs.u_drops_gate",     "rst_core | drop_seen", 1,
              tb.dut.u_regs.u_drops_gate.enable)
  `CORE_GROUP(gate_demotions,   "u_regs.u_demotions_gate", "rst_core | demote_seen", 1,
              tb.dut.u_regs.u_demotions_gate.enable)
  `CORE_GROUP(gate_lane_drop,   "u_regs.u_lane_drop_gate",
              "rst_core | lane0_drop_seen | lane1_drop_seen", 1, tb.dut.u_regs.u_lane_drop_gate.enable)

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    int    failures;
    int    out_file;
    string out_name;
    string line;

    failures = 0;
    out_file = 0;
    if ($value$plusargs("duty_out=%s", out_name)) begin
      out_file = $fopen(out_name, "w");
      if (out_file == 0) begin
        $display("enable_duty: cannot write %s", out_name);
        failures++;
      end
    end

    rows.sort() with ({item.group, "\t", item.enable});
    $display("group\tenable\tcycles\tenabled_cycles\tduty");
    if (out_file != 0)
      $fdisplay(out_file, "group\tenable\tcycles\tenabled_cycles\tduty");
    foreach (rows[index]) begin
      duty_row row;
      row  = rows[index];
      line = $sformatf("%s\t%s\t%0d\t%0d\t%.4f", row.group, row.enable, row.cycles, row.enabled,
                       (row.cycles == 0) ? 0.0 : real'(row.enabled) / real'(row.cycles));
      $display("%s", line);
      if (out_file != 0)
        $fdisplay(out_file, "%s", line);
      if (row.cycles == 0) begin
        $display("enable_duty: no cycle counted for %s", row.group);
        failures++;
      end
      if (row.enable != "none" && row.group.len() > 5 &&
          row.group.substr(row.group.len() - 5, row.group.len() - 1) == "_gate")
        $display("enable_duty: %s open in %0d of %0d cycles after reset and %0d of %0d under reset",
                 row.group, row.enabled, row.cycles, row.reset_enabled, row.reset_cycles);
      if (row.unknown != 0) begin
        $display("enable_duty: enable of %s unknown in %0d cycles after reset", row.group,
                 row.unknown);
        failures++;
      end
    end
    if (out_file != 0)
      $fclose(out_file);

    // The bench's only $finish follows its verdict, so the count is final here.
    if (tpe_tb_pkg::error_count != 0) begin
      $display("enable_duty: bench run failed with %0d errors", tpe_tb_pkg::error_count);
      failures++;
    end

    if (rows.size() == 0) begin
      $display("enable_duty: no group");
      failures++;
    end

    if (failures == 0)
      $display("enable_duty: PASS, %0d groups", rows.size());
    else
      $error("enable_duty: FAIL, %0d faults", failures);
  end

endmodule
