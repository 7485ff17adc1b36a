# Netlist for the equivalence check: the placed design without its scan outputs, which the RTL ties low

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(OUTPUT_NETLIST)
