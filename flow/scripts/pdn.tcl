# Power grid: M1 and M2 rails, M9 straps over the whole core with the block pins, and M8 straps over the SRAMs.
# Via stacks join the M9 straps to the rails and to the SRAMs' M4 rails.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_width $::env(PDN_STRAP_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)

# Core grid. The M8 straps stay off the rows, since pdngen drops no stack from M9 to a rail through an M8
# strap and leaves those rails open (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}

# VDD straps at the west and east edges, where the pattern puts VSS straps. Without them the rails of the front
# end at the west edge ran 16.2 um from their nearest VDD feed and dropped 22.6 mV, 3.2% of the supply.
set pdn_block [ord::get_db_block]
set core_width [expr {double([[$pdn_block getCoreArea] dx]) / [$pdn_block getDbUnitsPerMicron]}]
set edge_inset $::env(PDN_EDGE_STRAP_INSET)
add_pdn_stripe -grid core -layer M9 -width $strap_width -nets VDD -offset $edge_inset \
  -pitch [expr {$core_width - 2 * $edge_inset}] -number_of_straps 2

# The stacks pass V6, whose default cut pitch breaks its spacing rule, and V8, whose default breaks the GDS check.
# A stack at every rail under a strap's full width closes the vertical tracks of M3 to M7 under it, which
# overflowed the solver region by 62 tracks along the straps, so each stack keeps to PDN_STACK_COLUMNS cuts.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns $::env(PDN_STACK_COLUMNS)

# SRAM grid: one pair of M8 straps over each half of a macro, and stacks from M9 to its M4 rails
set sram_pitch $::env(PDN_SRAM_STRAP_PITCH)
define_pdn_grid -macro -name sram -cells $::env(SRAM_MASTER) -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width $strap_width -spacing [expr {$sram_pitch / 2 - $strap_width}] \
  -pitch $sram_pitch -offset [expr {$sram_pitch / 4 - $strap_width / 2}]
# Their stacks keep to PDN_SRAM_STACK_COLUMNS cuts across the strap, since a landing as wide as the strap breaks
# M7's largest width of 0.64 um (M7.W.2).
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns $::env(PDN_SRAM_STACK_COLUMNS)
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen
