# Trace capture, out-of-context timing at 133 MHz

`trace_capture` was synthesized and placed alone, with the trace FIFO, the registers, the drain logic and the SDRAM controller, and timed at 133 MHz on both clocks. That is a third above the 100 MHz SDRAM clock and well above the 50 MHz core clock. The run passed on the first attempt and on three further seeds, so no change followed from it.

Yosys 0.69 and nextpnr-ecp5 0.11.1 were used. `make -C tb/unit/trace ooc` runs the two steps below, with the sources in the order of the unit Makefile.

```
yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
  read_slang -D SYNTHESIS --top trace_capture <package, library cells, async_fifo, unit sources>; \
  synth_ecp5 -top trace_capture -nowidelut -json build/trace/ooc/trace_capture.json; stat -width"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 133 --seed 1 \
  --json build/trace/ooc/trace_capture.json --report build/trace/ooc/report.json
```

## Results

```
Info:               DP16KD:       8/    208     3%
Info:           TRELLIS_FF:     651/  83640     0%
Info:         TRELLIS_COMB:     815/  83640     0%
Info:         TRELLIS_RAMW:       8/  10455     0%
Info: Max frequency for clock 'core_clk': 214.00 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock      'clk': 154.99 MHz (PASS at 133.00 MHz)
Info: Max delay posedge clk      -> posedge core_clk: 0.97 ns
Info: Max delay posedge core_clk -> posedge clk     : 0.96 ns
```

| Seed | `clk` (MHz) | `core_clk` (MHz) |
|---|---|---|
| 1 | 154.99 | 214.00 |
| 2 | 154.77 | 201.73 |
| 3 | 150.81 | 192.23 |
| 4 | 147.89 | 207.04 |

The worst SDRAM-clock path runs from the record address through the row compare and the command choice to the clock enable of the `sdram_a` flops, 6.45 ns with 1.48 ns of logic. The trace FIFO takes the 8 DP16KD of the plan. The unit uses 567 LUT4, 77 CCU2C and 8 TRELLIS_DPR16X4 (the 16-word drain buffer), far below the 3,500 LUTs estimated for it. The two cross-domain figures are the Gray pointer bits into their first synchronizer flop, so the skew between pointer bits is bounded well below a period of either clock.

## Unit testbench figures

`make -C tb/unit/trace test` measured the following on the RTL with the SDRAM model.

| Case | Result |
|---|---|
| 150,000 records at 12.63 M records/s (202.1 MB/s) | none refused, largest backlog 5 records, data bus busy 50.5% |
| lossless source, 200,000 records | 24.38 M records/s, 390.1 MB/s of 400 MB/s raw |
| 20 bursts of 1,600 records at one per core cycle, 4,800 idle cycles between | none refused, largest backlog 825 records |
| longest burst at one per core cycle from an empty FIFO | 1,950 records |
| one burst of 6,000 records | 3,950 taken, 2,050 refused, all taken ones stored in order |

## Not checked

nextpnr reported no hold analysis for this run. The I/O timing to the SDRAM is not covered by an out-of-context run, because the I/O flops, the forwarded clock and its delay belong to the top level, and the budget rests on assumed figures. The cross-domain paths are timed as if the two clocks were related. They are safe because only Gray-coded pointers and resets cross.
