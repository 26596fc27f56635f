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

proc flop_side {inst} {
  lassign [$inst getLocation] x y
  return [expr {$y > ($::array_top + $::array_bottom) / 2 ? "north" : "south"}]
}

# Halve the north side
# The north side is 2.4 mm wide, and a tree that spans it was 0.3 ns deeper
# than one that spans half of it, so its wide gates get a copy for each half.
set north_xs {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]
      && [flop_side $inst] eq "north"} {
    lappend north_xs [lindex [$inst getLocation] 0]
  }
}
set north_middle [expr {([tcl::mathfunc::min {*}$north_xs] + [tcl::mathfunc::max {*}$north_xs]) / 2}]
proc flop_region {inst} {
  if {[flop_side $inst] eq "south"} {
    return south
  }
  return [expr {[lindex [$inst getLocation] 0] < $::north_middle ? "west" : "east"}]
}

# Put a new buffer in front of some of a net's loads
# The buffer drives the loads on a net of its own from the place given.
proc drive_loads {input master inst_name net_name iterms x y {sig_type SIGNAL}} {
  set block [$input getBlock]
  set buffer [odb::dbInst_create $block $master $inst_name]
  set load_net [odb::dbNet_create $block $net_name]
  $load_net setSigType $sig_type
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $load_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $load_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Split the clock gates by side
# A gate whose flops lie on both sides of the array gets a copy for its
# smaller side, so that no gated net has to cross the array. Sign-off proves
# clock gates as enables, so a copy changes no register's function.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_region [dict create west {} east {} south {}]
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      dict lappend by_region [flop_region [$iterm getInst]] $iterm
    }
  }

  # Keep a half of fewer than 16 flops with the other half of its side
  foreach {half other} {west east east west} {
    set count [llength [dict get $by_region $half]]
    if {$count && $count < 16 && [llength [dict get $by_region $other]]} {
      dict set by_region $other [concat [dict get $by_region $other] [dict get $by_region $half]]
      dict set by_region $half {}
    }
  }
  set largest [lindex [lsort -integer -decreasing -index 1 [lmap region {west east south} {
    list $region [llength [dict get $by_region $region]]
  }]] 0 0]
  foreach region {west east south} {
    set moved [dict get $by_region $region]
    if {$region eq $largest || ![llength $moved]} {
      continue
    }
    set copy [odb::dbInst_create $block $gate_master [$inst getName]_$region]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block [$gated getName]_$region]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
    puts "cts: [$inst getName] copied for [llength $moved] flops in the $region"
  }
}
puts "cts: $copies clock gates copied"

# Find each side's hub
# The hub is the centre of the box of the side's flops, gated ones included,
# so that the farthest flop is as near as it can be.
set root_net [[$block findBTerm pclk] getNet]
set hub_sinks [dict create north {} south {}]
set hub_boxes [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set flops [list $inst]
  if {[$inst getMaster] eq $gate_master} {
    set flops {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend flops [$load getInst]
      }
    }
  }
  set side [flop_side [lindex $flops 0]]
  dict lappend hub_sinks $side $iterm
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend hub_boxes $side [list $x $y]
  }
}
foreach side {north south} {
  set xs [lmap point [dict get $hub_boxes $side] {lindex $point 0}]
  set ys [lmap point [dict get $hub_boxes $side] {lindex $point 1}]
  set hub_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set hub_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  dict set hub $side [list $hub_x $hub_y]
  puts [format "cts: %s hub at (%.0f, %.0f) um for %d flops" $side [expr {$hub_x / $dbu}] [expr {$hub_y / $dbu}] [llength $xs]]
}

