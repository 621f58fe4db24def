// ----------------------------------------------------------------------------
// period_step_tb.sv
// Core period that the bench's clock generator applies
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module period_step_tb;

  real      core_period = 1.176;
  logic     clk_core    = 1'b0;
  realtime  first_edge;
  int       edges;

  // clock as the bench makes it
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) begin
    if (edges == 0)
      first_edge = $realtime;
    edges++;
    if (edges == 1001) begin
      $display("asked %0.3f ns, applied %0.3f ns over 1000 cycles", core_period,
               ($realtime - first_edge) / 1000.0);
      if ($realtime - first_edge > core_period * 1000.0 + 0.0005 ||
          $realtime - first_edge < core_period * 1000.0 - 0.0005)
        $error("period %0.3f ns is not applied as asked", core_period);
      $finish;
    end
  end

endmodule
