// ----------------------------------------------------------------------------
// gate_reset.sv
// Reset values of gated register groups after each reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package gate_reset_pkg;

  class reset_row;
    string  group;
    string  domain;
    longint checks;
    longint failures;

    function new(string group, string domain);
      this.group  = group;
      this.domain = domain;
    endfunction
  endclass

  reset_row rows[$];

endpackage

// ============================================================================
// One group
// ============================================================================

// The group is compared at the first edge after its domain's reset falls,
// with the values that the last reset edge left in it.
module gate_reset_check #(
  parameter string GROUP  = "",
  parameter string DOMAIN = "",
  parameter int    WIDTH  = 1
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] value,
  input logic [WIDTH-1:0] expected
);

  gate_reset_pkg::reset_row row;
  logic                     in_reset = 1'b0;

  initial begin
    row = new(GROUP, DOMAIN);
    gate_reset_pkg::rows.push_back(row);
  end

  always @(posedge clk) begin
    if ($sampled(rst) === 1'b0 && in_reset) begin
      row.checks++;
      if ($sampled(value) !== expected) begin
        row.failures++;
        $display("gate_reset: %s holds %h after the %s reset at %0t, reset value %h", GROUP,
                 $sampled(value), DOMAIN, $time, expected);
      end
    end
    in_reset <= ($sampled(rst) !== 1'b0);
  end

endmodule

// ============================================================================
// Resets of one domain
// ============================================================================

// A reset counts as mid-traffic when its domain did some work since the last
// reset ended.
module gate_reset_watch #(
  parameter string DOMAIN = ""
) (
  input logic clk,
  input logic rst,
  input logic busy
);

  int   resets;
  int   mid_traffic;
  logic in_reset = 1'b0;
  logic worked   = 1'b0;

  always @(posedge clk) begin
    if ($sampled(rst) === 1'b1 && !in_reset) begin
      resets++;
      if (worked)
        mid_traffic++;
      worked <= 1'b0;
    end else if ($sampled(rst) === 1'b0 && $sampled(busy) === 1'b1) begin
      worked <= 1'b1;
    end
    in_reset <= ($sampled(rst) !== 1'b0);
  end

endmodule

// ============================================================================
// Probe
// ============================================================================

`define CORE_RESET(name, group, width, now, reset_value) \
  gate_reset_check #(.GROUP(group), .DOMAIN("core"), .WIDTH(width)) u_``name ( \
    .clk (tb.clk_core), .rst (tb.dut.rst_core), .value (now), .expected (reset_value));

module gate_reset;

  import gate_reset_pkg::*;

  tpe_tb tb ();

  gate_reset_watch #(.DOMAIN("core")) u_core_watch (
    .clk  (tb.clk_core),
    .rst  (tb.dut.rst_core),
    .busy (tb.dut.u_arb.acc_valid)
  );

  gate_reset_watch #(.DOMAIN("register")) u_reg_watch (
    .clk  (tb.clk_reg),
    .rst  (tb.dut.rst_reg),
    .busy (tb.dut.u_regs.accept)
  );

  // ==========================================================================
  // Arrays packed into one word
  // ==========================================================================

  logic [511:0] target_now;
  logic [831:0] excess_now;
  logic [87:0]  trk0_head_now;
  logic [95:0]  trk0_count_now;
  logic [247:0] trk0_tail_now;
  logic [87:0]  trk1_head_now;
  logic [95:0]  trk1_count_now;
  logic [247:0] trk1_tail_now;

  for (genvar r = 0; r < 64; r++) begin : gen_region
    assign target_now[8*r +: 8]  = tb.dut.u_sel.target[r];
    assign excess_now[13*r +: 13] = tb.dut.u_grant.excess[r];
  end

  for (genvar k = 0; k < 8; k++) begin : gen_queue
    assign trk0_head_now[11*k +: 11]  = tb.dut.u_trk0.head[k];
    assign trk0_count_now[12*k +: 12] = tb.dut.u_trk0.count[k];
    assign trk0_tail_now[31*k +: 31]  = tb.dut.u_trk0.tail[k];
    assign trk1_head_now[11*k +: 11]  = tb.dut.u_trk1.head[k];
    assign trk1_count_now[12*k +: 12] = tb.dut.u_trk1.count[k];
    assign trk1_tail_now[31*k +: 31]  = tb.dut.u_trk1.tail[k];
  end

  // queue 0 holds every row, tail row 2047, the other queues empty
  localparam logic [95:0]  COUNT_RESET = 96'(12'd2048);
  localparam logic [247:0] TAIL_RESET  = 248'({1'b1, 11'h7ff, 19'h0});

  // ==========================================================================
  // Groups behind the clock gates of release 1.1.1
  // ==========================================================================

  `CORE_RESET(sel_target,          "u_sel.target[*]",         512, target_now, 0)
  `CORE_RESET(sel_walk_state,      "u_sel.walk_state",        3, tb.dut.u_sel.walk_state, 0)
  `CORE_RESET(sel_walk_active,     "u_sel.walk_active",       1, tb.dut.u_sel.walk_active, 0)
  `CORE_RESET(sel_window,          "u_sel.window",            8, tb.dut.u_sel.window, 0)
  `CORE_RESET(sel_clr_valid,       "u_sel.clr_valid",         8, tb.dut.u_sel.clr_valid, 0)
  `CORE_RESET(sel_count_rd_valid,  "u_sel.count_rd_valid",    1, tb.dut.u_sel.count_rd_valid, 0)
  `CORE_RESET(sel_budget_wr_valid, "u_sel.budget_wr_valid",   1, tb.dut.u_sel.budget_wr_valid, 0)
  `CORE_RESET(sel_excess_valid,    "u_sel.excess_valid",      1, tb.dut.u_sel.excess_valid, 0)
  `CORE_RESET(grant_excess,        "u_grant.excess[*]",       832, excess_now, 0)
  `CORE_RESET(grant_build_valid,   "u_grant.build_valid",     1, tb.dut.u_grant.build_valid, 0)
  `CORE_RESET(regs_core_state,     "u_regs.core_state",       2, tb.dut.u_regs.core_state, 0)
  `CORE_RESET(regs_ack_level,      "u_regs.ack_level",        1, tb.dut.u_regs.ack_level, 0)
  `CORE_RESET(regs_abandon,        "u_regs.abandon",          1, tb.dut.u_regs.abandon, 0)
  `CORE_RESET(regs_res_wait,       "u_regs.res_wait",         1, tb.dut.u_regs.res_wait, 0)
  `CORE_RESET(regs_res_rd_valid,   "u_regs.res_rd_valid",     1, tb.dut.u_regs.res_rd_valid, 0)
  `CORE_RESET(regs_target_wr,      "u_regs.target_wr_valid",  1, tb.dut.u_regs.target_wr_valid, 0)
  `CORE_RESET(regs_epoch_enable,   "u_regs.epoch_enable",     1, tb.dut.u_regs.epoch_enable, 0)
  `CORE_RESET(regs_demote_enable,  "u_regs.demote_enable",    1, tb.dut.u_regs.demote_enable, 0)
  `CORE_RESET(regs_sample_shift,   "u_regs.sample_shift",     3, tb.dut.u_regs.sample_shift, 0)
  `CORE_RESET(regs_tick_shift,     "u_regs.tick_shift",       4, tb.dut.u_regs.tick_shift, 4'hA)
  `CORE_RESET(regs_lifetime,       "u_regs.lifetime",         8, tb.dut.u_regs.lifetime, 8'h10)
  `CORE_RESET(regs_epoch_length,   "u_regs.epoch_length",     32, tb.dut.u_regs.epoch_length,
              32'h0010_0000)
  `CORE_RESET(regs_ratio_shift,    "u_regs.ratio_shift",      3, tb.dut.u_regs.ratio_shift, 3'd2)
  `CORE_RESET(regs_region_select,  "u_regs.region_select",    6, tb.dut.u_regs.region_select, 0)

  // ==========================================================================
  // Groups behind the clock gates of release 1.2
  // ==========================================================================

  `CORE_RESET(trk0_fold_valid, "u_trk0.u_fold.valid", 8, tb.dut.u_trk0.u_fold.valid, 0)
  `CORE_RESET(trk0_head,       "u_trk0.head[*]",      88, trk0_head_now, 0)
  `CORE_RESET(trk0_count,      "u_trk0.count[*]",     96, trk0_count_now, COUNT_RESET)
  `CORE_RESET(trk0_tail,       "u_trk0.tail[*]",      248, trk0_tail_now, TAIL_RESET)
  `CORE_RESET(trk1_fold_valid, "u_trk1.u_fold.valid", 8, tb.dut.u_trk1.u_fold.valid, 0)
  `CORE_RESET(trk1_head,       "u_trk1.head[*]",      88, trk1_head_now, 0)
  `CORE_RESET(trk1_count,      "u_trk1.count[*]",     96, trk1_count_now, COUNT_RESET)
  `CORE_RESET(trk1_tail,       "u_trk1.tail[*]",      248, trk1_tail_now, TAIL_RESET)
  `CORE_RESET(grant_demote_limit, "u_grant.demote_limit", 16, tb.dut.u_grant.demote_limit, 0)
  `CORE_RESET(grant_count,        "u_grant.grant_count",  16, tb.dut.u_grant.grant_count, 0)
  `CORE_RESET(regs_epochs,     "u_regs.epochs_count",    32, tb.dut.u_regs.epochs_count, 0)
  `CORE_RESET(regs_samples,    "u_regs.samples_count",   32, tb.dut.u_regs.samples_count, 0)
  `CORE_RESET(regs_skips,      "u_regs.skips_count",     32, tb.dut.u_regs.skips_count, 0)
  `CORE_RESET(regs_drops,      "u_regs.drops_count",     32, tb.dut.u_regs.drops_count, 0)
  `CORE_RESET(regs_demotions,  "u_regs.demotions_count", 32, tb.dut.u_regs.demotions_count, 0)
  `CORE_RESET(regs_lane_drop,  "u_regs.lane_drop_count", 32, tb.dut.u_regs.lane_drop_count, 0)

  // ==========================================================================
  // Groups behind the clock gates of release 1.3
  // ==========================================================================

  `CORE_RESET(grant_count_plus_one, "u_grant.count_plus_one", 16, tb.dut.u_grant.count_plus_one,
              16'd1)
  `CORE_RESET(grant_count_plus_two, "u_grant.count_plus_two", 16, tb.dut.u_grant.count_plus_two,
              16'd2)
  `CORE_RESET(dem_stage_valid,      "u_dem.stage_valid",      1, tb.dut.u_dem.stage_valid, 0)

  // The credit count is on the free clock, and is checked here because a
  // wrong start would let the queue take a ninth command or never fill.
  `CORE_RESET(grant_credit, "u_grant.credit", tpe_pkg::CREDIT_W, tb.dut.u_grant.credit,
              tpe_pkg::CREDIT_W'(tpe_pkg::MIG_DEPTH))

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    int failures;
    int register_groups;

    failures        = 0;
    register_groups = 0;
    rows.sort() with (item.group);
    foreach (rows[index]) begin
      reset_row row;
      row = rows[index];
      $display("gate_reset: %s, %s reset, %0d checks, %0d differ", row.group, row.domain,
               row.checks, row.failures);
      if (row.domain == "register")
        register_groups++;
      if (row.failures != 0)
        failures++;
      if (row.checks == 0) begin
        $display("gate_reset: %s never checked", row.group);
        failures++;
      end
    end

    $display("gate_reset: core resets %0d, %0d of them in mid-traffic", u_core_watch.resets,
             u_core_watch.mid_traffic);
    $display("gate_reset: register resets %0d, %0d of them in mid-traffic, %0d gated groups on clk_reg",
             u_reg_watch.resets, u_reg_watch.mid_traffic, register_groups);
    if (u_core_watch.mid_traffic == 0) begin
      $display("gate_reset: no core reset in mid-traffic");
      failures++;
    end
    if (register_groups != 0 && u_reg_watch.mid_traffic == 0) begin
      $display("gate_reset: no register reset in mid-traffic");
      failures++;
    end

    // The bench's only $finish follows its verdict, so the count is final here.
    if (tpe_tb_pkg::error_count != 0) begin
      $display("gate_reset: bench run failed with %0d errors", tpe_tb_pkg::error_count);
      failures++;
    end

    if (failures == 0)
      $display("gate_reset: PASS, %0d groups", rows.size());
    else
      $error("gate_reset: FAIL, %0d faults", failures);
  end

endmodule
