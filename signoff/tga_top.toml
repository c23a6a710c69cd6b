include = "signoff/tga_top.limits.toml"
design = "designs/tga_top.json"

[files]
synth = "build/tga_top/1_synth.v"
def = "build/tga_top/final.def"
gds = "build/tga_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PARTITION
[[macro]]
name = "tga_port"
lef = "build/tga_port/tga_port.lef"
gds = "build/tga_port/final.gds"
lib = { slow = "build/tga_port/tga_port_slow.lib", typical = "build/tga_port/tga_port_typ.lib", fast = "build/tga_port/tga_port_fast.lib" }

# PORTS IN THEIR OTHER MODE
# The constraints time the streams and APB in shift too, and the scan pins in func.
[[timing.port]]
name = ["tx*", "rx*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte address bits are not decoded"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops after the floorplan and stitches the chains after global placement"

[[mode]]
name = "func"
sdc = ["constraints/tga_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tga_top.shift.sdc"]
