# ------------------------------------------------------------------
# scan.tcl      Scan flop swap, group clocks and chain stitching
# ------------------------------------------------------------------

proc scan_excluded {inst} {
  set name [plain_name [$inst getName]]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# Each sg13g2 flop has a scan twin with the same pins plus SCD and SCE,
# named with an added "s". odb cannot swap masters whose pins differ, so
# every flop is rebuilt under its own name and reconnected.
# SCE takes scan_shift from the scan output mux selects rather than the
# scan_en pad, because scan_en must have no effect outside scan mode.
proc scan_swap {} {
  set db [ord::get_db]
  set block [flow_block]
  set muxes [scan_out_muxes]
  set enable [[[lindex $muxes 0] findITerm S] getNet]
  foreach mux $muxes {
    if {[[$mux findITerm S] getNet] ne $enable} {
      utl::error FLW 915 "Scan output mux [plain_name [$mux getName]] has its own select net."
    }
  }
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dl[hl]} $master_name]} {
      utl::error FLW 910 "Latch [plain_name [$inst getName]] has no scan replacement."
    }
    if {![regexp {^sg13g2_df} $master_name]} {
      continue
    }
    if {[scan_excluded $inst]} {
      incr kept
      continue
    }
    set twin [$db findMaster [regsub {^sg13g2_d} $master_name sg13g2_sd]]
    if {$twin eq "NULL"} {
      utl::error FLW 911 "$master_name has no scan twin."
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable
    incr swapped
  }

  if {$swapped == 0} {
    utl::error FLW 912 "No flop was replaced by a scan flop."
  }
  utl::info FLW 913 "Scan swap: $swapped scan flops, $kept flops kept by SCAN_EXCLUDE."
}

# ------------------------------------------------------------------
# Groups and clocks
# ------------------------------------------------------------------

# Placement may have buffered scan_shift, so the scan flops are found by master
proc scan_flops {} {
  set flops {}
  foreach inst [[flow_block] getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      if {[[$inst findITerm SCE] getNet] eq "NULL"} {
        utl::error FLW 914 "Scan flop [plain_name [$inst getName]] has no scan enable."
      }
      lappend flops $inst
    }
  }
  return $flops
}

proc center_x {inst} {
  return [lindex [inst_center $inst] 0]
}

proc center_y {inst} {
  return [lindex [inst_center $inst] 1]
}

proc sort_by_x {insts} {
  set keyed [lmap inst $insts {list [center_x $inst] $inst}]
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Register clock gate in front of a flop, or ""
proc flop_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [register_gate [$iterm getInst]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# Group whose gate net, of the list given, the RTL already clocks a flop
# from, or -1 for group 0's gate, which every other register hangs on in
# the netlist
proc rtl_group {flop gate_nets} {
  set g [lsearch -exact [lrange $gate_nets 1 end] [[$flop findITerm CLK] getNet]]
  return [expr {$g < 0 ? -1 : $g + 1}]
}

proc mean_x {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [center_x $inst]
  }
  return [expr {$sum / [llength $insts]}]
}

# Group g holds about the g-th third of the scan flops counted from the
# west. The flops behind one register clock gate take their clock from
# the gate's group, so they count as one unit at their mean x and are
# never split. A boundary lies halfway between neighbouring units, so a
# gate's flops may lie past it.
proc scan_groups {flops} {
  set members [dict create]
  set units {}
  foreach flop $flops {
    set gate [flop_gate $flop]
    if {$gate eq ""} {
      lappend units [list [center_x $flop] $flop]
    } else {
      dict lappend members [$gate getName] $flop
    }
  }
  set gate_xs [dict create]
  dict for {gate gated} $members {
    dict set gate_xs $gate [mean_x $gated]
    lappend units [list [dict get $gate_xs $gate] {*}$gated]
  }
  set units [lsort -integer -index 0 $units]
  set count [llength $flops]

  # Cuts between units of different x, with the flops west of each
  set cuts {}
  set west 0
  foreach unit [lrange $units 0 end-1] next [lrange $units 1 end] {
    incr west [expr {[llength $unit] - 1}]
    if {[lindex $unit 0] < [lindex $next 0]} {
      lappend cuts [list $west [expr {([lindex $unit 0] + [lindex $next 0]) / 2}]]
    }
  }
  set bounds {}
  for {set g 1} {$g < 3} {incr g} {
    set target [expr {$g * $count / 3}]
    set best {}
    foreach cut $cuts {
      if {$best eq "" || abs([lindex $cut 0] - $target) < abs([lindex $best 0] - $target)} {
        set best $cut
      }
    }
    if {$best eq ""} {
      utl::error FLW 916 "The scan flops stand at one x and cannot be cut into groups."
    }
    lappend bounds [lindex $best 1]
  }

  # A flop that the RTL clocks from group 1's or group 2's gate, such as a
  # capture register beside its column's macros, shifts with that group
  # wherever it stands. In route-22 four capture registers of column 2
  # stood west of the group boundary and were stitched into group 1's
  # chain while group 2's gate clocked them.
  set west_group {}
  set middle_group {}
  set east_group {}
  set held 0
  set gate_nets [lmap gate [group_gates] {gate_net $gate}]
  foreach unit $units {
    set g [group_of_x [lindex $unit 0] $bounds]
    foreach flop [lrange $unit 1 end] {
      set fixed [rtl_group $flop $gate_nets]
      if {$fixed >= 0 && $fixed != $g} {
        incr held
      }
      lappend [lindex {west_group middle_group east_group} [expr {$fixed >= 0 ? $fixed : $g}]] $flop
    }
  }
  utl::info FLW 918 "$held flops clocked by their RTL group's gate across a group boundary kept in that group."

  set gate_groups [dict map {gate x} $gate_xs {group_of_x $x $bounds}]
  utl::info FLW 917 "Scan flops per group: [llength $west_group] [llength $middle_group] [llength $east_group],\
    [dict size $members] register clock gates in front of [::tcl::mathop::+ 0 {*}[lmap gated [dict values $members] {llength $gated}]]."
  return [list [list $west_group $middle_group $east_group] $bounds $gate_groups]
}

proc group_of_x {x bounds} {
  set g 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr g
    }
  }
  return $g
}

