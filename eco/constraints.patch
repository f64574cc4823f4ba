ECO revision constraints: hold uncertainty 60 ps and a 1.0 ns transition limit in both modes.

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -3,7 +3,7 @@
 create_clock -name clk -period 8.680 [get_ports clk]
 create_clock -name pclk -period 20.0 [get_ports pclk]
 set_clock_uncertainty -setup 0.26 [all_clocks]
-set_clock_uncertainty -hold 0.04 [all_clocks]
+set_clock_uncertainty -hold 0.06 [all_clocks]
 
 # TEST CONTROLS
 
@@ -27,7 +27,7 @@
 
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
 set_load 0.020 [all_outputs]
-set_max_transition 1.5 [current_design]
+set_max_transition 1.0 [current_design]
 set_max_fanout 8 [current_design]
 
 # DERATES
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -4,7 +4,7 @@
 create_clock -name clk -period 40.0 [get_ports clk]
 create_clock -name pclk -period 40.0 [get_ports pclk]
 set_clock_uncertainty -setup 0.26 [all_clocks]
-set_clock_uncertainty -hold 0.04 [all_clocks]
+set_clock_uncertainty -hold 0.06 [all_clocks]
 
 # TEST CONTROLS
 
@@ -15,7 +15,7 @@
 
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
 set_load 0.020 [all_outputs]
-set_max_transition 1.5 [current_design]
+set_max_transition 1.0 [current_design]
 set_max_fanout 8 [current_design]
 
 # DERATES
