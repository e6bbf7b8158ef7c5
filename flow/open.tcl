# ============================================================================
# open.tcl : database, corners and constraints of a flow stage
# ============================================================================

# Both corners, the database and the functional constraints.
proc open_stage {odb} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }

  read_db $odb
  read_constraints $::env(SDC_FILE)
  source_rc {slow 1.12 fast 0.88}
}

# The platform's wire and layer values, with the capacitance scaled for
# each corner as in the parasitics that the sign-off command writes (1.12 at
# the slow corner, 0.88 at the fast one). The platform's values alone give
# every corner the typical wires: read so, the extracted layout of commit
# bb3fa6e missed setup by 0.587 ns, where the sign-off measured 1.084.
proc source_rc {scales} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines  [split [read $stream] \n]
  close $stream
  set count 0
  foreach line $lines {
    if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
      continue
    }
    dict for {corner scale} $scales {
      set words [string trim $line]
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        incr index
        lset words $index [expr {[lindex $words $index] * $scale}]
      }
      {*}$words -corner $corner
    }
    incr count
  }
  # The platform sets five layers, six vias and the two wire kinds.
  if {$count != 13} {
    utl::error FLW 4 "setRC.tcl: $count wire and layer values read, 13 expected"
  }
}

# A constraint that matches nothing only warns in OpenSTA, so every warning
# while the SDC is read stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 2 "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Every endpoint is constrained and every clock is defined.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]

  # OpenSTA counts a register whose clock pin is tied as unclocked. Only the
  # spare flops may be so, and only when all of them are listed.
  set spares [regexp -all -line {^\s*spare_c\d+_r\d+_dfrbp_\d+/CLK\s*$} $log]
  if {$spares && [regexp "There are $spares unclocked register/latch pins\\." $log]} {
    regsub -all -line {^\s*spare_c\d+_r\d+_dfrbp_\d+/CLK\s*$} $log {} log
    regsub {Warning: There are \d+ unclocked register/latch pins\.} $log {} log
    set log [string trim $log]
    utl::info FLW 5 "$spares spare flop clock pins tied"
  }
  if {$log ne ""} {
    utl::error FLW 3 "check_setup is not clean"
  }
}

# Every macro lies inside the core, on the manufacturing grid, and apart from
# the others.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes  {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} {
      utl::warn FLW 20 "$name is not placed"
      incr faults
    }
    if {$x % $grid || $y % $grid} {
      utl::warn FLW 21 "$name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 22 "$name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::warn FLW 23 "$name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "%-40s %-4s %10.3f %10.3f" $name [$inst getOrient] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  if {$faults} {
    utl::error FLW 24 "$faults macro placement faults"
  }
}

# Setup repair can string dozens of single-fanout rebuffer cells on one
# path and then stop on it (a MAC lane's error select carried 50, 6 ns).
# Chains of four or more are taken out, so that the next repair starts
# from the plain net.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set next {}
  set fed  {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }

  set names {}
  dict for {head link} $next {
    if {[dict exists $fed $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 4} {
      lappend names {*}$chain
    }
  }

  # remove_buffers with no names strips every buffer, the clock tree too.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::info FLW 80 "[llength $names] rebuffer cells removed from chains"
  return [llength $names]
}

# The tree stage clocks the SRAMs from a branch of their own, ahead of the
# registers: at the slow corner the tap-register build's SRAM pins were
# 1.47 ns ahead of the registers' mean and 0.95 ns ahead of the earliest
# register. With ideal clocks the read paths would be judged without that
# lead and steer the placer, so placement models it as an ideal latency, a
# little under the smaller figure. The tree stage reads the constraints
# afresh and propagates the clocks, which drops it.
proc model_sram_lead {} {
  set_clock_latency -0.9 [get_pins */A_CLK]
}
