diff --git a/constraints/at_speed.sdc b/constraints/at_speed.sdc
--- a/constraints/at_speed.sdc
+++ b/constraints/at_speed.sdc
@@ -70,6 +70,14 @@
 set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pat_clk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks pat_clk]
 
+# BIST request
+# Bound bist_en at its synchronizer to one core period, and drop hold, since
+# the tester drives it with no fixed phase to clk. The rule of 50 ns before
+# the first SRAM access after BIST takes this bound.
+set_input_delay -clock clk 0.0 [get_ports bist_en]
+set_max_delay $core_period -ignore_clock_latency -from [get_ports bist_en]
+set_false_path -hold -from [get_ports bist_en]
+
 # Reset of the pattern link
 # Bound the assertion of rst_n at the pattern-domain reset synchronizer to one core period, and drop hold, since its release is synchronized to pat_clk.
 set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pat_clk]
diff --git a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -1,7 +1,9 @@
 # Functional mode
 
 # Test pins
-# Hold test_mode, scan_en and bist_en low, as the tester does while traffic runs.
-set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]
+# Hold test_mode and scan_en low, as the tester does while traffic runs.
+# bist_en stays free, so that its bound to the BIST request synchronizer is
+# timed in this mode.
+set_case_analysis 0 [get_ports {test_mode scan_en}]
 
 source [file join [file dirname [info script]] at_speed.sdc]
