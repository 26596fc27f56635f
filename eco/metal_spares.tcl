# Spare cells of a metal-only ECO

source flow/scan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edits 0

# Lift the dont_touch marks for the session
# The base holds its spares and their ties dont_touch, and OpenDB refuses to
# connect a pin of such a cell or net. restore_marks puts them back before the
# database is written.
set marked {}
foreach item [concat [$block getInsts] [$block getNets]] {
  if {[$item isDoNotTouch]} {
    $item setDoNotTouch 0
    lappend marked $item
  }
}

# Liberty's fanout limit, which sign-off holds
set fanout_limit 8

proc restore_marks {} {
  foreach item $::marked {
    $item setDoNotTouch 1
  }
}

# Find the tie nets and the free spares
# A spare is free while its inputs are on tie nets and its output drives
# nothing, so cells that an ECO cut loose count as well. A spare diode is free
# while its pin is tied. The base's own diodes on long tie nets are left
# there, since those nets broke an antenna rule without them.
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set diode_master sg13g2_antennanp
set spare_masters [list sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1 $diode_master]
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $tie_masters [[$inst getMaster] getName]] >= 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] [$inst getLocation]
      }
    }
  }
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![dict exists $::tie_nets [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

set free [dict create]
foreach master $spare_masters {
  dict set free $master {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $diode_master && ![string match spare_* [$inst getName]]} {
    continue
  }
  if {[dict exists $free $master] && [is_free $inst]} {
    dict lappend free $master $inst
  }
}
dict for {master insts} $free {
  puts "$eco_label: [llength $insts] free $master"
}

# Geometry
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center [$iterm getInst]]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Take the free spare of these masters nearest to a point
# A spare whose taking would leave a tie with no load that any free spare's
# input could replace is passed by for the next nearest: in run r27, ECO 2's
# antenna repair took the context island's last diode on a tie, and sign-off
# counted that tie as a removed cell.
proc take_spare {masters point reach} {
  set options {}
  foreach master $masters {
    foreach inst [dict get $::free $master] {
      lappend options [list [distance [center $inst] $point] [$inst getName] $inst $master]
    }
  }
  set best ""
  foreach option [lsort -integer -index 0 [lsort -index 1 $options]] {
    lassign $option gap name inst master
    if {$gap > $reach} {
      puts [format "$::eco_label: the nearest free %s is %.0f um away, over %.0f um" [join $masters] \
        [expr {double($gap) / $::dbu}] [expr {double($reach) / $::dbu}]]
      return ""
    }
    if {[strands $inst]} {
      puts "$::eco_label: passed by $name, whose tie would keep no load"
      continue
    }
    set best $inst
    set best_gap $gap
    set best_master $master
    break
  }
  if {$best ne ""} {
    set list [dict get $::free $best_master]
    dict set ::free $best_master [lsearch -all -inline -not -exact $list $best]
    puts [format "$::eco_label: took %s, %.0f um away" [$best getName] [expr {double($best_gap) / $::dbu}]]
  }
  return $best
}

# Whether taking a spare would leave one of its ties with no load to keep
proc strands {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $::tie_nets [$net getName]]} {
      continue
    }
    set others 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [$pin getInst] ne $inst} {
        incr others
      }
    }
    if {!$others && [keep_candidate $net $inst] eq ""} {
      return 1
    }
  }
  return 0
}

