# ============================================================================
# clock_report.tcl : clock arrival at port registers and SRAMs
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
# from.
proc port_register_pins {patterns} {
  set pins {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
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
