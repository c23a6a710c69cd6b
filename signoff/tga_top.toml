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

[[mode]]
name = "func"
sdc = ["constraints/tga_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tga_top.shift.sdc"]
