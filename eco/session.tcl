# ECO session on a routed database

# Sourced with eco_in set to the database, and eco_mode to func or shift. The
# constraints come from the patched tree, since an ECO can add registers to them.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads
if {![info exists eco_mode]} {
  set eco_mode func
}

# Read both corners and the database with its clock tree
source flow/corners.tcl
read_db $eco_in
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(ECO_CONSTRAINTS)] ? $::env(ECO_CONSTRAINTS) : "constraints"}]
read_sdc $constraints/blonde_cfm_$eco_mode.sdc
source $platform/setRC.tcl

# Route and repair with the flow's layers and cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Connect the supply pins of new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
