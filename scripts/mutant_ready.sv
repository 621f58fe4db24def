// ----------------------------------------------------------------------------
// mutant_ready.sv
// Core ready rule checked on the real sequencer
// ----------------------------------------------------------------------------

// The design is the RTL with only the sequencer kept, so core ready is the
// net that the cut of mutant 109 replaces. The register port inputs are held
// at 0, which meets their rules and leaves the reset length and clock ratio
// rules as the only ones on the clocks and resets. The check fires in the
// first step in which the core ready rule fails while the others have held.

module tpe_ready_proof #(
  parameter int READY_EDGES = 2,
  parameter bit RESET_LAG   = 1'b0
) (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  output logic trigger
);

  logic core_ready, others_kept, ready_kept;

  ready u_design (
    .clk_core,
    .clk_reg,
    .rst_core_n,
    .rst_reg_n,
    .\u_regs.core_ready (core_ready)
  );

  tpe_input_rules #(.READY_EDGES(READY_EDGES)) u_rules (
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n,
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'h0000),
    .reg_wdata  (32'h00000000),
    .reg_ack    (1'b0),
    .core_ready,
    .rules_held (),
    .others_kept,
    .ready_kept,
    .read_after_resets ()
  );

  // clock and reset rules held so far
  logic started, others_last;

  always @($global_clock) begin
    started     <= 1'b1;
    others_last <= others_held;
  end

  wire others_held = (others_last | ~started) & others_kept;

  // Reset lag
  // The sequencer has a synchronous reset behind the reset synchronizer, so
  // core ready can still be high, or rise, in the steps after rst_core_n
  // falls, up to the first clk_core edge that samples the reset. With
  // RESET_LAG set, the check allows that lag.
  logic       core_last, rst_last, ready_last, reset_sampled;
  logic [1:0] release_edges;

  wire core_edge = clk_core & ~core_last;

  always @($global_clock) begin
    core_last  <= clk_core;
    rst_last   <= rst_core_n;
    ready_last <= core_ready;

    if (rst_core_n)
      reset_sampled <= 1'b0;
    else if (core_edge && !rst_last)
      reset_sampled <= 1'b1;

    if (!rst_core_n)
      release_edges <= '0;
    else if (core_edge && release_edges != 2'(READY_EDGES))
      release_edges <= release_edges + 2'd1;
  end

  wire in_lag     = ~rst_core_n & ~reset_sampled & ~(core_edge & ~rst_last);
  wire lag_ready  = in_lag & (ready_last | release_edges == 2'(READY_EDGES));
  wire lag_kept   = (~core_ready || (rst_core_n && release_edges == 2'(READY_EDGES)) || lag_ready) &&
                    (~ready_last || core_ready || ~rst_core_n) &&
                    (core_ready == ready_last || core_edge || ~rst_core_n);

  assign trigger = others_held & ~(RESET_LAG ? lag_kept : ready_kept);

endmodule
