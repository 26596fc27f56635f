# Timing report of a flow database

set odb [expr {[info exists ::env(TIMING_ODB)] ? $::env(TIMING_ODB) : "build/flow/3_place.odb"}]
set report_dir [expr {[info exists ::env(TIMING_REPORTS)] ? $::env(TIMING_REPORTS) : "build/flow/reports/[file rootname [file tail $odb]]"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads
file mkdir $report_dir

# Read both corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
foreach {corner cell_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $corner $sram_lib_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
  read_liberty -corner $corner $sram_lib_dir/RM_IHPSG13_1P_512x16_c2_bm_bist_$sram_corner.lib
}
read_db $odb
sta::set_gated_clk_checks_enabled 1

# Constrain and estimate wires
# Clocks are propagated once the database holds a clock tree.
if {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED)} {
  set ::clock_tree_built 1
}
source $platform/setRC.tcl
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]

# Estimate or extract the wires
# A routed database is extracted with the kit's rules and scaled for each
# corner as the closure extracts it (the route stage's repair reads the
# nominal extraction that this writes too), and its wires are read before the
# constraints, whose port budgets count from the registers' mean clock
# arrival. Until run r23 this report read nominal wires at both corners after
# the constraints, and read the fetch-stream path 0.074 ns better than
# sign-off did.
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
if {$parasitics eq "extract"} {
  source flow/post_route.tcl
  extract_corners $report_dir 1
  read_spef -corner slow $report_dir/slow.spef
  read_spef -corner fast $report_dir/fast.spef
} else {
  estimate_parasitics -$parasitics
}
read_sdc constraints/blonde_cfm_$mode.sdc

# Check the constraints
puts "report_timing: checking constraints"
set check_file $report_dir/check_setup.rpt
check_setup -verbose > $check_file
set channel [open $check_file]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts "report_timing: check_setup has findings, see $check_file"
}

# Report setup at the slow corner
puts "report_timing: setup"
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/setup.rpt

# Report hold at both corners
puts "report_timing: hold"
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report_dir/hold_$corner.rpt
}

# Report the error diffusion loop alone
# The loop must leave 40% of the period free at the slow corner for the error clamp.
puts "report_timing: diffusion loop"
set residuals [get_cells -quiet *u_diffuse.residual*]
set loop_share "none"
if {[llength $residuals]} {
  report_checks -path_delay max -corner slow -from $residuals -to $residuals -group_path_count 8 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $report_dir/loop.rpt
  set loop_path [lindex [find_timing_paths -path_delay max -corner slow -from $residuals -to $residuals] 0]
  if {$loop_path ne ""} {
    set period [get_property [get_clocks pclk] period]
    set loop_slack [get_property $loop_path slack]
    set loop_share [format "%.1f%%" [expr {100.0 * ($period - $loop_slack) / $period}]]
  }
}

# Summarize
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%s %s setup wns %.3f tns %.3f" $mode $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  lappend lines [format "%s %s hold wns %.3f tns %.3f" $mode $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
if {$mode eq "func"} {
  lappend lines "loop share of the pclk period at slow: $loop_share (at most 60%)"
}

# Count standard cells and their area
set cell_count 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend lines [format "standard cells %d area %.0f um2" $cell_count $cell_area]
set channel [open $report_dir/summary.txt w]
foreach line $lines {
  puts "report_timing: $line"
  puts $channel $line
}
close $channel
