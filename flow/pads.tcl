# ------------------------------------------------------------------
# pads.tcl      Pad ring, corners, fillers and bond pads
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# IO rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Long edges, west to east
# A VDD and VSS pair follows data pads 3, 11 and 19 on both edges.
proc long_edge {bus side} {
  set vdd [supply_pads sg13g2_IOPadVdd "vdd_${side}*" 3]
  set vss [supply_pads sg13g2_IOPadVss "vss_${side}*" 3]
  set pads {}
  for {set i 0} {$i < 24} {incr i} {
    lappend pads [pad_of_port "$bus\[$i\]"]
    set pair [lsearch {3 11 19} $i]
    if {$pair >= 0} {
      lappend pads [lindex $vdd $pair] [lindex $vss $pair]
    }
  }
  return $pads
}

# Short edges, south to north, with the clock pads mid-edge
proc short_edge {side ports} {
  set iovdd [supply_pads sg13g2_IOPadIOVdd "iovdd_${side}*" 2]
  set iovss [supply_pads sg13g2_IOPadIOVss "iovss_${side}*" 2]
  set pads [list [lindex $iovdd 0] [lindex $iovss 0]]
  foreach port $ports {
    lappend pads [pad_of_port $port]
  }
  lappend pads [lindex $iovss 1] [lindex $iovdd 1]
  return $pads
}

proc pad_names {pads} {
  return [lmap pad $pads {$pad getName}]
}

place_pads -row IO_SOUTH {*}[pad_names [long_edge rx_data s]]
place_pads -row IO_NORTH {*}[pad_names [long_edge tx_data n]]
place_pads -row IO_WEST {*}[pad_names [short_edge w {rst_n core_clk test_clk}]]
place_pads -row IO_EAST {*}[pad_names [short_edge e {test_mode[0] test_mode[1] scan_en}]]

# Corners, fillers and bond pads
place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

# Pad supplies
# The rails running through the ring are put on the chip's supply nets
# before abutment joins them; abutment would otherwise make ring nets of
# its own that no grid reaches.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