# Every register, register clock gate and macro clock pin hangs on group
# 0's gate in the netlist. A register clock gate joins the group that
# scan_groups gave its flops, or the group of its place when none are
# scan flops.
proc move_group_clocks {bounds gate_groups} {
  set gates [group_gates]
  set nets [lmap gate $gates {gate_net $gate}]
  set moved {0 0 0}
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[register_gate $inst]} {
      foreach load [[gate_net $inst] getITerms] {
        if {![$load isOutputSignal] && ![regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} {
          utl::error FLW 923 "Register clock gate [plain_name [$inst getName]] drives [plain_name [[$load getInst] getName]], which is no flop."
        }
      }
      if {[dict exists $gate_groups [$inst getName]]} {
        set g [dict get $gate_groups [$inst getName]]
      } else {
        set g [group_of_x [center_x $inst] $bounds]
      }
    } elseif {[regexp {^sg13g2_s?df} [$master getName]] || [$master isBlock]} {
      set g [group_of_x [center_x $inst] $bounds]
    } else {
      utl::error FLW 920 "Clock of group 0 reaches [plain_name [$inst getName]] ([$master getName]), neither register, register clock gate nor macro."
    }
    lset moved $g [expr {[lindex $moved $g] + 1}]
    if {$g != 0} {
      $iterm disconnect
      $iterm connect [lindex $nets $g]
    }
  }
  utl::info FLW 921 "Clock pins per group gate: $moved."

  # Macros come clocked by their column's group from the RTL and must lie
  # in that group's region
  foreach net [lrange $nets 1 end] g {1 2} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$inst getMaster] isBlock] && [group_of_x [center_x $inst] $bounds] != $g} {
        utl::error FLW 922 "[plain_name [$inst getName]] is clocked by group $g outside its region."
      }
    }
  }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Serpentine from south to north in bands of about twice the mean flop
# spacing, starting at the end of the first band nearer the scan input.
proc chain_order {flops start_x} {
  set xs [lmap inst $flops {center_x $inst}]
  set ys [lmap inst $flops {center_y $inst}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {double($x_max - $x_min + 1) * ($y_max - $y_min + 1)}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
  set west_first [expr {abs($start_x - $x_min) <= abs($start_x - $x_max)}]

  set keyed {}
  foreach inst $flops x $xs y $ys {
    set row [expr {int(($y - $y_min) / $band)}]
    set eastward [expr {($row % 2 == 0) == $west_first}]
    lappend keyed [list $row [expr {$eastward ? $x : -$x}] $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 2}]
}

proc q_net {flop} {
  set iterm [$flop findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [flow_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# The chain end replaces the tie on the scan output mux
proc connect_scan_out {mux net} {
  set iterm [$mux findITerm A1]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

proc stitch_chain {flops scan_in mux} {
  set net $scan_in
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    set net [q_net $flop]
  }
  connect_scan_out $mux $net
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc scan_stitch {chain_file} {
  set flops [scan_flops]
  lassign [scan_groups $flops] groups bounds gate_groups
  move_group_clocks $bounds $gate_groups

  set muxes [scan_out_muxes]
  set gates [group_gates]
  set records {}
  for {set g 0} {$g < 3} {incr g} {
    set members [sort_by_x [lindex $groups $g]]
    set half [expr {[llength $members] / 2}]
    set halves [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
    for {set k 0} {$k < 2} {incr k} {
      set c [expr {2 * $g + $k}]
      set scan_in_port "rx_data\[[expr {4 * $c}]\]"
      set scan_out_port "tx_data\[[expr {4 * $c}]\]"
      set scan_in [pad_core_net $scan_in_port]
      set in_pad [pad_of_port $scan_in_port]
      set chain [chain_order [lindex $halves $k] [center_x $in_pad]]
      stitch_chain $chain $scan_in [lindex $muxes $c]
      lappend records [list $c $g $scan_in_port $scan_out_port \
        [plain_name [[lindex $gates $g] getName]] $chain]
      utl::info FLW 930 "Chain $c: group $g, [llength $chain] flops, $scan_in_port to $scan_out_port."
    }
  }

  set out [open $chain_file w]
  puts $out "\{"
  puts $out "  \"group_bounds_um\": \[[join [lmap b $bounds {format %.2f [um $b]}] {, }]\],"
  puts $out "  \"chains\": \["
  set chain_texts {}
  foreach record $records {
    lassign $record c g scan_in_port scan_out_port gate chain
    set names [lmap flop $chain {json_string [plain_name [$flop getName]]}]
    lappend chain_texts [join [list \
      "    \{\"chain\": $c, \"group\": $g, \"length\": [llength $chain]," \
      "     \"scan_in\": [json_string $scan_in_port], \"scan_out\": [json_string $scan_out_port]," \
      "     \"clock_gate\": [json_string $gate]," \
      "     \"first\": [lindex $names 0], \"last\": [lindex $names end]," \
      "     \"flops\": \[[join $names {, }]\]\}"] "\n"]
  }
  puts $out [join $chain_texts ",\n"]
  puts $out "  \]"
  puts $out "\}"
  close $out
}
