# ------------------------------------------------------------------
# clock_insertion.tcl      Clock insertion and skew on the global route
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# One clock and corner a session, as sign-off times them
set stage $::env(CLOCK_STAGE)
set clock $::env(CLOCK_NAME)
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The figures must come from the stage's own global route. Placement
# estimates read this tree up to 0.5 ns apart from it, so a database
# without one fails here rather than fall back to them.
if {![grt::have_routes]} {
  utl::error FLW 1150 "$stage.odb holds no global route."
}

# Mode constraints, as sign-off reads them
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $::env(PROJECT_DIR)/constraints/$sdc
}

# A route that the netlist has outgrown misses pins (EST-0026) and fails
# as well: 4_cts.odb keeps the tree stage's last trial route, from
# before its hold repair.
utl::teeStringBegin
estimate_parasitics -global_routing
set missing [regexp -all {EST-0026} [utl::teeStringEnd]]
if {$missing > 0} {
  utl::error FLW 1152 "The global route of $stage.odb misses pins ($missing EST-0026 messages)."
}

# Late arrival at every register and macro clock pin of the clock behind
# the group gates. The shift sequencer is clocked from the pad, ahead of
# the gates, and stays out of the figures.
foreach gate [group_gates] {
  clock_leaves [gate_net $gate] [name_index [$gate getName] group_gate] ::clock_group
}
set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {$clock ni [lmap entry [get_property $pin clocks] {get_full_name $entry}]} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![info exists ::clock_group([$inst getName])]} {
    continue
  }
  set entry [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $entry
  } else {
    lappend registers $entry
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 1151 "No register of $clock behind the group gates."
}

# Insertion counts from the clock pad's input, after the board's driver
set pad [get_property [get_pins u_pad_$clock/pad] arrival_max_rise]
set registers [lsort -real -index 0 $registers]
set pins [lsort -real -index 0 [concat $registers $macros]]
set insertion [expr {[lindex $pins end 0] - $pad}]
set skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
set spread [expr {[lindex $pins end 0] - [lindex $pins 0 0]}]
set limits {3.5 0.6}
set verdict [expr {$insertion <= [lindex $limits 0] && $skew <= [lindex $limits 1] ? "PASS" : "FAIL"}]
set line [format "%s %s %s %s: insertion %.3f ns, skew %.3f ns over %d registers, %.3f ns with %d macros; latest %s, registers from %s to %s (limits %s and %s ns)" \
  $verdict $stage $clock $corner $insertion $skew [llength $registers] $spread [llength $macros] \
  [lindex $pins end 1] [lindex $registers 0 1] [lindex $registers end 1] {*}$limits]
set out [open $::env(REPORTS_DIR)/${stage}_clock_${clock}_$corner.rpt w]
puts $out $line
close $out
puts $line
if {$verdict eq "FAIL"} {
  exit 1
}
