# Out-of-context timing of the core units

The segmenter, the buffer manager, the cell reader and the register block of the synchronous core were synthesized and placed alone on the LFE5U-85F, speed grade 8, CABGA756, at 66.7 MHz, which is a third above the 50 MHz core clock. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used with seed 1. The library memories were mapped through the ECP5 versions of the library cells, and every memory of the buffer manager became DP16KD. A second run placed the buffer manager together with its four cell readers, because the bank read, the SECDED decoder and the link header are split across the two units and neither unit alone contains the whole path.

| Unit | Achieved | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|
| segmenter | 135.61 MHz | 1,869 | 12 | 1,198 | 0 |
| buffer_manager | 75.85 MHz | 4,191 | 240 | 283 | 78 |
| cell_reader | 248.76 MHz | 609 | 0 | 657 | 0 |
| core_registers | 142.53 MHz | 2,491 | 624 | 1,829 | 0 |
| buffer_manager with four cell readers | 69.07 MHz | 6,567 | 234 | 2,911 | 78 |

Every run meets 66.7 MHz. The 78 block RAMs are 72 for the nine cell banks and 2 each for link_in, link_out and the free list. The segmenter takes 1,869 LUT4 against the 1,200 estimated for the classifier and segmenter, mostly for its two chain lists of 24 indices and the eight encoded payload words.

The whole shaper_core, with the four schedulers of the same checkout, was synthesized with the same script to 50,329 LUT4, 2,219 CCU2C, 23,182 FF, 114 DP16KD and 48 TRELLIS_DPR16X4. The 36 block RAMs beyond the buffer manager's 78 are the schedulers' 9 each.

## Commands

Each unit was run with the project's out-of-context script, which calls the synthesis script and then nextpnr.

```
scripts/ooc.sh build/core/ooc buffer_manager 66.7 <core packages, rtl/fpga/lib/*.sv, rtl/core/*.sv, rtl/core/cdc/*.sv>
```

The script runs these two steps.

```
read_slang -D SYNTHESIS -v /usr/local/share/yosys/ecp5/cells_bb.v --top buffer_manager <files>
synth_ecp5 -top buffer_manager -nowidelut -json build/core/ooc/buffer_manager/buffer_manager.json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
  --freq 66.7 --json build/core/ooc/buffer_manager/buffer_manager.json
```

The combined run used a wrapper that instantiates buffer_manager and four cell_reader instances with all other signals at its ports. The wrapper is kept in the build folder and is not part of the design.

## Report lines

```
segmenter       Info: Max frequency for clock 'clk': 135.61 MHz (PASS at 66.70 MHz)
buffer_manager  Info: Max frequency for clock 'clk': 75.85 MHz (PASS at 66.70 MHz)
cell_reader     Info: Max frequency for clock 'clk': 248.76 MHz (PASS at 66.70 MHz)
core_registers  Info: Max frequency for clock 'clk': 142.53 MHz (PASS at 66.70 MHz)
combined        Info: Max frequency for clock 'clk': 69.07 MHz (PASS at 66.70 MHz)
combined        Info:   clk-to-q  4.26  4.26 Source buffer.bank[6].ram.memory.0.5.DOB7
combined        Info:      setup  0.00  14.48 Source fabric[2].reader.staged_header_TRELLIS_FF_Q_21.M
combined        Info: 6.39 ns logic, 8.09 ns routing
```

## Failed runs and their fixes

Every critical path starts at a DP16KD output, whose clock-to-output time is 4.26 ns, and runs through the SECDED decoder of the cell that was read. The first buffer manager routed at 68.19 MHz, with its path ending in the 12-bit adder of a pair counter that the decoded header selects. The counters now choose between the count plus one and the count minus one, which are formed from the register alone, so the decoded header drives only the select and clock enable. That gave 70.19 MHz.

The first combined run failed at 48.52 MHz with a 20.61 ns path. The error flag of the link header was formed from the sum of the uncorrectable words, on a carry chain, and then fed the CRC-8 of the header in the same cycle. Three changes were made. The error flag is now the OR of the per-word flags. The check byte is computed from the staged header as the header word leaves, so the CRC no longer follows the decoder. The per-word counts for ECC_CORRECTED and ECC_UNCORRECTABLE are taken from flags registered after the decode, so those counters advance in cycle r + 2 of a read in cycle r rather than r + 1. With only the first two changes, the combined run failed at 65.50 MHz on the word count, and the buffer manager alone failed at 65.39 MHz.

| Run | Target | First run | Final run |
|---|---|---|---|
| buffer_manager | 66.7 MHz | 68.19 MHz | 75.85 MHz |
| buffer_manager with cell readers | 66.7 MHz | 48.52 MHz (fail) | 69.07 MHz |

## Registered bank read

The cell banks later took a registered read (commit ab03605): each cell
reader addresses its read a cycle ahead, and the banks' read data pass through
a register of fabric flip-flops, because Yosys maps DP16KD with REGMODE NOREG
only. The buffer manager and the combined run were repeated at 66.7 MHz, seed
1, with the same script and wrapper.

| Run | Before | After | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| buffer_manager | 75.85 MHz | 111.31 MHz | 4,191 to 4,231 | 283 to 931 | 78 |
| cell_reader | 262.47 MHz | 229.57 MHz | 615 to 634 | 657 to 658 | 0 |
| buffer_manager with four cell readers | 69.07 MHz | 104.35 MHz | 6,548 to 6,631 | 3,171 to 3,823 | 78 |

The worst combined path now starts at a bank output register (0.40 ns clock
to output) and ends at a reader's word register after 9.58 ns, of which 7.75
ns is routing. Before, it started at a DP16KD output (4.26 ns) and ended at
`staged_header` after 14.48 ns. A repeat of the buffer manager gave 102.46
MHz, so the figures move by about 5% between runs. The "before" column of
this table was measured again with the same wrapper and differs slightly from
the first table.

## Not checked

Out of context, nextpnr times only paths between flip-flops and block RAMs inside the unit. Paths that cross units are left to the full build. These include the segmenter's payload registers through the write multiplexer into the cell banks, the pair counters into the segmenter's admission check, and the scheduler's link reads through link_in and link_out. The whole shaper_core was synthesized but not placed. The combined run has 3.4% margin at 66.7 MHz, so the decode path should be watched in the full build.
