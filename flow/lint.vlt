`verilator_config
// Primitive models are simulation code and are not linted as design
lint_off -file "*/tb/models/*"
lint_off -file "tb/models/*"
// Unused outputs of primitives and units are left open by name on purpose
lint_off -rule PINCONNECTEMPTY
// The primitive models carry a timescale and the design does not
lint_off -rule TIMESCALEMOD
