# Routing of the ECO's edits

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_label route
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
source eco/session.tcl
eco_constraints
source eco/route.tcl
source eco/metal_spares.tcl

# Compare with the database that the edit started from
eco_snapshot $::env(ECO_START)
eco_check_cells $eco_label

# Buffer the long nets that spares drive
# The bound runs about 2 mm from the register island to the lanes, which
# broke an antenna rule on its first route and left a slew of nanoseconds.
# A tie net that loses its last load to a buffer is removed on the way.
foreach name [eco_changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match spare_* [[$driver getInst] getName]] && [$net getSigType] ne "CLOCK"
      && [net_span $net] > 1000 * $dbu} {
    buffer_long_net $net $driver
  }
}

eco_route_clean $report_dir
restore_marks
write_db $eco_out
