# The keep-out in front of thumbnail 0's pin edge is removed from the final database.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    set owner [$blockage getInstance]
    if {$owner ne "NULL" && [$owner getName] eq "u_thumb_0.u_macro"} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} { error "expected one keep-out of u_thumb_0.u_macro, found $removed" }
write_db $::env(CASE_OUTPUT)
