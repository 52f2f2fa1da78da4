source flow/settings.tcl
source flow/common.tcl
read_libraries
read_db $build_dir/final.odb

# CONSTRAINTS
# The functional constraints as sign-off reads them behind the tree, written out flat so that they stand
# without the files they source.
set ::clock_tree_built 1
read_spef $build_dir/final_slow.spef
read_sdc $func_sdc
write_sdc $build_dir/views/scd.sdc

# ABSTRACT
# Each layer in use becomes one obstruction over the die; the ports keep their own pin shapes.
write_abstract_lef -bloat_occupied_layers $build_dir/views/scd.lef
