# ============================================================================
# pockets.tcl : every net inside one pocket of the SRAM columns
# ============================================================================
#
# The SRAMs stand in a west and an east column, face to face around their
# channels. Metal1 to Metal4 are blocked over a macro and Metal5 runs east
# and west, so nothing crosses a column north to south: each free space
# between two macros of a column (a channel, or the gap between back-to-back
# macros), and the space under or over the column, is a pocket that opens
# only toward the middle of the die. A net with pins in two pockets must
# leave by one mouth and come back in by the other, a detour of up to
# 1.6 mm that the global router does not search, so it overflowed on the
# edges over the macros (run record "First route of the base revision").
#
# These procedures find such nets and give each pocket that the driver is
# not in a buffer of its own at the pocket's mouth, which drives the
# pocket's loads. The driver then reaches every pocket from outside the
# column. A net that touches only one pocket, and the middle of the die,
# stays as it is.

namespace eval pockets {
  variable pockets {}
  variable columns {}
  variable serial  0
}

# Pockets of both columns, from the macros of the database. Each is
# {name x0 y0 x1 y1 mouth_x mouth_y} in database units.
proc pockets::setup {} {
  variable pockets
  variable columns
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set die    [$block getDieArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  # Mouth buffers stand beyond the partial blockage at the channel's open
  # end (40 um either side of the column edge), so that legalization leaves
  # them outside the pocket.
  set apart  [expr {round(50.0 * $micron)}]

  set boxes {west {} east {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
      dict lappend boxes $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set pockets {}
  set columns {}
  foreach side {west east} {
    set macros [dict get $boxes $side]
    if {![llength $macros]} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 2}]]
    # A column flush with the core edge closes its pockets up to the die edge.
    if {$side eq "west"} {
      set mouth_x [expr {$x1 + $apart}]
      if {$x0 <= [$core xMin]} {
        set x0 [$die xMin]
      }
    } else {
      set mouth_x [expr {$x0 - $apart}]
      if {$x1 >= [$core xMax]} {
        set x1 [$die xMax]
      }
    }
    lappend columns [list $side $x0 $x1 $macros]

    # The macros' spans in y, merged, and the gaps between them.
    set spans {}
    foreach box [lsort -integer -index 1 $macros] {
      lassign $box bx0 by0 bx1 by1
      if {[llength $spans] && $by0 <= [lindex $spans end 1]} {
        lset spans end 1 [expr {max([lindex $spans end 1], $by1)}]
      } else {
        lappend spans [list $by0 $by1]
      }
    }
    set below [$die yMin]
    set index 0
    foreach span [concat $spans [list [list [$die yMax] [$die yMax]]]] {
      lassign $span y0 y1
      if {$y0 > $below} {
        set mouth_y [expr {($below + $y0) / 2}]
        set mouth_y [expr {min(max($mouth_y, [$core yMin] + $apart), [$core yMax] - $apart)}]
        lappend pockets [list $side$index $x0 $below $x1 $y0 $mouth_x $mouth_y]
        incr index
      }
      set below $y1
    }
  }
  foreach pocket $pockets {
    lassign $pocket name x0 y0 x1 y1
    utl::info FLW 70 [format "pocket %-6s x %8.2f to %8.2f  y %8.2f to %8.2f" $name \
      [expr {$x0 / double($micron)}] [expr {$x1 / double($micron)}] \
      [expr {$y0 / double($micron)}] [expr {$y1 / double($micron)}]]
  }
}

