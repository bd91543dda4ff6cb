# TopMetal2 supply wires: 5 um beside a wire wider than 5 um where two run side by side for more than 50 um
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set wide [ord::microns_to_dbu 5.0]
set run_limit [ord::microns_to_dbu 50.0]
set space [ord::microns_to_dbu 5.0]

set boxes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && ![$box isVia]} {
        lappend boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $boxes] == 0} {
  puts "wide spacing: CANNOT RUN, no TopMetal2 supply wires in $::env(ODB_FILE)"
  exit 2
}

set failures 0
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $boxes $i] net1 ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $boxes $j] net2 bx1 by1 bx2 by2
    # horizontal run: overlap in x, gap in y; vertical run: the other way round
    foreach {run gap width} [list \
        [expr {min($ax2, $bx2) - max($ax1, $bx1)}] [expr {max($ay1, $by1) - min($ay2, $by2)}] \
        [expr {max($ay2 - $ay1, $by2 - $by1)}] \
        [expr {min($ay2, $by2) - max($ay1, $by1)}] [expr {max($ax1, $bx1) - min($ax2, $bx2)}] \
        [expr {max($ax2 - $ax1, $bx2 - $bx1)}]] {
      if {$run > $run_limit && $gap > 0 && $gap < $space && $width > $wide} {
        incr failures
        puts [format "under: %s and %s %.2f um apart over %.2f um, at (%.2f, %.2f)-(%.2f, %.2f)" $net1 $net2 \
          [ord::dbu_to_microns $gap] [ord::dbu_to_microns $run] [ord::dbu_to_microns $ax1] [ord::dbu_to_microns $ay1] \
          [ord::dbu_to_microns $ax2] [ord::dbu_to_microns $ay2]]
      }
    }
  }
}
puts "wide spacing: [expr {$failures ? {FAIL} : {PASS}}] on $count TopMetal2 supply wires, $failures pairs under 5 um"
exit [expr {$failures ? 1 : 0}]
