# LEF
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach memory $::env(MEMORIES) {
    read_lef [kit_view lef $memory.lef]
}
foreach block $::env(BLOCKS) {
    read_lef $::env(BUILD)/$block/$block.lef
}
