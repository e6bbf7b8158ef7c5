# ============================================================================
# scan.tcl : scan chains stitched by location
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
open_stage $::env(STAGE_DIR)/place.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The net behind a net, back through buffers, inverters, delay cells and
# clock gates (by their clock pin), the cells that the floorplan check also
# looks through.
proc net_behind {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst   [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $net
}

# The clock port behind a clock pin
proc clock_port {iterm} {
  set net [net_behind [$iterm getNet]]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
  }
  utl::error FLW 40 "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Centre of an instance or a pin in microns.
proc centre {box} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Nearest-neighbour order of flops ({name x y} triples) from a start point.
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign $flop name x y
  }
  return $order
}

# One chain through a region of the die. The region's west half is walked
# northward and its east half southward, each in horizontal bands taken in
# nearest-neighbour order, so the chain starts and ends near the south edge
# where its ports are.
proc chain_order {flops x y band} {
  set flops  [lsort -real -index 1 $flops]
  set middle [expr {[llength $flops] / 2}]
  set west   [lrange $flops 0 [expr {$middle - 1}]]
  set east   [lrange $flops $middle end]
  set order  {}
  foreach half [list $west $east] direction {-increasing -decreasing} {
    set bands {}
    foreach flop $half {
      dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    foreach key [lsort -integer $direction [dict keys $bands]] {
      set walk [nearest_order [dict get $bands $key] $x $y]
      lappend order {*}$walk
      lassign [lindex $walk end] name x y
    }
  }
  return $order
}

# ------------------------------------------------------------------ flops --
# Every scan flop by the clock port that reaches it. Clock-gated flops
# belong to their gate's clock.
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  dict lappend domains [clock_port [$inst findITerm CLK]] [list [$inst getName] $x $y]
}
foreach {clock flops} $domains {
  utl::info FLW 41 "[llength $flops] scan flops on $clock"
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
  utl::error FLW 42 "scan flops on clocks [dict keys $domains], expected clk and ring_clk"
}

# ----------------------------------------------------------------- chains --
# Chains 0 to 6 take the core flops in seven vertical strips of equal count,
# and chain 7 takes every flop on ring_clk, so no chain crosses a clock and
# none needs a lockup latch.
set core_chains 7
set band 40.0
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set per_chain  [expr {double([llength $core_flops]) / $core_chains}]

set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {int(round($index * $per_chain))}]
  set last  [expr {int(round(($index + 1) * $per_chain)) - 1}]
  lappend chains clk [lrange $core_flops $first $last]
}
lappend chains ring_clk [dict get $domains ring_clk]

# A synchronizer's first stage may be metastable, so it never ends a chain,
# where scan_out would carry it out unresampled. sync_2ff and reset_sync
# both name their first flop stage1. A register that takes its data straight
# from the other clock's register, such as the sequencer's capture of the
# ring request, counts as one too, as does a flop fed by a tie cell (the
# reset bypass). Chain 4 of commit 4861d36 ended on the ring request's
# write flag.
set flop_clock {}
dict for {clock flops} $domains {
  foreach flop $flops {
    dict set flop_clock [lindex $flop 0] $clock
  }
}

proc first_stage {name clock} {
  upvar #0 flop_clock flop_clock
  if {[string match {*.stage1$*} $name]} {
    return 1
  }
  set data [net_behind [[[[ord::get_db_block] findInst $name] findITerm D] getNet]]
  if {$data eq "NULL" || [$data getFirstOutput] eq "NULL"} {
    return 0
  }
  set driver [[$data getFirstOutput] getInst]
  if {[string match sg13g2_tiehi* [[$driver getMaster] getName]]} {
    return 1
  }
  set source [$driver getName]
  return [expr {[dict exists $flop_clock $source] && [dict get $flop_clock $source] ne $clock}]
}

set orders {}
set index 0
foreach {clock flops} $chains {
  set head_pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lassign [centre $head_pin] x y
  set order [chain_order $flops $x $y $band]
  set last [expr {[llength $order] - 1}]
  while {[first_stage [lindex $order $last 0] $clock]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend orders $clock [lmap flop $order {lindex $flop 0}]
  incr index
}

# --------------------------------------------------------------- stitching --
# Each chain runs from a buffer at its scan_in port through the flops' SCD
# pins to a buffer that drives its scan_out port. The RTL's tie on scan_out
# is removed first.
proc port_buffer {name bterm} {
  upvar block block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set box  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set index 0
foreach {clock names} $orders {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set tie_output [[$scan_out getNet] getFirstOutput]
  if {$tie_output ne "NULL"} {
    set tie [$tie_output getInst]
    if {![string match sg13g2_tielo [[$tie getMaster] getName]]} {
      utl::error FLW 43 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }

  set input_buffer [port_buffer "scan_in_buffer_$index" $scan_in]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_head_$index"]
  [$input_buffer findITerm X] connect $previous

  foreach name $names {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set output_buffer [port_buffer "scan_out_buffer_$index" $scan_out]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm X] connect [$scan_out getNet]
  incr index
}

# ------------------------------------------------------------ chain order --
# One line a chain, in shift order from scan_in: the clock, then the flops,
# named as in the netlist, without the database's escapes.
set stream [open $::env(STAGE_DIR)/scan_chains.txt w]
foreach {clock names} $orders {
  puts $stream [join [concat $clock [string map {\\ {}} $names]] " "]
}
close $stream

# --------------------------------------------------------- repair, legalize --
# scan_en and test_mode are constant in the functional constraints, and
# repair_design leaves constant nets alone, so both are released while the
# scan enable tree and the long chain links are buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement

# Chain links and enable buffers stay inside one pocket of the SRAM columns.
source $::env(FLOW_DIR)/pockets.tcl
pockets::setup
pockets::keep signal sg13g2_buf_4
check_placement -verbose
global_connect

# ----------------------------------------------------------------- checks --
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- reports --
estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)/reports

utl::teeFileBegin $::env(STAGE_DIR)/reports/scan_summary.txt
set index 0
foreach {clock names} $orders {
  set length 0.0
  set previous [centre [[$block findBTerm "scan_in\[$index\]"] getBBox]]
  foreach name $names {
    set here [centre [[$block findInst $name] getBBox]]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  puts [format "chain %d  %-8s  %5d flops  %8.0f um from scan_in to the tail  tail %s" \
    $index $clock [llength $names] $length [lindex $names end]]
  incr index
}
report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::teeFileEnd

write_db  $::env(STAGE_DIR)/scan.odb
write_def $::env(STAGE_DIR)/scan.def
