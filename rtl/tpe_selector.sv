// ----------------------------------------------------------------------------
// tpe_selector.sv
// Epoch timer, target shares and budget search
// ----------------------------------------------------------------------------

module tpe_selector
  import tpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // configuration
  input  logic         epoch_enable,
  input  logic [31:0]  epoch_length,
  input  logic [2:0]   ratio_shift,

  // target shares
  input  logic         target_wr_valid,
  input  logic [5:0]   target_wr_index,
  input  logic [7:0]   target_wr_data,
  input  logic [5:0]   target_rd_index,
  output logic [7:0]   target_rd_data,

  // histogram window and read and clear
  output logic [7:0]   window,
  input  logic [7:0]   inflight_zero,
  output logic [7:0]   clr_valid,
  output logic [6:0]   clr_row,
  input  logic [7:0]   clr_data_valid,
  input  logic [511:0] clr_data,

  // resident count and budget
  output logic         count_rd_valid,
  output logic [5:0]   count_rd_region,
  input  logic         count_rd_ack,
  input  logic [12:0]  count_rd_value,
  output logic         budget_wr_valid,
  output logic [5:0]   budget_wr_region,
  output logic [27:0]  budget_wr_value,

  // excess and epoch status
  output logic         excess_valid,
  output logic [5:0]   excess_region,
  output logic [12:0]  excess_value,
  output logic         walk_hold,
  output logic [5:0]   walk_hold_region,
  output logic         walk_active,
  output logic         epoch_pulse
);

  localparam int TOTAL_W   = COUNTER_W + BUCKET_W;
  localparam int PRODUCT_W = TOTAL_W + SHARE_W;

  localparam logic [31:0]         EPOCH_MIN  = 32'd8192;
  localparam logic [BUDGET_W-1:0] BUDGET_MAX = '1;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_DRAIN,
    WALK_READ,
    WALK_PRODUCT,
    WALK_SEARCH,
    WALK_BUDGET,
    WALK_COUNT,
    WALK_FINISH
  } walk_state_t;

  walk_state_t walk_state;
  logic        walk_start;

  // ==========================================================================
  // Epoch timer
  // ==========================================================================

  logic [31:0] epoch_timer;
  logic [31:0] epoch_limit;

  assign epoch_limit = (epoch_length < EPOCH_MIN) ? EPOCH_MIN : epoch_length;
  assign walk_start  = epoch_enable & ~walk_active & (epoch_timer >= epoch_limit);

  // the timer holds one count per cycle of the epoch, from 1
  always_ff @(posedge clk) begin
    if (rst || !epoch_enable || walk_start)
      epoch_timer <= 32'd1;
    else if (!walk_active)
      epoch_timer <= epoch_timer + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      epoch_pulse <= 1'b0;
    else
      epoch_pulse <= walk_state == WALK_FINISH;
  end

  // ==========================================================================
  // Target shares
  // ==========================================================================

  logic               target_clk;
  logic               share_clk;
  logic [SHARE_W-1:0] target [REGIONS];
  logic [SHARE_W-1:0] share [REGIONS];

  tpe_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (rst | target_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (rst)
        target[r] <= '0;
      else if (target_wr_valid && target_wr_index == 6'(r))
        target[r] <= target_wr_data;
    end
  end

  assign target_rd_data = target[target_rd_index];

  // the walk's copy is clocked only at its start
  tpe_clock_gate u_share_gate (
    .clk         (clk),
    .enable      (walk_start),
    .test_enable (scan_en),
    .gated_clk   (share_clk)
  );

  always_ff @(posedge share_clk) begin
    share <= target;
  end

  // ==========================================================================
  // Walk
  // ==========================================================================

  logic                   walk_clk;
  logic [5:0]             region;
  logic [2:0]             macro;
  logic [4:0]             request_count;
  logic [3:0]             receive_index;
  logic [63:0]            clear_word;
  logic                   clear_arrived;
  logic [2*COUNTER_W-1:0] row_buffer [16];
  logic [TOTAL_W-1:0]     total;
  logic [PRODUCT_W-1:0]   product;
  logic [2:0]             product_step;
  logic [SHARE_W-1:0]     region_share;
  logic [TOTAL_W-1:0]     threshold;
  logic [TOTAL_W-1:0]     running_sum;
  logic [5:0]             search_index;
  logic [COUNTER_W-1:0]   search_counter;
  logic                   search_found;
  logic [14:0]            capacity;
  logic [12:0]            budget_low;

  tpe_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (rst | walk_start | walk_active),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  assign macro          = region[5:3];
  assign clear_word     = clr_data[64*macro +: 64];
  assign clear_arrived  = clr_data_valid[macro];
  assign region_share   = share[region];
  assign threshold      = product[PRODUCT_W-1:SHARE_W];
  assign search_counter = search_index[0] ? row_buffer[search_index[4:1]][63:32]
                                          : row_buffer[search_index[4:1]][31:0];
  assign search_found   = (search_index != 6'd0) && (running_sum >= threshold);
  // the search stops one step past bucket b, so the index is b + 1
  assign capacity       = {search_index, 9'd0} >> ratio_shift;
  assign budget_low     = budget_wr_value[12:0];

  // walk sequence
  always_ff @(posedge walk_clk) begin
    if (rst) begin
      walk_state      <= WALK_IDLE;
      walk_active     <= 1'b0;
      window          <= '0;
      clr_valid       <= '0;
      count_rd_valid  <= 1'b0;
      budget_wr_valid <= 1'b0;
      excess_valid    <= 1'b0;
      walk_hold       <= 1'b0;
    end else begin
      clr_valid       <= '0;
      count_rd_valid  <= 1'b0;
      budget_wr_valid <= 1'b0;
      excess_valid    <= 1'b0;
      walk_hold       <= walk_state inside {WALK_PRODUCT, WALK_SEARCH, WALK_BUDGET, WALK_COUNT};
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_active <= 1'b1;
            window[0]   <= 1'b1;
            walk_state  <= WALK_DRAIN;
          end
        end
        WALK_DRAIN: begin
          if (inflight_zero[macro])
            walk_state <= WALK_READ;
        end
        WALK_READ: begin
          if (!request_count[4])
            clr_valid[macro] <= 1'b1;
          if (clear_arrived && receive_index == 4'd15) begin
            if (region[2:0] == 3'd7)
              window[macro] <= 1'b0;
            walk_state <= WALK_PRODUCT;
          end
        end
        WALK_PRODUCT: begin
          if (product_step == 3'd7)
            walk_state <= WALK_SEARCH;
        end
        WALK_SEARCH: begin
          if (search_found) begin
            budget_wr_valid <= 1'b1;
            walk_state      <= WALK_BUDGET;
          end
        end
        WALK_BUDGET: begin
          count_rd_valid <= 1'b1;
          walk_state     <= WALK_COUNT;
        end
        WALK_COUNT: begin
          if (count_rd_ack) begin
            excess_valid <= 1'b1;
            if (region == 6'd63) begin
              walk_state <= WALK_FINISH;
            end else if (region[2:0] == 3'd7) begin
              window[macro + 3'd1] <= 1'b1;
              walk_state           <= WALK_DRAIN;
            end else begin
              walk_state <= WALK_READ;
            end
          end
        end
        default: begin
          walk_active <= 1'b0;
          walk_state  <= WALK_IDLE;
        end
      endcase
    end
  end

  // region and read counters
  always_ff @(posedge walk_clk) begin
    walk_hold_region <= region;
    if (walk_state == WALK_IDLE)
      region <= 6'd0;
    else if (walk_state == WALK_COUNT && count_rd_ack)
      region <= region + 6'd1;

    if (walk_state != WALK_READ) begin
      request_count <= '0;
      receive_index <= '0;
    end else begin
      if (!request_count[4])
        request_count <= request_count + 5'd1;
      if (clear_arrived)
        receive_index <= receive_index + 4'd1;
    end

    clr_row <= {region[2:0], request_count[3:0]};
  end

  // region total
  always_ff @(posedge walk_clk) begin
    if (walk_state == WALK_DRAIN || walk_state == WALK_COUNT)
      total <= '0;
    else if (walk_state == WALK_READ && clear_arrived)
      total <= total + TOTAL_W'(clear_word[31:0]) + TOTAL_W'(clear_word[63:32]);
  end

  // Each buffer row has a clock gate of its own, which stands in for the
  // load multiplexers of its 64 flip-flops.
  for (genvar i = 0; i < 16; i++) begin : gen_row
    logic        row_clk;
    logic [63:0] row_word;

    tpe_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (walk_state == WALK_READ && clear_arrived && receive_index == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= clear_word;
    end

    assign row_buffer[i] = row_word;
  end

  // share times total, shift and add from the top bit of the share
  always_ff @(posedge walk_clk) begin
    if (walk_state == WALK_READ) begin
      product      <= '0;
      product_step <= '0;
    end else if (walk_state == WALK_PRODUCT) begin
      product      <= {product[PRODUCT_W-2:0], 1'b0}
                    + (region_share[3'd7 - product_step] ? PRODUCT_W'(total) : '0);
      product_step <= product_step + 3'd1;
    end
  end

  // first bucket whose running sum reaches the threshold
  always_ff @(posedge walk_clk) begin
    if (walk_state != WALK_SEARCH) begin
      running_sum  <= '0;
      search_index <= '0;
    end else if (!search_found) begin
      running_sum  <= running_sum + TOTAL_W'(search_counter);
      search_index <= search_index + 6'd1;
    end
  end

  // budget, then excess over the resident count
  always_ff @(posedge walk_clk) begin
    if (walk_state == WALK_SEARCH) begin
      budget_wr_region <= region;
      budget_wr_value  <= (total == '0) ? BUDGET_MAX : BUDGET_W'(capacity);
    end
    if (walk_state == WALK_BUDGET)
      count_rd_region <= region;
    if (walk_state == WALK_COUNT) begin
      excess_region <= region;
      if (budget_wr_value[BUDGET_W-1:13] == '0 && count_rd_value > budget_low)
        excess_value <= count_rd_value - budget_low;
      else
        excess_value <= '0;
    end
  end

endmodule
