# Clock tree balance and repair

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

# Read both corners and the database with the built tree
source flow/corners.tcl
read_db $build/5_0_tree.odb
read_sdc constraints/blonde_cfm_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route globally for the tree's wire loads
# Placement estimates run straight over the array, while the wires to the
# south strip detour round its end. Balancing reads global-route wires, which
# are routed again only where the pads changed them, since a full route in
# each pass moved the south strip's arrivals by up to 0.5 ns.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
proc route_and_estimate {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Walk a clock net's loads
# Buffers, delay cells and clock gates pass the clock on; flops and macros are sinks.
proc clock_loads {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_slgcp_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list [$output getNet] $iterm]
        }
      }
    } elseif {$pin in {CLK A_CLK}} {
      lappend sinks $iterm
    }
  }
  return [list $children $sinks]
}

proc sink_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Latest sink arrival under each clock net
proc latest_below {net} {
  lassign [clock_loads $net] children sinks
  set latest ""
  foreach iterm $sinks {
    set arrival [sink_arrival $iterm]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  foreach child $children {
    set below [latest_below [lindex $child 0]]
    if {$below ne "" && ($latest eq "" || $below > $latest)} {
      set latest $below
    }
  }
  dict set ::latest [$net getName] $latest
  return $latest
}

# Choose delay cells for a pad
# The delays are the cells' means in run r11's padded tree at the slow corner.
# Strong buffers start and end each chain. A delay cell driven straight from a
# long tree net took 1.25 ns for its 0.62, and one driving a tree buffer slowed
# that buffer and every sink below it.
proc pad_cells {delay} {
  if {$delay < 0.26} {
    return sg13g2_buf_4
  }
  set cells sg13g2_buf_4
  set delay [expr {$delay - 0.34}]
  while {$delay > 0.80} {
    lappend cells sg13g2_dlygate4sd3_1
    set delay [expr {$delay - 0.62}]
  }
  if {$delay > 0.44} {
    lappend cells sg13g2_dlygate4sd3_1
  } elseif {$delay > 0.20} {
    lappend cells sg13g2_dlygate4sd1_1
  } elseif {$delay > 0.07} {
    lappend cells sg13g2_buf_2
  }
  lappend cells sg13g2_buf_4
  return $cells
}

# Put a chain of delay cells in front of a tree cell's input
proc insert_pad {input cells} {
  set block [ord::get_db_block]
  set net [$input getNet]
  lassign [[$input getInst] getLocation] x y
  $input disconnect
  foreach name $cells {
    incr ::pads
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] clkpad_$::pads]
    set output [odb::dbNet_create $block clkpad_net_$::pads]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $output
  }
  $input connect $net
}

# Pad each branch from the top down
# A branch whose latest sink is early by more than the tolerance gets the
# difference, less what its parents already got, so that a whole subtree is
# padded once near its root. Each pass pads four fifths of the difference,
# because a pad that overshoots cannot be taken back by a later pass.
proc pad_branch {net target added tolerance} {
  set latest [dict get $::latest [$net getName]]
  if {$latest eq ""} {
    return
  }
  lassign [clock_loads $net] children sinks
  foreach child $children {
    lassign $child child_net input
    set below [dict get $::latest [$child_net getName]]
    if {$below eq ""} {
      continue
    }
    set early [expr {$target - $below - $added}]
    set cells {}
    if {$early > $tolerance} {
      set cells [pad_cells [expr {0.8 * $early}]]
    }
    if {[llength $cells]} {
      insert_pad $input $cells
      incr ::padded
      pad_branch $child_net $target [expr {$added + $early}] $tolerance
    } else {
      pad_branch $child_net $target $added $tolerance
    }
  }
}

# Keep leaf buffers beside their sinks
# In run r08 legalization left a leaf in the west channel 750 um from its three
# sinks, and their clock slew reached 180 ps. A leaf buffer more than 100 um
# from the centre of its flops goes back to it and is legalized again.
proc far_leaves {limit} {
  set far {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set x_sum 0
    set y_sum 0
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr flops
    }
    if {$driver eq "" || !$flops || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set x [expr {$x_sum / $flops}]
    set y [expr {$y_sum / $flops}]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $::dbu}]
    if {$distance > $limit} {
      lappend far [list $driver $x $y $distance]
    }
  }
  return $far
}
foreach pass {1 2} {
  set far [far_leaves 100]
  puts "cts: [llength $far] leaf buffers over 100 um from their flops"
  if {![llength $far]} {
    break
  }
  foreach entry $far {
    lassign $entry driver x y distance
    puts [format "cts: %s stood %.0f um from its flops" [$driver getName] $distance]
    $driver setLocation $x $y
  }
  detailed_placement
}

# Balance each clock's sinks
# The tree builder balanced the clock gates' subtrees only coarsely: in run r08
# the gates were reached between 1.01 and 2.73 ns and the flops spread over
# 1.42 ns at the slow corner. Every branch is padded up to a target, in
# four passes. The target is the arrival that
# 99% of the flops precede, so that a few far sinks do not set it.
set ::pads 0
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing
foreach {pass tolerance} {1 0.15 2 0.10 3 0.08 4 0.08 5 {}} {
  set ::padded 0
  if {$tolerance ne ""} {
    global_route -start_incremental
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set root [[$block findBTerm [get_full_name $source]] getNet]
      set ::latest [dict create]
      latest_below $root
      set arrivals [lsort -real [lmap pin [all_registers -clock [get_property $clock name] -edge_triggered -clock_pins] {
        get_property $pin arrival_max_rise
      }]]
      set count [llength $arrivals]
      if {$pass == 1} {
        dict set targets [get_full_name $source] [lindex $arrivals [expr {$count * 99 / 100}]]
      }
      set target [dict get $targets [get_full_name $source]]
      puts [format "cts: balance pass %d, %d %s flops from %.3f to %.3f ns, 1%% over %.3f ns, target %.3f ns" $pass $count \
        [get_property $clock name] [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count * 99 / 100}]] $target]
      if {$tolerance ne ""} {
        pad_branch $root $target 0.0 $tolerance
      }
    }
  }
  if {$tolerance eq ""} {
    break
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  puts "cts: balance pass $pass padded $::padded branches, $::pads delay cells in all"
}
check_placement -verbose

write_db $build/5_1_balance.odb
