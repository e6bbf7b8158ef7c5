# ============================================================================
# eco.tcl : repair of the routed layout on its extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# The first round repairs the routed database and the second repairs the
# first's result on its own extraction.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set eco_name   [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
set eco_resize [expr {[info exists ::env(ECO_RESIZE)] && $::env(ECO_RESIZE)}]

# As open_stage, but the constraints are read once the extraction is,
# below.
proc open_unconstrained {odb} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $odb
  source_rc {slow 1.12 fast 0.88}
}

set ::clock_tree_built 1
open_unconstrained $::env(STAGE_DIR)/$eco_source.odb
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $::env(STAGE_DIR)/reports
source $::env(FLOW_DIR)/pockets.tcl
source $::env(FLOW_DIR)/routed.tcl
pockets::setup

# Sourced only with the database open, because on its own the script runs
# its slew report.
source [file dirname $::env(FLOW_DIR)]/scripts/clock_report.tcl

# ------------------------------------------------------------- procedures --
proc summary {file} {
  utl::teeFileBegin $::env(STAGE_DIR)/reports/$file
  report_design_area
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "setup endpoints violated [sta::endpoint_violation_count max]"
  puts "hold endpoints violated [sta::endpoint_violation_count min]"
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}

# The pins of every net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $pins
}

# Drivers without parasitics, from report_parasitic_annotation
proc unannotated_drivers {} {
  utl::teeStringBegin
  report_parasitic_annotation
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $log -> count]} {
    utl::error FLW 104 "report_parasitic_annotation printed no count"
  }
  return $count
}

# A weak gate deep in a pocket drives the long wire to its mouth buffer,
# and repair_design, which judges the wire by its own estimate, leaves it.
# On the routed wire four nand4_1 cells in the west column's third pocket
# reached 3.2 ns against the 2.51 ns limit in run closure-base. Each driver
# still over the limit on the extracted wire gets a buffer beside it, which
# then drives the whole net. Returns the count.
proc buffer_slow_drivers {master} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -no_line_splits
  set log [utl::teeStringEnd]
  set block [ord::get_db_block]
  set pins {}
  foreach line [split $log \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 108 "[llength $pins] slew violators read from the report, [sta::max_slew_violation_count] counted"
  }
  set micron [$block getDbUnitsPerMicron]
  set count 0
  foreach pin $pins {
    if {![llength [get_pins -quiet $pin]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins $pin]] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -buffer_name "slew_[incr count]"]
    utl::info FLW 109 "$pin: [get_full_name $buffer] drives its net"
  }
  return $count
}

# A gate with no stronger size that drives a long wire on a path near a
# miss is left to it by the resize: in the shrink of run eco-bypass an
# xnor2_1 in the trellis's LLR unit drove 0.16 pF at a 2.05 ns slew, under
# the 2.51 ns limit, taking 1.68 ns of a path that the third round left
# 0.060 ns short. Each such driver, a gate rather than a buffer or an
# inverter, whose slew exceeds the given one on a path within the margin
# of a miss, gets a buffer beside it, which drives the net's loads once it
# is routed again. Until the layout is extracted again the timer keeps the
# extracted wire on the gate's output and adds the buffer after it, so
# the path reads slower than before (-0.769 ns against -0.727 ns for that
# xnor2_1). Returns the count.
proc buffer_weak_drivers {master margin slew} {
  # The paths go stale once a buffer is inserted, so their pins are read
  # first.
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set lib [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {[get_property $lib is_buffer] || [get_property $lib is_inverter]} {
        continue
      }
      if {[get_property $pin slew_max] > $slew} {
        dict set pins [get_full_name $pin] [get_property $pin slew_max]
      }
    }
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  dict for {name value} $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [[$iterm getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins $name]] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -buffer_name "weak_[incr count]"]
    utl::info FLW 118 "$name: slew [format %.3f $value] ns, [get_full_name $buffer] drives its net"
  }
  return $count
}

