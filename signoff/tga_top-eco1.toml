include = ["signoff/tga_top.limits.toml", "signoff/tga_top.feeds.toml"]
design = "designs/tga_top-eco1.json"

[files]
synth = "build/tga_top-eco1/1_synth.v"
def = "build/tga_top-eco1/final.def"
gds = "build/tga_top-eco1/final.gds"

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
sdc = ["build/tga_top-eco1/src/constraints/tga_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/tga_top-eco1/src/constraints/tga_top.shift.sdc"]

# FROZEN RELEASE
# The ECO starts from the routed release top. It adds 16 flops on existing clock leaves,
# removes the four delay cells ahead of the request synchronizer and the gates that fed
# only the replaced inputs of the changed registers (irq and the read data bits 15 to 8),
# and adds the new cones and their repair buffers, which no frozen item lists.
[frozen]
start = "build/tga_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1: the new interrupt registers join the clock tree as sinks, and the ECO removes the request synchronizer's shift-mode delay cells and the dead gates of the replaced cones"
except = [
    # new sinks of the clock tree
    "u_csr.irq_enable[8]$_DFFE_PP0P_", "u_csr.irq_enable[9]$_DFFE_PP0P_",
    "u_csr.irq_enable[10]$_DFFE_PP0P_", "u_csr.irq_enable[11]$_DFFE_PP0P_",
    "u_csr.irq_enable[12]$_DFFE_PP0P_", "u_csr.irq_enable[13]$_DFFE_PP0P_",
    "u_csr.irq_enable[14]$_DFFE_PP0P_", "u_csr.irq_enable[15]$_DFFE_PP0P_",
    "u_csr.irq_status[8]$_DFF_PP0_", "u_csr.irq_status[9]$_DFF_PP0_",
    "u_csr.irq_status[10]$_DFF_PP0_", "u_csr.irq_status[11]$_DFF_PP0_",
    "u_csr.irq_status[12]$_DFF_PP0_", "u_csr.irq_status[13]$_DFF_PP0_",
    "u_csr.irq_status[14]$_DFF_PP0_", "u_csr.irq_status[15]$_DFF_PP0_",
    # delay cells ahead of the request synchronizer
    "hold9317", "hold9318", "hold9319", "hold9320",
    # gates and buffers that fed only the replaced cones
    "_15342_", "_15504_", "_15653_", "_15658_", "_15908_", "_15909_", "_15910_", "_15911_",
    "_15913_", "_15915_", "_15917_", "_15918_", "_15919_", "_15920_", "_15921_", "_15922_",
    "_15923_", "_15924_", "_15925_", "_15926_", "_15927_", "_15928_", "_15929_", "_15931_",
    "_15932_", "_15934_", "_15935_", "_15937_", "_15938_", "_15939_", "_15940_", "_15942_",
    "_15943_", "_15944_", "_15947_", "_15949_", "_15950_", "_15968_", "_16035_", "_16260_",
    "_16266_", "_16268_", "_16269_", "_16297_", "_16298_", "_16301_", "_16302_", "_16303_",
    "_16305_", "_16306_", "_16307_", "_16310_", "_16311_", "_16315_", "_16320_", "_16334_",
    "_16349_", "_16350_", "_16351_", "_16352_", "_16353_", "_16354_", "_16355_", "_16356_",
    "_16357_", "_16358_", "_16359_", "_16360_", "_16361_", "_16362_", "_16367_", "_16384_",
    "_16389_", "_16394_", "_16395_", "_16407_", "_16408_", "_16409_", "_16410_", "_16411_",
    "_16412_", "_16413_", "_16414_", "_16415_", "_16416_", "_16417_", "_16418_", "_16419_",
    "_16420_", "_16421_", "_16422_", "_16423_", "_16424_", "_16426_", "_16428_", "_16429_",
    "_16431_", "_16432_", "_16433_", "_16434_", "_16435_", "_16436_", "_16437_", "_16439_",
    "_16440_", "_16441_", "_16442_", "_16443_", "_16444_", "_16445_", "_16446_", "_16447_",
    "_16448_", "_16449_", "_16450_", "_16451_", "_16453_", "_16454_", "_16455_", "_16458_",
    "_16459_", "_16460_", "_16461_", "_16462_", "_16463_", "_16464_", "_16465_", "_16466_",
    "_16467_", "_16468_", "_16469_", "_16470_", "_16471_", "_16472_", "_16473_", "_16477_",
    "_16480_", "_16481_", "_16482_", "_16483_", "_16484_", "_16485_", "_16486_", "_16487_",
    "_16488_", "_16489_", "_16490_", "_16491_", "_16492_", "_16493_", "_16494_", "_16495_",
    "_16496_", "_16497_", "_16498_", "_16499_", "_16503_", "_16506_", "_16507_", "_16508_",
    "_16509_", "_16510_", "_16511_", "_16512_", "_16513_", "_16514_", "_16517_", "_16518_",
    "_16519_", "_16520_", "_16521_", "_16522_", "_16523_", "_16524_", "_16525_", "_16526_",
    "_16527_", "_16528_", "_16529_", "_16530_", "_16531_", "_16532_", "_16533_", "_16534_",
    "_16535_", "_16536_", "_16538_", "_16541_", "_16542_", "_16545_", "_16546_", "_16547_",
    "_16548_", "_16549_", "_16550_", "_16551_", "fanout6739", "load_slew6711", "load_slew6731", "load_slew6760",
    "rebuffer2347", "rebuffer2980", "rebuffer2984", "rebuffer2987", "rebuffer3046", "rebuffer3047", "rebuffer3048", "rebuffer3049",
    "rebuffer3065", "rebuffer3728", "rebuffer3844", "rebuffer3845", "rebuffer3846", "rebuffer3848", "rebuffer3849", "rebuffer3850",
    "rebuffer3939", "rebuffer3940", "rebuffer3942", "rebuffer3943", "rebuffer3944", "rebuffer3945", "rebuffer3946", "rebuffer3995",
    "rebuffer4052", "rebuffer4065", "rebuffer4066", "rebuffer4068", "rebuffer4069", "rebuffer4070", "rebuffer4120", "rebuffer4167",
    "rebuffer4174", "rebuffer4175", "rebuffer4176", "rebuffer4177", "rebuffer4178", "rebuffer4179", "rebuffer4225", "rebuffer4226",
    "rebuffer4347", "rebuffer4386", "rebuffer5591", "rebuffer5610", "rebuffer5625", "rebuffer5634", "rebuffer5653", "rebuffer5709",
    "rebuffer6947", "rebuffer7934", "rebuffer8008", "rebuffer8104", "rebuffer8105", "remap7059", "remap7069", "remap7139",
    "remap7140", "remap7141", "remap7193", "remap7194", "remap8292", "remap8349", "remap8371",
]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
