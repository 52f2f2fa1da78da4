source flow/settings.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first spare flop by name is stitched into a chain ahead of the scan flop nearest to it. It takes that
# flop's scan input, clock and scan enable, and its output becomes that flop's scan input, so the chain stays
# whole and on one clock.
set spares {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { lappend spares $inst } else { lappend flops $inst }
}
if {![llength $spares] || ![llength $flops]} {
    error "expected spare flops and scan flops, found [llength $spares] and [llength $flops]"
}
set spare [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] 0]
lassign [$spare getLocation] spare_x spare_y
set nearest ""
set best 0
foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $flop; set best $distance }
}

foreach pin {SI CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$nearest getName] $pin is on no net" }
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
set link [odb::dbNet_create $block spare_chain_link]
set output [$spare findITerm QN]
$output disconnect
$output connect $link
set input [$nearest findITerm SI]
$input disconnect
$input connect $link
set microns [expr {$best / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "[$spare getName] stitched ahead of [$nearest getName], $microns um away"
write_db $::env(CASE_OUTPUT)