# Worst setup slack of the paths that the instances start, or INF
proc launched_slack {insts} {
  set worst "INF"
  foreach output [get_pins -of_objects $insts -filter "direction == output"] {
    set value [get_property $output slack_max]
    if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Worst hold slack at a register's inputs other than its clock. An input
# whose setup slack exceeds free_setup is left out where given, since the
# hold repair that follows can delay it at no cost to its setup.
proc input_hold_slack {inst clock {free_setup ""}} {
  set worst 1e9
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_full_name $input] eq [get_full_name $clock]} {
      continue
    }
    if {$free_setup ne ""} {
      set setup [get_property $input slack_max]
      if {$setup eq "INF" || $setup > $free_setup} {
        continue
      }
    }
    set value [get_property $input slack_min]
    if {$value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Registers that the named ports reach, or that reach them, through logic
# alone, as a dictionary of instance names
proc port_path_registers {patterns} {
  set registers {}
  set inputs  [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
                   [get_fanin -to $outputs -startpoints_only -flat]]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  utl::info FLW 117 "[dict size $registers] registers on port paths"
  return $registers
}

# A register whose setup the repair could not meet gets its clock later by
# delay cells on its clock pin, where its own paths leave room: the MAC
# lanes' product registers missed by 0.17 ns in run closure-base behind a
# gated operand clock that arrives 0.47 ns after theirs, with over 4 ns of
# slack on the paths that they start and 0.22 ns of hold. Each cell delays
# about 0.23 ns at the slow corner and 0.11 ns at the fast one, and the
# hold repair that follows, with its 0.05 ns margin, mends up to 0.15 ns
# of hold that the delay costs.
#
# The scan input's shift path often leaves too little hold for a delay
# cell: in run closure-shrink 26 Cholesky file registers, 0.04 ns short at
# most, kept 0.14 to 0.17 ns of hold. A miss of under 0.05 ns then gets
# one small buffer instead, where one is given, which delays the clock by
# about 0.085 ns at the slow corner and 0.04 ns at the fast one.
#
# In the first round the hold repair follows, so an input whose setup
# slack exceeds 1 ns does not bound the delay: in run spares-middle-build
# the shrink's u_chol.h_int[316] missed setup by 0.513 ns with 0.569 ns of
# hold at D, and got no delay for the 0.200 ns of hold at its scan input,
# whose setup slack was 7.16 ns. The second round repairs no hold and
# passes no free_setup.
#
# Registers on port paths keep their clocks, because the sign-off holds
# them within 0.5 ns of their clock's mean arrival.
# Returns the count of cells.
proc skew_late_endpoints {master {margin 0} {hold_reserve -0.1} {small ""} {free_setup ""}} {
  set count 0
  set port_registers [port_path_registers $::clock_report_ports]
  # The paths go stale once the timer runs again, so their ends are read
  # first.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    # A path from an input port gains nothing from a later clock at its
    # end: the port budgets count from the clock's mean arrival, and the
    # resets' bound ignores clock latency.
    if {[get_property [get_property $path startpoint] is_port]} {
      continue
    }
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end pin slack
    if {[get_property $pin is_port]} {
      continue
    }
    set inst  [get_cells -of_objects $pin]
    set clock [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock] || [llength [get_pins -quiet [get_full_name $inst]/GCLK]]} {
      continue
    }
    if {[dict exists $port_registers [get_full_name $inst]]} {
      utl::info FLW 116 "[get_full_name $pin]: slack $slack ns, on a port path, no clock delay"
      continue
    }
    set hold     [input_hold_slack $inst $clock $free_setup]
    set launched [launched_slack $inst]
    set cell     $master
    set stages   [expr {int(ceil((0.05 - $slack) / 0.2))}]
    if {$hold < 0.12 * $stages + $hold_reserve || ($launched ne "INF" && $launched < 0.5 + 0.25 * $stages)} {
      if {$small eq "" || $slack < -0.05 || $hold < 0.06 + $hold_reserve || ($launched ne "INF" && $launched < 0.6)} {
        utl::info FLW 111 "[get_full_name $pin]: no clock delay, hold slack $hold ns, launched slack $launched ns"
        continue
      }
      set cell   $small
      set stages 1
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name "skew_[incr count]"
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $clock] -buffer_name $name -net_name ${name}_net]
      [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    }
    utl::info FLW 110 "[get_full_name $pin]: slack $slack ns, clock delayed by $stages $cell"
  }
  return $count
}

