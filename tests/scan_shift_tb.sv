// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of the eight scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  logic        clk        = 1'b0;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;
  logic        ha0_credit;
  logic        ha1_credit;
  logic        mig_valid;
  logic [63:0] mig_cmd;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // both clocks from one source, as in shift mode
  tpe dut (
    .clk_core   (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .ha0_valid  (1'b0),
    .ha0_addr   (46'd0),
    .ha0_region (6'd0),
    .ha0_write  (1'b0),
    .ha0_credit (ha0_credit),
    .ha1_valid  (1'b0),
    .ha1_addr   (46'd0),
    .ha1_region (6'd0),
    .ha1_write  (1'b0),
    .ha1_credit (ha1_credit),
    .mig_valid  (mig_valid),
    .mig_cmd    (mig_cmd),
    .mig_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Each chain sees zeros, then ones, each long enough to flush the longest
  // chain, then a pseudo-random pattern, which a chain one flop short or long
  // cannot match.
  bit history[CHAINS][CYCLES];
  int checked[CHAINS];
  int mismatches[CHAINS];
  int unknown[CHAINS];
  int errors;

  initial begin
    bit [15:0] state[CHAINS];
    int        flush;

    flush = 0;
    foreach (LENGTH[index])
      if (LENGTH[index] > flush)
        flush = LENGTH[index];
    flush += FLUSH_MARGIN;
    foreach (state[chain])
      state[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);

    // the input of cycle n is set before edge n, and scan_out shows it
    // after edge n + LENGTH - 1
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      bit stream[CHAINS];
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < flush)
          stream[chain] = 1'b0;
        else if (cycle < 2 * flush)
          stream[chain] = 1'b1;
        else begin
          stream[chain] = state[chain][0];
          state[chain]  = {state[chain][14:0],
                           state[chain][15] ^ state[chain][13] ^ state[chain][12] ^ state[chain][10]};
        end
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          bit expected;
          expected = history[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (unknown[chain] <= 3)
              $display("SCAN ERROR chain %0d cycle %0d: scan_out unknown", chain, cycle);
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("SCAN ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
          end
        end
        history[chain][cycle] = stream[chain];
        scan_in[chain]        = stream[chain];
      end
    end

    foreach (checked[chain]) begin
      $display("SCAN CHAIN %0d length %0d inverted %0d: %0d bits checked, %0d wrong, %0d unknown",
               chain, LENGTH[chain], INVERTED[chain], checked[chain], mismatches[chain],
               unknown[chain]);
      if (checked[chain] < 2 * flush - LENGTH[chain] + PATTERN_BITS)
        errors++;
      errors += mismatches[chain] + unknown[chain];
    end
    if (errors == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL with %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
