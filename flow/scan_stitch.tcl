# Scan chain stitching

# Sourced on the globally placed block, ahead of port buffering and repair.
set stitch_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stitch_block [ord::get_db_block]
set dbu [$stitch_block getDbUnitsPerMicron]

source flow/scan_procs.tcl

# Collect the scan flops by clock
set flops {}
foreach inst [$stitch_block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  dict set flops [$inst getName] [dict create inst $inst clock $clock \
    x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "scan_stitch: [dict size $flops] scan flops"

# Keep flop-to-flop runs together
# A flop whose output feeds only the data input of one other flop of its clock
# is followed by that flop in the chain. Each synchronizer's stages then stay
# in order, and no chain ends on a first stage.
set next {}
set previous {}
dict for {name flop} $flops {
  set output [[dict get $flop inst] findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getInst] eq [dict get $flop inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set follower [[$load getInst] getName]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $follower] || $follower eq $name
      || [dict get $flops $follower clock] ne [dict get $flop clock] || [dict exists $previous $follower]} {
    continue
  }
  dict set next $name $follower
  dict set previous $follower $name
}

# Keep each island's spare flops of one clock together
# An island's spare flops of one clock form one run in location order, so
# that an ECO can make a synchronizer of two neighbours in the chain. Each
# sparse point's flop stands alone.
set segments {}
set placed {}
set islands {}
foreach name [lsort [dict keys $flops]] {
  if {![regexp {^spare_([a-z0-9]+)_ff_([a-z_]+)_[0-9]+$} $name found region clock] || $region eq "sparse"} {
    continue
  }
  dict lappend islands $region,$clock $name
}
dict for {island names} $islands {
  set names [lsort -command {apply {{a b} {
    expr {[dict get $::flops $a x] < [dict get $::flops $b x] ? -1 : 1}
  }}} $names]
  set segment [list [lindex $names 0]]
  set names [lrange $names 1 end]
  while {[llength $names]} {
    set last [dict get $flops [lindex $segment end]]
    set nearest [lindex $names 0]
    foreach name $names {
      set distance [expr {abs([dict get $flops $name x] - [dict get $last x]) + abs([dict get $flops $name y] - [dict get $last y])}]
      if {$distance < abs([dict get $flops $nearest x] - [dict get $last x]) + abs([dict get $flops $nearest y] - [dict get $last y])} {
        set nearest $name
      }
    }
    lappend segment $nearest
    set names [lsearch -all -inline -not -exact $names $nearest]
  }
  foreach name $segment {
    dict set placed $name 1
  }
  lappend segments $segment
  puts "scan_stitch: spare run $island of [llength $segment] flops"
}

# Form segments from the runs
foreach name [lsort [dict keys $flops]] {
  if {[dict exists $previous $name] || [dict exists $placed $name]} {
    continue
  }
  set segment [list $name]
  dict set placed $name 1
  while {[dict exists $next [lindex $segment end]] && ![dict exists $placed [dict get $next [lindex $segment end]]]} {
    set follower [dict get $next [lindex $segment end]]
    lappend segment $follower
    dict set placed $follower 1
  }
  lappend segments $segment
}
foreach name [lsort [dict keys $flops]] {
  if {![dict exists $placed $name]} {
    lappend segments [list $name]
  }
}

# Split the segments between chains
# Chain 7 holds the register clock's flops. The pixel clock's flops are cut
# into seven strips from west to east with equal flop counts.
set register_segments {}
set pixel_segments {}
foreach segment $segments {
  set head [dict get $flops [lindex $segment 0]]
  switch [dict get $head clock] {
    reg_clk { lappend register_segments [list [dict get $head x] $segment] }
    pclk { lappend pixel_segments [list [dict get $head x] $segment] }
    default { error "[lindex $segment 0] is clocked by [dict get $head clock]" }
  }
}
set pixel_count 0
foreach entry $pixel_segments {
  incr pixel_count [llength [lindex $entry 1]]
}
set chains [dict create 7 [lmap entry $register_segments {lindex $entry 1}]]
set chain 0
set filled 0
foreach entry [lsort -real -index 0 $pixel_segments] {
  if {$filled >= ($chain + 1) * $pixel_count / 7.0 && $chain < 6} {
    incr chain
  }
  dict lappend chains $chain [lindex $entry 1]
  incr filled [llength [lindex $entry 1]]
}

# Order each chain as a U from the south edge
# The west half of a chain's area is walked north and the east half south, in
# serpentine bands 20 um tall, so both ends of the chain lie near the scan pins.
proc u_order {segments flops} {
  set xs [lsort -real [lmap segment $segments {dict get $flops [lindex $segment 0] x}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach segment $segments {
    set head [dict get $flops [lindex $segment 0]]
    set x [dict get $head x]
    set band [expr {int([dict get $head y] / 20.0)}]
    if {$x < $middle} {
      set key [list 0 $band [expr {$band % 2 ? -$x : $x}]]
    } else {
      set key [list 1 [expr {-$band}] [expr {$band % 2 ? $x : -$x}]]
    }
    lappend keyed [list {*}$key $segment]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
    lappend ordered {*}[lindex $entry 3]
  }
  return $ordered
}

# Find or make a port's net
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a tied net that drives nothing, with its ties and buffers
proc remove_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne "" && ![string match sg13g2_tie* [[$driver getMaster] getName]]
      && ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# Stitch and record the chains
file mkdir $stitch_build
set record [open $stitch_build/scan_chains.csv w]
puts $record "chain,position,instance,clock"
foreach chain [lsort -integer [dict keys $chains]] {
  set order [u_order [dict get $chains $chain] $flops]
  set source [port_net $stitch_block "scan_in\[$chain\]"]
  set position 0
  foreach name $order {
    set source [link_scan $stitch_block [dict get $flops $name inst] $source]
    puts $record "$chain,$position,[string map {\\ {}} $name],[dict get $flops $name clock]"
    incr position
  }

  # Move the scan output from its tie to the last flop
  set port [$stitch_block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $source
  remove_dead_net $tie_net
  puts [format "scan_stitch: chain %d, %s, %d flops, %s to %s" $chain \
    [dict get $flops [lindex $order 0] clock] [llength $order] \
    [string map {\\ {}} [lindex $order 0]] [string map {\\ {}} [lindex $order end]]]
}
close $record