# The pocket of a point, or "" in the middle of the die and beside a macro.
proc pockets::of_point {x y} {
  variable pockets
  foreach pocket $pockets {
    lassign $pocket name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

# The pocket of an instance pin. A macro's pin belongs to the pocket that
# its edge faces; a cell's pins to the pocket that holds the cell.
proc pockets::of_iterm {iterm} {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$y - [$box yMin] > [$box yMax] - $y} {
      return [of_point $x [expr {[$box yMax] + 1}]]
    }
    return [of_point $x [expr {[$box yMin] - 1}]]
  }
  return [of_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pockets::of_bterm {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [of_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# A clock net: typed so by the tree builder, or reaching a clock pin.
proc pockets::is_clock {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
      return 1
    }
  }
  return 0
}

# A net's driver pocket and its loads (instance and block pins) by pocket:
# {driver {pocket {loads}}}.
proc pockets::of_net {net} {
  set driver ""
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [of_bterm $bterm]
    } else {
      dict lappend loads [of_bterm $bterm] $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [of_iterm $iterm]
    } elseif {[$iterm isInputSignal]} {
      dict lappend loads [of_iterm $iterm] $iterm
    }
  }
  return [list $driver $loads]
}

# Nets of the kind (signal or clock) whose pins lie in two pockets or more.
proc pockets::crossing {kind} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {($kind eq "clock") != [is_clock $net]} {
      continue
    }

    # A tie net carries no timing. The spare groups' ties reach the clock
    # pins of their flops, and their gates are untouchable.
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      continue
    }
    lassign [of_net $net] driver loads
    set touched [lsort -unique [concat [list $driver] [dict keys $loads]]]
    set touched [lsearch -all -inline -not -exact $touched ""]
    if {[llength $touched] > 1} {
      lappend found $net
    }
  }
  return $found
}

# A buffer of the cell at the mouth point, on the net, that drives the loads
# on a net of its own, which it returns. Names already in the database, from
# an earlier stage, are passed over.
proc pockets::mouth_buffer {cell net prefix mouth loads} {
  variable serial
  set block [ord::get_db_block]
  set name "${prefix}_[incr serial]"
  while {[$block findInst $name] ne "NULL"} {
    set name "${prefix}_[incr serial]"
  }
  set buffer [odb::dbInst_create $block $cell $name]
  $buffer setLocation {*}$mouth
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType [$net getSigType]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  return $branch
}

# Every crossing net of the kind gets a buffer of the master at the mouth of
# each pocket with loads that its driver is not in, except in pockets taller
# than tallest (database units) when that is given. Returns the count.
proc pockets::split {kind master {tallest 0}} {
  variable pockets
  set cell   [[ord::get_db] findMaster $master]
  set mouths {}
  foreach pocket $pockets {
    dict set mouths [lindex $pocket 0] [lrange $pocket 5 6]
  }
  set count 0
  foreach net [crossing $kind] {
    lassign [of_net $net] driver loads

    # A signal driven inside a pocket reaches the rest through a buffer at
    # its own mouth. Without it, the wire and the repair buffers on it ran
    # straight across the column, and every repair made new crossing nets.
    if {$driver ne "" && $kind eq "signal"} {
      set outside {}
      dict for {pocket moved} $loads {
        if {$pocket ne $driver} {
          lappend outside {*}$moved
        }
      }
      set net [mouth_buffer $cell $net pocket_${driver}_exit [dict get $mouths $driver] $outside]
      incr count
    }

    foreach pocket [dict keys $loads] {
      if {$pocket eq "" || $pocket eq $driver} {
        continue
      }
      if {$tallest > 0} {
        set box [lsearch -inline -index 0 $pockets $pocket]
        if {[lindex $box 4] - [lindex $box 2] > $tallest} {
          continue
        }
      }
      mouth_buffer $cell $net pocket_$pocket [dict get $mouths $pocket] [dict get $loads $pocket]
      incr count
    }
  }
  utl::info FLW 71 "$count $kind pocket buffers inserted"
  return $count
}

# Splits the crossing nets and legalizes, until none is left or three
# rounds have passed; the stage fails on a net still crossing. Returns the
# count of buffers inserted.
proc pockets::keep {kind master} {
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    if {![llength [crossing $kind]]} {
      return $inserted
    }
    incr inserted [split $kind $master]
    detailed_placement
  }
  set left [crossing $kind]
  if {[llength $left]} {
    utl::error FLW 72 "[llength $left] $kind nets still join two pockets, the first [[lindex $left 0] getName]"
  }
  return $inserted
}
