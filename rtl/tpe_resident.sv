// ----------------------------------------------------------------------------
// tpe_resident.sv
// Resident count deltas, fold engine and budgets
// ----------------------------------------------------------------------------

module tpe_resident
  import tpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic [5:0]  sweep_index,

  // tracker gains and losses
  input  logic        gain0_valid,
  input  logic [5:0]  gain0_region,
  input  logic        loss0_valid,
  input  logic [5:0]  loss0_region,
  input  logic        gain1_valid,
  input  logic [5:0]  gain1_region,
  input  logic        loss1_valid,
  input  logic [5:0]  loss1_region,

  // selector
  input  logic        count_rd_valid,
  input  logic [5:0]  count_rd_region,
  output logic        count_rd_ack,
  output logic [12:0] count_rd_value,
  input  logic        budget_wr_valid,
  input  logic [5:0]  budget_wr_region,
  input  logic [27:0] budget_wr_value,

  // register reads
  input  logic        reg_rd_valid,
  input  logic        reg_rd_budget,
  input  logic [5:0]  reg_rd_region,
  output logic        reg_rd_ack,
  output logic [27:0] reg_rd_value
);

  localparam int DELTA_W = 10;

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic sweep_done;
  logic sweep_write;

  // rows exist only for the first 64 sweep cycles
  always_ff @(posedge clk) begin
    if (rst)
      sweep_done <= 1'b0;
    else if (sweep_active && sweep_index == 6'd63)
      sweep_done <= 1'b1;
  end

  assign sweep_write = sweep_active & ~sweep_done & ~rst;

  // ==========================================================================
  // Pending deltas
  // ==========================================================================

  logic                      gain0_seen;
  logic                      loss0_seen;
  logic                      gain1_seen;
  logic                      loss1_seen;
  logic [5:0]                gain0_where;
  logic [5:0]                loss0_where;
  logic [5:0]                gain1_where;
  logic [5:0]                loss1_where;
  logic signed [DELTA_W-1:0] delta [REGIONS];
  logic signed [2:0]         step [REGIONS];
  logic [REGIONS-1:0]        delta_nonzero;

  logic                      fold_pending;
  logic                      fold_write;
  logic [5:0]                fold_region;

  // gains and losses registered at the unit edge
  always_ff @(posedge clk) begin
    if (rst) begin
      gain0_seen <= 1'b0;
      loss0_seen <= 1'b0;
      gain1_seen <= 1'b0;
      loss1_seen <= 1'b0;
    end else begin
      gain0_seen <= gain0_valid;
      loss0_seen <= loss0_valid;
      gain1_seen <= gain1_valid;
      loss1_seen <= loss1_valid;
    end
    gain0_where <= gain0_region;
    loss0_where <= loss0_region;
    gain1_where <= gain1_region;
    loss1_where <= loss1_region;
  end

  // A fold write adds the whole delta to the macro, so the region keeps only
  // the gains and losses of that same cycle.
  for (genvar r = 0; r < REGIONS; r++) begin : gen_delta
    assign step[r] = 3'(gain0_seen && gain0_where == 6'(r))
                   + 3'(gain1_seen && gain1_where == 6'(r))
                   - 3'(loss0_seen && loss0_where == 6'(r))
                   - 3'(loss1_seen && loss1_where == 6'(r));

    always_ff @(posedge clk) begin
      if (rst)
        delta[r] <= '0;
      else if (fold_write && fold_region == 6'(r))
        delta[r] <= DELTA_W'(step[r]);
      else
        delta[r] <= delta[r] + DELTA_W'(step[r]);
    end

    assign delta_nonzero[r] = delta[r] != '0;
  end

  // ==========================================================================
  // Count macro
  // ==========================================================================

  logic        reg_pending;
  logic        reg_budget;
  logic [5:0]  reg_region;
  logic        reg_count_read;
  logic        reg_budget_read;
  logic        fold_read;
  logic        candidate_valid;
  logic [5:0]  candidate;
  logic        count_enable;
  logic        count_write;
  logic [5:0]  count_address;
  logic [27:0] count_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0] count_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]  read_region;
  logic        sel_read_done;
  logic        reg_read_done;
  logic        budget_read_done;
  logic signed [DELTA_W-1:0] read_delta;
  logic signed [13:0]        read_sum;
  logic [12:0] read_count;
  logic signed [13:0]        fold_sum;

  // one register read waits here
  always_ff @(posedge clk) begin
    if (rst)
      reg_pending <= 1'b0;
    else if (reg_rd_valid)
      reg_pending <= 1'b1;
    else if (reg_count_read || reg_budget_read)
      reg_pending <= 1'b0;

    if (reg_rd_valid) begin
      reg_budget <= reg_rd_budget;
      reg_region <= reg_rd_region;
    end
  end

  // selector read, register read, then the fold
  assign reg_count_read = reg_pending & ~reg_budget & ~count_rd_valid;
  assign fold_write     = fold_pending & ~count_rd_valid & ~reg_count_read;
  assign fold_read      = ~fold_pending & candidate_valid & ~count_rd_valid
                        & ~reg_count_read & ~sweep_write;
  assign read_region    = count_rd_valid ? count_rd_region : reg_region;

  assign count_enable  = sweep_write | count_rd_valid | reg_count_read | fold_write | fold_read;
  assign count_write   = sweep_write | fold_write;
  assign count_address = sweep_write    ? sweep_index
                       : count_rd_valid || reg_count_read ? read_region
                       : fold_write     ? fold_region
                       : candidate;
  assign fold_sum      = signed'({1'b0, count_rdata[12:0]}) + 14'(delta[fold_region]);
  assign count_wdata   = sweep_write ? '0 : {15'd0, fold_sum[12:0]};

  tpe_sram_64x28 u_count_ram (
    .clk        (clk),
    .enable     (count_enable),
    .write      (count_write),
    .address    (count_address),
    .write_data (count_wdata),
    .read_data  (count_rdata)
  );

  // A read sees the macro word of the cycle before its edge, so it takes the
  // delta of that same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_read_done <= 1'b0;
      reg_read_done <= 1'b0;
    end else begin
      sel_read_done <= count_rd_valid;
      reg_read_done <= reg_count_read;
    end
    read_delta <= delta[read_region];
  end

  assign read_sum   = signed'({1'b0, count_rdata[12:0]}) + 14'(read_delta);
  assign read_count = read_sum[13] ? '0 : read_sum[12:0];

  // ==========================================================================
  // Fold engine
  // ==========================================================================

  logic [REGIONS-1:0] fold_candidates;
  logic [REGIONS-1:0] after_last;
  logic [REGIONS-1:0] upper_candidates;
  logic [5:0]         upper_first;
  logic [5:0]         any_first;

  // The region being written is left out, because its delta is about to drop
  // to the gains and losses of this cycle.
  assign fold_candidates  = delta_nonzero & ~((REGIONS'(fold_pending)) << fold_region);
  assign after_last       = ~((REGIONS'(2) << fold_region) - REGIONS'(1));
  assign upper_candidates = fold_candidates & after_last;

  always_comb begin
    upper_first = '0;
    any_first   = '0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (upper_candidates[r])
        upper_first = 6'(r);
      if (fold_candidates[r])
        any_first = 6'(r);
    end
  end

  // round robin from the last folded region
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate       <= '0;
    end else begin
      candidate_valid <= |fold_candidates;
      candidate       <= (|upper_candidates) ? upper_first : any_first;
    end
  end

  // read, then write one cycle later unless a read takes the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_pending <= 1'b0;
      fold_region  <= '0;
    end else begin
      fold_pending <= fold_read;
      if (fold_read)
        fold_region <= candidate;
    end
  end

  // ==========================================================================
  // Budget macro
  // ==========================================================================

  logic        budget_enable;
  logic        budget_write;
  logic [5:0]  budget_address;
  logic [27:0] budget_wdata;
  logic [27:0] budget_rdata;

  // the selector's write never waits, a register read waits instead
  assign reg_budget_read = reg_pending & reg_budget & ~budget_wr_valid & ~sweep_write;
  assign budget_enable   = sweep_write | budget_wr_valid | reg_budget_read;
  assign budget_write    = sweep_write | budget_wr_valid;
  assign budget_address  = sweep_write     ? sweep_index
                         : budget_wr_valid ? budget_wr_region
                         : reg_region;
  assign budget_wdata    = sweep_write ? '0 : budget_wr_value;

  tpe_sram_64x28 u_budget_ram (
    .clk        (clk),
    .enable     (budget_enable),
    .write      (budget_write),
    .address    (budget_address),
    .write_data (budget_wdata),
    .read_data  (budget_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst)
      budget_read_done <= 1'b0;
    else
      budget_read_done <= reg_budget_read;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      count_rd_ack <= 1'b0;
      reg_rd_ack   <= 1'b0;
    end else begin
      count_rd_ack <= sel_read_done;
      reg_rd_ack   <= reg_read_done | budget_read_done;
    end
  end

  // read values, clocked only when a read completes
  logic result_clk;

  tpe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sel_read_done | reg_read_done | budget_read_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (sel_read_done)
      count_rd_value <= read_count;
    if (reg_read_done)
      reg_rd_value <= {15'd0, read_count};
    else if (budget_read_done)
      reg_rd_value <= budget_rdata;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(budget_wr_valid && sweep_write));
      assert (!(fold_write && fold_sum[13]));
    end
  end

endmodule
