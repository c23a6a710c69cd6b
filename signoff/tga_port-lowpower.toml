include = ["signoff/tga_port-lowpower.limits.toml", "signoff/tga_port.feeds.toml"]
design = "designs/tga_port-lowpower.json"

[files]
synth = "build/lowpower/tga_port/1_synth.v"
def = "build/lowpower/tga_port/final.def"
gds = "build/lowpower/tga_port/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories, for the top-level bench that tests this partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# Derived from the top's in constraints/tga_port.func.sdc: the streams get the top's 3.0 ns plus
# the 0.5 ns that the top keeps for its port buffers, the registered trial interface 2.5 ns.
[[timing.port]]
name = ["tx_*", "rx_*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["trial_*", "cal_*", "tpl_*", "cnt_*", "port_idle", "rst_n"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_4"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops after the floorplan and stitches the chains after global placement"

[[mode]]
name = "func"
sdc = ["build/lowpower/src/constraints/tga_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lowpower/src/constraints/tga_port.shift.sdc"]

# DROP-IN
# Release 1.4 replaces release 1.3's partition in the chip, so its outline and every pin stay
# where release 1.3 has them.
[frozen]
start = "build/spares/tga_port/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a drop-in for the partition of release 1.3: same outline, same pins in the same places"
