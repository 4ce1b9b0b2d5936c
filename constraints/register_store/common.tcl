source [file join [file dirname [info script]] .. shared.tcl]

# port budget reference
# Every budget counts from the cluster's insertion delay, the mean clock arrival at the top's own registers,
# through the register that at_mean_arrival picks nearest it. The slices' registers stay out of that mean. A
# flat run of the cluster, which sees them, names in port_reference_pins the register that the top alone picks
# for each clock, or none where the clock reaches no register of the top.
proc port_reference {clock} {
    if {[info exists ::port_reference_pins]} {
        set pin [dict get $::port_reference_pins $clock]
        if {$pin eq ""} {
            return [list -clock $clock]
        }
        return [list -clock $clock -reference_pin [get_pins $pin]]
    }
    dict set ::port_reference_used $clock 1
    return [at_mean_arrival $clock]
}

# macros with a typical view only
# The register files lie inside the slices' views here, but stand as instances when the cluster is timed flat.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# decoder
set outside [port_reference $core_clock]
set decoder_inputs [get_ports {dec_valid dec_instr*}]
set decoder_outputs [get_ports {dec_ready dec_task_idle*}]
set_input_delay {*}$outside -max 375 $decoder_inputs
set_input_delay {*}$outside -min 0 $decoder_inputs
set_output_delay {*}$outside -max 375 $decoder_outputs
set_output_delay {*}$outside -min 0 $decoder_outputs

# attributes and tile write-back
set stream_inputs [get_ports {attr_valid attr_addr* attr_data* tile_ready}]
set stream_outputs [get_ports {attr_ready tile_valid tile_data* tile_addr* tile_last}]
set_input_delay {*}$outside -max 420 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 420 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# ALU operands and results, each slice's bits against the clock of its group
proc slice_bits {k width names} {
    set bits {}
    foreach name $names {
        for {set bit [expr {$width * $k}]} {$bit < $width * ($k + 1)} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    return [get_ports $bits]
}
foreach k {0 1 2 3} clock $slice_clocks {
    set outside [port_reference $clock]
    set alu_inputs [concat [slice_bits $k 1 {alu_ready res_valid}] [slice_bits $k 128 res_data] [slice_bits $k 4 res_mask] [slice_bits $k 17 res_tag]]
    set alu_outputs [concat [slice_bits $k 1 {alu_valid res_ready}] [slice_bits $k 128 {alu_src0 alu_src1 alu_src2}] [slice_bits $k 48 alu_ctrl] [slice_bits $k 17 alu_tag]]
    set_input_delay {*}$outside -max 470 $alu_inputs
    set_input_delay {*}$outside -min 0 $alu_inputs
    set_output_delay {*}$outside -max 470 $alu_outputs
    set_output_delay {*}$outside -min 0 $alu_outputs
}

# APB, 40% of the 10 ns pclk period outside
set outside [port_reference $apb_clock]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# resets
# rst_n and presetn are asynchronous at the pins and each enters a two-stage synchronizer. The input delay only
# gives the pins a clock, the wire to the first stage is bounded to one clk period, and hold is not checked.
set_input_delay 0 -clock $core_clock [get_ports rst_n]
set_input_delay 0 -clock $apb_clock [get_ports presetn]
set_max_delay -ignore_clock_latency 938 -from [get_ports {rst_n presetn}]
# asynchronous reset pins, see the bound above
set_false_path -hold -from [get_ports {rst_n presetn}]
