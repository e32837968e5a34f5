`verilator_config
// Shared package constants are used by other units
lint_off -rule UNUSEDPARAM -file "*rtl/icp_pkg.sv"
// The unit-test clock gate stands in for the cell wrapper
lint_off -rule DECLFILENAME -file "*tests/unit/icp_clock_gate_model.sv"
