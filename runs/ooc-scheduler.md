# Scheduler out-of-context timing

One scheduler (`PORT` 0) was synthesized and placed alone on the LFE5U-85F,
speed grade 8, CABGA756, with `clk` constrained to 66.7 MHz, a third above the
50 MHz core clock. The sources are `shaper_pkg`, the library RAM model
`lib_ram_2rw` and the scheduler files in `rtl/core`.

```
yosys -p "read_slang rtl/core/shaper_pkg.sv rtl/lib/lib_ram_2rw.sv \
    rtl/core/scheduler_select.sv rtl/core/scheduler_calendar.sv \
    rtl/core/scheduler_credit.sv rtl/core/scheduler.sv --top scheduler; \
    synth_ecp5 -nowidelut -top scheduler -json scheduler.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --placer static --json scheduler.json --pre-pack clock.py --seed 1
```

`clock.py` contains the single line `ctx.addClock("clk", 66.7)`. Seeds 2 and
3 use the same command.

## Block RAM inference

Yosys maps all three `lib_ram_2rw` instances onto DP16KD: 4 for the bucket RAM
(1,024 x 72), 3 for the descriptor RAM (1,024 x 41) and 2 for the calendar
(2,048 x 11), so 9 in all. The collision marking of the library model is
synthesized as well. It costs a 10-bit address compare, a flop and an output
multiplexer per read port (37 to 162 LUTs per RAM, 298 in all), but the
multiplexer merges with the bypass multiplexer that follows each read, so it
adds no logic level on the timed paths.

## Iterations

The first placement reached 52.50 MHz. Its critical path started at the
bucket RAM output and ran through the bypass multiplexer, the refill adder and
its cap compare, the port B write multiplexer and the `qtok` compare into a
`qtok` flop.

```
Info:   clk-to-q  4.26  4.26 Source bucket_ram.memory.0.1.DOB5
Info:      setup  0.00  19.05 Source select.class_search[2].index_LUT4_Z_4_...
Info: 7.61 ns logic, 11.44 ns routing
ERROR: Max frequency for clock 'clk': 52.50 MHz (FAIL at 66.70 MHz)
```

The `qtok` bit is now written one cycle after the bucket word, from a
register that holds the written word, so the compare left the RAM-to-RAM
loop. This is safe because only the debit in `k + 3` then lands after
`S(m + 1)`, and its queue is not eligible in slot `m + 1`. The separate bypass
multiplexers of RA, RB and D were replaced by one rule (a port A read that
meets a port B write to the same address takes the registered written word),
which feeds a single refill and debit unit. The `nonempty` bitmap was given one
write address per cycle instead of two, which removed about 2,100 LUTs. The
second run met the constraint on three seeds.

The rule that a queue whose bucket the host writes in a slot is not eligible
in that slot was added next. Decoding the queue from the pending register
write in cycle `k` put the decode in front of the find-first-set, and the run
fell to 61.04 MHz.

```
Info:   clk-to-q  0.40  0.40 Source command_write_LUT4_Z_B_LUT4_B_D_..._Q_1.Q
Info:      setup  0.00  16.38 Source select.class_search[3].any_TRELLIS_FF_...DI
Info: 3.28 ns logic, 13.11 ns routing
ERROR: Max frequency for clock 'clk': 61.04 MHz (FAIL at 66.70 MHz)
```

The queue is now decoded into a 32-bit row mask and a 32-bit column mask when
the table command is taken, so stage 1 sees only flops. That is the final
netlist.

## Result

| Run | LUT4 | CCU2C | FF | DP16KD | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| First | 9,407 | 336 | 3,560 | 9 | 52.50 | | |
| Shared bucket unit, late `qtok` | 8,963 | 322 | 3,402 | 9 | 77.34 | 76.00 | 80.72 |
| Same, written without assignment patterns | 8,996 | 322 | 3,402 | 9 | not routed | 77.85 | 77.57 |
| Host exclusion decoded in `k` | 10,004 | 322 | 3,393 | 9 | | 61.04 | 60.99 |
| Final, exclusion masks registered | 9,058 | 322 | 3,457 | 9 | not routed | 72.54 | 73.74 |

Frequencies are in MHz after routing. The final netlist also uses 12
TRELLIS_DPR16X4 for the commit FIFO, and nextpnr packs it into 9,952
TRELLIS_COMB cells (11% of the device). On seeds 2 and 3 the critical path
runs from the `at_k1` stage flop through the class select and the class
refill adder into a class token flop, and most of it is routing.

```
Info:   clk-to-q  0.40  0.40 Source at_k1_TRELLIS_FF_Q.Q
Info:      setup  0.00  13.79 Source class_ok_LUT4_Z_3_C_TRELLIS_FF_Q_1.M
Info: 3.20 ns logic, 10.58 ns routing
Info: Max frequency for clock 'clk': 72.54 MHz (PASS at 66.70 MHz)
```

The bucket RAM loop (read, bypass, refill, write) was the critical path of
seed 2 in the third row, at 12.85 ns, of which 4.26 ns is the DP16KD
clock-to-output time. It holds about 2 ns of margin at 66.7 MHz.

```
Info:   clk-to-q  4.26  4.26 Source bucket_ram.memory.0.0.DOB7
Info:      setup  0.18  12.85 Source bucket_ram.memory.0.0.DIA6
Info: 6.86 ns logic, 5.98 ns routing
```

## Not covered

Seed 1 did not finish routing on the third and the final netlist. On the
final netlist about 220 arcs were still being rerouted after 36 minutes of
routing, and the run was stopped, so seed 1 counts as a failure. Its
placement estimate was 66.67 MHz, just under the constraint. The same seed
routed the second netlist in under 10 minutes. The cause of the slow routing
was not analysed.

The LUT count is about 2.6 times the estimate of 3,500 for a scheduler. Most
of it is the 1,024-queue state in flops. The two bitmaps with their write
decoders and eligibility gates take about 3,100 LUTs when synthesized alone,
and the eight 128-destination round-robin searches 3,174 in a hierarchical
synthesis.

Out of context, the paths that enter or leave the scheduler are not timed.
Two of them end in a RAM of another unit. The link list data arrive in
`k + 4` and are written into the descriptor RAM in the same cycle, and the
head cell index leaves the descriptor RAM output in `k + 3` as `pick` and
`link_read_cell`. Both must be checked in the full build.

Hold time was not reported separately by this flow.
