# Extraction at both corners

set eco_in $::env(ECO_ODB)
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
source eco/session.tcl

# Extract with the kit's rules and scale for each corner
# The rules are nominal only. The slow corner takes their capacitance times
# 1.12 and the fast one times 0.88, as sign-off does. adjust_rc scales the
# extracted values, not the last adjusted ones, so each factor counts from
# nominal. The database is not written, because extraction drops the router's
# patches from it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $report_dir/slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $report_dir/fast.spef
read_spef -corner slow $report_dir/slow.spef
read_spef -corner fast $report_dir/fast.spef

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
