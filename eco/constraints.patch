--- a/constraints/tga_top.shift.sdc
+++ b/constraints/tga_top.shift.sdc
@@ -57,3 +57,9 @@
 set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
 set_input_delay {*}$apb_outside -max 10.0 [get_ports presetn]
 set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]
+
+# REQUEST SYNCHRONIZER
+# In shift the first stage of the request synchronizer loads its scan input, so the APB
+# request never reaches it through D in this mode, and its hold is not checked. Padding
+# that input for hold in shift delayed every request into clk in functional use.
+set_false_path -hold -from [get_cells {u_bridge.request$_DFFE_PP0P_}] -to [get_pins {u_bridge.u_request_sync.meta$_DFF_PP0_/D}]
