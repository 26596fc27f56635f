# Placement stage

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/blonde_cfm_func.sdc"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

# Read the slow corner and the power grid database
# The cell library is the flow platform's copy, which every later stage reads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib_dir/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
sta::set_gated_clk_checks_enabled 1

read_db $build/2_pdn.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Keep single-strength buffers out of the repairs
# Setup repair strung chains of twenty of them through lane nets, and fanout
# repair left one driving 17 clock gate enables.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Spread the cells
# Weigh the nets of failing paths, so that the input stage settles near the fetch
# pins and each lane's stages near each other.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Insert and tie the spare cells
source flow/spares.tcl

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer the ports
buffer_ports

# Buffer the inputs that buffer_ports leaves alone
# It skips inputs under case analysis, such as scan_en, and they switch in test.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} {
    continue
  }
  # Name the buffer and its net, since insert_buffer crashes when left to name them
  set name [regsub -all {\W} [$bterm getName] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${name}_buffer -net_name ${name}_buffered
  puts "place: buffered input [$bterm getName]"
}

# Drive the nets that cross the memory array from strong buffers
# Only Metal5 passes over the array, east to west, so a net with pins north and
# south of it detours around one of its ends. Estimated wires miss the detour,
# and after routing the coefficient shadows drove 375 fF against their 300 fF
# limit. Each such net gets a buffer beside its driver, clock nets aside, which
# the tree builder buffers. A macro pin counts on the side of the array that its
# edge faces. Setup repair in every stage skips buffer removal, which would take
# the buffers out again on estimated wires. In a run that marked them
# dont_touch, hold repair stopped with RSZ-3009.
set block [ord::get_db_block]
set array_bottom ""
set array_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$array_bottom eq "" || [$box yMin] < $array_bottom} {
      set array_bottom [$box yMin]
    }
    if {$array_top eq "" || [$box yMax] > $array_top} {
      set array_top [$box yMax]
    }
  }
}
# Give each side's macro inputs a driver on that side
# Row B's address pins face north, and in run r08 their nets came from the
# context control south of the array, round its west end, with 0.96 ns of slew.
# The macro pins on the far side of a crossing net take a buffer outside their
# halo, so that no macro input net crosses the array.
set dbu [$block getDbUnitsPerMicron]
set array_middle [expr {($array_bottom + $array_top) / 2}]
set halo_gap [expr {45 * $dbu}]
set sided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set by_side [dict create north {} south {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend by_side [expr {$y > $array_middle ? "north" : "south"}] $iterm
  }
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set driver_side [expr {$y > $array_middle ? "north" : "south"}]
  foreach side {north south} {
    set far [dict get $by_side $side]
    if {$side eq $driver_side || ![llength $far]} {
      continue
    }
    set x_sum 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
    }
    set x [expr {double($x_sum) / [llength $far] / $dbu}]
    set y [expr {($side eq "north" ? $array_top + $halo_gap : $array_bottom - $halo_gap) / double($dbu)}]
    incr sided
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -location [list $x $y] -buffer_name macro_side_buffer_$sided -net_name macro_side_net_$sided
  }
}
puts "place: gave $sided groups of macro inputs a driver on their own side"

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set north 0
  set south 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
      set clock 1
    }
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set y [expr {$y > ($array_bottom + $array_top) / 2 ? $array_top + 1 : $array_bottom - 1}]
    }
    if {$y > $array_top} {
      incr north
    } elseif {$y < $array_bottom} {
      incr south
    }
  }
  if {$driver eq "" || $clock || !$north || !$south} {
    continue
  }
  if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend crossing [list [$net getName] [$driver getInst]]
}
set count 0
foreach entry $crossing {
  lassign $entry name driver
  incr count
  set buffer_name crossing_buffer_$count
  set result [insert_buffer -buffer_cell sg13g2_buf_8 -net $name -buffer_name $buffer_name -net_name crossing_net_$count]
  set buffer [sta::sta_to_db_inst $result]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "place: buffered [llength $crossing] nets that cross the memory array"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
source flow/buffer_chains.tcl
remove_buffer_chains place
detailed_placement
optimize_mirroring
check_placement -verbose
report_worst_slack -max
report_tns

write_db $build/3_place.odb
write_def $build/3_place.def
