# ------------------------------------------------------------------
# checks.tcl      Database checks after floorplan and placement
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

set stage $::env(FLOW_CHECK_STAGE)
set database [dict get {floorplan 2_floorplan.odb place 3_3_place_gp.odb} $stage]
set ::findings {}

proc finding {text} {
  lappend ::findings $text
  utl::warn FLW 960 $text
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]: $value"
  }
  return "\{[join $fields {, }]\}"
}

proc box_um {box} {
  return [json_list [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {format %.3f [um $value]}]]
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$database
source $::env(LAYER_PARASITICS_FILE)

set block [flow_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set facts [list stage [json_string $stage] die [box_um $die] core [box_um $core]]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every name in the flow SDC must match an object
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    finding "SDC: $line"
  }
}

if {$stage eq "place"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set setup_report [sta::redirect_string_end]
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $setup_report -> unconstrained
  if {$unconstrained > 0} {
    finding "$unconstrained unconstrained endpoints, first: [lrange [split $setup_report "\n"] 1 5]"
  }
  foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: (.*)} $line -> text] && ![string match "*unconstrained endpoints*" $text]} {
      finding "check_setup: $text"
    }
  }
  lappend facts unconstrained_endpoints $unconstrained
}

# ------------------------------------------------------------------
# Area and utilization
# ------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set revision_area 0.0
set spare_cells {gates 0 flops 0 ties 0}
set revision_cells 0
set repair_area 0.0
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu_area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    set name [plain_name [$inst getName]]
    if {[string match spare_* $name]} {
      set spare_area [expr {$spare_area + $area}]
      set kind [expr {[string match sg13g2_sdf* [$master getName]] ? "flops" :
                      [string match sg13g2_tie* [$master getName]] ? "ties" : "gates"}]
      dict incr spare_cells $kind
    } elseif {[regexp {^u_core\.u_status_unit\.metal_bit\[\d+\]\.u_revision_bit\.u_(low|high)$} $name]} {
      set revision_area [expr {$revision_area + $area}]
      incr revision_cells
    } elseif {[regexp {^place\d+$} $name]} {
      set repair_area [expr {$repair_area + $area}]
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu_area}]
lappend facts cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
  utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  spare_area_um2 [format %.1f $spare_area] revision_area_um2 [format %.1f $revision_area] \
  spare_cells [json_object $spare_cells] revision_cells $revision_cells \
  repair_buffer_area_um2 [format %.1f $repair_area] \
  start_utilization_pct [format %.2f [expr {100.0 * ($cell_area - $repair_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------

proc pad_port {pad} {
  set iterm [$pad findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc side_of {box core} {
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  return core
}

set pads {}
set spacers 0
set corners 0
set bondpads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "PAD_SPACER"} {
    if {[string match *Corner* [$master getName]]} {
      incr corners
    } else {
      incr spacers
    }
  } elseif {[string match bondpad* [$master getName]]} {
    incr bondpads
  } elseif {[string match PAD* $type]} {
    if {![$inst isPlaced]} {
      finding "Pad [plain_name [$inst getName]] is not placed."
      continue
    }
    set box [$inst getBBox]
    lappend pads [json_object [list name [json_string [plain_name [$inst getName]]] \
      master [json_string [$master getName]] port [json_string [pad_port $inst]] \
      side [json_string [side_of $box $core]] box [box_um $box]]]
  }
}
lappend facts pads [json_list $pads] io_fillers $spacers corners $corners bondpads $bondpads

# ------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------

proc pin_side {inst} {
  set box [$inst getBBox]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x_sum [expr {$x_sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set dx [expr {($x_sum / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
  set dy [expr {($y_sum / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
  if {abs($dy) >= abs($dx)} {
    return [expr {$dy < 0 ? "south" : "north"}]
  }
  return [expr {$dx < 0 ? "west" : "east"}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macro_insts $inst
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "Macro $name is [$inst getPlacementStatus], not fixed."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "Macro $name leaves the core."
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    finding "Macro $name is off the manufacturing grid."
  }
  set halo [$inst getHalo]
  set halo_um [expr {$halo eq "NULL" ? "null" : [box_um $halo]}]
  set kind [expr {[string match *u_frame_store* $name] ? "frame_store" : "conn_memory"}]
  lappend macros [json_object [list name [json_string $name] master [json_string [$master getName]] \
    kind [json_string $kind] group [name_index $name group] \
    orient [json_string [$inst getOrient]] box [box_um $box] \
    pin_side [json_string [pin_side $inst]] halo $halo_um]]
}
foreach a $macro_insts {
  foreach b $macro_insts {
    if {$a ne $b && [string compare [$a getName] [$b getName]] < 0 && [overlaps [$a getBBox] [$b getBBox]]} {
      finding "Macros [plain_name [$a getName]] and [plain_name [$b getName]] overlap."
    }
  }
}

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [json_object [list box [box_um $box] soft [$blockage isSoft] \
    max_density [$blockage getMaxDensity]]]
}
lappend facts macros [json_list $macros] blockages [json_list $blockages]

# ------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------

# A chain is traced back from its scan output mux to the pad that feeds it
proc trace_chain {mux} {
  set members {}
  set net [[$mux findITerm A1] getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list "" $members]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $members]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] eq "PAD_INPUT" || [string match PAD* [[$inst getMaster] getType]]} {
      return [list [pad_port $inst] [lreverse $members]]
    }
    if {[$inst findITerm SCD] eq "NULL" || [llength $members] > 100000} {
      return [list "" $members]
    }
    lappend members $inst
    set net [[$inst findITerm SCD] getNet]
  }
}

# Port reached from a net, through any buffers that placement added
proc output_port {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match PAD* [$master getType]]} {
      return [pad_port $inst]
    }
    if {[string match sg13g2_buf* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [output_port [$output getNet]]
        }
      }
    }
  }
  return ""
}

proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return "NULL"
}

# Flops behind a register clock gate count at their mean x, as the
# groups are cut
proc unit_x {flop} {
  set gate [flop_gate $flop]
  if {$gate eq ""} {
    return [center_x $flop]
  }
  if {![info exists ::unit_xs([$gate getName])]} {
    set gated {}
    foreach iterm [[gate_net $gate] getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} {
        lappend gated [$iterm getInst]
      }
    }
    set ::unit_xs([$gate getName]) [mean_x $gated]
  }
  return $::unit_xs([$gate getName])
}

if {$stage eq "place"} {
  set gate_names [lmap gate [group_gates] {plain_name [$gate getName]}]
  set chains {}
  set c 0
  foreach mux [scan_out_muxes] {
    lassign [trace_chain $mux] scan_in members
    set scan_out [output_port [[$mux findITerm X] getNet]]
    set gates {}
    foreach flop $members {
      set gate [flop_gate $flop]
      set driver [clock_driver [expr {$gate eq "" ? $flop : $gate}]]
      set driver_gate [expr {$driver eq "NULL" ? "" : [plain_name [$driver getName]]}]
      dict incr gates [lsearch -exact $gate_names $driver_gate]
    }
    set names [lmap flop $members {plain_name [$flop getName]}]
    set xs [lmap flop $members {um [unit_x $flop]}]
    set x_range [json_list [list [format %.2f [tcl::mathfunc::min {*}$xs]] [format %.2f [tcl::mathfunc::max {*}$xs]]]]
    lappend chains [json_object [list chain $c scan_in [json_string $scan_in] x_range $x_range \
      scan_out [json_string $scan_out] length [llength $members] \
      clock_groups [json_object [concat {*}[lmap {g n} $gates {list $g $n}]]] \
      first [json_string [lindex $names 0]] last [json_string [lindex $names end]] \
      flops [json_list [lmap name $names {json_string $name}]]]]
    incr c
  }
  set flops [scan_flops]
  lappend facts chains [json_list $chains] scan_flops [llength $flops]

  # Wire length of the global placement
  set hpwl 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set box [$net getTermBBox]
    set hpwl [expr {$hpwl + [um [$box dx]] + [um [$box dy]]}]
  }
  lappend facts hpwl_um [format %.0f $hpwl]

  # The global placement must legalize; the supply checks below see
  # the legalized rows
  detailed_placement
  sta::redirect_string_begin
  set placement_failed [catch {check_placement -verbose} message]
  set placement_report [sta::redirect_string_end]
  if {$placement_failed} {
    finding "check_placement after legalization: $message [string range $placement_report 0 400]"
  }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        finding "Supply pin [plain_name [$inst getName]]/[[$iterm getMTerm] getName] is unconnected."
      }
    }
  }
}
if {$open_supply > 10} {
  finding "$open_supply supply pins are unconnected in all."
}

