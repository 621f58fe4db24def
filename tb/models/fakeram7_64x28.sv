// ----------------------------------------------------------------------------
// fakeram7_64x28.sv
// Behavioral model of the fakeram7_64x28 macro
// ----------------------------------------------------------------------------

module fakeram7_64x28 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [0:63];

  // read data is unknown after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
      tpe_mem_trace_pkg::record($sformatf("%m"), 1'b1, 32'(addr_in), 128'(wd_in));
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      tpe_mem_trace_pkg::record($sformatf("%m"), 1'b0, 32'(addr_in), 128'(memory[addr_in]));
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
