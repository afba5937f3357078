Metal revision of dcmp: CONTROL.SERIAL_LOAD at 0x034 brings back the base revision's
table load between tensors, and ID reads 0xDC0D02. Applied by 'make m1-rtl' after
eco/dcmp_eco.patch, to a copy of rtl/ in build/dcmp_m1/rtl.

--- a/rtl/dcmp.sv
+++ b/rtl/dcmp.sv
@@ -165,6 +165,9 @@
   logic [LANES*64-1:0] gr_data;
   logic [LANES-1:0]    gr_last;
 
+  // Load mode from CONTROL
+  logic serial_load;
+
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     // input buffer
     logic        ib_rd_en;
@@ -290,6 +293,7 @@
       .clk          (clk),
       .rst          (rst),
       .scan_en      (scan_en),
+      .serial_load  (serial_load),
       .ld_request   (ld_request[l]),
       .ld_grant     (ld_grant[l]),
       .ld_table_we  (ld_table_we),
@@ -460,6 +464,7 @@
     .pready        (pready),
     .pslverr       (apb_pslverr),
     .irq           (irq),
+    .serial_load   (serial_load),
     .ev_header     (ev_header),
     .ev_early      (ev_early),
     .ev_late       (ev_late),
--- a/rtl/dcmp_apb.sv
+++ b/rtl/dcmp_apb.sv
@@ -1,10 +1,10 @@
 // APB slave and status registers of dcmp.
 // ID, IRQ_ENABLE and IRQ_STATUS live in the APB clock domain and answer at
-// once. The error bits, counters and SCRATCH live in the core domain and are
-// reached by a four-phase request and acknowledge, each synchronized, which
-// holds address and data steady. The core reset is synchronized into the
-// APB domain too, so an access that waits on a core in reset ends with
-// pslverr.
+// once. The error bits, counters, SCRATCH and CONTROL live in the core
+// domain and are reached by a four-phase request and acknowledge, each
+// synchronized, which holds address and data steady. The core reset is
+// synchronized into the APB domain too, so an access that waits on a core in
+// reset ends with pslverr.
 module dcmp_apb #(
   parameter int LANES = 4
 ) (
@@ -24,6 +24,7 @@
   output logic                 pready,
   output logic                 pslverr,
   output logic                 irq,
+  output logic                 serial_load,
 
   input  logic                 ev_header,
   input  logic                 ev_early,
@@ -45,7 +46,7 @@
 
   localparam int ERROR_BITS = 16 + LANES;
   localparam logic [31:0] ERROR_MASK = {{(16 - LANES){1'b0}}, {LANES{1'b1}}, 7'd0, 9'h1FF};
-  localparam logic [31:0] ID_VALUE = {24'hDC0D01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'hDC0D02, 8'(LANES)};
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -60,6 +61,7 @@
   localparam logic [3:0] ADDRESS_PERF_LOAD = 4'hA;
   localparam logic [3:0] ADDRESS_PERF_CLEAR = 4'hB;
   localparam logic [3:0] ADDRESS_SCRATCH = 4'hC;
+  localparam logic [3:0] ADDRESS_CONTROL = 4'hD;
 
   // Core domain
 
@@ -162,6 +164,7 @@
       ADDRESS_PERF_CYCLES:  read_value = perf_cycles;
       ADDRESS_PERF_LOAD:    read_value = perf_load;
       ADDRESS_SCRATCH:      read_value = scratch;
+      ADDRESS_CONTROL:      read_value = {31'd0, serial_load};
       default:              read_value = '0;
     endcase
   end
@@ -201,6 +204,7 @@
       perf_cycles <= '0;
       perf_load <= '0;
       scratch <= '0;
+      serial_load <= 1'b0;
     end else begin
       error_status <= (error_status & ~clear_errors) | error_set_q;
       tensors <= tensors + 32'(sent_event);
@@ -217,6 +221,10 @@
       if (serve && request_write && request_address == ADDRESS_SCRATCH) begin
         scratch <= request_data;
       end
+      // A write while busy completes but leaves the bit as it was.
+      if (serve && request_write && request_address == ADDRESS_CONTROL && !status[0]) begin
+        serial_load <= request_data[0];
+      end
     end
   end
 
@@ -276,7 +284,7 @@
   assign local_access = word_address == ADDRESS_ID || word_address == ADDRESS_IRQ_ENABLE
                      || word_address == ADDRESS_IRQ_STATUS;
   assign core_access = word_address[9:4] == '0 && word_address[3:0] >= ADDRESS_ERROR_STATUS
-                    && word_address[3:0] <= ADDRESS_SCRATCH;
+                    && word_address[3:0] <= ADDRESS_CONTROL;
 
   always_comb begin
     case (word_address)
--- a/rtl/dcmp_table_port.sv
+++ b/rtl/dcmp_table_port.sv
@@ -4,11 +4,14 @@
 // while the lane decodes: hold stops the lane's advance a cycle after the
 // request, so the writes find the address registers empty two cycles later.
 // A loaded flag keeps the lane one table ahead at most, and the lane starts
-// its next tensor, which flips the halves, only once the flag is set.
+// its next tensor, which flips the halves, only once the flag is set. With
+// serial_load set, hold rises only while the lane is idle, so the lane's
+// next tables are written between tensors as in the base revision.
 module dcmp_table_port (
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
+  input  logic         serial_load,
 
   // loader
   input  logic         ld_request,
@@ -25,10 +28,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
 
   // lane
-  // The lane's idle state no longer gates the grant.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic         lane_idle,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic         tab_flip,
   output logic         tab_active,
   output logic [89:0]  tab_limit,
@@ -93,7 +93,7 @@
       active <= 1'b0;
       bad <= '0;
     end else begin
-      hold <= ld_request & ~loaded_next;
+      hold <= ld_request & ~loaded_next & (lane_idle | ~serial_load);
       loaded <= loaded_next;
       active <= active ^ tab_flip;
       if (write & ld_done) begin
