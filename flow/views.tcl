# ------------------------------------------------------------------
# views.tcl      Abstract LEF and netlists of the routed chip
# ------------------------------------------------------------------

read_db $::env(VIEWS_DATABASE)
set out $::env(VIEWS_DIR)

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Every layer is blocked over the pad ring's extent, so that the bond
# pads' pins are the only shapes kept. Drawn one shape each, the routed
# chip would give a LEF of hundreds of megabytes.
write_abstract_lef -bloat_occupied_layers $out/phenakite.lef

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# Cells without a signal pin (fill, decap, taps, pad fillers) and the
# bond pads have no Verilog model, so the netlist for simulation and
# timing leaves them out. The netlist with supplies keeps every cell.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [$master isCover]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/phenakite.v
write_verilog -include_pwr_gnd $out/phenakite.pg.v

puts "VIEWS WRITTEN"
