# Repair after the clock tree

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

# Read both corners and the balanced tree
# The global router runs once in this session, since repair on global-route
# wires stopped with EST-0104 in a session that had routed several times.
source flow/corners.tcl
read_db $build/5_1_balance.odb
set ::clock_tree_built 1
read_sdc constraints/blonde_cfm_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners, on global-route wires
# Hold cells sized on placement estimates in run r08 drove long nets that the
# estimates ran straight over the array, 346 fF against 300 fF.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0.1 -skip_buffer_removal
source flow/buffer_chains.tcl
if {[remove_buffer_chains cts]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose


# Report the tree and the slack at both corners
estimate_parasitics -global_routing
set report_dir $build/reports/5_cts
file mkdir $report_dir
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 3 > $report_dir/skew_$corner.rpt
  report_clock_latency -scenes $corner -digits 3 > $report_dir/latency_$corner.rpt
  puts [format "cts: func %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_clock_latency -scenes slow -digits 3

write_db $build/5_1_cts.odb
