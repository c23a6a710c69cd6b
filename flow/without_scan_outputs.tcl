# NETLIST FOR THE EQUIVALENCE CHECK
# The reference has no scan outputs, so they are taken off a copy of the netlist.
read_db $::env(IN_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(OUT_NETLIST)
