# ------------------------------------------------------------------
# eco_function.tcl      Functional ECO on the routed database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_start.odb 5_9_start.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(ECO_PATCH)

set ::block [flow_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc summary {label} {
  utl::info FLW 1115 [format "%s: setup %.3f ns, hold %.3f ns, tns %.2f ns, %s." \
    $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [electrical_counts 1.2]]
}

# Pins and places of every signal net, to find the nets to route again
proc net_pins {} {
  set pins [dict create]
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrigin]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc escaped {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 1116 "No master $name."
  }
  return $found
}

set ::start_masters [dict create]
foreach inst [$::block getInsts] {
  dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# ------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------

# Fill cells leave for the legalization and come back where no new cell
# stands, under their own names, so that the frozen placement holds
set ::fillers {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend ::fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
global_route -start_incremental
remove_fillers

set ::insts [dict create]
foreach inst [$::block getInsts] {
  dict set ::insts [plain_name [$inst getName]] $inst
}
set nets [dict create]
foreach net [$::block getNets] {
  dict set nets [plain_name [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::insts $name]} {
    utl::error FLW 1117 "No instance $name in the database."
  }
  return [dict get $::insts $name]
}

# New registers, as scan flops like every other
set added {}
set ::created [dict create]
foreach entry $eco_registers {
  lassign $entry name master_name pins
  if {[dict exists $::insts $name]} {
    utl::error FLW 1121 "Register $name is already in the database."
  }
  set twin [regsub {^sg13g2_d} $master_name sg13g2_sd]
  set inst [odb::dbInst_create $::block [master $twin] [escaped $name]]
  dict set ::insts $name $inst
  lappend added $inst
  foreach {pin net} $pins {
    if {$pin eq "Q"} {
      dict set ::created $net [odb::dbNet_create $::block [escaped $net]]
      [$inst findITerm Q] connect [dict get $::created $net]
    }
  }
}

# Nets that start the copied cones, in the database
set ::sources [dict create]
set ::constants [dict create]
foreach start $eco_starts {
  lassign $start patch_net kind name pin
  switch $kind {
    net {
      if {![dict exists $nets $name]} {
        utl::error FLW 1118 "No net $name in the database for $patch_net."
      }
      dict set ::sources $patch_net [dict get $nets $name]
    }
    register - instance {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 1119 "No pin $pin on $name."
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "eco_[plain_name $name]_$pin"]
      }
      dict set ::sources $patch_net [$iterm getNet]
    }
    const {
      dict set ::constants $patch_net $name
    }
    default {
      utl::error FLW 1120 "Unknown start $kind for $patch_net."
    }
  }
}

