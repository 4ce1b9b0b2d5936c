# Each stage extracts in a session of this script's own, since extract_parasitics drops the router's
# patches from the database in memory, and a database written after it would lack them.
set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/net_names.tcl
set corners $repair_corners
source flow/corners.tcl
read_db $::env(INPUT_DB)
puts "extract: [name_nets_apart [ord::get_db_block]] nets renamed apart from instances"
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