# Remove a tie net that has lost its last load
# The global router leaves a net of one pin without a guide, and the detailed
# router then stops on the tie's pin (DRT-0222).
# A tie keeps one load where it can, since sign-off counts a cell none of
# whose signal pins is connected as absent: in run r26, 61 ties that ECO 1
# left without a net counted as removed cells. A free spare's input on another
# tie that keeps a load moves to it, in the order that eco/apply.py takes:
# first an input on a tie of the same kind within 40 um; then, within 40 um,
# an input of a free spare logic cell or diode on a tie of the other kind,
# whose output is open so that the constant it sees drives nothing; then
# either within 120 um. A tie's wire carries no timing and its output is a
# transistor's drain, so a longer wire costs only routing.
proc keep_candidate {net {taken ""}} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return ""
  }
  if {![info exists ::spare_insts]} {
    set ::spare_insts {}
    foreach inst [$::block getInsts] {
      if {[string match spare_* [$inst getName]] && [lsearch -exact $::tie_masters [[$inst getMaster] getName]] < 0} {
        lappend ::spare_insts $inst
      }
    }
  }
  set kind [[[$driver getInst] getMaster] getName]
  set here [center [$driver getInst]]
  set best ""
  set best_rank {}
  foreach inst $::spare_insts {
    set gap [distance [center $inst] $here]
    if {$gap > 120 * $::dbu || $inst eq $taken || ![is_free $inst]} {
      continue
    }
    set logic [expr {[$inst findITerm CLK] eq "NULL"}]
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {![$iterm isInputSignal] || $other eq "NULL" || [$other getName] eq [$net getName]} {
        continue
      }
      set loads 0
      set other_kind ""
      foreach pin [$other getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        } elseif {[$pin isOutputSignal]} {
          set other_kind [[[$pin getInst] getMaster] getName]
        }
      }
      if {$loads < 2 || [lsearch -exact $::tie_masters $other_kind] < 0} {
        continue
      }
      set crossed [expr {$other_kind ne $kind}]
      if {$crossed && !$logic} {
        continue
      }
      set rank [list [expr {$gap > 40 * $::dbu}] $crossed $gap]
      if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] || ([lindex $rank 0] == [lindex $best_rank 0]
          && ([lindex $rank 1] < [lindex $best_rank 1]
              || ([lindex $rank 1] == [lindex $best_rank 1] && $gap < [lindex $best_rank 2])))} {
        set best $iterm
        set best_rank $rank
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list $best $best_rank]
}

proc keep_tie {net} {
  set candidate [keep_candidate $net]
  if {$candidate eq ""} {
    return 0
  }
  lassign $candidate best best_rank
  [$best getInst] setDoNotTouch 0
  [$best getNet] setDoNotTouch 0
  $net setDoNotTouch 0
  $best disconnect
  $best connect $net
  lappend ::marked [$best getInst]
  puts [format "%s: %s keeps %s/%s, %.0f um away%s" $::eco_label [$net getName] [[$best getInst] getName] \
    [[$best getMTerm] getName] [expr {double([lindex $best_rank 2]) / $::dbu}] \
    [expr {[lindex $best_rank 1] ? ", of the other kind" : ""}]]
  return 1
}

proc drop_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  if {[keep_tie $net]} {
    return
  }
  puts "$::eco_label: [$net getName] lost its last load and is removed"
  set ::tie_nets [dict remove $::tie_nets [$net getName]]
  set ::marked [lsearch -all -inline -not -exact $::marked $net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}

# Cut a spare's inputs from its tie and give its output a new net
proc use_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $iterm disconnect
      if {$tie ne "NULL"} {
        drop_unloaded $tie
      }
    }
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set output $iterm
    }
  }
  incr ::edits
  set name "eco_$::eco_label\_net_$::edits"
  while {[$::block findNet $name] ne "NULL"} {
    append name _
  }
  set net [odb::dbNet_create $::block $name]
  $output connect $net
  return $net
}

proc input_of {inst} {
  return [first_pin [$inst getITerms] 0]
}

# Put a free buffer between a driver's net and some of its loads
# The buffer must stand within the given share of the net's span of the point
# halfway between the driver and its loads. The loads nearer the buffer than
# the driver move to it, or all of them when none is.
proc split_net {net driver masters share} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    return 0
  }
  set source [pin_point $driver]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [pin_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  set middle [list [expr {([lindex $source 0] + $sum_x / $count) / 2}] [expr {([lindex $source 1] + $sum_y / $count) / 2}]]
  set box [$net getTermBBox]
  set buffer [take_spare $masters $middle [expr {([$box dx] + [$box dy]) * $share}]]
  if {$buffer eq ""} {
    return 0
  }
  set place [center $buffer]
  set moved {}
  foreach iterm $loads {
    if {[distance [pin_point $iterm] $place] < [distance [pin_point $iterm] $source]} {
      lappend moved $iterm
    }
  }
  if {![llength $moved]} {
    set moved $loads
  }
  set output [use_spare $buffer]
  [input_of $buffer] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  set ::last_buffer $buffer
  puts "$::eco_label: [$buffer getName] drives [llength $moved] of [llength $loads] loads of [$net getName]"
  return 1
}