# Build the trunk
# The root buffer stands beside the pin in the west channel. A feed of strong
# buffers runs from it up or down the channel and then east to each hub, with
# a buffer at most every TRUNK_STEP um, so that no trunk net is long enough
# for its estimate to be far off.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set head_master [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_step 560
set channel_x [expr {80 * $dbu}]
lassign [[$block findBTerm pclk] getFirstPinLocation] found pin_x pin_y
proc trunk_buffer {name input x y {master ""}} {
  if {$master eq ""} {
    set master $::trunk_master
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$master eq $::trunk_master} {
    lappend ::trunk_nets [$output getName]
  }
  return $output
}
set trunk_nets {}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
set root_out [trunk_buffer clkbuf_trunk_root $root_net $channel_x $pin_y]
set tree_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
set gate_sides [dict create]
foreach side {north south} {
  lassign [dict get $hub $side] hub_x hub_y
  set rise [expr {abs($hub_y - $pin_y)}]
  set length [expr {$rise + abs($hub_x - $channel_x)}]
  set stages [expr {int(ceil(double($length) / ($trunk_step * $dbu)))}]
  set net $root_out
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
      set x $channel_x
      set y [expr {$pin_y + ($hub_y > $pin_y ? $along : -$along)}]
    } else {
      set x [expr {$channel_x + ($along - $rise)}]
      set y $hub_y
    }
    set name [expr {$stage == $stages ? "clkbuf_trunk_${side}_hub" : "clkbuf_trunk_${side}_$stage"}]
    set net [trunk_buffer $name $net $x $y]
  }
  puts [format "cts: %s feed %.0f um in %d stages" $side [expr {double($length) / $dbu}] $stages]

  # Put the side's gates and a buffer for its free flops at the hub
  # Every flop then sits one cell below the hub, behind its gate or the free
  # buffer, and the tree builder grows each of these nets from the hub.
  set heads {}
  foreach iterm [dict get $hub_sinks $side] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $gate_master} {
      $inst setLocation $hub_x $hub_y
      $inst setPlacementStatus PLACED
      dict set gate_sides [$inst getName] $side
      lappend heads $iterm
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
      continue
    }
    set region [flop_region $inst]
    set name clkbuf_trunk_${side}_free[expr {$side eq "north" ? "_$region" : ""}]
    if {[$block findInst $name] eq "NULL"} {
      set free_net [trunk_buffer $name "" $hub_x $hub_y $head_master]
      lappend tree_nets [$free_net getName]
      lappend heads [[$block findInst $name] findITerm A]
    }
    $iterm connect [[[$block findInst $name] findITerm X] getNet]
  }

  # Give the side's memories a head of their own
  # Each memory's clock pin is on the edge that faces its logic, so a memory
  # belongs to the side that its pin faces.
  set memory_net [trunk_buffer clkbuf_trunk_${side}_memory "" $hub_x $hub_y $head_master]
  lappend heads [[$block findInst clkbuf_trunk_${side}_memory] findITerm A]
  lappend tree_nets [$memory_net getName]
  foreach memory $memories {
    set inst [lindex $memory 0]
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found memory_x memory_y
    set box [$inst getBBox]
    set faces [expr {abs($memory_y - [$box yMin]) < abs($memory_y - [$box yMax]) ? "south" : "north"}]
    if {$faces eq $side} {
      $pin connect $memory_net
    }
  }

  # Split the hub into groups of seven heads
  set groups [expr {([llength $heads] + 6) / 7}]
  for {set group 0} {$group < $groups} {incr group} {
    set split_net [trunk_buffer clkbuf_trunk_${side}_split_$group $net $hub_x $hub_y]
    foreach head [lrange $heads [expr {7 * $group}] [expr {7 * $group + 6}]] {
      $head connect $split_net
    }
  }
  puts "cts: $side hub drives [llength $heads] heads in $groups groups"
}
detailed_placement

