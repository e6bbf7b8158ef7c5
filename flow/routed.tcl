# ============================================================================
# routed.tcl : routing reserves, extraction and antenna rounds
# ============================================================================

# Signals stay on Metal2 to Metal5. The reserve is high on Metal2, where
# crowding slows detailed routing, and low on Metal3 and Metal5, which carry
# a channel's signals out of its open end across the SRAMs, up to 270 of
# them on 400 tracks. At Metal3 and Metal5 reserves of 0.35 and 0.15 the
# mouths filled and 185 nets overflowed across the macros, and at 0.2 and
# 0.05 still 102. With the SRAM pin cells in their bands, the tree database
# of run edge-base routed globally without overflow at 0.65 on Metal2 and
# 0.15 on Metal4 (Metal2 demand 144,821 against 179,003 at 0.5), so those
# are the reserves.
proc set_routing_reserves {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.10
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.00
}

# ------------------------------------------------------------- extraction --
# The routed layout is extracted with the kit's rules in a process of its
# own. One extraction serves both corners, with the capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one, as in the parasitics
# that the sign-off command writes. Read so, the routed layout of commit
# bb3fa6e gave exactly the sign-off's setup WNS (-1.084 ns) and TNS.
proc read_extracted {odb name} {
  set spef $::env(STAGE_DIR)/$name.spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef \
    openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/extract.tcl > $::env(STAGE_DIR)/logs/extract_$name.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(STAGE_DIR)/${name}_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF$" $scaled} count] || $count != 1} {
      utl::error FLW 94 "$scaled: capacitance unit not scaled"
    }
    read_spef -corner $corner $scaled
  }
}

proc instance_place {inst} {
  return [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [instance_place $inst]
  }
  return $state
}

proc instance_unchanged {state inst} {
  set name [$inst getName]
  return [expr {[dict exists $state $name] && [dict get $state $name] eq [instance_place $inst]}]
}

proc antenna_nets {report} {
  utl::teeStringBegin
  check_antennas -report_file $::env(STAGE_DIR)/reports/$report
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    utl::error FLW 90 "check_antennas printed no count"
  }
  return $nets
}

proc route_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set stream [open $report]
    set violations [regexp -all {violation type:} [read $stream]]
    close $stream
  }
  return $violations
}

# Antennas on the detailed wires, each round of repair followed by an
# incremental route. The repair on the global route's guides left 138 nets
# over the ratio on the detailed wires of commit bb3fa6e.
proc repair_wire_antennas {name} {
  upvar overflow overflow violations violations
  set antennas [antenna_nets antennas_$name.txt]
  set round 0
  while {$antennas > 0 && $round < 3 && $overflow == 0} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    check_placement -verbose
    detailed_route -output_drc $::env(STAGE_DIR)/reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [route_violations $::env(STAGE_DIR)/reports/${name}_drc.rpt]
    set antennas [antenna_nets antennas_${name}_$round.txt]
  }
  utl::info FLW 92 "$name: $antennas nets over the antenna ratio after $round rounds of repair on the wires"
}
