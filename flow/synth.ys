# Full-design synthesis
read_slang -f flow/rtl.f --top top
synth_ecp5 -top top -nowidelut -json build/synth/top.json
tee -q -o build/synth/stat.txt stat
