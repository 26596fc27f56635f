# Metal-only ECO routing

source flow/post_route.tcl

# Note every cell's place and every net's pins
proc block_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Take the snapshot from the database that the edit started from, when the
# edits were made in an earlier session, or else from the open one
proc eco_snapshot {{start ""}} {
  if {$start eq ""} {
    set block [ord::get_db_block]
  } else {
    set database [odb::dbDatabase_create]
    odb::read_db $database $start
    set block [[$database getChip] getBlock]
  }
  set ::eco_before [block_places $block]
  set ::eco_pins [net_pins $block]
  if {$start ne ""} {
    odb::dbDatabase_destroy $database
  }
  puts "eco: [dict size $::eco_before] cells and [dict size $::eco_pins] nets noted"
}

# Stop on any new, removed, moved or resized cell
# A metal-only revision keeps every cell of the base where it stands, fill
# included, so nothing here may legalize or place.
proc eco_check_cells {label} {
  set changed {}
  set count 0
  set new 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count
    if {[cell_changed $::eco_before $inst]} {
      lappend changed [$inst getName]
      incr new [expr {![dict exists $::eco_before [$inst getName]]}]
    }
  }
  set removed [expr {[dict size $::eco_before] - $count + $new}]
  if {[llength $changed] || $removed} {
    error "$label: [llength $changed] cells new, moved or resized and $removed removed, such as [lrange $changed 0 4]"
  }
}

# List the nets whose pins changed since the snapshot
proc eco_changed_nets {} {
  set changed {}
  dict for {name pins} [net_pins [ord::get_db_block]] {
    if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Count the router's violations in its report
proc drc_count {report} {
  if {![file exists $report]} {
    error "eco route: the router wrote no report $report"
  }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Route the changed nets
# The session's routing layers (Metal2 to Metal5, with pin access on Metal1)
# bound both routers, so no wire reaches TopMetal1. The wires of the changed
# nets are removed, and the global router then routes exactly the nets without
# wires, so that they get new guides and the detailed router routes them from
# scratch. Incremental global routing is not used: in a session that reads
# the database from disk it knew no net as changed, the changed nets kept the
# base's guides, and the detailed router took the bound's wires straight
# across the memories. Returns the nets that break an antenna rule, and stops
# on router violations. The global router's jumpers are not used: on a
# database with detailed wires it checks those wires (GRT-0121), not the new
# guides, so it found nothing to repair on the stand-in's unrouted nets.
proc eco_route {report_dir {suffix ""}} {
  set block [ord::get_db_block]
  set nets [eco_changed_nets]
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: [llength $nets] nets to route again: [lrange $nets 0 9][expr {[llength $nets] > 10 ? " ..." : ""}]"
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion$suffix.rpt
  eco_check_cells "eco route"
  if {![llength $nets]} {
    return {}
  }

  set drc_report $report_dir/drc$suffix.rpt
  set start [clock seconds]
  detailed_route -output_drc $drc_report -output_maze $report_dir/maze$suffix.log -verbose 1
  puts "eco route: detailed route took [expr {[clock seconds] - $start}] s"
  set violations [drc_count $drc_report]
  puts "eco route: $violations router violations"
  if {$violations} {
    error "eco route: the router left $violations violations, see $drc_report"
  }

  set ::eco_pins [net_pins $block]

  # List the nets that break an antenna rule
  # The router also reroutes neighbours of the changed nets, and in eco1's
  # first clean route one of those broke a rule. Such a net is found in the
  # full report and split like a rewired one. Only its violating lines are
  # kept, since the full report runs to over 100 MB.
  set antenna_nets {}
  set found 0
  set violating [check_antennas]
  if {$violating} {
    foreach name $nets {
      set count [check_antennas -net $name]
      if {$count} {
        lappend antenna_nets $name
        incr found $count
      }
    }
  }
  puts "eco route: $violating antenna violations, $found of them on [llength $antenna_nets] rewired nets"
  if {$violating > $found} {
    set full $report_dir/antennas_full$suffix.rpt
    check_antennas -verbose -report_file $full
    set channel [open $full]
    set excerpt [open $report_dir/antennas$suffix.rpt w]
    set name ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^Net: (\S+)} $line -> name]} {
        continue
      }
      if {[string match *VIOLATED* $line]} {
        puts $excerpt "$name: [string trim $line]"
        if {[lsearch -exact $antenna_nets $name] < 0} {
          lappend antenna_nets $name
          puts "eco route: antenna violation on $name, which the router rerouted as a neighbour"
        }
      }
    }
    close $channel
    close $excerpt
    file delete $full
  }
  if {$violating && ![llength $antenna_nets]} {
    error "eco route: $violating antenna violations on nets that the report does not name"
  }
  return $antenna_nets
}