# Take an ECO's far loads off a base cell's net
# A spare that an ECO wired to a base net far from its driver loads that
# driver with its wire: in ECO 2 on run r23's base a spare nand3 in the
# register island, 230 um away, tapped the context memories' write enable,
# whose nor3 then took 1.24 ns instead of 0.44 ns on the memory enable's path.
# A free buffer within reach of the driver takes those loads, so that the
# driver sees one input beside it. Returns the nets that changed.
proc isolate_loads {net driver reach} {
  set source [pin_point $driver]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]
        && [distance [pin_point $iterm] $source] > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    return {}
  }
  set buffer [take_spare {sg13g2_buf_4 sg13g2_buf_2} $source $reach]
  if {$buffer eq ""} {
    return {}
  }
  set output [use_spare $buffer]
  [input_of $buffer] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  puts "$::eco_label: [$buffer getName] takes [llength $far] far spare loads of [$net getName] from its driver"
  return [list [$net getName] [$output getName]]
}

# Split a net over the fanout limit
# Sign-off holds every output to Liberty's fanout limit of eight loads,
# antenna diodes apart. The loads that the ECO wired on, and then the
# farthest, go behind a free buffer near them, eight at most, until the
# driver has eight loads left; in ECO 2 on run r23's base the bound's
# buffers drove 18 loads and base nets took up to 12. Returns the nets that
# changed.
proc cell_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_fanout {net driver} {
  set nets {}
  for {set round 0} {$round < 3} {incr round} {
    set source [pin_point $driver]
    set loads {}
    foreach iterm [cell_loads $net] {
      set own [expr {[string match spare_* [[$iterm getInst] getName]] ? 1 : 0}]
      lappend loads [list $own [distance [pin_point $iterm] $source] $iterm]
    }
    set count [llength $loads]
    if {$count <= $::fanout_limit} {
      break
    }
    set ordered [lsort -decreasing -real -index 1 $loads]
    set ordered [lsort -decreasing -integer -index 0 $ordered]
    set size [expr {min($::fanout_limit, $count - $::fanout_limit + 1)}]
    set group [lmap item [lrange $ordered 0 [expr {$size - 1}]] {lindex $item 2}]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [pin_point $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    set box [$net getTermBBox]
    set buffer [take_spare {sg13g2_buf_4 sg13g2_buf_2} $middle [expr {[$box dx] + [$box dy]}]]
    if {$buffer eq ""} {
      puts "$::eco_label: no free buffer for the fanout of [$net getName]"
      break
    }
    set output [use_spare $buffer]
    [input_of $buffer] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    puts "$::eco_label: [$buffer getName] takes $size of the $count loads of [$net getName]"
    lappend nets [$net getName] [$output getName]
  }
  return $nets
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc net_span {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

# Buffer a long net from its driver onward
# A flop or gate of the smallest drive gives a wire of a millimetre or more
# a slew of nanoseconds, so a free buffer beside the driver takes every load
# first. The buffer's net is then split at its middle while it spans more
# than 800 um. Returns the nets made or changed.
proc buffer_long_net {net driver} {
  set nets [list [$net getName]]
  set master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    set buffer [take_spare {sg13g2_buf_4 sg13g2_buf_2} [pin_point $driver] [expr {150 * $::dbu}]]
    if {$buffer ne ""} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set output [use_spare $buffer]
      [input_of $buffer] connect $net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      puts "$::eco_label: [$buffer getName] takes the [llength $loads] loads of [$net getName] from its driver"
      set net $output
      set driver [output_of $buffer]
      lappend nets [$net getName]
    }
  }
  set splits 0
  while {[net_span $net] > 800 * $::dbu && $splits < 3} {
    if {![split_net $net $driver {sg13g2_buf_4 sg13g2_buf_2} 0.35]} {
      break
    }
    incr splits
    set driver [output_of $::last_buffer]
    set net [$driver getNet]
    lappend nets [$net getName]
  }
  return $nets
}

proc db_pin {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}


# Read the pins that a violation report names
proc violating_pins {check} {
  # report_check_types writes its report and returns nothing, so the report
  # goes to a file that is read back. Until run r24 this read its return
  # value, found no miss in any round, and ECO 2 on run r23's base reached
  # sign-off with 8 slew, 3 capacitance and 22 fanout misses.
  set report $::report_dir/violators_$check.rpt
  report_check_types -$check -violators -digits 4 -no_line_splits > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+(\s+\S+)?\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "$::eco_label: line of the $check report not read: $line"
    }
  }
  return [lsort -unique $pins]
}

