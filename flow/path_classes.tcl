# ------------------------------------------------------------------
# path_classes.tcl      Near-failing setup paths of one mode
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# Loaded as timing_report.tcl loads it, one mode and corner a session
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built $::env(TIMING_PROPAGATED)
foreach sdc $::env(TIMING_SDC) {
  read_sdc $::env(PROJECT_DIR)/constraints/$sdc
}

set parasitics $::env(TIMING_PARASITICS)
if {[catch {estimate_parasitics -$parasitics}]} {
  set parasitics placement
  estimate_parasitics -placement
}

# Worst path of every endpoint under the margin
set stem $::env(REPORTS_DIR)/${stage}_path_classes_${mode}_$corner
set margin $::env(PATH_CLASS_MARGIN)
file delete $stem.json $stem.txt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack -format json -fields {slew capacitance fanout input_pin} > $stem.json

# Summary figures, for the check of the path count
set summary [list "stage $stage mode $mode corner $corner parasitics $parasitics propagated $::clock_tree_built"]
lappend summary "margin $margin"
foreach delay {max min} {
  lappend summary "$delay violations [sta::endpoint_violation_count $delay]"
  lappend summary "[string trim [sta::redirect_string_begin; report_worst_slack -$delay -digits 3; sta::redirect_string_end]]"
  lappend summary "[string trim [sta::redirect_string_begin; report_tns -$delay -digits 3; sta::redirect_string_end]]"
}

# Unnamed registers, by the nets that they drive
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^_[0-9]+_$} [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend summary "register [$inst getName] [string map {\\ {}} [[$iterm getNet] getName]]"
      }
    }
  }
}

set out [open $stem.txt w]
puts $out [join $summary "\n"]
close $out
puts [join $summary "\n"]
