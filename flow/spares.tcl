# Spare cells

# Sourced on the globally placed block, ahead of scan stitching.
set spare_block [ord::get_db_block]
set dbu [$spare_block getDbUnitsPerMicron]

# Read the plan
set plan_file [open flow/spares.csv]
set tables {}
set header {}
foreach line [split [read $plan_file] "\n"] {
  if {[string match #* $line]} {
    continue
  }
  if {[string trim $line] eq ""} {
    set header {}
    continue
  }
  set fields [split [string trim $line] ,]
  if {![llength $header]} {
    set header $fields
    lappend tables {}
    continue
  }
  if {[llength $fields] != [llength $header]} {
    error "spares: unparsed plan line '$line'"
  }
  set row {}
  foreach key $header value $fields {
    dict set row $key $value
  }
  lset tables end [concat [lindex $tables end] [list $row]]
}
close $plan_file
lassign $tables regions types
if {![llength $regions] || ![llength $types]} {
  error "spares: flow/spares.csv holds no region or no type table"
}
puts "spares: [llength $regions] regions and [llength $types] cell types in the plan"

# Find the memory array and the keep-outs
set keepouts {}
set array_bottom ""
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  if {$array_bottom eq "" || [$box yMin] < $array_bottom} {
    set array_bottom [$box yMin]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lay a lattice over the rows
# Spares stand on every second row and every twentieth site, so an island
# adds about an eighth to the local cell area and legalization moves the
# function's cells little.
set rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set core [$spare_block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set step_x [expr {20 * $site_width}]
set step_y [expr {2 * $row_height}]
set columns [expr {([$core xMax] - $core_x) / $step_x}]
set lattice_rows [expr {([$core yMax] - $core_y) / $step_y}]
set used {}

# Tell whether a lattice point takes a cell
proc lattice_free {i j} {
  global rows keepouts core_x core_y step_x step_y row_height used columns lattice_rows
  if {$i < 0 || $j < 0 || $i >= $columns || $j >= $lattice_rows || [dict exists $used $i,$j]} {
    return 0
  }
  set x [expr {$core_x + $i * $step_x}]
  set y [expr {$core_y + $j * $step_y}]
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $rows $y] {
    lassign $segment low high
    if {$x >= $low && $x + $step_x <= $high} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $step_x > $x1 && $y < $y2 && $y + $row_height > $y1} {
      return 0
    }
  }
  return 1
}

# Take the free lattice points nearest a place, one run of them per cell
proc take_points {x y spans} {
  global core_x core_y step_x step_y used
  set centre_i [expr {int(round(double($x - $core_x) / $step_x))}]
  set centre_j [expr {int(round(double($y - $core_y) / $step_y))}]
  set reach [expr {int(ceil(sqrt([llength $spans] * 2.0))) + 2}]
  while {1} {
    set candidates {}
    for {set i [expr {$centre_i - $reach}]} {$i <= $centre_i + $reach} {incr i} {
      for {set j [expr {$centre_j - $reach}]} {$j <= $centre_j + $reach} {incr j} {
        if {[lattice_free $i $j]} {
          set dx [expr {double($core_x + $i * $step_x - $x)}]
          set dy [expr {double($core_y + $j * $step_y - $y)}]
          lappend candidates [list [expr {hypot($dx, $dy)}] $i $j]
        }
      }
    }
    if {[llength $candidates] >= 3 * [llength $spans] || $reach > 400} {
      break
    }
    set reach [expr {$reach * 2}]
  }
  set taken {}
  set candidates [lsort -real -index 0 $candidates]
  foreach span $spans {
    set found 0
    foreach candidate $candidates {
      lassign $candidate distance i j
      set free 1
      for {set k 0} {$k < $span} {incr k} {
        if {![lattice_free [expr {$i + $k}] $j]} {
          set free 0
        }
      }
      if {$free} {
        for {set k 0} {$k < $span} {incr k} {
          dict set used [expr {$i + $k}],$j 1
        }
        lappend taken [list [expr {$core_x + $i * $step_x}] [expr {$core_y + $j * $step_y}]]
        set found 1
        break
      }
    }
    if {!$found} {
      error "spares: no free lattice point near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
  }
  return $taken
}

# Connect a cell's supply pins
# Later stages connect supplies with global_connect, which cannot reach a
# dont_touch cell, so each spare is connected here, as it is made.
set supply_nets [dict create POWER [$spare_block findNet VDD] GROUND [$spare_block findNet VSS]]
proc connect_supply {inst} {
  global supply_nets
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {[dict exists $supply_nets $kind]} {
      $iterm connect [dict get $supply_nets $kind]
    }
  }
}

# Place a cell at a lattice point in its row's orientation
proc place_spare {inst point} {
  global rows
  lassign $point x y
  $inst setLocation $x $y
  $inst setOrient [lindex [dict get $rows $y] 0 2]
  $inst setPlacementStatus PLACED
}

# Find the anchors
# An anchor is the centroid of the globally placed cells that its pattern
# names. The south strip's pattern names cells on both sides of the array, so
# only those below it count there.
set anchors {}
foreach region $regions {
  set pattern [dict get $region anchor]
  if {$pattern eq ""} {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict get $region below_array] eq "yes" && $y >= $array_bottom} {
      continue
    }
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  if {!$count} {
    error "spares: no placed cell matches $pattern for [dict get $region region]"
  }
  dict set anchors [dict get $region region] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  puts [format "spares: %s anchored at (%.0f, %.0f) um on %d cells" [dict get $region region] \
    [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}] $count]
}