# Copied cells, under names of their own
set copied {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set inst [odb::dbInst_create $::block [master $master_name] "eco_[string trim $name _]"]
  lappend copied $inst
  foreach {pin net} $pins {
    if {[[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set ::created $net [odb::dbNet_create $::block "eco_net_[string trim [plain_name $net] _]"]
    }
  }
}

# A constant input gets a tie cell of its own beside the cell
set ::ties {}
proc patch_net {patch_net iterm} {
  if {[dict exists $::created $patch_net]} {
    return [dict get $::created $patch_net]
  }
  if {[dict exists $::sources $patch_net]} {
    return [dict get $::sources $patch_net]
  }
  if {[dict exists $::constants $patch_net]} {
    set value [dict get $::constants $patch_net]
    set count [llength $::ties]
    set tie [odb::dbInst_create [flow_block] [master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] "eco_tie_$count"]
    set net [odb::dbNet_create [flow_block] "eco_tie_${count}_net"]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    lappend ::ties [list $tie $iterm]
    return $net
  }
  utl::error FLW 1122 "Net $patch_net of the patch has no source."
}

foreach entry [concat $eco_registers $eco_cells] inst [concat $added $copied] {
  foreach {pin net} [lindex $entry 2] {
    if {$pin eq "CLK"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    $iterm connect [patch_net $net $iterm]
  }
}

# Changed register inputs take their new cones
set dead {}
foreach entry $eco_changed {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net $iterm]
  if {$old ne "NULL"} {
    lappend dead [$old getName]
  }
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each new cell starts at the mean of its neighbours: for a net to the
# old layout, the pin nearest to where the cell stands now, and for a
# net between new cells, where the other cell stands. The cells start at
# the changed registers and settle in a few rounds.
set new_cells [concat $added $copied]
set anchor_x {}
set anchor_y {}
foreach entry $eco_changed {
  lassign [inst_center [find_inst [lindex $entry 0]]] x y
  lappend anchor_x $x
  lappend anchor_y $y
}
set anchor [list [expr {int([mean $anchor_x])}] [expr {int([mean $anchor_y])}]]
set ::spot [dict create]
foreach inst $new_cells {
  dict set ::spot [$inst getName] $anchor
}

proc nearest_pin {net x y skip} {
  set best ""
  set best_distance inf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $::spot [$inst getName]] || $inst eq $skip || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [inst_center $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    lassign [dict get $::spot [$inst getName]] x y
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set point [nearest_pin $net $x $y $inst]
      if {$point ne ""} {
        lassign $point px py
        lappend xs $px
        lappend ys $py
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[$other getInst] ne $inst && [dict exists $::spot $name]} {
          lassign [dict get $::spot $name] px py
          lappend xs $px
          lappend ys $py
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set ::spot [$inst getName] [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
    }
  }
}
# ------------------------------------------------------------------
# Dead cells
# ------------------------------------------------------------------

# The cells that the changed inputs no longer read go once the new
# cells have their places, since the old cones show where the new ones
# belong. Antenna diodes load nothing, and go with their net.
proc diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![diode [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

# Sites that a removed cell leaves, to be filled at the end
set ::open_spans {}
proc freed {inst} {
  set box [$inst getBBox]
  lappend ::open_spans [list [$box yMin] [$box xMin] [$box xMax]]
}

proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match PAD* [$master getType]]
    && ![regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|antenna|fill|decap|tiehi|tielo)} [$master getName]]}]
}

set ::removed {}
foreach name $eco_removed {
  set inst [find_inst $name]
  lappend ::removed [$inst getName]
  freed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
      lappend dead [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

while {[llength $dead] > 0} {
  set net [$::block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [live_loads $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![logic_cell $driver] && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    continue
  }
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[diode [$iterm getInst]]} {
      lappend diodes [$iterm getInst]
    }
  }
  foreach inst $diodes {
    lappend ::removed [$inst getName]
    freed $inst
    odb::dbInst_destroy $inst
  }
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead [[$iterm getNet] getName]
      }
    }
    lappend ::removed [$driver getName]
    freed $driver
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
utl::info FLW 1123 "[llength $added] registers and [llength $copied] cells added, [llength $::ties] ties, [llength $::removed] cells removed."

