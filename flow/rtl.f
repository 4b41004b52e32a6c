rtl/pkg/pc_pkg.sv
