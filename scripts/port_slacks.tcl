# Worst setup and hold slack of every signal port's paths, one line a port and side: PORT max|min SLACK_PS or none

proc port_flag {port} {
  expr {[get_property $port direction] eq "input" ? "-from" : "-to"}
}

proc write_port_slacks {file_name} {
  set clocks [lmap clock [all_clocks] { get_property [get_property $clock sources] full_name }]
  set file [open $file_name w]
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clocks || [get_property [get_ports $port] direction] ni {input output}} continue
    foreach side {max min} {
      set path [lindex [find_timing_paths [port_flag [get_ports $port]] [get_ports $port] -path_delay $side] 0]
      puts $file "$port $side [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]"
    }
  }
  close $file
}