# Give the trunk twice the spacing
# The trunk's nets are the longest of the tree, and the wider spacing cuts
# their coupling to signal wires. Twice the width as well made the feeds
# 0.16 ns slower on global-route wires, because the driver sees the wider
# wire's larger capacitance before its lower resistance helps.
create_ndr -name clock_trunk -spacing {*2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "cts: [llength $trunk_nets] trunk nets on the rule clock_trunk"

# Build one tree per clock
# Leaves hold at most seven sinks, so that each can take one more flop within
# the kit's fanout limit of 8, which binds clock nets too. Without a buffer
# distance the root of a gated tree drove 16 buffers.
# The clock gates are the tree builder's macro sinks, and its default grouped
# them 873 um across, so gates are grouped within 250 um.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -obstruction_aware \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 7 \
  -sink_clustering_max_diameter 100 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 250 \
  -distance_between_buffers 300 \
  -repair_clock_nets

# Bring the clock gates back to their hub
# The tree builder moves each gate to the middle of its flops, and the
# advance enable then had to reach gates all over the die: in run r18 its
# gating check at lane 1's gate missed by 0.27 ns behind a string of weak
# fanout buffers. Each gate goes back to the hub that it was given, where the
# enables arrive as one group, and a strong buffer beside it drives the wire
# to its tree. A buffer that the tree builder's repair put between the hub
# and the gates goes to the hub too: in the placement of commit 44eaeae
# (run r32) one such buffer fed four north gates, which were then taken for
# south gates by their driver's name, and the error memory's flops were
# clocked at 6.8 ns.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set gate_buffers 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} {
    continue
  }
  set driver [clock_driver [[$inst findITerm CLK] getNet]]
  if {[dict exists $gate_sides [$inst getName]]} {
    set side [dict get $gate_sides [$inst getName]]
  } else {
    set side [expr {[string match clkbuf_trunk_north_* [$driver getName]] ? "north" : "south"}]
  }
  lassign [dict get $hub $side] hub_x hub_y
  while {$driver ne "" && ![string match clkbuf_trunk_* [$driver getName]] && [$driver findITerm A] ne "NULL"} {
    $driver setLocation $hub_x $hub_y
    puts "cts: [$driver getName] in front of [$inst getName] brought to the $side hub"
    set driver [clock_driver [[$driver findITerm A] getNet]]
  }
  set gated [[$inst findITerm GCLK] getNet]
  incr gate_buffers
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_gate_$gate_buffers]
  set gate_net [odb::dbNet_create $block clknet_gate_$gate_buffers]
  $gate_net setSigType CLOCK
  [$inst findITerm GCLK] disconnect
  [$inst findITerm GCLK] connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $gated
  $inst setLocation $hub_x $hub_y
  $buffer setLocation $hub_x $hub_y
  $buffer setPlacementStatus PLACED
}
puts "cts: $gate_buffers clock gates back at their hubs, each with a buffer"

# Drive the enables of gates far from their logic on wires of their own
# The placement's repair buffered each enable for gates that stood beside its
# logic. At the hubs the same nets reach 400 to 900 um further: in development
# run d33 two sg13g2_buf_2 of that repair drove 0.60 and 0.48 pF to the hubs'
# gates, and the context memories' enables, which share those nets, missed
# setup by 1.35 ns after routing. The gates of one net and hub are taken off
# it behind a strong buffer beside its driver, so the logic's loads keep a
# short net and only the gates' check waits for the long wire.
set enable_master [[ord::get_db] findMaster sg13g2_buf_8]
set enable_groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} {
    continue
  }
  set enable [[$inst findITerm GATE] getNet]
  set driver [clock_driver $enable]
  if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 150 * $dbu} {
    dict lappend enable_groups [list [$enable getName] $x $y] [$inst findITerm GATE]
  }
}
set enable_buffers 0
dict for {key iterms} $enable_groups {
  lassign $key net_name gate_x gate_y
  set enable [$block findNet $net_name]
  set driver [clock_driver $enable]
  incr enable_buffers
  drive_loads $enable $enable_master gate_enable_$enable_buffers gate_enable_net_$enable_buffers $iterms \
    {*}[$driver getLocation]
  puts [format "cts: %d gate enables of %s at (%.0f, %.0f) um behind gate_enable_%d" [llength $iterms] $net_name \
    [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}] $enable_buffers]
}
puts "cts: $enable_buffers enable buffers for gates far from their drivers"

