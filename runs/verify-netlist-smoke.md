# Smoke test of the synthesized netlist

`fpga_top` was synthesized with `synth_ecp5` and the netlist was simulated in the top-level testbench in place of the RTL. The netlist builds and runs, and the host configures it over the USB bridge, but no frame reaches a fabric link, so the smoke test fails. The cause has not been found yet. It lies between the RGMII receive pins and the segmenters.

`make -C verify netlist-smoke` synthesizes the design into `build/verify/netlist` and then runs the `netlist-smoke` target of `tb/` with that netlist. The testbench compiles the netlist with the Yosys ECP5 cell models and its own clocking and DDR models, with `-DNETLIST`, and runs the `netlist_smoke` case (40 us of traffic from two PHYs). The lockstep scoreboard is off, because the netlist has no `shaper_core` boundary, so the verdict rests on the end-to-end and register checks.

## Flow

`verify/synth_netlist.tcl` repeats the synthesis of the implementation flow (`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`) and writes the JSON netlist and its statistics. `verify/simulation_netlist.tcl` reads the JSON and writes `fpga_top_netlist.v` with `write_verilog -noattr`. Two changes were needed before Verilator accepted it:

| Problem | Fix |
|---|---|
| `Can't resolve module reference: '$_TBUF_'`, the tristate of the USB data pins that `synth_ecp5` leaves as a generic cell | `verify/netlist_cells.v` models `$_TBUF_` |
| `Unsupported: tristate in top-level IO: 'T'` on the 32 `TRELLIS_IO` pads of `sdram_dq`, caused by the `T === 1'bz` test in the Yosys model | the pads are renamed to `bidirectional_pad`, a plain model of the same pad in `verify/netlist_cells.v` |

```
        8   $_TBUF_
     2247   CCU2C
      139   DP16KD
    47622   LUT4
       56   TRELLIS_DPR16X4
    28666   TRELLIS_FF
       32   TRELLIS_IO
```

Verilation of the 66 MB netlist and the C++ build took about 12 minutes on 15 cores, and the case ran in 25 s.

## Results

```
  note: traffic started at 270 us
  note: lockstep not run, because the netlist has no shaper_core boundary
  note: 32 frames sent, 0 good frames delivered, 0 excused by resets or unplugs, 0 core cycles compared in lockstep
  FAIL: link 0 delivered no cell
  FAIL: ingress 0: 24 good frames never delivered (0 counted as dropped)
  FAIL: ingress 1: 8 good frames never delivered (0 counted as dropped)
RESULT fail netlist_smoke
```

The same case passes on the RTL, with 32 of 32 frames delivered and 17,706 core cycles in lockstep.

The registers read at the end of the netlist run narrow the fault down.

| Register | Netlist | Meaning |
|---|---|---|
| `ID`, `SCRATCH` | 0x48514F53, written value read back | USB bridge, register crossing and core registers work |
| configuration registers | every read-back matched | table and control writes work |
| `DOMAIN_STATUS` | 0 | every domain is out of reset, so no receive domain is held by a lost RXC |
| `PORT_STATUS[0]` | 0x8 | initialized, not halted and not resynchronizing, so credit messages arrive through `IDDRX1F`, `credit_rx` and their crossing |
| `RESYNCS`, `HALTS` | 1, 0 per port | only the resynchronization after reset |
| `FRAMES_COMMITTED`, `FRAMES_ERROR`, `FRAMES_ADMISSION`, `FRAMES_QUEUE_LIMIT`, `FRAMES_CUT` | 0 for every ingress port | no frame reached a segmenter, not even as a dropped or cut frame |
| `FREE_CELLS`, `PAIR_COUNT[0][0]` | 2,044, 0 | no cell was ever written |

The fault therefore lies in the RGMII MAC, the ingress FIFO between the RXC and core domains, or the read side of that FIFO at the segmenter. The ingress FIFO is the only user of a DP16KD on this path, in the 512 x 36 mode with one write and one read port on different clocks, so the DP16KD model or its mapping is the first suspect. A gate-level run in Icarus to probe the internal nets was tried and abandoned, because Icarus took 21 minutes to elaborate the netlist.

## Not run

`make -C verify netlist-restart` runs `credit_clock_restart` and `unplug` on the netlist, to restart the RXC and the credit clocks after synthesis. It depends on the smoke test and has not run. The `netlist_smoke` case itself stops no clock, so it does not yet cover the clock restart that the design review asks of the netlist smoke test.