# The registers on port paths are held near their clock's mean arrival,
# since the port budgets count from it. In run closure-base the routed tree
# clocked the 52 sample input registers, all behind one clock gate, 0.14 ns
# ahead of the mean of the clk port registers by this measure (late arrival
# at the slow corner); the sign-off, with its derates and its own set of
# registers, read u_smp.in_data[18] 0.514 ns ahead against 0.5. Where every
# register behind a clock gate is more than 0.1 ns ahead, delay cells on
# the gate's clock pin bring them 0.1 ns past the mean, if the paths that
# they start have room; the hold repair that follows mends the input
# paths. A leaf net with a weak delay cell would break the clock slew
# limit, so early registers elsewhere are only reported. Returns the count
# of cells.
proc balance_port_clocks {master ports} {
  # Port registers, up to 200 on each output's paths, clock gates aside
  set arrivals {}
  foreach pin [port_register_pins $ports 2000 200] {
    if {[llength [get_pins -quiet [get_full_name [$pin instance]]/GCLK]]} {
      continue
    }
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    dict set arrivals $clock [get_full_name $pin] [get_property $pin arrival_max_rise]
  }

  # Early registers, with the delay cells that each needs
  set early {}
  dict for {clock pins} $arrivals {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    utl::info FLW 112 "$clock: [llength $times] port registers, mean clock arrival [format %.3f $mean] ns"
    dict for {name arrival} $pins {
      set ahead [expr {$mean - $arrival}]
      if {$ahead > 0.1} {
        dict set early [get_full_name [get_cells -of_objects [get_pins $name]]] \
          [expr {int(ceil(($ahead + 0.1) / 0.2))}]
      }
    }
  }

  # The clock gate of each early register, through the tree's buffers
  set gates {}
  dict for {name stages} $early {
    set gate [clock_gate_of [get_cells $name]]
    if {$gate eq ""} {
      utl::warn FLW 113 "$name: ahead of the mean and behind no clock gate, not delayed"
      continue
    }
    dict lappend gates [get_full_name $gate] $name
  }

  set count 0
  dict for {gate names} $gates {
    set below [registers_below $gate]
    set late [lmap name $below {expr {[dict exists $early $name] ? [continue] : $name}}]
    if {[llength $late]} {
      utl::warn FLW 113 "$gate: [llength $late] of its [llength $below] registers not ahead, the first [lindex $late 0]; not delayed"
      continue
    }
    set stages [tcl::mathfunc::min {*}[lmap name $below {dict get $early $name}]]
    set launched [launched_slack [get_cells $below]]

    # Fewer cells where the launched paths have no room for all. In the
    # base with spare cells the sample input registers needed two, their
    # paths had 0.595 ns for 0.6, and with none the sign-off read them
    # 0.563 ns ahead against 0.5.
    if {$launched ne "INF" && $launched < 0.1 + 0.25 * $stages} {
      set room [expr {int(floor(($launched - 0.1) / 0.25))}]
      if {$room < 1} {
        utl::warn FLW 113 "$gate: launched slack $launched ns, not delayed"
        continue
      }
      utl::warn FLW 115 "$gate: launched slack $launched ns, delayed by $room of $stages cells"
      set stages $room
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $gate/CLK] -buffer_name port_skew -net_name port_skew_net]
      [[[sta::sta_to_db_inst $cell] findITerm X] getNet] setSigType CLOCK
      incr count
    }
    utl::info FLW 114 "$gate: its [llength $below] port registers clocked $stages cells later"
  }
  return $count
}

# The clock gate (a cell with GCLK) that drives a register through the
# tree's buffers and inverters, or ""
proc clock_gate_of {inst} {
  set pin [get_pins -of_objects $inst -filter "is_register_clock==1"]
  while {[llength $pin] == 1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $driver lib_pin_name] eq "GCLK"} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

