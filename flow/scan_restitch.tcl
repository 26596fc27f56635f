# Scan chain restitch

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

# Read the database with the built tree
read_db $build/5_0_tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look up cells and nets
source flow/scan_procs.tcl

proc clean {name} {
  return [string map {\\ {}} $name]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Find the clock port behind a clock net
proc clock_root {net} {
  return [clean [clock_port $net]]
}

# Follow each chain back from its scan output
# A chain ends at its port buffers. Any other buffer on the way is noted, to
# be removed once it drives nothing.
proc trace_chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [clean [$bterm getName]] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set output [driver_of $net]
    if {$output eq "" || ![is_buffer [$output getInst]]} {
      error "restitch: scan_out\[$chain\] has no port buffer"
    }
    set sink [[$output getInst] findITerm A]
    set net [$sink getNet]
    set order {}
    set buffers {}
    while {1} {
      if {[llength [$net getBTerms]]} {
        set port [clean [[lindex [$net getBTerms] 0] getName]]
        if {$port ne "scan_in\[$chain\]"} {
          error "restitch: chain $chain starts at $port"
        }
        break
      }
      set output [driver_of $net]
      if {$output eq ""} {
        error "restitch: chain $chain breaks at net [clean [$net getName]] after [llength $order] flops"
      }
      set inst [$output getInst]
      if {[is_scan_flop $inst]} {
        if {[lsearch -exact $order $inst] >= 0} {
          error "restitch: chain $chain loops at [clean [$inst getName]]"
        }
        set order [linsert $order 0 $inst]
        set net [[$inst findITerm SCD] getNet]
      } elseif {[is_buffer $inst]} {
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
      } else {
        error "restitch: chain $chain passes [clean [$inst getName]] ([[$inst getMaster] getName])"
      }
    }
    if {![llength $order]} {
      error "restitch: chain $chain holds no flop"
    }

    # Take the scan input's port buffer off the noted ones
    set source [[[lindex $order 0] findITerm SCD] getNet]
    foreach inst [lreverse $buffers] {
      set input [[$inst findITerm A] getNet]
      if {[llength [$input getBTerms]]} {
        set source [[$inst findITerm X] getNet]
        set buffers [lsearch -all -inline -not -exact $buffers $inst]
      }
    }
    dict set chains $chain [dict create order $order buffers $buffers source $source sink $sink]
  }
  if {![dict size $chains]} {
    error "restitch: no scan_out port"
  }
  return $chains
}

# Find the memory array
# Links that pass the array go round its west end, where the channel is, so
# they are measured and walked that way.
set array_west ""
set array_bottom ""
set array_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name value pick} [list array_west [$box xMin] min array_bottom [$box yMin] min array_top [$box yMax] max] {
    set value [expr {$value / double($dbu)}]
    if {[set $name] eq "" || [expr {$pick eq "min" ? $value < [set $name] : $value > [set $name]}]} {
      set $name $value
    }
  }
}
if {$array_west eq ""} {
  error "restitch: no memory macro found"
}

# Measure the chains
proc span {x1 y1 x2 y2} {
  set across [expr {($y1 > $::array_top && $y2 < $::array_bottom) || ($y2 > $::array_top && $y1 < $::array_bottom)}]
  if {$across && $x1 > $::array_west && $x2 > $::array_west} {
    return [expr {$x1 + $x2 - 2 * $::array_west + abs($y1 - $y2)}]
  }
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc half_perimeter {net} {
  set box [$net getTermBBox]
  return [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}]
}

proc chain_figures {label chains} {
  set nets {}
  set links 0.0
  set apart 0
  set flops 0
  dict for {chain entry} $chains {
    set previous ""
    set chain_links 0.0
    foreach inst [dict get $entry order] {
      dict set nets [[$inst findITerm SCD] getNet] 1
      incr flops
      if {$previous ne ""} {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr apart
        }
        set chain_links [expr {$chain_links + [span {*}[centre $previous] {*}[centre $inst]]}]
      }
      set previous $inst
    }
    dict set nets [[dict get $entry sink] getNet] 1
    set links [expr {$links + $chain_links}]
    set in [span {*}[centre [[driver_of [dict get $entry source]] getInst]] {*}[centre [lindex [dict get $entry order] 0]]]
    set out [span {*}[centre $previous] {*}[centre [[dict get $entry sink] getInst]]]
    puts [format "restitch: %s, chain %d, flop links %.0f um, first flop %.0f um from its port buffer, last %.0f um" \
      $label $chain $chain_links $in $out]
  }
  set wire 0.0
  foreach net [dict keys $nets] {
    set wire [expr {$wire + [half_perimeter $net]}]
  }
  puts [format "restitch: %s, %d flops, scan wire %.0f um over %d nets, flop links %.0f um round the array, %d flops off their predecessor's leaf" \
    $label $flops $wire [dict size $nets] $links $apart]
}

set chains [trace_chains $block]
chain_figures before $chains

# Check every scan flop against the chains
set flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_count
  }
}
set chained 0
dict for {chain entry} $chains {
  incr chained [llength [dict get $entry order]]
}
if {$chained != $flop_count} {
  error "restitch: the chains hold $chained flops of $flop_count"
}