# Split clock nets over the fanout limit
# The tree builder left the root of two small trees driving 16 and 32 leaf
# buffers, over the kit's fanout limit of 8. Such a net's loads are taken in
# order of place, seven at a time, each group behind a buffer of its own.
set fanout_master [[ord::get_db] findMaster sg13g2_buf_8]
set fanout_splits 0

# Move loads behind a new buffer at their centre
proc buffer_loads {net master name iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  drive_loads $net $master clkbuf_$name clknet_$name $iterms \
    [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}] CLOCK
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {!$driven || [llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set bands [expr {int(ceil(sqrt(double([llength $loads]) / 7)))}]
  set per_band [expr {int(ceil(double([llength $loads]) / $bands))}]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    lappend ordered {*}[lsort -integer -index 0 [lrange $loads [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
  }
  for {set first 0} {$first < [llength $ordered]} {incr first 7} {
    incr fanout_splits
    buffer_loads $net $fanout_master fanout_$fanout_splits [lmap load [lrange $ordered $first [expr {$first + 6}]] {lindex $load 2}]
  }
  puts "cts: [$net getName] drove [llength $loads] loads, split in groups of seven"
}

# Split leaves that reach far
# The tree builder grouped the south strip's sparse free flops into a leaf
# 1.6 mm wide, whose far flops saw 196 ps of clock slew at the typical corner
# against 150 ps. A leaf's flops are taken in order along x and cut where two
# neighbours stand more than 200 um apart. The leaf's buffer keeps the first
# group and moves to its centre, and each other group gets a copy of that
# buffer beside it, fed from the leaf's parent, so that no flop gets a level
# more than its neighbours. In run r18 a level added below the leaf left the
# head's other 180 flops 0.37 ns before its latest, which set the skew.
set reach_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    # The tree builder's dummy loads stay on the leaf
    if {[string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] getMaster] eq $gate_master} {
      set loads {}
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if {$driver eq "" || [llength $loads] < 2 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups {}
  set group {}
  set last_x ""
  foreach load $loads {
    lassign $load x y
    if {$last_x ne "" && $x - $last_x > 200 * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set last_x $x
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    continue
  }
  # A parent without room for the new leaves feeds them through the leaf's
  # own buffer instead, a level deeper.
  set parent [[$driver findITerm A] getNet]
  set parent_loads [llength [lmap iterm [$parent getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
  set first 1
  if {$parent_loads + [llength $groups] - 1 > 8} {
    set parent $net
    set first 0
    puts "cts: [$net getName] feeds its groups a level deeper, since [[[$driver findITerm A] getNet] getName] is full"
  }
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign $load x y
      incr x_sum $x
      incr y_sum $y
    }
    set centre [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
    if {$first} {
      $driver setLocation {*}$centre
      set first 0
      continue
    }
    incr reach_splits
    drive_loads $parent [expr {$parent eq $net ? $fanout_master : [$driver getMaster]}] \
      clkbuf_reach_$reach_splits clknet_reach_$reach_splits [lmap load $group {lindex $load 2}] {*}$centre CLOCK
  }
  puts "cts: [$net getName] reached [llength $loads] flops in [llength $groups] groups"
}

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
  if {$driver eq "" || !$loads || ![string match sg13g2_buf_* [[$driver getMaster] getName]] && ![string match sg13g2_slgcp_* [[$driver getMaster] getName]]
      || [string match clkbuf_trunk_* [$driver getName]]} {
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
    if {$driver eq "" || !$loads || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
        || [string match clkbuf_trunk_* [$driver getName]]} {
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
  if {$driver eq "" || !$sinks || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
      || [string match clkbuf_trunk_* [$driver getName]]} {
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
  buffer_loads $net $side_master side_$split $far
}
puts "cts: split $split leaves across the array"

detailed_placement

write_db $build/5_0_tree.odb
