# ------------------------------------------------------------------
# trial_power.tcl      Power estimate of an unrouted stage
# ------------------------------------------------------------------

# Trial figure only. The activity is the one that the power check
# simulated on this same database, and the wires are the flow's
# estimates at unit scale, so routed figures come from sign-off alone.

foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIAL_ODB)

set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04
estimate_parasitics -placement

namespace eval ::so {}
source $::env(TRIAL_ACTIVITY)

set table [open $::env(TRIAL_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
}
close $table
