# one capture clock for each group
# The tester pulses one group's scan clock at a time in capture and keeps the other four low. Each port is a
# clock of its own here, so that the paths between groups are timed as that rule has them.
foreach port {scan_clk_top scan_clk_s0 scan_clk_s1 scan_clk_s2 scan_clk_s3} {
    create_clock -name $port -period 10000 [get_ports $port]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan capture: the group clock muxes select the scan clocks
set_case_analysis 1 [get_ports test_mode]
# scan capture: flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# test modes: the core and APB clocks are held low
set_case_analysis 0 [get_ports {clk pclk}]

# One tester clock drives all five ports, so every pin keeps its capture budget against the top group's edge.
set core_clock scan_clk_top
set apb_clock scan_clk_top
set slice_clocks {scan_clk_top scan_clk_top scan_clk_top scan_clk_top}
source constraints/register_store/common.tcl

# scan chains, 40% of the period outside
set outside [port_reference scan_clk_top]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# paths between groups
# A group that launches into another has its capture cycle to itself, so the receiving group took its last
# edge at least one period before and takes its next one at the soonest one period after. Hold between two
# groups' registers is therefore checked against that earlier edge, and setup keeps the next one. Paths from
# and to the ports, clock gates and macros keep the edge that they share with the tester.
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch ne $capture} {
            # one group a capture cycle, see above
            set_multicycle_path -hold 1 -from [all_registers -clock $launch -clock_pins] \
                -to [all_registers -clock $capture -data_pins]
        }
    }
}
