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
  parameter int READY_EDGES = 2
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

  assign trigger = others_held & ~ready_kept;

endmodule