# The names of the cells that a clock gate's output reaches through
# buffers and inverters
proc registers_below {gate} {
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set lib  [get_lib_cells -of_objects $cell]
      if {[get_property $lib is_buffer] || [get_property $lib is_inverter]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend found [get_full_name $cell]
      }
    }
  }
  return $found
}

# -------------------------------------------------------- timing before --
# In the first round the incremental global route starts from the routing
# stage's guides, and the timer reads its estimate first and the extraction
# over it. Every net then keeps its extracted parasitics, and a net that
# the repair changes is estimated again from its own incremental global
# route. Without the estimate the changed nets were timed without wire
# (EST-0027), and their drivers were sized for a load that the routed wire
# far exceeded. A later round reads the extraction alone.
set start [clock seconds]
set_routing_reserves

# Congestion is judged on the closing route, as in the routing stage.
global_route -start_incremental -allow_congestion
if {$eco_source eq "route"} {
  estimate_parasitics -global_routing
}
read_extracted $::env(STAGE_DIR)/$eco_source.odb ${eco_name}_before

# The port budgets count from the register nearest the clock's mean
# arrival, and the constraints choose it when they are read. Read after
# the extraction, as the sign-off reads them, they choose it on the routed
# clock wires rather than on none.
read_constraints $::env(SDC_FILE)

# The reset synchronizers' bypass is timed too. In shift mode rst_n reaches
# the flops and the clock gates' enables through it, under the one-period
# bound from the port, which leaves it about 4.8 ns after the clock's mean
# arrival. The functional constraints hold test_mode at 0, so no stage had
# timed that path: the shrink of run release-1.2 missed the bound by
# 0.427 ns at the sample clock gate u_smp.g_carrier[1].u_gate, behind a
# reset tree of single-strength buffers. With test_mode free, the repair
# sees both the synchronized and the bypassed reset. test_mode itself is
# held in every mode of the sign-off, so a path from it is not timed: left
# in, its 3.3 ns input budget read the whole reset tree as missed by up to
# 1.8 ns.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
summary ${eco_name}_before.txt
if {$eco_source eq "route"} {
  set unannotated [unannotated_drivers]
}

# ---------------------------------------------------------------- repair --
# Slew and capacitance keep a fifth of each limit in reserve for the gap
# between the global route and the detailed wires. No buffer is removed,
# because a removal inside the incremental global route corrupts its edge
# usage (GRT-0228, usage 65535).
set before [instance_state]
set pins_before [net_pins]

if {$eco_source eq "route"} {
  utl::teeStringBegin
  repair_design -slew_margin 20 -cap_margin 20
  set log [utl::teeStringEnd]
  buffer_slow_drivers sg13g2_buf_4
  utl::teeStringBegin
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
  append log [utl::teeStringEnd]
  skew_late_endpoints sg13g2_dlygate4sd1_1 0 -0.1 "" 1.0
  balance_port_clocks sg13g2_dlygate4sd1_1 $::clock_report_ports
  utl::teeStringBegin
  repair_timing -hold -hold_margin 0.05
  append log [utl::teeStringEnd]
  if {[regexp {EST-0027} $log]} {
    utl::error FLW 105 "the repair timed changed nets without parasitics (EST-0027)"
  }
} else {
  # A later round buffers weak drivers and delays clocks, judged on the
  # extraction alone. The
  # global routes read from the first round's wires miss pins that it moved
  # or gave diodes (EST-0026), and estimating from them stopped the timer
  # (RSZ-0074). Estimating from the placement instead re-estimated every
  # net, so that the repair read every endpoint met and the routed wires
  # left the LLR pair maximum at -0.063 ns, and the next try read 90
  # registers as missing by up to 0.62 ns. Registers within 0.03 ns of a
  # miss get their clock delayed where their hold keeps 0.05 ns without a
  # hold repair. The port registers were balanced by the first round.
  buffer_slow_drivers sg13g2_buf_4

  # Weak drivers on paths within 0.1 ns of a miss get a buffer, where a
  # slew over 1 ns marks a long wire: in the shrink of run eco-bypass
  # eight drivers on such paths had 1.06 to 1.88 ns, four of them buffers
  # that the resize can mend. The second round's are extracted before the
  # third round's resize judges their paths.
  buffer_weak_drivers sg13g2_buf_4 0.1 1.0

  # The third round then resizes gates on the paths still missed, where
  # the hold at the register bars a clock delay: in the base of run
  # release-1.2 six LLR pair registers missed by 0.253 ns with 0.17 to
  # 0.20 ns of hold. The resize adds and removes no buffer, so a net keeps its
  # extracted wire unless the legalizer moves a resized gate on it; those
  # nets are routed again. In the shrink of that run such moves cost
  # 0.075 ns (+0.022 ns repaired, -0.053 ns routed), so the repair aims
  # 0.1 ns past each endpoint's requirement.
  if {$eco_resize} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  skew_late_endpoints sg13g2_dlygate4sd1_1 0.03 0.05 sg13g2_buf_1
}
summary ${eco_name}_repaired.txt
if {$eco_source eq "route" && [unannotated_drivers] > $unannotated} {
  utl::error FLW 106 "the repair left drivers without parasitics"
}

