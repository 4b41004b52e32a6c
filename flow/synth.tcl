# Full-design synthesis
set cells [exec yosys-config --datdir]/ecp5
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# primitives: flip-flop cells from the simulation library, the rest as black boxes
yosys read_verilog -lib -specify $cells/cells_sim.v
set chain_len [exec bash -c {. flow/chain_len.sh && echo $PC_CHAIN_LEN}]
yosys read_slang -DPC_CHAIN_LEN=$chain_len --keep-hierarchy -v $cells/cells_bb.v -f flow/rtl.f --top top

# keep the units apart through synthesis
set units {sensor_phy sensor_port sensor_datapath sensor_link_test frame_cond sensor_ctrl calib
           trace_capture ct_engine sdram_ctrl det_lane net_top ctrl_core}
foreach unit $units {
    yosys setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
# technology mapping, synchronous resets in logic (see the script)
yosys script flow/synth_map.ys
yosys write_json $build/synth/units.json

# Flatten after synthesis so that every cell name starts with its unit's instance path
yosys setattr -mod -unset keep_hierarchy *
yosys flatten -noscopeinfo
yosys opt_clean
yosys tee -q -o $build/synth/stat.txt stat
yosys write_json $build/synth/top.json
