Release 1.2 RTL change: the read-only register SEARCH_STATS at 0x064.
Two 16-bit counters of the receiver's state changes (SEARCH to SFD, and SFD
back to SEARCH on the SFD timeout) in edrx_frame, carried at the top of the
status bundle through the status crossing and read by the APB register file.
make applies it with patch -p1 to a copy of rtl/, so rtl/ stays as frozen.

diff -ru a/rtl/edrx_apb_regs.sv b/rtl/edrx_apb_regs.sv
--- a/rtl/edrx_apb_regs.sv
+++ b/rtl/edrx_apb_regs.sv
@@ -50,6 +50,7 @@
   localparam logic [11:0] ADDR_TIMESTAMP     = 12'h058;
   localparam logic [11:0] ADDR_PHR           = 12'h05C;
   localparam logic [11:0] ADDR_FRAMES        = 12'h060;
+  localparam logic [11:0] ADDR_SEARCH_STATS  = 12'h064;
 
 
   // DRIFT_0 to DRIFT_6 fill the word slots 0x020 to 0x038, and slot 0x03C
@@ -149,6 +150,12 @@
         read_data[15:0]  = status.frame_count;
         read_data[31:16] = status.error_count;
       end
+      ADDR_SEARCH_STATS: begin
+        read_only        = 1'b1;
+        core_side        = 1'b1;
+        read_data[15:0]  = status.detections;
+        read_data[31:16] = status.sfd_timeouts;
+      end
       default: begin
         listed = drift_hit;
         if (drift_hit) begin
diff -ru a/rtl/edrx_ctrl.sv b/rtl/edrx_ctrl.sv
--- a/rtl/edrx_ctrl.sv
+++ b/rtl/edrx_ctrl.sv
@@ -27,6 +27,8 @@
   input  logic          stream_busy,
 
   output edrx_state_e   state,
+  output logic          sfd_entry,
+  output logic          sfd_expiry,
   output logic          srch_run,
   output logic          core_idle,
   output logic          sfd_arm,
@@ -231,6 +233,10 @@
 
   assign core_idle   = state == STATE_IDLE;
 
+  // Search statistics events
+  assign sfd_entry  = (state == STATE_SEARCH) && (state_next == STATE_SFD);
+  assign sfd_expiry = (state == STATE_SFD) && (state_next == STATE_SEARCH);
+
   // The data clock also runs through the SFD symbol that can complete the
   // match, because the demodulator takes its start at the match edge.
   assign data_clk_en = (state == STATE_PHR) || (state == STATE_PAYLOAD) || sfd_near || demod_abort || rs_abort;
diff -ru a/rtl/edrx_frame.sv b/rtl/edrx_frame.sv
--- a/rtl/edrx_frame.sv
+++ b/rtl/edrx_frame.sv
@@ -64,6 +64,8 @@
   // ==========================================================================
 
   edrx_state_e          state;
+  logic                 sfd_entry;
+  logic                 sfd_expiry;
   logic                 sfd_arm;
   logic                 data_clk_en;
   logic                 demod_abort;
@@ -118,6 +120,8 @@
     .phr_length      (phr_length),
     .stream_busy     (stream_busy),
     .state           (state),
+    .sfd_entry       (sfd_entry),
+    .sfd_expiry      (sfd_expiry),
     .srch_run        (srch_run),
     .core_idle       (core_idle),
     .sfd_arm         (sfd_arm),
@@ -317,6 +321,10 @@
   logic                 stat_phr_corrected;
   logic [15:0]          stat_frames;
   logic [15:0]          stat_errors;
+  logic [15:0]          stat_detections;
+  logic [15:0]          stat_sfd_timeouts;
+  logic                 stat_sfd_entry;
+  logic                 stat_sfd_expiry;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -332,6 +340,10 @@
       stat_phr_corrected <= 1'b0;
       stat_frames        <= '0;
       stat_errors        <= '0;
+      stat_detections    <= '0;
+      stat_sfd_timeouts  <= '0;
+      stat_sfd_entry     <= 1'b0;
+      stat_sfd_expiry    <= 1'b0;
     end else begin
       if (det_valid) begin
         stat_det_hit     <= det_hit;
@@ -357,6 +369,20 @@
           stat_errors <= stat_errors + 16'd1;
         end
       end
+
+      // The timeout's next state waits for the SFD match compare, which
+      // leaves no room for the increment in the same cycle, so each state
+      // change is counted one cycle after it.
+      stat_sfd_entry  <= sfd_entry;
+      stat_sfd_expiry <= sfd_expiry;
+
+      if (stat_sfd_entry) begin
+        stat_detections <= stat_detections + 16'd1;
+      end
+
+      if (stat_sfd_expiry) begin
+        stat_sfd_timeouts <= stat_sfd_timeouts + 16'd1;
+      end
     end
   end
 
@@ -388,6 +414,8 @@
     status.phr_corrected = stat_phr_corrected;
     status.frame_count   = stat_frames;
     status.error_count   = stat_errors;
+    status.detections    = stat_detections;
+    status.sfd_timeouts  = stat_sfd_timeouts;
   end
 
 endmodule
diff -ru a/rtl/edrx_pkg.sv b/rtl/edrx_pkg.sv
--- a/rtl/edrx_pkg.sv
+++ b/rtl/edrx_pkg.sv
@@ -65,6 +65,8 @@
 
   // ---------------------------------------------------------------- status, clk side
   typedef struct packed {
+    logic [15:0]         sfd_timeouts;
+    logic [15:0]         detections;
     logic [2:0]          state;
     logic                det_hit;
     logic [BIN_W-1:0]    det_phase;
