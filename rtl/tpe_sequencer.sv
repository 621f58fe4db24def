// ----------------------------------------------------------------------------
// tpe_sequencer.sv
// Initialization sweep, slot phase and time tick
// ----------------------------------------------------------------------------

module tpe_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  tick_shift,
  output logic        sweep_active,
  output logic [10:0] sweep_index,
  output logic        core_ready,
  output logic        slot_phase,
  output logic [7:0]  now_tick,
  output logic [7:0]  now_stamp
);

  logic [15:0] prescale;
  logic [15:0] prescale_mask;
  logic        tick_step;

  // sweep over every tracker row
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
      core_ready   <= 1'b0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 11'd1;
      if (sweep_index == 11'd2047) begin
        sweep_active <= 1'b0;
        core_ready   <= 1'b1;
      end
    end
  end

  // bank read phase, counted from the end of the sweep
  always_ff @(posedge clk) begin
    if (rst || sweep_active)
      slot_phase <= 1'b0;
    else
      slot_phase <= ~slot_phase;
  end

  // time tick every 2^tick_shift cycles
  assign prescale_mask = (16'd1 << tick_shift) - 16'd1;
  assign tick_step     = (prescale & prescale_mask) == prescale_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      now_tick <= '0;
    end else begin
      prescale <= prescale + 16'd1;
      if (tick_step)
        now_tick <= now_tick + 8'd1;
    end
  end

  // capture stamp for oldest-first lane merge
  always_ff @(posedge clk) begin
    if (rst)
      now_stamp <= '0;
    else
      now_stamp <= now_stamp + 8'd1;
  end

endmodule
