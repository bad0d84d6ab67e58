diff -ruN a/rtl/askeaton.sv b/rtl/askeaton.sv
--- a/rtl/askeaton.sv
+++ b/rtl/askeaton.sv
@@ -108,6 +108,7 @@
   // signals between the domains
   logic        cfg_enable;
   logic        cfg_early_stop;
+  logic [1:0]  cfg_max_iterations;
   logic        cmd_flush_toggle;
   logic        cmd_ack_toggle;
   logic [1:0]  flush_dropped;
@@ -144,6 +145,7 @@
     .smp_valid        (smp_valid),
     .cfg_enable       (cfg_enable),
     .cfg_early_stop   (cfg_early_stop),
+    .cfg_max_iterations(cfg_max_iterations),
     .cmd_flush_toggle (cmd_flush_toggle),
     .cmd_ack_toggle   (cmd_ack_toggle),
     .flush_dropped    (flush_dropped),
@@ -314,6 +316,7 @@
     .cfg_rst_n       (core_cfg_reset_n),
     .test_enable     (scan_en),
     .cfg_early_stop  (cfg_early_stop),
+    .cfg_max_iterations(cfg_max_iterations),
     .cmd_flush_toggle(cmd_flush_toggle),
     .cmd_ack_toggle  (cmd_ack_toggle),
     .flush_dropped   (flush_dropped),
diff -ruN a/rtl/loop_ctrl.sv b/rtl/loop_ctrl.sv
--- a/rtl/loop_ctrl.sv
+++ b/rtl/loop_ctrl.sv
@@ -6,6 +6,7 @@
   input  logic         test_enable,
 
   input  logic         cfg_early_stop,
+  input  logic [1:0]   cfg_max_iterations,
   input  logic         cmd_flush_toggle,
   output logic         cmd_ack_toggle,
   output logic [1:0]   flush_dropped,
@@ -72,6 +73,8 @@
   logic [3:0] passes_next;
   logic       clean;
   logic       early_stop;
+  logic [1:0] max_iterations;
+  logic       last_iteration;
   logic       burst_short;
   logic       burst_long;
   logic       slot_held;
@@ -80,6 +83,8 @@
   logic       rd_slot;
   logic       early_copy;
   logic       early_seen;
+  logic [1:0] max_copy;
+  logic [1:0] max_seen;
   logic       cfg_reset_seen;
 
   logic       take;
@@ -102,16 +107,19 @@
   logic [3:0] bo_rd_en;
   logic [7:0] bo_rd_addr;
 
-  // configuration level, taken on the first edge of a configuration reset and held from the next edge on
+  // configuration levels, taken on the first edge of a configuration reset and held from the next edge on
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       early_copy <= 1'b1;
+      max_copy   <= 2'd3;
     end else if (cfg_rst_n || !cfg_reset_seen) begin
       early_copy <= cfg_early_stop;
+      max_copy   <= cfg_max_iterations;
     end
   end
 
   assign early_seen = (cfg_rst_n || !cfg_reset_seen) ? cfg_early_stop : early_copy;
+  assign max_seen   = (cfg_rst_n || !cfg_reset_seen) ? cfg_max_iterations : max_copy;
 
   // commands
   // The copy follows the toggle on every edge, so a reset of either side neither makes nor
@@ -147,18 +155,20 @@
   end
 
   // outer loop
