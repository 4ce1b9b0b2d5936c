source [file join [file dirname [info script]] .. shared.tcl]

# macros with a typical view only
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

set outside [at_mean_arrival clk]

# north edge, registered in the top and in the slice
set north_inputs [get_ports {rst_n iss_valid iss_instr* iss_index* aw_valid aw_addr* aw_data* ow_ready bist_start}]
set north_outputs [get_ports {iss_credit rd_valid rd_id* cmp_valid cmp_id* aw_ready ow_valid ow_addr* ow_data* ow_mask* ow_id* bist_done bist_fail*}]
set_input_delay {*}$outside -max 400 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 400 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# south edge, the top's ALU budget plus its port buffer and wire
set south_inputs [get_ports {alu_ready res_valid res_data* res_mask* res_tag*}]
set south_outputs [get_ports {alu_valid alu_src0* alu_src1* alu_src2* alu_ctrl* alu_tag* res_ready}]
set_input_delay {*}$outside -max 530 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 530 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
