`verilator_config
// vendor blackboxes declare ports they never use
lint_off -file "*/yosys/ecp5/cells_bb.v"
