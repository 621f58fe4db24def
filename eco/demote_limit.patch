# ----------------------------------------------------------------------------
# demote_limit.patch
# Release 1.1 demotion limit: RTL, model and testbench
# ----------------------------------------------------------------------------
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,7 +70,9 @@
       "+test=epoch_window",
       "+test=epoch_demote",
       "+test=reset_cycles",
-      "+test=reset_random +seed=1"
+      "+test=reset_random +seed=1",
+      "+test=limit_epoch",
+      "+test=limit_writes"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/tpe_model.sv b/model/tpe_model.sv
--- a/model/tpe_model.sv
+++ b/model/tpe_model.sv
@@ -354,4 +354,121 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // Demotion limit
+  // ==========================================================================
+
+  typedef struct {
+    longint cycle;
+    int     value;
+  } limit_write_t;
+
+  typedef struct {
+    longint cycle;
+    int     grants;
+    int     limit;
+    bit     clearing_grant;
+  } epoch_record_t;
+
+  typedef struct {
+    longint cycle;
+    int     count;
+    bit     granted;
+    int     old_limit;
+    int     new_limit;
+  } landing_record_t;
+
+  // The count N and the limit L hold the values of the cycle last stepped
+  // plus one, so that they judge the next grant.
+  class limit_model;
+    int              count;
+    int              limit;
+    longint          cycle;
+    longint          clear_cycle[$];
+    limit_write_t    writes[$];
+    epoch_record_t   epochs[$];
+    landing_record_t landings[$];
+    longint          reached_change;
+    longint          last_grant;
+    int              grants;
+
+    function new();
+      reset(0);
+    endfunction
+
+    function void reset(longint at);
+      count          = 0;
+      limit          = 0;
+      cycle          = at;
+      reached_change = at;
+      last_grant     = -(64'sd1 << 40);
+      clear_cycle.delete();
+      writes.delete();
+    endfunction
+
+    function bit reached();
+      return limit != 0 && count >= limit;
+    endfunction
+
+    function void schedule_clear(longint at);
+      clear_cycle.push_back(at);
+    endfunction
+
+    function void schedule_write(longint at, int value);
+      limit_write_t entry;
+      entry.cycle = at;
+      entry.value = value;
+      writes.push_back(entry);
+    endfunction
+
+    // Judges a grant in cycle `at` with N(at) and L(at) and moves both on to
+    // the next cycle. Returns 0 for a grant that the limit refuses.
+    function bit step(longint at, bit granted);
+      bit allowed;
+      bit was_reached;
+      bit clearing;
+      int count_now;
+      allowed     = !(granted && reached());
+      count_now   = count;
+      was_reached = reached();
+      if (granted) begin
+        grants++;
+        last_grant = at;
+      end
+
+      clearing = 1'b0;
+      while (clear_cycle.size() > 0 && clear_cycle[0] <= at) begin
+        epoch_record_t record;
+        clearing      = clear_cycle[0] == at;
+        if (!clearing)
+          count = 0;
+        record.cycle  = clear_cycle.pop_front();
+        record.grants = count;
+        record.limit  = limit;
+        record.clearing_grant = clearing && granted;
+        epochs.push_back(record);
+      end
+      if (clearing)
+        count = granted;
+      else
+        count += granted;
+
+      while (writes.size() > 0 && writes[0].cycle <= at) begin
+        landing_record_t record;
+        record.cycle     = writes[0].cycle;
+        record.count     = count_now;
+        record.granted   = granted && writes[0].cycle == at;
+        record.old_limit = limit;
+        record.new_limit = writes[0].value;
+        landings.push_back(record);
+        limit = writes.pop_front().value;
+      end
+
+      if (reached() != was_reached)
+        reached_change = at + 1;
+      cycle = at;
+      return allowed;
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/rtl/tpe.sv b/rtl/tpe.sv
--- a/rtl/tpe.sv
+++ b/rtl/tpe.sv
@@ -406,6 +406,11 @@
   logic        walk_active;
   logic        epoch_pulse;
   logic        demote_pulse;
+  logic        limit_write;
+  logic [15:0] limit_wr_data;
+  logic [15:0] demote_limit;
+  logic        limit_reached;
+  logic        demote_owed;
 
   tpe_selector u_sel (
     .clk              (clk_core),
@@ -471,6 +476,11 @@
     .rst              (rst_core),
     .scan_en          (scan_en),
     .demote_enable    (demote_enable),
+    .limit_write      (limit_write),
+    .limit_wr_data    (limit_wr_data),
+    .demote_limit     (demote_limit),
+    .limit_reached    (limit_reached),
+    .demote_owed      (demote_owed),
     .excess_valid     (excess_valid),
     .excess_region    (excess_region),
     .excess_value     (excess_value),
@@ -517,7 +527,9 @@
     .epoch_length    (epoch_length),
     .ratio_shift     (ratio_shift),
     .walk_active     (walk_active),
-    .demote_owed     (demote_active),
+    .demote_owed     (demote_owed),
+    .limit_reached   (limit_reached),
+    .demote_limit    (demote_limit),
     .accept_pulse    (accept_pulse),
     .sample_pulse    (|hist_done),
     .skip_pulse      (skip_pulse),
@@ -529,6 +541,8 @@
     .target_wr_valid (target_wr_valid),
     .target_wr_index (target_wr_index),
     .target_wr_data  (target_wr_data),
+    .limit_write     (limit_write),
+    .limit_wr_data   (limit_wr_data),
     .target_rd_index (target_rd_index),
     .target_rd_data  (target_rd_data),
     .res_rd_valid    (res_rd_valid),
diff -ruN a/rtl/tpe_demote.sv b/rtl/tpe_demote.sv
--- a/rtl/tpe_demote.sv
+++ b/rtl/tpe_demote.sv
@@ -11,6 +11,13 @@
   input  logic        scan_en,
   input  logic        demote_enable,
 
+  // demotion limit
+  input  logic        limit_write,
+  input  logic [15:0] limit_wr_data,
+  output logic [15:0] demote_limit,
+  output logic        limit_reached,
+  output logic        demote_owed,
+
   // excess from the selector
   input  logic        excess_valid,
   input  logic [5:0]  excess_region,
@@ -69,12 +76,14 @@
   logic [EXCESS_W-1:0] build_excess;
   logic [EXCESS_W-1:0] excess_less;
   logic                grant_ok;
+  logic                grant_enable;
+  logic                reached_next;
 
   // Two free entries cover the command still in the build register and the
   // one granted now. The store only holds entries while the pin register is
   // full, so six or more in the store leave fewer than two free.
   assign room     = store_count < 3'd6;
-  assign grant_ok = demote_enable & room;
+  assign grant_ok = grant_enable & room;
 
   // A grant takes its unit of excess one edge later, through the build
   // register, so a region whose last unit is being taken is not available.
@@ -102,16 +111,87 @@
     end
   end
 
+  // The scans stop in place while the limit is reached, and STATUS keeps
+  // showing the owed demotions from its own flop.
   always_ff @(posedge clk) begin
     if (rst) begin
       demote_active  <= 1'b0;
+      demote_owed    <= 1'b0;
       demote_restart <= 1'b0;
     end else begin
-      demote_active  <= demote_enable & (|available);
+      demote_active  <= demote_enable & (|available) & ~reached_next;
+      demote_owed    <= demote_enable & (|available);
       demote_restart <= excess_valid & (excess_value != '0);
     end
   end
 
+  // ==========================================================================
+  // Demotion limit
+  // ==========================================================================
+
+  logic [15:0] grant_count;
+  logic        epoch_pulse;
+  logic        limit_wr_valid;
+  logic [15:0] limit_data;
+  logic [15:0] limit_next;
+  logic [15:0] count_now;
+  logic [15:0] count_start;
+  logic [15:0] count_granted;
+  logic        granted;
+  logic        reached_granted;
+  logic        reached_idle;
+
+  // The write data is held in the register unit from the cycle before the
+  // write strobe, so a copy taken here each cycle holds the written value
+  // whenever the strobe is high, and every compare starts from this unit's
+  // own registers.
+  always_ff @(posedge clk) begin
+    if (rst)
+      limit_wr_valid <= 1'b0;
+    else
+      limit_wr_valid <= limit_write;
+    limit_data <= limit_wr_data;
+  end
+
+  // The selector's epoch pulse follows the excess of region 63 by one cycle,
+  // and only the last excess of a walk is of that region, so the pulse is
+  // rebuilt here from the excess bus instead of crossing the block.
+  always_ff @(posedge clk) begin
+    if (rst)
+      epoch_pulse <= 1'b0;
+    else
+      epoch_pulse <= excess_valid & (excess_region == 6'd63);
+  end
+
+  // The register holds the grants of the epoch up to the cycle before last,
+  // and the build register adds the last one, so that no grant reaches the
+  // count's own flops. A limit write is judged from its own cycle, and a
+  // grant in the cycle of the epoch pulse counts in the new epoch. Both
+  // outcomes of the current grant are prepared, so the grant only selects
+  // between them.
+  assign limit_next      = limit_wr_valid ? limit_data : demote_limit;
+  assign count_now       = grant_count + 16'(build_valid);
+  assign count_start     = epoch_pulse ? '0 : count_now;
+  assign count_granted   = count_start + 16'd1;
+  assign granted         = dem0_grant | dem1_grant;
+  assign reached_granted = (limit_next != '0) & (count_granted >= limit_next);
+  assign reached_idle    = (limit_next != '0) & (count_start >= limit_next);
+  assign reached_next    = granted ? reached_granted : reached_idle;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      demote_limit  <= '0;
+      grant_count   <= '0;
+      limit_reached <= 1'b0;
+      grant_enable  <= 1'b0;
+    end else begin
+      demote_limit  <= limit_next;
+      grant_count   <= count_start;
+      limit_reached <= reached_next;
+      grant_enable  <= demote_enable & ~reached_next;
+    end
+  end
+
   // ==========================================================================
   // Command build
   // ==========================================================================
diff -ruN a/rtl/tpe_regs.sv b/rtl/tpe_regs.sv
--- a/rtl/tpe_regs.sv
+++ b/rtl/tpe_regs.sv
@@ -34,6 +34,8 @@
   // status and events
   input  logic        walk_active,
   input  logic        demote_owed,
+  input  logic        limit_reached,
+  input  logic [15:0] demote_limit,
   input  logic        accept_pulse,
   input  logic        sample_pulse,
   input  logic        skip_pulse,
@@ -47,6 +49,10 @@
   output logic        target_wr_valid,
   output logic [5:0]  target_wr_index,
   output logic [7:0]  target_wr_data,
+
+  // demotion limit
+  output logic        limit_write,
+  output logic [15:0] limit_wr_data,
   output logic [5:0]  target_rd_index,
   input  logic [7:0]  target_rd_data,
 
@@ -76,6 +82,7 @@
   localparam logic [13:0] ADDR_REGION    = 14'h00E;
   localparam logic [13:0] ADDR_BUDGET    = 14'h00F;
   localparam logic [13:0] ADDR_RESIDENT  = 14'h010;
+  localparam logic [13:0] ADDR_LIMIT     = 14'h011;
   localparam logic [7:0]  PAGE_TARGET    = 8'h01;
 
   localparam logic [31:0] BLOCK_ID = 32'h7E50_0001;
@@ -292,6 +299,10 @@
   // target share and indirect read fields
   assign target_wr_index = core_addr[5:0];
   assign target_wr_data  = core_wdata[7:0];
+  assign limit_wr_data   = core_wdata[15:0];
+
+  // The demotion unit registers the limit write next to its compares.
+  assign limit_write = (core_state == CORE_DECODE) & core_write & (core_addr == ADDR_LIMIT);
   assign target_rd_index = core_addr[5:0];
   assign res_rd_region   = region_select;
 
@@ -319,7 +330,7 @@
         ADDR_TICK:      read_value[15:0] = {lifetime, 4'h0, tick_shift};
         ADDR_EPOCH:     read_value = epoch_length;
         ADDR_RATIO:     read_value[2:0] = ratio_shift;
-        ADDR_STATUS:    read_value[2:0] = {demote_owed, walk_active, core_ready};
+        ADDR_STATUS:    read_value[3:0] = {limit_reached, demote_owed, walk_active, core_ready};
         ADDR_EPOCHS:    read_value = epochs_count;
         ADDR_ACCESSES:  read_value = accesses_count;
         ADDR_SAMPLES:   read_value = samples_count;
@@ -330,6 +341,7 @@
         ADDR_REGION:    read_value[5:0] = region_select;
         ADDR_BUDGET:    read_value[27:0] = res_rd_value;
         ADDR_RESIDENT:  read_value[27:0] = res_rd_value;
+        ADDR_LIMIT:     read_value[15:0] = demote_limit;
         default: ;
       endcase
     end
diff -ruN a/tb/tpe_tb.sv b/tb/tpe_tb.sv
--- a/tb/tpe_tb.sv
+++ b/tb/tpe_tb.sv
@@ -110,6 +110,7 @@
   localparam bit [15:0] ADDR_REGION    = 16'h0038;
   localparam bit [15:0] ADDR_BUDGET    = 16'h003C;
   localparam bit [15:0] ADDR_RESIDENT  = 16'h0040;
+  localparam bit [15:0] ADDR_LIMIT     = 16'h0044;
   localparam bit [15:0] ADDR_TARGET    = 16'h0100;
 
   localparam bit [31:0] ID_VALUE = 32'h7E50_0001;
@@ -120,6 +121,10 @@
   localparam real RESET_NS       = 20.0;
   localparam int  SWEEP_END_EDGE = 2 + TRACKER_ROWS;
 
+  // a DEMOTE_LIMIT write lands in the cycle that ends at this core edge after
+  // the register edge that takes it
+  localparam int  LIMIT_LANDING_EDGES = 5;
+
   // ==========================================================================
   // State
   // ==========================================================================
@@ -176,6 +181,9 @@
   int     window_accesses;
   bit     measuring;
 
+  // demotion limit
+  longint limit_landing;
+
   // migration sink
   int     mig_mode;
   int     mig_ready_percent;
@@ -567,6 +575,14 @@
     last_request_time = $realtime;
     last_accept_edge  = $realtime + reg_period / 2.0;
     last_ack_undone   = 1'b0;
+    if (write && address == ADDR_CTRL)
+      sb.demote_enable_known = 1'b0;
+
+    // the landing cycle of a limit write, from the edge that takes it
+    if (write && address == ADDR_LIMIT && core_is_ready && rst_reg_n) begin
+      limit_landing = edges_before(last_accept_edge) + LIMIT_LANDING_EDGES;
+      sb.limit.schedule_write(limit_landing, data[15:0]);
+    end
     for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
       @(negedge clk_reg);
       if (!rst_reg_n)
@@ -606,6 +622,7 @@
     reg_expect[ADDR_EPOCH]  = 32'h10_0000;
     reg_expect[ADDR_RATIO]  = 2;
     reg_expect[ADDR_REGION] = 0;
+    reg_expect[ADDR_LIMIT]  = 0;
     for (int region = 0; region < REGIONS; region++)
       reg_expect[ADDR_TARGET + 4*region] = 0;
   endfunction
@@ -618,6 +635,7 @@
       ADDR_EPOCH:  return 32'hFFFF_FFFF;
       ADDR_RATIO:  return 32'h7;
       ADDR_REGION: return 32'h3F;
+      ADDR_LIMIT:  return 32'hFFFF;
       default:     return (address >= ADDR_TARGET && address < ADDR_TARGET + 256) ? 32'hFF : 0;
     endcase
   endfunction
@@ -647,6 +665,9 @@
           next_walk_estimate = now_cycle + epoch_length;
         epoch_enabled     = data[0];
         sb.skips_possible = sb.skips_possible | data[0];
+        sb.demote_enabled      = data[1];
+        sb.demote_enable_known = 1'b1;
+        sb.demote_enable_cycle = now_cycle;
       end
       default:     if (address >= ADDR_TARGET && address < ADDR_TARGET + 256)
                      sb.target_share[(address - ADDR_TARGET) / 4] = data[7:0];
@@ -916,7 +937,8 @@
 
   task automatic check_status();
     bit [31:0] expected;
-    expected = 32'h1 | ((sb.excess_owed() > 0) ? 32'h4 : 0);
+    expected = 32'h1 | ((sb.excess_owed() > 0 && sb.demote_enabled) ? 32'h4 : 0) |
+               (sb.limit.reached() ? 32'h8 : 0);
     if (!sb.walk_active)
       reg_expect_value(ADDR_STATUS, expected, "STATUS");
   endtask
@@ -972,6 +994,11 @@
       "epoch_demote": test_epoch_demote();
       "reset_cycles": test_reset_cycles();
       "reset_random": test_reset_random();
+      "limit_epoch",
+      "limit_writes": begin
+        limit_go = 1'b1;
+        wait (limit_finished);
+      end
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2216,6 +2243,501 @@
       random_reset_round(round);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Demotion limit
+  // --------------------------------------------------------------------------
+
+  // The limit tests run in a process of their own and reach the register
+  // port through one server process, which keeps each process small.
+  typedef struct {
+    bit        write;
+    bit [15:0] address;
+    bit [31:0] data;
+  } reg_request_t;
+
+  reg_request_t reg_requests[$];
+  bit [31:0]    reg_reply;
+  int           reg_asked;
+  int           reg_served;
+  int           reg_taken;
+  bit           limit_go;
+  bit           limit_finished;
+
+  initial begin
+    wait (limit_go);
+    fork
+      reg_service();
+    join_none
+    if (test_name == "limit_epoch")
+      test_limit_epoch();
+    else
+      test_limit_writes();
+    limit_reg_write(ADDR_CTRL, 0);
+    check_counters();
+    limit_finished = 1'b1;
+  end
+
+  task automatic reg_service();
+    forever begin
+      reg_request_t request;
+      bit [31:0]    data;
+      bit           completed;
+      wait (reg_asked > reg_taken);
+      request = reg_requests.pop_front();
+      reg_taken++;
+      reg_transfer(request.write, request.address, request.data, data, completed);
+      reg_reply = data;
+      reg_served++;
+    end
+  endtask
+
+  task automatic reg_call(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] reply);
+    int ticket;
+    reg_requests.push_back('{write, address, data});
+    reg_asked++;
+    ticket = reg_asked;
+    wait (reg_served >= ticket);
+    reply = reg_reply;
+  endtask
+
+  task automatic limit_reg_write(bit [15:0] address, bit [31:0] data);
+    bit [31:0] unused;
+    reg_call(1'b1, address, data, unused);
+  endtask
+
+  task automatic limit_expect(bit [15:0] address, bit [31:0] expected, string what);
+    bit [31:0] data;
+    reg_call(1'b0, address, 0, data);
+    if (data !== expected)
+      fail($sformatf("%s (%h) read %h, expected %h", what, address, data, expected));
+  endtask
+
+  localparam int LIMIT_REGION = 10;
+  localparam int HOT_REGION   = 40;
+
+  // the last walk regions carry no samples, so their part of the walk has a
+  // fixed length from this region's budget write to the clearing cycle
+  localparam int AIM_REGION   = 56;
+
+  int     limit_epoch_base;
+  longint aim_span;
+
+  // core edges before a time, with clk_core rising at (n - 0.5) periods
+  function automatic longint edges_before(realtime at);
+    return longint'($floor((at + core_period / 2.0) / core_period));
+  endfunction
+
+  // A DEMOTE_LIMIT write from an idle port. With an aim, the request waits
+  // for the first register edge whose write lands in that cycle or later.
+  task automatic limit_write(int value, longint aim = -1);
+    repeat (2) @(negedge clk_reg);
+    if (aim >= 0)
+      while (edges_before($realtime + 1.5 * reg_period) + LIMIT_LANDING_EDGES < aim)
+        @(negedge clk_reg);
+    limit_reg_write(ADDR_LIMIT, value);
+  endtask
+
+  task automatic wait_landing();
+    while (sb.limit.writes.size() > 0)
+      @(negedge clk_core);
+  endtask
+
+  function automatic bit limit_row(int row);
+    return row % 24 < 16;
+  endfunction
+
+  // Region pages in runs of 16 rows out of 24, on the same rows of both
+  // banks, so that both scans meet runs of demotable pages together.
+  task automatic limit_setup(int rows);
+    limit_reg_write(ADDR_SAMPLE, 0);
+    limit_reg_write(ADDR_RATIO, 7);
+    limit_reg_write(ADDR_EPOCH, 8192);
+    limit_reg_write(ADDR_TICK, 32'h7F0C);
+    for (int region = 0; region < REGIONS; region++)
+      limit_reg_write(ADDR_TARGET + 4*region, (region == LIMIT_REGION) ? 0 : 255);
+    foreach (protected_row[bank, row])
+      protected_row[bank][row] = 1'b0;
+    for (int row = 0; row < rows; row++)
+      if (limit_row(row))
+        for (int bank = 0; bank < 2; bank++) begin
+          push_single(bank, make_page(bank, row, bank, 1, 0), 6'(LIMIT_REGION), 1'b0, 1'b1);
+          protected_row[bank][row] = 1'b1;
+        end
+    push_idle(4);
+    wait_slots();
+  endtask
+
+  // new pages of the region in rows between the runs, for samples in the epoch
+  task automatic limit_refresh(int count);
+    for (int index = 0; index < count; index++) begin
+      push_single(previous_tracker, free_page(previous_tracker, 1, 0), 6'(LIMIT_REGION), 1'b0,
+                  1'b1);
+      push_idle(1);
+      previous_tracker = !previous_tracker;
+    end
+    wait_slots();
+  endtask
+
+  task automatic wait_clearings(int count, int limit = 40000);
+    for (int cycles = 0; cycles < limit && sb.limit.epochs.size() < count; cycles++)
+      @(negedge clk_core);
+    if (sb.limit.epochs.size() < count)
+      fail($sformatf("clearing cycle %0d never reached", count));
+  endtask
+
+  task automatic wait_grants(int count, int limit = 4000);
+    int target;
+    target = sb.limit.grants + count;
+    for (int cycles = 0; cycles < limit && sb.limit.grants < target; cycles++)
+      @(negedge clk_core);
+  endtask
+
+  task automatic wait_reached(int limit = 4000);
+    for (int cycles = 0; cycles < limit && !sb.limit.reached(); cycles++)
+      @(negedge clk_core);
+  endtask
+
+  // grants in the epoch that ended with clearing `index` since the start
+  function automatic int epoch_grants(int index);
+    if (limit_epoch_base + index >= sb.limit.epochs.size())
+      return -1;
+    return sb.limit.epochs[limit_epoch_base + index].grants;
+  endfunction
+
+  function automatic void expect_epoch(int index, int grants, string what);
+    int seen;
+    seen = epoch_grants(index);
+    if (seen != grants)
+      fail($sformatf("%s: epoch %0d made %0d demotions, expected %0d", what, index, seen, grants));
+  endfunction
+
+  // Longest cyclic run of rows in one bank that hold no page of the region,
+  // which bounds the wait of a running scan for its next grant.
+  function automatic int resume_bound();
+    int longest;
+    longest = 0;
+    for (int bank = 0; bank < 2; bank++) begin
+      int run;
+      run = 0;
+      for (int step = 0; step < 2 * TRACKER_ROWS; step++) begin
+        tracker_row_t entry;
+        entry = sb.tracker.rows[bank][step % TRACKER_ROWS];
+        if (entry.valid && entry.region == LIMIT_REGION)
+          run = 0;
+        else
+          run++;
+        if (run > longest)
+          longest = run;
+      end
+    end
+    return 2 * longest + 32;
+  endfunction
+
+  // A write that takes the limit off must restart the stopped scans where
+  // they stood, so the next grant comes within one gap of the region's pages.
+  task automatic limit_resume(int value, string what);
+    int     bound;
+    int     first;
+    longint landed;
+    bound  = resume_bound();
+    first  = sb.limit.grants;
+    limit_write(value);
+    wait_landing();
+    landed = limit_landing;
+    for (int cycles = 0; cycles < bound && sb.limit.grants == first; cycles++)
+      @(negedge clk_core);
+    if (sb.limit.grants == first)
+      fail($sformatf("%s: no demotion within %0d cycles after the limit of %0d landed", what,
+                     bound, value));
+    else if (sb.grant_region != LIMIT_REGION)
+      fail($sformatf("%s: first demotion after the limit is of region %0d", what,
+                     sb.grant_region));
+    else
+      note($sformatf("%s: first demotion %0d cycles after the landing", what,
+                     sb.limit.last_grant - landed));
+  endtask
+
+  // STATUS read with each bit compared while the model held it through the
+  // transfer
+  int status_compared[4];
+
+  task automatic limit_status(string where);
+    bit [31:0] data;
+    longint    asked;
+    int        grants_before;
+    bit        owed;
+    asked         = now_cycle;
+    grants_before = sb.limit.grants;
+    reg_call(1'b0, ADDR_STATUS, 0, data);
+    if (sb.limit.reached_change <= asked) begin
+      if (sb.limit.reached())
+        status_compared[3]++;
+      else
+        status_compared[1]++;
+      if (data[3] !== sb.limit.reached())
+        fail($sformatf("STATUS %s reads %h, limit reached is %0d", where, data,
+                       sb.limit.reached()));
+    end
+    owed = sb.excess_owed() > 0 && sb.demote_enabled;
+    if (sb.limit.grants == grants_before && !sb.walk_active && now_cycle - sb.walk_end_cycle > 40 &&
+        sb.demote_enable_known) begin
+      if (owed)
+        status_compared[2]++;
+      else
+        status_compared[0]++;
+      if (data[2] !== owed)
+        fail($sformatf("STATUS %s reads %h, demotions owed is %0d", where, data, owed));
+    end
+  endtask
+
+  task automatic wait_budget(int region, int limit = 40000);
+    for (int cycles = 0; cycles < limit && sb.budget_seen[region] < sb.walk_start_seen; cycles++)
+      @(negedge clk_core);
+  endtask
+
+  task automatic test_limit_epoch();
+    int clearing_grants;
+    int aimed;
+    int base;
+
+    // limit of one from the first walk on
+    limit_setup(TRACKER_ROWS);
+    limit_epoch_base = sb.limit.epochs.size();
+    limit_write(1);
+    limit_reg_write(ADDR_CTRL, 3);
+    wait_walks(1);
+    limit_refresh(4);
+    wait_reached();
+    limit_status("with a limit of one reached");
+    wait_clearings(limit_epoch_base + 1);
+    limit_refresh(4);
+    wait_clearings(limit_epoch_base + 2);
+    expect_epoch(0, 1, "limit of one, walk grants");
+    expect_epoch(1, 1, "limit of one");
+
+    // a middle value written above the count, mid-epoch
+    wait_grants(1);
+    wait_core(200);
+    limit_resume(37, "limit raised to 37");
+    limit_refresh(4);
+    wait_reached();
+    limit_status("with a limit of 37 reached");
+    wait_clearings(limit_epoch_base + 3);
+    wait_reached();
+    expect_epoch(2, 37, "limit raised to 37 mid-epoch");
+    note($sformatf("limit reached by a grant right after another in %0d epochs",
+                   sb.back_to_back_reached));
+
+    // A limit of two written below the count, demotion off until the walk
+    // starts, so that the walk makes both grants of its epoch.
+    limit_write(2);
+    wait_core(300);
+    limit_status("with a limit written below the count");
+    limit_reg_write(ADDR_CTRL, 1);
+    wait_clearings(limit_epoch_base + 4);
+    expect_epoch(3, 37, "limit of 37 after a lower write");
+    limit_refresh(4);
+    for (int cycles = 0; cycles < 20000 && !sb.walk_active; cycles++)
+      @(negedge clk_core);
+    limit_reg_write(ADDR_CTRL, 3);
+    base = sb.limit.grants;
+    wait_budget(REGIONS - 1);
+    if (sb.limit.grants - base != 2)
+      fail($sformatf("limit of two: %0d demotions in the walk", sb.limit.grants - base));
+    limit_refresh(4);
+    wait_clearings(limit_epoch_base + 6);
+    expect_epoch(4, 2, "limit of two, demotions in the walk");
+    expect_epoch(5, 2, "limit of two, after the clearing cycle");
+
+    // Grants through the clearing cycle. The limit is raised just before the
+    // walk ends, so that the scans run across the clearing cycle and the new
+    // epoch then reaches the raised limit.
+    clearing_grants = 0;
+    aimed           = 0;
+    for (int trial = 0; trial < 3; trial++) begin
+      int     index;
+      longint clearing;
+      limit_refresh(4);
+      for (int cycles = 0; cycles < 20000 && !sb.walk_active; cycles++)
+        @(negedge clk_core);
+      wait_budget(AIM_REGION);
+      index = sb.limit.epochs.size() - limit_epoch_base;
+      if (aim_span == 0) begin
+        wait_clearings(limit_epoch_base + index + 1);
+        aim_span = sb.limit.epochs[$].cycle - sb.budget_seen[AIM_REGION];
+        continue;
+      end
+      clearing = sb.budget_seen[AIM_REGION] + aim_span;
+      limit_write(sb.limit.count + 24, clearing - 16 - trial);
+      wait_clearings(limit_epoch_base + index + 1);
+      if (sb.limit.epochs[$].cycle != clearing)
+        fail($sformatf("clearing cycle %0d, %0d expected from the walk", sb.limit.epochs[$].cycle,
+                       clearing));
+      aimed++;
+      if (sb.limit.epochs[$].clearing_grant)
+        clearing_grants++;
+      wait_reached();
+      if (sb.limit.count != sb.limit.limit)
+        fail($sformatf("epoch after clearing cycle %0d stopped at %0d of %0d demotions", clearing,
+                       sb.limit.count, sb.limit.limit));
+      limit_write(2);
+    end
+    note($sformatf("%0d aimed clearing cycles, %0d with a grant", aimed, clearing_grants));
+    if (clearing_grants == 0)
+      fail("no grant in a clearing cycle");
+
+    // commands queued behind a low mig_ready across the clearing cycle
+    mig_mode = 1;
+    limit_write(sb.limit.count + 30);
+    limit_refresh(4);
+    wait_core(400);
+    if (sb.limit.reached())
+      fail("limit reached while the migration queue is full");
+    limit_status("with the migration queue full");
+    base = sb.limit.epochs.size();
+    wait_clearings(base + 1);
+    wait_core(300);
+    if (sb.limit.count != 0)
+      fail($sformatf("%0d demotions granted behind a full migration queue", sb.limit.count));
+    mig_mode = 0;
+    wait_reached();
+    if (sb.limit.count != sb.limit.limit)
+      fail($sformatf("epoch after a full migration queue stopped at %0d of %0d demotions",
+                     sb.limit.count, sb.limit.limit));
+    limit_status("after the migration queue drained");
+
+    // core resets in mid-epoch with a limit set
+    reset_with_limit();
+  endtask
+
+  // A core reset with the limit reached clears the limit and the count, so a
+  // limit of two leaves STATUS[3] at 0, and with no limit the walk after it
+  // leads to all that is owed being demoted.
+  task automatic reset_with_limit();
+    int base;
+    int excess;
+    limit_reg_write(ADDR_CTRL, 3);
+    limit_write(3);
+    wait_reached();
+    #(core_period * 0.37);
+    pulse_resets(1'b1, 1'b0);
+    push_first_credit_traffic();
+    wait_ready();
+    limit_expect(ADDR_STATUS, 1, "STATUS after a core reset with a limit set");
+    limit_expect(ADDR_LIMIT, 0, "DEMOTE_LIMIT after a core reset");
+    limit_expect(ADDR_DEMOTIONS, 0, "DEMOTIONS after a core reset");
+    limit_write(2);
+    wait_landing();
+    limit_status("with a limit of two after a core reset");
+    limit_write(0);
+    limit_setup(TRACKER_ROWS / 16);
+    base = sb.limit.epochs.size();
+    limit_reg_write(ADDR_CTRL, 3);
+    wait_walks(1);
+    excess = sb.excess_epoch[LIMIT_REGION];
+    wait_core(3000);
+    note($sformatf("after the core reset: excess %0d, %0d demotions, %0d grants counted", excess,
+                   sb.demotions_region_total(LIMIT_REGION), sb.limit.count));
+    limit_write(sb.limit.count + 1);
+    wait_landing();
+    limit_status("with a limit above the count after a core reset");
+    limit_write(sb.limit.count / 2);
+    wait_landing();
+    limit_status("with a limit below the count and nothing owed");
+    if (status_compared[3] == 0 || status_compared[0] == 0)
+      fail("limit reached with nothing owed not read");
+    limit_reg_write(ADDR_CTRL, 1);
+    wait_clearings(base + 1);
+    if (excess <= 30)
+      fail($sformatf("excess of %0d too small after a core reset", excess));
+    if (sb.demotions_region_total(LIMIT_REGION) != excess)
+      fail($sformatf("%0d demotions with no limit after a core reset, for an excess of %0d",
+                     sb.demotions_region_total(LIMIT_REGION), excess));
+  endtask
+
+  // Limit writes that land in the cycle of a grant, at, below and just above
+  // the count, while both scans grant back to back. The count never clears,
+  // because the epoch is made long after the first walk.
+  task automatic test_limit_writes();
+    int kinds[3];
+    int stopped;
+    int lead;
+
+    limit_setup(TRACKER_ROWS);
+    limit_write(1);
+    limit_reg_write(ADDR_CTRL, 3);
+    wait_walks(1);
+    limit_reg_write(ADDR_EPOCH, 32'hFFFF_FFFF);
+    wait_reached();
+    limit_status("with a limit of one reached");
+
+    lead = 10;
+    for (int trial = 0; trial < 48; trial++) begin
+      int     offset;
+      int     value;
+      int     asked;
+      landing_record_t landed;
+      limit_resume((trial % 4 == 3) ? sb.limit.count + 12 : 0, $sformatf("trial %0d resume", trial));
+      wait_grants(2, 400);
+      wait_core($urandom_range(3));
+
+      // aim at the count in the landing cycle, from the grants made while
+      // the last write was in flight
+      @(negedge clk_reg);
+      asked  = sb.limit.count;
+      offset = trial % 6 - 2;
+      value  = asked + lead + 1 + offset;
+      limit_reg_write(ADDR_LIMIT, value);
+      wait_landing();
+      landed = sb.limit.landings[$];
+      if (trial % 4 != 3)
+        lead = landed.count - asked;
+      if (landed.granted) begin
+        if (value < landed.count + 1)
+          kinds[0]++;
+        else if (value == landed.count + 1)
+          kinds[1]++;
+        else
+          kinds[2]++;
+      end
+      wait_reached(600);
+      if (!sb.limit.reached())
+        fail($sformatf("trial %0d: limit of %0d not reached", trial, value));
+      wait_core(8);
+    end
+    note($sformatf("writes landing on a grant: %0d below the count, %0d at it, %0d above it",
+                   kinds[0], kinds[1], kinds[2]));
+    if (kinds[0] == 0 || kinds[1] == 0 || kinds[2] == 0)
+      fail("limit writes in the cycle of a grant not covered");
+
+    // below the count in mid-epoch, then more than 5,000 cycles stopped
+    limit_write(sb.limit.count - 5);
+    wait_landing();
+    stopped = sb.limit.grants;
+    wait_core(2000);
+    limit_status("with a limit below the count");
+    wait_core(3600);
+    limit_status("after a long stop");
+    if (sb.limit.grants != stopped)
+      fail("demotion granted under a limit below the count");
+    limit_resume(sb.limit.count + 16, "after a long stop");
+    wait_reached(1200);
+    if (!sb.limit.reached())
+      fail("scans did not go on after a long stop");
+
+    // no limit again
+    limit_resume(0, "limit of zero");
+    wait_core(60);
+    limit_status("with no limit");
+    note($sformatf("STATUS bits compared: limit reached %0d and not %0d, owed %0d and not %0d",
+                   status_compared[3], status_compared[1], status_compared[2],
+                   status_compared[0]));
+    note($sformatf("%0d scan pops judged for a refusal", sb.refusals_judged));
+    if (status_compared[3] == 0 || status_compared[2] == 0 || status_compared[1] == 0)
+      fail("STATUS limit and owed bits not compared");
+    limit_write(1);
+  endtask
+
   // ==========================================================================
   // Run control
   // ==========================================================================
diff -ruN a/tb/tpe_tb_pkg.sv b/tb/tpe_tb_pkg.sv
--- a/tb/tpe_tb_pkg.sv
+++ b/tb/tpe_tb_pkg.sv
@@ -214,6 +214,11 @@
   localparam bit [63:0] LRU_INITIAL = 64'hFEDC_BA98_7654_3210;
   localparam longint    NEVER       = -(64'sd1 << 40);
 
+  // The excess of region 63 is set four edges after its budget write (count
+  // read, acknowledge, excess), and the count clears at the end of the next
+  // cycle.
+  localparam int        CLEAR_AFTER_BUDGET = 5;
+
   typedef struct {
     bit         valid;
     int         row;
@@ -419,6 +424,8 @@
       bit         demoted;
       bit         linked;
       bit         may_demote;
+      bit         refusal_allowed;
+      bit         grant_owed;
       int         link_row;
       int         link_next;
       int         link_freq;
@@ -437,6 +444,8 @@
         demote_seen = now_cycle;
       may_demote = demoted || now_cycle - demote_seen <= 64;
       rule_met   = 1'b0;
+      refusal_allowed = demoted;
+      grant_owed      = 1'b0;
 
       foreach (states[index]) begin
         queue_state state;
@@ -508,6 +517,10 @@
               for (int queue = 0; queue < 8; queue++)
                 step_queue(after, queue, queue == source, queue == source && single,
                            queue == level, row, next_row[row], freq, level);
+              if (scan == 1 && sb.grant_due(bank, row, source, level))
+                grant_owed = 1'b1;
+              else
+                refusal_allowed = 1'b1;
               if (scan == 0)
                 after.walk_last = source;
               after.arrival[row] = now_cycle;
@@ -539,6 +552,11 @@
         lose($sformatf("%0d queue states remain open", states.size()));
       else if (demoted && !rule_met)
         fail($sformatf("bank %0d demoted row %0d although %s", bank, tag_write.row, rule_problem));
+      else if (!refusal_allowed)
+        fail($sformatf("bank %0d passed over row %0d in its demotion scan with %0d of %0d demotions made",
+                       bank, link_next, sb.limit.count, sb.limit.limit));
+      else if (grant_owed)
+        sb.note_refusal_judged();
     endfunction
 
     // Rows on each queue from its head, which must reach exactly the tail
@@ -598,6 +616,12 @@
         return 1'b0;
       end
 
+      // nothing waits below queue 0, and the members are checked on their own
+      if (source == 0) begin
+        demotions_checked++;
+        return 1'b1;
+      end
+
       scan_start = NEVER;
       for (int region = 0; region < REGIONS; region++)
         if (sb.excess_epoch[region] > 0 && sb.excess_cycle[region] > scan_start)
@@ -729,6 +753,22 @@
     int     walks_seen;
     int     budget_writes;
 
+    // demotion limit
+    limit_model limit;
+    int         grants_now;
+    int         grant_bank;
+    int         grant_row;
+    bit [33:0]  grant_page;
+    int         grant_region;
+    int         grant_source;
+    bit         demote_enabled;
+    bit         demote_enable_known;
+    longint     demote_enable_cycle;
+    longint     budget_seen[REGIONS];
+    int         refusals_judged;
+    int         back_to_back_reached;
+    longint     reached_by_grant;
+
     // statistics
     int     accepted;
     int     samples_expected;
@@ -758,6 +798,7 @@
       shadow   = new();
       hist     = new();
       selector = new();
+      limit    = new();
       phase    = PHASE_RESET;
       measure_latency = 1'b1;
       exact_samples   = 1'b0;
@@ -772,6 +813,9 @@
       tick_change_cycle = now_cycle;
       ratio_shift       = 2;
       skips_possible    = 1'b0;
+      demote_enabled      = 1'b0;
+      demote_enable_known = 1'b1;
+      demote_enable_cycle = now_cycle;
       foreach (target_share[region]) begin
         target_share[region] = 0;
         target_copy[region]  = 0;
@@ -822,7 +866,9 @@
       hist.clear();
       selector.start_walk();
       walk_active = 1'b0;
+      limit.reset(now_cycle);
       foreach (budget_rows[region]) begin
+        budget_seen[region]        = NEVER;
         budget_rows[region]        = 0;
         count_macro[region]        = 0;
         excess[region]             = 0;
@@ -1017,6 +1063,7 @@
         hist_write[macro].valid = 1'b0;
       budget_write.valid = 1'b0;
       count_write.valid  = 1'b0;
+      grants_now         = 0;
 
       while (tpe_mem_trace_pkg::events.size() > 0) begin
         tpe_mem_trace_pkg::mem_event_t entry;
@@ -1081,6 +1128,7 @@
       if (count_write.valid)
         count_cycle(count_write.row, count_write.data[27:0]);
       excess_window();
+      limit_cycle();
     endfunction
 
     // ------------------------------------------------------------------------
@@ -1318,6 +1366,11 @@
         return;
       end
       entry = tracker.rows[bank][row];
+      grants_now++;
+      grant_bank   = bank;
+      grant_row    = row;
+      grant_page   = entry.page;
+      grant_region = entry.region;
       if (!entry.valid)
         return;
 
@@ -1612,7 +1665,9 @@
       excess_epoch[region] = excess[region];
       charged[region]      = 0;
 
+      budget_seen[region] = now_cycle;
       if (region == REGIONS - 1) begin
+        limit.schedule_clear(now_cycle + CLEAR_AFTER_BUDGET);
         walk_active    = 1'b0;
         walk_end_cycle = now_cycle;
         walks_seen++;
@@ -1671,6 +1726,57 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Demotion limit
+    // ------------------------------------------------------------------------
+
+    // one cycle of grants, judged with the count and limit of that cycle
+    function void limit_cycle();
+      int count_before;
+      int limit_before;
+      bit granted_before;
+      if (phase != PHASE_READY)
+        return;
+      if (grants_now > 1)
+        fail($sformatf("%0d demotion grants in one cycle", grants_now));
+      count_before   = limit.count;
+      limit_before   = limit.limit;
+      granted_before = limit.last_grant == now_cycle - 1;
+      if (!limit.step(now_cycle, grants_now > 0))
+        fail($sformatf("bank %0d demoted page %h of region %0d with %0d demotions counted against a limit of %0d",
+                       grant_bank, grant_page, grant_region, count_before, limit_before));
+      if (grants_now > 0 && limit.reached() && limit.count == limit.limit && limit.count == count_before + 1) begin
+        reached_by_grant = now_cycle;
+        if (granted_before)
+          back_to_back_reached++;
+      end
+    endfunction
+
+    // A scan pop of a demotable row is refused only by the limit, by a full
+    // migration queue or with demotion disabled. The excess and the enable
+    // are taken as known only well away from their last change.
+    function bit grant_due(int bank, int row, int source, int level);
+      tracker_row_t entry;
+      int           region;
+      entry = tracker.rows[bank][row];
+      if (phase != PHASE_READY || !entry.valid || level > source)
+        return 1'b0;
+      region = entry.region;
+      if (!demote_enabled || !demote_enable_known || now_cycle - demote_enable_cycle < 8)
+        return 1'b0;
+      if (walk_active || now_cycle - walk_end_cycle < 40)
+        return 1'b0;
+      if (excess[region] < 2 || now_cycle - excess_cycle[region] < 40)
+        return 1'b0;
+      if (commands_built - commands_sent > 4)
+        return 1'b0;
+      return !limit.reached();
+    endfunction
+
+    function void note_refusal_judged();
+      refusals_judged++;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Queries
     // ------------------------------------------------------------------------
 
