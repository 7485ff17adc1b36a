# Scan chains reordered on the built clock tree
# Each chain keeps its flops but runs through them one clock leaf at a time, the latest leaf first. A link then never
# captures on a clock more than SCAN_REORDER_TOLERANCE later than it launches, so shift paths need almost no hold
# buffers. Placement's stitching by location alone left about 6,000 scan inputs to hold repair.

source flow/scripts/scan_util.tcl
set block [ord::get_db_block]
set async_ports {pix_rst_n}

# Chains as stitched
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops [scan_chain $chain]

  # The load nearest the last flop on the stretch of buffers that serves scan_out alone. Repair shares buffers
  # and inverters between the scan output and the flop's functional loads, and those must stay on the flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail [list $port [$port getNet]]
  while {1} {
    set net [lindex $tail 1]
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan_reorder: scan_out\[$chain\] has no driver"
    }
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]] || [scan_load_count $net] > 1} break
    set input [$cell findITerm A]
    set tail [list $input [$input getNet]]
  }
  lappend chains [list $chain $flops [lindex $tail 0]]
}

# Leaves and their arrivals at the fast corner
set leaf_arrival [dict create]
proc leaf_of {flop} {
  upvar leaf_arrival leaf_arrival
  set net [[$flop findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $leaf_arrival $name]} {
    set driver [scan_driver $net]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    dict set leaf_arrival $name [rise_arrival $pin fast]
  }
  return $name
}

# New order: among the leaves within the tolerance of the latest one left, the nearest goes next, and its flops
# follow by nearest neighbour
set tolerance $::env(SCAN_REORDER_TOLERANCE)
set new_chains {}
foreach entry $chains {
  lassign $entry chain flops tail_pin
  set domain [expr {$chain < $::env(SCAN_CHAINS) - 1 ? "pix_clk" : "hclk"}]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [leaf_of $flop] $flop
  }
  set here [scan_point [lindex $flops 0]]
  set order {}
  while {[dict size $groups]} {
    set latest -1e30
    dict for {leaf members} $groups {
      set latest [expr {max($latest, [dict get $leaf_arrival $leaf])}]
    }
    set best ""
    set best_distance 1e30
    dict for {leaf members} $groups {
      if {[dict get $leaf_arrival $leaf] < $latest - $tolerance} continue
      foreach flop $members {
        set distance [scan_distance $here [scan_point $flop]]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set nearest 0
      set nearest_distance 1e30
      set index 0
      foreach flop $members {
        set distance [scan_distance $here [scan_point $flop]]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $flop
      set here [scan_point $flop]
    }
  }

  # Move a first stage off the end of the chain
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [scan_first_stage [lindex $order $position] $domain $async_ports]} {
    incr position -1
  }
  if {$position != [llength $order] - 1} {
    set order [concat [lrange $order 0 $position-1] [lrange $order $position+1 end] [list [lindex $order $position]]]
  }
  lappend new_chains [list $chain $order $tail_pin [[[lindex $flops 0] findITerm SI] getNet]]
}

# Rewiring
set old_nets {}
foreach entry $new_chains {
  lassign $entry chain order tail_pin head_net
  foreach flop $order {
    set iterm [$flop findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  lappend old_nets [[$tail_pin getNet] getName]
  $tail_pin disconnect
}
foreach entry $new_chains {
  lassign $entry chain order tail_pin head_net
  [[lindex $order 0] findITerm SI] connect $head_net
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set net [[$from findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$from getName]_QN"]
      [$from findITerm QN] connect $net
    }
    [$to findITerm SI] connect $net
  }
  set last [lindex $order end]
  set net [[$last findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$last getName]_QN"]
    [$last findITerm QN] connect $net
  }
  $tail_pin connect $net
}

# Buffers left without loads
set removed 0
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  set driver [scan_driver $net]
  if {$driver eq ""} continue
  set cell [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} continue
  set input_net [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  lappend old_nets [$input_net getName]
  incr removed
}

# Links that capture later than they launch
estimate_parasitics -placement
foreach entry $new_chains {
  lassign $entry chain order tail_pin head_net
  set late 0
  set leaves [dict create]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    dict set leaves [leaf_of $from] 1
    if {[dict get $leaf_arrival [leaf_of $to]] > [dict get $leaf_arrival [leaf_of $from]] + $tolerance} {
      incr late
    }
  }
  puts [format "scan_reorder: chain %2d %5d flops on %3d leaves, %d links capture more than %s ps late" \
    $chain [llength $order] [dict size $leaves] $late $tolerance]
}
puts "scan_reorder: $removed buffers without loads removed"
