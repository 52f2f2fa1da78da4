source flow/settings.tcl
source flow/common.tcl
read_libraries
read_db $build_dir/final.odb

# ABSTRACT
# Each layer in use becomes one obstruction over the die; the ports keep their own pin shapes.
write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
