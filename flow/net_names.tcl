# Nets and instances share one name space in Verilog. The ECO's insert_buffer numbers a buffer and its output
# net from one counter, so with one base name a repeater and its net took one name (eco_repeater17108), which
# the written netlist declared as both and no netlist reader took, and whose extracted nodes (name:index) a
# SPEF reader takes for the instance's pins. Each such net takes the suffix _net; the count is returned.
proc name_nets_apart {block} {
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}
