# Clock tree trims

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
# A trim's cells are named clkpad_N; other chains take a prefix of their own,
# with a count of their own, so that the route stage's trims pass them by.
proc insert_pad {input cells {prefix clkpad} {counter ::pads}} {
  insert_shared_pad [list $input] $cells $prefix $counter
}

# Put one chain in front of several inputs of one net
# The chain stands at the inputs' centre and drives them all.
proc insert_shared_pad {inputs cells prefix counter} {
  upvar #0 $counter count
  set block [ord::get_db_block]
  set net [[lindex $inputs 0] getNet]
  set x_sum 0
  set y_sum 0
  foreach input $inputs {
    lassign [[$input getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    $input disconnect
  }
  set x [expr {$x_sum / [llength $inputs]}]
  set y [expr {$y_sum / [llength $inputs]}]
  foreach name $cells {
    incr count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${prefix}_$count]
    set output [odb::dbNet_create $block ${prefix}_net_$count]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $output
  }
  foreach input $inputs {
    $input connect $net
  }
}

# Find the head behind a trim's chain
proc head_below {input} {
  set inst [$input getInst]
  while {[string match clkpad_* [$inst getName]]} {
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
    }]
    set inst [lindex $loads 0]
  }
  return [$inst getName]
}

# Take a cell out of a trim's chain
# The chain keeps its strong first buffer where it can, because a delay cell
# driven straight from a long tree net is far slower than its table.
proc remove_pad_cell {input} {
  set chain {}
  set inst [$input getInst]
  while {[string match clkpad_* [$inst getName]]} {
    lappend chain $inst
    set output [[$inst findITerm X] getNet]
    set inst [lindex [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}] 0]
  }
  set victims [expr {[llength $chain] >= 3 ? [list [lindex $chain 1]] : $chain}]
  foreach cell $victims {
    set upstream [[$cell findITerm A] getNet]
    set downstream [[$cell findITerm X] getNet]
    set loads [lmap iterm [$downstream getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    odb::dbInst_destroy $cell
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $upstream
    }
    odb::dbNet_destroy $downstream
  }
}

# Trim each head of the trunk
# The heads are the cells that the hub's split buffers drive: the clock
# gates, the buffer of the free flops and the memories' buffer. A head whose
# latest sink is early by more than the tolerance gets a chain of delay cells
# in front of its input for a share of the difference, because a trim that
# overshoots cannot be taken back by a later pass. The memories' heads are
# trimmed to the registers' mean instead, as their address and data come from
# registers all over the array's edge and hold at the macro pins is short.
proc trim_heads {target tolerance {share 0.8} {memory_target ""} {remove 1}} {
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clkbuf_trunk_*_split_*_net [$net getName]]} {
      continue
    }
    lassign [clock_loads $net] children sinks
    foreach child $children {
      lassign $child child_net input
      if {![dict exists $::latest [$child_net getName]]} {
        continue
      }
      set latest [dict get $::latest [$child_net getName]]
      if {$latest eq ""} {
        continue
      }
      set early [expr {$target - $latest}]
      if {$memory_target ne "" && [string match clkbuf_trunk_*_memory [head_below $input]]} {
        set early [expr {$memory_target - $latest}]
      }
      if {$early > $tolerance} {
        insert_pad $input [pad_cells [expr {$share * $early}]]
        incr ::padded
      } elseif {$remove && $early < -$tolerance && [string match clkpad_* [[$input getInst] getName]]} {
        remove_pad_cell $input
        incr ::padded
      }
    }
  }
}
