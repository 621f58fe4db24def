// ----------------------------------------------------------------------------
// xprop_watch.sv
// Registers known after the first core reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// One register
// ============================================================================

// The core reset is unknown until the bench first pulls rst_core_n low, so
// the register may be too. From the first clk_core edge that samples the
// release on, it must be known at every edge, later resets included.
module xprop_known #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] value
);

  bit     reset_seen;
  bit     released;
  longint checks;
  longint unknown;

  always @(posedge clk) begin
    if ($sampled(rst) === 1'b1)
      reset_seen = 1'b1;
    else if (reset_seen && $sampled(rst) === 1'b0)
      released = 1'b1;

    if (released) begin
      checks++;
      if ($isunknown($sampled(value))) begin
        unknown++;
        if (unknown <= 5)
          $display("xprop_watch: %s holds %b at %0t after the first core reset", NAME,
                   $sampled(value), $time);
      end
    end
  end

endmodule

// ============================================================================
// Probe
// ============================================================================

module xprop_watch;

  tpe_tb tb ();

  xprop_known #(.NAME("u_grant.credit"), .WIDTH(tpe_pkg::CREDIT_W)) u_credit (
    .clk   (tb.clk_core),
    .rst   (tb.dut.rst_core),
    .value (tb.dut.u_grant.credit)
  );

  final begin
    int failures;

    failures = 0;
    $display("xprop_watch: u_grant.credit, %0d cycles after the first core reset, %0d unknown",
             u_credit.checks, u_credit.unknown);
    if (u_credit.checks == 0) begin
      $display("xprop_watch: no cycle after a core reset");
      failures++;
    end
    if (u_credit.unknown != 0)
      failures++;

    if (failures == 0)
      $display("xprop_watch: PASS");
    else
      $error("xprop_watch: FAIL, %0d faults", failures);
  end

endmodule
