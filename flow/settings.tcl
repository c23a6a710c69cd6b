# WIRES
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers

# CELLS
# Repair must never add clock gates, bus holders, diodes, fill or decap: gates come only
# from the RTL wrapper and the others from steps of their own.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
