# ------------------------------------------------------------------
# views_timing.tcl      Timing model and mode constraints of the chip
# ------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)

# Mode constraints, as sign-off reads them on the routed chip
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}

if {[info exists ::env(VIEWS_CONSTRAINTS)]} {
  write_sdc -no_timestamp -digits 6 $::env(VIEWS_CONSTRAINTS)
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

# Parasitics of the sign-off extraction at this corner
if {[info exists ::env(VIEWS_MODEL)]} {
  set corner $::env(VIEWS_CORNER)
  read_spef $::env(VIEWS_SPEF)
  report_parasitic_annotation
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name phenakite_$corner -cell_name phenakite $::env(VIEWS_MODEL)
}

puts "VIEWS WRITTEN"
