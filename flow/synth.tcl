# Full-design synthesis
set cells [exec yosys-config --datdir]/ecp5
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# primitives: flip-flop cells from the simulation library, the rest as black boxes
yosys read_verilog -lib -specify $cells/cells_sim.v
yosys read_slang -v $cells/cells_bb.v -f flow/rtl.f --top top
yosys synth_ecp5 -top top -nowidelut -json $build/synth/top.json
yosys tee -q -o $build/synth/stat.txt stat
