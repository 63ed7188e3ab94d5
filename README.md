# ventoux-mac

ventoux-mac detects and corrects motion artifacts in one 160-column strip of a
640 x 480 multi-tap iToF sensor. Each pixel arrives as eight 12-bit tap samples
from two subframes and leaves as a 16-bit phase, a 12-bit amplitude, an 8-bit
confidence and a 2-bit class, one pixel per cycle of the 137 MHz pixel clock.
A consistency check and a classifier mark each pixel static or moving, a
weighted solver re-estimates I and Q from the consistent tap pairs, five
line-buffer SRAMs hold a 5 x 7 window in which low-confidence pixels are filled
from their neighbours, and a CORDIC gives phase and amplitude. The block is
hardened once in IHP SG13G2 and abutted four times on the chip, exchanging halo
columns with its neighbours over flop-to-flop links on its west and east edges.

![Placed layout](doc/images/placed.png)

The picture is the placed block of run 002: the SRAM column on the west edge,
the pixel input, AXI4-Lite and scan pins on the north edge, the exchange pins
at matched heights on the west and east edges, and the results on the south
edge.

## Status

The design is **not signed off**. It is placed on its floorplan with setup met
at the slow corner; the clock tree, routing and the full sign-off run are the
open work. The figures below come from commit b986d7f unless a row names
another run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.299 ns | setup WNS +0.960 ns, ideal clocks | 002 placement |
| throughput, one 480-row strip at L = 176 | < 95,899 cycles (0.7 ms) | 85,031 cycles (0.621 ms) | bench workload |
| pixel latency, fixed, every instance | <= 3L + 40 | 2L + 216, checked on every result | bench, all runs |
| outline | height 1.25 x width, 53% start | 1279.68 x 1599.60 um, 53.0% | 002 placement |
| standard cells (planned about 31,000) | size bar 93,000 | 25,042 synthesized, fill width 7 | 001, 002 |
| mutants caught | 85% / 70% control | 28 of 30 / 19 of 20 | CI function run |
| coverage, lines and branches | 90% / 90% | 99.65% / 98.1% before two exclusions | coverage run |
| clock insertion delay and skew | 2.2-2.7 ns, 0.6 ns | open | clock tree stage |
| hold, fast corner | >= 0 | open (-0.431 ns before the tree) | 002 placement |
| input and output budgets | pix 3.65, res 2.9, exchange 2.55, AXI 7.3 ns | met at placement with ideal clocks | 002, early sign-off |
| static IR drop | 3% per rail | open | full sign-off |
| Liberty models vs routed block | within 3% | open | views |
| two abutted instances, exchange links | setup and hold met | open | abutted timing |

## Building and testing

The test command is `make ci`. It runs the model's self-checks, the sign-off
command on the design, the testbench and its mutants, the flow through global
placement, the equivalence proof of the placed netlist against the RTL, the
four-state reset and scan shift simulations, the early sign-off run of the
placed constraints and the floorplan rule check, and prints `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make bench` | the testbench's runs on the RTL |
| `make place` | synthesis, floorplan, scan and placement |
| `make cts route finish views` | clock tree, routing, GDS and the hand-off views |
| `python3 model/gen_cases.py` | regenerates the bench cases from the reference model |

Build output goes to `build/`. The tools that run each step, and their
versions, are listed in [tools/README.rst](tools/README.rst). The project needs
the installed sign-off command `signoff`, which judges the design from
`signoff/ventoux_mac.toml` and the locked limits in
`signoff/ventoux_mac.limits.toml`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, reset and scan benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finish scripts |
| `scripts/` | the project's own layout, timing and floorplan checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and tool notes |