# --------------------------------------------------------- legalization --
# Only new and resized cells move. The rest are locked for the legalizer
# and placed again after it.
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[instance_unchanged $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc place_again {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

set block [ord::get_db_block]
set unchanged [lock_unchanged $before]
detailed_placement

# The pocket rule's buffers come after the repair, and their nets are
# repaired in turn, as in the routing stage.
set added [pockets::keep signal sg13g2_buf_4]
place_again $unchanged
if {$added > 0} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
  set unchanged [lock_unchanged $before]
  detailed_placement
  pockets::keep signal sg13g2_buf_4
  place_again $unchanged
}
check_placement -verbose

# ------------------------------------------------------ changed wiring --
# The wires of every net whose pins changed or moved are removed, so that
# the detailed router lays them again and keeps every other net. The
# incremental global route has already removed those of the nets that it
# routed again, so this count is mostly zero.
set changed {}
foreach inst [$block getInsts] {
  if {![instance_unchanged $before $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name [$block findNet $name]
  }
}
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 100 "[dict size $changed] nets changed, $destroyed routed ones unrouted"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/reports/congestion_$eco_name.rpt

# --------------------------------------------------- antennas on guides --
# The changed nets are repaired on their global routes, so that most
# diodes are routed by the first detailed route rather than by a round of
# their own, each of which repeats the router's pin access. Because every
# other net is routed, repair_antennas judges by wires: it lays the changed
# nets' guides as wires and keeps them. Those wires, and those of every net
# that gained a diode, are removed again before the detailed route. The
# guides are a coarse picture of the wires, so the margin is 30%.
set unrouted [lmap net [$block getNets] {
  expr {[$net getWire] eq "NULL" && ![$net isSpecial] ? $net : [continue]}
}]
set pins_guided [net_pins]
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
check_placement -verbose
set guided {}
foreach net $unrouted {
  dict set guided [$net getName] $net
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_guided $name] || [dict get $pins_guided $name] ne $pins} {
    dict set guided $name [$block findNet $name]
  }
}
set removed 0
dict for {name net} $guided {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 107 "$removed wires laid from guides removed"

# -------------------------------------------------------- detailed route --
file delete -force $::env(STAGE_DIR)/reports/${eco_name}_drc.rpt
detailed_route -output_drc $::env(STAGE_DIR)/reports/${eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $::env(STAGE_DIR)/reports/${eco_name}_drc.rpt]

# --------------------------------------------------------------- antennas --
# The layout routed without overflow, so every round runs.
set overflow 0
repair_wire_antennas $eco_name
if {$violations} {
  utl::warn FLW 102 "routing left $violations violations, see reports/${eco_name}_drc.rpt"
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Written before any extraction, which would drop the router's patches
write_db  $::env(STAGE_DIR)/$eco_name.odb
write_def $::env(STAGE_DIR)/$eco_name.def
utl::info FLW 103 "repair and routing took [expr {[clock seconds] - $start}] s"

# --------------------------------------------------------- timing after --
read_extracted $::env(STAGE_DIR)/$eco_name.odb $eco_name
summary ${eco_name}_after.txt
