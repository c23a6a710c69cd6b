#!/usr/bin/env python3
"""Writes eco2/patch.v, the release 1.3.1 change as gates of the spares' types.

Each read data bit gets at most two gates behind its released next-state net, and the
gates of one function are spread over the types that a cluster holds: o21ai and a21oi
stand in for nand2 with one input on its tie, which the ECO leaves in place.
"""
import sys

lines = []
count = {"n": 0}
read = set()


def gate(master, **pins):
    count["n"] += 1
    read.update(net for pin, net in pins.items() if pin not in ("X", "Y"))
    body = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    lines.append(f"  {master} g{count['n']:03d} ({body});")


def nand(y, a, b, style=0):
    # Three gates give the same NAND: the plain one, and an o21ai or a21oi with one input low.
    if style == 0:
        gate("sg13g2_nand2_2", A=a, B=b, Y=y)
    elif style == 1:
        gate("sg13g2_o21ai_1", A1=a, A2="1'b0", B1=b, Y=y)
    else:
        gate("sg13g2_a21oi_2", A1=a, A2=b, B1="1'b0", Y=y)


def nor(y, a, b):
    gate("sg13g2_nor2_2", A=a, B=b, Y=y)


def inv(y, a):
    gate("sg13g2_inv_2", A=a, Y=y)


wires = []


def wire(*names):
    wires.extend(names)


# VERDICT PAGE
# 0x10 and 0x14 join the global page: address bits 15 to 5 and 3 low, bit 4 high.
wire("addr_15_14_zero", "addr_13_12_zero", "addr_11_10_zero", "addr_9_8_zero", "addr_7_6_zero", "addr_5_3_zero",
     "high_some", "middle_some", "low_some", "high_zero", "addr4_n", "page_low", "page_n", "page", "take_n", "sel_d_n",
     "keep_n")
nor("addr_15_14_zero", "addr[15]", "addr[14]")
nor("addr_13_12_zero", "addr[13]", "addr[12]")
nor("addr_11_10_zero", "addr[11]", "addr[10]")
nor("addr_9_8_zero", "addr[9]", "addr[8]")
nor("addr_7_6_zero", "addr[7]", "addr[6]")
nor("addr_5_3_zero", "addr[5]", "addr[3]")
nand("high_some", "addr_15_14_zero", "addr_13_12_zero")
nand("middle_some", "addr_11_10_zero", "addr_9_8_zero")
nand("low_some", "addr_7_6_zero", "addr_5_3_zero")
nor("high_zero", "high_some", "middle_some")
inv("addr4_n", "addr[4]")
nor("page_low", "low_some", "addr4_n")
nand("page_n", "high_zero", "page_low")
inv("page", "page_n")
nand("take_n", "start", "page")
inv("sel_d_n", "sel_global_d")
nand("sel_global_next", "sel_d_n", "take_n")
nand("keep_n", "decode_error_d", "take_n")
inv("decode_error_next", "keep_n")

# GLOBAL ACCESS
wire("state1_n", "decoded_n", "live", "access_n", "write_n", "global_write", "global_read")
inv("state1_n", "state[1]")
nand("decoded_n", "state[0]", "state1_n")
nor("live", "decoded_n", "decode_error")
nand("access_n", "live", "sel_global")
inv("write_n", "write")
nor("global_write", "access_n", "write_n")
nor("global_read", "access_n", "write")

# OFFSET BITS
# The released offset registers drive 7, 8 and 6 inputs, against the library's 8, so the
# patch reads bits 0 and 2 through a buffer of its own, and bit 1 from the inverter that
# it already drives.
wire("offset0", "offset1", "offset2")
gate("sg13g2_buf_2", A="offset[0]", X="offset0")
gate("sg13g2_buf_2", A="offset[2]", X="offset2")
inv("offset1", "offset1_n")

# WRITES OF THE PAIR
# 0x10 clears and 0x14 loads, each with its full offset.
wire("upper_zero", "middle_zero", "rest_n", "offset2_n", "pair_offset", "pair_write_n", "offset0_n",
     "clear_verdicts", "load_enables", "clear_verdicts_buffered", "load_enables_buffered")
nor("upper_zero", "offset[5]", "offset[4]")
nor("middle_zero", "offset[3]", "offset1")
nand("rest_n", "upper_zero", "middle_zero")
inv("offset2_n", "offset2")
nor("pair_offset", "rest_n", "offset2_n")
nand("pair_write_n", "global_write", "pair_offset")
inv("offset0_n", "offset0")
nor("clear_verdicts", "pair_write_n", "offset0")
nor("load_enables", "pair_write_n", "offset0_n")
gate("sg13g2_buf_4", A="clear_verdicts", X="clear_verdicts_buffered")
gate("sg13g2_buf_4", A="load_enables", X="load_enables_buffered")

for bit in range(8, 16):
    gate("sg13g2_mux2_2", A0=f"enable[{bit}]", A1=f"wdata[{bit}]", S="load_enables_buffered", X=f"enable_next[{bit}]")

# VERDICT STATUS
# Bit 8+N at a verdict of port N, bit 12+N as well where it failed, each while enabled.
for port in range(4):
    wire(f"ready{port}_n", f"fail{port}")
    inv(f"ready{port}_n", f"verdict_ready[{port}]")
    nor(f"fail{port}", f"ready{port}_n", "verdict_pass")
