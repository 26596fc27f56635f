# Rerouting and extraction on a routed database

# Note every cell's place and master
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Tell a new, moved or resized cell
proc cell_changed {places inst} {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    return 1
  }
  return [expr {[dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Legalize changed cells among the locked others
# With lock_others 0 every cell may move.
proc legalize_changed {places {lock_others 1}} {
  set locked {}
  if {$lock_others} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $places $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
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
# gives them new guides and the detailed router routes them from scratch. The
# caller has started the incremental global route. Returns the number of
# violations that the router left.
proc reroute_changed {places label report_dir {suffix ""}} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![cell_changed $places $inst]} {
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
  puts "$label: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion$suffix.rpt
  if {![dict size $touched]} {
    return 0
  }

  set drc_report $report_dir/drc$suffix.rpt
  set start [clock seconds]
  detailed_route -output_drc $drc_report -output_maze $report_dir/maze$suffix.log -verbose 1
  puts "$label: detailed route took [expr {[clock seconds] - $start}] s"

  # Repair antennas that the new wires break, and route again
  set round 0
  while {[check_antennas -report_file $report_dir/antennas$suffix.rpt] && $round < 3} {
    incr round
    puts "$label: antenna repair round $round"
    repair_antennas -iterations 5
    set start [clock seconds]
    detailed_route -output_drc $drc_report -output_maze $report_dir/maze$suffix.log -verbose 1
    puts "$label: detailed route took [expr {[clock seconds] - $start}] s"
  }

  # Count what the router left
  set channel [open $drc_report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
  puts "$label: $violations router violations"
  return $violations
}

# Extract at nominal and write the wires of each corner
# The kit's rules are nominal only. The slow corner takes the capacitance
# times 1.12 and the fast one times 0.88, as sign-off does, which matched
# sign-off's worst setup path to the picosecond in run r09. adjust_rc scales
# the extracted values, not the last adjusted ones, so each factor counts from
# nominal: with 0.88 / 1.12 the fast wires were 0.786 times nominal, and eco1's
# fast hold path read 54 ps better than sign-off's (run r15). The caller must
# not write the database afterwards, because extraction drops the router's
# patches from it.
proc extract_corners {spef_dir {nominal 0}} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  if {$nominal} {
    write_spef $spef_dir/nominal.spef
  }
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef_dir/slow.spef
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $spef_dir/fast.spef
}
