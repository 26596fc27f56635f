# ECO repair on extracted wires

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set spef_dir $::env(ECO_SPEF_DIR)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
source eco/session.tcl
source eco/route.tcl
read_spef -corner slow $spef_dir/slow.spef
read_spef -corner fast $spef_dir/fast.spef
foreach corner {slow fast} {
  puts [format "repair: %s setup wns %.3f, hold wns %.3f before repair" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Read the ECO's cells and nets
set scope [dict create]
set channel [open $::env(ECO_SCOPE)]
while {[gets $channel line] >= 0} {
  dict set scope {*}[split $line " "] 1
}
close $channel
eco_snapshot
global_route -start_incremental

# Repair slew and capacitance of the ECO's own nets
# The margins are 5%, since the wires are extracted for each corner as
# sign-off extracts them. The base's other nets keep what the flow left.
eco_hold_outside $scope
repair_design -slew_margin 5 -cap_margin 5
eco_release

# Repair setup and hold wherever they fail
# Rerouting the ECO's nets moves some of their neighbours' wires too, which
# costs paths outside the ECO a little slack, so every path is open here.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
eco_legalize

# Route again only if repair changed a cell
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  incr changed [eco_changed $inst]
}
puts "repair: $changed cells added or changed"
if {$changed} {
  eco_route $report_dir
} else {
  global_route -end_incremental
}
write_db $eco_out
