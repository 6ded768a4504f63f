# Lane power grid
# Variables: IN_DB, OUT_DB, KIT_DIR

source flow/common/load.tcl
source flow/common/check_macros.tcl

# Join supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add a strap pair at each end of the row segments beside the macros, just inside the row. Fed from one side only,
# rails between the table columns dropped 1.8% at the clock buffers that legalization leaves at their ends.
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin]} { lappend ends [format %.3f [expr {[$box xMin] / $um + 0.1}]] }
    if {[$box xMax] < [$core xMax]} { lappend ends [format %.3f [expr {[$box xMax] / $um - 0.1 - 0.312}]] }
}
foreach x [lsort -real -unique $ends] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset [expr {$x - [$core xMin] / $um}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the SRAMs' M4 supply bars with M5 straps and tie them to M6
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_256x128} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

set ::env(SUPPLY_LAYER) M6
source flow/common/check_supply.tcl

write_db $::env(OUT_DB)
