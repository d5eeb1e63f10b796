# ------------------------------------------------------------------
# timing_report.tcl      Worst paths of one mode on a stage database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Mode constraints, as sign-off reads them
set ::clock_tree_built $::env(TIMING_PROPAGATED)
foreach sdc $::env(TIMING_SDC) {
  read_sdc $::env(PROJECT_DIR)/constraints/$sdc
}

# A database read afresh holds no global route, so global-route
# parasitics fall back to placement ones; the summary names those used.
set parasitics $::env(TIMING_PARASITICS)
if {$parasitics eq "extracted"} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[catch {estimate_parasitics -$parasitics}]} {
  set parasitics placement
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt
set summary [list "stage $stage mode $mode parasitics $parasitics"]

# Summary figures
# Setup at the slow corner, hold at both
foreach {scene delay} {slow max fast min slow min} {
  set text [sta::redirect_string_begin; report_checks -path_delay $delay -scenes $scene \
    -group_path_count 1 -sort_by_slack; sta::redirect_string_end]
  set worst "none"
  foreach {match slack} [regexp -all -inline {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  lappend summary "$scene $delay worst slack $worst ns"
}
lappend summary [string trim [sta::redirect_string_begin; report_tns -max; sta::redirect_string_end]]

set out [open $report w]
puts $out [join $summary "\n"]
close $out
puts [join $summary "\n"]

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
