// ----------------------------------------------------------------------------
// tpe_demote.sv
// Excess per region, demotion grants, migration queue
// ----------------------------------------------------------------------------

module tpe_demote
  import tpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        demote_enable,

  // demotion limit
  input  logic        limit_write,
  input  logic [15:0] limit_wr_data,
  output logic [15:0] demote_limit,
  output logic        limit_reached,
  output logic        demote_owed,

  // excess from the selector
  input  logic        excess_valid,
  input  logic [5:0]  excess_region,
  input  logic [12:0] excess_value,

  // demotion pops of tracker bank 0
  input  logic        dem0_req,
  input  logic [5:0]  dem0_region,
  input  logic [33:0] dem0_page,
  input  logic        dem0_write_seen,
  output logic        dem0_grant,

  // demotion pops of tracker bank 1
  input  logic        dem1_req,
  input  logic [5:0]  dem1_region,
  input  logic [33:0] dem1_page,
  input  logic        dem1_write_seen,
  output logic        dem1_grant,

  // scan control to the tracker banks
  output logic        demote_active,
  output logic        demote_restart,

  // migration commands
  output logic        mig_valid,
  output logic [63:0] mig_cmd,
  input  logic        mig_ready,

  output logic        demote_pulse
);

  // region, page and write seen
  localparam int ENTRY_W = REGION_W + PAGE_W + 1;

  logic               queue_clk;
  logic [2:0]         store_count;
  logic               room;
  logic               build_valid;
  logic [ENTRY_W-1:0] build_entry;

  // excess, build and command store stop while no demotion is under way
  tpe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (rst | excess_valid | dem0_req | dem1_req | build_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // ==========================================================================
  // Excess and grants
  // ==========================================================================

  logic [EXCESS_W-1:0] excess [REGIONS];
  logic [REGIONS-1:0]  available;
  logic [REGION_W-1:0] build_region;
  logic [EXCESS_W-1:0] build_excess;
  logic [EXCESS_W-1:0] excess_less;
  logic                grant_ok;
  logic                grant_enable;
  logic                reached_next;

  // Two free entries cover the command still in the build register and the
  // one granted now. The store only holds entries while the pin register is
  // full, so six or more in the store leave fewer than two free.
  assign room     = store_count < 3'd6;
  assign grant_ok = grant_enable & room;

  // A grant takes its unit of excess one edge later, through the build
  // register, so a region whose last unit is being taken is not available.
  assign build_region = build_entry[ENTRY_W-1 -: REGION_W];
  assign build_excess = excess[build_region];
  assign excess_less  = (build_excess == '0) ? '0 : build_excess - 1'b1;

  for (genvar r = 0; r < REGIONS; r++) begin : gen_excess
    assign available[r] = (excess[r] != '0)
                        & ~(build_valid & (build_region == 6'(r)) & (excess[r] == 13'd1));
  end

  assign dem0_grant = dem0_req & grant_ok & available[dem0_region];
  assign dem1_grant = dem1_req & grant_ok & available[dem1_region];

  // a new excess replaces the old one and drops a grant still to be taken
  always_ff @(posedge queue_clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (rst)
        excess[r] <= '0;
      else if (excess_valid && excess_region == 6'(r))
        excess[r] <= excess_value;
      else if (build_valid && build_region == 6'(r))
        excess[r] <= excess_less;
    end
  end

  // The scans stop in place while the limit is reached, and STATUS keeps
  // showing the owed demotions from its own flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      demote_active  <= 1'b0;
      demote_owed    <= 1'b0;
      demote_restart <= 1'b0;
    end else begin
      demote_active  <= demote_enable & (|available) & ~reached_next;
      demote_owed    <= demote_enable & (|available);
      demote_restart <= excess_valid & (excess_value != '0);
    end
  end

  // ==========================================================================
  // Demotion limit
  // ==========================================================================

  logic [15:0] grant_count;
  logic        epoch_pulse;
  logic        limit_wr_valid;
  logic [15:0] limit_data;
  logic [15:0] limit_next;
  logic [15:0] count_now;
  logic [15:0] count_start;
  logic [15:0] count_granted;
  logic        granted;
  logic        reached_granted;
  logic        reached_idle;

  // The write data is held in the register unit from the cycle before the
  // write strobe, so a copy taken here each cycle holds the written value
  // whenever the strobe is high, and every compare starts from this unit's
  // own registers.
  always_ff @(posedge clk) begin
    if (rst)
      limit_wr_valid <= 1'b0;
    else
      limit_wr_valid <= limit_write;
    limit_data <= limit_wr_data;
  end

  // The selector's epoch pulse follows the excess of region 63 by one cycle,
  // and only the last excess of a walk is of that region, so the pulse is
  // rebuilt here from the excess bus instead of crossing the block.
  always_ff @(posedge clk) begin
    if (rst)
      epoch_pulse <= 1'b0;
    else
      epoch_pulse <= excess_valid & (excess_region == 6'd63);
  end

  // The register holds the grants of the epoch up to the cycle before last,
  // and the build register adds the last one, so that no grant reaches the
  // count's own flops. A limit write is judged from its own cycle, and a
  // grant in the cycle of the epoch pulse counts in the new epoch. Both
  // outcomes of the current grant are prepared, so the grant only selects
  // between them.
  assign limit_next      = limit_wr_valid ? limit_data : demote_limit;
  assign count_now       = grant_count + 16'(build_valid);
  assign count_start     = epoch_pulse ? '0 : count_now;
  assign count_granted   = count_start + 16'd1;
  assign granted         = dem0_grant | dem1_grant;
  assign reached_granted = (limit_next != '0) & (count_granted >= limit_next);
  assign reached_idle    = (limit_next != '0) & (count_start >= limit_next);
  assign reached_next    = granted ? reached_granted : reached_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_reached <= 1'b0;
      grant_enable  <= 1'b0;
    end else begin
      limit_reached <= reached_next;
      grant_enable  <= demote_enable & ~reached_next;
    end
  end

  // The limit moves only on a write, and the count only on a grant taken
  // or on the epoch pulse, so both are clocked only then.
  logic limit_clk;

  tpe_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (rst | limit_wr_valid | epoch_pulse | build_valid),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (rst) begin
      demote_limit <= '0;
      grant_count  <= '0;
    end else begin
      demote_limit <= limit_next;
      grant_count  <= count_start;
    end
  end

  // ==========================================================================
  // Command build
  // ==========================================================================

  always_ff @(posedge queue_clk) begin
    if (rst)
      build_valid <= 1'b0;
    else
      build_valid <= dem0_grant | dem1_grant;

    // requests never meet, so the select needs no grant
    if (dem0_req)
      build_entry <= {dem0_region, dem0_page, dem0_write_seen};
    else if (dem1_req)
      build_entry <= {dem1_region, dem1_page, dem1_write_seen};
  end

  assign demote_pulse = build_valid;

  // ==========================================================================
  // Migration queue
  // ==========================================================================

  // Seven entries stand behind the pin register, which holds the eighth.
  // mig_ready arrives late, so it only selects between next states that are
  // prepared without it, and every register that it steers is on the free
  // clock.
  logic [ENTRY_W-1:0] store [7];
  logic [2:0]         read_pointer;
  logic [2:0]         write_pointer;
  logic [ENTRY_W-1:0] pin_entry;
  logic               store_empty;
  logic               store_push;
  logic               store_pop;
  logic [ENTRY_W-1:0] refill_entry;
  logic               refill_valid;
  logic [2:0]         read_next;
  logic [2:0]         write_next;
  logic               pin_free;

  assign store_empty  = store_count == 3'd0;
  assign refill_entry = store_empty ? build_entry : store[read_pointer];
  assign refill_valid = ~store_empty | build_valid;
  assign read_next    = (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
  assign write_next   = (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
  assign pin_free     = ~mig_valid | mig_ready;

  // a built command goes to the store unless it moves straight to the pins
  assign store_push = build_valid & ~(pin_free & store_empty);
  assign store_pop  = pin_free & ~store_empty;

  always_ff @(posedge queue_clk) begin
    if (build_valid)
      store[write_pointer] <= build_entry;
  end

  always_ff @(posedge clk) begin
    if (pin_free && refill_valid)
      pin_entry <= refill_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mig_valid     <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      store_count   <= '0;
    end else begin
      if (pin_free)
        mig_valid <= refill_valid;
      if (store_pop)
        read_pointer <= read_next;
      if (store_push)
        write_pointer <= write_next;
      store_count <= store_count + 3'(store_push) - 3'(store_pop);
    end
  end

  assign mig_cmd = {CMD_DEMOTE, pin_entry, 19'd0};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dem0_req && dem1_req));
      assert (!(store_push && store_count == 3'd7));
    end
  end

endmodule
