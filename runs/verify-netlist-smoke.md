# Smoke test of the synthesized netlist

`fpga_top` is synthesized with `synth_ecp5` and the netlist is simulated in the top-level testbench in place of the RTL. The first runs delivered no frame, because every block RAM of the netlist read as zero. The simulation library of Yosys has no model of DP16KD, so the netlist now takes its block RAMs from a model of its own, and the `netlist_smoke` case passes with 32 of 32 frames delivered.

`make -C verify netlist-smoke` synthesizes the design into `build/verify/netlist` and then runs the `netlist-smoke` target of `tb/` with that netlist. The testbench compiles the netlist with the Yosys ECP5 cell models and its own clocking and DDR models, with `-DNETLIST`, and runs the `netlist_smoke` case (40 us of traffic from two PHYs). The lockstep scoreboard is off, because the netlist has no `shaper_core` boundary, so the verdict rests on the end-to-end and register checks.

## Flow

The netlist is synthesized by `scripts/synth_fpga.tcl`, the synthesis script of the implementation flow (`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut -abc9`). The first runs used a copy of that script in `verify/`, which had kept `synth_ecp5` without `-abc9` after the implementation flow moved to it. The copy is removed, so the smoke test always sees the netlist that is placed and routed. `verify/simulation_netlist.tcl` reads the JSON and writes `fpga_top_netlist.v` with `write_verilog -noattr`. Three changes were needed before the netlist simulated correctly in Verilator:

| Problem | Fix |
|---|---|
| `Can't resolve module reference: '$_TBUF_'`, the tristate of the USB data pins that `synth_ecp5` leaves as a generic cell | `verify/netlist_cells.v` models `$_TBUF_` |
| `Unsupported: tristate in top-level IO: 'T'` on the 32 `TRELLIS_IO` pads of `sdram_dq`, caused by the `T === 1'bz` test in the Yosys model | the pads are renamed to `bidirectional_pad`, a plain model of the same pad in `verify/netlist_cells.v` |
| every DP16KD reads as zero, with no message from Verilator | the block RAMs are renamed to `dp16kd_model`, a model in `verify/netlist_cells.v` |

```
        8   $_TBUF_
     2238   CCU2C
      139   DP16KD
    47904   LUT4
       56   TRELLIS_DPR16X4
    29130   TRELLIS_FF
       32   TRELLIS_IO
```

## Cause

The Yosys file `ecp5/cells_sim.v` declares DP16KD with `(* blackbox *)`, its ports and its parameters, and with no body. Verilator compiled the 139 DP16KD instances of the netlist as empty modules and left their outputs undriven, which read as zero. The registers that the host read back, the register crossings and the credit path hold no block RAM, so the host configured the design and every port reached its initialized state. The ingress FIFO stores its words in a DP16KD in the 36-bit mode. Its pointers and flags are flip-flops and kept working, but every word that it delivered was zero, with `first` clear. The segmenter takes a word without `first` outside a frame as neither a frame start nor a continuation and drops it without a count, so no frame reached the buffer, and `FREE_CELLS` stayed at 2,044. The same empty module would also have been simulated by the abandoned Icarus run.

The other suspects are cleared by the passing run. The RXC watchdog, the RGMII MAC with its `IDDRX1F` inputs and the ingress FIFO work in the netlist with no change to the RTL.

## Fix

`dp16kd_model` in `verify/netlist_cells.v` keeps the ports and parameters of DP16KD, including the 64 `INITVAL` rows. It covers the modes that `synth_ecp5` uses. In the 9-bit and 18-bit modes both ports read and write, and the two low address bits of an 18-bit port are its byte enables. In the 36-bit mode port A writes `{DIB, DIA}` under the byte enables on `ADA[3:0]`, and port B reads into `{DOB, DOA}`. The write modes follow their names, and a read that meets a write to the same word on the other port returns the old word. Output registers, chip select decoding, inverted clocks and the 1, 2 and 4 bit widths stop the simulation at time zero, and each of these four stops was seen once on a single instance of the model. `verify/simulation_netlist.tcl` renames every DP16KD to the model and fails if one is left.

