// ----------------------------------------------------------------------------
// tpe_limit_eco.sv
// Logic that the demotion limit adds to the routed block
// ----------------------------------------------------------------------------

// Inputs ending in _n are inverted, taken from flip-flop QN pins of the
// routed block or from the input of the inverter that drives a data pin. Register names follow the
// resynthesized release 1.1 netlist, so that equivalence pairs them.
module tpe_limit_eco (
  input  logic        clk_core,
  input  logic        rst_core,

  // register side, u_regs
  input  logic [1:0]  core_state_n,
  input  logic        core_write_n,
  input  logic [13:0] core_addr_n,
  input  logic [15:0] core_wdata_n,
  input  logic [15:0] rdata_next_n,
  output logic [15:0] rdata_limited,

  // demotion unit, u_dem
  input  logic        demote_enable_n,
  input  logic        excess_valid_n,
  input  logic [5:0]  excess_region_n,
  input  logic        build_valid_n,
  input  logic        granted,
  input  logic        granted_n,
  input  logic        active_next_n,
  output logic        active_limited,
  output logic        grant_enable,
  output logic        owed_n
);

  localparam logic [13:0] ADDR_STATUS = 14'h006;
  localparam logic [13:0] ADDR_LIMIT  = 14'h011;
  localparam logic [1:0]  CORE_DECODE  = 2'd1;
  localparam logic [1:0]  CORE_COLLECT = 2'd2;

  logic [1:0]  core_state;
  logic [13:0] core_addr;
  logic        core_write;

  assign core_state = ~core_state_n;
  assign core_addr  = ~core_addr_n;
  assign core_write = ~core_write_n;

  // ==========================================================================
  // Limit write strobe
  // ==========================================================================

  logic u_dem_limit_wr_valid;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      u_dem_limit_wr_valid <= 1'b0;
    else
      u_dem_limit_wr_valid <= (core_state == CORE_DECODE) & core_write & (core_addr == ADDR_LIMIT);
  end

  // ==========================================================================
  // Limit, count and grant enable
  // ==========================================================================

  logic [15:0] u_dem_demote_limit;
  logic [15:0] u_dem_grant_count;
  logic        u_dem_limit_reached;
  logic        u_dem_grant_enable;
  logic        u_dem_demote_owed;
  logic [15:0] u_dem_limit_data;

  logic        u_dem_epoch_pulse;
  logic        epoch_pulse;
  logic        build_valid;
  logic [15:0] write_limit;
  logic [15:0] count_now;
  logic [15:0] count_plus;
  logic        limit_zero;
  logic        limit_one;
  logic        count_at_limit;
  logic        plus_at_limit;
  logic        reached_granted;
  logic        reached_idle;
  logic        reached_next;
  logic        enable_next;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      u_dem_epoch_pulse <= 1'b0;
    else
      u_dem_epoch_pulse <= ~excess_valid_n & (excess_region_n == 6'd0);
  end

  assign epoch_pulse = u_dem_epoch_pulse;
  assign write_limit = u_dem_limit_data;

  always_ff @(posedge clk_core) begin
    u_dem_limit_data <= ~core_wdata_n;
  end
  assign build_valid = ~build_valid_n;
  assign count_now   = u_dem_grant_count + 16'(build_valid);
  assign count_plus  = count_now + 16'd1;

  // The compares use registers alone, with the written limit beside the held
  // one. The epoch pulse and then the grant, which both arrive late, only
  // select among the prepared results.
  always_comb begin
    if (u_dem_limit_wr_valid) begin
      limit_zero     = write_limit == '0;
      limit_one      = write_limit == 16'd1;
      count_at_limit = count_now >= write_limit;
      plus_at_limit  = count_plus >= write_limit;
    end else begin
      limit_zero     = u_dem_demote_limit == '0;
      limit_one      = u_dem_demote_limit == 16'd1;
      count_at_limit = count_now >= u_dem_demote_limit;
      plus_at_limit  = count_plus >= u_dem_demote_limit;
    end
  end

  assign reached_idle    = ~limit_zero & ~epoch_pulse & count_at_limit;
  assign reached_granted = ~limit_zero & (epoch_pulse ? limit_one : plus_at_limit);

  // The grant comes in both polarities, from two gates beside its driver,
  // and each register's data is one AND-OR of the grant and prepared terms.
  // granted and the old scan enable term are already low while rst_core is
  // high.
  assign reached_next   = (granted & reached_granted) | (granted_n & reached_idle);
  assign enable_next    = (granted & ~demote_enable_n & ~reached_granted) |
                          (granted_n & ~demote_enable_n & ~reached_idle);
  assign active_limited = (granted & ~active_next_n & ~reached_granted) |
                          (granted_n & ~active_next_n & ~reached_idle);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      u_dem_demote_limit  <= '0;
      u_dem_grant_count   <= '0;
      u_dem_limit_reached <= 1'b0;
      u_dem_grant_enable  <= 1'b0;
    end else begin
      u_dem_demote_limit  <= u_dem_limit_wr_valid ? write_limit : u_dem_demote_limit;
      u_dem_grant_count   <= epoch_pulse ? 16'd0 : count_now;
      u_dem_limit_reached <= reached_next;
      u_dem_grant_enable  <= enable_next;
    end
  end

  always_ff @(posedge clk_core) begin
    u_dem_demote_owed <= ~active_next_n;
  end

  assign grant_enable   = u_dem_grant_enable;
  assign owed_n         = ~u_dem_demote_owed;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic collect;

  assign collect = core_state == CORE_COLLECT;

  always_comb begin
    rdata_limited = ~rdata_next_n;
    if (collect && core_addr == ADDR_LIMIT)
      rdata_limited = ~rdata_next_n | u_dem_demote_limit;
    if (collect && core_addr == ADDR_STATUS)
      rdata_limited[3] = ~rdata_next_n[3] | u_dem_limit_reached;
  end

endmodule
