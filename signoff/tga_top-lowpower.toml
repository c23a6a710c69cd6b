include = ["signoff/tga_top-lowpower.limits.toml", "signoff/tga_top.feeds.toml"]
design = "designs/tga_top-lowpower.json"

[files]
synth = "build/lowpower/tga_top/1_synth.v"
def = "build/lowpower/tga_top/final.def"
gds = "build/lowpower/tga_top/final.gds"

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
lef = "build/lowpower/tga_port/tga_port.lef"
gds = "build/lowpower/tga_port/final.gds"
lib = { slow = "build/lowpower/tga_port/tga_port_slow.lib", typical = "build/lowpower/tga_port/tga_port_typ.lib", fast = "build/lowpower/tga_port/tga_port_fast.lib" }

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

[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from pclk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte address bits are not decoded"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_csr.irq"]
reason = "APB request to clk, its acknowledge and the interrupt to pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
modes = ["func"]
reason = "core reset pin into its two-flop synchronizer, asynchronous assertion and synchronous release"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.held", "u_apb_reset.meta"]
modes = ["func"]
reason = "APB reset pin into its two-flop synchronizer, asynchronous assertion and synchronous release"

[[crossing]]
scheme = "reset"
from = ["u_bridge.core_up"]
reason = "the core-out-of-reset flag, which follows the synchronized core reset, into a two-flop synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_addr", "u_bridge.request_wdata"]
to = ["u_bridge.access_write", "u_bridge.access_addr", "u_bridge.access_wdata"]
reason = "held stable by the four-phase handshake and loaded in clk only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_hold", "u_bridge.error_hold"]
to = ["u_bridge.prdata", "u_bridge.pslverr"]
reason = "held until the request falls and loaded in pclk only when the synchronized acknowledge arrives"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops after the floorplan and stitches the chains after global placement; at the top each partition's scan inputs then come from the chain instead of the scan pins, and they act only in shift"

[[mode]]
name = "func"
sdc = ["build/lowpower/src/constraints/tga_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lowpower/src/constraints/tga_top.shift.sdc"]

# DROP-IN
# Release 1.4 replaces the top of release 1.3 and 1.3.1 in the chip, so its outline and every
# pin stay where release 1.3 has them.
[frozen]
start = "build/spares/tga_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a drop-in for the top of release 1.3 and 1.3.1: same outline, same pins in the same places"