# Memory inputs within a margin of their slew limit
proc macro_slew_pins {margin} {
  set report $::report_dir/macro_slew.rpt
  report_check_types -max_slew -max_count 200000 -digits 4 -no_line_splits > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
      if {$slack < $margin * $limit && [string first / $pin] > 0} {
        set iterm [db_pin [sta_pin $pin]]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]
            && [$iterm getSigType] ne "CLOCK" && ![sta::is_clock [sta_pin $pin]]} {
          lappend pins $pin
        }
      }
    } elseif {[regexp {\((VIOLATED|MET)\)} $line]} {
      error "$::eco_label: line of the slew report not read: $line"
    }
  }
  puts "$::eco_label: [llength $pins] memory inputs within [expr {round($margin * 100)}]% of their slew limit"
  return [lsort -unique $pins]
}

# Drive a memory input from a free buffer nearer it than its driver
# The buffer costs the pin's path its delay, so the pin must have setup slack
# to spend.
proc relieve_macro_pin {net iterm} {
  set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set setup [get_property [sta_pin $name] slack_max]
  if {$setup ne "INF" && $setup < 0.5} {
    puts [format "%s: %s has only %.3f ns of setup slack for a buffer" $::eco_label $name $setup]
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set reach [expr {min(250 * $::dbu, 0.8 * [distance [pin_point $driver] [pin_point $iterm]])}]
  set buffer [take_spare {sg13g2_buf_4 sg13g2_buf_2} [pin_point $iterm] $reach]
  if {$buffer eq ""} {
    return 0
  }
  set output [use_spare $buffer]
  [input_of $buffer] connect $net
  $iterm disconnect
  $iterm connect $output
  puts "$::eco_label: [$buffer getName] drives $name"
  return 1
}

proc sta_pin {name} {
  set slash [string last / $name]
  set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  set pin [get_pins $inst_name/[string range $name [expr {$slash + 1}] end]]
  if {[llength $pin] != 1} {
    error "$::eco_label: pin $name of the violation report was not found"
  }
  return $pin
}

# Swap a used spare for a free one of its type nearer its pins
proc swap_spare {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::free $master]} {
    return 0
  }
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [pin_point $other]
      }
    }
  }
  if {![llength $points]} {
    return 0
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set target [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set now [distance [center $inst] $target]
  set nearest ""
  foreach other [dict get $::free $master] {
    if {$nearest eq "" || [distance [center $other] $target] < $nearest_gap} {
      set nearest $other
      set nearest_gap [distance [center $other] $target]
    }
  }
  # Swap only for a gain of at least 50 um
  if {$nearest eq "" || $now - $nearest_gap < 50 * $::dbu} {
    return 0
  }
  set replacement [take_spare [list $master] $target $nearest_gap]
  foreach iterm [$replacement getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set tie [$iterm getNet]
      $iterm disconnect
      if {$tie ne "NULL" && [$iterm isInputSignal]} {
        drop_unloaded $tie
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterm disconnect
    [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
  }
  tie_off $inst
  dict lappend ::free $master $inst
  incr ::edits
  puts [format "$::eco_label: %s takes the place of %s, %.0f um nearer its pins" [$replacement getName] [$inst getName] \
    [expr {double($now - $nearest_gap) / $::dbu}]]
  return 1
}

# Tie a released cell's inputs to the nearest tie net
proc tie_off {inst} {
  set best ""
  dict for {name place} $::tie_nets {
    set gap [distance $place [center $inst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$::block findNet $best]
    }
  }
  puts [format "$::eco_label: %s released, tied to %s %.0f um away" [$inst getName] $best [expr {double($best_gap) / $::dbu}]]
}

# Find the gate pins of a net that break an antenna rule
# The lines of the net's verbose report are kept in the round's report. A
# violation that names no pin stops the stage.
proc antenna_pins {name report} {
  set single [file rootname $report]_net.rpt
  file delete $single
  check_antennas -net $name -verbose -report_file $single
  if {![file exists $single]} {
    error "$::eco_label: check_antennas wrote no report for $name"
  }
  set channel [open $single]
  set kept [open $report a]
  set pins {}
  set pin ""
  set violations 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      incr violations
      puts $kept "$name $pin: [string trim $line]"
      if {$pin ne "" && [lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  close $channel
  close $kept
  file delete $single
  if {$violations && ![llength $pins]} {
    error "$::eco_label: $violations antenna violations on $name name no pin"
  }
  set iterms {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$::eco_label: pin $pin of the antenna report was not found"
    }
    lappend iterms [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  }
  return $iterms
}

# Connect a free spare diode to a net
# The diode leaves its tie net, which is removed when it has no load left.
proc use_diode {diode net} {
  set pin [input_of $diode]
  set tie [$pin getNet]
  $pin disconnect
  if {$tie ne "NULL"} {
    drop_unloaded $tie
  }
  $pin connect $net
  incr ::edits
}

# Give each violating gate a free diode within reach
# Returns the gate pins left without one. A gate beside a diode that this
# call connected shares it.
proc protect_gates {net iterms reach} {
  set left {}
  set placed {}
  foreach iterm $iterms {
    set point [pin_point $iterm]
    set shared 0
    foreach diode $placed {
      if {[distance [center $diode] $point] <= $reach} {
        set shared 1
      }
    }
    if {$shared} {
      continue
    }
    set diode [take_spare [list $::diode_master] $point $reach]
    if {$diode eq ""} {
      lappend left $iterm
      continue
    }
    use_diode $diode $net
    lappend placed $diode
    puts "$::eco_label: [$diode getName] protects [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  }
  return $left
}

# Route the changed nets and repair a net that still breaks an antenna rule
# A free diode within 50 um of each violating gate pin goes on the net first.
# Otherwise a free buffer cuts the wire that charges the gates in two. It may
# stand as far from the net's middle as the net is long, because the split
# net is checked again after its route, for up to three rounds (in eco1 on run
# r21 a buffer 320 um from the middle left the far half still over the limit).
# A gate that neither reaches is given the nearest diode within 200 um, which
# the router joins to the net's long wire.
proc eco_route_clean {report_dir} {
  set antenna_nets [eco_route $report_dir]
  set round 0
  while {[llength $antenna_nets] && $round < 3} {
    incr round
    set report $report_dir/antenna_pins_$round.rpt
    file delete $report
    foreach name $antenna_nets {
      set net [$::block findNet $name]
      set gates [antenna_pins $name $report]
      puts "$::eco_label: round $round, [llength $gates] gates over an antenna rule on $name"
      set gates [protect_gates $net $gates [expr {50 * $::dbu}]]
      if {![llength $gates]} {
        continue
      }
      set driver [driver_of $net]
      if {$driver ne "" && [split_net $net $driver {sg13g2_buf_2 sg13g2_buf_4} 1.0]} {
        continue
      }
      if {[llength [protect_gates $net $gates [expr {200 * $::dbu}]]]} {
        error "$::eco_label: no free diode or buffer to repair the antenna of $name"
      }
    }
    set antenna_nets [eco_route $report_dir _antenna_$round]
  }
  if {[llength $antenna_nets]} {
    error "$::eco_label: antennas left on [join $antenna_nets] after $round rounds"
  }
}
