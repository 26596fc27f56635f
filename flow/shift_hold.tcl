# Hold repair in scan shift

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

# Read both corners and the database with the clock tree
# The shift SDC is read in a session of its own, because the functional SDC
# drops the hold checks from the scan inputs and holds scan_en low.
source flow/corners.tcl
read_db $build/5_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/blonde_cfm_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Route globally for the wire loads
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion
estimate_parasitics -global_routing

# Repair hold along the chains
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report the slack at both corners
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "shift_hold: shift %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

write_db $build/5_cts.odb
