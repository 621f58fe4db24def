// ----------------------------------------------------------------------------
// tpe_demote.sv
// Migration queue, command pins and credit return
// ----------------------------------------------------------------------------

module tpe_demote
  import tpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // commands from the grant
  input  logic                   build_valid,
  input  logic [MIG_ENTRY_W-1:0] build_entry,
  output logic                   credit_return,

  // migration commands
  output logic                   mig_valid,
  output logic [63:0]            mig_cmd,
  input  logic                   mig_ready
);

  localparam int STORE_DEPTH = MIG_DEPTH - 1;

  logic                   store_clk;
  logic                   stage_valid;
  logic [MIG_ENTRY_W-1:0] stage_entry;

  // stage and command store stop while no command is on its way in
  tpe_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (rst | build_valid | stage_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // ==========================================================================
  // Command stage
  // ==========================================================================

  // The build register in the north band drives the long wire, and this
  // register takes the command at the queue's input one edge later.
  always_ff @(posedge store_clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= build_valid;

    if (build_valid)
      stage_entry <= build_entry;
  end

  // ==========================================================================
  // Migration queue
  // ==========================================================================

  // Seven entries stand behind the pin register, which holds the eighth.
  // mig_ready arrives late, so it only selects between next states that are
  // prepared without it, and every register that it steers is on the free
  // clock.
  logic [MIG_ENTRY_W-1:0] store [STORE_DEPTH];
  logic [2:0]             store_count;
  logic [2:0]             read_pointer;
  logic [2:0]             write_pointer;
  logic [MIG_ENTRY_W-1:0] pin_entry;
  logic                   store_empty;
  logic                   store_push;
  logic                   store_pop;
  logic [MIG_ENTRY_W-1:0] refill_entry;
  logic                   refill_valid;
  logic [2:0]             read_next;
  logic [2:0]             write_next;
  logic                   pin_free;

  assign store_empty  = store_count == 3'd0;
  assign refill_entry = store_empty ? stage_entry : store[read_pointer];
  assign refill_valid = ~store_empty | stage_valid;
  assign read_next    = (read_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
  assign write_next   = (write_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
  assign pin_free     = ~mig_valid | mig_ready;

  // a staged command goes to the store unless it moves straight to the pins
  assign store_push = stage_valid & ~(pin_free & store_empty);
  assign store_pop  = pin_free & ~store_empty;

  always_ff @(posedge store_clk) begin
    if (stage_valid)
      store[write_pointer] <= stage_entry;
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
  // Credit return
  // ==========================================================================

  // one credit back to the grant for each command taken at the pins
  always_ff @(posedge clk) begin
    if (rst)
      credit_return <= 1'b0;
    else
      credit_return <= mig_valid & mig_ready;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(store_push && store_count == 3'(STORE_DEPTH)));
  end

endmodule
