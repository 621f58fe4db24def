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
  localparam bit [15:0] ADDR_LIMIT     = 16'h0044;
  localparam bit [15:0] ADDR_TARGET    = 16'h0100;

  localparam bit [31:0] ID_VALUE = 32'h7E50_0001;

  // Each reset is held for exactly the minimum length. The core synchronizer
  // releases on the second edge and the sweep then writes one row a cycle,
  // so the last sweep write is on this edge after the release.
  localparam real RESET_NS       = 20.0;
  localparam int  SWEEP_END_EDGE = 2 + TRACKER_ROWS;

  // a DEMOTE_LIMIT write lands in the cycle that ends at this core edge after
  // the register edge that takes it
  localparam int  LIMIT_LANDING_EDGES = 5;

  // a read returns the value of the cycle that ends at this core edge, the
  // cycle in which a DEMOTE_LIMIT write lands
  localparam int  READ_SAMPLE_EDGES = 5;

  // ==========================================================================
  // State
  // ==========================================================================

  scoreboard sb;
  string     test_name;
  int        seed;
  bit        drivers_seeded;

  // Every process that draws random values seeds itself from the run's
  // seed, because a seed set in one process reaches no other in a simulator
  // that keeps a random stream for each process.
  function automatic int stream_seed(int stream);
    return seed + 32'h9E37_79B9 * stream;
  endfunction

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

  // demotion limit
  longint limit_landing;
  int     epoch_rule_breaks;

  // migration sink
  int     mig_mode;
  int     mig_ready_percent;
  int     mig_burst_left;
  bit     mig_burst_low;
  bit     mig_previous_valid;
  bit     mig_previous_ready;
  bit [63:0] mig_previous_cmd;

  // register port
  int      port_tickets;
  int      port_turn;
  bit      monitor_hold;
  realtime reg_release_time;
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
    epoch_rule_breaks++;
  end

  always @(posedge rst_core_n)
    sweep_pending = 1'b1;

  always @(posedge rst_reg_n)
    reg_release_time = $realtime;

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
    if (!drivers_seeded) begin
      drivers_seeded = 1'b1;
      void'($urandom(stream_seed(1)));
    end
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

      // stalls of up to 400 cycles between short bursts of ready
      3:       begin
        if (mig_burst_left == 0) begin
          mig_burst_low  = !mig_burst_low;
          mig_burst_left = mig_burst_low ? $urandom_range(400, 1) : $urandom_range(100, 1);
        end
        mig_burst_left--;
        ready = !mig_burst_low;
      end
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
    bit     limit_pending;
    int     ticket;
    longint sample;
    bit     exact;
    completed = 1'b0;
    read_data = '0;

    // one transfer at a time, in the order asked
    ticket = port_tickets++;
    while (port_turn != ticket)
      @(negedge clk_reg);
    @(negedge clk_reg);
    reg_req           = 1'b1;
    reg_write         = write;
    reg_addr          = address;
    reg_wdata         = data;
    reg_request_open  = 1'b1;
    last_request_time = $realtime;
    last_accept_edge  = $realtime + reg_period / 2.0;
    last_ack_undone   = 1'b0;
    if (write && address == ADDR_CTRL)
      sb.demote_enable_known = 1'b0;
    if (write && address == ADDR_TICK)
      sb.tick_write_started();
    if (write && (address == ADDR_EPOCH || (address == ADDR_CTRL && !data[0])))
      epoch_rule_breaks++;

    // An epoch write or an enable may take effect from the request on. A
    // disable is only taken once acknowledged, so that no walk is ruled out
    // too early.
    if (write && address == ADDR_EPOCH)
      sb.judge.epoch_write(now_cycle, (data < 8192) ? 8192 : data);
    if (write && address == ADDR_CTRL && data[0])
      sb.judge.control_write(now_cycle, 1'b1);

    // The landing cycle of a limit write, from the edge that takes it. A
    // write held until the core is ready lands at an unknown cycle before its
    // acknowledge, where no grant can be made yet.
    limit_pending = 1'b0;
    if (write && address == ADDR_LIMIT && core_is_ready && rst_reg_n) begin
      limit_landing = edges_before(last_accept_edge) + LIMIT_LANDING_EDGES;
      sb.limit.schedule_write(limit_landing, data[15:0]);
    end else if (write && address == ADDR_LIMIT)
      limit_pending = 1'b1;

    // a read from an idle port returns the value of one known cycle
    sample = edges_before(last_accept_edge) + READ_SAMPLE_EDGES;
    exact  = !write && core_is_ready && rst_reg_n && $realtime - reg_release_time > 10 * reg_period;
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
        if (limit_pending && !last_ack_undone && core_is_ready)
          sb.limit.schedule_write(now_cycle, data[15:0]);
        if (write && address == ADDR_CTRL && !data[0] && !last_ack_undone)
          sb.judge.control_write(now_cycle, 1'b0);
        if (exact && core_down_time < last_request_time && core_is_ready) begin
          if (address == ADDR_STATUS)
            sb.judge.status_read(sample, read_data);
          else if (address == ADDR_EPOCHS)
            sb.judge.epochs_read(sample, read_data);
        end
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
    port_turn++;
  endtask

  function automatic void reset_register_model();
    reg_expect.delete();
    reg_expect[ADDR_CTRL]   = 0;
    reg_expect[ADDR_SAMPLE] = 0;
    reg_expect[ADDR_TICK]   = 32'h100A;
    reg_expect[ADDR_EPOCH]  = 32'h10_0000;
    reg_expect[ADDR_RATIO]  = 2;
    reg_expect[ADDR_REGION] = 0;
    reg_expect[ADDR_LIMIT]  = 0;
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
      ADDR_LIMIT:  return 32'hFFFF;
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
      ADDR_TICK:   sb.tick_written(data[3:0], data[15:8]);
      ADDR_RATIO:  sb.ratio_shift = data[2:0];
      ADDR_EPOCH:  epoch_length = (data < 8192) ? 8192 : data;
      ADDR_CTRL:   begin
        if (data[0] && !epoch_enabled)
          next_walk_estimate = now_cycle + epoch_length;
        epoch_enabled     = data[0];
        sb.skips_possible = sb.skips_possible | data[0];
        sb.demote_enabled      = data[1];
        sb.demote_enable_known = 1'b1;
        sb.demote_enable_cycle = now_cycle;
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

  // STATUS[2] is not compared while only open units of excess are owed
  task automatic check_status();
    bit [31:0] expected;
    bit [31:0] data;
    bit [31:0] compared;
    int        reached;
    reached  = sb.reached_in(now_cycle);
    expected = 32'h1 | ((sb.excess_sure() > 0 && sb.demote_enabled) ? 32'h4 : 0) |
               ((reached == 1) ? 32'h8 : 0);
    compared = ~32'h0;
    if (reached < 0)
      compared[3] = 1'b0;
    if (sb.excess_sure() == 0 && sb.excess_owed() > 0)
      compared[2] = 1'b0;
    if (sb.walk_active)
      return;
    reg_read(ADDR_STATUS, data);
    if ((data & compared) !== (expected & compared))
      fail($sformatf("STATUS (%h) read %h, expected %h%s%s", ADDR_STATUS, data, expected,
                     (compared[2] ? "" : " with bit 2 open"), (compared[3] ? "" : " with bit 3 open")));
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

  // A run may name several tests, separated by commas, because the sign-off
  // allows twelve runs. Each later test starts from a core reset of its own.
  function automatic void split_tests(string list, ref string names[$]);
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  task automatic run_tests(string list);
    string names[$];
    split_tests(list, names);
    foreach (names[index]) begin
      if (index > 0) begin
        wait_quiet();
        pulse_core_reset(1'b0);
        wait_ready();
        check_configuration($sformatf("after the core reset before test %s", names[index]));
      end
      note($sformatf("test %s begins", names[index]));
      run_test(names[index], index == 0);
    end
  endtask

  task automatic run_test(string name, bit first);
    if (first) begin
      start_run();
      check_configuration("after the first reset");
    end
    reset_probe = name inside {"resets", "reset_cycles", "reset_random"};
    case (name)
      "workload":     test_workload();
      "newpages":     test_newpages();
      "pairs":        test_pairs();
      "tails":        test_tails();
      "stress":       test_stress();
      "resets":       test_resets();
      "epoch_window": test_epoch_window();
      "epoch_demote": test_epoch_demote();
      "demote_stall": test_demote_stall();
      "demote_pause": test_demote_pause();
      "demote_walk_count": test_demote_walk_count();
      "reset_cycles": test_reset_cycles();
      "reset_random": test_reset_random();
      "limit_epoch",
      "limit_writes": begin
        limit_go = 1'b1;
        wait (limit_finished);
      end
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

  // RESIDENT read while the region's count changes, checked against the
  // lowest and highest count of the region from four cycles before the
  // request to the acknowledge
  task automatic resident_read_bounded(int region, output int value);
    int        low;
    int        high;
    bit        done;
    bit [31:0] data;
    low  = sb.tracker.resident[region];
    high = low;
    done = 1'b0;
    fork
      begin
        wait_core(4);
        reg_read(ADDR_RESIDENT, data);
        done = 1'b1;
      end
      while (!done) begin
        @(negedge clk_core);
        if (sb.tracker.resident[region] < low)
          low = sb.tracker.resident[region];
        if (sb.tracker.resident[region] > high)
          high = sb.tracker.resident[region];
      end
    join
    value = data;
    if (data < low || data > high)
      fail($sformatf("RESIDENT of region %0d read %0d while its count lay between %0d and %0d",
                     region, data, low, high));
  endtask

  // Pages of one region in the first rows of both banks, then new pages of
  // the other 63 regions in the same rows, one a cycle. Each miss moves a
  // resident page from the region to another one, so the region's pending
  // delta falls by one a cycle while the fold engine works through the
  // regions that gain, and RESIDENT reads the region throughout.
  localparam int CHURN_ROWS   = 512;
  localparam int CHURN_REGION = 0;

  task automatic resident_churn();
    int reads;
    int value;
    int lowest;
    reg_write_checked(ADDR_REGION, CHURN_REGION);
    for (int index = 0; index < 2 * CHURN_ROWS; index++)
      push_single(index % 4 / 2, make_page(index % 2, index / 2, index % 2, -1,
                                           sb.sample_shift), 6'(CHURN_REGION), 1'b0, 1'b0);
    wait_slots();
    wait_quiet();
    note($sformatf("churn: region %0d holds %0d pages", CHURN_REGION,
                   sb.tracker.resident[CHURN_REGION]));

    for (int index = 0; index < 2 * CHURN_ROWS; index++)
      push_single(index % 4 / 2, make_page(index % 2, index / 2, index % 2, -1,
                                           sb.sample_shift),
                  6'((CHURN_REGION + 1 + index % 63) % REGIONS), 1'b0, 1'b0);
    reads  = 0;
    lowest = sb.tracker.resident[CHURN_REGION];
    while (slots.size() > 0) begin
      resident_read_bounded(CHURN_REGION, value);
      reads++;
      if (value < lowest)
        lowest = value;
    end
    wait_quiet();
    resident_read_bounded(CHURN_REGION, value);
    note($sformatf("churn: %0d RESIDENT reads of region %0d during the churn, down to %0d, %0d at rest",
                   reads, CHURN_REGION, lowest, value));
  endtask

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
    resident_churn();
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

  // New sampled pages of every region group on both lanes, one every other
  // cycle, from before the next walk to its end, so that each window sees
  // samples of its own group and of other even and odd groups. Regions 9 and
  // 20 are left out to keep their totals to the reuse traffic.
  task automatic window_samples();
    int        walks;
    int        count;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    walks = sb.walks_seen;
    reg_read(ADDR_DROPS, drops_before);
    for (int cycles = 0; cycles < 20000 && now_cycle < next_walk_estimate - 300; cycles++)
      @(negedge clk_core);
    sb.window_watch = 1'b1;
    count = 0;
    for (int cycles = 0; cycles < 20000 && sb.walks_seen == walks; cycles++) begin
      if (slots.size() < 4) begin
        bit [33:0] page;
        page = make_page(count % 2, -1, count % 2, 1, sb.sample_shift);
        push_single((count / 8) % 2, page, 6'(8 * (count % 8) + 6 + (count / 16) % 2), 1'b0,
                    1'b0);
        push_idle(1);
        count++;
      end
      @(negedge clk_core);
    end
    if (sb.walks_seen == walks)
      fail("no epoch walk during the window samples");
    wait_slots();
    wait_quiet();
    sb.judge_windows();
    reg_read(ADDR_DROPS, drops_after);
    if (drops_after != drops_before)
      fail($sformatf("DROPS rose from %0d to %0d during the window samples, so skips cannot be judged",
                     drops_before, drops_after));
  endtask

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
    window_samples();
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
    for (int cycles = 0; cycles < 12000 && sb.excess_sure() > 0; cycles++)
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
    for (int cycles = 0; cycles < 12000 && sb.excess_sure() > 0; cycles++)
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

    // Region 61 alone over budget while the migration engine stalls. Eight
    // commands fill the migration queue and the scans pause, so the rest of
    // its excess stays owed until the engine takes commands again. Walks
    // stop meanwhile, so that the stall outlasts a whole scan and no walk
    // replaces the excess.
    for (int index = 0; index < 16; index++) begin
      push_single(previous_tracker, free_page(previous_tracker, 1, 0), 6'd61, 1'b0, 1'b1);
      push_idle(1);
      previous_tracker = !previous_tracker;
    end
    wait_slots();
    mig_mode = 1;
    wait_walks(5);
    reg_write_checked(ADDR_CTRL, 2);
    wait_core(6000);
    note($sformatf("walk 5: region 61 excess %0d, %0d still owed to the stalled migration engine",
                   sb.excess_epoch[61], sb.excess[61]));
    if (sb.excess[61] == 0 || sb.excess_owed() != sb.excess[61])
      fail("walk 5 did not leave region 61 alone with excess owed");
    reg_expect_value(ADDR_STATUS, 32'h5, "STATUS with demotions owed to a stalled migration engine");

    // demotion goes on without a new walk once the engine takes commands
    mig_mode = 0;
    for (int cycles = 0; cycles < 6000 && sb.excess_sure() > 0; cycles++)
      @(negedge clk_core);
    if (sb.walks_seen != 5 || sb.excess_owed() != 0)
      fail($sformatf("walk 5: region 61 still owes %0d demotions after the migration engine took commands again",
                     sb.excess[61]));
    if (sb.demotions_epoch[61] != sb.excess_epoch[61])
      fail($sformatf("walk 5, region 61: %0d demotions for an excess of %0d",
                     sb.demotions_epoch[61], sb.excess_epoch[61]));
    wait_quiet();
    check_status();

    // the sixth walk finds no samples and replaces the zero excess
    reg_write_checked(ADDR_CTRL, 3);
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
    for (int cycles = 0; cycles < 12000 && sb.excess_sure() > 0; cycles++)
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
  // Demotion after pauses and at the walk's count read
  // --------------------------------------------------------------------------

  bit row_claimed[2][TRACKER_ROWS];

  // a page on a row that holds no tracked page and no page of the batch
  function automatic bit [33:0] unclaimed_page(int bank, int sampled, int shift);
    int start;
    start = $urandom_range(TRACKER_ROWS - 1);
    for (int step = 0; step < TRACKER_ROWS; step++) begin
      int row;
      row = (start + step) % TRACKER_ROWS;
      if (row_claimed[bank][row] || sb.tracker.rows[bank][row].valid)
        continue;
      row_claimed[bank][row] = 1'b1;
      return make_page(bank, row, -1, sampled, shift);
    end
    fail($sformatf("no free row left in tracker bank %0d", bank));
    return '0;
  endfunction

  // new pages of regions 0 to regions - 1 in turn, gap cycles apart or two
  // to three cycles apart with a gap of 0
  task automatic region_pages(int count, int regions, int shift, int gap);
    foreach (row_claimed[bank, row])
      row_claimed[bank][row] = 1'b0;
    for (int index = 0; index < count; index++) begin
      push_single(index % 2, unclaimed_page(index % 2, 1, shift), 6'(index % regions), 1'b0,
                  1'b0);
      push_idle((gap > 0) ? gap - 1 : $urandom_range(2, 1));
    end
    wait_slots();
    wait_quiet();
  endtask

  // each of the first regions owes at least least demotions after the walk
  function automatic void expect_excess(string what, int regions, int least);
    for (int region = 0; region < regions; region++)
      if (sb.excess_epoch[region] < least)
        fail($sformatf("%s: region %0d has an excess of %0d, not %0d or more", what, region,
                       sb.excess_epoch[region], least));
  endfunction

  // Each region ends at its budget of four rows without a new walk, and
  // STATUS[2] clears.
  task automatic expect_budgets(string what, int regions, int limit);
    int walks;
    walks = sb.walks_seen;
    for (int cycles = 0; cycles < limit && sb.excess_sure() > 0; cycles++)
      @(negedge clk_core);
    if (sb.walks_seen != walks)
      fail($sformatf("%s: a walk ran while the excess was demoted", what));
    if (sb.excess_owed() > 0)
      fail($sformatf("%s: %0d demotions still owed %0d cycles later, last grant in cycle %0d",
                     what, sb.excess_owed(), limit, sb.limit.last_grant));
    wait_quiet();
    for (int region = 0; region < regions; region++) begin
      bit [31:0] data;
      reg_write_checked(ADDR_REGION, region);
      reg_read(ADDR_RESIDENT, data);
      if (data != 4)
        fail($sformatf("%s: RESIDENT of region %0d reads %0d, expected its budget of 4", what,
                       region, data));
      reg_expect_value(ADDR_BUDGET, 4, $sformatf("%s: BUDGET of region %0d", what, region));
    end
    reg_expect_value(ADDR_STATUS, 32'h1, $sformatf("%s: STATUS", what));
  endtask

  // Sixteen regions over a budget of four rows while the migration engine
  // stalls from before the walk: held low, then in stalls of up to 400
  // cycles, then low in 30% of cycles. A scan must pause while the queue is
  // full, or it passes every row and the excess stays owed.
  task automatic stall_round(string what, int mode);
    int built;
    region_pages(700, 16, 0, 0);
    built             = sb.commands_built;
    mig_mode          = mode;
    mig_ready_percent = 70;
    reg_write_checked(ADDR_EPOCH, 8192);
    reg_write_checked(ADDR_CTRL, 3);
    wait_walks(sb.walks_seen + 1);
    reg_write_checked(ADDR_CTRL, 2);
    note($sformatf("%s: excess of regions 0 to 3 after the walk: %0d %0d %0d %0d, %0d commands waiting",
                   what, sb.excess_epoch[0], sb.excess_epoch[1], sb.excess_epoch[2],
                   sb.excess_epoch[3], sb.command_fifo.size()));
    expect_excess(what, 16, 30);
    if (mode == 1) begin
      wait_core(6000);
      if (sb.commands_built - built != 8)
        fail($sformatf("%s: %0d commands built while the migration engine stalled, expected 8",
                       what, sb.commands_built - built));
      reg_expect_value(ADDR_STATUS, 32'h5, $sformatf("%s: STATUS while the engine stalls", what));
      mig_mode = 0;
    end
    expect_budgets(what, 16, 20000);
    mig_mode = 0;
  endtask

  task automatic test_demote_stall();
    reg_write_checked(ADDR_SAMPLE, 0);
    reg_write_checked(ADDR_RATIO, 7);
    stall_round("engine stalled", 1);
    stall_round("engine in stalls of up to 400 cycles", 3);
    stall_round("engine ready in 70% of cycles", 2);
    check_counters();
  endtask

  // STATUS polled until the limit is reached
  task automatic status_reached(string what, int limit = 20000);
    bit [31:0] data;
    data = 0;
    for (int reads = 0; reads < limit / 20 && !data[3]; reads++)
      reg_read(ADDR_STATUS, data);
    if (!data[3])
      fail($sformatf("%s: STATUS[3] never read 1", what));
  endtask

  task automatic wait_commands(string what, int count, int limit = 20000);
    int target;
    target = sb.commands_built + count;
    for (int cycles = 0; cycles < limit && sb.commands_built < target; cycles++)
      @(negedge clk_core);
    if (sb.commands_built < target)
      fail($sformatf("%s: %0d of %0d demotion commands built in %0d cycles", what,
                     count - (target - sb.commands_built), count, limit));
  endtask

  // Four regions with some 300 owed demotions each, whose scans pause and
  // go on three times, under the limit and then with demotion disabled.
  // Every owed demotion must be made after the last pause.
  task automatic test_demote_pause();
    reg_write_checked(ADDR_SAMPLE, 0);
    reg_write_checked(ADDR_RATIO, 7);

    // paused by the limit
    region_pages(1200, 4, 0, 2);
    reg_write_checked(ADDR_LIMIT, 20);
    reg_write_checked(ADDR_EPOCH, 8192);
    reg_write_checked(ADDR_CTRL, 3);
    wait_walks(1);
    reg_write_checked(ADDR_EPOCH, 250000);
    expect_excess("limit pauses", 4, 200);
    for (int round = 0; round < 3; round++) begin
      status_reached($sformatf("limit pause %0d", round));
      wait_core(3000);
      reg_write_checked(ADDR_LIMIT, 0);
      wait_core(200);
      reg_write_checked(ADDR_LIMIT, sb.limit.count + 20);
    end
    status_reached("last limit pause");
    wait_core(3000);
    reg_write_checked(ADDR_LIMIT, 0);
    expect_budgets("after the limit pauses", 4, 12000);
    reg_write_checked(ADDR_CTRL, 2);

    // paused with demotion disabled
    region_pages(1200, 4, 0, 2);
    reg_write_checked(ADDR_EPOCH, 8192);
    reg_write_checked(ADDR_CTRL, 3);
    wait_walks(2);
    reg_write_checked(ADDR_CTRL, 2);
    expect_excess("disable pauses", 4, 200);
    for (int round = 0; round < 3; round++) begin
      wait_commands($sformatf("before disable pause %0d", round), 20);
      reg_write_checked(ADDR_CTRL, 0);
      wait_core(3000);
      reg_write_checked(ADDR_CTRL, 2);
    end
    expect_budgets("after the disable pauses", 4, 12000);
    check_counters();
  endtask

  // Region 0 far over budget, its demotions held back until 120 cycles
  // before the second walk by region 5 accesses that take every pair of
  // both tracker banks, so that they run at about one grant a cycle while
  // the walk reads its count. A grant counted in the new excess must not
  // also be owed again, or region 0 ends below its budget.
  localparam int HOLD_PAGES = 32;

  task automatic walk_count_round(int round);
    bit [33:0] hold[2][HOLD_PAGES];
    bit [33:0] own[$];
    int        count;
    longint    stop;
    bit [31:0] resident;
    bit [31:0] budget;
    string     what;
    what = $sformatf("round %0d", round);

    if (round > 0) begin
      pulse_core_reset(1'b0);
      wait_ready();
    end
    reg_write_checked(ADDR_SAMPLE, 1);
    reg_write_checked(ADDR_RATIO, 7);
    reg_write_checked(ADDR_EPOCH, 8192);
    region_pages(3500, 1, 1, 0);
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < HOLD_PAGES; index++)
        hold[bank][index] = unclaimed_page(bank, 0, 1);
    for (int bank = 0; bank < 2; bank++)
      for (int row = 0; row < TRACKER_ROWS && own.size() < 8; row += 97)
        if (sb.tracker.rows[bank][row].valid)
          own.push_back(sb.tracker.rows[bank][row].page);
    reg_write_checked(ADDR_CTRL, 3);

    // the hold starts before the first walk and ends before the second
    while (now_cycle < next_walk_estimate - 400)
      @(negedge clk_core);
    count = 0;
    stop  = -1;
    while (stop < 0 || now_cycle < stop) begin
      if (stop < 0 && sb.walks_seen == 1) begin
        expect_excess(what, 1, 1000);
        stop = next_walk_estimate - 120;
      end
      if (slots.size() < 4) begin
        push_single(count % 2, hold[count % 2][(count / 2) % HOLD_PAGES], 6'd5, 1'b0, 1'b0);
        if (count % 1024 == 512 && own.size() > 0)
          push_single(count % 2, own.pop_front(), 6'd0, 1'b0, 1'b0);
        count++;
      end
      @(negedge clk_core);
    end
    wait_slots();
    wait_walks(2);
    reg_write_checked(ADDR_CTRL, 2);
    note($sformatf("%s: %0d region 5 accesses, region 0 excess %0d at walk 2 with budget %0d",
                   what, count, sb.excess_epoch[0], sb.budget_rows[0]));
    for (int cycles = 0; cycles < 20000 && sb.excess_sure() > 0; cycles++)
      @(negedge clk_core);
    wait_quiet();
    wait_core(200);
    reg_write_checked(ADDR_REGION, 0);
    reg_read(ADDR_RESIDENT, resident);
    reg_read(ADDR_BUDGET, budget);
    if (budget != 4)
      fail($sformatf("%s: BUDGET of region 0 reads %0d, expected 4", what, budget));
    if (resident != budget)
      fail($sformatf("%s: RESIDENT of region 0 reads %0d after its demotions, expected its budget of %0d",
                     what, resident, budget));
    note($sformatf("%s: region 0 ends with RESIDENT %0d and BUDGET %0d", what, resident, budget));
  endtask

  task automatic test_demote_walk_count();
    int rounds;
    rounds = 3;
    void'($value$plusargs("rounds=%d", rounds));
    for (int round = 0; round < rounds; round++)
      walk_count_round(round);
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

    // the reset is timed from this request, so the port is kept for it
    monitor_hold = 1'b1;
    wait (port_turn == port_tickets);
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
    monitor_hold = 1'b0;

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
    for (int cycles = 0; cycles < 12000 && sb.excess_sure() > 0; cycles++)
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
        7:       activity_address = 16'(ADDR_EPOCHS + 4*$urandom_range(10));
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
    bit [31:0] limit_value;
    string     names[4] = '{"core", "register", "both", "staggered"};

    // start state
    ctrl = ($urandom_range(2) == 0) ? 0 : 3;
    reg_write_checked(ADDR_SAMPLE, $urandom_range(3));
    reg_write_checked(ADDR_RATIO, $urandom_range(7));
    reg_write_checked(ADDR_EPOCH, 8192 + $urandom_range(4096));
    case ($urandom_range(3))
      0:       limit_value = 0;
      1:       limit_value = $urandom_range(40, 1);
      2:       limit_value = $urandom_range(16'hFFFF, 16'h8000);
      default: limit_value = $urandom();
    endcase
    reg_write_checked(ADDR_LIMIT, limit_value);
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

        // a limit written while the core is not ready lands with the sweep done
        if (!reg_request_open && core && $urandom_range(1))
          reg_write_checked(ADDR_LIMIT, $urandom_range(60));
        else if (!reg_request_open)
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

    // settle without a walk or a limit, then check
    reg_write_checked(ADDR_EPOCH, 32'hFFFF_FFFF);
    reg_write_checked(ADDR_LIMIT, 0);
    mig_mode = 0;
    for (int cycles = 0; cycles < 12000 && (sb.walk_active || sb.excess_sure() > 0); cycles++)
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

  // --------------------------------------------------------------------------
  // Demotion limit
  // --------------------------------------------------------------------------

  // The limit tests run in a process of their own and reach the register
  // port through one server process, which keeps each process small.
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests[$];
  bit [31:0]    reg_reply;
  realtime      reg_reply_edge;
  int           reg_asked;
  int           reg_served;
  int           reg_taken;
  bit           limit_go;
  bit           limit_finished;

  // The two runs demote pages of different regions, because the excess
  // logic of each region is its own.
  int           limit_region;

  initial begin
    wait (limit_go);
    void'($urandom(stream_seed(2)));
    fork
      reg_service();
    join_none
    limit_region = (test_name == "limit_epoch") ? 10 : 56;
    if (test_name == "limit_epoch")
      test_limit_epoch();
    else begin
      test_limit_writes();
      limit_queues();
    end
    limit_reg_write(ADDR_CTRL, 0);
    check_counters();
    limit_finished = 1'b1;
  end

  task automatic reg_service();
    forever begin
      reg_request_t request;
      bit [31:0]    data;
      bit           completed;
      wait (reg_asked > reg_taken);
      request = reg_requests.pop_front();
      reg_taken++;
      reg_transfer(request.write, request.address, request.data, data, completed);
      reg_reply      = data;
      reg_reply_edge = last_accept_edge;
      reg_served++;
    end
  endtask

  task automatic reg_call(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] reply);
    int ticket;
    reg_requests.push_back('{write, address, data});
    reg_asked++;
    ticket = reg_asked;
    wait (reg_served >= ticket);
    reply = reg_reply;
  endtask

  task automatic limit_reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_call(1'b1, address, data, unused);
  endtask

  task automatic limit_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_call(1'b0, address, 0, data);
    if (data !== expected)
      fail($sformatf("%s (%h) read %h, expected %h", what, address, data, expected));
  endtask

  localparam int HOT_REGION   = 40;

  // the last walk regions carry no samples, so their part of the walk has a
  // fixed length from this region's budget write to the clearing cycle
  localparam int AIM_REGION   = 48;

  int     limit_epoch_base;
  longint aim_span;

  // core edges before a time, with clk_core rising at (n - 0.5) periods
  function automatic longint edges_before(realtime at);
    return longint'($floor((at + core_period / 2.0) / core_period));
  endfunction

  // A DEMOTE_LIMIT write from an idle port. With an aim, the request waits
  // for the first register edge whose write lands in that cycle or later.
  task automatic limit_write(bit [31:0] value, longint aim = -1, bit read_back = 1'b1);
    repeat (2) @(negedge clk_reg);

    // the monitor keeps off the port for the last 40 cycles before the aim
    if (aim >= 0)
      while (edges_before($realtime + 1.5 * reg_period) + LIMIT_LANDING_EDGES < aim) begin
        monitor_hold = edges_before($realtime + 1.5 * reg_period) + LIMIT_LANDING_EDGES + 40 >= aim;
        @(negedge clk_reg);
      end
    limit_reg_write(ADDR_LIMIT, value);
    monitor_hold = 1'b0;
    if (read_back)
      limit_read_back(value);
  endtask

  // ------------------------------------------------------------------------
  // Reads at a known sample cycle
  // ------------------------------------------------------------------------

  // A read from an idle port returns the value of one core cycle, counted
  // from the register edge that takes it. With an aim, the request waits
  // for the first register edge that samples that cycle or a later one.
  task automatic limit_read(bit [15:0] address, output bit [31:0] data, output longint sample,
                            input longint aim = -1, input bit settle = 1'b1);
    if (settle)
      repeat (2) @(negedge clk_reg);
    if (aim >= 0)
      while (edges_before($realtime + 1.5 * reg_period) + READ_SAMPLE_EDGES < aim)
        @(negedge clk_reg);
    reg_call(1'b0, address, 0, data);
    sample = edges_before(reg_reply_edge) + READ_SAMPLE_EDGES;
    check_sample(address, data, sample);
  endtask

  // first cycle that a read asked at the next register edge can sample
  function automatic longint next_sample();
    return edges_before($realtime + 1.5 * reg_period) + READ_SAMPLE_EDGES;
  endfunction

  int sampled_reads;
  int status_changes_read;

  // STATUS[3] and EPOCHS are judged over the clearing cycles that the port
  // allows, as every exact read is (reg_transfer).
  function automatic void check_sample(bit [15:0] address, bit [31:0] data, longint sample);
    int reached;
    case (address)
      ADDR_STATUS: begin
        reached = sb.reached_in(sample);
        if (reached < 0)
          return;
        sampled_reads++;
        if (sb.reached_in(sample + 8) >= 0 && sb.reached_in(sample + 8) != reached)
          status_changes_read++;
      end
      ADDR_EPOCHS: sampled_reads++;
      ADDR_LIMIT: begin
        sampled_reads++;
        if (data !== reg_expect[ADDR_LIMIT])
          fail($sformatf("DEMOTE_LIMIT sampled in cycle %0d reads %h, %h written", sample, data,
                         reg_expect[ADDR_LIMIT]));
      end
      default: ;
    endcase
  endfunction

  task automatic limit_read_back(bit [31:0] value);
    bit [31:0] data;
    longint    sample;
    limit_read(ADDR_LIMIT, data, sample);
    if (data !== {16'd0, value[15:0]})
      fail($sformatf("DEMOTE_LIMIT reads %h after a write of %h", data, value));
  endtask

  // STATUS reads until the limit is reached, each checked at its sample cycle
  task automatic status_until_reached(string where, int limit = 600);
    longint start;
    start = now_cycle;
    while (now_cycle - start < limit) begin
      bit [31:0] data;
      longint    sample;
      limit_read(ADDR_STATUS, data, sample);
      if (data[3])
        return;
    end
    fail($sformatf("%s: STATUS[3] still 0 after %0d cycles", where, limit));
  endtask

  task automatic wait_landing();
    while (sb.limit.writes.size() > 0)
      @(negedge clk_core);
  endtask

  function automatic bit limit_row(int row);
    return row % 24 < 16;
  endfunction

  // Region pages in runs of 16 rows out of 24, on the same rows of both
  // banks, so that both scans meet runs of demotable pages together.
  task automatic limit_setup(int rows);
    limit_reg_write(ADDR_SAMPLE, 0);
    limit_reg_write(ADDR_RATIO, 7);
    limit_reg_write(ADDR_EPOCH, 8192);
    limit_reg_write(ADDR_TICK, 32'h7F0C);
    for (int region = 0; region < REGIONS; region++)
      limit_reg_write(ADDR_TARGET + 4*region, (region == limit_region) ? 0 : 255);
    foreach (protected_row[bank, row])
      protected_row[bank][row] = 1'b0;
    for (int row = 0; row < rows; row++)
      if (limit_row(row))
        for (int bank = 0; bank < 2; bank++) begin
          push_single(bank, make_page(bank, row, bank, 1, 0), 6'(limit_region), 1'b0, 1'b1);
          protected_row[bank][row] = 1'b1;
        end
    push_idle(4);
    wait_slots();
  endtask

  // new pages of the region in rows between the runs, for samples in the epoch
  task automatic limit_refresh(int count);
    for (int index = 0; index < count; index++) begin
      push_single(previous_tracker, free_page(previous_tracker, 1, 0), 6'(limit_region), 1'b0,
                  1'b1);
      push_idle(1);
      previous_tracker = !previous_tracker;
    end
    wait_slots();
  endtask

  // new pages of the region in the rows of the runs that demotions emptied
  task automatic limit_refill();
    for (int row = 0; row < TRACKER_ROWS; row++)
      if (limit_row(row))
        for (int bank = 0; bank < 2; bank++)
          if (!sb.tracker.rows[bank][row].valid) begin
            push_single(bank, make_page(bank, row, bank, 1, 0), 6'(limit_region), 1'b0, 1'b1);
            push_idle(1);
          end
    push_idle(4);
    wait_slots();
  endtask

  task automatic wait_clearings(int count, int limit = 40000);
    for (int cycles = 0; cycles < limit && sb.limit.epochs.size() < count; cycles++)
      @(negedge clk_core);
    if (sb.limit.epochs.size() < count)
      fail($sformatf("clearing cycle %0d never reached", count));
  endtask

  task automatic wait_grants(int count, int limit = 4000);
    int target;
    target = sb.limit.grants + count;
    for (int cycles = 0; cycles < limit && sb.limit.grants < target; cycles++)
      @(negedge clk_core);
  endtask

  task automatic wait_reached(int limit = 4000);
    for (int cycles = 0; cycles < limit && !sb.limit.reached(); cycles++)
      @(negedge clk_core);
  endtask

  // grants in the epoch that ended with clearing `index` since the start
  function automatic int epoch_grants(int index);
    if (limit_epoch_base + index >= sb.limit.epochs.size())
      return -1;
    return sb.limit.epochs[limit_epoch_base + index].grants;
  endfunction

  function automatic void expect_epoch(int index, int grants, string what);
    int seen;
    seen = epoch_grants(index);
    if (seen >= 0 && sb.judge.epoch_may_hold(limit_epoch_base + index, grants))
      seen = grants;
    if (seen != grants)
      fail($sformatf("%s: epoch %0d made %0d demotions, expected %0d", what, index, seen, grants));
  endfunction

  // Longest cyclic run of rows in one bank that hold no page of the region,
  // which bounds the wait of a running scan for its next grant.
  function automatic int resume_bound();
    int longest;
    longest = 0;
    for (int bank = 0; bank < 2; bank++) begin
      int run;
      run = 0;
      for (int step = 0; step < 2 * TRACKER_ROWS; step++) begin
        tracker_row_t entry;
        entry = sb.tracker.rows[bank][step % TRACKER_ROWS];
        if (entry.valid && entry.region == limit_region)
          run = 0;
        else
          run++;
        if (run > longest)
          longest = run;
      end
    end
    return 2 * longest + 32;
  endfunction

  // A write that takes the limit off restarts the paused scans at queue 0,
  // so the next grant comes within one gap of the region's pages.
  task automatic limit_resume(int value, string what);
    int     bound;
    int     first;
    longint landed;
    bound  = resume_bound();
    first  = sb.limit.grants;
    limit_write(value);
    wait_landing();
    landed = limit_landing;
    for (int cycles = 0; cycles < bound && sb.limit.grants == first; cycles++)
      @(negedge clk_core);
    if (sb.limit.grants == first)
      fail($sformatf("%s: no demotion within %0d cycles after the limit of %0d landed", what,
                     bound, value));
    else if (sb.grant_region != limit_region)
      fail($sformatf("%s: first demotion after the limit is of region %0d", what,
                     sb.grant_region));
    else
      note($sformatf("%s: first demotion %0d cycles after the landing", what,
                     sb.limit.last_grant - landed));
  endtask

  // STATUS read with each bit compared while the model held it through the
  // transfer
  int status_compared[4];

  task automatic limit_status(string where);
    bit [31:0] data;
    longint    sample;
    int        grants_before;
    int        reached;
    bit        owed;
    grants_before = sb.limit.grants;
    limit_read(ADDR_STATUS, data, sample);
    reached = sb.reached_in(sample);
    if (reached == 1)
      status_compared[3]++;
    else if (reached == 0)
      status_compared[1]++;
    owed = sb.excess_owed() > 0 && sb.demote_enabled;
    if (sb.limit.grants == grants_before && !sb.walk_active && now_cycle - sb.walk_end_cycle > 40 &&
        sb.demote_enable_known) begin
      if (owed)
        status_compared[2]++;
      else
        status_compared[0]++;
      if (data[2] !== owed)
        fail($sformatf("STATUS %s reads %h, demotions owed is %0d", where, data, owed));
    end
  endtask

  task automatic wait_budget(int region, int limit = 40000);
    for (int cycles = 0; cycles < limit && sb.budget_seen[region] < sb.walk_start_seen; cycles++)
      @(negedge clk_core);
  endtask

  localparam int CLEARING_TRIALS = 16;

  task automatic test_limit_epoch();
    int     clearing_grants;
    int     port_grants;
    longint raise_landing;
    int trial_epochs[$];
    int aimed;
    int base;
    int raised;
    int attempts;

    // limit of one from the first walk on
    limit_setup(TRACKER_ROWS);
    limit_epoch_base = sb.limit.epochs.size();
    limit_write(1);
    limit_reg_write(ADDR_CTRL, 3);
    wait_walks(1);
    limit_refresh(4);
    wait_reached();
    limit_status("with a limit of one reached");
    wait_clearings(limit_epoch_base + 1);
    limit_refresh(4);
    wait_clearings(limit_epoch_base + 2);
    expect_epoch(0, 1, "limit of one, walk grants");
    expect_epoch(1, 1, "limit of one");

    // a middle value written above the count, mid-epoch
    wait_grants(1);
    wait_core(200);
    limit_resume(37, "limit raised to 37");
    limit_refresh(4);
    wait_reached();
    limit_status("with a limit of 37 reached");
    wait_clearings(limit_epoch_base + 3);
    wait_reached();
    expect_epoch(2, 37, "limit raised to 37 mid-epoch");
    note($sformatf("limit reached by a grant right after another in %0d epochs",
                   sb.back_to_back_reached));

    // A limit of two written below the count, demotion off until the walk
    // starts, so that the walk makes both grants of its epoch.
    limit_write(2);
    wait_core(300);
    limit_status("with a limit written below the count");
    limit_reg_write(ADDR_CTRL, 1);
    wait_clearings(limit_epoch_base + 4);
    expect_epoch(3, 37, "limit of 37 after a lower write");
    limit_refresh(4);
    for (int cycles = 0; cycles < 20000 && !sb.walk_active; cycles++)
      @(negedge clk_core);
    limit_reg_write(ADDR_CTRL, 3);
    base = sb.limit.grants;
    wait_budget(REGIONS - 1);
    if (sb.limit.grants - base != 2)
      fail($sformatf("limit of two: %0d demotions in the walk", sb.limit.grants - base));
    limit_refresh(4);
    wait_clearings(limit_epoch_base + 6);
    expect_epoch(4, 2, "limit of two, demotions in the walk");
    expect_epoch(5, 2, "limit of two, after the clearing cycle");

    // Grants while the walk replaces the excess of the region with zero: an
    // epoch with samples leaves an excess that a low limit holds back, and
    // the limit is taken off at the start of a walk that follows an epoch
    // without samples. The walk holds the region's pops from its product
    // step until the cycle after its new excess is written, so none is
    // granted in the cycle of the zero excess.
    attempts = 0;
    while (attempts < 2) begin
      attempts++;
      limit_write(2);
      limit_refill();
      limit_refresh(4);
      base = sb.limit.epochs.size();
      wait_clearings(base + 1);
      for (int cycles = 0; cycles < 20000 && !sb.walk_active; cycles++)
        @(negedge clk_core);
      limit_write(0);
      wait_clearings(base + 2);
      wait_core(200);
      note($sformatf("zero excess attempt %0d: walk from cycle %0d, limit off from %0d, zero excess in cycle %0d, last grant %0d, %0d demotions in the epoch",
                     attempts, sb.walk_start_seen, limit_landing, sb.zero_excess_cycle,
                     sb.last_zero_grant, sb.limit.epochs[$].grants));
      if (sb.excess[limit_region] != 0)
        fail($sformatf("excess of %0d after an epoch without samples", sb.excess[limit_region]));
    end
    note($sformatf("%0d grants in the cycle of a zero excess, in %0d attempts",
                   sb.zero_excess_grants, attempts));
    if (sb.zero_excess_grants != 0)
      fail($sformatf("%0d grants of region %0d in the cycle of its zero excess, while the walk holds it",
                     sb.zero_excess_grants, limit_region));

    // Grants through the clearing cycle. The limit is raised just before the
    // walk ends, so that the scans run across the clearing cycle and the new
    // epoch then reaches the raised limit.
    clearing_grants = 0;
    aimed           = 0;
    for (int trial = 0; trial < CLEARING_TRIALS || (clearing_grants < 10 && trial < 2 * CLEARING_TRIALS);
         trial++) begin
      int     index;
      longint clearing;

      // new pages keep the scans dense at the clearing cycle
      if (trial % 4 == 0)
        limit_refill();
      limit_refresh(24);
      for (int cycles = 0; cycles < 20000 && !sb.walk_active; cycles++)
        @(negedge clk_core);
      wait_budget(AIM_REGION);
      index = sb.limit.epochs.size() - limit_epoch_base;
      if (aim_span == 0) begin
        wait_clearings(limit_epoch_base + index + 1);
        aim_span = sb.trace_clearing[limit_epoch_base + index] - sb.budget_seen[AIM_REGION];
        continue;
      end
      // The write lands early enough to leave the port to the clearing
      // reads, and allows more grants than the cycles left to the clearing.
      clearing = sb.budget_seen[AIM_REGION] + aim_span;
      raised   = sb.limit.count + 48;
      limit_write(raised, clearing - 40 - trial % 4, 1'b0);
      raise_landing = limit_landing;
      wait_clearings(limit_epoch_base + index + 1);
      aimed++;
      trial_epochs.push_back(limit_epoch_base + index);
      limit_read_back(raised);

      // a low limit stops the new epoch soon after the clearing cycle
      limit_write(sb.limit.count + 8);
      status_until_reached($sformatf("epoch after clearing cycle %0d", clearing), 4000);
      note($sformatf("clearing trial %0d: limit raised from %0d to %0d in cycle %0d, %0d demotions in the epoch, clearing cycle %0d to %0d at the port, aimed at %0d, grant there %0d",
                     trial, raised - 48, raised, raise_landing, sb.limit.epochs[$].grants,
                     sb.judge.history[$].low, sb.judge.history[$].high, clearing,
                     sb.trace_granted[limit_epoch_base + index]));
      limit_write(2);

      // Later reads narrow the brackets of the earlier trials. The macro
      // records count the trials that made the case, and the port those in
      // which every candidate left holds a grant.
      clearing_grants = 0;
      port_grants     = 0;
      foreach (trial_epochs[epoch]) begin
        port_grants += sb.judge.clearing_granted(trial_epochs[epoch]);
        clearing_grants += sb.trace_granted[trial_epochs[epoch]];
      end
    end
    note($sformatf("%0d aimed clearing cycles, %0d with a grant in the macro records, %0d with a grant under every clearing cycle left at the port",
                   aimed, clearing_grants, port_grants));
    if (clearing_grants < 10)
      fail($sformatf("%0d grants in a clearing cycle, at least 10 wanted", clearing_grants));

    // commands queued behind a low mig_ready across the clearing cycle
    mig_mode = 1;
    limit_write(sb.limit.count + 30);
    limit_refresh(4);
    wait_core(400);
    if (sb.limit.reached())
      fail("limit reached while the migration queue is full");
    limit_status("with the migration queue full");
    base = sb.limit.epochs.size();
    wait_clearings(base + 1);
    wait_core(300);
    if (sb.limit.count != 0)
      fail($sformatf("%0d demotions granted behind a full migration queue", sb.limit.count));
    mig_mode = 0;
    wait_reached();
    if (sb.limit.count != sb.limit.limit)
      fail($sformatf("epoch after a full migration queue stopped at %0d of %0d demotions",
                     sb.limit.count, sb.limit.limit));
    limit_status("after the migration queue drained");

    note($sformatf("grants in consecutive cycles: %0d under a limit, %0d of one region",
                   sb.grant_pairs_limited, sb.grant_pairs_region));
    note($sformatf("%0d scan pops judged pop by pop, %0d reads checked at their sample cycle",
                   sb.scan_pops_judged, sampled_reads));

    // core resets in mid-epoch with a limit set
    reset_with_limit();
  endtask

  // A core reset with the limit reached clears the limit and the count, so a
  // limit of two leaves STATUS[3] at 0, and with no limit the walk after it
  // leads to all that is owed being demoted.
  task automatic reset_with_limit();
    int base;
    int excess;
    limit_reg_write(ADDR_CTRL, 3);
    limit_write(3);
    wait_reached();
    #(core_period * 0.37);
    pulse_resets(1'b1, 1'b0);
    push_first_credit_traffic();
    wait_ready();
    limit_expect(ADDR_STATUS, 1, "STATUS after a core reset with a limit set");
    limit_expect(ADDR_LIMIT, 0, "DEMOTE_LIMIT after a core reset");
    limit_expect(ADDR_DEMOTIONS, 0, "DEMOTIONS after a core reset");
    limit_write(2);
    wait_landing();
    limit_status("with a limit of two after a core reset");
    limit_write(0);
    limit_setup(TRACKER_ROWS / 16);
    base = sb.limit.epochs.size();
    limit_reg_write(ADDR_CTRL, 3);
    wait_walks(1);
    excess = sb.excess_epoch[limit_region];
    wait_core(3000);
    note($sformatf("after the core reset: excess %0d, %0d demotions, %0d grants counted", excess,
                   sb.demotions_region_total(limit_region), sb.limit.count));
    limit_write(sb.limit.count + 1);
    wait_landing();
    limit_status("with a limit above the count after a core reset");
    limit_write(sb.limit.count / 2);
    wait_landing();
    limit_status("with a limit below the count and nothing owed");
    if (status_compared[3] == 0 || status_compared[0] == 0)
      fail("limit reached with nothing owed not read");
    limit_reg_write(ADDR_CTRL, 1);
    wait_clearings(base + 1);
    if (excess <= 30)
      fail($sformatf("excess of %0d too small after a core reset", excess));
    if (sb.demotions_region_total(limit_region) != excess)
      fail($sformatf("%0d demotions with no limit after a core reset, for an excess of %0d",
                     sb.demotions_region_total(limit_region), excess));
  endtask

  // A scan pass pops each queue at most once, and only a new excess from the
  // selector starts another (Otsego-TPE specification, section 6.5). The
  // walker keeps moving demoted rows back to the heads of queue 0, so one
  // pass may end with much of the excess still owed. Once an epoch has made
  // PASS_GRANTS demotions, the emptied rows are refilled and a walk under a
  // limit of one starts a new pass.
  localparam int PASS_GRANTS = 1000;

  task automatic limit_new_pass();
    int walks;
    limit_write(1);
    limit_refill();
    walks = sb.walks_seen;
    limit_reg_write(ADDR_EPOCH, 8192);
    wait_walks(walks + 1);
    limit_reg_write(ADDR_EPOCH, 32'hFFFF_FFFF);
    wait_reached();
    note($sformatf("new scan pass from the walk ending in cycle %0d", sb.walk_end_cycle));
  endtask

  // Limit writes that land in the cycle of a grant, at, below and just above
  // the count, while both scans grant back to back. The epoch is made long
  // after the first walk, so the count clears only where a new scan pass
  // starts.
  task automatic test_limit_writes();
    int        kinds[3];
    int        stopped;
    int        lead;
    int        at_count;
    int        at_count_granted;
    int        offsets[8] = '{0, 1, 0, -1, 0, 2, 0, 0};
    bit [31:0] top_limits[2] = '{32'h8000, 32'hFFFF};

    limit_setup(TRACKER_ROWS);
    limit_write(1);
    limit_reg_write(ADDR_CTRL, 3);
    wait_walks(1);
    limit_reg_write(ADDR_EPOCH, 32'hFFFF_FFFF);
    wait_reached();
    limit_status("with a limit of one reached");

    lead = 10;
    for (int trial = 0; trial < 48 || (at_count < 10 && trial < 160); trial++) begin
      int     offset;
      int     value;
      int     asked;
      landing_record_t landed;
      if (sb.limit.count >= PASS_GRANTS)
        limit_new_pass();
      limit_resume((trial % 4 == 3) ? sb.limit.count + 12 : 0, $sformatf("trial %0d resume", trial));
      wait_grants(2, 400);
      wait_core($urandom_range(3));

      // aim at the count in the landing cycle, from the grants made while
      // the last write was in flight
      @(negedge clk_reg);
      asked  = sb.limit.count;
      offset = offsets[trial % 8];
      value  = asked + lead + offset;
      limit_reg_write(ADDR_LIMIT, value);
      wait_landing();
      landed = sb.limit.landings[$];
      if (trial % 4 != 3)
        lead = landed.count - asked;
      if (value == landed.count) begin
        at_count++;
        if (landed.granted)
          at_count_granted++;
      end
      if (landed.granted) begin
        if (value < landed.count + 1)
          kinds[0]++;
        else if (value == landed.count + 1)
          kinds[1]++;
        else
          kinds[2]++;
      end
      limit_read_back(value);
      status_until_reached($sformatf("trial %0d with a limit of %0d", trial, value));
      wait_core(8);
    end
    note($sformatf("writes landing on a grant: %0d below the count, %0d at it, %0d above it",
                   kinds[0], kinds[1], kinds[2]));
    note($sformatf("writes landing with the limit equal to the count: %0d, %0d of them on a grant",
                   at_count, at_count_granted));
    if (kinds[0] == 0 || kinds[1] == 0 || kinds[2] == 0)
      fail("limit writes in the cycle of a grant not covered");
    if (at_count < 10)
      fail($sformatf("%0d writes landing at the count, at least 10 wanted", at_count));

    // limits at the top of the field, then a write with bits above it
    if (sb.limit.count >= PASS_GRANTS)
      limit_new_pass();
    foreach (top_limits[index]) begin
      int base;
      base = sb.limit.grants;
      limit_write(top_limits[index]);
      wait_grants(24, 800);
      if (sb.limit.grants - base < 24)
        fail($sformatf("%0d demotions under a limit of %h", sb.limit.grants - base,
                       top_limits[index]));
      limit_status($sformatf("with a limit of %h", top_limits[index]));
    end
    limit_write(32'hABCD_0000 | 32'(sb.limit.count + 3));
    status_until_reached("limit written with bits above its field");

    // below the count in mid-epoch, then more than 5,000 cycles stopped
    limit_write(sb.limit.count - 5);
    wait_landing();
    stopped = sb.limit.grants;
    wait_core(2000);
    limit_status("with a limit below the count");
    wait_core(3600);
    limit_status("after a long stop");
    if (sb.limit.grants != stopped)
      fail("demotion granted under a limit below the count");
    limit_resume(sb.limit.count + 16, "after a long stop");
    wait_reached(1200);
    if (!sb.limit.reached())
      fail("scans did not go on after a long stop");

    // no limit again
    limit_resume(0, "limit of zero");
    wait_core(60);
    limit_status("with no limit");
    note($sformatf("STATUS bits compared: limit reached %0d and not %0d, owed %0d and not %0d",
                   status_compared[3], status_compared[1], status_compared[2],
                   status_compared[0]));
    note($sformatf("%0d scan pops judged for a refusal, %0d of them pop by pop",
                   sb.refusals_judged, sb.scan_pops_judged));
    note($sformatf("grants in consecutive cycles: %0d under a limit, %0d of one region",
                   sb.grant_pairs_limited, sb.grant_pairs_region));
    note($sformatf("%0d reads checked at their sample cycle, %0d of STATUS within 8 cycles of a change",
                   sampled_reads, status_changes_read));
    if (sb.grant_pairs_limited < 10 || sb.grant_pairs_region < 10)
      fail("grants in consecutive cycles not covered");
    if (status_compared[3] == 0 || status_compared[2] == 0 || status_compared[1] == 0)
      fail("STATUS limit and owed bits not compared");
    limit_write(1);
  endtask

  // ------------------------------------------------------------------------
  // Refusals with the rows spread over the queues
  // ------------------------------------------------------------------------

  localparam int SPREAD_ROWS   = 96;
  localparam int SPREAD_LEVELS = 4;
  localparam int SPREAD_STEP   = 8;
  localparam int SPREAD_ROUNDS = 20;

  // After a core reset the region's pages take 2 to 16 accesses each, so
  // the first scan pass moves them onto queues 1 to 4, and the limit then
  // stops and refuses the scans on those queues, step after step.
  task automatic limit_queues();
    bit [33:0] pages[2][SPREAD_ROWS];
    int        spread;
    int        judged;
    int        limited;
    int        upper_grants;

    limit_reg_write(ADDR_CTRL, 0);
    #(core_period * 0.37);
    pulse_resets(1'b1, 1'b0);
    push_first_credit_traffic();
    wait_ready();
    limit_reg_write(ADDR_SAMPLE, 0);
    limit_reg_write(ADDR_RATIO, 7);
    limit_reg_write(ADDR_EPOCH, 8192);
    limit_reg_write(ADDR_TICK, 32'h7F0C);
    for (int region = 0; region < REGIONS; region++)
      limit_reg_write(ADDR_TARGET + 4*region, (region == limit_region) ? 0 : 255);

    // accesses by rounds, so that no two of one page fold
    for (int row = 0; row < SPREAD_ROWS; row++)
      for (int bank = 0; bank < 2; bank++)
        pages[bank][row] = make_page(bank, row, bank, 1, 0);
    for (int round = 0; round < (2 << (SPREAD_LEVELS - 1)); round++)
      for (int row = 0; row < SPREAD_ROWS; row++)
        if (round < (2 << (row % SPREAD_LEVELS)))
          for (int bank = 0; bank < 2; bank++)
            push_single(bank, pages[bank][row], 6'(limit_region), 1'b0, 1'b0);
    push_idle(4);
    wait_slots();

    limit_write(SPREAD_STEP);
    limit_reg_write(ADDR_CTRL, 3);
    wait_walks(1);
    limit_reg_write(ADDR_EPOCH, 32'hFFFF_FFFF);
    wait_reached(8000);
    limit_status("with the rows spread over the queues");
    for (int round = 0; round < SPREAD_ROUNDS; round++) begin
      limit_resume(sb.limit.count + SPREAD_STEP, $sformatf("spread round %0d", round));
      wait_reached(2000);
    end

    spread       = 0;
    judged       = 0;
    limited      = 0;
    upper_grants = 0;
    for (int bank = 0; bank < 2; bank++) begin
      if (sb.follower[bank].widest_spread > spread)
        spread = sb.follower[bank].widest_spread;
      if (sb.follower[bank].widest_judged > judged)
        judged = sb.follower[bank].widest_judged;
      if (sb.follower[bank].widest_limited > limited)
        limited = sb.follower[bank].widest_limited;
      upper_grants += sb.follower[bank].sure_upper_grants;
    end
    note($sformatf("rows spread: %0d queues filled at a judged scan pop, %0d at a demotable one, %0d while the limit refused, %0d judged demotions from queues 1 to 7, %0d demotions in the epoch",
                   spread, judged, limited, upper_grants, sb.limit.count));
    if (judged < 4 || limited < 4 || upper_grants < SPREAD_STEP * SPREAD_ROUNDS / 2)
      fail("refusals on the upper queues not covered");
  endtask

  // ==========================================================================
  // Clearing cycles at the register port
  // ==========================================================================

  // The reads are timed by the selector's progress in the macro records,
  // but only what they return places a clearing cycle. A STATUS read every
  // 200 cycles keeps the judge's horizon ahead of the bench, and from the
  // budget write of END_REGION the reads go back to back until STATUS[1]
  // falls. The next walk start is read at the middle of the bracket, and
  // SKIPS is read after the walk and again before the next one.
  localparam int END_REGION = 56;

  int monitor_reads;
  int skips_compared;

  task automatic monitor_read(bit [15:0] address, output bit [31:0] data, output longint sample,
                              output bit done);
    realtime down;
    down = core_down_time;
    reg_transfer(1'b0, address, 0, data, done);
    sample = edges_before(last_accept_edge) + READ_SAMPLE_EDGES;
    done   = done && core_down_time == down && core_is_ready;
    monitor_reads++;
  endtask

  task automatic clearing_monitor();
    int        start_done;
    int        skips_epoch;
    bit [31:0] skips_value;
    longint    skips_sample;
    realtime   skips_down;
    longint    last_read;
    void'($urandom(stream_seed(3)));
    start_done  = -1;
    skips_epoch = -1;
    last_read   = NEVER;
    forever begin
      bit [31:0]       data;
      longint          sample;
      bit              done;
      int              placed;
      clearing_bracket bracket;
      @(negedge clk_reg);
      if (!core_is_ready || !rst_reg_n || monitor_hold ||
          $realtime - reg_release_time < 12 * reg_period)
        continue;
      placed  = sb.judge.placed;
      bracket = sb.judge.brackets[$];

      // late in the walk
      if (sb.judge.walk_seen && sb.walk_active &&
          sb.budget_seen[END_REGION] >= sb.walk_start_seen) begin
        repeat ($urandom_range(3)) @(negedge clk_reg);
        for (int reads = 0; reads < 300 && sb.judge.placed == placed && sb.judge.walk_seen;
             reads++) begin
          while (monitor_hold)
            @(negedge clk_reg);
          monitor_read(ADDR_STATUS, data, sample, done);
          if (!done)
            break;
        end
        last_read = now_cycle;
        if (sb.judge.placed != placed) begin
          monitor_read(ADDR_EPOCHS, data, sample, done);
          monitor_read(ADDR_SKIPS, skips_value, skips_sample, done);
          skips_epoch = done ? sb.judge.placed : -1;
          skips_down  = core_down_time;
        end
        continue;
      end

      // SKIPS between walks
      if (skips_epoch == placed && sb.judge.rule_holds() && core_down_time == skips_down &&
          next_sample() >= bracket.low + sb.judge.length - 400) begin
        monitor_read(ADDR_SKIPS, data, sample, done);
        if (done && skips_epoch == sb.judge.placed && sb.judge.rule_holds() &&
            sample < bracket.low + sb.judge.length) begin
          skips_compared++;
          if (data !== skips_value)
            fail($sformatf("SKIPS reads %0d in cycle %0d and %0d in cycle %0d, with no epoch walk between them",
                           skips_value, skips_sample, data, sample));
        end
        skips_epoch = -1;
        continue;
      end

      // The next walk start. Every other epoch reads it at the middle of what
      // is left of the bracket, and the others just before the first
      // candidate's walk start and then at the last one's, where every
      // candidate must read 0 and then 1.
      if (start_done != placed && placed > 0 && !bracket.from_reset && sb.judge.rule_holds() &&
          next_sample() + ((placed % 2) ? 2 : 4) >=
          ((placed % 2) ? (bracket.first() + bracket.last()) / 2 + sb.judge.length :
                          bracket.first() + sb.judge.length - 1)) begin
        monitor_read(ADDR_STATUS, data, sample, done);
        if (placed % 2 == 0 && done) begin
          while (next_sample() < bracket.last() + sb.judge.length && core_is_ready)
            @(negedge clk_reg);
          monitor_read(ADDR_STATUS, data, sample, done);
        end
        start_done = placed;
        last_read  = now_cycle;
        continue;
      end

      // the horizon ahead of the bench
      if (sb.judge.horizon < now_cycle + 300 && now_cycle - last_read > 200) begin
        if (!sb.judge.walk_seen && sb.judge.quiet_read > sb.judge.horizon)
          monitor_read(ADDR_EPOCHS, data, sample, done);
        else
          monitor_read(ADDR_STATUS, data, sample, done);
        last_read = now_cycle;
      end
    end
  endtask

  function automatic void report_clearings();
    sb.judge.flush_summaries();
    foreach (sb.judge.summary[index])
      note(sb.judge.summary[index]);
    note($sformatf("clearing cycles at the register port: %0d placed, widest bracket %0d cycles, %0d pinned by the reads, %0d pinned at the end",
                   sb.judge.summary.size(), sb.judge.widest, sb.judge.pinned_placed,
                   sb.judge.pinned_final));
    note($sformatf("register port reads judged: %0d STATUS, %0d at a walk start, %0d EPOCHS, %0d STATUS[3], %0d grants, %0d SKIPS pairs, %0d monitor reads",
                   sb.judge.status_judged, sb.judge.start_reads, sb.judge.epochs_judged,
                   sb.judge.reached_judged, sb.judge.grants_judged, skips_compared, monitor_reads));
    if (sb.judge.waiting.size() > 0 && sb.judge.waiting[0].cycle < now_cycle - 4000)
      fail($sformatf("%0d grants and reads from cycle %0d on not judged, the port shows no walk after cycle %0d",
                     sb.judge.waiting.size(), sb.judge.waiting[0].cycle, sb.judge.horizon));
    else if (sb.judge.waiting.size() > 0)
      note($sformatf("%0d grants and reads of the last %0d cycles not judged at the end of the run",
                     sb.judge.waiting.size(), now_cycle - sb.judge.waiting[0].cycle));
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    real   watchdog_us;
    string watchdog_names[$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s seed %0d", test_name, seed);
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
    void'($urandom(stream_seed(0)));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    watchdog_us = 0.0;
    split_tests(test_name, watchdog_names);
    foreach (watchdog_names[index])
      watchdog_us += (watchdog_names[index] == "limit_epoch") ? 800.0 :
                     (watchdog_names[index] inside {"reset_cycles", "reset_random", "demote_walk_count"}) ? 600.0 :
                     200.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired in test %s", test_name));
        finish_run();
      end
    join_none
    fork
      clearing_monitor();
    join_none
    run_tests(test_name);
    finish_run();
  end

  task automatic finish_run();
    report_clearings();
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
