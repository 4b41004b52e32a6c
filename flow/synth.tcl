# Full-design synthesis
set cells [exec yosys-config --datdir]/ecp5
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# primitives: flip-flop cells from the simulation library, the rest as black boxes
yosys read_verilog -lib -specify $cells/cells_sim.v
set chain_len [expr {[info exists ::env(PC_CHAIN_LEN)] ? $::env(PC_CHAIN_LEN) : 8}]
yosys read_slang -DPC_CHAIN_LEN=$chain_len -v $cells/cells_bb.v -f flow/rtl.f --top top
yosys synth_ecp5 -top top -nowidelut -json $build/synth/top.json
yosys tee -q -o $build/synth/stat.txt stat
