--- a/rtl/edrx_ctrl.sv
+++ b/rtl/edrx_ctrl.sv
@@ -78,7 +78,9 @@
     end
   end
 
-  assign timeout = timer_run && (timer_symbols >= sfd_timeout);
+  // SFD_TIMEOUT = 0 disables the timeout: the SFD state then ends only on
+  // the SFD match, a disable or a reset, and the symbol count wraps.
+  assign timeout = timer_run && (sfd_timeout != 8'd0) && (timer_symbols >= sfd_timeout);
 
   // ==========================================================================
   // Payload size
