# Extraction at both corners

set eco_in $::env(ECO_ODB)
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
source eco/session.tcl
source flow/post_route.tcl

# Extract and read the wires of each corner
extract_corners $report_dir
read_spef -corner slow $report_dir/slow.spef
read_spef -corner fast $report_dir/fast.spef
eco_constraints

# Report setup and hold at each corner
set lines {}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report_dir/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report_dir/hold_$corner.rpt
  lappend lines [format "%s %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $eco_mode $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Report the error diffusion loop at the slow corner
set residuals [get_cells -quiet *u_diffuse.residual*]
if {$eco_mode eq "func" && [llength $residuals]} {
  set loop_path [lindex [find_timing_paths -path_delay max -corner slow -from $residuals -to $residuals] 0]
  set period [get_property [get_clocks pclk] period]
  set loop_slack [get_property $loop_path slack]
  lappend lines [format "loop %.3f ns of the %.3f ns pclk period at slow, %.1f%%, slack %.3f ns" \
    [expr {$period - $loop_slack}] $period [expr {100.0 * ($period - $loop_slack) / $period}] $loop_slack]
  report_checks -path_delay max -corner slow -from $residuals -to $residuals -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report_dir/loop.rpt
}

set channel [open $report_dir/summary.txt w]
foreach line $lines {
  puts "extract: $line"
  puts $channel $line
}
close $channel
