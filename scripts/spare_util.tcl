# Spares that an ECO took into the design, named by its record in SPARES_USED, count as design cells

set ::spares_used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set record [open $::env(SPARES_USED)]
  while {[gets $record line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "used"} {
      dict set ::spares_used [lindex $fields 1] 1
    } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
      error "spare_util: unread line in $::env(SPARES_USED): $line"
    }
  }
  close $record
  if {![dict size $::spares_used]} {
    error "spare_util: $::env(SPARES_USED) names no used spare"
  }
}

# A spare that no ECO has used
proc spare_apart {name} {
  expr {[string match spare_* $name] && ![dict exists $::spares_used $name]}
}
