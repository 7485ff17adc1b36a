# Worst slack, total negative slack and failing endpoints for setup and hold at each corner, into an open file
proc write_corner_slacks {figures} {
  foreach scene {slow fast} {
    foreach side {max min} name {setup hold} {
      set worst 1e30
      set total 0.0
      set failing 0
      foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set slack [expr {[$path_end slack] * 1e12}]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
      }
      if {!$failing} {
        foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
          set worst [expr {min($worst, [$path_end slack] * 1e12)}]
        }
      }
      puts $figures [format "%s_worst_%s_ps %.1f" $name $scene $worst]
      puts $figures [format "%s_tns_%s_ps %.1f" $name $scene $total]
      puts $figures [format "%s_failing_%s %d" $name $scene $failing]
    }
  }
}
