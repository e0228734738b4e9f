--- a/rtl/ore_regs.sv
+++ b/rtl/ore_regs.sv
@@ -167,6 +167,7 @@
   localparam logic [7:0] AddrHeight    = 8'h0A;
   localparam logic [7:0] AddrLine      = 8'h0B;
   localparam logic [7:0] AddrSamp      = 8'h0C;
+  localparam logic [7:0] AddrStripCtrl = 8'h0D;
   localparam logic [7:0] AddrCoefFirst = 8'h40;
   localparam logic [7:0] AddrCoefLast  = 8'h8F;
 
@@ -297,8 +298,21 @@
     end
   end
 
-  // The eviction guard has no register in the base revision
-  assign cfg_guard = 2'b00;
+  // STRIP CONTROL
+  // GUARD is a plain clk_core register with a write enable, so that it needs no
+  // clock gate of its own. Writes land while busy too, since the strip manager
+  // takes the guard afresh at every compare.
+  logic guard_write;
+
+  assign guard_write = write_access && bus_addr == AddrStripCtrl;
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      cfg_guard <= 2'b00;
+    end else if (guard_write) begin
+      cfg_guard <= bus_wdata[1:0];
+    end
+  end
 
   // COEFFICIENT PORT
   // Addresses 0x40 to 0x8F map to indices 0 to 79 by inverting bit 6.
@@ -347,6 +361,7 @@
       AddrHeight:   read_value = {cfg_h_scale, cfg_h_off};
       AddrLine:     read_value = {cfg_line_scale, cfg_line_off};
       AddrSamp:     read_value = {cfg_samp_scale, cfg_samp_off};
+      AddrStripCtrl: read_value = {30'd0, cfg_guard};
       default: begin
         if (coef_hit) begin
           read_value = {8'd0, coef_rdata};
