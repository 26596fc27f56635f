# ECO placement and routing steps

# Note every cell's place and master
proc eco_snapshot {} {
  set ::eco_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

proc eco_changed {inst} {
  set name [$inst getName]
  if {![dict exists $::eco_before $name]} {
    return 1
  }
  return [expr {[dict get $::eco_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Keep cells of other nets out of repair
# Every cell and net outside the scope becomes dont_touch, so repair works only
# on the ECO's own cells and nets. The base's marks are put back afterwards.
proc eco_hold_outside {scope} {
  set ::eco_marked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $scope inst [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::eco_marked $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $scope net [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::eco_marked $net
    }
  }
  puts "eco: [llength $::eco_marked] cells and nets held outside the scope"
}

proc eco_release {} {
  foreach object $::eco_marked {
    $object setDoNotTouch 0
  }
  set ::eco_marked {}
}

# Legalize new and resized cells among the locked others
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![eco_changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route every net of a changed cell again
# The wires of those nets are removed, so that the incremental global route
# gives them new guides and the detailed router routes them from scratch.
proc eco_route {report_dir} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_changed $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets of changed cells to route again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

  set start [clock seconds]
  detailed_route -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log -verbose 1
  puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

  # Repair antennas that the new wires break, and route again
  set round 0
  while {[check_antennas -report_file $report_dir/antennas.rpt] && $round < 3} {
    incr round
    puts "eco: antenna repair round $round"
    repair_antennas -iterations 5
    set start [clock seconds]
    detailed_route -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log -verbose 1
    puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
  }

  set channel [open $report_dir/drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
  puts "eco: $violations router violations"
  if {$violations} {
    error "eco: the router left $violations violations, see $report_dir/drc.rpt"
  }
}
