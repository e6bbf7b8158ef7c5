# ============================================================================
# clock_report.tcl : clock arrival and clock-pin slew
# ============================================================================

# Ports whose registers carry the interface budgets. scan_en, test_mode and
# the resets are static or asynchronous, and the clocks are left out.
set clock_report_ports {smp_* llr_* ts_strobe ring_in* ring_out* scan_in* scan_out*}
set clock_report_srams RM_IHPSG13_*

# Rising-edge arrival at a clock pin, midway between its early and late
# paths, as {clock {corner ns}}.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[sta::time_sta_ui [$path arrival]] - [[sta::find_clock $clock] time rise]}]
      dict lappend times [list $clock $corner] $time
    }
    $paths finish
  }
  set found {}
  dict for {key values} $times {
    dict set found $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

# Clock pins of the registers that the named ports reach or are reached
# from. An output port's registers come from its worst paths, as many as
# output_paths.
proc port_register_pins {patterns {group_count 1000} {output_paths 1}} {
  set pins {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count $group_count -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count $group_count \
                  -endpoint_path_count $output_paths -unique_paths_to_endpoint]
    }
    foreach end $ends {
      foreach pin [list [$end pin] [lindex [[$end path] pins] end]] {
        if {[$pin is_top_level_port]} {
          continue
        }
        foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock==1"] {
          dict set pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $pins]
}

# One row a clock and corner: pins, earliest, mean and latest arrival, and
# the spread. Returns the means.
proc arrival_rows {stream label pins} {
  set table {}
  foreach pin $pins {
    dict for {key time} [clock_arrival $pin] {
      dict lappend table $key $time
    }
  }
  set means {}
  foreach key [lsort [dict keys $table]] {
    set times [dict get $table $key]
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $key $mean
    puts $stream [format "%-16s %-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $label {*}$key \
      [llength $times] $least $mean $most [expr {$most - $least}]]
  }
  return $means
}

proc report_clock_arrivals {file} {
  sta::worst_slack_cmd max
  set stream [open $file w]
  puts $stream "Rising clock arrival in ns, midway between early and late, with the spread over each group."
  puts $stream ""
  puts $stream [format "%-16s %-9s %-5s %6s %8s %8s %8s %8s" group clock corner pins earliest mean latest spread]

  set srams [get_cells -filter "ref_name=~$::clock_report_srams"]
  set flops [get_cells -filter "ref_name!~$::clock_report_srams" [all_registers -edge_triggered]]
  set means [arrival_rows $stream registers [get_pins -of_objects $flops -filter "is_register_clock==1"]]
  arrival_rows $stream "port registers" [port_register_pins $::clock_report_ports]
  set sram_means [arrival_rows $stream "SRAM clock pins" [get_pins -of_objects $srams -filter "name==A_CLK"]]

  puts $stream ""
  puts $stream "SRAM clock pins against the registers' mean:"
  dict for {key mean} $sram_means {
    puts $stream [format "  %-16s %8.3f" $key [expr {$mean - [dict get $means $key]}]]
  }
  close $stream
}

# ------------------------------------------------------- clock pin slew --
# Worst slew at every register and SRAM clock pin over the session's
# corners, as {ns pin}, worst first.
proc clock_pin_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] $pin]
  }
  return [lsort -real -decreasing -index 0 $slews]
}

# The worst pins with the leaf net that drives them: its driver, loads and
# the half perimeter of its pins. With a limit, the report fails on any pin
# over it.
proc report_clock_pin_slew {file {limit ""} {rows 25}} {
  set slews [clock_pin_slews]
  if {![llength $slews]} {
    utl::error FLW 90 "no register clock pins found"
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $file w]
  puts $stream "Slew at register and SRAM clock pins, worst of rise and fall, over [llength $slews] pins."
  puts $stream ""
  puts $stream [format "%-52s %8s  %-36s %-14s %5s %8s" pin "slew ps" driver cell loads "span um"]
  foreach entry [lrange $slews 0 [expr {$rows - 1}]] {
    lassign $entry slew pin
    set net   [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set xs {}
    set ys {}
    set driver "NULL"
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$driver eq "NULL"} {
      set driver_name port
      set cell ""
    } else {
      set driver_name [[$driver getInst] getName]
      set cell [[[$driver getInst] getMaster] getName]
    }
    puts $stream [format "%-52s %8.1f  %-36s %-14s %5d %8.1f" [get_full_name $pin] [expr {$slew * 1000}] \
      $driver_name $cell [expr {[llength [$net getITerms]] - 1}] $span]
  }

  set over 0
  if {$limit ne ""} {
    foreach entry $slews {
      if {[lindex $entry 0] > $limit} {
        incr over
      }
    }
    puts $stream ""
    puts $stream [format "%d pins over %.0f ps" $over [expr {$limit * 1000}]]
  }
  close $stream

  set worst [lindex $slews 0]
  utl::info FLW 91 [format "worst clock pin slew %.1f ps at %s" [expr {[lindex $worst 0] * 1000}] \
    [get_full_name [lindex $worst 1]]]
  if {$over} {
    utl::error FLW 92 [format "%d clock pins over %.0f ps" $over [expr {$limit * 1000}]]
  }
}

# ---------------------------------------------------- typical corner run --
# Run on its own, the script opens CLOCK_REPORT_ODB at the typical corner
# alone and fails on any clock pin over CLOCK_REPORT_LIMIT (ns), whose
# default is the specification's 150 ps. Its wires are the placement
# estimate at nominal capacitance, unless CLOCK_REPORT_SPEF names
# extracted parasitics.
if {[ord::get_db_block] eq "NULL"} {
  source $::env(FLOW_DIR)/open.tcl
  define_corners typ
  foreach lib $::env(TYP_LIB_FILES) {
    read_liberty -corner typ $lib
  }
  read_db $::env(CLOCK_REPORT_ODB)
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  source_rc {typ 1.0}
  if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    read_spef $::env(CLOCK_REPORT_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set limit [expr {[info exists ::env(CLOCK_REPORT_LIMIT)] ? $::env(CLOCK_REPORT_LIMIT) : 0.150}]
  report_clock_pin_slew $::env(CLOCK_REPORT_FILE) $limit
}