-  assign take          = (state == IDLE) & slot_full[rd_slot] & ~slot_release[rd_slot] & ~command;
-  assign abandon       = dropping | command;
-  assign passes_next   = passes + 4'd1;
-  assign end_burst     = (early_stop & dec_clean) | (passes[0] & (iteration == 3'd4));
-  assign next_detect   = passes[0] & ~end_burst;
-  assign status_accept = dec_valid & dec_ready & dec_last;
-  assign bo_start      = (state == FINISH) & bo_accepting;
+  // the burst's last iteration is the one that reaches its limit
+  assign take           = (state == IDLE) & slot_full[rd_slot] & ~slot_release[rd_slot] & ~command;
+  assign abandon        = dropping | command;
+  assign passes_next    = passes + 4'd1;
+  assign last_iteration = iteration == {1'b0, max_iterations} + 3'd1;
+  assign end_burst      = (early_stop & dec_clean) | (passes[0] & last_iteration);
+  assign next_detect    = passes[0] & ~end_burst;
+  assign status_accept  = dec_valid & dec_ready & dec_last;
+  assign bo_start       = (state == FINISH) & bo_accepting;
 
   // A dropped burst frees its slot at once. Its pass runs on without effect, and the core may
   // report idle meanwhile, so the root gate can hold the pass until the clock next runs.
   assign release_own = slot_held & (command |
-                                    ((state == DETECT) & det_done & (iteration == 3'd4)) |
+                                    ((state == DETECT) & det_done & last_iteration) |
                                     ((state == DECODE) & dec_done & end_burst));
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -287,15 +297,17 @@
 
   always_ff @(posedge burst_clk or negedge rst_n) begin
     if (!rst_n) begin
-      det_length  <= '0;
-      burst_short <= 1'b0;
-      burst_long  <= 1'b0;
-      early_stop  <= 1'b0;
+      det_length     <= '0;
+      burst_short    <= 1'b0;
+      burst_long     <= 1'b0;
+      early_stop     <= 1'b0;
+      max_iterations <= 2'd3;
     end else begin
-      det_length  <= rd_slot ? slot_length_1 : slot_length_0;
-      burst_short <= slot_short[rd_slot];
-      burst_long  <= slot_long[rd_slot];
-      early_stop  <= early_seen;
+      det_length     <= rd_slot ? slot_length_1 : slot_length_0;
+      burst_short    <= slot_short[rd_slot];
+      burst_long     <= slot_long[rd_slot];
+      early_stop     <= early_seen;
+      max_iterations <= max_seen;
     end
   end
 
diff -ruN a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -27,6 +27,7 @@
   input  logic        smp_valid,
   output logic        cfg_enable,
   output logic        cfg_early_stop,
+  output logic [1:0]  cfg_max_iterations,
   output logic        cmd_flush_toggle,
   input  logic        cmd_ack_toggle,
   input  logic [1:0]  flush_dropped,
@@ -140,13 +141,15 @@
   // levels and toggles to the core, held for the reset hold time
   always_ff @(posedge clk) begin
     if (!held_rst_n) begin
-      cfg_enable       <= 1'b1;
-      cfg_early_stop   <= 1'b1;
-      cmd_flush_toggle <= 1'b0;
+      cfg_enable         <= 1'b1;
+      cfg_early_stop     <= 1'b1;
+      cfg_max_iterations <= 2'd3;
+      cmd_flush_toggle   <= 1'b0;
     end else begin
       if (written[CTRL] && write_strobe[0]) begin
-        cfg_enable     <= write_data[0];
-        cfg_early_stop <= write_data[1];
+        cfg_enable         <= write_data[0];
+        cfg_early_stop     <= write_data[1];
+        cfg_max_iterations <= write_data[3:2];
       end
       if (written[COMMAND] && write_data[0] && !pending) begin
         cmd_flush_toggle <= ~cmd_flush_toggle;
@@ -280,7 +283,7 @@
   always_comb begin
     case (read_index)
       6'(ID):            read_value = 32'h4944_4431;
-      6'(CTRL):          read_value = {30'd0, cfg_early_stop, cfg_enable};
+      6'(CTRL):          read_value = {28'd0, cfg_max_iterations, cfg_early_stop, cfg_enable};
       6'(STATUS):        read_value = {26'd0, held_copy, ~core_rst_n, pending, core_clock_enable, idle_copy};
       6'(IRQ_STATUS):    read_value = {29'd0, irq_status};
       6'(IRQ_ENABLE):    read_value = {29'd0, irq_enable};
