# Top net names: give each net that shares its name with an instance a name of its own
# Variables: IN_DB, OUT_DB, KIT_DIR
#
# The clock tree stage names each feed, tap and pad buffer's output net after the buffer. In SPEF, a node
# "name:index" of such a net reads as a pin of the instance, so the timer warns (STA-1652) and times the net
# without its wires: 259 clock nets on the routed top, which hid 290 ps of the register clock's latency at SS.

source flow/common/load.tcl
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _ }
    if {![$net rename $new]} { error "net_names: cannot rename $name" }
    incr renamed
}
puts "net_names: $renamed nets renamed"
write_db $::env(OUT_DB)
