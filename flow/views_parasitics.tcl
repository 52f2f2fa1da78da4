source flow/settings.tcl
source flow/common.tcl
read_physical_libraries
read_def $build_dir/final.def
read_libraries

# PARASITICS
# Extracted from the final DEF as the top will read it. The technology LEF has no via resistance, so the cut
# layers take the platform's values first. The kit's rules hold one model, so both corners' files carry the
# same extraction.
source $rc_script
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} { write_spef $build_dir/views/${top}_$corner.spef }
