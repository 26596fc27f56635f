# Netlist database for the ECO comparison

set netlist $::env(ECO_NETLIST)
set netlist_db $::env(ECO_NETLIST_DB)

# Read the kit's cells and memories
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

# Link the netlist and keep it as a database
read_verilog $netlist
link_design blonde_cfm
write_db $netlist_db
puts "netlist_db: [llength [[ord::get_db_block] getInsts]] instances from $netlist"
