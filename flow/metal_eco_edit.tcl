# ------------------------------------------------------------------
# metal_eco_edit.tcl      Spare connections of a metal-only change
# ------------------------------------------------------------------

read_db $::env(METAL_START)
set block [ord::get_db_block]

# Plan rows
set rows {}
set plan [open $::env(METAL_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string match "instance,*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line ","]
  if {[llength $fields] != 4} {
    utl::error FLW 1201 "plan line not of four fields: $line"
  }
  lappend rows $fields
}
close $plan
if {[llength $rows] == 0} {
  utl::error FLW 1202 "no connection in $::env(METAL_PLAN)"
}

# The database keeps the netlist's escaped brackets in names
proc stored {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Spare map of the start
# Every spare that the plan uses must stand in the map, free, where the
# database has it, with the pin on the net that the map gives.
set spares [dict create]
set map [open $::env(METAL_SPARE_MAP)]
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  set fields [split $line ","]
  dict set spares [lindex $fields 0] [dict create kind [lindex $fields 2] x [lindex $fields 3] \
    y [lindex $fields 4] inputs [lindex $fields 9] outputs [lindex $fields 10]]
}
close $map
if {[dict size $spares] == 0} {
  utl::error FLW 1210 "no spare in $::env(METAL_SPARE_MAP)"
}
set dbu [$block getDbUnitsPerMicron]

# Pin moves
set changed [dict create]
foreach row $rows {
  lassign $row inst_name pin_name from_name to_name
  set inst [$block findInst [stored $inst_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1203 "plan names $inst_name, which is not in the start database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 1204 "$inst_name has no pin $pin_name"
  }
  if {[dict exists $spares $inst_name]} {
    set spare [dict get $spares $inst_name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[dict get $spare kind] ne [[$inst getMaster] getName]
        || abs($x - [dict get $spare x]) > 0.01 || abs($y - [dict get $spare y]) > 0.01} {
      utl::error FLW 1211 "$inst_name is not the spare map's [dict get $spare kind] at [dict get $spare x] [dict get $spare y]"
    }
    set listed [expr {[$iterm getIoType] eq "OUTPUT" ? [dict get $spare outputs] : [dict get $spare inputs]}]
    set expected [expr {$from_name eq "" ? "$pin_name open" : "$pin_name=$from_name"}]
    if {[string first $expected $listed] != 0 && [string first " $expected" $listed] < 0} {
      utl::error FLW 1212 "the spare map gives $inst_name '$listed', not '$expected'"
    }
  } elseif {[$iterm getIoType] ne "INPUT" && ![string match *metal_bit* $inst_name]} {
    utl::error FLW 1213 "$inst_name is no spare, and only an input of another cell may move"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]

  # Spares, ties and their nets are dont_touch from the base flow; the
  # marks go back on once the pin has moved
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$now ne $from_name} {
    utl::error FLW 1205 "$inst_name/$pin_name is on '$now', the plan says '$from_name'"
  }
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $net_touch
  }
  if {$to_name ne ""} {
    set target [$block findNet [stored $to_name]]
    if {$target eq "NULL"} {
      if {[$iterm getIoType] ne "OUTPUT"} {
        utl::error FLW 1209 "$inst_name/$pin_name is an input, and its net $to_name is not in the start database"
      }
      set target [odb::dbNet_create $block $to_name]
      $target setSigType SIGNAL
      utl::info FLW 1206 "new net $to_name"
    }
    set net_touch [$target isDoNotTouch]
    $target setDoNotTouch 0
    $iterm connect $target
    $target setDoNotTouch $net_touch
    dict set changed [$target getName] 1
  }
  $inst setDoNotTouch $touch
  utl::info FLW 1207 "$inst_name/$pin_name: '$from_name' -> '$to_name'"
}

# Changed nets, rerouted whole
set report [open $::env(METAL_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "[plain $name] [llength [$net getITerms]] [llength [$net getBTerms]]"
}
close $report
utl::info FLW 1208 "[dict size $changed] changed nets, their wires removed"

write_db $::env(METAL_EDITED)
write_def $::env(METAL_EDITED_DEF)
