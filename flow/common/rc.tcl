# Wire parasitics and cell use
# Variables: FLOW_HOME

# Take the platform's layer RC, but estimate clock wires on M5, because the platform's clock figure is about 2.7 times M5
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Keep repair off cells without scan twins or of sub-minimum size
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
