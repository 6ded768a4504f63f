# Link miter to AIGER

hierarchy -top dl_link_miter

# Keep only the miter's own properties
chformal -remove t:$check a:src=*dl_link_miter.sv:* %d
prep -flatten -top dl_link_miter

# Start every register at 0, then model each clock edge and the gate latches step by step
zinit -all
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -lower
setundef -undriven -anyseq
opt -full
memory_map -formal
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
