include = "signoff/tga_port.limits.toml"
design = "designs/tga_port.json"

[files]
synth = "build/tga_port/1_synth.v"
def = "build/tga_port/final.def"
gds = "build/tga_port/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories, for the top-level bench that tests this partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tga_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tga_port.shift.sdc"]
