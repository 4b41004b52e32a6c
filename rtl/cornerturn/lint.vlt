`verilator_config
// The shared package defines constants for every unit of the image.
lint_off -rule UNUSEDPARAM -file "*/pc_pkg.sv"
