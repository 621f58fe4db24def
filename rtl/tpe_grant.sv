// ----------------------------------------------------------------------------
// tpe_grant.sv
// Demotion grants, excess, limit and queue credits
// ----------------------------------------------------------------------------

module tpe_grant
  import tpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    demote_enable,

  // demotion limit
  input  logic                    limit_write,
  input  logic [15:0]             limit_wr_data,
  output logic [15:0]             demote_limit,
  output logic                    limit_reached,
  output logic                    demote_owed,

  // excess from the selector
  input  logic                    excess_valid,
  input  logic [5:0]              excess_region,
  input  logic [12:0]             excess_value,
  input  logic                    walk_hold,
  input  logic [5:0]              walk_hold_region,

  // demotion pops of tracker bank 0
  input  logic                    dem0_req,
  input  logic [5:0]              dem0_region,
  input  logic [33:0]             dem0_page,
  input  logic                    dem0_write_seen,
  output logic                    dem0_grant,

  // demotion pops of tracker bank 1
  input  logic                    dem1_req,
  input  logic [5:0]              dem1_region,
  input  logic [33:0]             dem1_page,
  input  logic                    dem1_write_seen,
  output logic                    dem1_grant,

  // scan control to the tracker banks
  output logic                    demote_active,
  output logic                    demote_restart,

  // commands to the migration queue
  output logic                    build_valid,
  output logic [MIG_ENTRY_W-1:0]  build_entry,
  input  logic                    credit_return,

  output logic                    demote_pulse
);

  logic excess_clk;

  // excess and build stop while no demotion is under way
  tpe_clock_gate u_excess_gate (
    .clk         (clk),
    .enable      (rst | excess_valid | dem0_req | dem1_req | build_valid),
    .test_enable (scan_en),
    .gated_clk   (excess_clk)
  );

  // ==========================================================================
  // Queue credits
  // ==========================================================================

  logic [CREDIT_W-1:0] credit;
  logic [CREDIT_W-1:0] credit_up;
  logic [CREDIT_W-1:0] credit_down;
  logic [CREDIT_W-1:0] credit_kept;
  logic [CREDIT_W-1:0] credit_taken;
  logic                credit_left;
  logic                granted;

  // Every command from its grant to its exit at the pins holds one credit,
  // so the queue cannot overflow (specification, section 10.2). The return
  // is prepared into both next counts, and the grant only selects one.
  assign credit_up    = credit + 1'b1;
  assign credit_down  = credit - 1'b1;
  assign credit_kept  = credit_return ? credit_up : credit;
  assign credit_taken = credit_return ? credit : credit_down;

  // the scans pause while no credit is left after this cycle
  assign credit_left = granted ? (credit_taken != '0) : (credit_kept != '0);

  always_ff @(posedge clk) begin
    if (rst)
      credit <= CREDIT_W'(MIG_DEPTH);
    else
      credit <= granted ? credit_taken : credit_kept;
  end

  // ==========================================================================
  // Excess and grants
  // ==========================================================================

  logic [EXCESS_W-1:0] excess [REGIONS];
  logic [REGIONS-1:0]  owed;
  logic [REGIONS-1:0]  available;
  logic [REGION_W-1:0] build_region;
  logic [EXCESS_W-1:0] build_excess;
  logic [EXCESS_W-1:0] excess_less;
  logic                grant_ok;
  logic                grant_enable;
  logic                reached_next;
  logic                active_next;
  logic                hold_valid;
  logic [REGION_W-1:0] hold_region;

  assign grant_ok = grant_enable & (credit != '0);

  // A grant takes its unit of excess one edge later, through the build
  // register, so a region whose last unit is being taken is not available.
  assign build_region = build_entry[MIG_ENTRY_W-1 -: REGION_W];
  assign build_excess = excess[build_region];
  assign excess_less  = (build_excess == '0) ? '0 : build_excess - 1'b1;

  // A grant made while the walk reads the region's count would be counted
  // in the new excess as well, so the region waits until that is written.
  // The hold is registered here, so that no path runs from the selector's
  // flip-flops through the grant logic to the tracker banks.
  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= walk_hold;
    hold_region <= walk_hold_region;
  end

  for (genvar r = 0; r < REGIONS; r++) begin : gen_excess
    assign owed[r]      = (excess[r] != '0)
                        & ~(build_valid & (build_region == 6'(r)) & (excess[r] == 13'd1));
    assign available[r] = owed[r] & ~(hold_valid & (hold_region == 6'(r)));
  end

  assign dem0_grant = dem0_req & grant_ok & available[dem0_region];
  assign dem1_grant = dem1_req & grant_ok & available[dem1_region];
  assign granted    = dem0_grant | dem1_grant;

  // a new excess replaces the old one and drops a grant still to be taken
  always_ff @(posedge excess_clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (rst)
        excess[r] <= '0;
      else if (excess_valid && excess_region == 6'(r))
        excess[r] <= excess_value;
      else if (build_valid && build_region == 6'(r))
        excess[r] <= excess_less;
    end
  end

  // The walker moves rows while the scans pause, so every scan starts again
  // from queue 0 when they go on. STATUS keeps showing the owed demotions
  // from its own flop.
  assign active_next = demote_enable & (|available) & ~reached_next & credit_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      demote_active  <= 1'b0;
      demote_owed    <= 1'b0;
      demote_restart <= 1'b0;
    end else begin
      demote_active  <= active_next;
      demote_owed    <= demote_enable & (|owed);
      demote_restart <= (excess_valid & (excess_value != '0)) | (active_next & ~demote_active);
    end
  end

  // ==========================================================================
  // Demotion limit
  // ==========================================================================

  logic [15:0] grant_count;
  logic        epoch_pulse;
  logic        limit_wr_valid;
  logic [15:0] limit_data;
  logic [15:0] limit_next;
  logic [15:0] count_plus_one;
  logic [15:0] count_plus_two;
  logic [15:0] count_start;
  logic [15:0] start_plus_one;
  logic [15:0] start_plus_two;
  logic        limit_set;
  logic        at_count;
  logic        at_one;
  logic        at_two;
  logic        reached_granted;
  logic        reached_idle;

  // The write data is held in the register unit from the cycle before the
  // write strobe, so a copy taken here each cycle holds the written value
  // whenever the strobe is high, and every compare starts from this unit's
  // own registers.
  always_ff @(posedge clk) begin
    if (rst)
      limit_wr_valid <= 1'b0;
    else
      limit_wr_valid <= limit_write;
    limit_data <= limit_wr_data;
  end

  // The selector's epoch pulse follows the excess of region 63 by one cycle,
  // and only the last excess of a walk is of that region, so the pulse is
  // rebuilt here from the excess bus instead of crossing the block.
  always_ff @(posedge clk) begin
    if (rst)
      epoch_pulse <= 1'b0;
    else
      epoch_pulse <= excess_valid & (excess_region == 6'd63);
  end

  // The register holds the grants of the epoch up to the cycle before last,
  // and the build register adds the last one, so that no grant reaches the
  // count's own flops. The count is also kept plus one and plus two, so the
  // count with none, one or two more grants is compared with the limit
  // straight from registers, and the build register, the epoch pulse and the
  // current grant only select among the results. In the cycle of the pulse
  // the count starts from zero, so the limit is reached idle never and
  // granted only at a limit of one.
  assign limit_next     = limit_wr_valid ? limit_data : demote_limit;
  assign limit_set      = limit_next != '0;
  assign at_count       = grant_count >= limit_next;
  assign at_one         = count_plus_one >= limit_next;
  assign at_two         = count_plus_two >= limit_next;

  always_comb begin
    if (epoch_pulse) begin
      reached_idle    = 1'b0;
      reached_granted = limit_next == 16'd1;
    end else if (build_valid) begin
      reached_idle    = limit_set & at_one;
      reached_granted = limit_set & at_two;
    end else begin
      reached_idle    = limit_set & at_count;
      reached_granted = limit_set & at_one;
    end
  end

  assign reached_next   = granted ? reached_granted : reached_idle;
  assign count_start    = epoch_pulse ? 16'd0 : (build_valid ? count_plus_one : grant_count);
  assign start_plus_one = epoch_pulse ? 16'd1 : (build_valid ? count_plus_two : count_plus_one);
  assign start_plus_two = epoch_pulse ? 16'd2 : (build_valid ? count_plus_two + 16'd1 : count_plus_two);

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_reached <= 1'b0;
      grant_enable  <= 1'b0;
    end else begin
      limit_reached <= reached_next;
      grant_enable  <= demote_enable & ~reached_next;
    end
  end

  // The limit moves only on a write, and the count only on a grant taken
  // or on the epoch pulse, so both are clocked only then.
  logic limit_clk;

  tpe_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (rst | limit_wr_valid | epoch_pulse | build_valid),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (rst) begin
      demote_limit   <= '0;
      grant_count    <= 16'd0;
      count_plus_one <= 16'd1;
      count_plus_two <= 16'd2;
    end else begin
      demote_limit   <= limit_next;
      grant_count    <= count_start;
      count_plus_one <= start_plus_one;
      count_plus_two <= start_plus_two;
    end
  end

  // ==========================================================================
  // Command build
  // ==========================================================================

  always_ff @(posedge excess_clk) begin
    if (rst)
      build_valid <= 1'b0;
    else
      build_valid <= granted;

    // requests never meet, so the select needs no grant
    if (dem0_req)
      build_entry <= {dem0_region, dem0_page, dem0_write_seen};
    else if (dem1_req)
      build_entry <= {dem1_region, dem1_page, dem1_write_seen};
  end

  assign demote_pulse = build_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dem0_req && dem1_req));
      assert (credit <= CREDIT_W'(MIG_DEPTH));
      assert (count_plus_one == grant_count + 16'd1 && count_plus_two == grant_count + 16'd2);
    end
  end

endmodule
