set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/route_fill.tcl
read_db $::env(INPUT_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# With ROUTE_ALL set, every signal wire goes and the router starts again from the guides.
if {[info exists ::env(ROUTE_ALL)]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco_route: $rerouted nets routed again"
}
route_and_fill $::env(DRC_REPORT)

write_db $::env(OUTPUT_DB)
