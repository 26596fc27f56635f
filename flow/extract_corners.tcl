# Extraction for each corner

set odb_in $::env(EXTRACT_ODB)
set spef_dir $::env(EXTRACT_DIR)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads
file mkdir $spef_dir

# Read both corners and the routed database
# This session writes no database, because extraction drops the router's
# patches from the one that it reads.
source flow/corners.tcl
read_db $odb_in

# Extract at nominal and scale for each corner
# The kit's rules are nominal only. The slow corner takes the capacitance
# times 1.12 and the fast one times 0.88, which matched sign-off's worst setup
# path to the picosecond in run r09. adjust_rc scales the extracted values, not
# the last adjusted ones, so each factor counts from nominal: with 0.88 / 1.12
# the fast wires were 0.786 times nominal, and eco1's fast hold path read 54 ps
# better than sign-off's (run r15).
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef_dir/slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $spef_dir/fast.spef
puts "extract_corners: wrote slow.spef and fast.spef into $spef_dir"