# Supply pins sit on the nets of their kind and on no other supply net
set supply_nets {VDD VDD VDD! VDD VDDARRAY! VDD vdd VDD VSS VSS VSS! VSS vss VSS iovdd IOVDD iovss IOVSS}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getName] ni {VDD VSS IOVDD IOVSS}} {
    finding "Supply net [$net getName] is none of VDD, VSS, IOVDD and IOVSS."
  }
}
set misplaced 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && [dict exists $supply_nets $pin] &&
        [[$iterm getNet] getName] ne [dict get $supply_nets $pin]} {
      incr misplaced
    }
  }
}
if {$misplaced > 0} {
  finding "$misplaced supply pins are on the wrong net."
}

# The grid is fed only through the core supply pads: the ring must
# reach the core side of every VDD and VSS pad. Where it does is the
# pad's feed point for IR analysis.
set feeds {}
foreach {master net_name pin} {sg13g2_IOPadVdd VDD vdd sg13g2_IOPadVss VSS vss} {
  set points {}
  set net [$block findNet $net_name]
  set wires {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend wires [list [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach pad [insts_matching * $master] {
    set reached 0
    foreach geometry [[$pad findITerm $pin] getGeometries] {
      lassign $geometry layer box
      foreach wire $wires {
        lassign $wire wire_layer x0 y0 x1 y1
        if {$wire_layer eq $layer && $x0 < [$box xMax] && [$box xMin] < $x1 &&
            $y0 < [$box yMax] && [$box yMin] < $y1} {
          set x [expr {(max($x0, [$box xMin]) + min($x1, [$box xMax])) / 2}]
          set y [expr {(max($y0, [$box yMin]) + min($y1, [$box yMax])) / 2}]
          lappend points [json_list [list [json_string [$layer getName]] \
            [format %.3f [um $x]] [format %.3f [um $y]]]]
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      finding "The $net_name grid does not reach pad [plain_name [$pad getName]]."
    }
  }
  lappend feeds $net_name [json_list $points]
}
lappend facts supply_feeds [json_object $feeds]

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    finding "Power grid of $net: $message"
  }
}

set top_layer ""
set top_level 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
      }
    }
  }
}
lappend facts supply_top_layer [json_string $top_layer]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

lappend facts findings [json_list [lmap text $::findings {json_string $text}]]
set out [open $::env(RESULTS_DIR)/$stage.json w]
puts $out [json_object $facts]
close $out

if {[llength $::findings] > 0} {
  utl::error FLW 961 "[llength $::findings] findings on the $stage database, see $::env(RESULTS_DIR)/$stage.json."
}
utl::info FLW 962 "No findings on the $stage database."
