# Synthesis of sardana_glm at the slow corner. Words: OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

source [file join [file dirname [info script]] synth_setup.tcl]

read_rtl -top sardana_glm {*}$rtl_files
link_design sardana_glm
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

report_results
report_cell_usage
report_checks -path_count 5
write_netlist $out_dir/sardana_glm.v
write_register_record $out_dir/sardana_glm.registers.tsv
