# Cell shaper FPGA prototype

This is the pre-silicon FPGA prototype of the cell shaper of a carrier-Ethernet
fabric interface chip, on an LFE5U-85F (speed grade 8, CABGA756). Four gigabit
RGMII ports bring in frames, which are classified into 8 classes by 128
destinations, cut into cells of 64 payload bytes and an 8-byte header, and held
in a buffer of 2,048 cells with SECDED on every 64-bit word. Four schedulers,
one per fabric port, shape 1,024 queues each with nested token buckets refilled
from a calendar, and send the cells on four source-synchronous LVDS links of
four 8b/10b lanes at 600 Mb/s with a credit lane coming back. The core is
written as the ASIC will have it and runs at 50 MHz.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | behaviour of every unit, sizes and margins |
| doc/interface.rst | pins, core ports, formats, registers, outcomes of requests that meet |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/pins.rst | pin and bank plan |
| doc/clocks.rst | clock and reset plan, clock-domain crossings |
| doc/protocol_models.rst | Murphi models of the credit protocol and the pick pipeline |

## Building and testing

The test command is `make test`, which `.ci/run` calls after installing what it
needs. It lints the RTL, checks the documents and the pin plan, runs the model's
short conformance cases, runs the top-level testbench on short traffic,
synthesizes the whole design, places, routes and packs it, and runs the
planted-bug checks. Its last line gives the number of passed and failed steps.

| Target | Runs | In CI |
|---|---|---|
| `make test` | all CI steps | yes |
| `make model` | Murphi models (installs nothing; needs Debian's rumur) | no |
| `make conformance-full` | full conformance report of the model | no |
| `make tb-full` | full-length testbench runs | no |
| `make seeds` | place and route on four seeds side by side, timing summary | no |
| `make release` | every full-size result from a clean checkout | no |

`build/` holds every generated file and is not committed.

## Status

The status below is kept with each landing.

## Known issues

Every missed target, failing test and part not yet built is listed here.
