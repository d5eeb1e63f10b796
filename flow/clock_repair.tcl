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

source $::env(FLOW_DIR)/clock_balance.tcl
set ::clock_parasitics placement
set ::delay_prefix clock_delay

# Fanout split
# On the smaller taps the tree builder drives up to 32 leaf buffers from
# its first buffer, past the kit's fanout limit of 8. Such loads are
# split by position into groups of at most eight, each behind a new
# buffer at its centre, before any balance is measured.
set wide {}
foreach inst [[flow_block] getInsts] {
  if {[tree_cell $inst] && [output_net $inst] ne "NULL"} {
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 8} {
      lappend wide [list $inst $loads]
    }
  }
}
set split 0
foreach entry $wide {
  lassign $entry inst loads
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  if {$groups > 8} {
    utl::warn FLW 996 "[$inst getName] drives [llength $loads] loads, too many for one split."
    continue
  }
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set keyed [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [inst_center [$iterm getInst]] 0]}]]
  for {set g 0} {$g < $groups} {incr g} {
    set chunk [lrange $keyed [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set cell [odb::dbInst_create [flow_block] [[ord::get_db] findMaster sg13g2_buf_16] "clock_split_$split"]
    set net [odb::dbNet_create [flow_block] "clock_split_${split}_net"]
    $net setSigType CLOCK
    [$cell findITerm A] connect [output_net $inst]
    [$cell findITerm X] connect $net
    set xs {}
    set ys {}
    foreach entry $chunk {
      set iterm [lindex $entry 0]
      lassign [inst_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $net
    }
    $cell setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $cell setPlacementStatus PLACED
    incr split
  }
}
utl::info FLW 997 "[llength $wide] clock buffers over a fanout of 8, split behind $split buffers."
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
update_arrivals

# Tap balance
# Each group's taps sit behind feeds of different length and trees of
# different depth. Buffers go ahead of the earlier taps until each
# tap's registers arrive with the group's latest tap.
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
# Balance on global-route parasitics
# ------------------------------------------------------------------

# The tree was balanced with the placement's wire model, under which the
# spine's long wires to the east group look slower than once the router
# has put them on their layers, so route-03 left the west group 0.45 ns
# late at global routing. A trial route gives each wire its layer. The
# balance buffers ahead of the later taps and gates are then taken out,
# or added ahead of the earlier ones. The route itself is not kept: the
# next stage routes the database afresh.
set ::clock_parasitics global_routing
set ::delay_prefix clock_delay_grt
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30
estimate_parasitics -global_routing
update_arrivals

foreach gate $gates {
  set group [name_index [$gate getName] group_gate]
  set points {}
  foreach net [tap_nets $group] {
    if {[llength [lindex [leaf_arrivals $net] 0]] > 0} {
      lappend points [list [$net getName] [[net_driver $net] findITerm A] $net]
    }
  }
  balance_points "Group $group taps" $points 0.1
}
balance_points "Groups" [lmap gate $gates {list [plain_name [$gate getName]] [$gate findITerm CLK] [gate_net $gate]}] 0.1
clock_report $::env(REPORTS_DIR)/4_cts_clock_grt.rpt

detailed_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup only. Hold is first repaired at global routing, after the last
# change to the tree and on the wire model that balanced it, and last on
# the extracted routed layout. The group gates moved to the central channel after placement repair,
# which left their test-enable net 2 mm long on one small inverter.
# Design rules are repaired again, at the placement's 1.2 ns slew bound.
set_max_transition 1.2 [current_design]
repair_design -slew_margin 20 -cap_margin 40 -match_cell_footprint -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
