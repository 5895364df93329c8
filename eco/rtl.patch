--- a/rtl/cfg_sequencer.sv
+++ b/rtl/cfg_sequencer.sv
@@ -144,8 +144,10 @@
           end
         end
         default: begin
-          // an APB reset drops the acknowledge, and the request falls with it
-          if (!core_request) begin
+          // An APB reset drops the acknowledge, and the request falls with it.
+          // An aborted access does not wait for that fall: the APB reset has
+          // already withdrawn its request, and a new one may be up by now.
+          if (!core_request || aborted) begin
             core_ack <= 1'b0;
             state <= IDLE;
           end else if (apb_in_reset) begin
