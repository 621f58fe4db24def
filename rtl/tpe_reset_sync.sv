// ----------------------------------------------------------------------------
// tpe_reset_sync.sv
// Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module tpe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic stage1_n;
  logic stage2_n;

  // the only flip-flops with an asynchronous reset
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst_out = ~stage2_n;

endmodule
