# Metal-only ECO repair on extracted wires

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_check [expr {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK)}]
set eco_label [expr {$eco_check ? "check_$eco_mode" : "repair_$eco_mode"}]
set spef_dir $::env(ECO_SPEF_DIR)
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
source eco/session.tcl
source eco/route.tcl
read_spef -corner slow $spef_dir/slow.spef
read_spef -corner fast $spef_dir/fast.spef
eco_constraints
source eco/metal_spares.tcl
# A check round (ECO_CHECK = 1) repairs only what misses its limit on the
# wires that the last round's routing left.
set setup_margin [expr {$eco_check ? 0.0 : 0.05}]
set hold_margin [expr {$eco_check ? 0.0 : 0.03}]
foreach corner {slow fast} {
  puts [format "%s: %s setup wns %.3f, hold wns %.3f before repair" $eco_label $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
eco_snapshot

# Gather the repairs before any edit
# A path that the timer found is no longer valid once a net changes, so every
# pin is noted as a database pin first.
# A memory input within 3% of its slew limit counts as a miss, since the
# router reroutes the neighbours of every changed net: in run r30 both ECO
# revisions ended with a context memory's data input at 0.5998 ns against
# 0.5952 ns after the last round, whose own wires read no miss.
# The timer counts antenna diodes in a net's fanout and sign-off does not, so
# a fanout miss whose net drives no more than eight cells is left.
set macro_margin 0.03
set slew_pins {}
set setup_paths {}
if {$eco_mode eq "func"} {
  foreach check {max_fanout max_slew max_capacitance} {
    foreach name [violating_pins $check] {
      set iterm [db_pin [sta_pin $name]]
      if {$check eq "max_fanout" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"
          && [llength [cell_loads [$iterm getNet]]] <= $fanout_limit} {
        puts "$eco_label: fanout of [[$iterm getNet] getName] counts antenna diodes, [llength [cell_loads [$iterm getNet]]]\
          cells, left"
        continue
      }
      lappend slew_pins $check $iterm
    }
  }
  foreach name [macro_slew_pins $macro_margin] {
    lappend slew_pins max_slew [db_pin [sta_pin $name]]
  }
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    set outputs {}
    foreach point [get_property $path points] {
      set iterm [db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    lappend setup_paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $outputs]
  }
}
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  lappend hold_ends [list [get_full_name $pin] [db_pin $pin] [get_property $path slack] [get_property $pin slack_max]]
}
puts "$eco_label: [expr {[llength $slew_pins] / 2}] slew, capacitance or fanout misses, [llength $setup_paths] setup\
  and [llength $hold_ends] hold endpoints below their margins"

# Split the nets over their slew, capacitance or fanout limit
# Only the functional mode repairs them, since scan shift has the same nets.
# A net over the fanout limit has its loads split behind free buffers.
# A net longer than 300 um is buffered from its driver onward.
set touched [dict create]
foreach {check iterm} $slew_pins {
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    puts "$eco_label: $check on [$net getName] has no driving cell to relieve"
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts "$eco_label: $check on clock net [$net getName] is left, since the tree is kept"
    continue
  }
  dict set touched [$net getName] 1
  if {$check eq "max_slew" && [[[$iterm getInst] getMaster] isBlock] && [relieve_macro_pin $net $iterm]} {
    continue
  }
  if {$check eq "max_fanout"} {
    foreach name [split_fanout $net $driver] {
      dict set touched $name 1
    }
  } elseif {[net_span $net] > 300 * $dbu} {
    foreach name [buffer_long_net $net $driver] {
      dict set touched $name 1
    }
  } elseif {![split_net $net $driver {sg13g2_buf_4 sg13g2_buf_2} 0.25]} {
    puts "$eco_label: no free buffer for $check on [$net getName]"
  }
}

# Repair setup on the worst paths
# A base net on the path that an ECO spare loads from afar first gets a free
# buffer beside its driver for those loads. A spare cell on the path that
# stands far from its pins is swapped for a free one of the same type nearer
# them. Otherwise the longest net of the path whose driver is weaker than a
# sg13g2_buf_8 is buffered from its driver onward, if it is longer than
# 300 um, where a buffer gains more than its own delay. A spare buffer is
# weaker than a driver of eight or more: in the first round on run r23's
# base, two spares put after a sg13g2_buf_8 made the path slower.
foreach item $setup_paths {
  lassign $item endpoint slack outputs
  puts [format "%s: setup %.3f ns at %s" $eco_label $slack $endpoint]
  set done 0
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_* [[$iterm getInst] getName]] || [dict exists $touched [$net getName]]} {
      continue
    }
    set nets [isolate_loads $net $iterm [expr {80 * $dbu}]]
    if {[llength $nets]} {
      foreach name $nets {
        dict set touched $name 1
      }
      set done 1
      break
    }
  }
  set longest ""
  set longest_length 0
  foreach iterm $outputs {
    if {$done} {
      break
    }
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && [swap_spare $inst]} {
      set done 1
      break
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    set strength 0
    regexp {_(\d+)$} [[$inst getMaster] getName] -> strength
    if {$strength >= 8} {
      if {$length > 300 * $dbu} {
        puts "$eco_label: [$net getName] is driven by a stronger cell than any spare buffer, left"
      }
    } elseif {$length > $longest_length} {
      set longest $net
      set longest_length $length
      set longest_driver $iterm
    }
  }
  if {!$done && $longest ne "" && $longest_length > 300 * $dbu} {
    foreach name [buffer_long_net $longest $longest_driver] {
      dict set touched $name 1
    }
  }
}

# Repair hold at the fast corner
# A free delay cell, or else a buffer, goes in front of the failing endpoint
# when the slow corner's setup slack there can pay for it. The cell may stand
# up to 300 um away, since the wire there and back adds to the delay.
foreach item $hold_ends {
  lassign $item endpoint iterm slack setup
  if {$iterm eq "NULL"} {
    puts "$eco_label: hold at port $endpoint is left to the constraints"
    continue
  }
  set net [$iterm getNet]
  set key [$net getName]/[[$iterm getInst] getName]
  if {[dict exists $touched $key]} {
    continue
  }
  if {$setup eq "INF" || $setup > 1.5} {
    set masters {sg13g2_dlygate4sd3_1}
  } elseif {$setup > 0.4} {
    set masters {sg13g2_buf_2}
  } else {
    puts [format "%s: hold at %s has only %.3f ns of setup slack to spend" $eco_label $endpoint $setup]
    continue
  }
  set cell [take_spare $masters [pin_point $iterm] [expr {300 * $dbu}]]
  if {$cell eq ""} {
    puts "$eco_label: no free [join $masters] for hold at $endpoint"
    continue
  }
  set output [use_spare $cell]
  [input_of $cell] connect $net
  $iterm disconnect
  $iterm connect $output
  dict set touched $key 1
  puts [format "%s: %s in front of %s, hold slack %.3f ns" $eco_label [$cell getName] $endpoint $slack]
}

# Route the changed nets
# A check round with nothing to repair leaves the wires as they are, so that
# its reading is the result's.
puts "$eco_label: $edits edits"
set channel [open $report_dir/edits.txt w]
puts $channel $edits
close $channel
if {$edits || !$eco_check} {
  eco_route_clean $report_dir
}
restore_marks
write_db $eco_out
