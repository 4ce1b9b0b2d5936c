set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set corners $repair_corners
source flow/corners.tcl
source flow/net_names.tcl
# the last ECO round's database
set input_db $::env(INPUT_DB)
read_db $input_db

# net names
# The last round's own repeaters and their nets, named alike, are named apart.
puts "finish: [name_nets_apart [ord::get_db_block]] nets renamed apart from instances"

# macro supply vias
# A power via onto a macro's M4 supply bar fills the bar's height, 96 nm, four times M4's minimum width, which
# rule M4.W.3 forbids. The macros draw no layout for it to merge with, so in the top's GDS each such via stood
# alone and broke the rule. Each takes a copy whose M4 is three times the minimum tall, with the cuts that fit
# inside it, or one cut of the same size at its centre.
set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set min_width [$m4 getWidth]
set height [expr {3 * $min_width}]
set copies [dict create]
set replaced 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {![dict exists $copies [$via getName]]} {
        set copy ""
        set cuts {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getName] eq "M4"} {
            set bottom $shape
          } elseif {[$layer getType] eq "CUT"} {
            lappend cuts $shape
          }
        }
        if {[info exists bottom] && [$bottom getDY] % (2 * $min_width) == 0} {
          set copy [odb::dbVia_create $block "[$via getName]_m4"]
          set half [expr {$height / 2}]
          odb::dbBox_create $copy $m4 [$bottom xMin] -$half [$bottom xMax] $half
          set inside 0
          foreach cut $cuts {
            if {[$cut yMin] >= -$half && [$cut yMax] <= $half} {
              odb::dbBox_create $copy [$cut getTechLayer] [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]
              incr inside
            }
          }
          if {!$inside} {
            set cut [lindex $cuts 0]
            set cut_half [expr {[$cut getDY] / 2}]
            odb::dbBox_create $copy [$cut getTechLayer] [$cut xMin] -$cut_half [$cut xMax] $cut_half
          }
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] ni {M4} && [[$shape getTechLayer] getType] ne "CUT"} {
              odb::dbBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
          }
        }
        unset -nocomplain bottom
        dict set copies [$via getName] $copy
      }
      set copy [dict get $copies [$via getName]]
      if {$copy ne ""} {
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $copy $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr replaced
      }
    }
  }
}
puts "macro supply vias replaced: $replaced"

# database, layout and netlist
write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/10_final.v

# parasitics
# The kit has one extraction rule set, so one SPEF serves every corner.
set ::env(INPUT_DB) $build/10_final.odb
set ::env(SPEF_FILE) $build/10_final.spef
exec openroad -no_init -exit flow/extract.tcl > $build/10_final_extract.log 2>@1

# router markers
# The last round's router writes its markers beside its database; a missing report stops the stage.
set markers 0
set file [open [file rootname $input_db]_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
set report [open $build/10_final_route.txt w]
puts $report "router_markers $markers"
close $report
