// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Behavioral model of the fakeregfile_128x64 macro
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // a read beside a write of the same row returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      tpe_mem_trace_pkg::record($sformatf("%m"), 1'b0, 32'(raddr_in), 128'(memory[raddr_in]));
    end else begin
      rdata_out <= 'x;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      tpe_mem_trace_pkg::record($sformatf("%m"), 1'b1, 32'(waddr_in), 128'(wdata_in & wmask_in));
    end
  end

endmodule