for bit in range(8, 16):
    port = (bit - 8) % 4
    flag = f"verdict_ready[{port}]" if bit < 12 else f"fail{port}"
    wire(f"clear{bit}_n", f"verdict{bit}_n", f"hold{bit}_n")
    nand(f"clear{bit}_n", "clear_verdicts_buffered", f"wdata[{bit}]")
    nand(f"verdict{bit}_n", flag, f"enable[{bit}]", style=1)
    nand(f"hold{bit}_n", f"status[{bit}]", f"clear{bit}_n", style=2)
    nand(f"status_next[{bit}]", f"hold{bit}_n", f"verdict{bit}_n", style=1)

# READ DATA
# At the pair, bits 15:8 carry the pair and every other bit reads 0. At 0x04 and 0x08
# bits 15:8 read 0. Elsewhere the released next state stands.
wire("pair_read_n", "pair_enable", "pair_status", "global_read_n", "read_low", "irq_offset",
     "irq_read_n", "select_new")
nand("pair_read_n", "global_read", "offset2")
# Fifteen masked bits read it, so two buffers share them out.
wire("pair_read_n_low", "pair_read_n_high")
gate("sg13g2_buf_4", A="pair_read_n", X="pair_read_n_low")
gate("sg13g2_buf_4", A="pair_read_n", X="pair_read_n_high")
nor("pair_enable", "pair_read_n", "offset0_n")
nor("pair_status", "pair_read_n", "offset0")
inv("global_read_n", "global_read")
nor("read_low", "offset2", "global_read_n")
gate("sg13g2_xor2_1", A="offset1", B="offset0", X="irq_offset")
nand("irq_read_n", "read_low", "irq_offset")
nand("select_new", "pair_read_n", "irq_read_n")
for bit in range(8, 16):
    wire(f"from_enable{bit}_n", f"from_status{bit}_n", f"pair_data{bit}")
    nand(f"from_enable{bit}_n", "pair_enable", f"enable[{bit}]", style=2)
    nand(f"from_status{bit}_n", "pair_status", f"status[{bit}]", style=1)
    nand(f"pair_data{bit}", f"from_enable{bit}_n", f"from_status{bit}_n")
    gate("sg13g2_mux2_2", A0=f"rdata_d[{bit}]", A1=f"pair_data{bit}", S="select_new", X=f"rdata_next[{bit}]")
masked = [f"rdata_d[{bit}]" for bit in list(range(8)) + [16, 17, 18]] + [f"rdata_id_d[{index}]" for index in range(4)]
for index, old in enumerate(masked):
    new = old.replace("_d[", "_next[")
    name = "kept" + old.replace("rdata_", "").replace("_d[", "").replace("[", "").replace("]", "")
    wire(name)
    nand(name, old, "pair_read_n_low" if index < 8 else "pair_read_n_high", style=1 + index % 2)
    inv(new, name)

# REFUSAL FOR CORE RESET
# Bit 0 of the APB read data loads 1 where the bridge refuses an access for a core reset:
# the core is not seen up, and the bridge waits for it or meets an access phase. The
# released net idle_not_refused is the bridge idle with no such refusal.
wire("refused", "prdata0_next_n")
nor("refused", "core_up", "idle_not_refused")
nor("prdata0_next_n", "prdata0_d", "refused")
inv("prdata0_next", "prdata0_next_n")

ports = [("input", "[15:3]", "addr"), ("input", "", "start"), ("input", "", "write"), ("input", "[15:8]", "wdata"),
         ("input", "[5:0]", "offset"), ("input", "", "offset1_n"), ("input", "[1:0]", "state"), ("input", "", "sel_global"),
         ("input", "", "decode_error"), ("input", "[15:8]", "status"), ("input", "[15:8]", "enable"),
         ("input", "[3:0]", "verdict_ready"), ("input", "", "verdict_pass"), ("input", "", "sel_global_d"),
         ("input", "", "decode_error_d"), ("input", "[18:0]", "rdata_d"), ("input", "[3:0]", "rdata_id_d"),
         ("input", "", "core_up"), ("input", "", "idle_not_refused"), ("input", "", "prdata0_d"),
         ("output", "", "sel_global_next"), ("output", "", "decode_error_next"), ("output", "[15:8]", "status_next"),
         ("output", "[15:8]", "enable_next"), ("output", "[18:0]", "rdata_next"), ("output", "[3:0]", "rdata_id_next"),
         ("output", "", "prdata0_next")]
header = "// Written by eco2/patch.py: the release 1.3.1 change as gates of the spares' types.\n"
header += "module eco2_patch (" + ", ".join(name for _, _, name in ports) + ");\n"
for direction, width, name in ports:
    header += f"  {direction} {width + ' ' if width else ''}{name};\n"

# Every inner net must have a reader: a gate whose output nothing reads would take a spare
# for nothing.
unread = [name for name in wires if name not in read]
if unread:
    sys.exit(f"eco2/patch.py: nets that no gate reads: {' '.join(unread)}")

with open(sys.argv[1] if len(sys.argv) > 1 else "eco2/patch.v", "w") as out:
    out.write(header)
    for name in wires:
        out.write(f"  wire {name};\n")
    out.write("\n".join(lines) + "\n")
    out.write("endmodule\n")
