# ----------------------------------------------------------------------
# handoff_two_corners.tcl
# Extraction of one corner with its own RC model
# ----------------------------------------------------------------------

set rules "/opt/orfs/flow/platforms/asap7/rcx_patterns.rules"
define_process_corner -ext_model_index 1 CORNER
extract_parasitics -ext_model_file $rules
