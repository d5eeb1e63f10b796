# ------------------------------------------------------------------
# macro_nets.tcl      Local buffers on nets shared by many macros
# ------------------------------------------------------------------

# The BIST controls and data run from one register to the pins of all
# twelve macros. Placement repair buffered them by wire length only, and
# once routed the last stretch to each pin edge broke the macros' slew
# limit of 0.6 ns (signoff-05). Each cluster of macro pins, by column
# and pin edge, gets its own buffer beside the pins, and repair then
# buffers the trunk to those buffers.
set cluster_um 150
set added 0
foreach net [[flow_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }

  # Macro input pins by macro, clocks left to the tree
  set pins {}
  set macros {}
  set clock 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      lappend pins $iterm
      lappend macros [$inst getName]
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        set clock 1
      }
    }
  }
  if {$clock || [llength [lsort -unique $macros]] < 3} {
    continue
  }

  # Clusters by column and pin edge
  set clusters [dict create]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [inst_center [$iterm getInst]] x y
    }
    set column [lindex [inst_center [$iterm getInst]] 0]
    set key "[expr {round([um $column] / 100.0)}] [expr {round([um $y] / $cluster_um)}]"
    dict lappend clusters $key [list $iterm $x $y]
  }

  foreach key [dict keys $clusters] {
    set members [dict get $clusters $key]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set buffer [odb::dbInst_create [flow_block] [[ord::get_db] findMaster sg13g2_buf_4] macro_buffer_$added]
    set output [odb::dbNet_create [flow_block] macro_buffer_${added}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 1011 "$added buffers beside macro pin clusters."
