# Scan stitching by location after the first global placement. Chains 0 to 14 hold the pix_clk flops in 15
# strips of equal count from west to east, each running down its west half and back up its east half, so that
# both ends lie near its pins on the north edge. Chain 15 holds the hclk flops. No chain ends on a flop that
# takes data from the other clock or from pix_rst_n, which covers every synchronizer's first stage. There are no
# lockup latches, since every chain stays in one clock.

source flow/scripts/scan_util.tcl
set block [ord::get_db_block]
set pix_chains [expr {$::env(SCAN_CHAINS) - 1}]
set async_ports {pix_rst_n}

proc flop_x {inst} { [$inst getBBox] xCenter }
proc flop_y {inst} { [$inst getBBox] yCenter }

# Down the west half, up the east half
proc chain_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [flop_x $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 0 }]
  set east [lmap item [lrange $by_x $half end] { lindex $item 0 }]
  set down [lsort -integer -decreasing -index 1 [lmap inst $west { list $inst [flop_y $inst] }]]
  set up [lsort -integer -index 1 [lmap inst $east { list $inst [flop_y $inst] }]]
  lmap item [concat $down $up] { lindex $item 0 }
}

# Flops by clock
set domain_flops [dict create pix_clk {} hclk {}]
foreach inst [scan_flops $block] {
  set root [scan_clock_root $inst]
  if {![dict exists $domain_flops $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', neither pix_clk nor hclk"
  }
  dict lappend domain_flops $root $inst
}

# Strips of equal count
set pix_flops [lsort -integer -index 1 [lmap inst [dict get $domain_flops pix_clk] { list $inst [flop_x $inst] }]]
set count [llength $pix_flops]
set chains {}
for {set chain 0} {$chain < $pix_chains} {incr chain} {
  set first [expr {$chain * $count / $pix_chains}]
  set last [expr {($chain + 1) * $count / $pix_chains - 1}]
  lappend chains [chain_order [lmap item [lrange $pix_flops $first $last] { lindex $item 0 }]]
}
lappend chains [chain_order [dict get $domain_flops hclk]]

proc output_net {block inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

set chain 0
foreach flops $chains {
  set domain [expr {$chain < $pix_chains ? "pix_clk" : "hclk"}]

  # Move a first stage off the end of the chain
  set position [expr {[llength $flops] - 1}]
  while {$position > 0 && [scan_first_stage [lindex $flops $position] $domain $async_ports]} {
    incr position -1
  }
  if {$position != [llength $flops] - 1} {
    set tail [lrange $flops $position+1 end]
    set flops [concat [lrange $flops 0 $position-1] $tail [list [lindex $flops $position]]]
  }

  # Scan in
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  [[lindex $flops 0] findITerm SI] connect $net

  # Links
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    [$to findITerm SI] connect [output_net $block $from QN]
  }

  # Scan out replaces its tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  $scan_out connect [output_net $block [lindex $flops end] QN]

  puts [format "scan_stitch: chain %2d %-7s %5d flops, from %s to %s" $chain $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