The model is checked alone by `make -C verify ram-check`, which the smoke test now runs first. It synthesizes four library RAMs with the implementation script, covering the 9, 18 and 36 bit modes and the `NORMAL` and `READBEFOREWRITE` write modes, and drives their netlist with random traffic for 50,000 read clock cycles. Every read of a written word is compared with expected contents. The same netlist with the empty Yosys DP16KD must fail that comparison, and it does.

```
  note: ingress, 49614 reads compared
  note: trace, 49132 reads compared
  note: cell port a, 45876 reads compared
  note: cell port b, 45337 reads compared
  note: table port a, 47757 reads compared
  note: table port b, 47215 reads compared
RESULT pass ram_check
```

```
  FAIL: table read 000000000000000000, expected 00000000000003b35b at 360000 ps
  284931 mismatches
RESULT fail ram_check
ram-check-blackbox: the empty DP16KD failed as expected
```

## Results

| | Before | After |
|---|---|---|
| DP16KD in simulation | empty Yosys blackbox | `dp16kd_model` |
| `ram-check` | not present | pass, blackbox copy fails as required |
| frames delivered | 0 of 32 | 32 of 32 |
| `netlist_smoke` | fail | pass |

```
  note: traffic started at 270 us
  note: lockstep not run, because the netlist has no shaper_core boundary
  note: closest to the burst bound: link 0 queue 644 sent 1472 bytes in 6.967 us from 297.977 us, 22861.3 bytes below its burst of 22988 bytes plus 1535.999 Mb/s times the time
  note: 32 frames sent, 32 good frames delivered, 0 excused by resets or unplugs, 0 core cycles compared in lockstep
RESULT pass netlist_smoke
```

Synthesis took 7 minutes, and Verilation and the C++ build of the 66 MB netlist took 20 minutes on 15 cores shared with other jobs. The case ran in 59 s.

## Clock restarts

`make -C verify netlist-restart` runs `credit_clock_restart` and `unplug` on the same netlist, outside the smoke test. Both pass, with the frame counts of the RTL runs of the same cases.

| Case | Frames sent | Good frames delivered | Excused by resets or unplugs | Result |
|---|---|---|---|---|
| `credit_clock_restart` | 173 | 173 | 0 | pass |
| `unplug` | 179 | 175 | 2 | pass |

## Rerun at 79fd011

`make netlist-smoke` was run again at commit 79fd011 (the RTL of bc075b6,
with the scheduler's registered eligibility): `ram-check` passed and its
empty DP16KD failed as expected, `netlist_smoke` delivered 32 good frames of
32 sent, and `unplug` and `credit_clock_restart` passed on the netlist. The
whole target took 39 min 38 s on a machine shared with place-and-route runs.

## Rerun at 2aa9ba2

Synthesis keeps the schedulers, the link transmitters, the crossing FIFOs,
the trace store and the trace read crossing as modules of their own since
0183915, ca0a508 and 2aa9ba2, so the netlist that `verify/simulation_netlist.tcl`
writes is hierarchical. `make netlist-smoke` ran at 2aa9ba2: `ram-check`
passed and its empty DP16KD failed as expected, `netlist_smoke` delivered 32
good frames of 32 sent, and `credit_clock_restart` (173 of 173) and `unplug`
(175 of 179, 2 excused) passed on the netlist. The target took about 43
minutes on a machine shared with CI and place-and-route runs.

## Not covered

The `netlist_smoke` case itself stops no clock. The restart of the RXC and of each credit clock after synthesis is covered by `netlist-restart`, which `make netlist-smoke` and the release target do not run.

The `WRITETHROUGH` mode and the reset inputs of the model are not exercised, because no RAM of the design uses them. A read that meets a write on the other port is undefined in the library RAMs and in the DP16KD, so `ram-check` does not compare it, and the old word returned by the model is an arbitrary choice. Only DP16KD was found empty in the Yosys cell library, and no check catches another empty cell that a later Yosys release might add.
