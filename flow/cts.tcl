# ============================================================================
# cts.tcl : clock trees, SRAM clock branch and timing repair
# ============================================================================

source $::env(FLOW_DIR)/open.tcl
open_stage $::env(STAGE_DIR)/scan.odb
set_dont_use $::env(DONT_USE_CELLS)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------- SRAM clock --
# The SRAMs' read path binds the period (A_CLK to A_DOUT 6.8 ns at the slow
# corner), and their inputs need 0.42 ns of hold at the fast corner. Their
# clock pins therefore come off the register tree and get a branch of their
# own from the clock port, so they are clocked ahead of the flops around
# them. The write and address paths have 2.7 ns to spare for it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    lappend sram_clock_pins $pin
  }
}

# ---------------------------------------------------------- pocket roots --
# Sinks in a channel or a gap of the SRAM columns get a buffer at its mouth
# before the tree is built, and the tree builder gives each such buffer a
# tree of its own. Split after the tree instead, one gated tree ran through
# three pockets on its way to a register, and the registers' arrivals spread
# over 1.8 ns at the slow corner. The pockets over and under the columns
# are open along their whole side and keep their sinks on the main tree,
# since a mouth buffer there only added a level that the balancing then
# padded elsewhere with delay buffers.
source $::env(FLOW_DIR)/pockets.tcl
pockets::setup
pockets::split clock sg13g2_buf_8 [expr {round(200.0 * $micron)}]

# ------------------------------------------------------------ clock trees --
# Liberty allows a fanout of 8 on every net, clock nets too, so leaf
# clusters hold at most 8 sinks. The tree builder puts the clock gates on a
# tree of their own, which is clustered alike, and the levels below the
# gates and the mouth buffers are balanced. Buffers stand 200 um apart
# on the long branches, which keeps the tree shallow on this wide die.
# Clock nets keep the default rule, because the global router otherwise
# gives up wider rules one net at a time while any edge overflows, each time
# after another full round of iterations.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -macro_clustering_size 8 -macro_clustering_max_diameter 400 \
  -distance_between_buffers 200 -apply_ndr none -repair_clock_nets -balance_levels

# The SRAM branch is built by hand: a buffer beside the clk pin drives one
# buffer beside each SRAM column, which drives a buffer at each SRAM's clock
# pin, just outside the macro's halo.
proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {buffer net} {
  [$buffer findITerm X] connect $net
}

set clock_port [$block findBTerm clk]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set root [place_buffer sram_clock_root sg13g2_buf_16 [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + 10 * $micron}]]
[$root findITerm A] connect [$clock_port getNet]
set trunk [odb::dbNet_create $block sram_clock_net]
$trunk setSigType CLOCK
drive $root $trunk

set halo   [expr {round(($::env(MACRO_HALO) + 2.0) * $micron)}]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set columns {}
foreach pin $sram_clock_pins {
  dict lappend columns [expr {[[$pin getBBox] xMin] < $middle ? "west" : "east"}] $pin
}

foreach side {west east} {
  set pins    [dict get $columns $side]
  set heights [lmap pin $pins {expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}}]
  set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  if {$side eq "west"} {
    set x [expr {[tcl::mathfunc::max {*}[lmap pin $pins {[[$pin getInst] getBBox] xMax}]] + $halo}]
  } else {
    set x [expr {[tcl::mathfunc::min {*}[lmap pin $pins {[[$pin getInst] getBBox] xMin}]] - $halo - 10 * $micron}]
  }
  set column [place_buffer sram_clock_$side sg13g2_buf_16 $x $y]
  [$column findITerm A] connect $trunk
  set column_net [odb::dbNet_create $block sram_clock_${side}_net]
  $column_net setSigType CLOCK
  drive $column $column_net

  foreach pin $pins {
    set sram [$pin getInst]
    set box  [$pin getBBox]
    set x    [$box xMin]
    if {2 * [$box yMin] > [[$sram getBBox] yMin] + [[$sram getBBox] yMax]} {
      set y [expr {[[$sram getBBox] yMax] + $halo}]
    } else {
      set y [expr {[[$sram getBBox] yMin] - $halo - 4 * $micron}]
    }
    set name  [string map {. _} [string range [$sram getName] 0 end-8]]
    set local [place_buffer sram_clock_$name sg13g2_buf_8 $x $y]
    [$local findITerm A] connect $column_net
    set local_net [odb::dbNet_create $block sram_clock_${name}_net]
    $local_net setSigType CLOCK
    drive $local $local_net
    $pin connect $local_net
  }
}

