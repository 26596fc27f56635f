# Final stage of a metal-only ECO

# Keep the count of openroad's -threads unless the flow gives one
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
set build $::env(FLOW_BUILD)
read_db $build/6_closed.odb

# Keep the base's fill
# The fill cells stand where the base put them, so the rows are not filled
# again.
check_placement -verbose

# Write the database, DEF and netlist
# Nothing here extracts parasitics, which would drop the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
