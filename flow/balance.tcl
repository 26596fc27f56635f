# Clock tree balance and repair

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

# Read both corners and the database with the built tree and its chains
source flow/corners.tcl
source flow/clock_trim.tcl
read_db $build/5_0_scan.odb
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

# Balance each clock's heads
# The target is the latest head's latest sink, so that the heads' latest
# flops line up and the skew left is the widest head's own spread.
set ::pads 0
set ::skews 0
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing
foreach {pass tolerance share} {1 0.05 0.7 2 0.06 0.7 3 0.06 0.7 4 {} {}} {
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
      if {$pass == 1} {
        dict set targets [get_full_name $source] [lindex $arrivals end]
      }
      set target [dict get $targets [get_full_name $source]]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "cts: balance pass %d, %d %s flops from %.3f to %.3f ns, target %.3f ns, memories %.3f ns" $pass \
        [llength $arrivals] [get_property $clock name] [lindex $arrivals 0] [lindex $arrivals end] $target $mean]
      if {$tolerance ne ""} {
        trim_heads $target $tolerance $share $mean
      }
    }
  }
  if {$tolerance eq ""} {
    break
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set trims [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkpad_*]]
  puts "cts: balance pass $pass changed $::padded trims, $trims cells in the trims"
}

# Clock a late-budget flop later
# The fetch-stream inputs' budgets count from the pixel clock's mean arrival
# at the registers, about 2.34 ns at slow, while u_input.ready_q_reg sits on
# the south strip's free head at 1.92 ns. Its paths from in_first and in_frame
# need 3.4 ns of logic across the array to the south strip and ended between
# -0.017 and +0.097 ns at sign-off in runs r20 to r24, where no cell on them
# may be resized by an ECO later. Two buffers in front of its clock pin make
# it about 0.2 ns later at slow. In run r24 its own paths left 2.86 ns of
# setup slack from it (to in_ready) and 0.40 ns of hold slack into it at
# fast, so the shift costs neither. The flop stays a sink of its leaf, behind
# the buffers, and the leaf keeps its number of loads.
foreach {flop cells} {u_input.ready_q_reg {sg13g2_buf_2 sg13g2_buf_2}} {
  insert_pad [[$block findInst $flop] findITerm CLK] $cells clkskew ::skews
  puts "cts: [llength $cells] buffers in front of $flop/CLK"
}

# Clock the register island's spare flops with the port registers
# An ECO register that takes one of them may end a port path, and must then
# arrive within sign-off's port-register window of 300 ps about the mean, which
# the own clock-tree check holds at 0.25 ns (design review S2). They stand on
# the register block's early head, about 2.0 ns at slow against a mean of 2.21
# ns in run r26 and 2.28 ns in run r27, where the check failed at 0.292 ns.
# Two buffers between each leaf and its spare flops make them about 0.2 ns
# later at slow. Their data inputs are tied, so no function path sees the
# shift until an ECO takes one, and the shift-mode hold repair that follows
# mends their chain links. Each leaf keeps its number of loads or fewer.
set island_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_registers_ff_pclk_* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    dict lappend island_leaves [[$clock_pin getNet] getName] $clock_pin
  }
}
dict for {leaf pins} $island_leaves {
  insert_shared_pad $pins {sg13g2_buf_2 sg13g2_buf_2} clkskew ::skews
  puts "cts: 2 buffers between $leaf and [llength $pins] spare flops of the register island"
}

detailed_placement
check_placement -verbose

write_db $build/5_1_balance.odb
