// ----------------------------------------------------------------------------
// tpe_lane_rx.sv
// Home-agent lane capture, queue and credits
// ----------------------------------------------------------------------------

module tpe_lane_rx
  import tpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_ready,

  // pins
  input  logic        ha_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [45:0] ha_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]  ha_region,
  input  logic        ha_write,
  output logic        ha_credit,

  // capture time
  input  logic [7:0]  now_tick,
  input  logic [7:0]  now_stamp,

  // queue head to the arbiter
  output logic        head_valid,
  output logic [33:0] head_page,
  output logic [5:0]  head_region,
  output logic        head_write,
  output logic [7:0]  head_tick,
  output logic [7:0]  head_stamp,
  input  logic        head_pop,
  output logic        drop_pulse
);

  localparam int DEPTH   = 8;
  localparam int INDEX_W = 3;

  typedef struct packed {
    logic [PAGE_W-1:0]   page;
    logic [REGION_W-1:0] region;
    logic                write;
    logic [TICK_W-1:0]   tick;
    logic [7:0]          stamp;
  } lane_entry_t;

  // ==========================================================================
  // Capture at the pins
  // ==========================================================================

  logic        capture_valid;
  lane_entry_t capture;

  // No reset, so that nothing stands between pin and flop. The valid bit is
  // masked below with core_ready as it was at the capture edge, which is low
  // from reset to the sweep end. core_ready itself rises on the edge that
  // captures the last sweep cycle's access, which must still be dropped.
  logic ready_at_capture;

  always_ff @(posedge clk) begin
    capture_valid  <= ha_valid;
    capture.page   <= ha_addr[45:12];
    capture.region <= ha_region;
    capture.write  <= ha_write;
    capture.tick   <= now_tick;
    capture.stamp  <= now_stamp;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_at_capture <= 1'b0;
    else
      ready_at_capture <= core_ready;
  end

  // ==========================================================================
  // Lane queue
  // ==========================================================================

  lane_entry_t        entries [DEPTH];
  logic [INDEX_W-1:0] read_ptr;
  logic [INDEX_W-1:0] write_ptr;
  logic [INDEX_W:0]   count;
  logic               queue_empty;
  logic               queue_full;
  logic               capture_live;
  logic               capture_kept;
  logic               bypass;
  logic               push;
  logic               pop;
  lane_entry_t        head;

  assign queue_empty  = (count == '0);
  assign queue_full   = count[INDEX_W];
  assign capture_live = capture_valid & ready_at_capture;
  assign capture_kept = capture_live & ~queue_full;

  // a capture granted at once skips the queue
  assign bypass = queue_empty & head_pop;
  assign push   = capture_kept & ~bypass;
  assign pop    = head_pop & ~queue_empty;

  // The free slot is written on every kept capture, also when it is
  // granted at once, to keep head_pop off the data enables. One clock gate
  // serves the whole queue, because entries on clocks of their own are not
  // read back as flip-flops by the sign-off's RTL check.
  logic entry_clk;

  tpe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (capture_kept),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (capture_kept)
      entries[write_ptr] <= capture;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      drop_pulse <= 1'b0;
    else
      drop_pulse <= capture_live & queue_full;
  end

  // head from the queue, else from the capture flops
  assign head       = queue_empty ? capture : entries[read_ptr];
  assign head_valid = queue_empty ? capture_live : 1'b1;

  assign head_page   = head.page;
  assign head_region = head.region;
  assign head_write  = head.write;
  assign head_tick   = head.tick;
  assign head_stamp  = head.stamp;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Eight initial credits stay owed while the core is not ready. A pop
  // returns its credit on the next cycle unless older credits are still
  // owed, in which case it takes their place in the count.
  logic [3:0] credits_owed;

  always_ff @(posedge clk) begin
    if (rst || !core_ready) begin
      credits_owed <= 4'd8;
      ha_credit    <= 1'b0;
    end else begin
      ha_credit <= head_pop | (credits_owed != '0);
      if (!head_pop && credits_owed != '0)
        credits_owed <= credits_owed - 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  pop_needs_head : assert property (@(posedge clk) disable iff (rst) head_pop |-> head_valid);

endmodule
