// ----------------------------------------------------------------------------
// tpe.sv
// Tier placement engine top level
// ----------------------------------------------------------------------------

module tpe
  import tpe_pkg::*;
(
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // home-agent lane 0
  input  logic        ha0_valid,
  input  logic [45:0] ha0_addr,
  input  logic [5:0]  ha0_region,
  input  logic        ha0_write,
  output logic        ha0_credit,

  // home-agent lane 1
  input  logic        ha1_valid,
  input  logic [45:0] ha1_addr,
  input  logic [5:0]  ha1_region,
  input  logic        ha1_write,
  output logic        ha1_credit,

  // migration commands
  output logic        mig_valid,
  output logic [63:0] mig_cmd,
  input  logic        mig_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets and sequencing
  // ==========================================================================

  logic        rst_core;
  logic        rst_reg;
  logic        sweep_active;
  logic [10:0] sweep_index;
  logic        core_ready;
  logic        slot_phase;
  logic [7:0]  now_tick;
  logic [7:0]  now_stamp;

  logic        epoch_enable;
  logic        demote_enable;
  logic [2:0]  sample_shift;
  logic [3:0]  tick_shift;
  logic [7:0]  lifetime;
  logic [31:0] epoch_length;
  logic [2:0]  ratio_shift;

  tpe_reset_sync u_rst_core_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out  (rst_core)
  );

  tpe_reset_sync u_rst_reg_sync (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_n),
    .rst_out  (rst_reg)
  );

  tpe_sequencer u_seq (
    .clk          (clk_core),
    .rst          (rst_core),
    .tick_shift   (tick_shift),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index),
    .core_ready   (core_ready),
    .slot_phase   (slot_phase),
    .now_tick     (now_tick),
    .now_stamp    (now_stamp)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Lanes and arbiter
  // ==========================================================================

  logic        lane0_valid;
  logic [33:0] lane0_page;
  logic [5:0]  lane0_region;
  logic        lane0_write;
  logic [7:0]  lane0_tick;
  logic [7:0]  lane0_stamp;
  logic        lane0_pop;
  logic        lane0_drop;

  logic        lane1_valid;
  logic [33:0] lane1_page;
  logic [5:0]  lane1_region;
  logic        lane1_write;
  logic [7:0]  lane1_tick;
  logic [7:0]  lane1_stamp;
  logic        lane1_pop;
  logic        lane1_drop;

  logic [1:0]  trk_room;
  logic        acc_valid;
  logic        acc_bank;
  logic [10:0] acc_row;
  logic [21:0] acc_tag;
  logic [5:0]  acc_region;
  logic        acc_write;
  logic [7:0]  acc_tick;

  logic        shd_valid;
  logic        shd_bank;
  logic [7:0]  shd_set;
  logic [24:0] shd_tag;
  logic [5:0]  shd_region;

  logic [7:0]  hist_done;
  logic [7:0]  inflight_zero;
  logic [7:0]  window;
  logic        accept_pulse;
  logic        skip_pulse;
  logic        drop_pulse;

  tpe_lane_rx u_lane0 (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .ha_valid    (ha0_valid),
    .ha_addr     (ha0_addr),
    .ha_region   (ha0_region),
    .ha_write    (ha0_write),
    .ha_credit   (ha0_credit),
    .now_tick    (now_tick),
    .now_stamp   (now_stamp),
    .head_valid  (lane0_valid),
    .head_page   (lane0_page),
    .head_region (lane0_region),
    .head_write  (lane0_write),
    .head_tick   (lane0_tick),
    .head_stamp  (lane0_stamp),
    .head_pop    (lane0_pop),
    .drop_pulse  (lane0_drop)
  );

  tpe_lane_rx u_lane1 (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .ha_valid    (ha1_valid),
    .ha_addr     (ha1_addr),
    .ha_region   (ha1_region),
    .ha_write    (ha1_write),
    .ha_credit   (ha1_credit),
    .now_tick    (now_tick),
    .now_stamp   (now_stamp),
    .head_valid  (lane1_valid),
    .head_page   (lane1_page),
    .head_region (lane1_region),
    .head_write  (lane1_write),
    .head_tick   (lane1_tick),
    .head_stamp  (lane1_stamp),
    .head_pop    (lane1_pop),
    .drop_pulse  (lane1_drop)
  );

  tpe_access_arb u_arb (
    .clk           (clk_core),
    .rst           (rst_core),
    .core_ready    (core_ready),
    .slot_phase    (slot_phase),
    .sample_shift  (sample_shift),
    .window        (window),
    .lane0_valid   (lane0_valid),
    .lane0_page    (lane0_page),
    .lane0_region  (lane0_region),
    .lane0_write   (lane0_write),
    .lane0_tick    (lane0_tick),
    .lane0_stamp   (lane0_stamp),
    .lane0_pop     (lane0_pop),
    .lane1_valid   (lane1_valid),
    .lane1_page    (lane1_page),
    .lane1_region  (lane1_region),
    .lane1_write   (lane1_write),
    .lane1_tick    (lane1_tick),
    .lane1_stamp   (lane1_stamp),
    .lane1_pop     (lane1_pop),
    .trk_room      (trk_room),
    .acc_valid     (acc_valid),
    .acc_bank      (acc_bank),
    .acc_row       (acc_row),
    .acc_tag       (acc_tag),
    .acc_region    (acc_region),
    .acc_write     (acc_write),
    .acc_tick      (acc_tick),
    .shd_valid     (shd_valid),
    .shd_bank      (shd_bank),
    .shd_set       (shd_set),
    .shd_tag       (shd_tag),
    .shd_region    (shd_region),
    .hist_done     (hist_done),
    .inflight_zero (inflight_zero),
    .accept_pulse  (accept_pulse),
    .skip_pulse    (skip_pulse),
    .drop_pulse    (drop_pulse)
  );

  // ==========================================================================
  // Page tracker
  // ==========================================================================

  logic        demote_active;
  logic        demote_restart;

  logic        dem0_req;
  logic [5:0]  dem0_region;
  logic [33:0] dem0_page;
  logic        dem0_write_seen;
  logic        dem0_grant;
  logic        gain0_valid;
  logic [5:0]  gain0_region;
  logic        loss0_valid;
  logic [5:0]  loss0_region;

  logic        dem1_req;
  logic [5:0]  dem1_region;
  logic [33:0] dem1_page;
  logic        dem1_write_seen;
  logic        dem1_grant;
  logic        gain1_valid;
  logic [5:0]  gain1_region;
  logic        loss1_valid;
  logic [5:0]  loss1_region;

  tpe_tracker_bank #(.BANK(0)) u_trk0 (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .slot_phase     (slot_phase),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .now_tick       (now_tick),
    .lifetime       (lifetime),
    .acc_valid      (acc_valid & ~acc_bank),
    .acc_row        (acc_row),
    .acc_tag        (acc_tag),
    .acc_region     (acc_region),
    .acc_write      (acc_write),
    .acc_tick       (acc_tick),
    .room           (trk_room[0]),
    .demote_active  (demote_active),
    .demote_restart (demote_restart),
    .dem_req        (dem0_req),
    .dem_region     (dem0_region),
    .dem_page       (dem0_page),
    .dem_write_seen (dem0_write_seen),
    .dem_grant      (dem0_grant),
    .gain_valid     (gain0_valid),
    .gain_region    (gain0_region),
    .loss_valid     (loss0_valid),
    .loss_region    (loss0_region)
  );

  tpe_tracker_bank #(.BANK(1)) u_trk1 (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .slot_phase     (slot_phase),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .now_tick       (now_tick),
    .lifetime       (lifetime),
    .acc_valid      (acc_valid & acc_bank),
    .acc_row        (acc_row),
    .acc_tag        (acc_tag),
    .acc_region     (acc_region),
    .acc_write      (acc_write),
    .acc_tick       (acc_tick),
    .room           (trk_room[1]),
    .demote_active  (demote_active),
    .demote_restart (demote_restart),
    .dem_req        (dem1_req),
    .dem_region     (dem1_region),
    .dem_page       (dem1_page),
    .dem_write_seen (dem1_write_seen),
    .dem_grant      (dem1_grant),
    .gain_valid     (gain1_valid),
    .gain_region    (gain1_region),
    .loss_valid     (loss1_valid),
    .loss_region    (loss1_region)
  );

  // ==========================================================================
  // Shadow tags and histograms
  // ==========================================================================

  logic        bucket0_valid;
  logic [5:0]  bucket0_region;
  logic [4:0]  bucket0_value;
  logic        bucket1_valid;
  logic [5:0]  bucket1_region;
  logic [4:0]  bucket1_value;
  logic        bucket_valid;
  logic [5:0]  bucket_region;
  logic [4:0]  bucket_value;

  logic [7:0]  clear_valid;
  logic [6:0]  clear_row;
  logic [7:0]  clear_data_valid;
  logic [511:0] clear_data;

  tpe_shadow_bank #(.BANK(0)) u_shd0 (
    .clk          (clk_core),
    .rst          (rst_core),
    .slot_phase   (slot_phase),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index[7:0]),
    .sample_shift (sample_shift),
    .req_valid    (shd_valid & ~shd_bank),
    .req_set      (shd_set),
    .req_tag      (shd_tag),
    .req_region   (shd_region),
    .upd_valid    (bucket0_valid),
    .upd_region   (bucket0_region),
    .upd_bucket   (bucket0_value)
  );

  tpe_shadow_bank #(.BANK(1)) u_shd1 (
    .clk          (clk_core),
    .rst          (rst_core),
    .slot_phase   (slot_phase),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index[7:0]),
    .sample_shift (sample_shift),
    .req_valid    (shd_valid & shd_bank),
    .req_set      (shd_set),
    .req_tag      (shd_tag),
    .req_region   (shd_region),
    .upd_valid    (bucket1_valid),
    .upd_region   (bucket1_region),
    .upd_bucket   (bucket1_value)
  );

  // banks write on alternate edges, so at most one bucket is valid
  assign bucket_valid  = bucket0_valid | bucket1_valid;
  assign bucket_region = bucket0_valid ? bucket0_region : bucket1_region;
  assign bucket_value  = bucket0_valid ? bucket0_value : bucket1_value;

  for (genvar k = 0; k < HIST_BANKS; k++) begin : gen_hist
    tpe_hist_bank #(.INDEX(k)) u_hist (
      .clk            (clk_core),
      .rst            (rst_core),
      .sweep_active   (sweep_active),
      .sweep_index    (sweep_index[6:0]),
      .upd_valid      (bucket_valid & (bucket_region[5:3] == k)),
      .upd_row        ({bucket_region[2:0], bucket_value[4:1]}),
      .upd_half       (bucket_value[0]),
      .upd_done       (hist_done[k]),
      .clr_valid      (clear_valid[k]),
      .clr_row        (clear_row),
      .clr_data_valid (clear_data_valid[k]),
      .clr_data       (clear_data[64*k +: 64])
    );
  end

  // ==========================================================================
  // Selector, resident counts, grants and migration queue
  // ==========================================================================

  logic        target_wr_valid;
  logic [5:0]  target_wr_index;
  logic [7:0]  target_wr_data;
  logic [5:0]  target_rd_index;
  logic [7:0]  target_rd_data;

  logic        count_rd_valid;
  logic [5:0]  count_rd_region;
  logic        count_rd_ack;
  logic [12:0] count_rd_value;
  logic        budget_wr_valid;
  logic [5:0]  budget_wr_region;
  logic [27:0] budget_wr_value;

  logic        res_rd_valid;
  logic        res_rd_budget;
  logic [5:0]  res_rd_region;
  logic        res_rd_ack;
  logic [27:0] res_rd_value;

  logic        excess_valid;
  logic [5:0]  excess_region;
  logic [12:0] excess_value;
  logic        walk_hold;
  logic [5:0]  walk_hold_region;
  logic        walk_active;
  logic        epoch_pulse;
  logic        demote_pulse;
  logic        limit_write;
  logic [15:0] limit_wr_data;
  logic [15:0] demote_limit;
  logic        limit_reached;
  logic        demote_owed;

  logic        build_valid;
  logic [40:0] build_entry;
  logic        credit_return;

  tpe_selector u_sel (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .epoch_enable     (epoch_enable),
    .epoch_length     (epoch_length),
    .ratio_shift      (ratio_shift),
    .target_wr_valid  (target_wr_valid),
    .target_wr_index  (target_wr_index),
    .target_wr_data   (target_wr_data),
    .target_rd_index  (target_rd_index),
    .target_rd_data   (target_rd_data),
    .window           (window),
    .inflight_zero    (inflight_zero),
    .clr_valid        (clear_valid),
    .clr_row          (clear_row),
    .clr_data_valid   (clear_data_valid),
    .clr_data         (clear_data),
    .count_rd_valid   (count_rd_valid),
    .count_rd_region  (count_rd_region),
    .count_rd_ack     (count_rd_ack),
    .count_rd_value   (count_rd_value),
    .budget_wr_valid  (budget_wr_valid),
    .budget_wr_region (budget_wr_region),
    .budget_wr_value  (budget_wr_value),
    .excess_valid     (excess_valid),
    .excess_region    (excess_region),
    .excess_value     (excess_value),
    .walk_hold        (walk_hold),
    .walk_hold_region (walk_hold_region),
    .walk_active      (walk_active),
    .epoch_pulse      (epoch_pulse)
  );

  tpe_resident u_res (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index[5:0]),
    .gain0_valid      (gain0_valid),
    .gain0_region     (gain0_region),
    .loss0_valid      (loss0_valid),
    .loss0_region     (loss0_region),
    .gain1_valid      (gain1_valid),
    .gain1_region     (gain1_region),
    .loss1_valid      (loss1_valid),
    .loss1_region     (loss1_region),
    .count_rd_valid   (count_rd_valid),
    .count_rd_region  (count_rd_region),
    .count_rd_ack     (count_rd_ack),
    .count_rd_value   (count_rd_value),
    .budget_wr_valid  (budget_wr_valid),
    .budget_wr_region (budget_wr_region),
    .budget_wr_value  (budget_wr_value),
    .reg_rd_valid     (res_rd_valid),
    .reg_rd_budget    (res_rd_budget),
    .reg_rd_region    (res_rd_region),
    .reg_rd_ack       (res_rd_ack),
    .reg_rd_value     (res_rd_value)
  );

  tpe_grant u_grant (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .demote_enable    (demote_enable),
    .limit_write      (limit_write),
    .limit_wr_data    (limit_wr_data),
    .demote_limit     (demote_limit),
    .limit_reached    (limit_reached),
    .demote_owed      (demote_owed),
    .excess_valid     (excess_valid),
    .excess_region    (excess_region),
    .excess_value     (excess_value),
    .walk_hold        (walk_hold),
    .walk_hold_region (walk_hold_region),
    .dem0_req         (dem0_req),
    .dem0_region      (dem0_region),
    .dem0_page        (dem0_page),
    .dem0_write_seen  (dem0_write_seen),
    .dem0_grant       (dem0_grant),
    .dem1_req         (dem1_req),
    .dem1_region      (dem1_region),
    .dem1_page        (dem1_page),
    .dem1_write_seen  (dem1_write_seen),
    .dem1_grant       (dem1_grant),
    .demote_active    (demote_active),
    .demote_restart   (demote_restart),
    .build_valid      (build_valid),
    .build_entry      (build_entry),
    .credit_return    (credit_return),
    .demote_pulse     (demote_pulse)
  );

  tpe_demote u_dem (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .build_valid      (build_valid),
    .build_entry      (build_entry),
    .credit_return    (credit_return),
    .mig_valid        (mig_valid),
    .mig_cmd          (mig_cmd),
    .mig_ready        (mig_ready)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  tpe_regs u_regs (
    .clk_reg         (clk_reg),
    .rst_reg         (rst_reg),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_ready      (core_ready),
    .epoch_enable    (epoch_enable),
    .demote_enable   (demote_enable),
    .sample_shift    (sample_shift),
    .tick_shift      (tick_shift),
    .lifetime        (lifetime),
    .epoch_length    (epoch_length),
    .ratio_shift     (ratio_shift),
    .walk_active     (walk_active),
    .demote_owed     (demote_owed),
    .limit_reached   (limit_reached),
    .demote_limit    (demote_limit),
    .accept_pulse    (accept_pulse),
    .sample_pulse    (|hist_done),
    .skip_pulse      (skip_pulse),
    .drop_pulse      (drop_pulse),
    .demote_pulse    (demote_pulse),
    .lane0_drop      (lane0_drop),
    .lane1_drop      (lane1_drop),
    .epoch_pulse     (epoch_pulse),
    .target_wr_valid (target_wr_valid),
    .target_wr_index (target_wr_index),
    .target_wr_data  (target_wr_data),
    .limit_write     (limit_write),
    .limit_wr_data   (limit_wr_data),
    .target_rd_index (target_rd_index),
    .target_rd_data  (target_rd_data),
    .res_rd_valid    (res_rd_valid),
    .res_rd_budget   (res_rd_budget),
    .res_rd_region   (res_rd_region),
    .res_rd_ack      (res_rd_ack),
    .res_rd_value    (res_rd_value)
  );

endmodule
