# ------------------------------------------------------------------
# setup.tcl      Design queries used by every flow hook
# ------------------------------------------------------------------

proc flow_block {} {
  return [ord::get_db_block]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Index in brackets after a key, e.g. 4 for "group[4]"
proc name_index {name key} {
  if {![regexp "${key}\\\[(\\d+)\\\]" [plain_name $name] -> index]} {
    utl::error FLW 901 "No index after $key in [plain_name $name]."
  }
  return $index
}

proc insts_matching {name_pattern {master_pattern *}} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[string match $name_pattern [plain_name [$inst getName]]] &&
        [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Instances sorted by the index that follows key in their names
proc indexed_insts {name_pattern master_pattern key count} {
  set found [insts_matching $name_pattern $master_pattern]
  if {[llength $found] != $count} {
    utl::error FLW 902 "Found [llength $found] instances of $name_pattern ($master_pattern), expected $count."
  }
  set keyed {}
  foreach inst $found {
    lappend keyed [list [name_index [$inst getName] $key] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------

proc pad_of_port {port} {
  set bterm [[flow_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 903 "Port $port is missing or unconnected."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 904 "Port $port reaches no pad."
}

# Net between a signal pad and the core
proc pad_core_net {port} {
  set pad [pad_of_port $port]
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 905 "Pad [$pad getName] of $port has no core net."
}

proc supply_pads {master side_pattern count} {
  set pads [lsort -command compare_names [insts_matching "u_pad_$side_pattern" $master]]
  if {[llength $pads] != $count} {
    utl::error FLW 907 "Found [llength $pads] $master pads named u_pad_$side_pattern, expected $count."
  }
  return $pads
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# ------------------------------------------------------------------
# Macros, clock gates and scan outputs
# ------------------------------------------------------------------

proc frame_stores {} {
  return [indexed_insts *u_frame_store.u_sram $::env(FRAME_STORE_MASTER) group 6]
}

proc conn_memories {} {
  return [indexed_insts *u_conn_memory.u_sram $::env(CONN_MEMORY_MASTER) group 6]
}

proc group_gates {} {
  return [indexed_insts *group_gate*u_cell sg13g2_slgcp_1 group_gate 3]
}

proc scan_out_muxes {} {
  return [indexed_insts *scan_out*u_scan_out_mux.u_cell sg13g2_mux2_1 scan_out 6]
}

proc gate_net {gate} {
  return [[$gate findITerm GCLK] getNet]
}

# Register clock gates of the RTL, each in front of at most eight flops,
# as against the three group gates
proc register_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
    && ![string match *group_gate* [plain_name [$inst getName]]]}]
}

proc register_gates {} {
  set gates {}
  foreach inst [[flow_block] getInsts] {
    if {[register_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 906 "Site $name not found."
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Electrical counts
# ------------------------------------------------------------------

# Output pins that face the board, as sign-off's [[timing.macro_pin]]
# tables list them
proc board_pins {} {
  set source [open $::env(PROJECT_DIR)/signoff/phenakite.common.toml]
  set text [read $source]
  close $source
  set patterns {}
  foreach table [lrange [split [string map [list "\n\[\[" \x01] $text] \x01] 1 end] {
    if {[string match {timing.macro_pin]]*} $table] &&
        [regexp {\nname\s*=\s*\[((?:[^\]"]|"[^"]*")*)\]} $table -> names]} {
      foreach {quoted pattern} [regexp -all -inline {"([^"]*)"} $names] {
        lappend patterns $pattern
      }
    }
  }
  return $patterns
}

# Slew and capacitance violators of each corner against the Liberty
# limits that sign-off reads. The repairs' design slew bound is lifted
# while counting and then set back to bound, because sign-off's SDC has
# none: under it every port and bond pad would count. Board pins are
# left to sign-off, which holds their load to the pad's delay tables.
proc electrical_counts {bound} {
  set board [board_pins]
  set_max_transition 1000 [current_design]
  set counts {}
  set skipped [dict create]
  foreach scene [sta::scenes] {
    foreach kind {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -scenes $scene -$kind -violators -max_count 1000000 -no_line_splits
      set text [sta::redirect_string_end]
      set pins [dict create]
      foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
          continue
        }
        set listed 0
        foreach pattern $board {
          if {[string match $pattern $pin]} {
            set listed 1
          }
        }
        if {$listed} {
          dict set skipped $pin 1
        } else {
          dict set pins $pin 1
        }
      }
      dict set counts $scene $kind [dict size $pins]
    }
  }
  set_max_transition $bound [current_design]
  set text {}
  dict for {scene kinds} $counts {
    lappend text "$scene [dict get $kinds max_slew]/[dict get $kinds max_capacitance]"
  }
  return "slew/cap violations [join $text {, }], [dict size $skipped] board pins left to sign-off"
}
