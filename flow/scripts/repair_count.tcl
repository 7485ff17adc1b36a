# Cells that a repair step changed, by kind: a snapshot of every cell's master before the step, and after it the
# count of Vt swaps (same cell in another Vt), resizes (another size or function), buffers and inverters added, other
# cells added (rebuilt logic), and cells removed, written to the stage's figures as repair_STEP_KIND.

proc repair_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cell name without its Vt suffix, and its Vt
proc repair_split {master} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return [list $master ""]
}

proc repair_report {step before figures} {
  set counts [dict create vt_swaps 0 resized 0 buffers_added 0 other_added 0 removed 0]
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      if {[regexp {^(BUF|INV|HB)} $master]} {
        dict incr counts buffers_added
      } else {
        dict incr counts other_added
      }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $master} continue
    lassign [repair_split $old] old_base old_vt
    lassign [repair_split $master] base vt
    if {$old_base eq $base} {
      dict incr counts vt_swaps
    } else {
      dict incr counts resized
    }
  }
  dict for {name master} $before {
    if {![dict exists $seen $name]} {
      dict incr counts removed
    }
  }
  set line "repair_count: $step"
  dict for {kind count} $counts {
    puts $figures "repair_${step}_$kind $count"
    append line " $kind $count"
  }
  puts $line
  return $counts
}
