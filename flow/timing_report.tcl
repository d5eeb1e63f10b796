# ------------------------------------------------------------------
# timing_report.tcl      Worst paths of one mode on a stage database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session, as sign-off times them: with both loaded, a
# generated clock's latency mixes the corners.
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# Mode constraints, as sign-off reads them
set ::clock_tree_built $::env(TIMING_PROPAGATED)
foreach sdc $::env(TIMING_SDC) {
  read_sdc $::env(PROJECT_DIR)/constraints/$sdc
}

# A database read afresh holds no global route, so global-route
# parasitics fall back to placement ones; the summary names those used.
# The extracted SPEF gets the corner's capacitance scale, as sign-off
# gives it.
set parasitics $::env(TIMING_PARASITICS)
if {$parasitics eq "extracted"} {
  set source [open $::env(RESULTS_DIR)/$stage.spef]
  set text [read $source]
  close $source
  set scale [dict get $::flow_cap_scale $corner]
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    error "No capacitance unit of 1 PF in $stage.spef"
  }
  set scaled $::env(OBJECTS_DIR)/${stage}_${mode}_$corner.spef
  set target [open $scaled w]
  puts -nonewline $target $text
  close $target
  unset text
  read_spef $scaled
  file delete $scaled
} elseif {[catch {estimate_parasitics -$parasitics}]} {
  set parasitics placement
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing_${mode}_$corner.rpt
set summary [list "stage $stage mode $mode corner $corner parasitics $parasitics"]

# Summary figures
foreach delay {max min} {
  set text [sta::redirect_string_begin; report_checks -path_delay $delay -digits 3 \
    -group_path_count 1 -sort_by_slack; sta::redirect_string_end]
  set worst "none"
  foreach {match slack} [regexp -all -inline {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  lappend summary "$corner $delay worst slack $worst ns"
}
lappend summary "$corner [string trim [sta::redirect_string_begin; report_tns -max -digits 3; sta::redirect_string_end]]"

set out [open $report w]
puts $out [join $summary "\n"]
close $out
puts [join $summary "\n"]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
