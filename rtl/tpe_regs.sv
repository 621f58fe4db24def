// ----------------------------------------------------------------------------
// tpe_regs.sv
// Register port, clock crossing, configuration and status
// ----------------------------------------------------------------------------

module tpe_regs (
  // clocks and resets
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // configuration
  input  logic        core_ready,
  output logic        epoch_enable,
  output logic        demote_enable,
  output logic [2:0]  sample_shift,
  output logic [3:0]  tick_shift,
  output logic [7:0]  lifetime,
  output logic [31:0] epoch_length,
  output logic [2:0]  ratio_shift,

  // status and events
  input  logic        walk_active,
  input  logic        demote_owed,
  input  logic        limit_reached,
  input  logic [15:0] demote_limit,
  input  logic        accept_pulse,
  input  logic        sample_pulse,
  input  logic        skip_pulse,
  input  logic        drop_pulse,
  input  logic        demote_pulse,
  input  logic        lane0_drop,
  input  logic        lane1_drop,
  input  logic        epoch_pulse,

  // target shares
  output logic        target_wr_valid,
  output logic [5:0]  target_wr_index,
  output logic [7:0]  target_wr_data,

  // demotion limit
  output logic        limit_write,
  output logic [15:0] limit_wr_data,
  output logic [5:0]  target_rd_index,
  input  logic [7:0]  target_rd_data,

  // budget and resident reads
  output logic        res_rd_valid,
  output logic        res_rd_budget,
  output logic [5:0]  res_rd_region,
  input  logic        res_rd_ack,
  input  logic [27:0] res_rd_value
);

  // word addresses, byte address bits [15:2]
  localparam logic [13:0] ADDR_ID        = 14'h000;
  localparam logic [13:0] ADDR_CTRL      = 14'h001;
  localparam logic [13:0] ADDR_SAMPLE    = 14'h002;
  localparam logic [13:0] ADDR_TICK      = 14'h003;
  localparam logic [13:0] ADDR_EPOCH     = 14'h004;
  localparam logic [13:0] ADDR_RATIO     = 14'h005;
  localparam logic [13:0] ADDR_STATUS    = 14'h006;
  localparam logic [13:0] ADDR_EPOCHS    = 14'h007;
  localparam logic [13:0] ADDR_ACCESSES  = 14'h008;
  localparam logic [13:0] ADDR_SAMPLES   = 14'h009;
  localparam logic [13:0] ADDR_SKIPS     = 14'h00A;
  localparam logic [13:0] ADDR_DROPS     = 14'h00B;
  localparam logic [13:0] ADDR_DEMOTIONS = 14'h00C;
  localparam logic [13:0] ADDR_LANE_DROP = 14'h00D;
  localparam logic [13:0] ADDR_REGION    = 14'h00E;
  localparam logic [13:0] ADDR_BUDGET    = 14'h00F;
  localparam logic [13:0] ADDR_RESIDENT  = 14'h010;
  localparam logic [13:0] ADDR_LIMIT     = 14'h011;
  localparam logic [7:0]  PAGE_TARGET    = 8'h01;

  // ID[3:0] is the metal revision, driven by tie cells
  localparam logic [27:0] BLOCK_ID = 28'h7E5_0000;

  // ==========================================================================
  // Register side
  // ==========================================================================

  logic        req_level;
  logic        ack_seen;
  logic        ready_seen;
  logic        accept;
  logic        complete;
  logic        held_write;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_pulse;
  logic [31:0] rdata_out;

  logic        ack_level;
  logic [31:0] core_rdata;

  // Both synchronizers restart from zero after a register reset, so no request
  // is taken before the acknowledge level has been sampled again.
  tpe_sync u_ack_sync (
    .clk      (clk_reg),
    .rst      (rst_reg),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  tpe_sync u_ready_sync (
    .clk      (clk_reg),
    .rst      (rst_reg),
    .async_in (core_ready),
    .sync_out (ready_seen)
  );

  assign accept   = reg_req & ~req_level & ~ack_seen & ready_seen;
  assign complete = req_level & ack_seen;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      req_level <= 1'b0;
      ack_pulse <= 1'b0;
      rdata_out <= '0;
    end else begin
      ack_pulse <= complete;
      rdata_out <= complete ? core_rdata : '0;
      if (accept)
        req_level <= 1'b1;
      else if (complete)
        req_level <= 1'b0;
    end
  end

  // request fields, held until the acknowledge
  always_ff @(posedge clk_reg) begin
    if (accept) begin
      held_write <= reg_write;
      held_addr  <= reg_addr[15:2];
      held_wdata <= reg_wdata;
    end
  end

  // outputs forced low as soon as the reset is asserted
  assign reg_ack   = ack_pulse & ~rst_reg;
  assign reg_rdata = rdata_out & {32{~rst_reg}};

  // ==========================================================================
  // Core side request handling
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_COLLECT,
    CORE_DONE
  } core_state_t;

  logic        req_seen;
  logic        core_clk;
  core_state_t core_state;
  logic        core_write;
  logic [13:0] core_addr;
  logic [31:0] core_wdata;
  logic        res_wait;
  logic        abandon;
  logic        withdrawn;
  logic [7:0]  target_value;
  logic        is_target;
  logic        is_resident_read;
  logic [31:0] read_value;

  logic [31:0] epochs_count;
  logic [31:0] accesses_count;
  logic [31:0] samples_count;
  logic [31:0] skips_count;
  logic [31:0] drops_count;
  logic [31:0] demotions_count;
  logic [31:0] lane_drop_count;
  logic [5:0]  region_select;

  tpe_sync u_req_sync (
    .clk      (clk_core),
    .rst      (rst_core),
    .async_in (req_level),
    .sync_out (req_seen)
  );

  // request logic and configuration stop while no request is pending
  tpe_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (rst_core | req_seen | (core_state != CORE_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  assign is_target        = core_addr[13:6] == PAGE_TARGET;
  assign is_resident_read = (core_addr == ADDR_BUDGET) | (core_addr == ADDR_RESIDENT);

  // A request withdrawn by a register reset while it is served still
  // completes here, but its acknowledge is dropped, because the register side
  // may already hold its next request.
  assign withdrawn = abandon | ~req_seen;

  // request sequence
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      core_state      <= CORE_IDLE;
      ack_level       <= 1'b0;
      abandon         <= 1'b0;
      res_wait        <= 1'b0;
      res_rd_valid    <= 1'b0;
      target_wr_valid <= 1'b0;
    end else begin
      res_rd_valid    <= 1'b0;
      target_wr_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          abandon <= 1'b0;
          if (req_seen && core_ready)
            core_state <= CORE_DECODE;
        end
        CORE_DECODE: begin
          abandon <= withdrawn;
          if (core_write) begin
            target_wr_valid <= is_target;
            ack_level       <= ~withdrawn;
            core_state      <= withdrawn ? CORE_IDLE : CORE_DONE;
          end else begin
            res_rd_valid <= is_resident_read;
            res_wait     <= is_resident_read;
            core_state   <= CORE_COLLECT;
          end
        end
        CORE_COLLECT: begin
          abandon <= withdrawn;
          if (!res_wait || res_rd_ack) begin
            res_wait   <= 1'b0;
            ack_level  <= ~withdrawn;
            core_state <= withdrawn ? CORE_IDLE : CORE_DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            ack_level  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // held fields are stable once the request is seen
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_seen) begin
      core_write <= held_write;
      core_addr  <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  // configuration registers
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      epoch_enable  <= 1'b0;
      demote_enable <= 1'b0;
      sample_shift  <= 3'd0;
      tick_shift    <= 4'hA;
      lifetime      <= 8'h10;
      epoch_length  <= 32'h0010_0000;
      ratio_shift   <= 3'd2;
      region_select <= 6'd0;
    end else if (core_state == CORE_DECODE && core_write) begin
      case (core_addr)
        ADDR_CTRL: begin
          epoch_enable  <= core_wdata[0];
          demote_enable <= core_wdata[1];
        end
        ADDR_SAMPLE: sample_shift <= core_wdata[2:0];
        ADDR_TICK: begin
          tick_shift <= core_wdata[3:0];
          lifetime   <= core_wdata[15:8];
        end
        ADDR_EPOCH:  epoch_length  <= core_wdata;
        ADDR_RATIO:  ratio_shift   <= core_wdata[2:0];
        ADDR_REGION: region_select <= core_wdata[5:0];
        default: ;
      endcase
    end
  end

  // target share and indirect read fields
  assign target_wr_index = core_addr[5:0];
  assign target_wr_data  = core_wdata[7:0];
  assign limit_wr_data   = core_wdata[15:0];

  // The demotion unit registers the limit write next to its compares.
  assign limit_write = (core_state == CORE_DECODE) & core_write & (core_addr == ADDR_LIMIT);
  assign target_rd_index = core_addr[5:0];
  assign res_rd_region   = region_select;

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_DECODE)
      res_rd_budget <= core_addr == ADDR_BUDGET;
  end

  // Target share read data crosses to the selector and back, so it is
  // registered before the read multiplexer.
  always_ff @(posedge core_clk) begin
    target_value <= target_rd_data;
  end

  // metal revision
  logic [3:0] metal_revision;

  tpe_metal_rev #(
    .REVISION (4'd1)
  ) u_metal_rev (
    .revision (metal_revision)
  );

  // read multiplexer
  always_comb begin
    read_value = '0;
    if (is_target) begin
      read_value[7:0] = target_value;
    end else begin
      case (core_addr)
        ADDR_ID:        read_value = {BLOCK_ID, metal_revision};
        ADDR_CTRL:      read_value[1:0] = {demote_enable, epoch_enable};
        ADDR_SAMPLE:    read_value[2:0] = sample_shift;
        ADDR_TICK:      read_value[15:0] = {lifetime, 4'h0, tick_shift};
        ADDR_EPOCH:     read_value = epoch_length;
        ADDR_RATIO:     read_value[2:0] = ratio_shift;
        ADDR_STATUS:    read_value[3:0] = {limit_reached, demote_owed, walk_active, core_ready};
        ADDR_EPOCHS:    read_value = epochs_count;
        ADDR_ACCESSES:  read_value = accesses_count;
        ADDR_SAMPLES:   read_value = samples_count;
        ADDR_SKIPS:     read_value = skips_count;
        ADDR_DROPS:     read_value = drops_count;
        ADDR_DEMOTIONS: read_value = demotions_count;
        ADDR_LANE_DROP: read_value = lane_drop_count;
        ADDR_REGION:    read_value[5:0] = region_select;
        ADDR_BUDGET:    read_value[27:0] = res_rd_value;
        ADDR_RESIDENT:  read_value[27:0] = res_rd_value;
        ADDR_LIMIT:     read_value[15:0] = demote_limit;
        default: ;
      endcase
    end
  end

  // read data, held until the acknowledge level falls
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_DECODE && core_write)
      core_rdata <= '0;
    else if (core_state == CORE_COLLECT)
      core_rdata <= read_value;
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic accept_seen;
  logic sample_seen;
  logic skip_seen;
  logic drop_seen;
  logic demote_seen;
  logic lane0_drop_seen;
  logic lane1_drop_seen;
  logic epoch_seen;

  // event pulses registered beside the counters
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      accept_seen     <= 1'b0;
      sample_seen     <= 1'b0;
      skip_seen       <= 1'b0;
      drop_seen       <= 1'b0;
      demote_seen     <= 1'b0;
      lane0_drop_seen <= 1'b0;
      lane1_drop_seen <= 1'b0;
      epoch_seen      <= 1'b0;
    end else begin
      accept_seen     <= accept_pulse;
      sample_seen     <= sample_pulse;
      skip_seen       <= skip_pulse;
      drop_seen       <= drop_pulse;
      demote_seen     <= demote_pulse;
      lane0_drop_seen <= lane0_drop;
      lane1_drop_seen <= lane1_drop;
      epoch_seen      <= epoch_pulse;
    end
  end

  // ACCESSES counts in most cycles and stays on the free clock. Every other
  // counter is clocked only by its own events and the reset.
  always_ff @(posedge clk_core) begin
    if (rst_core)
      accesses_count <= '0;
    else
      accesses_count <= accesses_count + 32'(accept_seen);
  end

  logic epochs_clk;
  logic samples_clk;
  logic skips_clk;
  logic drops_clk;
  logic demotions_clk;
  logic lane_drop_clk;

  tpe_clock_gate u_epochs_gate (
    .clk         (clk_core),
    .enable      (rst_core | epoch_seen),
    .test_enable (scan_en),
    .gated_clk   (epochs_clk)
  );

  tpe_clock_gate u_samples_gate (
    .clk         (clk_core),
    .enable      (rst_core | sample_seen),
    .test_enable (scan_en),
    .gated_clk   (samples_clk)
  );

  tpe_clock_gate u_skips_gate (
    .clk         (clk_core),
    .enable      (rst_core | skip_seen),
    .test_enable (scan_en),
    .gated_clk   (skips_clk)
  );

  tpe_clock_gate u_drops_gate (
    .clk         (clk_core),
    .enable      (rst_core | drop_seen),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  tpe_clock_gate u_demotions_gate (
    .clk         (clk_core),
    .enable      (rst_core | demote_seen),
    .test_enable (scan_en),
    .gated_clk   (demotions_clk)
  );

  tpe_clock_gate u_lane_drop_gate (
    .clk         (clk_core),
    .enable      (rst_core | lane0_drop_seen | lane1_drop_seen),
    .test_enable (scan_en),
    .gated_clk   (lane_drop_clk)
  );

  always_ff @(posedge epochs_clk) begin
    if (rst_core)
      epochs_count <= '0;
    else
      epochs_count <= epochs_count + 32'(epoch_seen);
  end

  always_ff @(posedge samples_clk) begin
    if (rst_core)
      samples_count <= '0;
    else
      samples_count <= samples_count + 32'(sample_seen);
  end

  always_ff @(posedge skips_clk) begin
    if (rst_core)
      skips_count <= '0;
    else
      skips_count <= skips_count + 32'(skip_seen);
  end

  always_ff @(posedge drops_clk) begin
    if (rst_core)
      drops_count <= '0;
    else
      drops_count <= drops_count + 32'(drop_seen);
  end

  always_ff @(posedge demotions_clk) begin
    if (rst_core)
      demotions_count <= '0;
    else
      demotions_count <= demotions_count + 32'(demote_seen);
  end

  always_ff @(posedge lane_drop_clk) begin
    if (rst_core)
      lane_drop_count <= '0;
    else
      lane_drop_count <= lane_drop_count + 32'(lane0_drop_seen) + 32'(lane1_drop_seen);
  end

endmodule
