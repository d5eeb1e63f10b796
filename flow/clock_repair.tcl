# ------------------------------------------------------------------
# clock_repair.tcl      Macro clock balance and repair after the tree
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# Constraints again
# The SDC turns on propagated clocks once the tree exists, and the port
# budgets then count from the clock arrivals that the tree gives.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Macro clock balance
# ------------------------------------------------------------------

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register and macro clock pins below a net, with each pin's arrival
proc leaf_arrivals {net} {
  set flops {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      # Dummy loads of the tree builder drive nothing
      if {[output_net $inst] eq "NULL"} {
        continue
      }
      lassign [leaf_arrivals [output_net $inst]] below_flops below_macros
      lappend flops {*}$below_flops
      lappend macros {*}$below_macros
    } else {
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::clock_arrivals $key]} {
        continue
      }
      set arrival [dict get $::clock_arrivals $key]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $arrival
      } else {
        lappend flops $arrival
      }
    }
  }
  return [list $flops $macros]
}

# Latest arrival at every register and macro clock pin
proc update_arrivals {} {
  set ::clock_arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set ::clock_arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [get_property $pin arrival_max_rise]
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$values]] / max(1, [llength $values])}]
}

# One delay cell between a clock pin and its net, sized to the gap, or
# the cell named
set ::delay_count 0
proc delay_ahead {iterm gap {name ""} {refresh 1}} {
  if {$name eq ""} {
    set name [expr {$gap >= 0.75 ? "sg13g2_dlygate4sd3_1" : ($gap >= 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
  }
  set block [flow_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] "clock_delay_$::delay_count"]
  set net [odb::dbNet_create $block "clock_delay_${::delay_count}_net"]
  $net setSigType CLOCK
  set driver_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm A] connect $driver_net
  [$cell findITerm X] connect $net
  $cell setLocation {*}[[$iterm getInst] getOrigin]
  $cell setPlacementStatus PLACED
  incr ::delay_count
  if {$refresh} {
    estimate_parasitics -placement
    update_arrivals
  }
}

report_worst_slack -max
update_arrivals

# Tap balance
# Each group's taps sit behind feeds of different length and trees of
# different depth. Buffers go ahead of the earlier taps until each
# tap's registers arrive with the group's latest tap.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The tree builder names its own nets after the tap, so a tap net is
# told by its driver, the last feed buffer
proc tap_nets {group} {
  set nets {}
  foreach net [[flow_block] getNets] {
    if {[string match "clock_tap_${group}_*" [$net getName]]
        && [string match "clock_feed_*" [[net_driver $net] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

set gates [group_gates]
foreach gate $gates {
  set group [name_index [$gate getName] group_gate]
  for {set round 0} {$round < 12} {incr round} {
    set taps {}
    set means {}
    foreach net [tap_nets $group] {
      set flops [lindex [leaf_arrivals $net] 0]
      if {[llength $flops] > 0} {
        lappend taps $net
        lappend means [mean $flops]
      }
    }
    set latest [tcl::mathfunc::max {*}$means]
    utl::info FLW 994 "Group $group tap means: [lmap net $taps m $means {format {%s %.3f} [$net getName] $m}]."
    set moved 0
    foreach net $taps m $means {
      if {$latest - $m >= 0.08} {
        delay_ahead [[net_driver $net] findITerm A] [expr {$latest - $m}] sg13g2_buf_2 0
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
    update_arrivals
  }
}

# Group balance
# The spine reaches the west group's gate before the east group's.
# Buffers go ahead of the earlier gates until every group's registers
# arrive with the latest group's mean. Delay cells lose more of their
# delay at the fast corner than the east spine's buffers and wire, so
# they are not used here.
for {set round 0} {$round < 12} {incr round} {
  set means [lmap gate $gates {mean [lindex [leaf_arrivals [gate_net $gate]] 0]}]
  set latest [tcl::mathfunc::max {*}$means]
  utl::info FLW 992 "Register mean arrival per group: [lmap m $means {format %.3f $m}] ns."
  set moved 0
  foreach gate $gates m $means {
    if {$latest - $m >= 0.08} {
      delay_ahead [$gate findITerm CLK] [expr {$latest - $m}] sg13g2_buf_2
      set moved 1
    }
  }
  if {!$moved} {
    break
  }
}

# Macro balance
# The tree builder gives each tap with macros a macro tree beside its
# register tree, and leaves the macros about 0.8 ns early. Delay cells
# go ahead of each macro tree until its pins arrive just before the
# registers' mean. A dlygate4sd3 adds about 0.72 ns and a dlygate4sd1
# about 0.32 ns here, so neither is used where it would overshoot: a
# late macro clock raises the insertion and delays the read paths.
foreach gate $gates {
  set group [name_index [$gate getName] group_gate]
  foreach tap_net [tap_nets $group] {
    set macro_root ""
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst] && [output_net $inst] ne "NULL"} {
        lassign [leaf_arrivals [output_net $inst]] flops macros
        if {[llength $macros] > 0 && [llength $flops] == 0} {
          set macro_root $iterm
        }
      }
    }
    if {$macro_root eq ""} {
      continue
    }
    for {set added 0} {$added < 8} {incr added} {
      set flops [lindex [leaf_arrivals $tap_net] 0]
      set macros [lindex [leaf_arrivals $tap_net] 1]
      set gap [expr {[mean $flops] - [mean $macros]}]
      utl::info FLW 991 [format "%s: registers %.3f ns, macros %.3f ns, %d delay cells." \
        [$tap_net getName] [mean $flops] [mean $macros] $added]
      if {$gap < 0.12} {
        break
      }
      delay_ahead $macro_root $gap
    }
  }
}
# Leaf balance
# Registers near a group gate arrive earlier than those at the far ends
# of the bands. Each round puts a buffer ahead of every leaf buffer whose
# registers arrive more than LEAF_BALANCE_WINDOW before the group's
# latest leaf, which narrows the spread without raising the insertion.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![tree_cell [$iterm getInst]]} {
      continue
    }
    set output [output_net [$iterm getInst]]
    if {$output eq "NULL"} {
      continue
    }
    lassign [leaf_arrivals $output] flops macros
    set below [leaf_buffers $output]
    if {[llength $below] == 0 && [llength $flops] > 0} {
      lappend leaves [list $iterm [mean $flops]]
    } else {
      lappend leaves {*}$below
    }
  }
  return $leaves
}

set window $::env(LEAF_BALANCE_WINDOW)
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach gate $gates {
    set leaves [leaf_buffers [gate_net $gate]]
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
    foreach leaf $leaves {
      lassign $leaf iterm arrival
      if {$latest - $arrival > $window} {
        delay_ahead $iterm [expr {$latest - $arrival}] sg13g2_buf_2 0
        incr added
      }
    }
  }
  estimate_parasitics -placement
  update_arrivals
  utl::info FLW 993 "Leaf balance round $round: $added buffers."
  if {$added == 0} {
    break
  }
}

detailed_placement
global_connect
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The group gates moved to the central channel after placement repair,
# which left their test-enable net 2 mm long on one small inverter.
# Design rules are repaired again, at the placement's 1.2 ns slew bound.
set_max_transition 1.2 [current_design]
repair_design -slew_margin 20 -cap_margin 40 -match_cell_footprint -verbose
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