# The tree builder can leave more loads than Liberty's fanout of 8 on the
# root of a small gated tree, up to 32 on the trellis table clock at commit
# afaab06. Such a net's loads are sorted by x and split into runs of at most
# the limit, each driven by a copy of the net's driver at the run's centre.
proc split_clock_net {net limit} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [llength $loads]
  if {$count <= $limit} {
    return
  }
  set block  [ord::get_db_block]
  set master [[[$net getFirstOutput] getInst] getMaster]
  set loads  [lsort -integer -index 1 $loads]
  set groups [expr {($count + $limit - 1) / $limit}]
  for {set index 0} {$index < $groups} {incr index} {
    set first  [expr {$index * $count / $groups}]
    set last   [expr {($index + 1) * $count / $groups - 1}]
    set run    [lrange $loads $first $last]
    set name   "[$net getName]_part$index"
    set x      [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 1}]] / [llength $run]}]
    set y      [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 2}]] / [llength $run]}]
    set buffer [place_buffer $name [$master getName] $x $y]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach load $run {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $branch
    }
    [$buffer findITerm A] connect $net
    drive $buffer $branch
  }
  utl::info FLW 50 "[$net getName]: $count loads split among $groups buffers"
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    split_clock_net $net 8
  }
}

detailed_placement

# The tree builder clusters sinks across the SRAM columns, and the SRAM
# branch serves every pocket of a column, so such clock nets get a buffer
# at each pocket's mouth. The tree is legalized first, because legalizing
# moves buffers placed over a macro into a pocket.
pockets::keep clock sg13g2_buf_8

# A mouth buffer hung on a leaf net stretches that net's wire to the mouth.
# At commit afaab06 one leaf carried 0.30 pF that way, 1 mm to the mouth
# besides 290 um to its four registers, whose clock pins then missed the
# typical corner's 150 ps (186 ps). Such a mouth buffer gets a driver of
# its own, a copy of the leaf's driver beside it on the same input.
proc isolate_clock_mouths {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match pocket_* [$inst getName]]} {
      continue
    }
    set mouth_input [$inst findITerm A]
    set net [$mouth_input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers == 0 || $driver eq "NULL"} {
      continue
    }
    set source [[$driver getInst] findITerm A]
    if {$source eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set name "[$inst getName]_driver"
    set copy [place_buffer $name [[[$driver getInst] getMaster] getName] $x $y]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$copy findITerm A] connect [$source getNet]
    drive $copy $branch
    $mouth_input disconnect
    $mouth_input connect $branch
    incr count
  }
  utl::info FLW 51 "$count clock mouth buffers given a driver of their own"
}

isolate_clock_mouths
detailed_placement
pockets::keep clock sg13g2_buf_8

# ------------------------------------------------------- long leaf nets --
# The tree builder wires the registers of a small gated tree straight to
# its last buffer wherever they lie (a leaf of u_chol.arrived_clk ran
# 1.9 mm to seven registers), and repair_design leaves clock nets alone.
# Such a leaf is split at the widest gaps between its loads, and every
# group away from the driver gets a copy of it on the same input, so the
# tree keeps its levels. A driver far from its nearest group moves there.
proc clock_groups {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || $width + $height <= $span} {
    return [list $loads]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set cut 1
  set gap -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  return [concat [clock_groups [lrange $sorted 0 $cut-1] $span] [clock_groups [lrange $sorted $cut end] $span]]
}

proc split_clock_leaf {net span} {
  set block  [ord::get_db_block]
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  set source [[$driver_inst findITerm A] getNet]
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }

  set groups  [clock_groups $loads $span]
  set centres [lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}] \
         [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
  }]
  set distances [lmap centre $centres {
    expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}
  }]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]

  set changes 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $centres $index] x y
    if {$index == $nearest} {
      if {[lindex $distances $index] > $span} {
        $driver_inst setLocation [expr {round($x)}] [expr {round($y)}]
        $driver_inst setPlacementStatus PLACED
        incr changes
      }
      continue
    }
    set serial 0
    set name "[$driver_inst getName]_leaf$serial"
    while {[$block findInst $name] ne "NULL"} {
      set name "[$driver_inst getName]_leaf[incr serial]"
    }
    set copy   [place_buffer $name [[$driver_inst getMaster] getName] $x $y]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach load [lindex $groups $index] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $branch
    }
    [$copy findITerm A] connect $source
    drive $copy $branch
    incr changes
  }
  return $changes
}

