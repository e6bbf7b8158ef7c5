# ============================================================================
# tie_distance.tcl : how far the SRAMs' tie cells stand from their pins
# ============================================================================
#
# Usage: ODB=DATABASE openroad -exit -no_init -no_splash scripts/tie_distance.tcl
#
# For every tied signal pin of every SRAM, the Manhattan distance from the
# tie cell's origin to the pin's lower-left corner. Prints the number of
# tied pins, those over 50 um, and the farthest. Fails on a database that
# has no SRAM or no tied SRAM pin.

read_db $::env(ODB)
set block [ord::get_db_block]
set far 0
set total 0
set worst 0
set worst_name ""
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] x y
      set box [$it getBBox]
      set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0}]
      incr total
      if {$distance > 50} {
        incr far
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_name "[$inst getName]/[[$it getMTerm] getName]"
      }
    }
  }
}
if {$macros == 0 || $total == 0} {
  puts "tie_distance: $macros SRAMs and $total tied SRAM pins in $::env(ODB)"
  exit 1
}
puts "tied SRAM pins $total, tie over 50 um away $far, farthest $worst um at $worst_name"
