# ------------------------------------------------------------------
# decap.tcl      Decoupling cells in the row gaps before routing
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# Fill cells carry neither Activ nor GatPoly, and with over 40% of the
# rows empty the chip falls under the kit's minimum densities of both
# layers. Decap cells take the larger gaps before detailed routing, so
# that the router sees them. Each gap keeps DECAP_CLEARANCE sites free at
# both ends for antenna diodes and later repair; fill cells take the rest.
set block [flow_block]
set decap [[ord::get_db] findMaster $::env(DECAP_CELL)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set decap_sites [expr {[$decap getWidth] / $site_width}]
set clearance [expr {$::env(DECAP_CLEARANCE) * $site_width}]

# Occupied spans by row
set core_y [[$block getCoreArea] yMin]
set spans [dict create]
proc add_span {box} {
  upvar spans spans core_y core_y row_height row_height
  set first [expr {max(0, ([$box yMin] - $core_y) / $row_height)}]
  set last [expr {([$box yMax] - $core_y + $row_height - 1) / $row_height}]
  for {set index $first} {$index < $last} {incr index} {
    dict lappend spans [expr {$core_y + $index * $row_height}] [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  add_span [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    add_span [$blockage getBBox]
  }
}

# Gaps of each row
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set orient [$row getOrient]
  set taken [lsort -integer -index 0 [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]]
  lappend taken [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach span $taken {
    lassign $span start end
    set left [expr {$x + $clearance}]
    set right [expr {$start - $clearance}]
    set fit [expr {max(0, ($right - $left) / [$decap getWidth])}]
    for {set k 0} {$k < $fit} {incr k} {
      set cell [odb::dbInst_create $block $decap "decap_$count"]
      $cell setOrient $orient
      $cell setLocation [expr {$left + $k * [$decap getWidth]}] $y
      $cell setPlacementStatus FIRM
      incr count
    }
    set x [expr {max($x, $end)}]
  }
}
global_connect
check_placement
utl::info FLW 970 [format "%d %s cells, %.0f um2." $count [$decap getName] \
  [expr {$count * [um [$decap getWidth]] * [um [$decap getHeight]]}]]
