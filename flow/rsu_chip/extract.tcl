# parasitics of a routed database, in a session of its own
# extract_parasitics drops the router's patches from the session's wires, so
# it never runs in a session that edits or writes the database.
source $::env(CHIP_FLOW)/load_corners.tcl
read_db $::env(CHIP_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHIP_SPEF)
