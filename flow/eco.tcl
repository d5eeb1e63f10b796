# ------------------------------------------------------------------
# eco.tcl      Repair on extracted parasitics after detailed routing
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/setup.tcl

set block [flow_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_max_transition 1.2 [current_design]
set_dont_use $::env(DONT_USE_CELLS)

# Extraction
# One extraction serves both corners, as in the final report.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
extract 5_2_detail

proc summary {label} {
  utl::info FLW 960 [format "%s: setup %.3f ns, hold %.3f ns, tns %.2f ns, %d slew, %d cap violations." \
    $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
summary "Before repair"

# Pins and places of every signal net, to find the nets that repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
summary "After repair, before routing"

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets whose pins changed, moved or were resized lose their wires and are
# routed again. So do the nets at macro pins, whose off-track pin
# connections the router cannot read back (DRT-1010).
proc macro_net {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set pins_after [net_pins]
set touched 0
dict for {name list} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list ||
      [macro_net [$block findNet $name]]} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 961 "$touched nets routed again."
global_route -end_incremental

# Detailed routing with the flow's own settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 962 "Nets left unrouted after the repair."
}

extract 5_2_eco
summary "After repair and routing"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
