# Dateline-EC top power grid

source flow/common/load.tcl

# Connect every supply pin, the lanes' too
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid of the channels and end regions
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the upper straps over the whole die
# M7 straps are 0.544 um at a 3.6 um pitch, which leaves about 55% of M7 to the
# top's signals (1.7% of M7 was used in run T18). At a 10.8 um pitch the lanes'
# current crowded into too few straps, and the top dropped 2.7% with each lane's
# current spread over its via stacks (make check-ir-levels, run T15).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 3.6 -offset 2.0 -extend_to_boundary
# Each lane draws its whole current through the M7 straps over it, so M8 crosses them every 5.4 um
# and the M7 run from any lane pin to M8 stays under 2.7 um.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 1.5 -extend_to_boundary
# M9 carries the current from the feed points to M8: two straps a net every 43.2 um at the layer's largest width
# (2.0 um, rule M9.W.5). With one strap a net at 1.6 um, run T19's sign-off read VSS at 2.07% and VDD at 1.82%;
# the same run with its M9 straps widened to 4.0 um in the database read 1.93% and 1.73%.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 21.6 -offset 6.0 -extend_to_boundary

# Join the layers
# Vias between M6 and M7, and between M8 and M9, need a wider cut pitch than
# pdngen's default arrays, which break the via spacing rules of the deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the M7 straps onto the lanes' M6 supply pins
# The halo is kept to 0.27 um above and below the lanes. With 0.54 um, the M5 straps stopped short of the first
# row kept above each lane, whose VSS rail was then fed only from the die's ends.
define_pdn_grid -macro -name lane -cells dateline_lane -voltage_domains CORE -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source flow/common/check_supply.tcl
write_db $::env(OUT_DB)
