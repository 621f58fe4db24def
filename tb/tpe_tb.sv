// ----------------------------------------------------------------------------
// tpe_tb.sv
// Self-checking top-level testbench of the placement engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tpe_tb;

  import tpe_model_pkg::*;
  import tpe_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and the block
  // ==========================================================================

  real core_period = 1.176;
  real reg_period  = 5.0;
  real reg_start   = 1.37;

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n  = 1'b1;

  logic        ha0_valid  = 1'b0;
  logic [45:0] ha0_addr   = '0;
  logic [5:0]  ha0_region = '0;
  logic        ha0_write  = 1'b0;
  logic        ha0_credit;
  logic        ha1_valid  = 1'b0;
  logic [45:0] ha1_addr   = '0;
  logic [5:0]  ha1_region = '0;
  logic        ha1_write  = 1'b0;
  logic        ha1_credit;

  logic        mig_valid;
  logic [63:0] mig_cmd;
  logic        mig_ready  = 1'b1;

  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  tpe dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .ha0_valid  (ha0_valid),
    .ha0_addr   (ha0_addr),
    .ha0_region (ha0_region),
    .ha0_write  (ha0_write),
    .ha0_credit (ha0_credit),
    .ha1_valid  (ha1_valid),
    .ha1_addr   (ha1_addr),
    .ha1_region (ha1_region),
    .ha1_write  (ha1_write),
    .ha1_credit (ha1_credit),
    .mig_valid  (mig_valid),
    .mig_cmd    (mig_cmd),
    .mig_ready  (mig_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // the register clock starts off phase to keep the domains apart
  initial begin
    #(reg_start);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam bit [15:0] ADDR_ID        = 16'h0000;
  localparam bit [15:0] ADDR_CTRL      = 16'h0004;
  localparam bit [15:0] ADDR_SAMPLE    = 16'h0008;
  localparam bit [15:0] ADDR_TICK      = 16'h000C;
  localparam bit [15:0] ADDR_EPOCH     = 16'h0010;
  localparam bit [15:0] ADDR_RATIO     = 16'h0014;
  localparam bit [15:0] ADDR_STATUS    = 16'h0018;
  localparam bit [15:0] ADDR_EPOCHS    = 16'h001C;
  localparam bit [15:0] ADDR_ACCESSES  = 16'h0020;
  localparam bit [15:0] ADDR_SAMPLES   = 16'h0024;
  localparam bit [15:0] ADDR_SKIPS     = 16'h0028;
  localparam bit [15:0] ADDR_DROPS     = 16'h002C;
  localparam bit [15:0] ADDR_DEMOTIONS = 16'h0030;
  localparam bit [15:0] ADDR_LANE_DROP = 16'h0034;
  localparam bit [15:0] ADDR_REGION    = 16'h0038;
  localparam bit [15:0] ADDR_BUDGET    = 16'h003C;
  localparam bit [15:0] ADDR_RESIDENT  = 16'h0040;
  localparam bit [15:0] ADDR_TARGET    = 16'h0100;

  localparam bit [31:0] ID_VALUE = 32'h7E50_0001;

  // Each reset is held for exactly the minimum length. The core synchronizer
  // releases on the second edge and the sweep then writes one row a cycle,
  // so the last sweep write is on this edge after the release.
  localparam real RESET_NS       = 20.0;
  localparam int  SWEEP_END_EDGE = 2 + TRACKER_ROWS;

  // ==========================================================================
  // State
  // ==========================================================================

  scoreboard sb;
  string     test_name;
  int        seed;

  longint core_cycle;
  int     core_reset_edges;
  int     reg_reset_edges;
  bit     core_outputs_defined;
  bit     reg_outputs_defined;
  bit     sweep_pending;
  bit     core_is_ready;
  realtime core_down_time;

  // home agent
  typedef struct {
    bit        valid0;
    bit [45:0] addr0;
    bit [5:0]  region0;
    bit        write0;
    bit        valid1;
    bit [45:0] addr1;
    bit [5:0]  region1;
    bit        write1;
    bit        bounded;
    bit        force_present;
  } slot_t;

  slot_t  slots[$];
  int     credits[2];
  int     outstanding[2];
  int     initial_credits[2];
  longint first_credit_cycle;
  bit     drive_valid[2];
  bit [45:0] drive_addr[2];
  bit [5:0]  drive_region[2];
  bit     drive_write[2];
  bit     drive_counted[2];
  bit     drive_bounded;
  int     stalls;
  int     dropped_presented;
  longint lane_fifo[2][$];
  int     lane_drops_wanted;
  int     lane_drops_presented;
  longint last_pair_cycle;
  longint last_tracker_cycle[2];
  longint last_shadow_cycle[2];
  longint last_unbounded_cycle;
  longint first_capture_cycle;
  longint last_capture_cycle;
  int     window_accesses;
  bit     measuring;

  // migration sink
  int     mig_mode;
  int     mig_ready_percent;
  bit     mig_previous_valid;
  bit     mig_previous_ready;
  bit [63:0] mig_previous_cmd;

  // register port
  int     reg_acks_seen;
  int     reg_transfers_done;
  bit     reg_ack_previous;
  int     reg_expect[int];

  // resets
  longint  release_edges;
  bit      reset_probe;
  bit      probe_sweep_end;
  bit      reg_request_open;
  realtime last_request_time;
  realtime last_accept_edge;
  realtime last_ack_time;
  bit      last_ack_undone;
  bit      last_ack_core_ready;

  // epoch timing
  bit     epoch_enabled;
  longint epoch_length;
  longint next_walk_estimate;
  longint walk_end_seen;

  // ==========================================================================
  // Core-side monitor and drivers
  // ==========================================================================

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges = core_reset_edges + 1;
      release_edges    = 0;
      if (core_reset_edges >= 3)
        core_outputs_defined = 1'b1;
    end else begin
      core_reset_edges = 0;
      release_edges    = release_edges + 1;
    end
  end

  always @(negedge rst_core_n) begin
    core_down_time = $realtime;
    core_is_ready  = 1'b0;
    sb.core_reset();
    reset_register_model();
    for (int lane = 0; lane < 2; lane++) begin
      credits[lane]         = 0;
      outstanding[lane]     = 0;
      initial_credits[lane] = 0;
      lane_fifo[lane].delete();
    end
    lane_drops_presented = 0;
    mig_previous_valid = 1'b0;
    epoch_enabled      = 1'b0;
  end

  always @(posedge rst_core_n)
    sweep_pending = 1'b1;

  function automatic bit walk_guard(longint cycle);
    if (!epoch_enabled)
      return 1'b0;
    if (sb.walk_active)
      return 1'b1;
    if (cycle >= next_walk_estimate - 300)
      return 1'b1;
    return cycle <= walk_end_seen + 32;
  endfunction

  always @(negedge clk_core) begin
    now_cycle = core_cycle;

    if (!rst_core_n) begin
      sb.drain(1'b0);
      if (reset_probe)
        drive_uncredited();
      else
        drive_idle();
      if (core_outputs_defined && core_reset_edges >= 1) begin
        if (ha0_credit !== 1'b0 || ha1_credit !== 1'b0)
          fail("credit returned during core reset");
        if (mig_valid !== 1'b0)
          fail("mig_valid high during core reset");
      end
    end else begin
      if (sweep_pending) begin
        sweep_pending = 1'b0;
        sb.sweep_start();
      end
      if (core_outputs_defined)
        check_core_outputs();
      record_captures();
      sb.drain(core_outputs_defined);
      if (sb.walk_end_cycle != walk_end_seen && sb.walks_seen > 0) begin
        walk_end_seen      = sb.walk_end_cycle;
        next_walk_estimate = walk_end_seen + epoch_length;
      end
      if (core_outputs_defined)
        record_credits();
      drive_migration();
      drive_lanes();
    end
  end

  task automatic drive_idle();
    ha0_valid = 1'b0;
    ha1_valid = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      drive_valid[lane]   = 1'b0;
      drive_counted[lane] = 1'b0;
    end
  endtask

  // an access on both lanes without a credit, which the core must drop
  task automatic drive_uncredited();
    drive_idle();
    for (int lane = 0; lane < 2; lane++) begin
      bit [33:0] page;
      page               = make_page(-1, -1, -1, -1, 0);
      drive_valid[lane]  = 1'b1;
      drive_addr[lane]   = address_of(page);
      drive_region[lane] = 6'(page[5:0]);
      drive_write[lane]  = lane[0];
    end
    ha0_valid  = 1'b1;
    ha0_addr   = drive_addr[0];
    ha0_region = drive_region[0];
    ha0_write  = drive_write[0];
    ha1_valid  = 1'b1;
    ha1_addr   = drive_addr[1];
    ha1_region = drive_region[1];
    ha1_write  = drive_write[1];
  endtask

  // capture edges of the first two cycles after the release and of the last
  // sweep cycles
  function automatic bit probe_edge(longint edge_number);
    return edge_number <= 2 ||
           (edge_number >= SWEEP_END_EDGE - 3 && edge_number < SWEEP_END_EDGE) ||
           (probe_sweep_end && edge_number == SWEEP_END_EDGE);
  endfunction

  function automatic void check_core_outputs();
    if ($isunknown({ha0_credit, ha1_credit, mig_valid}))
      fail($sformatf("control output unknown after reset: ha0_credit %b, ha1_credit %b, mig_valid %b",
                     ha0_credit, ha1_credit, mig_valid));
    if (mig_valid === 1'b1 && $isunknown(mig_cmd))
      fail("mig_cmd unknown while offered");
    if (!core_is_ready && mig_valid === 1'b1)
      fail("mig_valid high before the core is ready");
  endfunction

  // accesses captured at the edge just passed
  function automatic void record_captures();
    bit pair;
    pair = drive_valid[0] && drive_valid[1] && drive_counted[0] && drive_counted[1];
    for (int lane = 0; lane < 2; lane++) begin
      access_item item;
      bit         conflict_free;
      bit [11:0]  tracker;
      bit [8:0]   shadow;
      if (!drive_valid[lane])
        continue;
      if (!drive_counted[lane]) begin
        dropped_presented++;
        continue;
      end
      tracker = tracker_hash(drive_addr[lane][45:12]);
      shadow  = shadow_hash(drive_addr[lane][45:12]);
      conflict_free = 1'b1;
      if (last_pair_cycle == now_cycle - 1)
        conflict_free = 1'b0;
      if (last_tracker_cycle[tracker[0]] >= now_cycle - 1)
        conflict_free = 1'b0;
      if (is_sampled(drive_addr[lane][45:12], sb.sample_shift) &&
          last_shadow_cycle[shadow[0]] >= now_cycle - 1)
        conflict_free = 1'b0;
      if (drive_bounded && !conflict_free)
        fail($sformatf("bench traffic on lane %0d is not conflict-free", lane));
      if (!drive_bounded || !conflict_free || walk_guard(now_cycle))
        last_unbounded_cycle = now_cycle;
      item = sb.capture(lane, drive_addr[lane], drive_region[lane], drive_write[lane],
                        drive_bounded && conflict_free && !walk_guard(now_cycle) &&
                        now_cycle - last_unbounded_cycle > 16);
      lane_fifo[lane].push_back(now_cycle);
      last_tracker_cycle[tracker[0]] = now_cycle;
      if (item.sampled)
        last_shadow_cycle[shadow[0]] = now_cycle;
      if (measuring) begin
        if (window_accesses == 0)
          first_capture_cycle = now_cycle;
        last_capture_cycle = now_cycle;
        window_accesses++;
      end
    end
    if (pair)
      last_pair_cycle = now_cycle;
  endfunction

  function automatic void record_credits();
    bit pulse[2];
    pulse[0] = ha0_credit;
    pulse[1] = ha1_credit;
    if ((pulse[0] || pulse[1]) && !core_is_ready) begin
      if (!(pulse[0] && pulse[1]))
        fail("initial credits of the two lanes do not start together");
      if (release_edges != SWEEP_END_EDGE + 1)
        fail($sformatf("first credit on edge %0d after the core reset release, expected %0d",
                       release_edges, SWEEP_END_EDGE + 1));
      core_is_ready      = 1'b1;
      first_credit_cycle = now_cycle;
      sb.core_ready();
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (!pulse[lane]) begin
        if (core_is_ready && initial_credits[lane] < 8)
          fail($sformatf("lane %0d initial credits not on consecutive cycles", lane));
        continue;
      end
      if (initial_credits[lane] < 8) begin
        if (now_cycle != first_credit_cycle + initial_credits[lane])
          fail($sformatf("lane %0d initial credit %0d out of sequence", lane,
                         initial_credits[lane]));
        initial_credits[lane]++;
      end else if (outstanding[lane] == 0) begin
        fail($sformatf("lane %0d credit returned with no access outstanding", lane));
      end else begin
        outstanding[lane]--;
        void'(lane_fifo[lane].pop_front());
      end
      credits[lane]++;
      if (credits[lane] + outstanding[lane] > 8)
        fail($sformatf("lane %0d holds more than eight credits", lane));
    end
  endfunction

  // Lane 1 cannot be granted on the next edge while lane 0 holds an access
  // captured no later than its head, so with all eight of its credits spent
  // its queue is still full when an access presented now is captured.
  function automatic bit lane1_surely_full();
    return core_is_ready && initial_credits[0] == 8 && initial_credits[1] == 8 &&
           credits[1] == 0 && lane_fifo[1].size() == 8 && lane_fifo[0].size() > 0 &&
           lane_fifo[0][0] <= lane_fifo[1][0];
  endfunction

  task automatic drive_lanes();
    slot_t slot;
    bit    present;
    drive_idle();
    drive_bounded = 1'b0;
    if (reset_probe && !core_is_ready && probe_edge(release_edges + 1)) begin
      drive_uncredited();
      return;
    end
    if (lane_drops_presented < lane_drops_wanted && lane1_surely_full()) begin
      bit [33:0] page;
      page           = make_page(-1, -1, -1, -1, 0);
      drive_valid[1] = 1'b1;
      drive_addr[1]  = address_of(page);
      ha1_valid      = 1'b1;
      ha1_addr       = drive_addr[1];
      ha1_region     = 6'(page[5:0]);
      ha1_write      = 1'b0;
      lane_drops_presented++;
      return;
    end
    if (slots.size() == 0)
      return;
    slot = slots[0];
    if (slot.force_present)
      present = 1'b1;
    else if (!core_is_ready)
      return;
    else
      present = (!slot.valid0 || credits[0] > 0) && (!slot.valid1 || credits[1] > 0);
    if (!present) begin
      stalls++;
      if (slot.bounded)
        fail("credit withheld in conflict-free traffic");
      return;
    end
    void'(slots.pop_front());
    drive_bounded   = slot.bounded;
    drive_valid[0]  = slot.valid0;
    drive_addr[0]   = slot.addr0;
    drive_region[0] = slot.region0;
    drive_write[0]  = slot.write0;
    drive_valid[1]  = slot.valid1;
    drive_addr[1]   = slot.addr1;
    drive_region[1] = slot.region1;
    drive_write[1]  = slot.write1;
    for (int lane = 0; lane < 2; lane++)
      if (drive_valid[lane] && !slot.force_present) begin
        credits[lane]--;
        outstanding[lane]++;
        drive_counted[lane] = 1'b1;
      end
    ha0_valid  = drive_valid[0];
    ha0_addr   = drive_addr[0];
    ha0_region = drive_region[0];
    ha0_write  = drive_write[0];
    ha1_valid  = drive_valid[1];
    ha1_addr   = drive_addr[1];
    ha1_region = drive_region[1];
    ha1_write  = drive_write[1];
  endtask

  // the command offered now is taken at the next edge when ready is high
  task automatic drive_migration();
    bit ready;
    if (mig_previous_valid && !mig_previous_ready && core_is_ready) begin
      if (mig_valid !== 1'b1)
        fail("mig_valid dropped before the command was taken");
      else if (mig_cmd !== mig_previous_cmd)
        fail($sformatf("mig_cmd changed from %h to %h while not taken", mig_previous_cmd,
                       mig_cmd));
    end
    case (mig_mode)
      0:       ready = 1'b1;
      1:       ready = 1'b0;
      default: ready = ($urandom_range(99) < mig_ready_percent);
    endcase
    mig_ready = ready;
    if (core_is_ready && mig_valid === 1'b1 && ready)
      sb.command_sent(mig_cmd);
    mig_previous_valid = (mig_valid === 1'b1) && core_is_ready;
    mig_previous_ready = ready;
    mig_previous_cmd   = mig_cmd;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_edges = reg_reset_edges + 1;
      if (reg_reset_edges >= 2)
        reg_outputs_defined = 1'b1;
    end else
      reg_reset_edges = 0;
  end

  always @(negedge clk_reg) begin
    if (reg_outputs_defined) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      else if (reg_ack && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata %h unknown in an acknowledge", reg_rdata));
      else if (!rst_reg_n) begin
        if (reg_ack || reg_rdata !== '0)
          fail("register port active during register reset");
      end else begin
        if (!reg_ack && reg_rdata !== '0)
          fail($sformatf("reg_rdata %h outside an acknowledge", reg_rdata));
        if (reg_ack && reg_ack_previous)
          fail("reg_ack high for two cycles");
        if (reg_ack && !reg_request_open)
          fail("reg_ack with no request held");
        if (reg_ack && !core_is_ready && core_down_time > 0 &&
            $realtime > core_down_time + 4 * reg_period)
          fail("register acknowledged before the core is ready");
        if (reg_ack)
          reg_acks_seen++;
      end
      reg_ack_previous = reg_ack;
    end
  end

  task automatic reg_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit completed);
    completed = 1'b0;
    read_data = '0;
    @(negedge clk_reg);
    reg_req           = 1'b1;
    reg_write         = write;
    reg_addr          = address;
    reg_wdata         = data;
    reg_request_open  = 1'b1;
    last_request_time = $realtime;
    last_accept_edge  = $realtime + reg_period / 2.0;
    last_ack_undone   = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
      @(negedge clk_reg);
      if (!rst_reg_n)
        break;
      if (reg_ack === 1'b1) begin
        read_data           = reg_rdata;
        completed           = 1'b1;
        last_ack_time       = $realtime;
        last_ack_core_ready = core_is_ready;
        if (write && reg_rdata !== '0)
          fail($sformatf("write to %h acknowledged with reg_rdata %h", address, reg_rdata));

        // An acknowledge that crosses after a core reset fell but before the
        // core is ready again belongs to a write made before that reset,
        // which the reset has undone.
        last_ack_undone = core_down_time > last_request_time && !core_is_ready;
        if (write && !last_ack_undone)
          apply_register(address, data);
        break;
      end
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
    if (completed)
      reg_transfers_done++;
    else if (rst_reg_n)
      fail($sformatf("register access to %h not acknowledged", address));
    @(negedge clk_reg);
    reg_request_open = 1'b0;
  endtask

  function automatic void reset_register_model();
    reg_expect.delete();
    reg_expect[ADDR_CTRL]   = 0;
    reg_expect[ADDR_SAMPLE] = 0;
    reg_expect[ADDR_TICK]   = 32'h100A;
    reg_expect[ADDR_EPOCH]  = 32'h10_0000;
    reg_expect[ADDR_RATIO]  = 2;
    reg_expect[ADDR_REGION] = 0;
    for (int region = 0; region < REGIONS; region++)
      reg_expect[ADDR_TARGET + 4*region] = 0;
  endfunction

  function automatic bit [31:0] field_mask(bit [15:0] address);
    case (address)
      ADDR_CTRL:   return 32'h3;
      ADDR_SAMPLE: return 32'h7;
      ADDR_TICK:   return 32'hFF0F;
      ADDR_EPOCH:  return 32'hFFFF_FFFF;
      ADDR_RATIO:  return 32'h7;
      ADDR_REGION: return 32'h3F;
      default:     return (address >= ADDR_TARGET && address < ADDR_TARGET + 256) ? 32'hFF : 0;
    endcase
  endfunction

  // writes follow the register model, and the scoreboard sees the new setting
  task automatic reg_write_checked(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit        completed;
    reg_transfer(1'b1, address, data, unused, completed);
  endtask

  function automatic void apply_register(bit [15:0] address, bit [31:0] data);
    if (!reg_expect.exists(address))
      return;
    reg_expect[address] = data & field_mask(address);
    case (address)
      ADDR_SAMPLE: sb.sample_shift = data[2:0];
      ADDR_TICK:   begin
        sb.tick_shift        = data[3:0];
        sb.lifetime          = data[15:8];
        sb.tick_change_cycle = now_cycle;
      end
      ADDR_RATIO:  sb.ratio_shift = data[2:0];
      ADDR_EPOCH:  epoch_length = (data < 8192) ? 8192 : data;
      ADDR_CTRL:   begin
        if (data[0] && !epoch_enabled)
          next_walk_estimate = now_cycle + epoch_length;
        epoch_enabled     = data[0];
        sb.skips_possible = sb.skips_possible | data[0];
      end
      default:     if (address >= ADDR_TARGET && address < ADDR_TARGET + 256)
                     sb.target_share[(address - ADDR_TARGET) / 4] = data[7:0];
    endcase
  endfunction

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit completed;
    reg_transfer(1'b0, address, 0, data, completed);
  endtask

  task automatic reg_expect_value(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    bit        completed;
    reg_transfer(1'b0, address, 0, data, completed);
    if (completed && data !== expected)
      fail($sformatf("%s (%h) read %h, expected %h", what, address, data, expected));
  endtask

  task automatic check_configuration(string when);
    foreach (reg_expect[address])
      reg_expect_value(16'(address), reg_expect[address],
                       $sformatf("configuration %s", when));
    reg_expect_value(ADDR_ID, ID_VALUE, "ID");
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic wait_core(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ready();
    for (int cycles = 0; cycles < 4000; cycles++) begin
      @(negedge clk_core);
      if (core_is_ready && initial_credits[0] == 8 && initial_credits[1] == 8)
        return;
    end
    fail("core never became ready");
  endtask

  task automatic wait_quiet(int limit = 20000);
    int calm;
    calm = 0;
    for (int cycles = 0; cycles < limit; cycles++) begin
      @(negedge clk_core);
      if (slots.size() == 0 && sb.quiet())
        calm++;
      else
        calm = 0;
      if (calm >= 24)
        return;
    end
    fail("traffic did not drain");
  endtask

  // The resets fall just after time zero, so that the reset synchronizers see
  // an edge and assert before the first clock edge from any start state.
  task automatic start_run();
    #(0.1);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(20.0);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    wait_ready();
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  typedef struct {
    bit [33:0] page;
    bit [5:0]  region;
  } pool_entry_t;

  pool_entry_t pool[8][$];
  int          previous_kind;
  int          previous_tracker;
  int          previous_shadow;

  function automatic bit [45:0] address_of(bit [33:0] page);
    return {page, 12'($urandom_range(4095))};
  endfunction

  function automatic void clear_pools();
    foreach (pool[index])
      pool[index].delete();
    previous_kind = 0;
  endfunction

  function automatic void push_single(int lane, bit [33:0] page, bit [5:0] region, bit write,
                                      bit bounded);
    slot_t slot;
    slot         = '{default: 0};
    slot.bounded = bounded;
    if (lane == 0) begin
      slot.valid0  = 1'b1;
      slot.addr0   = address_of(page);
      slot.region0 = region;
      slot.write0  = write;
    end else begin
      slot.valid1  = 1'b1;
      slot.addr1   = address_of(page);
      slot.region1 = region;
      slot.write1  = write;
    end
    slots.push_back(slot);
  endfunction

  function automatic void push_pair(bit [33:0] page0, bit [5:0] region0, bit write0,
                                    bit [33:0] page1, bit [5:0] region1, bit write1,
                                    bit bounded);
    slot_t slot;
    slot         = '{default: 0};
    slot.bounded = bounded;
    slot.valid0  = 1'b1;
    slot.addr0   = address_of(page0);
    slot.region0 = region0;
    slot.write0  = write0;
    slot.valid1  = 1'b1;
    slot.addr1   = address_of(page1);
    slot.region1 = region1;
    slot.write1  = write1;
    slots.push_back(slot);
  endfunction

  function automatic void push_idle(int count);
    slot_t slot;
    slot = '{default: 0};
    repeat (count)
      slots.push_back(slot);
    previous_kind = 0;
  endfunction

  // a page of the given tracker bank, reused from the pool or new
  function automatic pool_entry_t pick_page(int tracker_bank, int forbid_shadow, int reuse_percent,
                                            int region_low, int region_high, int sample_percent);
    pool_entry_t entry;
    bit          sampled;
    int          shadow_bank;
    int          category;
    sampled = (sb.sample_shift == 0) || ($urandom_range(99) < sample_percent);
    if (sampled && forbid_shadow >= 0)
      shadow_bank = !forbid_shadow;
    else
      shadow_bank = $urandom_range(1);
    category = 4*tracker_bank + 2*shadow_bank + sampled;
    if (pool[category].size() > 0 && $urandom_range(99) < reuse_percent) begin
      int low;
      low = (pool[category].size() > 48) ? pool[category].size() - 48 : 0;
      return pool[category][$urandom_range(pool[category].size() - 1, low)];
    end
    entry.page   = make_page(tracker_bank, -1, shadow_bank, sampled, sb.sample_shift);
    entry.region = 6'($urandom_range(region_high, region_low));
    pool[category].push_back(entry);
    if (pool[category].size() > 512)
      void'(pool[category].pop_front());
    return entry;
  endfunction

  function automatic void remember_shadow(pool_entry_t entry, output int shadow_bank);
    bit [8:0] shadow;
    shadow = shadow_hash(entry.page);
    shadow_bank = is_sampled(entry.page, sb.sample_shift) ? shadow[0] : -1;
  endfunction

  // one access a cycle, tracker and shadow banks alternating
  function automatic void conflict_free_singles(int count, int reuse_percent, int region_low,
                                                int region_high, int sample_percent);
    for (int index = 0; index < count; index++) begin
      pool_entry_t entry;
      int          tracker_bank;
      int          forbid;
      tracker_bank = (previous_kind == 1) ? !previous_tracker : $urandom_range(1);
      forbid       = (previous_kind == 1) ? previous_shadow : -1;
      entry        = pick_page(tracker_bank, forbid, reuse_percent, region_low, region_high,
                               sample_percent);
      push_single($urandom_range(1), entry.page, entry.region, $urandom_range(3) == 0, 1'b1);
      previous_kind    = 1;
      previous_tracker = tracker_bank;
      remember_shadow(entry, previous_shadow);
    end
  endfunction

  // a pair on both lanes and an idle cycle, for the same rate
  function automatic void conflict_free_pairs(int count, int reuse_percent, int region_low,
                                              int region_high, int sample_percent);
    for (int index = 0; index < count; index++) begin
      pool_entry_t first;
      pool_entry_t second;
      int          first_bank;
      int          first_shadow;
      if (previous_kind == 1)
        push_idle(1);
      first_bank = $urandom_range(1);
      first      = pick_page(first_bank, -1, reuse_percent, region_low, region_high,
                             sample_percent);
      remember_shadow(first, first_shadow);
      second     = pick_page(!first_bank, first_shadow, reuse_percent, region_low, region_high,
                             sample_percent);
      push_pair(first.page, first.region, $urandom_range(3) == 0,
                second.page, second.region, $urandom_range(3) == 0, 1'b1);
      push_idle(1);
    end
  endfunction

  task automatic wait_slots(int limit = 100000);
    for (int cycles = 0; cycles < limit && slots.size() > 0; cycles++)
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // End-of-run checks
  // ==========================================================================

  task automatic check_counters(bit lane_drop_known = 1'b1);
    bit [31:0] data;
    int        outside;
    int        inside_count;
    wait_quiet();
    wait_core(64);
    sb.report_pending();
    for (int bank = 0; bank < 2; bank++) begin
      if (!sb.follower[bank].running)
        fail($sformatf("queues of bank %0d never followed", bank));
      sb.follower[bank].check_members();
      sb.follower[bank].report();
    end
    reg_expect_value(ADDR_ACCESSES, sb.accepted, "ACCESSES");
    reg_expect_value(ADDR_SAMPLES, sb.samples_counted, "SAMPLES");
    reg_expect_value(ADDR_DEMOTIONS, sb.commands_built, "DEMOTIONS");
    reg_expect_value(ADDR_EPOCHS, sb.walks_seen, "EPOCHS");
    if (lane_drop_known)
      reg_expect_value(ADDR_LANE_DROP, lane_drops_presented, "LANE_DROP");
    begin
      bit [31:0] skips;
      bit [31:0] drops;
      reg_read(ADDR_SKIPS, skips);
      reg_read(ADDR_DROPS, drops);
      inside_count = sb.skips_in_windows(outside);
      if (skips + drops != sb.discarded.size())
        fail($sformatf("SKIPS %0d + DROPS %0d, but %0d samples were not counted", skips, drops,
                       sb.discarded.size()));
      if (sb.samples_expected != sb.samples_counted + sb.discarded.size())
        fail($sformatf("%0d samples taken, %0d counted and %0d not counted",
                       sb.samples_expected, sb.samples_counted, sb.discarded.size()));
      if (sb.walks_seen == 0 && skips != 0)
        fail($sformatf("SKIPS is %0d with no epoch walk", skips));
      if (skips > inside_count)
        fail($sformatf("SKIPS %0d exceeds the %0d lost samples inside walk windows", skips,
                       inside_count));
      note($sformatf("samples %0d counted %0d skips %0d drops %0d", sb.samples_expected,
                     sb.samples_counted, skips, drops));
    end
    if (sb.command_fifo.size() > 0 && mig_mode == 0)
      fail($sformatf("%0d demotion commands never left", sb.command_fifo.size()));
    for (int lane = 0; lane < 2; lane++)
      if (core_is_ready && credits[lane] != 8)
        fail($sformatf("lane %0d holds %0d credits at rest", lane, credits[lane]));
    check_status();
    check_regions();
  endtask

  task automatic check_status();
    bit [31:0] expected;
    expected = 32'h1 | ((sb.excess_owed() > 0) ? 32'h4 : 0);
    if (!sb.walk_active)
      reg_expect_value(ADDR_STATUS, expected, "STATUS");
  endtask

  // RESIDENT and BUDGET of a few regions, at rest
  task automatic check_regions(int count = 6);
    for (int index = 0; index < count; index++) begin
      int region;
      region = (index * 23 + 5) % REGIONS;
      reg_write_checked(ADDR_REGION, region);
      reg_expect_value(ADDR_RESIDENT, sb.tracker.resident[region],
                       $sformatf("RESIDENT of region %0d", region));
      reg_expect_value(ADDR_BUDGET, sb.budget_rows[region],
                       $sformatf("BUDGET of region %0d", region));
    end
  endtask

  function automatic void print_figures(string prefix);
    real rate;
    int  window;
    window = int'(last_capture_cycle - first_capture_cycle + 1);
    rate   = (window > 0) ? real'(window_accesses) / real'(window) : 0.0;
    note($sformatf("%s window %0d cycles, %0d accesses, %0d stalls, %0d page and %0d histogram writes bounded",
                   prefix, window, window_accesses, stalls, sb.bounded_pages,
                   sb.bounded_samples));
    note($sformatf("worst latency over all accesses: page E%0d histogram E%0d",
                   sb.worst_page_latency_all, sb.worst_hist_latency_all));
    $display("FIGURE access_rate %0.4f", rate);
    $display("FIGURE page_write_latency %0d", sb.worst_page_latency);
    $display("FIGURE histogram_write_latency %0d", sb.worst_hist_latency);
    if (rate < 1.0)
      fail($sformatf("access rate %0.4f below one access per cycle", rate));
    if (sb.bounded_pages == 0 || sb.bounded_samples == 0)
      fail("no bounded access measured");
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_test(string name);
    start_run();
    reset_probe = name inside {"resets", "reset_cycles", "reset_random"};
    check_configuration("after the first reset");
    case (name)
      "workload":     test_workload();
      "newpages":     test_newpages();
      "pairs":        test_pairs();
      "tails":        test_tails();
      "stress":       test_stress();
      "resets":       test_resets();
      "epoch_window": test_epoch_window();
      "epoch_demote": test_epoch_demote();
      "reset_cycles": test_reset_cycles();
      "reset_random": test_reset_random();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Sustained conflict-free traffic with page reuse
  // --------------------------------------------------------------------------

  task automatic test_workload();
    reg_write_checked(ADDR_SAMPLE, 1);
    clear_pools();
    measuring = 1'b1;
    conflict_free_pairs(2500, 60, 0, 63, 60);
    conflict_free_singles(15000, 60, 0, 63, 60);
    wait_slots();
    wait_core(2);
    measuring = 1'b0;
    wait_quiet();
    print_figures("workload");
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Full-rate new pages only
  // --------------------------------------------------------------------------

  task automatic test_newpages();
    reg_write_checked(ADDR_SAMPLE, 0);
    clear_pools();
    measuring = 1'b1;
    conflict_free_pairs(1000, 0, 0, 63, 100);
    conflict_free_singles(10200, 0, 0, 63, 100);
    wait_slots();
    wait_core(2);
    measuring = 1'b0;
    wait_quiet();
    if (last_capture_cycle - first_capture_cycle < 10000)
      fail("new-page run shorter than 10,000 cycles");
    print_figures("newpages");
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Lane pairs in every combination of banks
  // --------------------------------------------------------------------------

  task automatic test_pairs();
    int combinations;
    for (int shift = 0; shift <= 1; shift++) begin
      reg_write_checked(ADDR_SAMPLE, shift);
      clear_pools();
      for (int repeat_index = 0; repeat_index < 6; repeat_index++)
        for (int combination = 0; combination < 64; combination++) begin
          bit [33:0] page0;
          bit [33:0] page1;
          int        tracker0;
          int        tracker1;
          int        shadow0;
          int        shadow1;
          int        sampled0;
          int        sampled1;
          bit        bounded;
          tracker0 = combination[0];
          tracker1 = combination[1];
          shadow0  = combination[2];
          shadow1  = combination[3];
          sampled0 = (shift == 0) ? 1 : combination[4];
          sampled1 = (shift == 0) ? 1 : combination[5];
          if (shift == 0 && combination >= 16)
            continue;
          bounded = (tracker0 != tracker1) && !(sampled0 && sampled1 && shadow0 == shadow1);
          page0 = make_page(tracker0, -1, shadow0, sampled0, shift);
          page1 = make_page(tracker1, -1, shadow1, sampled1, shift);
          push_idle(12);
          push_pair(page0, 6'($urandom_range(63)), 1'b0, page1, 6'($urandom_range(63)), 1'b1,
                    bounded);
          push_idle(1);
          if (bounded) begin
            previous_kind = 0;
            conflict_free_singles(3, 0, 0, 63, 50);
          end
          combinations++;
        end
      wait_slots();

      // dense pairs
      push_idle(20);
      conflict_free_pairs(1500, 40, 0, 63, 100);
      conflict_free_singles(200, 40, 0, 63, 100);
      wait_slots();

      // one page on both lanes in one cycle, alone and in a row
      for (int index = 0; index < 40; index++) begin
        bit [33:0] page;
        bit [5:0]  region;
        page   = make_page(index % 2, -1, -1, -1, shift);
        region = 6'($urandom_range(63));
        push_idle(12);
        push_pair(page, region, 1'b0, page, (index % 3 == 0) ? region ^ 6'd9 : region, index[2],
                  1'b0);
        if (index % 4 == 1)
          push_pair(page, region, 1'b1, page, region, 1'b0, 1'b0);
        if (index % 4 == 2)
          push_single(1, page, region, 1'b0, 1'b0);
      end
      push_idle(20);
      wait_quiet();
    end
    note($sformatf("%0d pair cases, %0d accesses folded", combinations, sb.folded_accesses));
    if (sb.folded_accesses == 0)
      fail("no access was folded into a waiting entry");
    note($sformatf("worst bounded latency: page E%0d histogram E%0d", sb.worst_page_latency,
                   sb.worst_hist_latency));
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Queue tail rows and the fold order
  // --------------------------------------------------------------------------

  function automatic int newest_tail(int bank);
    longint newest;
    int     row;
    newest = -1;
    row    = 0;
    for (int index = 0; index < TRACKER_ROWS; index++)
      if (sb.row_known_tail[bank][index] && sb.row_link_cycle[bank][index] > newest) begin
        newest = sb.row_link_cycle[bank][index];
        row    = index;
      end
    return row;
  endfunction

  task automatic tail_round(int rounds, int bank_choice);
    push_idle(2);
    for (int round = 0; round < rounds; round++) begin
      int        bank;
      int        row;
      bit [33:0] page;
      bank = (bank_choice < 0) ? round % 2 : bank_choice;
      row  = (newest_tail(bank) + $urandom_range(3)) % TRACKER_ROWS;
      if (sb.tracker.rows[bank][row].valid && $urandom_range(2) != 0)
        page = sb.tracker.rows[bank][row].page;
      else
        page = make_page(bank, row, -1, -1, sb.sample_shift);
      push_single($urandom_range(1), page, 6'(row % 64), $urandom_range(1), 1'b1);
      if ($urandom_range(3) == 0)
        push_single($urandom_range(1), page, 6'(row % 64), 1'b0, 1'b0);
      push_idle(2 + $urandom_range(6));
      wait_slots();
    end
  endtask

  task automatic fold_case(int bank, int pattern);
    bit [33:0] pages[5];
    bit [33:0] page_a;
    bit [33:0] page_b;
    int        row;
    row    = 100 + 7 * pattern + $urandom_range(20);
    page_a = make_page(bank, row, -1, -1, sb.sample_shift);
    page_b = make_page(bank, row, -1, -1, sb.sample_shift);
    pages[0] = make_page(bank, (row + 300) % TRACKER_ROWS, -1, -1, sb.sample_shift);
    pages[1] = make_page(bank, (row + 600) % TRACKER_ROWS, -1, -1, sb.sample_shift);
    pages[2] = page_a;
    case (pattern)
      0: begin pages[3] = page_b; pages[4] = page_a; end
      1: begin pages[3] = page_a; pages[4] = page_b; end
      2: begin pages[3] = page_b; pages[4] = page_b; end
      default: begin pages[3] = page_a; pages[4] = page_a; end
    endcase
    push_idle(30);
    push_pair(pages[0], 6'd1, 1'b0, pages[1], 6'd2, 1'b0, 1'b0);
    push_pair(pages[2], 6'd3, 1'b0, pages[3], 6'd4, 1'b1, 1'b0);
    push_single(0, pages[4], 6'd5, 1'b1, 1'b0);
    push_idle(30);
    wait_quiet();
    if (!sb.tracker.rows[bank][row].valid || sb.tracker.rows[bank][row].page != pages[4])
      fail($sformatf("fold case %0d: row %0d does not hold the last page", pattern, row));
  endtask

  task automatic test_tails();
    reg_write_checked(ADDR_SAMPLE, 2);

    // fill rows ahead of the walker, then touch the rows at the tails
    clear_pools();
    conflict_free_singles(3000, 20, 0, 63, 50);
    wait_slots();
    tail_round(1500, -1);
    wait_quiet();

    // the fold buffer order for pages that share a row
    for (int pattern = 0; pattern < 4; pattern++)
      for (int bank = 0; bank < 2; bank++)
        fold_case(bank, pattern);

    // expiry halves frequencies on the walk and in accesses
    reg_write_checked(ADDR_TICK, 32'h0402);
    tail_round(600, -1);
    wait_quiet();
    reg_write_checked(ADDR_TICK, 32'h100A);

    note($sformatf("tails: %0d hits and %0d misses on tail rows, %0d touches after an append",
                   sb.hit_on_tail, sb.miss_on_tail, sb.touch_after_append));
    if (sb.hit_on_tail == 0 || sb.miss_on_tail == 0 || sb.touch_after_append == 0)
      fail("tail cases not reached");
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Bank conflicts, credit exhaustion and a slow migration engine
  // --------------------------------------------------------------------------

  // Drops leave the bench free to match a lookup to either of two samples of
  // one page, so a page keeps one region here.
  function automatic bit [5:0] region_of_page(bit [33:0] page);
    return page[5:0] ^ page[20:15];
  endfunction

  task automatic test_stress();
    reg_write_checked(ADDR_SAMPLE, 0);
    mig_mode          = 2;
    mig_ready_percent = 30;
    lane_drops_wanted = 16;

    // one tracker and shadow bank on both lanes, with repeats to fold
    for (int burst = 0; burst < 60; burst++) begin
      bit [33:0] hot[4];
      int        bank;
      bank = burst % 2;
      foreach (hot[index])
        hot[index] = make_page(bank, -1, bank, 1, 0);
      for (int index = 0; index < 40; index++) begin
        bit [33:0] page0;
        bit [33:0] page1;
        page0 = ($urandom_range(1) != 0) ? hot[$urandom_range(3)] :
                make_page(bank, -1, $urandom_range(1), 1, 0);
        page1 = ($urandom_range(1) != 0) ? hot[$urandom_range(3)] :
                make_page(bank, -1, bank, 1, 0);
        push_pair(page0, region_of_page(page0), $urandom_range(1),
                  page1, region_of_page(page1), $urandom_range(1), 1'b0);
      end
      push_idle($urandom_range(30));
    end
    wait_slots();
    wait_quiet();
    note($sformatf("stress: %0d stalls on credits, %0d accesses folded, %0d accesses presented to a full lane queue",
                   stalls, sb.folded_accesses, lane_drops_presented));
    if (stalls == 0)
      fail("credits were never exhausted");
    if (lane_drops_presented != lane_drops_wanted)
      fail("lane 1 queue never seen full for an access without a credit");

    // random traffic on both lanes at full rate
    reg_write_checked(ADDR_SAMPLE, 1);
    for (int index = 0; index < 3000; index++) begin
      bit [33:0] page0;
      bit [33:0] page1;
      page0 = make_page(-1, -1, -1, -1, 1);
      page1 = ($urandom_range(3) == 0) ? page0 : make_page(-1, -1, -1, -1, 1);
      push_pair(page0, region_of_page(page0), $urandom_range(1),
                page1, region_of_page(page1), $urandom_range(1), 1'b0);
    end
    wait_slots();
    wait_quiet();
    mig_mode = 0;

    // one sample a cycle into one shadow bank, granted at E1, so that every
    // drop on a full sample queue is known
    reg_write_checked(ADDR_SAMPLE, 0);
    sb.start_exact_samples();
    for (int burst = 0; burst < 8; burst++) begin
      int bank;
      bank = burst % 2;
      push_idle(20);
      for (int index = 0; index < 16 + 4 * burst; index++) begin
        bit [33:0] page;
        page = make_page(index % 2, -1, ($urandom_range(4) == 0) ? !bank : bank, 1, 0);
        push_single($urandom_range(1), page, region_of_page(page), 1'b0, 1'b0);
      end
    end
    wait_slots();
    wait_quiet();
    sb.exact_samples = 1'b0;
    note($sformatf("sample queues: %0d drops predicted, %0d samples kept on a full queue being popped",
                   sb.exact_drops, sb.exact_full_pops));
    if (sb.exact_drops == 0 || sb.exact_full_pops == 0)
      fail("sample queue cases not reached");
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Core and register resets
  // --------------------------------------------------------------------------

  function automatic void push_forced(int lane, int idle_after);
    slot_t slot;
    bit [33:0] page;
    slot               = '{default: 0};
    slot.force_present = 1'b1;
    page               = make_page(-1, -1, -1, -1, 0);
    if (lane == 0) begin
      slot.valid0 = 1'b1;
      slot.addr0  = address_of(page);
    end else begin
      slot.valid1 = 1'b1;
      slot.addr1  = address_of(page);
    end
    slots.push_back(slot);
    slot = '{default: 0};
    slot.force_present = 1'b1;
    repeat (idle_after)
      slots.push_back(slot);
  endfunction

  // core reset of minimum length, released just before a falling edge so that
  // the forced access is captured in the first cycle after the release
  task automatic pulse_core_reset(bit probe_access);
    @(posedge clk_core);
    #(core_period * 0.25);
    rst_core_n = 1'b0;
    slots.delete();
    #(20.0);
    @(posedge clk_core);
    #(core_period * 0.25);
    if (probe_access) begin
      push_forced(0, 40);
      push_forced(1, 400);
      push_forced(0, 400);
    end
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    #(20.0);
    rst_reg_n = 1'b1;
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit        completed;
    bit [31:0] old_target;

    // core reset alone in mid-traffic, with a register write in flight
    reg_write_checked(ADDR_SAMPLE, 2);
    reg_write_checked(ADDR_RATIO, 5);
    reg_write_checked(ADDR_TARGET + 4*7, 99);
    clear_pools();
    conflict_free_singles(2000, 30, 0, 63, 50);
    wait_core(700);
    fork
      reg_write_checked(ADDR_TARGET + 4*9, 55);
      begin
        repeat (2) @(negedge clk_reg);
        pulse_core_reset(1'b1);
      end
    join
    wait_ready();
    if (dropped_presented < 3)
      fail("accesses during the reset and sweep were not presented");
    reg_expect_value(ADDR_TARGET + 4*9, reg_expect[ADDR_TARGET + 4*9], "TARGET[9] across a core reset");
    check_configuration("after a core reset in mid-traffic");

    // an access as soon as the first credit comes back
    clear_pools();
    fork
      pulse_core_reset(1'b0);
      begin
        wait (!rst_core_n);
        wait (rst_core_n);
        @(negedge clk_reg);
        reg_write_checked(ADDR_TARGET + 4*3, 77);
      end
    join
    conflict_free_singles(1, 0, 0, 63, 50);
    wait_ready();
    reg_expect_value(ADDR_TARGET + 4*3, 77, "TARGET[3] written in the first cycle after a core reset");
    conflict_free_singles(1500, 30, 0, 63, 50);
    wait_quiet();
    check_counters(1'b0);

    // a register access during the sweep
    fork
      pulse_core_reset(1'b0);
      begin
        wait (!rst_core_n);
        wait (rst_core_n);
        #(700 * core_period);
        reg_expect_value(ADDR_RATIO, 2, "RATIO read during the sweep");
        if (!core_is_ready)
          fail("register read completed during the sweep");
      end
    join
    wait_ready();

    // register reset alone in mid-traffic, during a write
    reg_write_checked(ADDR_SAMPLE, 1);
    clear_pools();
    conflict_free_singles(3000, 30, 0, 63, 50);
    wait_core(300);
    old_target = reg_expect[ADDR_TARGET + 4*11];
    fork
      begin
        bit [31:0] unused;
        reg_transfer(1'b1, ADDR_TARGET + 4*11, 33, unused, completed);
      end
      begin
        repeat (2) @(negedge clk_reg);
        pulse_reg_reset();
      end
    join
    begin
      realtime started;
      started = $realtime;
      reg_read(ADDR_TARGET + 4*11, data);
      if ($realtime - started > 20 * reg_period)
        fail("register port slow to accept a request after its reset");
    end
    if (data != old_target && data != 33)
      fail($sformatf("TARGET[11] reads %h after a register reset during its write", data));
    reg_expect[ADDR_TARGET + 4*11] = data;
    sb.target_share[11] = data;
    wait_slots();
    wait_quiet();
    check_configuration("after a register reset alone");
    check_counters(1'b0);

    // Both resets at minimum length in each cycle of a register transfer,
    // then a write in the first register cycle after the release, which the
    // sweep must not undo.
    for (int offset = 0; offset < 10; offset++) begin
      fork
        begin
          bit [31:0] unused;
          reg_transfer(1'b1, ADDR_TARGET + 4*offset, 32'h40 + offset, unused, completed);
        end
        begin
          @(negedge clk_reg);
          repeat (offset) @(posedge clk_reg);
          #(reg_period * 0.3);
          pulse_resets(1'b1, 1'b1);
          push_first_credit_traffic();
          reg_write_checked(ADDR_TARGET + 4*(32 + offset), 32'h80 + offset);
        end
      join
      wait_ready();
      check_configuration($sformatf("after both resets at offset %0d", offset));
    end
    wait_quiet();
    check_counters();

    reset_with_command_waiting();
    reset_in_epoch_walk();
    probe_last_sweep_cycle(1'b0);
    probe_last_sweep_cycle(1'b1);

    clear_pools();
    conflict_free_singles(1000, 30, 0, 63, 50);
    wait_quiet();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Epoch walk: histograms, windows, targets and sampling shifts
  // --------------------------------------------------------------------------

  // pages that alternate both banks when cycled in order
  function automatic void reuse_list(ref bit [33:0] pages[$], input int count, input int shift);
    pages.delete();
    for (int index = 0; index < count; index++)
      pages.push_back(make_page(index % 2, -1, index % 2, (shift == 0) ? 1 : -1, shift));
  endfunction

  task automatic wait_walks(int count, int limit = 40000);
    for (int cycles = 0; cycles < limit && sb.walks_seen < count; cycles++)
      @(negedge clk_core);
    if (sb.walks_seen < count)
      fail($sformatf("epoch walk %0d never ended", count));
  endtask

  // cyclic reuse of two page lists, split by bank so that the banks alternate
  task automatic reuse_traffic(ref bit [33:0] hot[$], ref bit [33:0] short_list[$],
                               input int cycles, input int conflict_from, input int conflict_to);
    int cursor[2][2];
    cursor = '{'{0, 1}, '{0, 1}};
    for (int index = 0; index < cycles; index++) begin
      bit [33:0] page;
      bit [5:0]  region;
      int        bank;
      bank = index % 2;
      // the lanes drain the backlog of the conflicting stretch before
      // conflict-free traffic resumes
      if (index == conflict_to && conflict_to > conflict_from)
        push_idle(16);
      if (index >= conflict_from && index < conflict_to) begin
        page   = make_page(-1, -1, 0, 1, sb.sample_shift);
        region = 6'($urandom_range(63));
        push_single(index % 2, page, region, 1'b0, 1'b0);
        continue;
      end
      if (index % 4 == 3) begin
        page   = short_list[cursor[1][bank] % short_list.size()];
        region = 6'd20;
        cursor[1][bank] += 2;
      end else begin
        page   = hot[cursor[0][bank] % hot.size()];
        region = 6'd9;
        cursor[0][bank] += 2;
      end
      push_single(index % 2, page, region, 1'b0, 1'b1);
    end
  endtask

  function automatic int hash_bank(bit [33:0] page);
    bit [11:0] tracker;
    tracker = tracker_hash(page);
    return tracker[0];
  endfunction

  task automatic test_epoch_window();
    bit [33:0] hot[$];
    bit [33:0] short_list[$];
    int        budget_s0;
    int        budget_s2;
    bit [31:0] data;
    longint    walk_estimate;

    reg_write_checked(ADDR_SAMPLE, 0);
    reg_write_checked(ADDR_RATIO, 0);
    reg_write_checked(ADDR_EPOCH, 8192);
    for (int region = 0; region < REGIONS; region++)
      reg_write_checked(ADDR_TARGET + 4*region, 32'(64 + 3 * region));
    reuse_list(hot, 1536, 0);
    reuse_list(short_list, 64, 0);

    // hot region at s = 0 across the first epoch end
    reg_write_checked(ADDR_CTRL, 3);
    walk_estimate = next_walk_estimate;
    reuse_traffic(hot, short_list, 9800, int'(walk_estimate - now_cycle) - 160,
                  int'(walk_estimate - now_cycle) + 40);

    // a target written during the walk applies from the next epoch
    for (int cycles = 0; cycles < 12000 && !sb.walk_active; cycles++)
      @(negedge clk_core);
    if (!sb.walk_active)
      fail("first epoch walk not seen");
    reg_write_checked(ADDR_TARGET + 4*9, 200);
    reg_expect_value(ADDR_TARGET + 4*9, 200, "TARGET[9] written during the walk");
    if (sb.target_copy[9] == 200)
      fail("target copy taken after the write");
    wait_walks(1);
    budget_s0 = sb.budget_rows[9];
    wait_slots();
    wait_quiet();
    check_status();

    // the same reuse pattern at s = 2
    reg_write_checked(ADDR_SAMPLE, 2);
    reg_write_checked(ADDR_TARGET + 4*9, sb.target_copy[9]);
    reuse_traffic(hot, short_list, 6000, 0, 0);
    wait_slots();
    wait_walks(2);
    budget_s2 = sb.budget_rows[9];
    note($sformatf("region 9 budget %0d rows at s = 0 and %0d rows at s = 2", budget_s0,
                   budget_s2));
    if (budget_s2 * 2 < budget_s0 || budget_s0 * 2 < budget_s2)
      fail("budgets at s = 0 and s = 2 differ by more than a factor of two");
    wait_quiet();
    reg_write_checked(ADDR_CTRL, 0);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Epoch walk: excess and demotion
  // --------------------------------------------------------------------------

  bit protected_row[2][TRACKER_ROWS];

  function automatic bit [33:0] free_page(int bank, int sampled, int shift);
    bit [33:0] page;
    bit [11:0] tracker;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      page    = make_page(bank, -1, bank, sampled, shift);
      tracker = tracker_hash(page);
      if (!protected_row[tracker[0]][tracker[11:1]])
        return page;
    end
    return page;
  endfunction

  function automatic int queue_zero_head(int bank);
    return (newest_tail(bank) + 1) % TRACKER_ROWS;
  endfunction

  // two new pages in every other region, all shadow misses, so that each
  // region has a total and a budget of 32 buckets
  task automatic fill_regions(bit region_zero);
    for (int region = 0; region < REGIONS; region++)
      if (!(region inside {3, 4, 5}) && (region_zero || region != 0))
        repeat (2) begin
          push_single(previous_tracker, free_page(previous_tracker, 1, 0), 6'(region), 1'b0,
                      1'b1);
          push_idle(1);
          previous_tracker = !previous_tracker;
        end
    wait_slots();
  endtask

  task automatic test_epoch_demote();
    bit [33:0] above[$];
    bit [33:0] cold[$];
    bit [33:0] replace[$];
    bit [33:0] hot_page;
    int        hot_row;
    longint    walk_estimate;
    int        demoted_before;

    reg_write_checked(ADDR_SAMPLE, 0);
    reg_write_checked(ADDR_RATIO, 7);
    reg_write_checked(ADDR_EPOCH, 8192);
    for (int region = 0; region < REGIONS; region++)
      reg_write_checked(ADDR_TARGET + 4*region, 255);
    reg_write_checked(ADDR_TARGET + 4*3, 6);
    reg_write_checked(ADDR_TARGET + 4*4, 3);
    reg_write_checked(ADDR_TARGET + 4*0, 128);
    foreach (protected_row[bank, row])
      protected_row[bank][row] = 1'b0;
    reg_write_checked(ADDR_CTRL, 3);
    walk_estimate = next_walk_estimate;
    fill_regions(1'b1);

    // region 4 pages reach level 1 and the walker moves them off queue 0
    for (int index = 0; index < 60; index++) begin
      bit [33:0] page;
      bit [11:0] tracker;
      page    = free_page(index % 2, 1, 0);
      tracker = tracker_hash(page);
      protected_row[tracker[0]][tracker[11:1]] = 1'b1;
      above.push_back(page);
    end
    for (int pass = 0; pass < 2; pass++)
      foreach (above[index]) begin
        push_single(index % 2, above[index], 6'd4, 1'b0, 1'b1);
        push_idle(1);
      end
    wait_slots();
    while (now_cycle < walk_estimate - 2600)
      @(negedge clk_core);

    // region 3: a hot page on queue 0 with colder pages behind it
    hot_row = (queue_zero_head(0) + 900) % TRACKER_ROWS;
    for (int index = 0; index <= 40; index++) begin
      bit [33:0] page;
      int        row;
      row = (hot_row + 2*index) % TRACKER_ROWS;
      if (protected_row[0][row])
        row = (row + 1) % TRACKER_ROWS;
      page = make_page(0, row, -1, 1, 0);
      protected_row[0][row] = 1'b1;
      if (index == 0)
        hot_page = page;
      else
        cold.push_back(page);
    end
    repeat (4) begin
      push_single(0, hot_page, 6'd3, 1'b1, 1'b1);
      push_idle(3);
    end
    foreach (cold[index]) begin
      push_single(1, cold[index], 6'd3, 1'b0, 1'b1);
      push_idle(1);
    end
    wait_slots();

    // region 5: a burst of misses that runs up to the epoch end
    while (now_cycle < walk_estimate - 1040)
      @(negedge clk_core);
    for (int index = 0; index < 990; index++)
      push_single(index % 2, free_page(index % 2, 1, 0), 6'd5, index[3], 1'b1);
    wait_walks(1);
    note($sformatf("walk 1 excess: region 3 %0d, region 4 %0d, region 5 %0d",
                   sb.excess_epoch[3], sb.excess_epoch[4], sb.excess_epoch[5]));
    if (sb.excess_epoch[3] == 0 || sb.excess_epoch[4] == 0 || sb.excess_epoch[5] == 0)
      fail("a test region was not over budget");
    for (int cycles = 0; cycles < 12000 && sb.excess_owed() > 0; cycles++)
      @(negedge clk_core);
    foreach (sb.demoted_pages[index])
      if (sb.demoted_pages[index] == longint'(hot_page))
        fail("hot page on queue 0 demoted ahead of colder pages of its region");
    for (int region = 3; region <= 5; region++)
      if (sb.demotions_epoch[region] != sb.excess_epoch[region])
        fail($sformatf("region %0d: %0d demotions for an excess of %0d", region,
                       sb.demotions_epoch[region], sb.excess_epoch[region]));
    wait_quiet();
    check_status();

    // region 0 over budget while the migration engine stalls
    fill_regions(1'b0);
    for (int index = 0; index < 30; index++)
      replace.push_back(free_page(index % 2, 1, 0));
    for (int pass = 0; pass < 2; pass++)
      foreach (replace[index]) begin
        push_single(index % 2, replace[index], 6'd0, 1'b0, 1'b1);
        push_idle(1);
      end
    wait_slots();
    mig_mode = 1;
    wait_walks(2);
    note($sformatf("walk 2 excess of region 0: %0d, %0d commands waiting", sb.excess_epoch[0],
                   sb.command_fifo.size()));
    if (sb.excess_epoch[0] == 0)
      fail("region 0 not over budget in the second epoch");
    reg_write_checked(ADDR_TARGET + 4*0, 255);
    fill_regions(1'b1);

    // the third walk replaces what region 0 still owes with zero
    for (int cycles = 0; cycles < 20000 && !(sb.walk_active && sb.excess_cycle[0] > sb.walk_start_seen); cycles++)
      @(negedge clk_core);
    demoted_before = sb.demotions_region_total(0);
    wait_core(40);
    mig_mode = 0;
    wait_walks(3);
    wait_core(3000);
    if (sb.demotions_region_total(0) != demoted_before)
      fail($sformatf("region 0 demoted %0d pages after its excess was replaced with zero",
                     sb.demotions_region_total(0) - demoted_before));

    // every region over its budget of four rows, and all of it demoted
    for (int region = 0; region < REGIONS; region++)
      reg_write_checked(ADDR_TARGET + 4*region, 0);
    for (int index = 0; index < 8 * REGIONS; index++) begin
      push_single(previous_tracker, free_page(previous_tracker, 1, 0), 6'(index % REGIONS),
                  1'b0, 1'b1);
      push_idle(1);
      previous_tracker = !previous_tracker;
    end
    wait_slots();
    wait_walks(4);
    for (int cycles = 0; cycles < 12000 && sb.excess_owed() > 0; cycles++)
      @(negedge clk_core);
    wait_quiet();
    begin
      int short_regions;
      short_regions = 0;
      for (int region = 0; region < REGIONS; region++) begin
        if (sb.excess_epoch[region] < 2)
          short_regions++;
        if (sb.demotions_epoch[region] != sb.excess_epoch[region])
          fail($sformatf("walk 4, region %0d: %0d demotions for an excess of %0d", region,
                         sb.demotions_epoch[region], sb.excess_epoch[region]));
      end
      note($sformatf("walk 4: %0d regions with an excess below two", short_regions));
      if (short_regions > 0)
        fail("walk 4 left regions without an excess of two or more");
    end

    // Region 61 alone over budget while the migration engine stalls. Pops
    // that find no room take nothing from its excess, so it is still owed
    // once the scan has passed every row.
    for (int index = 0; index < 16; index++) begin
      push_single(previous_tracker, free_page(previous_tracker, 1, 0), 6'd61, 1'b0, 1'b1);
      push_idle(1);
      previous_tracker = !previous_tracker;
    end
    wait_slots();
    mig_mode = 1;
    wait_walks(5);
    wait_core(6000);
    note($sformatf("walk 5: region 61 excess %0d, %0d still owed after the scan",
                   sb.excess_epoch[61], sb.excess[61]));
    if (sb.excess[61] == 0 || sb.excess_owed() != sb.excess[61])
      fail("walk 5 did not leave region 61 alone with excess owed");
    reg_expect_value(ADDR_STATUS, 32'h5, "STATUS with demotions owed to a stalled migration engine");

    // the sixth walk finds no samples and replaces that excess with zero
    mig_mode = 0;
    wait_walks(6, 20000);

    // Region 62 at a sampling shift of 3. A hit at position 0 falls in
    // bucket 7, so a target share of a quarter gives a budget of 32 rows,
    // which its 48 new tracked pages exceed.
    reg_write_checked(ADDR_SAMPLE, 3);
    reg_write_checked(ADDR_TARGET + 4*62, 64);
    for (int index = 0; index < 48; index++) begin
      bit [33:0] page;
      page = free_page(previous_tracker, 1, 3);
      push_single(previous_tracker, page, 6'd62, 1'b0, 1'b1);
      push_idle(1);
      push_single(previous_tracker, page, 6'd62, 1'b0, 1'b1);
      push_idle(1);
      previous_tracker = !previous_tracker;
    end
    wait_slots();
    wait_walks(7, 20000);
    for (int cycles = 0; cycles < 12000 && sb.excess_owed() > 0; cycles++)
      @(negedge clk_core);
    wait_quiet();
    note($sformatf("walk 7: region 62 at s = 3, excess %0d, %0d demotions",
                   sb.excess_epoch[62], sb.demotions_epoch[62]));
    if (sb.excess_epoch[62] < 16)
      fail($sformatf("walk 7: region 62 at s = 3 has an excess of %0d, not 16 or more",
                     sb.excess_epoch[62]));
    if (sb.demotions_epoch[62] != sb.excess_epoch[62])
      fail($sformatf("walk 7, region 62: %0d demotions for an excess of %0d",
                     sb.demotions_epoch[62], sb.excess_epoch[62]));
    reg_write_checked(ADDR_CTRL, 0);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Resets in each cycle of a transfer, in the epoch walk and at random
  // --------------------------------------------------------------------------

  bit        activity_stop;
  bit        activity_withdrawn;
  bit        activity_write;
  bit [15:0] activity_address;
  bit [31:0] activity_value;
  realtime   read_latency;
  realtime   write_latency;
  int        transfer_outcomes[string];
  realtime   latest_ack_in_reset;

  function automatic real edge_distance(realtime at, real first_edge, real half_period);
    real cycles;
    cycles = (at - first_edge) / half_period;
    return half_period * ((cycles - $floor(cycles) < 0.5) ? cycles - $floor(cycles) :
                                                            1.0 - (cycles - $floor(cycles)));
  endfunction

  // A reset edge that meets a clock edge in the same time step is resolved
  // in a different order by each simulator, so both reset edges are kept
  // 20 ps away from every clock edge.
  function automatic bit near_clock_edge(realtime at);
    return edge_distance(at, 0.0, core_period / 2.0) < 0.02 ||
           edge_distance(at, reg_start, reg_period / 2.0) < 0.02;
  endfunction

  // one or both resets for exactly the minimum length, from now
  task automatic pulse_resets(bit core, bit register);
    while (near_clock_edge($realtime) || near_clock_edge($realtime + RESET_NS))
      #(0.05);
    if (core) begin
      rst_core_n = 1'b0;
      slots.delete();
    end
    if (register)
      rst_reg_n = 1'b0;
    repeat (40) begin
      #(RESET_NS / 40.0);
      if (register && (reg_ack !== 1'b0 || reg_rdata !== '0))
        fail($sformatf("reg_ack %b reg_rdata %h during register reset", reg_ack, reg_rdata));
    end
    if (core)
      rst_core_n = 1'b1;
    if (register)
      rst_reg_n = 1'b1;
  endtask

  task automatic pulse_staggered(realtime core_delay, realtime reg_delay);
    fork
      begin
        #(core_delay);
        pulse_resets(1'b1, 1'b0);
      end
      begin
        #(reg_delay);
        pulse_resets(1'b0, 1'b1);
      end
    join
  endtask

  // bounded accesses that wait for the first credits after a core reset
  function automatic void push_first_credit_traffic();
    clear_pools();
    conflict_free_singles(4, 0, 0, 63, 50);
  endfunction

  function automatic bit [31:0] reset_value(bit [15:0] address);
    case (address)
      ADDR_TICK:  return 32'h100A;
      ADDR_EPOCH: return 32'h10_0000;
      ADDR_RATIO: return 2;
      default:    return 0;
    endcase
  endfunction

  task automatic measure_latency();
    bit [31:0] data;
    bit        completed;
    repeat (4) @(negedge clk_reg);
    reg_transfer(1'b1, ADDR_TARGET + 4*40, 1, data, completed);
    write_latency = last_ack_time - last_request_time;
    repeat (4) @(negedge clk_reg);
    reg_transfer(1'b0, ADDR_TARGET + 4*40, 0, data, completed);
    read_latency = last_ack_time - last_request_time;
    note($sformatf("quiet register transfer: write %0.1f ns, read %0.1f ns", write_latency,
                   read_latency));
  endtask

  // One reset of one domain at a given number of core cycles after a
  // register request is raised. A write goes to a target share and a read
  // reads RATIO, which holds 5 until a core reset.
  task automatic reset_in_transfer(bit core, bit write, int offset);
    bit [15:0] address;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] data;
    bit [31:0] expected;
    bit        completed;
    realtime   fall_time;
    realtime   rise_time;
    string     where;

    where   = $sformatf("%s reset %0d core cycles into a %s", core ? "core" : "register", offset,
                        write ? "write" : "read");
    address = write ? 16'(ADDR_TARGET + 4*((offset * 5 + core) % REGIONS)) : ADDR_RATIO;
    value   = write ? 32'(8'(reg_expect[address] + 17 + offset)) : 0;
    reg_write_checked(ADDR_RATIO, 5);
    old_value = reg_expect[address];

    // traffic in flight and an idle crossing
    clear_pools();
    conflict_free_singles(300, 30, 0, 63, 50);
    repeat (4) @(negedge clk_reg);

    fork
      reg_transfer(write, address, value, data, completed);
      begin
        @(posedge reg_req);
        #((offset + 0.4) * core_period);
        fall_time = $realtime;
        pulse_resets(core, !core);
        rise_time = $realtime;
        if (core)
          push_first_credit_traffic();
      end
    join

    transfer_outcomes[{core ? "core " : "register ", write ? "write " : "read ",
                       !completed ? ((fall_time > last_accept_edge) ? "withdrawn after acceptance" :
                                                                      "withdrawn before acceptance") :
                       (last_ack_time < fall_time) ? "acknowledged before the reset" :
                       last_ack_core_ready ? "acknowledged after the sweep" :
                                             "acknowledged in the reset"}]++;
    if (completed && last_ack_time > fall_time && !last_ack_core_ready &&
        last_ack_time - fall_time > latest_ack_in_reset)
      latest_ack_in_reset = last_ack_time - fall_time;
    if (core) begin
      if (!completed)
        fail($sformatf("%s: transfer lost", where));
      else if (!write) begin
        expected = (last_ack_time > fall_time && last_ack_core_ready) ? reset_value(address) : old_value;
        if (data !== expected)
          fail($sformatf("%s: read %h, expected %h", where, data, expected));
      end
      wait_ready();
      reg_expect_value(address, reg_expect[address], where);
    end else begin
      if (completed && !write && data !== old_value)
        fail($sformatf("%s: read %h, expected %h", where, data, old_value));

      // a withdrawn write still takes effect once it was accepted
      if (write && !completed && fall_time > last_accept_edge)
        apply_register(address, value);

      // the first request after the release, accepted within eight cycles
      reg_expect_value(address, reg_expect[address], $sformatf("%s, first read after it", where));
      if (last_ack_time - rise_time > 9 * reg_period + read_latency)
        fail($sformatf("%s: first request after the release acknowledged after %0.1f ns", where,
                       last_ack_time - rise_time));
    end
    wait_quiet();
  endtask

  task automatic test_reset_cycles();
    int span;
    reg_write_checked(ADDR_SAMPLE, 1);
    measure_latency();
    span = int'(write_latency / core_period) + 3;
    if (read_latency > write_latency)
      span = int'(read_latency / core_period) + 3;
    for (int core = 1; core >= 0; core--) begin
      for (int write = 1; write >= 0; write--)
        for (int offset = 0; offset < span; offset++)
          reset_in_transfer(core, write, offset);
      check_configuration(core ? "after core resets in transfers" :
                                 "after register resets in transfers");
      foreach (transfer_outcomes[outcome])
        note($sformatf("%s: %0d", outcome, transfer_outcomes[outcome]));
      if (core)
        note($sformatf("latest acknowledge after a core reset fell: %0.1f ns", latest_ack_in_reset));
      transfer_outcomes.delete();
      clear_pools();
      reg_write_checked(ADDR_SAMPLE, 1);
      conflict_free_singles(800, 30, 0, 63, 50);
      wait_slots();
      wait_quiet();
      check_counters();
    end
  endtask

  // every region over a budget of four rows, so that the first walk owes
  // demotions in all of them
  task automatic overfill_regions();
    reg_write_checked(ADDR_SAMPLE, 0);
    reg_write_checked(ADDR_RATIO, 7);
    reg_write_checked(ADDR_EPOCH, 8192);
    reg_write_checked(ADDR_CTRL, 3);
    foreach (protected_row[bank, row])
      protected_row[bank][row] = 1'b0;
    for (int index = 0; index < 8 * REGIONS; index++) begin
      push_single(previous_tracker, free_page(previous_tracker, 1, 0), 6'(index % REGIONS),
                  1'b0, 1'b1);
      push_idle(1);
      previous_tracker = !previous_tracker;
    end
    wait_slots();
  endtask

  task automatic check_after_core_reset(string where);
    reg_expect_value(ADDR_STATUS, 1, $sformatf("STATUS %s", where));
    reg_expect_value(ADDR_EPOCHS, 0, $sformatf("EPOCHS %s", where));
    reg_expect_value(ADDR_DEMOTIONS, 0, $sformatf("DEMOTIONS %s", where));
    check_configuration(where);
    check_regions();
  endtask

  task automatic reset_with_command_waiting();
    mig_mode = 1;
    overfill_regions();
    wait_walks(1);
    for (int cycles = 0; cycles < 4000 && !(mig_valid === 1'b1 && sb.command_fifo.size() > 1);
         cycles++)
      @(negedge clk_core);
    wait_core(20);
    if (mig_valid !== 1'b1 || mig_ready !== 1'b0)
      fail("no demotion command waiting for the core reset");
    note($sformatf("core reset with %0d demotion commands waiting", sb.command_fifo.size()));
    #(core_period * 0.37);
    pulse_resets(1'b1, 1'b0);
    push_first_credit_traffic();
    wait_ready();
    mig_mode = 0;
    wait_core(400);
    if (sb.commands_sent != 0)
      fail("migration command offered after the core reset");
    check_after_core_reset("after a core reset with a command waiting");
  endtask

  task automatic reset_in_epoch_walk();
    overfill_regions();
    for (int cycles = 0; cycles < 12000 && !sb.walk_active; cycles++)
      @(negedge clk_core);
    if (!sb.walk_active)
      fail("epoch walk not seen before the core reset");
    wait_core(300);
    if (!sb.walk_active)
      fail("epoch walk ended before the core reset");
    note($sformatf("core reset %0d cycles into the epoch walk", now_cycle - sb.walk_start_seen));
    #(core_period * 0.61);
    pulse_resets(1'b1, 1'b0);
    push_first_credit_traffic();
    wait_ready();
    check_after_core_reset("after a core reset in the epoch walk");

    // a whole epoch after it, with a register reset in its walk
    overfill_regions();
    for (int cycles = 0; cycles < 12000 && !sb.walk_active; cycles++)
      @(negedge clk_core);
    wait_core(50);
    pulse_resets(1'b0, 1'b1);
    reg_expect_value(ADDR_CTRL, 3, "CTRL read first after a register reset in the walk");
    wait_walks(1);
    for (int cycles = 0; cycles < 12000 && sb.excess_owed() > 0; cycles++)
      @(negedge clk_core);
    wait_quiet();
    for (int region = 0; region < REGIONS; region++)
      if (sb.demotions_epoch[region] != sb.excess_epoch[region])
        fail($sformatf("walk after a core reset, region %0d: %0d demotions for an excess of %0d",
                       region, sb.demotions_epoch[region], sb.excess_epoch[region]));
    reg_write_checked(ADDR_CTRL, 0);
    check_counters();
  endtask

  // An access presented in the last sweep cycle is captured on the edge of
  // the last sweep write, where the core also turns ready. Any such access
  // that is taken leaves the bench out of step until the next core reset, so
  // this case runs last and ends with one.
  task automatic probe_last_sweep_cycle(bit both);
    string where;
    where = both ? "both resets" : "a core reset";
    #(core_period * 0.23);
    probe_sweep_end = 1'b1;
    pulse_resets(1'b1, both);
    wait_ready();
    probe_sweep_end = 1'b0;
    wait_core(40);
    reg_expect_value(ADDR_ACCESSES, 0, $sformatf("ACCESSES after an access in the last sweep cycle of %s",
                                                 where));
    pulse_resets(1'b1, 1'b0);
    wait_ready();
  endtask

  // Register traffic beside the lanes until the reset: target and region
  // writes and checked reads. A transfer that a core reset overtakes is not
  // checked here, because its outcome depends on the crossing.
  task automatic register_activity();
    activity_withdrawn = 1'b0;
    while (!activity_stop) begin
      bit [31:0] data;
      bit        completed;
      int        choice;
      choice           = $urandom_range(9);
      activity_write   = choice < 4;
      activity_address = ADDR_ID;
      activity_value   = 0;
      case (choice)
        0, 1, 2: begin
          activity_address = 16'(ADDR_TARGET + 4*$urandom_range(REGIONS - 1));
          activity_value   = $urandom();
        end
        3:       begin
          activity_address = ADDR_REGION;
          activity_value   = $urandom();
        end
        4, 5, 6: activity_address = (choice == 4) ? ADDR_RATIO :
                                    (choice == 5) ? ADDR_SAMPLE :
                                    16'(ADDR_TARGET + 4*$urandom_range(REGIONS - 1));
        7:       activity_address = 16'(ADDR_EPOCHS + 4*$urandom_range(9));
        default: activity_address = ADDR_ID;
      endcase

      // a share written just before a walk may or may not be in its copy
      if (activity_write && activity_address >= ADDR_TARGET && !sb.walk_active &&
          walk_guard(now_cycle))
        activity_address = ADDR_REGION;
      reg_transfer(activity_write, activity_address, activity_value, data, completed);
      if (!completed) begin
        activity_withdrawn = 1'b1;
        break;
      end
      if (!activity_write && core_down_time < last_request_time) begin
        if (activity_address == ADDR_ID && data !== ID_VALUE)
          fail($sformatf("ID read %h in register traffic", data));
        else if (reg_expect.exists(activity_address) && data !== reg_expect[activity_address])
          fail($sformatf("register %h read %h in register traffic, expected %h",
                         activity_address, data, reg_expect[activity_address]));
      end
      repeat ($urandom_range(6)) @(negedge clk_reg);
    end
  endtask

  task automatic random_reset_round(int round);
    int        kind;
    int        span;
    int        ctrl;
    bit        core;
    bit        register;
    bit [31:0] data;
    string     names[4] = '{"core", "register", "both", "staggered"};

    // start state
    ctrl = ($urandom_range(2) == 0) ? 0 : 3;
    reg_write_checked(ADDR_SAMPLE, $urandom_range(3));
    reg_write_checked(ADDR_RATIO, $urandom_range(7));
    reg_write_checked(ADDR_EPOCH, 8192 + $urandom_range(4096));
    repeat (6)
      reg_write_checked(16'(ADDR_TARGET + 4*$urandom_range(REGIONS - 1)), $urandom_range(255));
    reg_write_checked(ADDR_CTRL, ctrl);
    mig_mode          = $urandom_range(2);
    mig_ready_percent = $urandom_range(90, 10);
    clear_pools();
    conflict_free_pairs($urandom_range(600), $urandom_range(80), 0, 63, 60);
    conflict_free_singles($urandom_range(9000, 500), $urandom_range(80), 0, 63, 60);

    // the reset, at a random point of the traffic and the epoch
    kind          = $urandom_range(3);
    core          = kind != 1;
    register      = kind != 0;
    span          = $urandom_range(12000, 200);
    if (ctrl != 0 && $urandom_range(1) == 0)
      span = int'(next_walk_estimate - now_cycle) - 500 + $urandom_range(6000);
    activity_stop = 1'b0;
    fork
      register_activity();
      begin
        wait_core(span);
        #($urandom_range(999) * core_period / 1000.0);
        activity_stop = 1'b1;
        note($sformatf("round %0d: %s reset, epochs %0d, walk %0d, %0d accesses and %0d commands waiting",
                       round, names[kind], sb.walks_seen, sb.walk_active, slots.size(),
                       sb.command_fifo.size()));
        if (kind == 3)
          pulse_staggered($urandom_range(40000) / 1000.0, $urandom_range(40000) / 1000.0);
        else
          pulse_resets(core, register);
        if (core)
          push_first_credit_traffic();
        if (!reg_request_open)
          reg_write_checked(16'(ADDR_TARGET + 4*$urandom_range(REGIONS - 1)), $urandom_range(255));
      end
    join

    // A write withdrawn by the register reset is undone by a core reset that
    // comes with it, and otherwise lands if the core took it in time.
    if (activity_withdrawn && activity_write) begin
      reg_read(activity_address, data);
      if (core) begin
        if (data !== reg_expect[activity_address])
          fail($sformatf("register %h reads %h after a withdrawn write and a core reset, expected %h",
                         activity_address, data, reg_expect[activity_address]));
      end else if (data !== reg_expect[activity_address] &&
                   data !== (activity_value & field_mask(activity_address)))
        fail($sformatf("register %h reads %h after a withdrawn write of %h", activity_address,
                       data, activity_value));
      else if (data !== reg_expect[activity_address])
        apply_register(activity_address, activity_value);
    end
    if (core)
      wait_ready();

    // settle without a walk, then check
    reg_write_checked(ADDR_EPOCH, 32'hFFFF_FFFF);
    mig_mode = 0;
    for (int cycles = 0; cycles < 12000 && (sb.walk_active || sb.excess_owed() > 0); cycles++)
      @(negedge clk_core);
    wait_slots();
    wait_quiet();
    check_configuration($sformatf("after random round %0d", round));
    check_counters();
    reg_write_checked(ADDR_CTRL, 0);
  endtask

  task automatic test_reset_random();
    int rounds;
    rounds = 10;
    void'($value$plusargs("rounds=%d", rounds));
    note($sformatf("random resets: seed %0d, %0d rounds", seed, rounds));
    for (int round = 0; round < rounds; round++)
      random_reset_round(round);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    real watchdog_us;
    sb = new();
    core_cycle           = 0;
    core_outputs_defined = 1'b0;
    reg_outputs_defined  = 1'b0;
    core_down_time       = 0;
    epoch_length         = 32'h10_0000;
    walk_end_seen        = -1000;
    next_walk_estimate   = 64'h7FFF_FFFF;
    last_pair_cycle      = -10;
    last_tracker_cycle   = '{-10, -10};
    last_shadow_cycle    = '{-10, -10};
    last_unbounded_cycle = -100;
    mig_mode             = 0;
    mig_ready_percent    = 50;
    reset_register_model();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    watchdog_us = (test_name inside {"reset_cycles", "reset_random"}) ? 600.0 : 200.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired in test %s", test_name));
        finish_run();
      end
    join_none
    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    if (reg_acks_seen != reg_transfers_done)
      fail($sformatf("%0d register acknowledges seen for %0d transfers", reg_acks_seen,
                     reg_transfers_done));
    $display("test %s finished with %0d errors", test_name, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s with %0d errors", test_name, error_count);
    $finish;
  endtask

endmodule
