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

![Routed layout](doc/images/routed.png)

The picture is the routed block of run 005: the SRAM column on the west edge,
the pixel input, AXI4-Lite and scan pins on the north edge, the exchange pins
at matched heights on the west and east edges, and the results on the south
edge.

## Status

The block is **signed off**: the sign-off command gave `SIGNOFF PASS` (29
checks passed, both modes, slow, typical and fast corners) on a clean rebuild
of commit fc75779 from synthesis to GDS, and every one of the project's own
checks passed on the same build (run 005 in `runs/`). `make signoff` from a
clean checkout of commit f2c9346 repeated it exactly, with the sign-off record
check passing too (run 006). The later commits change only documents, records
and the pin-order view. The RTL and the outline are frozen.

The targets of the specification against the measured figures are given below.
Every figure comes from run 005 (commit fc75779) unless the row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.299 ns | setup slack +0.879 ns | sign-off |
| hold, fast corner, 50 ps uncertainty | >= 0 | +0.123 ns | sign-off |
| scan shift, 25 MHz | 40 ns | setup +21.85 ns, hold +0.123 ns | sign-off |
| clock insertion delay, every sink incl. 10 SRAM pins | 2.2 to 2.7 ns | clk 2.227 to 2.694 ns, aclk 2.555 to 2.574 ns | own clock check |
| clock skew | 0.6 ns | clk 0.467 ns, aclk 0.018 ns | own clock check |
| input and output budgets (pix 3.65, res 2.9, exchange 2.55, AXI 7.3 ns) | met | met, port registers within 0.067 ns of the mean | sign-off |
| exchange pins flop to pin, no logic | none | 66 outputs and 66 inputs, buffers only | own exchange check |
| two abutted instances, exchange links | setup and hold met | hold +0.362 ns (netlists), +0.452 ns (views) at fast; setup +4.63 ns at slow | own abutted check |
| Liberty views against the routed block | within 3% | all 718 arcs within 3% at each corner | own Liberty check |
| static IR drop | 3% per rail (block share 1.5%) | 0.062% (0.75 mV) | sign-off |
| throughput, one 480-row strip at L = 176 | < 95,899 cycles (0.7 ms) | 85,031 cycles (0.621 ms) | bench workload |
| pixel latency, fixed, every instance | <= 3L + 40 | 2L + 216, checked on every result | bench, all runs |
| outline | height 1.25 x width, 53% start | 1279.68 x 1599.60 um, 53.0% | floorplan check |
| standard cells (planned about 31,000, bar 93,000) | | 25,124 synthesized, fill width 7 | sign-off, run 001 |
| power, workload at 137 MHz | | 66.0 mW | sign-off |
| coverage, lines and branches | 90% / 90% | 99.65% / 99.05%, with two listed exclusions | sign-off |
| mutants caught | 85% / 70% in control | 29 of 30 / 19 of 20 | sign-off |
| DRC, LVS, antennas, routing | clean | clean (kit's main DRC rules; the extra rules passed in run 004a) | sign-off |

Weaknesses that are known and left as they are:

- Two figures of the plan are missed, with no target of the requirements
  depending on them: the SRAM clock pins lead the flops by 0.29 to 0.32 ns
  against a planned 0.3 to 0.4 ns, and the 132 exchange flops spread 53 ps at
  the slow corner against about 30 ps (23 ps at the fast corner).
- The clk sinks end 6 ps inside the 2.7 ns insertion limit.
- The sign-off command holds the block to 3% of IR drop; the 1.5% share of the
  block is compared by hand in run 005.
- Two mutants of the draw survive (a term of the fill's clock-gate enable and
  a redundant line-start term); no legal input reaches either, since the
  window burst is continuous and a registered frame start implies a line
  start. Three uncovered lines of the solver's saturation are reached by no
  legal input either, and are excluded with that reason.
- The four-state reset simulation runs on the RTL and the synthesized
  netlist. On the stitched layout netlist, five scan_out pins stay unknown
  after reset in the functional mode, because those chains end on datapath
  flops without a reset; scan_out carries nothing in that mode.
- The extra DRC rules of the kit are left out of routine runs, as a release of
  a block over 10,000 cells does; they passed once, in run 004a.

## Building and testing

The test command is `make ci`. It runs the model's self-checks, the sign-off
command on the design, the testbench, its coverage and mutants, the flow
through global placement, the equivalence proof of the placed netlist against
the RTL, the four-state reset and scan shift simulations, the early sign-off
run of the placed constraints and the floorplan rule check, and prints
`N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | the flow to GDS and the views, the sign-off command, then the own checks |
| `make bench` | the testbench's runs on the RTL |
| `make place`, `make cts route eco finish` | the flow by stages |
| `make views` | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC |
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finish scripts |
| `scripts/` | the project's own layout, timing and floorplan checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and tool notes |
