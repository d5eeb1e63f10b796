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
# One extraction, with capacitance scaled by 1.12 at the slow corner and
# 0.88 at the fast one, as sign-off gives its corners. A net that the
# repair changes is then judged by wire load models, which give it no
# wire (EST-0027). Placement estimates read in ahead of the extraction
# would give such nets a wire, but then any netlist edit made here
# through the database, such as the local buffers below, stops the next
# repair with EST-0104 (a trial on route-17's database).
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  set source [open $::env(RESULTS_DIR)/$name.spef]
  set text [read $source]
  close $source
  foreach corner {slow fast} {
    set scale [dict get $::flow_cap_scale $corner]
    set scaled $text
    if {![regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled]} {
      utl::error FLW 1054 "No capacitance unit of 1 PF in $name.spef."
    }
    set target [open $::env(OBJECTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner $::env(OBJECTS_DIR)/${name}_$corner.spef
    file delete $::env(OBJECTS_DIR)/${name}_$corner.spef
  }
}
extract 5_2_detail

proc summary {label} {
  utl::info FLW 1051 [format "%s: setup %.3f ns, hold %.3f ns, tns %.2f ns, %s." \
    $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [electrical_counts 1.2]]
}
summary "Before repair"

# Group balance on the extracted layout
# The tree balanced the three groups on a trial global route, but once
# routed and extracted the middle group's registers arrive 0.14 ns after
# the east group's on average at slow, and its latest ones set the
# insertion and skew (route-05). The balance
# buffer ahead of the latest group's gate comes out if that group is
# later than the earliest by 0.1 ns or more, two thirds of one such
# buffer.
source $::env(FLOW_DIR)/clock_balance.tcl
update_arrivals
set gates [group_gates]
set means [lmap gate $gates {mean [lindex [leaf_arrivals [gate_net $gate]] 0]}]
utl::info FLW 1059 "Register mean arrival per group: [lmap m $means {format %.3f $m}] ns."
set latest [lsearch -exact $means [tcl::mathfunc::max {*}$means]]
# Balance buffers come out through the resizer's remove_buffers.
proc balance_buffer_ahead {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![string match clock_delay* [$driver getName]]
      || [[$driver getMaster] getName] ne "sg13g2_buf_2"} {
    return ""
  }
  return [$driver getName]
}
set ahead [balance_buffer_ahead [[lindex $gates $latest] findITerm CLK]]
if {[lindex $means $latest] - [tcl::mathfunc::min {*}$means] >= 0.1 && $ahead ne ""} {
  remove_buffers $ahead
  utl::info FLW 1060 "Balance buffer ahead of [[lindex $gates $latest] getName] removed."
}

# Insertion trim
# The tree stage balances the taps on a trial route by buffers ahead of
# the early leaves, up to three a leaf. Once routed and extracted, the
# leaves of group 1's column and south taps came out latest, up to
# 3.78 ns at slow against 3.67 ns in group 2, and with the test clock's
# pad 0.05 ns later they set an insertion of 3.68 ns against the
# specification's 3.5 ns (route-17). Every register or macro clock pin
# whose insertion from the clock pad is over ECO_INSERTION_TARGET loses
# the balance buffers on its path, nearest the pin first, until the
# buffers taken out add up to its excess. The pins below them stay later
# than the earliest register, so skew only falls.
proc balance_buffers_above {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![tree_cell $driver]} {
      break
    }
    if {[string match clock_delay* [$driver getName]] && [[$driver getMaster] getName] eq "sg13g2_buf_2"} {
      set delay [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise]
                       - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
      lappend path [list $driver $delay]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $path
}
set pad_arrival [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]
set trim [dict create]
set trimmed_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || "core_clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    continue
  }
  set excess [expr {$arrival - $pad_arrival - $::env(ECO_INSERTION_TARGET)}]
  if {$excess <= 0} {
    continue
  }
  incr trimmed_pins
  foreach step [balance_buffers_above [sta::sta_to_db_pin $pin]] {
    lassign $step driver delay
    if {$excess <= 0} {
      break
    }
    dict set trim [$driver getName] 1
    set excess [expr {$excess - $delay}]
  }
}
if {[dict size $trim] > 0} {
  remove_buffers {*}[dict keys $trim]
}
utl::info FLW 1061 "Insertion trim: $trimmed_pins clock pins over [format %.2f $::env(ECO_INSERTION_TARGET)] ns from the pad, [dict size $trim] balance buffers removed."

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

