source flow/settings.tcl
source flow/common.tcl

# Release 1.3's netlist with one register's data gate taken back onto the start match without the reset, and onto
# its complement, as the plan first had it (design review, rows 32 and 33). Every other connection stays.
read_libraries
read_db $::env(MECO_CASE_START)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    error "[$net getName] has no driver"
}

set live [$block findNet fix_hit_live]
set live_inverse [$block findNet fix_hit_live_n]
set hit [[[driver $live] findITerm A1] getNet]
set hit_inverse [[[driver $hit] findITerm A] getNet]
set register [$block findInst $::env(MECO_CASE_REGISTER)]
if {$register eq "NULL"} { error "no register $::env(MECO_CASE_REGISTER)" }
set gate [driver [[$register findITerm D] getNet]]
set moved 0
foreach iterm [$gate getITerms] {
    foreach {from to} [list $live $hit $live_inverse $hit_inverse] {
        if {[$iterm getNet] eq $from} {
            $iterm disconnect
            $iterm connect $to
            puts "[$gate getName]/[[$iterm getMTerm] getName] moved from [$from getName] to [$to getName]"
            incr moved
            break
        }
    }
}
if {!$moved} { error "the data gate of [$register getName] takes neither gated match" }
write_db $build_dir/final.odb
