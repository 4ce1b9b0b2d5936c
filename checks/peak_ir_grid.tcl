set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
read_db $::env(DATABASE)

# layer resistance
# psm adds the Liberty power of a cell to the power set for it below, so this session reads no library that
# the design uses. The kit's SRAM-cell buffers, which it doesn't use, set the units that set_layer_rc needs.
# Vias take the platform's values. Every metal takes the extraction rules' resistance at minimum width: the
# platform's own M1 and M2 values are 2.25 and 1.56 times those, fitted for delay, and it has none for M8
# and M9 (PSM-0021).
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SRAM_TT_nldm_220122.lib.gz
source $platform/setRC.tcl
set rules [open $platform/rcx_patterns.rules]
set metal ""
set found 0
while {[gets $rules line] >= 0} {
  if {[regexp {^Metal ([1-9]) RESOVER 0$} $line -> metal]} {
    continue
  }
  if {$metal ne "" && [regexp {^DIST } $line]} {
    gets $rules line
    set_layer_rc -layer M$metal -resistance [lindex $line 3]
    incr found
    set metal ""
  }
}
close $rules
if {$found != 9} {
  error "the extraction rules gave the resistance of $found metals, not 9"
}
set_debug_level PSM resistance 1

# instance powers
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
set loads [open $::env(LOADS)]
while {[gets $loads line] >= 0} {
  lassign $line name power
  set_pdnsim_inst_power -inst $name -power $power
}
close $loads

# bumps
# Bumps stand at the pitch over the whole die, centred on it, VDD and VSS in a checkerboard, by the same rule
# as the top's sign-off sources (flow/register_store/bumps.tcl). Each feeds the grid over its pad area on the
# top layer.
set sources {VDD {} VSS {}}
if {$::env(BUMP_PITCH) ne ""} {
  set pitch $::env(BUMP_PITCH)
  lassign [ord::get_die_area] x0 y0 x1 y1
  # as many as fit with every pad on the die
  set columns [expr {max(1, int(($x1 - $x0 - $::env(BUMP_PAD)) / $pitch) + 1)}]
  set rows [expr {max(1, int(($y1 - $y0 - $::env(BUMP_PAD)) / $pitch) + 1)}]
  set first_x [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2}]
  set first_y [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2}]
  foreach net {VDD VSS} voltage [list $::env(SUPPLY) 0.0] parity {0 1} {
    set file [open $::env(VOLTAGES)_bumps_$net.txt w]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        if {($column + $row) % 2 == $parity} {
          puts $file [format "%.3f, %.3f, %.3f, %s" [expr {$first_x + $column * $pitch}] \
            [expr {$first_y + $row * $pitch}] $::env(BUMP_PAD) $voltage]
        }
      }
    }
    close $file
    dict set sources $net [list -vsrc $::env(VOLTAGES)_bumps_$net.txt]
  }
  puts "bumps $columns x $rows"
} else {
  # Without its pins psm would feed a block from bumps of its own choice.
  foreach net {VDD VSS} {
    if {![llength [[[ord::get_db_block] findNet $net] getBTerms]]} {
      error "$net has no block pin to feed it"
    }
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}[dict get $sources $net] -voltage_file $::env(VOLTAGES)_$net.csv
}
