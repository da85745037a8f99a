# I/O budget fixes after release 1.0

Release 1.0 (commit 48a5112) failed `make io-budget` on three misses: RGMII
receive port 3 hold at -0.28 ns, USB bridge input hold at -1.09 ns and USB
bridge output setup at -3.89 ns. The fixes are in the design, and no assumed
figure of the release was changed. The run that signs them off is seed 5 at
commit 0409599, placed and routed with `make pnr BUILD=build/run3` (the
sign-off settings of `scripts/pnr.sh`, nextpnr-ecp5 0.11.1, Yosys 0.69),
followed by `make io-budget BUILD=build/run3`, which passed with synthesis and
routing up to date.

## USB bridge

The bridge's registers sat in the fabric behind the clock network of
`usb_clk`. The network puts the FPGA's edge up to 2.75 ns after the clock at
its pin, while the bridge may change its outputs 0.8 ns after its edge, which
cost the input hold. The outputs then left through logic and an output buffer
on that late clock, which cost the output setup. Flops in the I/O cells alone
do not close it: with the assumed figures an output from an I/O cell flop on
the network clock still arrives 9.05 ns after the bridge's edge against the
8.67 ns the bridge allows, and an input flop on that clock misses hold by
2.2 ns. The other clock edge does not fit either, because the output window
needs a lead of 0.5 to 5.5 ns and the falling edge gives 7.5 to 9.2 ns.

Every bridge pin now passes a flop in its I/O cell, on `bridge_clk`, which
the fourth PLL (EHXPLL_LR) makes from `usb_clk` with CLKOS 12.71 ns behind
CLKOP, that is 3.96 ns ahead. `usb_clk` reaches the PLL over a dedicated
route (0.250 ns). The lead was chosen so that the input hold and the output
hold come out about equal. The USB domain is held in reset until the PLL
locks. Because the inputs now arrive a cycle later, the bridge parses each
request byte a cycle after the pins, asks with RD# only for bytes that the
request still certainly owes (so it never reads into the next request, which
the USB reset handshake needs), and offers answer bytes on consecutive edges
before it sees TXE# for the edge before. A byte refused by TXE# is offered
again alone, and the two last offered bytes are held until taken. This keeps
the 60 MB/s rate and rests on a new assumed figure: TXE#, once high, stays
high for at least two edges. The first request byte after a USB reset is now
read in cycle 3 instead of 2 (interface specification and testbench updated).
The pin flops sit in `fpga_top`, as the SDRAM and MDIO flops do, so that the
bridge still places out of context.

## RGMII receive port 3

RXC of port 3 enters on E17 (PCLKT1_1). A breadth-first search of nextpnr's
routing graph from the pad output found the top DCCAs four steps away from
C17, A17 and A18, seven steps away from E17, and none within five steps of
the other free clock-capable pins of the top banks (A16, B16, D18, F18, C18,
F17), so no pin move gives port 3 the route of the other ports. Its data and RX_CTL
pins now pass a 39-tap DELAYG in their I/O cells. `io_delays.py` writes the
taps of every delayed I/O cell and `io_budget.py` adds them at an assumed 20
to 30 ps a tap, together with the routed `INDD` to `DI` arc (0.100 ns). The
clock pin's arc still varies with the routing: 0.934 ns in the release and at
0409599, 1.474 ns at 79d63c6. Both margins stay positive from 0.52 to 1.53 ns.

## Report lines

```
## RGMII receive 3
routed: clock pin to DCCA 0.934 ns
routed: data pad to IDDRX1F 1.320 ns
| setup, PHY clock delay off | clock 1.11 after the pins | 0.60 + 0.10 | 0.41 |
| hold, PHY clock delay off | next change 3.40 | 2.50 + 0.30 | 0.60 |

## USB bridge
routed: clock pin to PLL 0.250 ns
routed: PLL to DCCA 0.150 ns
routed: CLKOS ahead of usb_clk (PLL setting) 3.958 ns
| bridge to FPGA, setup | 7.40 | 14.01 | 6.61 |
| bridge to FPGA, hold | 0.85 | -0.26 | 1.11 |
| FPGA to bridge, setup | 5.74 | 16.67 - 8.00 | 2.93 |
| FPGA to bridge, hold | 1.04 | 0.00 | 1.04 |
```