# Find each chain's clock
# Every leaf is traced once, and a chain must hold one clock's flops.
set roots {}
set clocks {}
dict for {chain entry} $chains {
  set found {}
  foreach inst [dict get $entry order] {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $leaf]} {
      dict set roots $leaf [clock_root $leaf]
    }
    dict set found [dict get $roots $leaf] 1
  }
  if {[dict size $found] != 1} {
    error "restitch: chain $chain mixes clocks [dict keys $found]"
  }
  dict set clocks $chain [lindex [dict keys $found] 0]
  puts "restitch: chain $chain, [dict get $clocks $chain], [llength [dict get $entry order]] flops"
}

# Cut the chains into segments that must stay together
# A link stays when the first flop's output feeds only the data input of the
# second, through buffers if any. An island's spare flops of one clock stay
# one run, in their order in the chain. Each sparse point's flop stands alone.
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend loads {*}[data_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc joined {first second} {
  set net [[$first findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads [data_loads $net]
  return [expr {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $second && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

set segments {}
set islands {}
set kept 0
dict for {chain entry} $chains {
  set segment {}
  foreach inst [dict get $entry order] {
    if {[regexp {^spare_([a-z0-9]+)_ff_([a-z_]+)_[0-9]+$} [clean [$inst getName]] -> region clock] && $region ne "sparse"} {
      dict lappend islands [list [dict get $clocks $chain] $region $clock] $inst
      continue
    }
    if {[llength $segment] && ![joined [lindex $segment end] $inst]} {
      dict lappend segments [dict get $clocks $chain] $segment
      set segment {}
    }
    if {[llength $segment]} {
      incr kept
    }
    lappend segment $inst
  }
  if {[llength $segment]} {
    dict lappend segments [dict get $clocks $chain] $segment
  }
}
dict for {island members} $islands {
  dict lappend segments [lindex $island 0] $members
  puts "restitch: spare run [lindex $island 1] [lindex $island 2] of [llength $members] flops"
}
puts "restitch: [llength [concat {*}[dict values $segments]]] segments, $kept links kept"

# Share each clock's flops among its chains
# Segments are grouped by the leaf of their first flop and sorted by the
# leaves' heights, and the chains take equal counts from the south edge up.
# Each chain is then a band that its walk leaves from the scan pins and
# returns to.
proc leaf_of {segment} {
  return [[[lindex $segment 0] findITerm CLK] getNet]
}

set bands {}
foreach clock [lsort [dict keys $segments]] {
  set members [lsort -integer [dict keys [dict filter $clocks value $clock]]]
  set heights {}
  set total 0
  foreach segment [dict get $segments $clock] {
    dict lappend heights [leaf_of $segment] [lindex [centre [lindex $segment 0]] 1]
    incr total [llength $segment]
  }
  set keyed {}
  foreach segment [dict get $segments $clock] {
    set ys [dict get $heights [leaf_of $segment]]
    set height [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend keyed [list $height [[leaf_of $segment] getId] [lindex [centre [lindex $segment 0]] 0] $segment]
  }
  set keyed [lsort -real -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]
  set index 0
  set filled 0
  foreach entry $keyed {
    if {$filled >= ($index + 1) * $total / double([llength $members]) && $index < [llength $members] - 1} {
      incr index
    }
    dict lappend bands [lindex $members $index] [lindex $entry 3]
    incr filled [llength [lindex $entry 3]]
  }
}

# Order a chain leaf by leaf
# Each leaf's segments make one stop of the walk. A segment that reaches
# more than 200 um, such as a register pair across the memory array, is a stop
# of its own, entered at its first flop and left at its last, so that the walk
# goes on from the far end.
proc mean_point {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc stops {segments} {
  set groups {}
  set stops {}
  foreach segment $segments {
    set head [centre [lindex $segment 0]]
    set tail [centre [lindex $segment end]]
    if {[span {*}$head {*}$tail] > 200.0} {
      lappend stops [dict create entry $head exit $tail long 1 segments [list $segment]]
    } else {
      dict lappend groups [leaf_of $segment] $segment
    }
  }
  dict for {leaf members} $groups {
    set middle [mean_point [lmap segment $members {centre [lindex $segment 0]}]]
    lappend stops [dict create entry $middle exit $middle long 0 segments $members]
  }
  return $stops
}

proc step {from to} {
  return [span {*}[dict get $from exit] {*}[dict get $to entry]]
}

# Walk the stops from one point to another
# Nearest neighbour gives the first walk. It is then improved by reversing
# stretches without a long stop and by moving single stops, while either
# shortens it.
proc walk_stops {start end stops} {
  set first [dict create exit $start]
  set last [dict create entry $end]
  set walk [list $first]
  set left $stops
  while {[llength $left]} {
    set best 0
    for {set k 1} {$k < [llength $left]} {incr k} {
      if {[step [lindex $walk end] [lindex $left $k]] < [step [lindex $walk end] [lindex $left $best]]} {
        set best $k
      }
    }
    lappend walk [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  lappend walk $last

  set improved 1
  while {$improved} {
    set improved 0
    set count [llength $walk]
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        if {[dict get [lindex $walk $j] long] || [dict get [lindex $walk $i] long]} {
          break
        }
        set a [lindex $walk [expr {$i - 1}]]
        set b [lindex $walk $i]
        set c [lindex $walk $j]
        set d [lindex $walk [expr {$j + 1}]]
        if {[step $a $b] + [step $c $d] - [step $a $c] - [step $b $d] > 0.01} {
          set walk [lreplace $walk $i $j {*}[lreverse [lrange $walk $i $j]]]
          set improved 1
        }
      }
    }
    for {set i 1} {$i < [llength $walk] - 1} {incr i} {
      set stop [lindex $walk $i]
      set before [lindex $walk [expr {$i - 1}]]
      set following [lindex $walk [expr {$i + 1}]]
      set saved [expr {[step $before $stop] + [step $stop $following] - [step $before $following]}]
      set rest [lreplace $walk $i $i]
      set best ""
      for {set k 1} {$k < [llength $rest]} {incr k} {
        set cost [expr {[step [lindex $rest [expr {$k - 1}]] $stop] + [step $stop [lindex $rest $k]]
          - [step [lindex $rest [expr {$k - 1}]] [lindex $rest $k]]}]
        if {$best eq "" || $cost < $best_cost} {
          set best $k
          set best_cost $cost
        }
      }
      if {$best_cost < $saved - 0.01} {
        set walk [linsert $rest $best $stop]
        set improved 1
      }
    }
  }

  # Walk each stop's segments
  set order {}
  set here $start
  foreach stop [lrange $walk 1 end-1] {
    set left [dict get $stop segments]
    while {[llength $left]} {
      set best 0
      for {set k 1} {$k < [llength $left]} {incr k} {
        if {[span {*}$here {*}[centre [lindex $left $k 0]]] < [span {*}$here {*}[centre [lindex $left $best 0]]]} {
          set best $k
        }
      }
      lappend order {*}[lindex $left $best]
      set here [centre [lindex $left $best end]]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

set ordered {}
dict for {chain entry} $chains {
  set stops [stops [dict get $bands $chain]]
  set start [centre [[driver_of [dict get $entry source]] getInst]]
  set end [centre [[dict get $entry sink] getInst]]
  dict set ordered $chain [walk_stops $start $end $stops]
  puts [format "restitch: chain %d ordered, %d flops in %d stops, was %d flops" $chain \
    [llength [dict get $ordered $chain]] [llength $stops] [llength [dict get $entry order]]]
}

# Rewire the scan inputs
# Each flop's scan input goes on the net of its predecessor's output, and the
# scan output's port buffer on the last flop's. A flop without an output net
# gets one of its own.
dict for {chain entry} $chains {
  set source [dict get $entry source]
  foreach inst [dict get $ordered $chain] {
    set source [link_scan $block $inst $source]
  }
  set sink [dict get $entry sink]
  $sink disconnect
  $sink connect $source
}

# Remove the buffers that drive nothing now
# Each goes with its output net, and a buffer before it that then drives
# nothing goes too.
set removed {}
set pending [concat {*}[lmap entry [dict values $chains] {dict get $entry buffers}]]
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $removed $inst]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  dict set removed $inst [clean [$inst getName]]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  if {$input ne "NULL" && [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
    set upstream [[lindex [$input getITerms] 0] getInst]
    if {[is_buffer $upstream]} {
      lappend pending $upstream
    }
  }
}
puts "restitch: removed [dict size $removed] buffers that served only the chains"

# Check the new chains
# They are traced again from the database, and every link must now run from
# a flop's output straight to the next scan input.
set traced [trace_chains $block]
dict for {chain entry} $traced {
  if {[lmap inst [dict get $entry order] {$inst getName}] ne [lmap inst [dict get $ordered $chain] {$inst getName}]} {
    error "restitch: chain $chain as traced differs from its new order"
  }
  if {[llength [dict get $entry buffers]]} {
    error "restitch: chain $chain still passes [llength [dict get $entry buffers]] buffers"
  }
}
set seen {}
dict for {chain entry} $traced {
  foreach inst [dict get $entry order] {
    if {[dict exists $seen $inst]} {
      error "restitch: [clean [$inst getName]] is in two chains"
    }
    dict set seen $inst 1
    if {[dict get $roots [[$inst findITerm CLK] getNet]] ne [dict get $clocks $chain]} {
      error "restitch: [clean [$inst getName]] has moved into chain $chain of another clock"
    }
  }
}
if {[dict size $seen] != $flop_count} {
  error "restitch: the new chains hold [dict size $seen] flops of $flop_count"
}
chain_figures after $traced

# Record the chains
set record [open $build/scan_chains.csv w]
puts $record "chain,position,instance,clock"
foreach chain [lsort -integer [dict keys $traced]] {
  set position 0
  foreach inst [dict get $traced $chain order] {
    puts $record "$chain,$position,[clean [$inst getName]],[dict get $clocks $chain]"
    incr position
  }
}
close $record

write_db $build/5_0_scan.odb
