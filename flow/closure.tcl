# Closure repair on the routed database

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads
set odb_in $::env(CLOSURE_IN)
set odb_out $::env(CLOSURE_OUT)
set spef_dir $::env(CLOSURE_SPEF_DIR)
set mode $::env(CLOSURE_MODE)
# An ECO revision reads its patched constraints and keeps its other cells where
# they stand (CLOSURE_LOCK = 1), so that only the repair's own cells move.
set constraints [expr {[info exists ::env(CLOSURE_CONSTRAINTS)] ? $::env(CLOSURE_CONSTRAINTS) : "constraints"}]
set lock_others [expr {[info exists ::env(CLOSURE_LOCK)] && $::env(CLOSURE_LOCK)}]
set report_dir $build/reports/[file rootname [file tail $odb_out]]
file mkdir $report_dir

# Read both corners, the routed database and each corner's extracted wires
# The wires are read before the constraints, whose port budgets count from the
# registers' mean clock arrival, so that the budgets equal sign-off's.
source flow/corners.tcl
source flow/post_route.tcl
read_db $odb_in
source $platform/setRC.tcl
# Estimate every wire from the placement first, so that a net that the repair
# changes is estimated again from its pins instead of by a wire load model.
# With only the extracted wires read (to run r24), the repair judged such nets
# by wire load models and read the fetch-stream path at +0.157 ns once it had
# swapped pins near it, while sign-off's extraction of the result read it at
# -0.011 ns.
estimate_parasitics -placement
read_spef -corner slow $spef_dir/slow.spef
read_spef -corner fast $spef_dir/fast.spef
set ::clock_tree_built 1
read_sdc $constraints/blonde_cfm_$mode.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
foreach corner {slow fast} {
  puts [format "closure: %s %s before, setup wns %.3f, hold wns %.3f" $mode $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Note where every cell stands before the repair
set before [cell_places]

# Buffer the slew and capacitance misses that repair_design leaves
# It reported the five hold cells over their capacitance limit in run r13 but
# changed nothing, since a delay cell has one size and its buffering follows
# Steiner trees over the array. A macro pin within 10% of its slew limit gets
# a buffer just outside its halo, and a driver within 10% of its capacitance
# limit a buffer beside it. The margin is the closure's own: in run r23,
# repair_design with -slew_margin 10 left a memory input at 0.587 ns against
# 0.595 ns, and the coupling of the wires that the round routed again took it
# to 0.607 ns at sign-off.
# Find a pin that a report names
proc report_pin {pin report} {
  set slash [string last / $pin]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
  set sta_pin [get_pins $inst_name/[string range $pin [expr {$slash + 1}] end]]
  if {[llength $sta_pin] != 1} {
    error "closure: pin $pin of the $report report was not found"
  }
  return $sta_pin
}

set leftover_margin 0.10
proc buffer_leftovers {} {
  set buffered [dict create]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach {check kind} {max_slew slew max_capacitance capacitance} {
    set report $::report_dir/leftover_$kind.rpt
    report_check_types -$check -max_count 2000 -digits 4 -no_line_splits > $report
    set channel [open $report]
    set pins {}
    foreach line [split [read $channel] \n] {
      if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
        if {$slack < $::leftover_margin * $limit} {
          lappend pins $pin
        }
      } elseif {[regexp {\((VIOLATED|MET)\)} $line]} {
        error "closure: line of the $kind report not read: $line"
      }
    }
    close $channel
    foreach pin [lsort -unique $pins] {
      set sta_pin [report_pin $pin violation]
      set inst [sta::sta_to_db_inst [$sta_pin instance]]
      set iterm [$inst findITerm [get_property $sta_pin lib_pin_name]]
      set net [$iterm getNet]
      if {$kind eq "slew" && [[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
        incr count
        lassign [$iterm getAvgXY] found x y
        set box [$inst getBBox]
        set outside [expr {45 * $dbu}]
        set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $outside : [$box yMax] + $outside}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $sta_pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name closure_buffer_$count -net_name closure_net_$count
      } elseif {$kind eq "capacitance" && [$iterm isOutputSignal]} {
        incr count
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name closure_buffer_$count -net_name closure_net_$count
      } elseif {$kind eq "slew" && [$iterm isInputSignal] && [$net getSigType] ne "CLOCK"
                && ![dict exists $buffered [$net getName]]} {
        # A cell's input over its slew limit: a strong buffer beside the
        # net's driver takes the whole net (run r25: the scan enable's buf_2
        # drove ten clock gates' SCE pins over 690 by 940 um, 2.615 ns).
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
          continue
        }
        dict set buffered [$net getName] 1
        incr count
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name closure_buffer_$count -net_name closure_net_$count
      } else {
        continue
      }
      puts "closure: buffered the $kind miss at $pin"
    }
  }
  return $count
}

# Put a buffer beside each slow driver of the worst setup paths
# A driver counts as slow when its output slew at slow exceeds slew_limit ns
# on a path with less than margin ns of slack.
proc buffer_slow_drivers {margin slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report $::report_dir/slow_drivers.rpt
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
    -fields {fanout cap slew} -digits 3 -no_line_splits > $report
  set channel [open $report]
  set drivers {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line \
          -> fanout cap slew delay time pin cell]} {
      if {$slew > $slew_limit && ![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
        lappend drivers $pin
      }
    } elseif {[regexp {^\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s} $line]} {
      error "closure: line of the slow-driver report not read: $line"
    }
  }
  close $channel
  set count 0
  foreach pin [lsort -unique $drivers] {
    set sta_pin [report_pin $pin slow-driver]
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [get_property $sta_pin lib_pin_name]] getNet]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    incr count
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name closure_driver_buffer_$count -net_name closure_driver_net_$count
    puts "closure: buffered the slow driver $pin"
  }
  return $count
}

