set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/libraries.tcl
read_db $build/6_place.odb
set failures 0

# constraints
# Every object that the SDC names must exist, and no endpoint may be left without a check.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {STA-\d+\].*(not found|no valid objects)} $line]} {
    puts "ERROR constraint matches nothing: $line"
    incr failures
  }
}
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set messages [utl::teeStringEnd]

# An ICG whose SE is held high passes no clock edge in OpenSTA, so with scan_en at 1 the registers behind the
# gates, and the pins and ports that they drive, have no clock here, while signoff times them. Only other
# unconstrained endpoints fail.
proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]] && ![string match CLKBUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc driven_by_gated_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [behind_clock_gate $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set scan_shift [string match shift* [file tail $::env(CHECK_SDC)]]
set unexplained 0
foreach line [split $messages "\n"] {
  if {![regexp {^  (\S+)$} $line -> endpoint]} {
    continue
  }
  if {$scan_shift} {
    if {[string first / $endpoint] < 0} {
      set net [[[ord::get_db_block] findBTerm $endpoint] getNet]
    } else {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $endpoint]]]
      # A hardened partition's input has no clock pin of its own, so only its driver is traced.
      if {![[$inst getMaster] isBlock] && [behind_clock_gate $inst]} {
        continue
      }
      set net [[$inst findITerm [file tail $endpoint]] getNet]
    }
    if {[driven_by_gated_register $net]} {
      continue
    }
  }
  incr unexplained
  if {$unexplained <= 20} {
    puts "ERROR unconstrained endpoint $endpoint"
  }
}
if {$unexplained} {
  puts "ERROR $unexplained unconstrained endpoints"
  incr failures
}

# macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ERROR macro [$inst getName] is not fixed"
    incr failures
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "ERROR illegal placement: $message"
  incr failures
}

# supply
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/ci_$net.rpt} message]} {
    puts "ERROR $net: $message"
    incr failures
  }
}

if {$failures} {
  puts "ci checks FAIL ($failures) with [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "ci checks PASS with [file tail $::env(CHECK_SDC)]"