# Local buffers
# repair_design left seven macro inputs over their slew limit of 0.6 ns
# at the end of long shared nets, and two nets at a fanout of 12
# (route-05). Each such macro pin gets a buffer beside it, and each such
# driver's loads are split in two by position, each half behind a buffer.
proc odb_pin {name} {
  set split [string last / $name]
  set inst [[flow_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    foreach candidate [[flow_block] getInsts] {
      if {[string map {\\ {}} [$candidate getName]] eq [string range $name 0 [expr {$split - 1}]]} {
        set inst $candidate
        break
      }
    }
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1057 "No instance for pin $name."
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc buffer_loads {net loads name} {
  set buffer [odb::dbInst_create [flow_block] [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set output [odb::dbNet_create [flow_block] ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [inst_center [$iterm getInst]] x y
    }
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
  $buffer setPlacementStatus PLACED
}

# One round of local buffers on the violators that STA reports now;
# returns how many buffers went in
set ::local_count 0
proc local_buffers {} {
  array set driven {}
  set text [sta::redirect_string_begin; report_check_types -max_slew -max_fanout -violators; sta::redirect_string_end]
  set added 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|fanout)} $line -> kind]} {
      set section $kind
    }
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    if {$section eq "slew" && [string match *u_sram/* $pin]} {
      set iterm [odb_pin $pin]
      buffer_loads [$iterm getNet] [list $iterm] eco_pin_buffer_$::local_count
      incr ::local_count
      incr added
    } elseif {$section eq "slew" && [string first / $pin] > 0} {
      # A signal net that the global router took round a macro stack
      # reads short to the design repair, which judges a net that it
      # touches without its routed wire, and keeps its small driver
      # (route-17: a NOR4 of group 4's BIST compare drove 0.27 pF round a
      # frame store, 3.9 ns of slew against 2.5 ns, through four
      # rounds). A buffer beside the driver takes over all its loads and
      # drives the long wire.
      set net [[odb_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] ||
          [info exists driven([$net getName])]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock] ||
          [string match PAD* [[$driver getMaster] getType]] || [string match eco_driver_buffer_* [$driver getName]]} {
        continue
      }
      set driven([$net getName]) 1
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
      }]
      buffer_loads $net $loads eco_driver_buffer_$::local_count
      [[flow_block] findInst eco_driver_buffer_$::local_count] setLocation {*}[$driver getOrigin]
      incr ::local_count
      incr added
    } elseif {$section eq "fanout" && [string first / $pin] > 0 &&
              [[[odb_pin $pin] getNet] getSigType] eq "CLOCK"} {
      # A clock net over the fanout limit: the antenna repair of global
      # routing put eight diodes on the net of group 4's frame store
      # clock pins. A buffer in series, as for a signal net, put 0.25 ns
      # more on those pins and made them the latest of the design
      # (route-17: 3.92 ns, insertion 3.63 ns). The tree buffer that
      # drives the net is cloned instead, and the clone takes the half of
      # the loads further east, so the pins keep their arrival.
      set net [[odb_pin $pin] getNet]
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![tree_cell $driver]} {
        continue
      }
      set loads [lsort -integer -index 1 [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        list $iterm [lindex [inst_center [$iterm getInst]] 0]
      }]]
      set name eco_clock_clone_$::local_count
      set clone [odb::dbInst_create [flow_block] [$driver getMaster] $name]
      set output [odb::dbNet_create [flow_block] ${name}_net]
      $output setSigType CLOCK
      [$clone findITerm A] connect [[$driver findITerm A] getNet]
      [$clone findITerm X] connect $output
      foreach entry [lrange $loads [expr {[llength $loads] / 2}] end] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      $clone setLocation {*}[$driver getOrigin]
      $clone setPlacementStatus PLACED
      incr ::local_count
      incr added
    } elseif {$section eq "fanout" && [string first / $pin] > 0} {
      set net [[odb_pin $pin] getNet]
      set loads [lsort -integer -index 1 [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        list $iterm [lindex [inst_center [$iterm getInst]] 0]
      }]]
      set half [expr {[llength $loads] / 2}]
      buffer_loads $net [lmap entry [lrange $loads 0 [expr {$half - 1}]] {lindex $entry 0}] eco_split_buffer_$::local_count
      incr ::local_count
      buffer_loads $net [lmap entry [lrange $loads $half end] {lindex $entry 0}] eco_split_buffer_$::local_count
      incr ::local_count
      incr added 2
    }
  }

  # Macro inputs near their limit, which routing every net again can
  # push over it (route-09)
  foreach pin [get_pins -quiet *u_sram/*] {
    if {[get_property $pin direction] ne "input" || [string match *CLK* [get_full_name $pin]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_MACRO_SLEW)} {
      continue
    }
    set iterm [odb_pin [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match eco_pin_buffer_* [$driver getName]]} {
      continue
    }
    buffer_loads $net [list $iterm] eco_pin_buffer_$::local_count
    incr ::local_count
    incr added
  }
  return $added
}

# Repair
# The local buffers go in first, while every net's parasitics are still
# the extraction's: a net that the design repair has changed reads no
# wire afterwards (EST-0027), so in route-18 the frame store inputs
# behind the repair's wire buffers read under their limit after the
# repair in every round and 1.0 to 1.25 ns against 0.595 ns once routed
# again. Margins cover the change that routing every net again brings.
global_route -start_incremental

# Leaf balance on the extracted layout
# The tree stage balances the leaves on a trial route. In route-22 one
# of group 1's south taps came out 0.96 ns late on that route, so the
# balance stopped at its insertion cap, and once the taps were on time
# again the column taps' registers arrived up to 0.72 ns before the
# latest at slow, against the specification's 0.6 ns of skew. Each leaf
# buffer whose registers arrive more than ECO_LEAF_WINDOW before the
# latest register gets one balance cell, within the tree stage's cap and
# cell count. Its nets are routed with the repair's below.
set ::clock_parasitics extracted
set ::delay_prefix clock_delay_eco
update_arrivals
learn_delays
set latest_register 0.0
dict for {key arrival} $::clock_arrivals {
  set inst [$block findInst [string range $key 0 [expr {[string last / $key] - 1}]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    set latest_register [expr {max($latest_register, $arrival)}]
  }
}
set leaf_cells 0
foreach inst [$block getInsts] {
  if {![tree_cell $inst] || [output_net $inst] eq "NULL"} {
    continue
  }
  set drives_tree 0
  foreach iterm [[output_net $inst] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [tree_cell $load] && [output_net $load] ne "NULL"} {
      set drives_tree 1
      break
    }
  }
  lassign [leaf_arrivals [output_net $inst]] flops macros
  if {$drives_tree || [llength $flops] == 0 || [llength $macros] > 0} {
    continue
  }
  set gap [expr {$latest_register - [mean $flops]}]
  if {$gap > $::env(ECO_LEAF_WINDOW)} {
    incr leaf_cells [delay_ahead [$inst findITerm A] $gap "" 0]
  }
}
utl::info FLW 1063 [format "Leaf balance: %d cells ahead of leaf buffers more than %.2f ns before the latest register at %.3f ns; refused %d at %d cells above a pin, %d at the %.2f ns cap." \
  $leaf_cells $::env(ECO_LEAF_WINDOW) $latest_register [dict get $::balance_refused count] \
  $::env(CLOCK_BALANCE_CELLS) [dict get $::balance_refused cap] $::env(CLOCK_INSERTION_CAP)]

set added [local_buffers]
utl::info FLW 1058 "$added local buffers at macro pins and wide drivers."
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -match_cell_footprint -verbose

# Hold repair
# The tree stage's hold repair at this stage's margin, without its pass
# that takes delay cells out again: removing a cell under the incremental
# global route stopped route-22's routed repair with GRT-0703 (no segment
# of the routing reaches the pin), so the tree stage's pass is the last.
set ::hold_margin $::env(ECO_HOLD_MARGIN)
set ::hold_removal 0
source $::env(FLOW_DIR)/hold_repair.tcl
# Revision tie pairs
# A metal change flips a revision bit by moving its load from the low tie
# to the high tie beside it. The high tie has no net, so legalization may
# leave it anywhere: route-24's placement left two high ties 31.1 and
# 30.5 um from their low ties, over the 25 um that the spare check
# allows. Each high tie goes to the free site nearest its low tie, and
# both are fixed, ahead of the routed repair's legalization and routing.
proc pair_revision_ties {} {
  set block [flow_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [dbu 30]
  set paired 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set path "u_core.u_status_unit.metal_bit\\\[$bit\\\].u_revision_bit"
    set low [$block findInst "$path.u_low"]
    set high [$block findInst "$path.u_high"]
    if {$low eq "NULL" || $high eq "NULL"} {
      utl::error FLW 1073 "Revision ties of metal bit $bit are missing."
    }
    lassign [$low getLocation] lx ly
    set width [[$high getMaster] getWidth]
    set height [[$high getMaster] getHeight]
    set taken {}
    foreach inst [$block getInsts] {
      if {$inst eq $high} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $lx - $reach && [$box xMin] < $lx + $reach && [$box yMax] > $ly - $reach && [$box yMin] < $ly + $reach} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set best ""
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {abs([$rbox yMin] - $ly) > $reach} {
        continue
      }
      set y [$rbox yMin]
      set x0 [expr {[$rbox xMin] + (max($lx - $reach, [$rbox xMin]) - [$rbox xMin]) / $site_width * $site_width}]
      for {set x $x0} {$x + $width <= min($lx + $reach, [$rbox xMax])} {incr x $site_width} {
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
          continue
        }
        set free 1
        foreach box $taken {
          if {$x < [lindex $box 2] && $x + $width > [lindex $box 0] && $y < [lindex $box 3] && $y + $height > [lindex $box 1]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $distance $x $y [$row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 1074 "No free site within 30 um of [$low getName]."
    }
    lassign $best distance x y orient
    $high setOrient $orient
    $high setLocation $x $y
    $high setPlacementStatus FIRM
    $low setPlacementStatus FIRM
    incr paired
    utl::info FLW 1075 [format "Revision bit %d: high tie %.2f um from its low tie." $bit [expr {$distance / 1000.0}]]
  }
  return $paired
}
utl::info FLW 1076 "[pair_revision_ties] revision tie pairs joined and fixed."
summary "After repair, before routing"

# Only new and resized cells move in legalization, then every signal
# net is routed again
proc route_again {masters_before pins_before} {
  set block [flow_block]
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

  # Routing again
  # The router cannot read back the off-grid jogs that its own pin access
  # left at the macro pins (DRT-1010 on 65 nets of route-04). route-02 got
  # past that by rerouting every net at a macro pin, over 3,900 nets, and
  # its router then found 423,765 violations in the first pass against
  # the wires it kept. So every signal wire is removed here and routed
  # again from the global route, whose guides change only for the nets
  # that the repair touched.
  set pins_after [net_pins]
  set touched 0
  dict for {name list} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
      incr touched
    }
  }
  utl::info FLW 1052 "$touched nets touched by the repair."
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Detailed routing with the flow's own settings
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1]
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
    utl::error FLW 1053 "Nets left unrouted after the repair."
  }
  set violations [detailed_route_num_drvs]
  utl::info FLW 1055 "$violations router violations after the repair's routing."
  if {$violations > 0} {
    utl::error FLW 1056 "The repair's routing left $violations violations."
  }
}
route_again $masters_before $pins_before

# The database is written ahead of the extraction, which drops the
# router's patches: route-05 lost its minimum-area patches that way and
# sign-off found 9,062 Min_Area markers on Metal2.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
extract 5_2_eco
summary "After repair and routing"

# Further rounds
# Routing every net again can lengthen a macro input's net past its slew
# limit, and the antenna repair adds a diode to a net that already has
# eight loads (route-09: a frame store's B_ADDR[2] at 0.631 ns against
# 0.595 ns at slow, and a fanout of 9 at one buffer). In release 2.0's
# first build it also moved setup from +0.032 ns before routing to
# -1.614 ns after it (route-15), whose global route also took a net with
# its pins within 145 um round a whole macro stack. While the extracted layout misses setup, hold or a design rule,
# the whole repair is made again on it, with the local buffers, and the
# layout is routed once more, up to ECO_ROUNDS rounds in all.
proc design_faults {} {
  set faults 0
  foreach {all slew cap} [regexp -all -inline {(\d+)/(\d+)} [electrical_counts 1.2]] {
    incr faults [expr {$slew + $cap}]
  }
  return $faults
}
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [design_faults] == 0} {
    break
  }
  set pins_before [net_pins]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set added [local_buffers]
  utl::info FLW 1050 "Round $round: $added local buffers."
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
  repair_timing -setup -setup_margin $::env(ECO_ROUND_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
  source $::env(FLOW_DIR)/hold_repair.tcl
  summary "Round $round, before routing"
  route_again $masters_before $pins_before
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  extract 5_2_eco
  summary "After round $round"
}