Every clock met its target after 54 router2 iterations, and nextpnr printed no
hold section (`scripts/timing_summary.py`, MHz): core 53.29 (target 50),
Ethernet transmit 170.56, word clocks 187.13 and 155.40, SDRAM 130.70, RXC
159.64 to 190.44, credit clocks 113.11 to 121.51, USB (`bridge_clk`) 100.76,
reference 110.42. The design uses 4 of 4 PLLs, 73 IOLOGIC (60 before),
58,600 TRELLIS_COMB cells and 36,969 flops. `scripts/crossing_check.py` passed on this
run with `bridge_clk` in the USB domain.

| Budget, ns | Release 48a5112 | 0409599 |
|---|---|---|
| RGMII receive 3, setup | 1.68 | 0.41 |
| RGMII receive 3, hold | -0.28 | 0.60 |
| USB bridge to FPGA, setup | 2.53 | 6.61 |
| USB bridge to FPGA, hold | -1.09 | 1.11 |
| FPGA to USB bridge, setup | -3.89 | 2.93 |
| FPGA to USB bridge, hold | 6.45 | 1.04 |
| LVDS lane skew | 0.00 | 0.00 |

Every other budget has the figures of the release.

Seed 1 at the same commit (`make pnr BUILD=build/run3 SEED=1`) also met every
clock (core 52.10 MHz, USB 91.77 MHz, no hold section) and every budget.
Its RGMII port 3 clock pin arc was 0.779 ns, which gives 0.26 ns setup and
0.75 ns hold; the USB bridge figures equal those of seed 5.
`scripts/crossing_check.py` passed on seeds 5 and 1 together.

## What failed on the way

- The first placement failed to pack the flop of OE# into its I/O cell,
  because synthesis had merged each strobe's pin flop with its copy in the
  bridge, even a copy kept inverted. Keeping the bridge's state flops as well
  as the pin flops fixed it.
- A first version offered an answer byte only on every second edge, which is
  safe without any assumption on TXE#. Configuration then took about 22%
  longer, and in `reset_first_cycle_core` the reconfiguration after the first
  core reset (234 us) ran into the second reset 230 us later: three links
  reported a frame without its last cell. That version was replaced.
- The first version that offered on consecutive edges replayed the refused
  byte and its successor together, and the testbench caught answers out of
  order at the end of a TXE# stall (`USB answer starts with 0x8 instead of
  0x5A`): a byte offered to the last stalled edge was refused while the next
  one went. The bridge now offers a second byte only after an edge with TXE#
  low.
- `pause_unplug` and `pause_rx_reset` then failed their premise, because
  traffic starts later (258 against 226 us) and at 130 us port 0 fell below
  its PAUSE threshold before the refresh that they wait for. Their events now
  start at 140 us; pause_unplug failed from 120, 125 and 130 us and passed
  from 135, 140 and 150 us, and pause_rx_reset failed from 130 us and passed
  from 135, 140 and 145 us.
- With its pin flops inside it, `usb_bridge` could not be placed out of
  context (`Failed to pack flipflop 'wr_n_TRELLIS_FF_Q'`). The flops moved to
  `fpga_top`, and the bridge alone then met 148.28 MHz against its 80 MHz
  target. The routed run at 79d63c6, before the move, met every budget too.
- The four-state run's bad copy, which dropped the reset of the WR# flop, no
  longer failed, since the pin flop now takes a value on every edge. It now
  drops the reset of the bridge's own write strobe state and fails on
  `usb_wr_n` as required.

## Run and not run

Run on the final RTL: `make lint`, `make pins`, `make tb` (short set, JOBS=2,
82 of 82 passed), `make fourstate` (design, bad pin and bad core as
required), `python3 scripts/io_budget.py --self-test`,
`python3 scripts/crossing_check.py --self-test` and `scripts/check_docs.py`. Not run: seeds 2 and 3 (`make seeds` as a whole), the full
testbench set, line coverage, the netlist smoke test, `make ooc` for the other
units and a release run. The assumed figures of the PLL phase (plus or minus
0.5 ns), the DELAYG tap (20 to 30 ps) and TXE# staying high for two edges are
not confirmed from any data sheet; a bridge chip that raised TXE# for a
single edge could receive a byte ahead of the one before it. The paths from
the bridge's input flops through its offer logic to its output flops are one
bridge cycle long and, like every path into or out of an I/O cell, are timed
by no report.
