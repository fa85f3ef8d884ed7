--- a/constraints/anchoveta_dir_func.sdc
+++ b/constraints/anchoveta_dir_func.sdc
@@ -25,13 +25,15 @@
 set_load 10 [all_outputs]
 
 # Core links
+# The floorplan revision lengthens the mesh links, so the mesh stops take
+# 555 ps of each cycle.
 source /opt/signoff/sdc.tcl
 set core_side [at_mean_arrival clk_core]
 set core_inputs [get_ports -filter "direction == input" {core0_* core1_*}]
 set core_outputs [get_ports -filter "direction == output" {core0_* core1_*}]
-set_input_delay {*}$core_side -max 445 $core_inputs
+set_input_delay {*}$core_side -max 555 $core_inputs
 set_input_delay {*}$core_side -min 0 $core_inputs
-set_output_delay {*}$core_side -max 445 $core_outputs
+set_output_delay {*}$core_side -max 555 $core_outputs
 set_output_delay {*}$core_side -min 0 $core_outputs
 
 # Memory link
