# Synthesis of one unit alone at the slow corner, as the whole design is synthesized, for size reports.
# Words: OUT_DIR TOP SDC KEEP_MODULES RTL_FILES..  (KEEP_MODULES: a Tcl list of modules kept apart, may be empty)
lassign $argv out_dir top sdc_file keep_modules
set rtl_files [lrange $argv 4 end]

source [file join [file dirname [info script]] synth_setup.tcl]
if {[llength $keep_modules]} {
  set_keep_hierarchy -ports {*}$keep_modules
}

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc $sdc_file

synthesize -effort high -stages $out_dir/stages

report_results
report_cell_usage
report_checks -path_count 3
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
