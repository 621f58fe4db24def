// ----------------------------------------------------------------------------
// credit_queue_tb.sv
// Grant credits against the migration queue
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module credit_queue_tb;

  import tpe_pkg::*;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        excess_valid;
  logic [5:0]  excess_region;
  logic [12:0] excess_value;
  logic        dem0_req;
  logic        dem1_req;
  logic [5:0]  dem_region;
  logic [33:0] dem_page;
  logic        dem0_grant;
  logic        dem1_grant;
  logic        demote_active;
  logic        demote_restart;
  logic        demote_owed;
  logic        limit_reached;
  logic [15:0] demote_limit;
  logic        demote_pulse;
  logic        build_valid;
  logic [40:0] build_entry;
  logic        credit_return;
  logic        mig_valid;
  logic [63:0] mig_cmd;
  logic        mig_ready;

  int          errors;
  int          granted;
  int          taken;
  int          full_cycles;
  logic [40:0] expected [$];

  always #0.5 clk = ~clk;

  tpe_grant u_grant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .demote_enable   (1'b1),
    .limit_write     (1'b0),
    .limit_wr_data   (16'd0),
    .demote_limit    (demote_limit),
    .limit_reached   (limit_reached),
    .demote_owed     (demote_owed),
    .excess_valid    (excess_valid),
    .excess_region   (excess_region),
    .excess_value    (excess_value),
    .dem0_req        (dem0_req),
    .dem0_region     (dem_region),
    .dem0_page       (dem_page),
    .dem0_write_seen (1'b0),
    .dem0_grant      (dem0_grant),
    .dem1_req        (dem1_req),
    .dem1_region     (dem_region),
    .dem1_page       (dem_page),
    .dem1_write_seen (1'b1),
    .dem1_grant      (dem1_grant),
    .demote_active   (demote_active),
    .demote_restart  (demote_restart),
    .build_valid     (build_valid),
    .build_entry     (build_entry),
    .credit_return   (credit_return),
    .demote_pulse    (demote_pulse)
  );

  tpe_demote u_dem (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .build_valid   (build_valid),
    .build_entry   (build_entry),
    .credit_return (credit_return),
    .mig_valid     (mig_valid),
    .mig_cmd       (mig_cmd),
    .mig_ready     (mig_ready)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Requests alternate between the banks as the tracker phases do, and
  // mig_ready runs in long stalls and bursts so the queue fills often.
  task automatic drive(int cycle);
    excess_valid  = ($urandom_range(63) == 0);
    excess_region = 6'($urandom_range(3));
    excess_value  = 13'($urandom_range(40));
    dem0_req      = (cycle % 2 == 0) && ($urandom_range(3) != 0);
    dem1_req      = (cycle % 2 == 1) && ($urandom_range(3) != 0);
    dem_region    = 6'($urandom_range(3));
    dem_page      = {$urandom, 2'($urandom)};
    if ((cycle / 200) % 2 == 0)
      mig_ready = ($urandom_range(9) == 0);
    else
      mig_ready = ($urandom_range(9) != 0);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic int held();
    held = int'(u_grant.credit) + int'(credit_return) + int'(build_valid)
         + int'(u_dem.stage_valid) + int'(u_dem.store_count) + int'(mig_valid);
  endfunction

  initial begin
    errors = 0;
    drive(0);
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    if ($isunknown(u_grant.credit) || u_grant.credit != CREDIT_W'(MIG_DEPTH)) begin
      $display("credit_queue: credit %b after reset, expected %0d", u_grant.credit, MIG_DEPTH);
      errors++;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      drive(cycle);
      #0.2;

      if (held() != MIG_DEPTH) begin
        if (errors < 5)
          $display("credit_queue: cycle %0d holds %0d credits and commands, expected %0d",
                   cycle, held(), MIG_DEPTH);
        errors++;
      end
      if (u_dem.store_push && u_dem.store_count == 3'(MIG_DEPTH - 1)) begin
        if (errors < 5)
          $display("credit_queue: cycle %0d pushes into a full store", cycle);
        errors++;
      end
      if ((dem0_grant || dem1_grant) && u_grant.credit == '0) begin
        if (errors < 5)
          $display("credit_queue: cycle %0d grants without a credit", cycle);
        errors++;
      end

      if (dem0_grant || dem1_grant) begin
        expected.push_back({dem_region, dem_page, dem1_req});
        granted++;
      end
      if (mig_valid && mig_ready) begin
        if (expected.size() == 0 || mig_cmd[59:19] != expected[0]) begin
          if (errors < 5)
            $display("credit_queue: cycle %0d command %h out of order", cycle, mig_cmd);
          errors++;
        end
        if (expected.size() > 0)
          void'(expected.pop_front());
        taken++;
      end
      if (u_dem.store_count == 3'(MIG_DEPTH - 1))
        full_cycles++;
    end

    $display("credit_queue: %0d grants, %0d commands taken, %0d cycles with the store full",
             granted, taken, full_cycles);
    if (full_cycles == 0) begin
      $display("credit_queue: the store was never full");
      errors++;
    end
    if (errors == 0)
      $display("credit_queue: PASS");
    else
      $display("credit_queue: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
