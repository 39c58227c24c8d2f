--- a/constraints/fold_lane.sdc
+++ b/constraints/fold_lane.sdc
@@ -43,10 +43,28 @@
 source /opt/signoff/sdc.tcl
 set outside [expr {0.6 * $period}]
 set_input_delay {*}[at_mean_arrival clk] -max $outside $data_inputs
-set_input_delay {*}[at_mean_arrival clk] -min 0 $data_inputs
 set_output_delay {*}[at_mean_arrival clk] -max $outside $outputs
 set_output_delay {*}[at_mean_arrival clk] -min 0 $outputs
 
+# MINIMUM ARRIVALS
+# Each input group arrives no earlier than these times after the mean clock
+# arrival at the lane's registers. They are the top's earliest arrivals in
+# release 1.1 at FF, the earliest corner, less at least 12 ps, rounded down
+# to 5 ps (ECO 2 note, Budgets). A top that delivers a group earlier breaks
+# the lane's hold.
+foreach {group earliest} {
+  gather_data 25
+  gather_beta 30
+  gather_inverse 20
+  gather_tag 30
+  gather_valid 20
+  gather_arity8 35
+  rst_n 85
+  scan_in 65
+} {
+  set_input_delay {*}[at_mean_arrival clk] -min $earliest [get_ports $group*]
+}
+
 # In mission mode scan_en holds every scan flop on its D input, so no flop
 # takes its scan input and the scan outputs carry data that nothing reads.
 # The chains' ends lie anywhere on the die, so these paths have no setup
