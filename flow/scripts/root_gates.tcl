# The big groups' clock gates: each clock gate on pix_clk itself that drives at least CTS_ROOT_GATE_MIN_SINKS pins,
# as a list of name, instance and sink count, sorted by name
proc root_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getName] ne "pix_clk"} continue
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$sinks >= $::env(CTS_ROOT_GATE_MIN_SINKS)} {
      lappend gates [list [$inst getName] $inst $sinks]
    }
  }
  return [lsort -index 0 $gates]
}