proc split_long_clock_leaves {slew_limit span_limit} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set span   [expr {round($span_limit * $micron)}]
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $slew_limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }

  set changes 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      utl::warn FLW 53 "$name: clock net over the slew target without a buffer driving it"
      continue
    }
    incr changes [split_clock_leaf $net $span]
  }
  utl::info FLW 52 "[dict size $nets] clock nets over [expr {round($slew_limit * 1000)}] ps, $changes drivers copied or moved"
  return $changes
}

# The slew is read at the slow corner on placement parasitics. Where the
# wire sets the edge it is as little as 1.13 times the typical corner's,
# and the global route read one leaf 18% over its estimate, so 130 ps keeps
# the typical corner near 130 ps. A split lengthens the driver's input net,
# so the nets still over are split again, for three rounds at most. The
# clocks are propagated first, because an ideal clock gives its register
# pins the ideal slew.
set_propagated_clock [all_clocks]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  if {![split_long_clock_leaves 0.130 250]} {
    break
  }
  detailed_placement
  pockets::keep clock sg13g2_buf_8
}

# ----------------------------------------------------------- constraints --
# Port budgets count from the mean clock arrival at the registers, which
# the tree has just set, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
check_constraints

file mkdir $::env(STAGE_DIR)/reports
utl::teeFileBegin $::env(STAGE_DIR)/reports/cts_before_repair.txt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::teeFileEnd

# --------------------------------------------------------------- repair --
# The mouth buffers added after the tree drive wires that no repair has seen.
repair_design

# Setup repair cannot close paths that miss by whole nanoseconds. It works
# on the worst fifth of the failing endpoints, each for a few passes, which
# bounds its time.
repair_timing -setup -repair_tns 20 -max_passes 10 -verbose

# The repair can string dozens of rebuffer cells on one path (a MAC lane's
# error register carried 41 of them, 5 ns, after the tree of commit
# 3ae38b9); the chains go, and the paths are resized without buffering.
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -max_passes 10 -skip_buffering -verbose

# The timer keeps the hold checks at SCD whatever scan_en holds, so this
# repair covers every chain link from Q to SCD as well.
repair_timing -hold -hold_margin 0.05 -verbose

detailed_placement
pockets::keep signal sg13g2_buf_4

# The signal mouth buffers drive, and are driven over, wires that no repair
# has seen: the routed layout of commit 4861d36 missed the slew limit by
# 1.16 ns at a mouth buffer's input. Those nets are repaired, and any net
# that the repair makes to join two pockets gets its own mouth buffer, so
# repair and split alternate until a split inserts nothing.
#
# The repair in this loop strings rebuffer chains as well. In the shrink
# with spare cells it left 85 chain cells, one run of over 30 on a MAC-array
# path, and the stage ended at -2.436 ns, so chains go here too and the
# paths are resized without buffering. A layout with no chain takes the
# loop as before.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -repair_tns 20 -max_passes 10 -skip_buffer_removal
  if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 20 -max_passes 10 -skip_buffering -skip_buffer_removal
  }
  detailed_placement
  if {![pockets::keep signal sg13g2_buf_4]} {
    break
  }
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------- checks --
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- reports --
estimate_parasitics -placement

utl::teeFileBegin $::env(STAGE_DIR)/reports/cts_summary.txt
report_design_area
report_cell_usage
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3
utl::teeFileEnd

source [file dirname $::env(FLOW_DIR)]/scripts/clock_report.tcl
report_clock_arrivals $::env(STAGE_DIR)/reports/cts_clocks.txt
report_clock_pin_slew $::env(STAGE_DIR)/reports/cts_clock_slew.txt

utl::redirectFileBegin $::env(STAGE_DIR)/reports/cts_setup.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3
utl::redirectFileEnd

utl::redirectFileBegin $::env(STAGE_DIR)/reports/cts_hold.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3
utl::redirectFileEnd

write_db $::env(STAGE_DIR)/cts.odb
