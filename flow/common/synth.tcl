# Synthesis
# Variables: DESIGN, RTL_FILES, MACROS, PARAMS, CLOCK_PS, OUT_DIR, KIT_DIR, BLACK_BOX_LIBS (hardened blocks)

yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
source $::env(KIT_DIR)/kit.tcl
file mkdir $out

# Map with LVT only and leave RVT and SLVT to placement repair
set libs $kit(libs,SS,LVT)
set seq_lib [lsearch -inline $libs *SEQ*]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Read cells, macros and hardened blocks as black boxes
set blocks [expr {[info exists ::env(BLACK_BOX_LIBS)] ? $::env(BLACK_BOX_LIBS) : ""}]
foreach lib [concat $libs $kit(macro_libs) $blocks] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set macros $::env(MACROS)
foreach macro $macros {
    if {$macro ni $kit(macros)} { error "synth: macro $macro is not in the kit's macro set" }
}

# Elaborate the RTL with every array as registers, because memories are macros
set slang_args [list -D SYNTHESIS --ignore-assertions --no-implicit-memories --top $design]
foreach param $::env(PARAMS) {
    lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Build adders as Kogge-Stone carry trees in generic logic, for ABC to map by delay
set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $design -run :fine {*}$adders
synth -top $design -run fine: -noabc {*}$adders
chformal -remove

# Name every flip-flop after its register bit
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flip-flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
abc -D $::env(CLOCK_PS) {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check and report
tee -o $out/synth_check.txt check -mapped -assert
set stat_args $lib_args
foreach lib [concat $kit(macro_libs) $blocks] { lappend stat_args -liberty $lib }
tee -o $out/synth_stat.txt stat {*}$stat_args
tee -q -o $out/synth_stat.json stat -json {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
