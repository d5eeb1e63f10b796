# ------------------------------------------------------------------
# place_done.tcl      Spare cells fixed after detailed placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# The spare clusters are legal once detailed placement has run. They are
# fixed here, so that the legalization after the clock tree, the repairs
# and the routed ECOs moves other cells around them, and every spare stays
# where this placement put it and the spare map gives it.
set fixed 0
foreach inst [[flow_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      utl::error FLW 1070 "Spare cell [$inst getName] is [$inst getPlacementStatus] after detailed placement."
    }
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
if {$fixed == 0} {
  utl::error FLW 1071 "No spare cell found after detailed placement."
}
utl::info FLW 1072 "$fixed spare cells fixed after detailed placement."
