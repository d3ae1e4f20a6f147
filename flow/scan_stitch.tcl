# Stitch the scan flops of one clock domain into the chains from scan_in[first] to scan_in[last],
# by location. Each chain takes one horizontal band of equal flop count and snakes through it
# in strips about 20 um tall, so neighbouring flops follow each other.
proc stitch_chains {clock first last} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [expr {$last - $first + 1}]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  set strip [ord::microns_to_dbu 20.0]
  set flops [lsort -integer -index 2 $flops]
  set lengths {}

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {![llength $band]} {
      error "scan: no flops left for chain [expr {$first + $chain}] of $clock"
    }

    # snake order inside the band
    set bottom [lindex $band 0 2]
    set ordered {}
    foreach flop $band {
      set row [expr {([lindex $flop 2] - $bottom) / $strip}]
      set key [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend ordered [list [lindex $flop 0] $row $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
    set order [lmap item $ordered {lindex $item 0}]

    # A chain never ends on a synchronizer's first stage.
    if {[string match *u_first [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # wiring: scan_in, Q to SCD along the chain, last Q to scan_out
    set port [expr {$first + $chain}]
    set scan_in [[$block findBTerm "scan_in\[$port\]"] getNet]
    set previous $scan_in
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$q getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # drop the tie cell once no port needs it
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
    lappend lengths [llength $order]
  }
  puts "scan chains of $clock: [llength $lengths], lengths $lengths"
  return $lengths
}
