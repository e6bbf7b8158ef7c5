# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed database
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(SIM_ODB)

# Fill and decap cells have no signal pin and nothing to simulate.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells [lsort -unique $physical_only] $::env(SIM_NETLIST)
