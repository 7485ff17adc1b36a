# Netlist of the final design without taps, decaps and fillers, which have no function

read_db $::env(INPUT_DB)
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(OUTPUT_NETLIST)
