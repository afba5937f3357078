ECO revision of dcmp: the loader fills a lane's idle table half while the lane
decodes. Applied by 'make eco-rtl' to a copy of rtl/ in build/dcmp_eco/rtl.

--- a/rtl/dcmp_loader.sv
+++ b/rtl/dcmp_loader.sv
@@ -43,7 +43,6 @@
   logic [1:0]  step;
   logic [4:0]  beat;
   logic        own;
-  logic [1:0]  own_lane;
   logic        abort_busy;
   logic [1:0]  abort_lane;
   logic [13:0] first_code;
@@ -66,11 +65,12 @@
   assign table_beat = counts_beat | list_beat;
   assign target = abort_busy ? abort_lane : hdr_lane;
 
+  // A lane is requested only while one of its beats or its abort entry is
+  // here, because the request stops the lane's decode.
   always_comb begin
     ld_request = '0;
     for (int l = 0; l < LANES; l++) begin
-      if ((table_beat & (hdr_lane == 2'(l))) | (own & (own_lane == 2'(l)))
-          | (abort_busy & (abort_lane == 2'(l)))) begin
+      if ((table_beat & (hdr_lane == 2'(l))) | (abort_busy & (abort_lane == 2'(l)))) begin
         ld_request[l] = 1'b1;
       end
     end
@@ -138,7 +138,6 @@
       step <= '0;
       beat <= '0;
       own <= 1'b0;
-      own_lane <= '0;
       abort_busy <= 1'b0;
       abort_lane <= '0;
       hdr_ready <= 1'b0;
@@ -155,7 +154,6 @@
         if (step == 2'd3) begin
           if (counts_beat) begin
             own <= 1'b1;
-            own_lane <= hdr_lane;
             beat <= '0;
           end else begin
             beat <= beat + 5'd1;
--- a/rtl/dcmp_table_port.sv
+++ b/rtl/dcmp_table_port.sv
@@ -1,8 +1,10 @@
 // Table side of one lane: the two table halves (limit and index offset per
 // code length), the active-half select, and the two symbol-table macros with
-// their address registers and entry select. The loader writes only the idle
-// half, and in this revision only while the lane is between tensors; every
-// pair carries its half through the index stage and the address registers.
+// their address registers and entry select. The loader writes the idle half
+// while the lane decodes: hold stops the lane's advance a cycle after the
+// request, so the writes find the address registers empty two cycles later.
+// A loaded flag keeps the lane one table ahead at most, and the lane starts
+// its next tensor, which flips the halves, only once the flag is set.
 module dcmp_table_port (
   input  logic         clk,
   input  logic         rst,
@@ -23,7 +25,10 @@
   /* verilator lint_on UNUSEDSIGNAL */
 
   // lane
+  // The lane's idle state no longer gates the grant.
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic         lane_idle,
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic         tab_flip,
   output logic         tab_active,
   output logic [89:0]  tab_limit,
@@ -55,6 +60,8 @@
   logic        active;
   logic [1:0]  bad;
   logic        hold;
+  logic        loaded;
+  logic        loaded_next;
   logic        look_valid0;
   logic        look_valid1;
   logic        look_half0;
@@ -66,20 +73,28 @@
   logic        idle_in_use;
   logic        write;
 
-  // Loader grant. Once given, it holds for as long as the request stays,
-  // because the lane cannot start a tensor under the hold; the loader raises
-  // its registered ready on that promise.
+  // Loader grant. When the loop advanced in the cycle before hold rose but
+  // not in the one before that, the grant comes in hold's first cycle and
+  // drops in the next, while that pair passes the address registers. From a
+  // beat's third write on, hold has stopped the loop for two cycles, so the
+  // fourth write, which the loader's registered ready has promised, is
+  // always granted. The loader requests a lane only while it has one of the
+  // lane's beats, so a lane with no beat to write is never stopped.
   assign idle_in_use = (pair_valid & (pair_half != active)) | (look_valid0 & (look_half0 != active));
-  assign ld_grant = hold & lane_idle & ~look_valid0 & ~idle_in_use;
+  assign ld_grant = hold & ~loaded & ~look_valid0 & ~idle_in_use;
   assign write = ld_request & ld_grant;
 
+  assign loaded_next = ~tab_flip & (loaded | (write & ld_done));
+
   always_ff @(posedge clk) begin
     if (rst) begin
       hold <= 1'b0;
+      loaded <= 1'b0;
       active <= 1'b0;
       bad <= '0;
     end else begin
-      hold <= ld_request;
+      hold <= ld_request & ~loaded_next;
+      loaded <= loaded_next;
       active <= active ^ tab_flip;
       if (write & ld_done) begin
         bad[~active] <= ld_bad;
@@ -89,10 +104,8 @@
 
   assign tab_active = active;
   assign tab_bad = bad[active];
-  assign tab_hold = hold;
-
-  // Loader writes never meet a decoding lane in this revision.
-  assign tab_stall = 1'b0;
+  assign tab_hold = ~loaded;
+  assign tab_stall = hold;
 
   // Table halves, each on its own clock gate
   logic [89:0]  limit [2];
