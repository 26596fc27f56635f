# Clock tree stage

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

# Read both corners and the placed database
source flow/corners.tcl
read_db $build/3_place.odb
read_sdc constraints/blonde_cfm_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the scan enable
# Repair at placement skips scan_en, which the functional SDC holds at 0, and
# left it one net of 5,504 pins. It is repaired here with the case analysis
# lifted, since it switches in test.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Take the memories off the clock
# The tree builder would give the twelve macros a tree of their own, clocked
# apart from their address and capture registers. They hang on the register
# tree once it is built.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend memories [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: took [llength $memories] memory clock pins off the tree"

# Find the memory array
# Only Metal5 crosses the array, so a clock net that runs from one side of it
# to the other detours around one of its ends.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set array_left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set array_right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set array_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set array_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
proc array_side {x y} {
  if {$x < $::array_left || $x > $::array_right} {
    return beside
  }
  return [expr {$y > $::array_top ? "north" : ($y < $::array_bottom ? "south" : "beside")}]
}

# Build one tree per clock
# Leaves hold at most seven sinks, so that each can take one more flop within
# the kit's fanout limit of 8, which binds clock nets too. Without a buffer
# distance the root of a gated tree drove 16 buffers.
# The clock gates are the tree builder's macro sinks, and its default grouped
# them 873 um across, so gates are grouped within 250 um.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 7 \
  -sink_clustering_max_diameter 100 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 250 \
  -distance_between_buffers 300 \
  -repair_clock_nets

# Move tree buffers off the memories
# The tree builder puts some buffers and clock gates over the memory array,
# where no row is left, and legalizing them dragged them up to 240 um away from
# their loads, across the array. Each goes to the centre of its loads first.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    incr loads
  }
  if {$driver eq "" || !$loads || ![string match sg13g2_buf_* [[$driver getMaster] getName]] && ![string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set master [$driver getMaster]
      $driver setLocation [expr {$x_sum / $loads - [$master getWidth] / 2}] [expr {$y_sum / $loads - [$master getHeight] / 2}]
      incr moved
      break
    }
  }
}
puts "cts: moved $moved tree buffers off the memories"

# Bring tree buffers to the side of the array that they drive
# The tree builder moves a buffer that lands on the array to the nearest edge,
# which put leaves north of the array with every sink south of it, each driving
# 0.45 pF around the array's end. A buffer whose loads all lie on the other side
# goes to the centre of its loads. Two passes also bring back the parents of
# moved leaves.
proc clock_net_sides {net} {
  set sides {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sides [array_side $x $y]
  }
  return [lsort -unique $sides]
}
set returned 0
foreach pass {1 2} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set x_sum 0
    set y_sum 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr loads
    }
    if {$driver eq "" || !$loads || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set sides [clock_net_sides $net]
    lassign [$driver getLocation] x y
    set driver_side [array_side $x $y]
    if {[llength $sides] != 1 || $sides eq "beside" || $driver_side eq $sides} {
      continue
    }
    $driver setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
    incr returned
  }
}
puts "cts: brought $returned tree buffers to the side of their loads"

# Split leaves whose sinks lie on both sides of the array
# A leaf that clocked a few sinks across the array gave them 266 ps of slew at
# the typical corner, through the detour around the array's end. Those sinks get
# a buffer of their own at their centre, fed by the leaf.
set split 0
set side_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  set by_side [dict create north {} south {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
    lassign [[$iterm getInst] getLocation] x y
    set side [array_side $x $y]
    if {$side ne "beside"} {
      dict lappend by_side $side $iterm
    }
  }
  if {$driver eq "" || !$sinks || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set north [dict get $by_side north]
  set south [dict get $by_side south]
  if {![llength $north] || ![llength $south]} {
    continue
  }
  lassign [$driver getLocation] x y
  set driver_side [array_side $x $y]
  if {$driver_side eq "north" || ($driver_side eq "beside" && [llength $north] >= [llength $south])} {
    set far $south
  } else {
    set far $north
  }
  incr split
  set buffer [odb::dbInst_create $block $side_master clkbuf_side_$split]
  set far_net [odb::dbNet_create $block clknet_side_$split]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  set x_sum 0
  set y_sum 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
  $buffer setPlacementStatus PLACED
}
puts "cts: split $split leaves across the array"

# Hang each memory on the tree
# Each memory gets a leaf buffer of its own on an ungated net of its clock that
# drives only tree buffers and clock gates, so that no leaf loses its spare
# place. Of the nets whose driver is within 400 um, the one whose arrival, with
# the leaf buffer's 0.15 ns, comes nearest to the registers' mean is taken, so
# that the memory is timed like the registers around it. Taking the earliest
# net clocked the memories 1.5 ns ahead of the window registers and missed hold
# by 2 ns, and counting 1 ps for each um from the driver hung two memories
# 1.9 mm away. Without a net in reach, the nearest is taken.
proc ungated_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads 0
  set no_sinks 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    incr loads
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && ![string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      set no_sinks 0
    }
  }
  if {$driver eq "" || !$no_sinks || $loads >= 8 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
  lappend branches [list $net $driver [ungated_source $net] $arrival]
}
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set register_arrival [dict create]
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_property $clock name] -edge_triggered -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  foreach source [get_property $clock sources] {
    dict set register_arrival [get_full_name $source] [expr {$sum / $count}]
  }
}
foreach memory $memories {
  lassign $memory inst clock
  set pin [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  # Place the buffer outside the halo on the pin's side, and feed it from
  # that side of the array where the tree reaches it
  set box [$inst getBBox]
  set outside [expr {40 * $dbu + 2 * [$leaf_master getHeight]}]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    set leaf_y [expr {[$box yMin] - $outside}]
  } else {
    set leaf_y [expr {[$box yMax] + $outside}]
  }
  set pin_side [array_side $pin_x $leaf_y]
  set best ""
  foreach reach {400 100000} {
    foreach sides [list [list $pin_side beside] {north south beside}] {
      foreach entry $branches {
        lassign $entry parent driver source arrival
        if {$source ne $clock || [llength [$parent getITerms]] > 8} {
          continue
        }
        lassign [$driver getLocation] x y
        if {[array_side $x $y] ni $sides} {
          continue
        }
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$distance > $reach} {
          continue
        }
        set score [expr {$reach == 400 ? abs($arrival + 0.15 - [dict get $register_arrival $clock]) : $distance}]
        if {$best eq "" || $score < $best_score} {
          set best $entry
          set best_score $score
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "cts: no branch of $clock can take [$inst getName]"
  }
  lassign $best parent buffer source arrival

  set name [regsub -all {\W+} [$inst getName] _]
  set leaf [odb::dbInst_create $block $leaf_master clkbuf_memory_$name]
  set net [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf findITerm X] connect $net
  $pin connect $net
  $leaf setLocation $pin_x $leaf_y
  $leaf setPlacementStatus PLACED
  puts [format "cts: %s hangs on %s, %.0f um from its driver, which it reaches at %.2f ns against the registers' %.2f ns" \
    [$inst getName] [$parent getName] $best_distance $arrival [dict get $register_arrival $clock]]
}

write_db $build/5_0_tree.odb
