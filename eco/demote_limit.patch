# ----------------------------------------------------------------------------
# demote_limit.patch
# Release 1.1 demotion limit: RTL, model and testbench
# ----------------------------------------------------------------------------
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
@@ -471,6 +476,12 @@
     .rst              (rst_core),
     .scan_en          (scan_en),
     .demote_enable    (demote_enable),
+    .epoch_pulse      (epoch_pulse),
+    .limit_write      (limit_write),
+    .limit_wr_data    (limit_wr_data),
+    .demote_limit     (demote_limit),
+    .limit_reached    (limit_reached),
+    .demote_owed      (demote_owed),
     .excess_valid     (excess_valid),
     .excess_region    (excess_region),
     .excess_value     (excess_value),
@@ -517,7 +528,9 @@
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
@@ -529,6 +542,8 @@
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
@@ -11,6 +11,14 @@
   input  logic        scan_en,
   input  logic        demote_enable,
 
+  // demotion limit
+  input  logic        epoch_pulse,
+  input  logic        limit_write,
+  input  logic [15:0] limit_wr_data,
+  output logic [15:0] demote_limit,
+  output logic        limit_reached,
+  output logic        demote_owed,
+
   // excess from the selector
   input  logic        excess_valid,
   input  logic [5:0]  excess_region,
@@ -69,12 +77,14 @@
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
@@ -102,16 +112,76 @@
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
