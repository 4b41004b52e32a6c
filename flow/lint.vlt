`verilator_config
// Primitive models are simulation code and are not linted as design
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"
// Unused outputs of primitives and units are left open by name on purpose
lint_off -rule PINCONNECTEMPTY
// The primitive models carry a timescale and the design does not
lint_off -rule TIMESCALEMOD
// The package holds shared definitions that not every unit uses
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/pc_pkg.sv"
// Crossings sample a far domain's reset as data to learn that it is in reset
lint_off -rule SYNCASYNCNET -file "*rtl/common/sync_bit.sv"
