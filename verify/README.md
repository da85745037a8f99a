# Release checks

Three release checks of the FPGA design run from this folder: a four-state run of `fpga_top` in Icarus, line coverage of the RTL by the top-level testbench, and a smoke test of the synthesized netlist in the same testbench. They take their file lists, flags and cases from the root Makefile and from `tb/`, and they write everything to `BUILD` (default `../build/verify`). Each target exits with a nonzero status when its check fails or cannot run.

| Target | Effect |
|---|---|
| `fourstate` | runs `fpga_top` in Icarus and fails on any unknown control pin or `shaper_core` handshake signal in the 30 us after reset. It also runs two copies that each lack the reset of one control flop, and fails unless both are caught. About 45 s with `-j3`. |
| `coverage` | builds the testbench with Verilator line coverage, runs the short case set, merges the data and prints the coverage of every file in `rtl/`. It fails on a crashed case, on missing data or below `COVERAGE_TARGET` (90%). |
| `coverage-full` | as `coverage` with the full case set |
| `coverage-bad` | shows that the coverage script fails on a case that cannot run and on a crashing simulator. `coverage` and `coverage-full` run it first. |
| `netlist` | synthesizes `fpga_top` with `synth_ecp5` and writes a Verilog netlist for simulation |
| `netlist-smoke` | runs the `netlist_smoke` case on the netlist through the testbench's own `netlist-smoke` target, end to end only |
| `netlist-restart` | runs the clock restart cases (`NETLIST_RESTART`) on the netlist, outside the smoke test |

Icarus cannot compile parts of the core as written, so `icarus_rtl.py` copies the sources and rewrites those constructs into equivalent forms. The run records in `runs/` list each rewrite with its Icarus message.

The testbench harness writes no coverage data. `coverage_main.py` therefore derives a copy of `tb/main.cpp` that writes one data file per case when `COVERAGE_DIR` is set.

The simulation netlist is converted from the synthesis JSON by `simulation_netlist.tcl`. It renames the bidirectional pads to `bidirectional_pad`, because Verilator rejects the tristate handling of the Yosys model of `TRELLIS_IO`, and `netlist_cells.v` supplies that pad and the generic `$_TBUF_` cell that `synth_ecp5` leaves on the USB data pins.
