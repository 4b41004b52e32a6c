# Technology mapping of the image, shared by flow/synth.tcl and the netlist
# smoke test (tb/top/netlist.sh). A flip-flop with a synchronous reset or set
# takes its LSR input, and nextpnr holds every flip-flop of a logic tile to
# one clock and one LSR net. Yosys turns many an "x <= c ? 0 : d" into such a
# reset on a net of a few flops, down to one, and each of those nets then
# needs a tile without other flip-flops, which an 85% full die seldom has:
# the placers' legalisation stopped on such flops. So synchronous resets are
# legalized into logic before the flip-flops are mapped, and only the
# asynchronous resets use LSR.
synth_ecp5 -top top -nowidelut -run :map_ffs
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r
synth_ecp5 -top top -nowidelut -run map_ffs:
