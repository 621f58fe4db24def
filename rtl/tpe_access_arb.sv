// ----------------------------------------------------------------------------
// tpe_access_arb.sv
// Lane merge, hashes, sample decision and sample queues
// ----------------------------------------------------------------------------

module tpe_access_arb
  import tpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  input  logic        slot_phase,
  input  logic [2:0]  sample_shift,
  input  logic [7:0]  window,

  // lane 0 head
  input  logic        lane0_valid,
  input  logic [33:0] lane0_page,
  input  logic [5:0]  lane0_region,
  input  logic        lane0_write,
  input  logic [7:0]  lane0_tick,
  input  logic [7:0]  lane0_stamp,
  output logic        lane0_pop,

  // lane 1 head
  input  logic        lane1_valid,
  input  logic [33:0] lane1_page,
  input  logic [5:0]  lane1_region,
  input  logic        lane1_write,
  input  logic [7:0]  lane1_tick,
  input  logic [7:0]  lane1_stamp,
  output logic        lane1_pop,

  // tracker access
  input  logic [1:0]  trk_room,
  output logic        acc_valid,
  output logic        acc_bank,
  output logic [10:0] acc_row,
  output logic [21:0] acc_tag,
  output logic [5:0]  acc_region,
  output logic        acc_write,
  output logic [7:0]  acc_tick,

  // shadow request
  output logic        shd_valid,
  output logic        shd_bank,
  output logic [7:0]  shd_set,
  output logic [24:0] shd_tag,
  output logic [5:0]  shd_region,

  // histogram in-flight counts
  input  logic [7:0]  hist_done,
  output logic [7:0]  inflight_zero,

  // status pulses
  output logic        accept_pulse,
  output logic        skip_pulse,
  output logic        drop_pulse
);

  localparam int SAMPLE_DEPTH = 4;
  localparam int INFLIGHT_W   = 4;

  typedef struct packed {
    logic [SHD_SET_W-1:0] set;
    logic [SHD_TAG_W-1:0] tag;
    logic [REGION_W-1:0]  region;
  } sample_t;

  // ==========================================================================
  // Per-lane decode
  // ==========================================================================

  logic [PAGE_W-1:0]   lane_page     [2];
  logic [REGION_W-1:0] lane_region   [2];
  logic [11:0]         lane_trk_hash [2];
  logic [8:0]          lane_shd_hash [2];
  logic [1:0]          lane_room;
  logic [1:0]          lane_sampled;
  logic [1:0]          lane_windowed;
  logic [6:0]          sample_mask;

  assign lane_page[0]   = lane0_page;
  assign lane_page[1]   = lane1_page;
  assign lane_region[0] = lane0_region;
  assign lane_region[1] = lane1_region;

  // low s bits of the sample hash
  assign sample_mask = ~(7'h7f << sample_shift);

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [6:0] sampling_hash;

    assign lane_trk_hash[lane] = tracker_hash(lane_page[lane]);
    assign lane_shd_hash[lane] = shadow_hash(lane_page[lane]);
    assign sampling_hash       = sample_hash(lane_page[lane]);

    assign lane_room[lane]     = trk_room[lane_trk_hash[lane][0]];
    assign lane_sampled[lane]  = (sampling_hash & sample_mask) == '0;
    assign lane_windowed[lane] = window[lane_region[lane][5:3]];
  end

  // ==========================================================================
  // Oldest-first merge
  // ==========================================================================

  logic signed [7:0]   stamp_gap;
  logic                take_lane1;
  logic                grant;
  logic [PAGE_W-1:9]   pick_page;
  logic [REGION_W-1:0] pick_region;
  logic                pick_write;
  logic [TICK_W-1:0]   pick_tick;
  logic                pick_sampled;
  logic                pick_windowed;
  logic [11:0]         pick_trk_hash;
  logic [8:0]          pick_shd_hash;

  // Stamps are compared modulo 256. A head never waits anywhere near 128
  // cycles, so the sign of the difference orders them.
  assign stamp_gap  = lane1_stamp - lane0_stamp;
  assign take_lane1 = lane1_valid & (~lane0_valid | (stamp_gap < 0));

  assign grant = core_ready
               & (take_lane1 ? lane_room[1] : lane0_valid & lane_room[0]);

  assign lane0_pop = grant & ~take_lane1;
  assign lane1_pop = grant & take_lane1;

  assign pick_page     = take_lane1 ? lane1_page[33:9] : lane0_page[33:9];
  assign pick_region   = take_lane1 ? lane1_region : lane0_region;
  assign pick_write    = take_lane1 ? lane1_write : lane0_write;
  assign pick_tick     = take_lane1 ? lane1_tick : lane0_tick;
  assign pick_sampled  = take_lane1 ? lane_sampled[1] : lane_sampled[0];
  assign pick_windowed = take_lane1 ? lane_windowed[1] : lane_windowed[0];
  assign pick_trk_hash = take_lane1 ? lane_trk_hash[1] : lane_trk_hash[0];
  assign pick_shd_hash = take_lane1 ? lane_shd_hash[1] : lane_shd_hash[0];

  // tracker access register, E1
  always_ff @(posedge clk) begin
    if (rst)
      acc_valid <= 1'b0;
    else
      acc_valid <= grant;
  end

  always_ff @(posedge clk) begin
    acc_bank   <= pick_trk_hash[0];
    acc_row    <= pick_trk_hash[11:1];
    acc_tag    <= pick_page[33:12];
    acc_region <= pick_region;
    acc_write  <= pick_write;
    acc_tick   <= pick_tick;
  end

  assign accept_pulse = acc_valid;

  // ==========================================================================
  // Sample queues and shadow request
  // ==========================================================================

  logic        next_bank;
  logic        new_sample;
  logic        new_bank;
  sample_t     new_entry;
  logic        new_direct;
  logic        new_queued;
  logic        new_full;
  logic        sample_drop;
  logic        sample_accept;
  logic [1:0]  pending;
  logic [1:0]  sample_pop;
  logic [1:0]  sample_push;
  logic [1:0]  sample_full;
  sample_t     sample_head [2];

  // shadow bank reading on the next edge
  assign next_bank = ~slot_phase;

  assign new_sample = grant & pick_sampled & ~pick_windowed;
  assign new_bank   = pick_shd_hash[0];

  assign new_entry.set    = pick_shd_hash[8:1];
  assign new_entry.tag    = pick_page[33:9];
  assign new_entry.region = pick_region;

  // a queued sample goes before a new one
  assign new_direct    = new_sample & (new_bank == next_bank) & ~pending[next_bank];
  assign new_queued    = new_sample & ~new_direct;
  assign new_full      = sample_full[new_bank];
  assign sample_drop   = new_queued & new_full;
  assign sample_accept = new_sample & ~sample_drop;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_sample_queue
    sample_t    entries [SAMPLE_DEPTH];
    logic [1:0] read_ptr;
    logic [1:0] write_ptr;
    logic [2:0] count;

    assign pending[bank]     = count != '0;
    assign sample_pop[bank]  = pending[bank] & (next_bank == bank);
    assign sample_full[bank] = count[2] & ~sample_pop[bank];
    assign sample_push[bank] = new_queued & ~new_full & (new_bank == bank);
    assign sample_head[bank] = entries[read_ptr];

    always_ff @(posedge clk) begin
      if (sample_push[bank])
        entries[write_ptr] <= new_entry;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_ptr  <= '0;
        write_ptr <= '0;
        count     <= '0;
      end else begin
        if (sample_push[bank])
          write_ptr <= write_ptr + 1'b1;
        if (sample_pop[bank])
          read_ptr <= read_ptr + 1'b1;
        if (sample_push[bank] && !sample_pop[bank])
          count <= count + 1'b1;
        else if (sample_pop[bank] && !sample_push[bank])
          count <= count - 1'b1;
      end
    end
  end

  // shadow request register, E1
  sample_t request;

  assign request = pending[next_bank] ? sample_head[next_bank] : new_entry;

  always_ff @(posedge clk) begin
    if (rst)
      shd_valid <= 1'b0;
    else
      shd_valid <= pending[next_bank] | new_direct;
  end

  always_ff @(posedge clk) begin
    shd_bank   <= next_bank;
    shd_set    <= request.set;
    shd_tag    <= request.tag;
    shd_region <= request.region;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_pulse <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      skip_pulse <= grant & pick_sampled & pick_windowed;
      drop_pulse <= sample_drop;
    end
  end

  // ==========================================================================
  // In-flight counts per histogram macro
  // ==========================================================================

  for (genvar k = 0; k < HIST_BANKS; k++) begin : gen_inflight
    logic                  add;
    logic [INFLIGHT_W-1:0] count;
    logic [INFLIGHT_W-1:0] count_next;

    assign add = sample_accept & (pick_region[5:3] == k);

    always_comb begin
      count_next = count;
      if (add && !hist_done[k])
        count_next = count + 1'b1;
      else if (hist_done[k] && !add)
        count_next = count - 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count            <= '0;
        inflight_zero[k] <= 1'b1;
      end else begin
        count            <= count_next;
        inflight_zero[k] <= count_next == '0;
      end
    end

    no_underflow : assert property (@(posedge clk) disable iff (rst)
      hist_done[k] && !add |-> count != '0);
    no_overflow : assert property (@(posedge clk) disable iff (rst)
      add && !hist_done[k] |-> count != '1);
  end

endmodule
