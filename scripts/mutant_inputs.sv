// ----------------------------------------------------------------------------
// mutant_inputs.sv
// Input rules of the interface for the mutant proofs
// ----------------------------------------------------------------------------

// The rules are sampled on the global step of the miter, after both clocks
// have become inputs, so they count clock edges and never steps. The rules
// come from the Otsego-TPE interface specification, by section.

module tpe_input_rules #(
  parameter int READY_EDGES = 2
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        core_ready,
  output logic        rules_held,
  output logic        others_kept,
  output logic        ready_kept,
  output logic        read_after_resets
);

  // ==========================================================================
  // Previous step
  // ==========================================================================

  // Every flop starts at 0, so step 0 follows a step with both resets low,
  // as the all-zero start of the proof is itself a reset.
  logic        clk_core_last, clk_reg_last;
  logic        rst_core_n_last, rst_reg_n_last;
  logic        req_last, write_last, ack_last;
  logic [15:0] addr_last;
  logic [31:0] wdata_last;
  logic        held_last;
  logic        ready_last;

  always @($global_clock) begin
    clk_core_last   <= clk_core;
    clk_reg_last    <= clk_reg;
    rst_core_n_last <= rst_core_n;
    rst_reg_n_last  <= rst_reg_n;
    req_last        <= reg_req;
    write_last      <= reg_write;
    addr_last       <= reg_addr;
    wdata_last      <= reg_wdata;
    ack_last        <= reg_ack;
    held_last       <= rules_held;
    ready_last      <= core_ready;
  end

  wire core_edge = clk_core & ~clk_core_last;
  wire reg_edge  = clk_reg & ~clk_reg_last;

  // ==========================================================================
  // Reset length
  // ==========================================================================

  // Section 2: each reset is held low for at least four clk_reg and 17
  // clk_core cycles. Edges are counted while the reset is low, and an edge
  // in the step of the release is not counted.
  logic [2:0] core_low_reg_edges, reg_low_reg_edges;
  logic [4:0] core_low_core_edges, reg_low_core_edges;

  always @($global_clock) begin
    if (rst_core_n) begin
      core_low_reg_edges  <= '0;
      core_low_core_edges <= '0;
    end else begin
      if (reg_edge && core_low_reg_edges != 3'd4)
        core_low_reg_edges <= core_low_reg_edges + 3'd1;
      if (core_edge && core_low_core_edges != 5'd17)
        core_low_core_edges <= core_low_core_edges + 5'd1;
    end

    if (rst_reg_n) begin
      reg_low_reg_edges  <= '0;
      reg_low_core_edges <= '0;
    end else begin
      if (reg_edge && reg_low_reg_edges != 3'd4)
        reg_low_reg_edges <= reg_low_reg_edges + 3'd1;
      if (core_edge && reg_low_core_edges != 5'd17)
        reg_low_core_edges <= reg_low_core_edges + 5'd1;
    end
  end

  wire core_release = rst_core_n & ~rst_core_n_last;
  wire reg_release  = rst_reg_n & ~rst_reg_n_last;

  wire core_reset_long = ~core_release ||
                         (core_low_reg_edges == 3'd4 && core_low_core_edges == 5'd17);
  wire reg_reset_long  = ~reg_release ||
                         (reg_low_reg_edges == 3'd4 && reg_low_core_edges == 5'd17);

  // ==========================================================================
  // Register requests
  // ==========================================================================

  // Section 5: the register inputs are on clk_reg, so outside the reset they
  // change only in a step with a clk_reg rising edge.
  wire port_running = rst_reg_n & rst_reg_n_last;
  wire request_same = reg_req == req_last && reg_write == write_last &&
                      reg_addr == addr_last && reg_wdata == wdata_last;
  wire on_clk_reg   = ~port_running || reg_edge || request_same;

  // Section 5.1: a request seen at a clk_reg edge without an acknowledge in
  // the cycle before is held unchanged, and one that was acknowledged is
  // lowered for the next cycle. A register reset ends the transfer, because
  // section 2.2 discards the acknowledge of a request taken before it.
  wire request_held  = ~(port_running && reg_edge && req_last && ~ack_last) || request_same;
  wire request_ended = ~(port_running && reg_edge && req_last && ack_last) || ~reg_req;

  // ==========================================================================
  // Clock ratio
  // ==========================================================================

  // Section 2: clk_core runs at 850 MHz and clk_reg at 200 MHz, so each
  // clk_reg cycle holds four or five clk_core rising edges. An edge of both
  // clocks in one step closes the clk_reg cycle.
  logic [2:0] core_edges;
  logic       reg_edge_seen;

  always @($global_clock) begin
    if (reg_edge) begin
      core_edges    <= '0;
      reg_edge_seen <= 1'b1;
    end else if (core_edge && core_edges != 3'd7) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  wire [2:0] cycle_edges = core_edges + 3'(core_edge);
  wire       ratio_kept  = cycle_edges <= 3'd5 && (~reg_edge || ~reg_edge_seen || cycle_edges >= 3'd4);

  // ==========================================================================
  // Core ready
  // ==========================================================================

  // The sequencer is cut, so its core ready output is a shared input. Section
  // 2.1 keeps it low while rst_core_n is low and until the sweep has ended.
  // The rule asks only for the two clk_core edges of the reset synchronizer
  // after the release, which admits more than the 2,048-cycle sweep. Once
  // high, it stays high until the next core reset, and it moves only at a
  // clk_core edge.
  //
  // The sequencer's reset is synchronous, behind the synchronizer, so after
  // rst_core_n falls core ready may stay high, or rise, until the first
  // clk_core edge that samples the reset.
  logic [1:0] release_edges;
  logic       reset_sampled;

  always @($global_clock) begin
    if (!rst_core_n)
      release_edges <= '0;
    else if (core_edge && release_edges != 2'(READY_EDGES))
      release_edges <= release_edges + 2'd1;

    if (rst_core_n)
      reset_sampled <= 1'b0;
    else if (core_edge && !rst_core_n_last)
      reset_sampled <= 1'b1;
  end

  wire in_lag    = ~rst_core_n & ~reset_sampled & ~(core_edge & ~rst_core_n_last);
  wire lag_ready = in_lag & (ready_last | release_edges == 2'(READY_EDGES));

  assign ready_kept = (~core_ready || (rst_core_n && release_edges == 2'(READY_EDGES)) || lag_ready) &&
                      (~ready_last || core_ready || ~rst_core_n) &&
                      (core_ready == ready_last || core_edge || ~rst_core_n);

  // ==========================================================================
  // All rules
  // ==========================================================================

  logic started;

  always @($global_clock)
    started <= 1'b1;

  // A step counts only when every rule has held in it and in every step
  // before it.
  assign others_kept = core_reset_long & reg_reset_long & on_clk_reg & request_held &
                       request_ended & ratio_kept;
  assign rules_held  = (held_last | ~started) & others_kept & ready_kept;

  // ==========================================================================
  // Reach
  // ==========================================================================

  // An acknowledged RESIDENT read after both resets have been released, for
  // the bounded run that shows the rules leave the port in use.
  logic core_released, reg_released;

  always @($global_clock) begin
    if (core_release)
      core_released <= 1'b1;
    if (reg_release)
      reg_released <= 1'b1;
  end

  assign read_after_resets = core_released & reg_released & reg_ack & reg_req &
                             ~reg_write & reg_addr == 16'h0040;

endmodule

module tpe_proof #(
  parameter bit REACH = 1'b0
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        trigger
);

  logic miter_trigger, gold_ack, core_ready, rules_held, read_after_resets;

  // Every other input of the miter is left open here and becomes an input
  // of the proof again. Core ready is one of them, which the rules read.
  miter u_miter (
    .in_clk_core   (clk_core),
    .in_clk_reg    (clk_reg),
    .in_rst_core_n (rst_core_n),
    .in_rst_reg_n  (rst_reg_n),
    .in_reg_req    (reg_req),
    .in_reg_write  (reg_write),
    .in_reg_addr   (reg_addr),
    .in_reg_wdata  (reg_wdata),
    .\in_u_seq.core_ready (core_ready),
    .gold_reg_ack  (gold_ack),
    .trigger       (miter_trigger)
  );

  tpe_input_rules u_rules (
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack (gold_ack),
    .core_ready,
    .rules_held,
    .read_after_resets
  );

  assign trigger = rules_held & (REACH ? read_after_resets : miter_trigger);

endmodule