# Spread the sparse points
# The points start on a coarse grid of free places and move as in Lloyd's
# method, with the island anchors held fixed, so that each ends in the middle
# of the free area that it is nearest to.
set sparse_count 0
foreach region $regions {
  if {[dict get $region anchor] eq ""} {
    incr sparse_count [dict get $region points]
  }
}
set samples {}
set sample_step [expr {int(ceil(40.0 * $dbu / $step_x))}]
for {set i 0} {$i < $columns} {incr i $sample_step} {
  for {set j 0} {$j < $lattice_rows} {incr j [expr {$sample_step * $step_x / $step_y}]} {
    if {[lattice_free $i $j]} {
      lappend samples [list [expr {$core_x + $i * $step_x}] [expr {$core_y + $j * $step_y}]]
    }
  }
}
set fixed [dict values $anchors]
set points {}
while {[llength $points] < $sparse_count} {
  set best ""
  set best_distance -1
  foreach sample $samples {
    set nearest 1e18
    foreach centre [concat $fixed $points] {
      set distance [expr {hypot([lindex $sample 0] - [lindex $centre 0], [lindex $sample 1] - [lindex $centre 1])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $best_distance} {
      set best $sample
      set best_distance $nearest
    }
  }
  lappend points $best
}
for {set round 0} {$round < 20} {incr round} {
  set sums [lrepeat $sparse_count {0.0 0.0 0}]
  foreach sample $samples {
    set nearest 1e18
    set owner -1
    foreach centre [concat $fixed $points] index [concat [lrepeat [llength $fixed] -1] [lsearch -all $points *]] {
      set distance [expr {hypot([lindex $sample 0] - [lindex $centre 0], [lindex $sample 1] - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set owner $index
      }
    }
    if {$owner >= 0} {
      lassign [lindex $sums $owner] x_sum y_sum count
      lset sums $owner [list [expr {$x_sum + [lindex $sample 0]}] [expr {$y_sum + [lindex $sample 1]}] [incr count]]
    }
  }
  foreach sum $sums index [lsearch -all $points *] {
    lassign $sum x_sum y_sum count
    if {$count} {
      lset points $index [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
  }
}
puts "spares: $sparse_count sparse points spread over [llength $samples] free places"

# Find each clock's flops
# Each clock net is followed forward through buffers and clock gates from its
# port, and every flop with a reset on the way is kept.
set clock_flops {}
foreach clock {pclk reg_clk} {
  set insts {}
  set nets [list [[$spare_block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      set reset [$inst findITerm RESET_B]
      if {$reset ne "NULL"} {
        if {[$reset getNet] ne "NULL"} {
          lappend insts $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {![llength $insts]} {
    error "spares: no flop with a reset on clock $clock"
  }
  dict set clock_flops $clock $insts
  puts "spares: [llength $insts] flops of $clock with a reset"
}

# Take the reset from the nearest flop of the clock
# A reset net that already has eight loads is passed over for the next
# nearest, so that no reset buffer goes over the fanout limit. The reset
# synchronizers' own flops, on the reset ports, are passed over too, and so
# are flops without a reset, whose RESET_B is tied high: in commit c18c32f's
# placement the request synchronizer's flops were the nearest to the south
# spares, which then took the tie as their reset.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest_reset {clock x y} {
  set best ""
  set best_distance 1e18
  set fallback ""
  foreach inst [dict get $::clock_flops $clock] {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    set net [[$inst findITerm RESET_B] getNet]
    if {[llength [$net getBTerms]] || [tied $net]} {
      continue
    }
    if {$distance < $best_distance} {
      if {[llength [$net getITerms]] < 9} {
        set best $net
        set best_distance $distance
      } elseif {$fallback eq ""} {
        set fallback $net
      }
    }
  }
  return [expr {$best ne "" ? $best : $fallback}]
}

# Insert the islands and the sparse kits
set db [ord::get_db]
set tie_master [$db findMaster sg13g2_tielo]
set scan_enable [[$spare_block findBTerm scan_en] getNet]
set spare_count 0
set untouched {}
set tie_count 0
set tie_reach 0.0
foreach region $regions {
  set name [dict get $region region]
  set groups {}
  if {[dict get $region anchor] eq ""} {
    set groups $points
  } else {
    lappend groups [dict get $anchors $name]
  }

  # Make the cells of each group
  set number [dict create]
  set region_ties 0
  foreach centre $groups {
    set cells {}
    set highs {}
    foreach type $types {
      set master [$db findMaster [dict get $type cell]]
      if {$master eq "NULL"} {
        error "spares: no cell [dict get $type cell] in the library"
      }
      set clock [expr {[string match ff_* [dict get $type type]] ? [string range [dict get $type type] 3 end] : ""}]
      for {set k 0} {$k < [dict get $type $name]} {incr k} {
        lappend cells [list [dict get $type type] $master $clock]
      }
    }
    set spans [lmap cell $cells {expr {([[lindex $cell 1] getWidth] + $step_x - 1) / $step_x}}]
    set spots [take_points {*}$centre $spans]
    set made {}
    foreach cell $cells spot $spots {
      lassign $cell type master clock
      dict incr number $type
      set inst [odb::dbInst_create $spare_block $master spare_${name}_${type}_[expr {[dict get $number $type] - 1}]]
      place_spare $inst $spot
      connect_supply $inst
      incr spare_count
      if {$clock ne ""} {
        [$inst findITerm CLK] connect [[$spare_block findBTerm $clock] getNet]
        [$inst findITerm RESET_B] connect [nearest_reset $clock {*}$spot]
        [$inst findITerm SCE] connect $scan_enable
        set inputs [list [$inst findITerm D]]
      } else {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lappend untouched $inst
        if {[$master getName] eq "sg13g2_tiehi"} {
          lappend highs $inst
        }
        if {![llength $inputs]} {
          continue
        }
      }
      set pin_x 0
      set pin_y 0
      foreach iterm $inputs {
        lassign [$iterm getAvgXY] found x y
        incr pin_x $x
        incr pin_y $y
      }
      lappend made [list [list [expr {$pin_x / [llength $inputs]}] [expr {$pin_y / [llength $inputs]}]] $inputs]
    }

    # Tie the inputs in groups of eight
    # Each group starts at the lowest untied cell and takes the nearest others
    # within 16 um, pin to pin, so that a tie stays within 40 um of its inputs
    # after legalization.
    set untied [lsort -command {apply {{a b} {
      lassign [lindex $a 0] ax ay
      lassign [lindex $b 0] bx by
      return [expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx))}]
    }}} $made]
    set batches {}
    while {[llength $untied]} {
      set untied [lassign $untied seed]
      lassign [lindex $seed 0] seed_x seed_y
      set batch [list $seed]
      set inputs [llength [lindex $seed 1]]
      set near {}
      foreach entry $untied {
        lassign [lindex $entry 0] x y
        set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
        if {$distance <= 16 * $dbu} {
          lappend near [list $distance $entry]
        }
      }
      foreach item [lsort -real -index 0 $near] {
        set entry [lindex $item 1]
        if {$inputs + [llength [lindex $entry 1]] > 8} {
          continue
        }
        lappend batch $entry
        incr inputs [llength [lindex $entry 1]]
        set untied [lsearch -all -inline -not -exact $untied $entry]
      }
      lappend batches $batch
    }
    foreach batch $batches {
      set xs [lmap item $batch {lindex $item 0 0}]
      set ys [lmap item $batch {lindex $item 0 1}]
      set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set tie_x [expr {$core_x + round(($middle - $core_x) / $site_width) * $site_width}]
      set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set tie_y [expr {$core_y + int(($middle - $core_y) / $row_height) * $row_height}]
      foreach shift [list 0 $row_height -$row_height] {
        if {[dict exists $rows [expr {$tie_y + $shift}]]} {
          incr tie_y $shift
          break
        }
      }
      set tie [odb::dbInst_create $spare_block $tie_master spare_tie_${name}_$region_ties]
      set net [odb::dbNet_create $spare_block spare_tie_net_${name}_$region_ties]
      [$tie findITerm L_LO] connect $net
      foreach item $batch {
        foreach iterm [lindex $item 1] {
          $iterm connect $net
          lassign [lindex $item 0] x y
          set tie_reach [expr {max($tie_reach, (abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu))}]
        }
      }
      place_spare $tie [list $tie_x $tie_y]
      connect_supply $tie
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr tie_count
      incr region_ties
    }

    # Give each spare tie high a load
    # Sign-off counts a cell none of whose signal pins is connected as absent,
    # so a spare tie high without a net would count as an added cell once an
    # ECO connected it (run r26). It drives the input of the nearest spare
    # logic cell whose low tie keeps another load. That cell's output is open,
    # so the constant that it sees drives nothing, and the ECO can take the
    # tie's output for a constant 1 or give it to a spare that it frees.
    foreach high $highs {
      set output [$high findITerm L_HI]
      lassign [$output getAvgXY] found high_x high_y
      set best ""
      foreach entry $made {
        foreach iterm [lindex $entry 1] {
          set net [$iterm getNet]
          set cell [$iterm getInst]
          if {$net eq "NULL" || [$cell findITerm CLK] ne "NULL" || [[$cell getMaster] getType] eq "CORE_ANTENNACELL"
              || [llength [$net getITerms]] < 3} {
            continue
          }
          set low_driver ""
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set low_driver [[$other getInst] getMaster]
            }
          }
          if {$low_driver ne $tie_master} {
            continue
          }
          lassign [$iterm getAvgXY] found x y
          set distance [expr {abs($x - $high_x) + abs($y - $high_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $iterm
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        error "spares: no spare logic input for [$high getName]"
      }
      set net [odb::dbNet_create $spare_block spare_tiehi_net_[string range [$high getName] 6 end]]
      set low [$best getNet]
      $low setDoNotTouch 0
      $best disconnect
      $low setDoNotTouch 1
      $output connect $net
      $best connect $net
      $net setDoNotTouch 1
      set tie_reach [expr {max($tie_reach, $best_distance / double($dbu))}]
    }
  }
  puts "spares: $name has [tcl::mathfunc::round [tcl::mathop::+ 0 {*}[dict values $number]]] spare cells"
}

# Keep repair away from the spare logic and its ties
# The flops stay open to change, because the stitcher, port buffering and the
# tree builder must reconnect their scan, enable and clock pins, and OpenDB
# refuses to reconnect a pin of a dont_touch instance.
foreach inst $untouched {
  $inst setDoNotTouch 1
}
puts [format "spares: %d spare cells and %d ties, ties at most %.1f um from their inputs before legalization" \
  $spare_count $tie_count $tie_reach]
