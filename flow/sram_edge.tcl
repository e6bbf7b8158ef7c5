# ============================================================================
# sram_edge.tcl : capture flops and input buffers at SRAM pins
# ============================================================================
#
# Every SRAM data output goes straight into a flop, and the read leaves
# under 1 ns of the period for the wire between them. Left to the placer,
# the capture flops of the sample buffer landed outside their channel, and
# the routed wire from an A_DOUT pin reached 86 fF against the pin's limit
# of 64. Each input pin driven by logic gets a buffer of its own, because
# the routed A_DIN slew at the typical corner was 0.559 ns against 0.476.
# The tied pins (BIST, byte masks, delay select) share tie cells on the
# same rows: with the rows full of the other cells, legalization had moved
# their one-pin ties across the macro, and their nets then crossed it.
#
# Before global placement, both kinds are placed on the rows along the
# SRAM's pin edge, just beyond the halo, each as near its pin as the rows
# allow, and held there while the rest is placed. Afterwards they may move
# only as legalization needs, since a dont-touch cell stops repair_design
# from buffering the net into it.

namespace eval sram_edge {
  variable rows_used 3
}

# Rows beside the pin edge of a macro, nearest first, as {y orient x0 x1}
# in database units, merged over the row pieces that the halos cut and
# clipped to the macro's width. Slivers of rows left between two halos are
# passed over.
proc sram_edge::rows_of {inst} {
  variable rows_used
  set box    [$inst getBBox]
  set facing [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
  set pieces {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$facing eq "north" && [$row_box yMin] >= [$box yMax]} {
      set distance [expr {[$row_box yMin] - [$box yMax]}]
    } elseif {$facing eq "south" && [$row_box yMax] <= [$box yMin]} {
      set distance [expr {[$box yMin] - [$row_box yMax]}]
    } else {
      continue
    }
    set x0 [expr {max([$row_box xMin], [$box xMin])}]
    set x1 [expr {min([$row_box xMax], [$box xMax])}]
    set y  [$row_box yMin]
    if {[dict exists $pieces $y]} {
      lassign [dict get $pieces $y] distance orient old_x0 old_x1
      set x0 [expr {min($x0, $old_x0)}]
      set x1 [expr {max($x1, $old_x1)}]
    }
    dict set pieces $y [list $distance [$row getOrient] $x0 $x1]
  }

  set rows {}
  foreach {y piece} [lsort -stride 2 -integer -index {1 0} $pieces] {
    lassign $piece distance orient x0 x1
    if {$x1 - $x0 < ([$box xMax] - [$box xMin]) / 2} {
      continue
    }
    lappend rows [list $y $orient $x0 $x1]
    if {[llength $rows] == $rows_used} {
      break
    }
  }
  return $rows
}

# The pins of one macro that get a cell, as {iterm kind}: A_DOUT bits that
# go into exactly one flop's data pin, and inputs other than the clock that
# logic drives.
proc sram_edge::pins_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq "A_CLK"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend others $other
      }
    }
    if {[llength [$net getBTerms]]} {
      continue
    }
    if {[string match A_DOUT* $name]} {
      if {[llength $others] == 1} {
        set load [lindex $others 0]
        set master [[$load getInst] getMaster]
        if {[$master isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend pins [list $iterm capture [$load getInst]]
        }
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver ""
      foreach other $others {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        lappend pins [list $iterm input ""]
      } elseif {[llength $others] == 1} {
        lappend pins [list $iterm tie $driver]
      }
    }
  }
  return $pins
}

# Places the cells of every SRAM and fixes them. A cell goes on the row and
# at the free site nearest its pin, the nearer row first when both are as
# close.
proc sram_edge::place {buffer_master} {
  set block  [ord::get_db_block]
  set site   [[lindex [$block getRows] 0] getSite]
  set pitch  [$site getWidth]
  set origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
  set count  {capture 0 input 0 tie 0 removed 0}
  set placed {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set rows [rows_of $inst]
    if {![llength $rows]} {
      utl::error FLW 70 "no row beside the pin edge of [$inst getName]"
    }
    set taken [lrepeat [llength $rows] {}]

    set pins [pins_of $inst]
    set order {}
    set tied {}
    foreach entry $pins {
      set pin_box [[lindex $entry 0] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[lindex $entry 1] eq "tie"} {
        dict lappend tied [[[lindex $entry 2] getMaster] getName] [list $pin_x $entry]
      } else {
        lappend order [list $pin_x $entry]
      }
    }

    # Tied pins in groups of up to eight, the fanout limit, share one tie
    # cell between them
    dict for {master members} $tied {
      set members [lsort -integer -index 0 $members]
      for {set first 0} {$first < [llength $members]} {incr first 8} {
        set group [lrange $members $first [expr {$first + 7}]]
        lassign [lindex $group 0 1] kept_pin kind kept
        set kept_net [$kept_pin getNet]
        set sum 0
        foreach member $group {
          lassign $member pin_x entry
          incr sum $pin_x
          lassign $entry iterm kind tie
          if {$tie ne $kept} {
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $kept_net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            dict incr count removed
          }
        }
        lappend order [list [expr {$sum / [llength $group]}] [list $kept_pin tie $kept]]
      }
    }

    foreach item [lsort -integer -index 0 $order] {
      lassign $item pin_x entry
      lassign $entry iterm kind cell
      if {$kind eq "input"} {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin_name] \
                      -buffer_name sram_edge]
        set cell [sta::sta_to_db_inst $buffer]
        if {$cell eq "NULL" || [[$cell getMaster] getName] ne $buffer_master} {
          utl::error FLW 71 "no buffer inserted at $pin_name"
        }
      }
      set width [[$cell getMaster] getWidth]

      # Nearest free gap, row by row
      set want [expr {$pin_x - $width / 2}]
      set best {}
      for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] y orient x0 x1
        set start $x0
        foreach interval [concat [lindex $taken $index] [list [list $x1 $x1]]] {
          lassign $interval used_x0 used_x1
          if {$used_x0 - $start >= $width} {
            set x [expr {min(max($want, $start), $used_x0 - $width)}]
            set x [expr {$origin + (($x - $origin) / $pitch) * $pitch}]
            if {$x < $start} {
              incr x $pitch
            }
            if {$x + $width <= $used_x0} {
              set cost [expr {abs($x - $want) + $index}]
              if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $index $x $y $orient]
              }
            }
          }
          set start [expr {max($start, $used_x1)}]
        }
      }
      if {![llength $best]} {
        utl::error FLW 72 "no free site beside [$inst getName] for [$cell getName]"
      }
      lassign $best cost index x y orient
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lset taken $index [lsort -integer -index 0 [concat [lindex $taken $index] [list [list $x [expr {$x + $width}]]]]]
      dict incr count $kind
      lappend placed $cell
    }
  }
  utl::info FLW 73 "placed [dict get $count capture] capture flops, [dict get $count input] input buffers and [dict get $count tie] shared tie cells at SRAM pins ([dict get $count removed] tie cells removed)"
  return $placed
}

