# ECO session on a routed database

# Sourced with eco_in set to the database, and eco_mode to func or shift. The
# constraints come from the patched tree, since an ECO can add registers to them.
# Keep the count of openroad's -threads unless the flow gives one
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
if {![info exists eco_mode]} {
  set eco_mode func
}

# Read both corners and the database with its clock tree
source flow/corners.tcl
read_db $eco_in
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(ECO_CONSTRAINTS)] ? $::env(ECO_CONSTRAINTS) : "constraints"}]

# Read the constraints once the wires are read
# The port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read. Read before the extracted wires, they
# made it 0.03 ns later than sign-off's in ECO 1 on run r23's base.
proc eco_constraints {} {
  read_sdc $::constraints/blonde_cfm_$::eco_mode.sdc
}
source $platform/setRC.tcl

# Route globally on the flow's layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15

# Keep new wires from crossing the memories north to south
# Over a memory the vertical layers hold its Metal2 obstructions and Metal4
# supply pins, and the detailed router finds no way through them (a wire sent
# across by stale guides shorted to VDD and VSS there 458 times). The global
# router sends the wires round through the channels between the memories.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    foreach layer {Metal2 Metal4} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}
