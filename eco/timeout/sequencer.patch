--- a/rtl/channel/sequencer.sv
+++ b/rtl/channel/sequencer.sv
@@ -657,7 +657,9 @@
                 end else if (awaiting[d] && !expired[d]) begin
                     elapsed[d] <= elapsed[d] + 1'b1;
                 end
-                expired[d] <= !restart && elapsed[d] >= timeout;
+                // held until a restart, since at a time-out of FFFFFFh the count wraps to zero in the
+                // cycle after it reaches the time-out
+                expired[d] <= !restart && (expired[d] || elapsed[d] >= timeout);
 
                 if (restart || start_poll && poll_die == d) begin
                     poll_wait[d] <= poll_interval;