foreach inst $new_cells {
  lassign [dict get $::spot [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach pair $::ties {
  lassign $pair tie iterm
  lassign [inst_center [$iterm getInst]] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}

# Only the cells placed or resized since the last legalization move in
# it. A start cell keeps its master, so it never moves.
set ::legal [dict create]
proc legalize {} {
  set locked {}
  foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {([dict exists $::start_masters $name] || ([dict exists $::legal $name] && [dict get $::legal $name] eq $master))
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [[flow_block] getInsts] {
    if {![dict exists $::start_masters [$inst getName]]} {
      dict set ::legal [$inst getName] [[$inst getMaster] getName]
    }
  }
  check_placement -verbose
}
legalize

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# Shift group of a tree cell, from the group gate above it
set ::gates [group_gates]
proc tree_group {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set index [lsearch -exact $::gates $inst]
    if {$index >= 0} {
      return $index
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [net_driver $input] eq "NULL"} {
      return -1
    }
    set inst [net_driver $input]
  }
  return -1
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Group regions, as the scan stitching cut them
set chain_text [read [open $::env(ECO_START_CHAINS)]]
if {![regexp {"group_bounds_um":\s*\[([^\]]*)\]} $chain_text -> bound_text]} {
  utl::error FLW 1124 "No group bounds in $::env(ECO_START_CHAINS)."
}
set ::bounds [lmap bound [split $bound_text ,] {dbu [string trim $bound]}]
proc region_of {inst} {
  set x [center_x $inst]
  set group 0
  foreach bound $::bounds {
    if {$x >= $bound} {
      incr group
    }
  }
  return $group
}

# Leaf buffers: tree buffers that drive register clock pins
set leaves {}
foreach inst [$::block getInsts] {
  if {![tree_cell $inst] || [output_net $inst] eq "NULL" || [[output_net $inst] getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [[output_net $inst] getITerms] {
    if {[regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst [tree_group $inst]]
      break
    }
  }
}

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A new register takes the nearest leaf of its group with room, within
# the reach of a leaf cluster; the rest share new leaf buffers
set reach [dbu $::env(ECO_LEAF_REACH)]
set homeless [dict create]
set ::flop_group [dict create]
foreach flop $added {
  set group [region_of $flop]
  dict set ::flop_group [$flop getName] $group
  set best ""
  set best_distance inf
  foreach entry $leaves {
    lassign $entry leaf leaf_group
    if {$leaf_group != $group || [sink_count [output_net $leaf]] >= 8} {
      continue
    }
    set d [distance $leaf $flop]
    if {$d <= $reach && $d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$best eq ""} {
    dict lappend homeless $group $flop
  } else {
    [$flop findITerm CLK] connect [output_net $best]
    utl::info FLW 1125 "[plain_name [$flop getName]]: clock from [$best getName], group $group."
  }
}

# New leaf buffers hang on the net above the nearest leaf of the group
# whose driver has room, so that they sit at the depth of every leaf
set clock_buffers {}
dict for {group flops} $homeless {
  set flops [sort_by_x $flops]
  for {set first 0} {$first < [llength $flops]} {incr first 8} {
    set cluster [lrange $flops $first [expr {$first + 7}]]
    set xs [lmap flop $cluster {center_x $flop}]
    set ys [lmap flop $cluster {center_y $flop}]
    set x [expr {int([mean $xs])}]
    set y [expr {int([mean $ys])}]
    set best ""
    set best_distance inf
    foreach entry $leaves {
      lassign $entry leaf leaf_group
      if {$leaf_group != $group} {
        continue
      }
      set above [[$leaf findITerm A] getNet]
      if {[sink_count $above] >= 8} {
        continue
      }
      lassign [inst_center $leaf] lx ly
      set d [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$d <= 2 * $reach && $d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    if {$best eq ""} {
      utl::error FLW 1126 "No clock net of group $group has room for a new leaf buffer."
    }
    set count [llength $clock_buffers]
    set buffer [odb::dbInst_create $::block [$best getMaster] "eco_clock_leaf_$count"]
    set net [odb::dbNet_create $::block "eco_clock_leaf_${count}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $net
    foreach flop $cluster {
      [$flop findITerm CLK] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    lappend leaves [list $buffer $group]
    utl::info FLW 1127 "eco_clock_leaf_$count: [llength $cluster] registers of group $group, fed beside [$best getName], [format %.1f [um $best_distance]] um away."
  }
}
if {[llength $clock_buffers] > 0} {
  legalize
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# A chain is traced back from its scan output mux through any buffers
# and hold cells to the pad that feeds it
proc chain_driver {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

proc trace_scan_chain {mux} {
  set members {}
  set net [[$mux findITerm A1] getNet]
  while {1} {
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 1128 "Chain ending at [$mux getName] is broken after [llength $members] registers."
    }
    if {[string match PAD* [[$driver getMaster] getType]]} {
      return [lreverse $members]
    }
    if {[$driver findITerm SCD] eq "NULL" || [llength $members] > 10000} {
      utl::error FLW 1129 "Chain ending at [$mux getName] reaches [$driver getName], which is no scan register."
    }
    lappend members $driver
    set net [[$driver findITerm SCD] getNet]
  }
}

# Each new register takes the scan enable of the nearest scan register
set scan_registers {}
foreach inst [$::block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && [[$inst findITerm SCE] getNet] ne "NULL"} {
    lappend scan_registers $inst
  }
}
foreach flop $added {
  set best ""
  set best_distance inf
  foreach other $scan_registers {
    set d [distance $other $flop]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
}

# The new registers of a group go in as one run, at the hop of either of
# the group's chains that lengthens the chain least, as long as every
# chain stays within 5% of the shortest. Otherwise the run is halved and
# each half takes its own chain.
proc path_order {flops} {
  set left [sort_by_x $flops]
  set order [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      set d [distance [lindex $order end] [lindex $left $index]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    lappend order [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Cheapest hop of a chain for a run: index of the register after it, and
# the added wire
proc best_hop {chain run} {
  set best 1
  set best_cost inf
  for {set k 1} {$k < [llength $chain]} {incr k} {
    set before [lindex $chain [expr {$k - 1}]]
    set after [lindex $chain $k]
    set cost [expr {[distance $before [lindex $run 0]] + [distance [lindex $run end] $after] - [distance $before $after]}]
    if {$cost < $best_cost} {
      set best $k
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

proc balanced {lengths} {
  return [expr {[tcl::mathfunc::max {*}$lengths] <= 1.05 * [tcl::mathfunc::min {*}$lengths]}]
}

proc insert_run {c run} {
  set chain [lindex $::chains $c]
  lassign [best_hop $chain $run] best cost
  set after [lindex $chain $best]
  set scd [$after findITerm SCD]
  set net [$scd getNet]
  foreach flop $run {
    [$flop findITerm SCD] connect $net
    set net [q_net $flop]
  }
  $scd disconnect
  $scd connect $net
  lset ::chains $c [linsert $chain $best {*}$run]
  utl::info FLW 1130 "Chain $c: [llength $run] registers before [plain_name [$after getName]], [format %.1f [um $cost]] um more wire."
}

set muxes [scan_out_muxes]
set ::chains [lmap mux $muxes {trace_scan_chain $mux}]
set start_lengths [lmap chain $::chains {llength $chain}]
for {set group 0} {$group < 3} {incr group} {
  set members {}
  foreach flop $added {
    if {[dict get $::flop_group [$flop getName]] == $group} {
      lappend members $flop
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set run [path_order $members]
  set choice ""
  set choice_cost inf
  foreach c [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
    set lengths [lmap chain $::chains {llength $chain}]
    lset lengths $c [expr {[lindex $lengths $c] + [llength $run]}]
    lassign [best_hop [lindex $::chains $c] $run] best cost
    if {[balanced $lengths] && $cost < $choice_cost} {
      set choice $c
      set choice_cost $cost
    }
  }
  if {$choice ne ""} {
    insert_run $choice $run
    continue
  }
  set members [sort_by_x $members]
  set half [expr {([llength $members] + 1) / 2}]
  insert_run [expr {2 * $group}] [path_order [lrange $members 0 [expr {$half - 1}]]]
  insert_run [expr {2 * $group + 1}] [path_order [lrange $members $half end]]
}

# The chain map is traced again from the netlist
set traced [lmap mux $muxes {trace_scan_chain $mux}]
foreach chain $::chains found $traced c {0 1 2 3 4 5} {
  if {$chain ne $found} {
    utl::error FLW 1131 "Chain $c as traced differs from its stitching."
  }
}
set out [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $out "\{"
puts $out "  \"group_bounds_um\": \[[join [lmap b $::bounds {format %.2f [um $b]}] {, }]\],"
puts $out "  \"chains\": \["
set texts {}
foreach chain $traced c {0 1 2 3 4 5} {
  set group [expr {$c / 2}]
  set names [lmap flop $chain {json_string [plain_name [$flop getName]]}]
  lappend texts [join [list \
    "    \{\"chain\": $c, \"group\": $group, \"length\": [llength $chain]," \
    "     \"scan_in\": [json_string "rx_data\[[expr {4 * $c}]\]"], \"scan_out\": [json_string "tx_data\[[expr {4 * $c}]\]"]," \
    "     \"clock_gate\": [json_string [plain_name [[lindex $::gates $group] getName]]]," \
    "     \"first\": [lindex $names 0], \"last\": [lindex $names end]," \
    "     \"flops\": \[[join $names {, }]\]\}"] "\n"]
}
puts $out [join $texts ",\n"]
puts $out "  \]"
puts $out "\}"
close $out
utl::info FLW 1132 "Chain lengths [join $start_lengths /] before, [join [lmap chain $traced {llength $chain}] /] after."
if {![balanced [lmap chain $traced {llength $chain}]]} {
  utl::error FLW 1111 "The chains are no longer within 5% of each other."
}

# Every register of a chain takes its clock from its chain's group
foreach chain $traced c {0 1 2 3 4 5} {
  foreach flop $chain {
    set leaf [net_driver [[$flop findITerm CLK] getNet]]
    if {$leaf eq "NULL" || [tree_group $leaf] != $c / 2} {
      utl::error FLW 1112 "[plain_name [$flop getName]] of chain $c is not clocked by group [expr {$c / 2}]."
    }
  }
}
global_connect

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. The router reads
# every other wire back as it stands.
set ::rerouted [dict create]
proc route_changed {pins_before label} {
  set ::block [flow_block]
  global_route -end_incremental
  set pins_after [net_pins]
  set count 0
  dict for {name list} $pins_after {
    set net [$::block findNet $name]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list &&
        ([$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $name 1
    incr count
  }
  utl::info FLW 1133 "$label: $count nets with changed pins to route."

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_9_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    set locked {}
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    detailed_route {*}$route_args
  }
  global_connect
  if {[check_antennas]} {
    utl::error FLW 1113 "Antenna violations left after five rounds of repair."
  }
  if {![design_is_routed]} {
    utl::error FLW 1134 "Nets left unrouted after the ECO's routing."
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 1105 "The ECO's routing left $violations violations."
  }
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# One extraction, with capacitance scaled by 1.12 at the slow corner and
# 0.88 at the fast one, as sign-off gives its corners
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  set source [open $::env(RESULTS_DIR)/$name.spef]
  set text [read $source]
  close $source
  foreach corner {slow fast} {
    set scaled $text
    if {![regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT [dict get $::flow_cap_scale $corner] PF\n" scaled]} {
      utl::error FLW 1106 "No capacitance unit of 1 PF in $name.spef."
    }
    set target [open $::env(OBJECTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner $::env(OBJECTS_DIR)/${name}_$corner.spef
    file delete $::env(OBJECTS_DIR)/${name}_$corner.spef
  }
}
# Repair stays on the patch. Nets are free where they touch a new cell,
# and at the data pins of every register under a clock net whose pins
# changed, since those registers' clocks may arrive a little later now.
# Cells on free nets are free. Every other net and cell is held.
set clock_changed {}
dict for {name list} [net_pins] {
  set net [$::block findNet $name]
  if {[$net getSigType] eq "CLOCK" && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list)} {
    lappend clock_changed $net
  }
}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[tree_cell $inst] && [output_net $inst] ne "NULL"} {
      lappend sinks {*}[clock_sinks [output_net $inst]]
    } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend sinks $inst
    }
  }
  return $sinks
}
set free_nets [dict create]
foreach net $clock_changed {
  foreach flop [clock_sinks $net] {
    foreach pin {D SCD} {
      set iterm [$flop findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set new_names [dict create]
foreach inst [$::block getInsts] {
  if {![dict exists $::start_masters [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}
foreach net [$::block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      dict set free_nets [$net getName] 1
      break
    }
  }
}
set held {}
foreach net [$::block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set free_insts [dict create]
dict for {name flag} $free_nets {
  foreach iterm [[$::block findNet $name] getITerms] {
    dict set free_insts [[$iterm getInst] getName] 1
  }
}
foreach inst [$::block getInsts] {
  if {![dict exists $free_insts [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
utl::info FLW 1107 "[llength $clock_changed] clock nets changed, [dict size $free_nets] nets free for repair, [llength $held] cells and nets held."

# Start cells keep their places, so a start cell that repair gives a
# wider master gets its own back, and no start buffer is removed
proc repair {} {
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
  repair_timing -setup -setup_margin 0.03 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
  set restored 0
  foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_masters $name]} {
      continue
    }
    set start [master [dict get $::start_masters $name]]
    if {[$inst getMaster] ne $start && [[$inst getMaster] getWidth] != [$start getWidth]} {
      $inst swapMaster $start
      incr restored
    }
  }
  utl::info FLW 1114 "$restored start cells given a wider master by repair restored."
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[flow_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# On the placement's wire estimate, so that one routing takes the patch
# and its repair. Start cells keep their places, so the layout is judged
# on the extraction after it is written (below), and not repaired again.
estimate_parasitics -placement
summary "Patch, placement estimate"
repair
legalize
route_changed $pins_before "Patch"
foreach object $held {
  $object setDoNotTouch 0
}

# ------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------

# The rows' free sites are filled again from the spans that the start's
# fill cells and removed cells held, so that no other site changes
set new_rows [dict create]
foreach inst [$::block getInsts] {
  if {![dict exists $::start_masters [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set dropped {}
foreach filler $::fillers {
  lassign $filler name master_name x y orient status
  set width [[master $master_name] getWidth]
  set clear 1
  if {[dict exists $new_rows $y]} {
    foreach span [dict get $new_rows $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend dropped $name
    lappend ::open_spans [list $y $x [expr {$x + $width}]]
    continue
  }
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
utl::info FLW 1110 "$restored fill cells back in place, [llength $dropped] under new cells."

# Free sites in the open spans, with every cell that stands in them
set span_rows [dict create]
foreach span $::open_spans {
  dict set span_rows [lindex $span 0] 1
}
set taken [dict create]
foreach inst [$::block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $span_rows [$box yMin]]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$::block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill_masters {}
foreach name [lsort -decreasing -command {apply {{a b} {
  expr {[[master $a] getWidth] - [[master $b] getWidth]}}}} $::env(FILL_CELLS)] {
  lappend fill_masters [master $name]
}
set filled 0
foreach span [lsort -unique $::open_spans] {
  lassign $span y x0 x1
  set free [list [list $x0 $x1]]
  foreach box [dict get $taken $y] {
    lassign $box b0 b1
    set next {}
    foreach piece $free {
      lassign $piece f0 f1
      if {$b1 <= $f0 || $b0 >= $f1} {
        lappend next $piece
        continue
      }
      if {$b0 > $f0} {
        lappend next [list $f0 $b0]
      }
      if {$b1 < $f1} {
        lappend next [list $b1 $f1]
      }
    }
    set free $next
  }
  foreach piece $free {
    lassign $piece f0 f1
    set x $f0
    while {$x < $f1} {
      set placed 0
      foreach fill $fill_masters {
        if {$x + [$fill getWidth] <= $f1} {
          set inst [odb::dbInst_create $::block $fill "eco_fill_$filled"]
          $inst setOrient [dict get $row_orient $y]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          dict lappend taken $y [list $x [expr {$x + [$fill getWidth]}]]
          incr x [$fill getWidth]
          incr filled
          set placed 1
          break
        }
      }
      if {!$placed} {
        utl::error FLW 1103 "A gap of [expr {$f1 - $x}] dbu at ([um $x], [um $y]) is narrower than any fill cell."
      }
    }
  }
}
utl::info FLW 1104 "$filled fill cells in the sites that the ECO freed."
global_connect
check_placement -verbose

# Start cells that the ECO removed, for the sign-off's frozen check
set out [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach name [lsort [concat $::removed $dropped]] {
  puts $out [plain_name $name]
}
close $out

# A resize takes the wires off a cell's nets, so no net may be left
# without them
proc unwired_nets {} {
  set count 0
  foreach net [[flow_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
if {[unwired_nets] > 0} {
  utl::error FLW 1101 "[unwired_nets] nets are left without wires."
}

set added_count 0
foreach inst [$::block getInsts] {
  if {![dict exists $::start_masters [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added_count
  }
}
utl::info FLW 1109 "ECO: $added_count cells added, [dict size $::rerouted] nets routed again."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_9_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The extraction drops the router's patches (route-05 lost its minimum-area
# patches so), so it comes only after the database is written. The stage
# fails if the patch leaves a timing or design-rule miss.
extract 5_9_eco
summary "After the ECO"
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  utl::error FLW 1100 "The ECO's layout misses setup or hold on its extraction."
}
