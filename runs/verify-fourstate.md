# Four-state run of the FPGA top level in Icarus

`fpga_top` was simulated in Icarus Verilog 13 with four-state logic to show that no control output is unknown after reset. Every register that the design does not reset or initialize starts as X, so a control flop without a reset shows up at the pins or at the ports of `shaper_core`. The run passed, and both bad copies failed on the signal whose reset had been removed.

`make -C verify fourstate` runs the design and the two bad copies, and it fails if the design fails or a bad copy passes. The three runs take about 45 s together with `-j3`.

The run was repeated with `make fourstate` at commit bc075b6, after the scheduler's eligibility became a register: the design passed, and the bad copies failed on `usb_wr_n` and on `core.tx_valid[0]` to `[3]` as before, in 3 min 14 s while other jobs shared the machine.

## Setup

The testbench (`verify/fourstate_tb.sv`) drives the 25 MHz reference clock, the four RXCs at 125 MHz, the four credit clocks at 75 MHz and the USB clock at 60 MHz, each with its own phase. The RGMII receive pins, the credit lanes and the USB status pins are held idle. The design has no reset pin, so reset ends when the system PLL has locked and the power-on count of the reset controller has run out. The testbench waits until every bit of `domain_rst_n` is high, lets 2 us pass, and then samples every checked signal every 997.3 ps for 30 us. The odd interval keeps the samples off the clock edges. The run ends with an error if the domains are not all out of reset within 60 us.

The ECP5 primitive models of the top-level testbench (`tb/ecp5`) compile in Icarus unchanged, so no copy of them was made.

| Signal | Checked |
|---|---|
| `rgmii<n>_txc`, `rgmii<n>_tx_ctl` | always |
| `rgmii<n>_txd` | while `rgmii<n>_tx_ctl` is high |
| `mdc` | always |
| `link<n>_clk`, `link<n>_lane` | always |
| `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_dqm` | always |
| `sdram_ba`, `sdram_a` | while `sdram_cs_n` is low |
| `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, `usb_siwu_n` | always |
| `shaper_core` `rst_n`, `reg_valid`, `reg_ack`, `trace_valid`, `trace_ready` | always |
| `shaper_core` `reg_write`, `reg_error` | while `reg_valid` or `reg_ack` is high |
| `shaper_core` `in_valid`, `in_ready`, `in_flush`, `rx_tick`, `rx_clock_lost`, `tx_valid`, `tx_ready`, `tx_flush`, `cell_sent`, `credit_valid`, `credit_tick`, each port | always |

`mdio` is not checked, because the MDIO block is not built and the pin is left undriven by design. `sdram_dq` and `usb_data` are data buses and are not checked.

## Icarus workarounds

Icarus cannot compile the core as written. `verify/icarus_rtl.py` therefore copies the FPGA sources, in the order of the root Makefile, into `build/verify/fourstate` and rewrites the constructs below into equivalent forms. Each rewrite must match exactly once, so a change in the RTL stops the run rather than passing over it. The rest of the design is simulated as written.

| Location | Icarus message | Rewrite |
|---|---|---|
| `secded.sv` 31, 32 | packed array parameters are not supported | `DATA_POSITION` and `PARITY_MASK` become 448-bit literals, computed from the code's bit placement and checked against data 1 with check byte 0x83 |
| `secded.sv` 27 | array index expressions must be constant (two variable indices into a packed array in `parity_masks`) | the function is dropped with the parameters |
| `secded.sv` 56 | assertion in `elab_lval.cc` (variable bit select of a struct member as target) | the flipped bits are collected in a vector and applied in one assignment |
| `segmenter.sv` 157, 158 | `inside` expressions are not supported | comparisons joined by `\|\|` |
| `segmenter.sv` 307, 315 | assignment requires an explicit cast | cast to `list_state_t` |
| `segmenter.sv` 300 to 302 | cannot evaluate VEC4 expression, then a crash | assignment patterns split into element assignments |
| `buffer_manager.sv` 122, 123, 135, 136, 190 and `cell_reader.sv` 42, 66 | assertion in `elab_expr.cc` (member of an element of an unpacked struct array) | the element is read into a temporary first |
| `shaper_core.sv` 203, 204, 214 | array slices are not supported for continuous assignment | each segmenter gets its own row of `pair_limit`, `pair_count` and `cell_words` |

Icarus also warns that constant selects in `always_comb` make the process sensitive to the whole vector, that `unique casez` in `core_registers.sv` is taken as a plain `casez`, and that the `$error` of the commit FIFO check in `scheduler.sv` cannot be synthesized. None of them changes the values simulated.

## Results

The figures below are from commit 5e46eff with uncommitted changes to `scheduler.sv` and `scheduler_select.sv` in the working tree. The same figures were seen on the previous `scheduler.sv`.

```
every domain out of reset at 12.980 us
checked 30082 samples from 14.980 us to 44.980 us, core cycle 1599
RESULT pass
```

The window reaches core cycle 1,599, so it covers the end of the schedulers' 1,024 initialization cycles and the first 143 decision slots of each scheduler.

| Run | Change | Result |
|---|---|---|
| design | none | pass, no unknown sample |
| `bad_pin` | reset of `wr_n` removed from `usb_bridge.sv` line 104 | fail, `usb_wr_n` is x from 14.980 us |
| `bad_core` | reset of `staged` removed from `cell_reader.sv` line 99 | fail, `core.tx_valid[0]` to `[3]` are x from 14.980 us |

## Not checked

The run is idle. No frame, credit message or host request is offered, so a control flop that is reset but later loaded from an unknown data register would not be seen. The check covers the rewritten copy of five core files, not the files themselves, although each rewrite is a plain change of form. Unknown values inside the design that do not reach a checked signal in the window are not reported.

## Rerun

The run was repeated at commit d510b96, after the scheduler's area change. The design passed and both bad copies failed on the signal whose reset had been removed.