# Repair what the last route left
# The wires are the ones that sign-off extracts. In
# the functional mode slew and capacitance are repaired first, hold cells
# included, and then hold. Scan shift buffers the leftovers and repairs hold.
# A second repair_design after the hold cells stopped with RSZ-0074 on their
# nets.
# The margins leave room for the wires that scan shift's round routes again:
# in run r22, with margins of 5%, a memory input's slew then read 0.598 ns
# against 0.595 ns and a flop's load 301.7 fF against 300 fF.
# The last round repairs hold alone (CLOSURE_HOLD_ONLY = 1), on the wires
# extracted after the scan-shift round, since each round's rerouting moves
# the functional mode's hold too: in run r27 a context memory's data input
# ended the functional round at -0.023 ns at fast, after its repair to a
# margin of 0.03 ns on the wires before it, and sign-off read -0.019 ns.
set hold_only [expr {[info exists ::env(CLOSURE_HOLD_ONLY)] && $::env(CLOSURE_HOLD_ONLY)}]
global_route -start_incremental
if {$mode eq "func" && !$hold_only} {
  repair_design -slew_margin 10 -cap_margin 10
}
# The test controls' case analysis stops the timer's slews at the scan
# enable's nets, which sign-off still holds to their limits, so the leftover
# pass runs without it. It runs in both rounds, since the functional round's
# routes can change a wire that it passed: in run r26 a memory input read
# 0.408 ns before the closure and 0.653 ns after it, against 0.595 ns, its
# net's wire having grown from 0.09 to 0.14 pF; the scan-shift round reads
# the wires extracted after the functional round.
if {!$hold_only} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  puts "closure: [buffer_leftovers] leftover buffers"
  set case_value [expr {$mode eq "func" ? 0 : 1}]
  set_case_analysis $case_value [get_ports {scan_en scan_mode}]
}

# Repair setup on sign-off's wires in the base
# The repair rounds after routing read nominal wires. In run r17 the second
# round buffered the advance enable's net to the lanes' gates with weak
# buffers over long wires, and sign-off read its gating check at -0.84 ns
# while the flow's nominal report read it met. The margin leaves room for an
# ECO's extra loads on the fetch-stream paths, where no cell may be resized
# later (run r21 ended at +0.019 ns on in_first with a margin of 0.02 ns).
# The repair judges the cells that it resizes and the pins that it swaps on
# the wires of the last route, and sign-off then reads the routed result up
# to 0.1 ns worse on a long path: in run r23 this round left the fetch-stream
# path from in_frame to u_input.ready_q_reg at least 0.092 ns, after it had
# resized three of its cells, and sign-off read it at -0.010 ns. The margin
# covers that and the 0.03 ns that ECO 1 then costs the path. Pins are not
# swapped, since a swap leaves the extracted wire's pin nodes on the old pin.
if {$mode eq "func" && [info exists ::env(CLOSURE_SETUP)] && !$hold_only} {
  repair_timing -setup -setup_margin 0.15 -skip_buffer_removal -skip_pin_swap
  puts [format "closure: setup wns %.3f after its repair" [worst_slack -corner slow -max]]

  # Remove the strings of buffers that the repair left
  # In run r33 this repair strung 27, 18, 13 and 12 rebuffer cells on lane
  # 1's product paths, and the routed result missed setup by 0.211 ns there.
  # A cell beside a removed buffer counts as changed, so that its nets are
  # routed again.
  set neighbours [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        lappend names [[$other getInst] getName]
      }
    }
    dict set neighbours [$inst getName] $names
  }
  source flow/buffer_chains.tcl
  remove_buffer_chains closure
  dict for {name names} $neighbours {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      continue
    }
    foreach other $names {
      if {[[ord::get_db_block] findInst $other] ne "NULL"} {
        dict unset before $other
      }
    }
  }
  puts [format "closure: setup wns %.3f after the strings' removal" [worst_slack -corner slow -max]]

  # Buffer slow drivers on the paths still short of the margin
  # Where a cell of one size drives a long wire, the repair strings buffers
  # instead of putting one beside it: in run r33 an sg13g2_nand3_1 in lane 1's
  # product adder drove 0.095 pF with a slew of 1.3 ns. A strong buffer beside
  # such a driver takes its whole net.
  puts "closure: [buffer_slow_drivers 0.15 0.8] slow drivers buffered"
  puts [format "closure: setup wns %.3f after the slow drivers' buffers" [worst_slack -corner slow -max]]
}
repair_timing -hold -hold_margin 0.03
legalize_changed $before $lock_others

# Route the touched nets, and repair the antennas that the new wires break
reroute_changed $before "closure $mode" $report_dir

write_db $odb_out
