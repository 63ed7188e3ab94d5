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

The picture is the routed block of run 007: the SRAM column on the west edge,
the pixel input, AXI4-Lite and scan pins on the north edge, the exchange pins
at matched heights on the west and east edges, and the results on the south
edge.

## Status

This is **release 1.0** of the block, commit b83656c, tagged `v1.0`, and it
is **signed off**. A clean checkout of that commit rebuilt everything with
`make signoff`, which gave `SIGNOFF PASS` (30 checks, both modes, slow,
typical and fast corners) and passed every one of the project's own checks,
and the release sign-off (`signoff run --release`) passed on the same build
(run 008). Its figures equal those of run 007 on commit 232580b, whose
layout it rebuilt exactly. Later commits change only documents and run
records. The RTL and the outline are frozen.

Closed in this release: the clock insertion window with at least 50 ps to
spare at both ends on the sign-off's parasitics, the IR-drop share of the
block judged by sign-off, the four-state reset check on the routed netlist,
the two-instance timing check seen to fail on planted links, the flow's
extraction matched to sign-off's, self-contained hand-off constraints for
each mode with their check, the antenna figures of the LEF checked and
antenna diodes on the exchange inputs, and the integration notes' measured
figures and power by mode.

The targets of the specification against the measured figures are given
below, from runs 007 and 008 (the same figures) unless a row says
otherwise.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.299 ns | setup slack +0.539 ns | sign-off |
| hold, fast corner, 50 ps uncertainty | >= 0 | +0.129 ns | sign-off |
| scan shift, 25 MHz | 40 ns | setup +21.59 ns, hold +0.129 ns | sign-off |
| clock insertion delay, every sink incl. 10 SRAM pins | 2.2 to 2.7 ns, 50 ps inside both ends | clk 2.302 to 2.622 ns, aclk 2.487 to 2.510 ns | own clock check on sign-off's parasitics |
| clock skew | 0.6 ns | clk 0.320 ns, aclk 0.022 ns | own clock check |
| input and output budgets (pix 3.65, res 2.9, exchange 2.55, AXI 7.3 ns) | met | met, port registers within 0.055 ns of the mean | sign-off |
| exchange pins flop to pin, no logic | none | 66 outputs and 66 inputs, buffers only, a diode on each input | own exchange check |
| two abutted instances, exchange links | setup and hold met | hold +0.412 ns (netlists), +0.503 ns (models) at fast; setup +4.626 ns at slow | own abutted check |
| Liberty views against the routed block | within 3% | all 718 arcs within 3% at each corner | own Liberty check |
| static IR drop | 1.5% per rail, the block's share of 3% | 0.071% (0.85 mV) | sign-off |
| throughput, one 480-row strip at L = 176 | < 95,899 cycles (0.7 ms) | 85,031 cycles (0.621 ms) | bench workload |
| pixel latency, fixed, every instance | <= 3L + 40 | 2L + 216, checked on every result | bench, all runs |
| outline | height 1.25 x width, 53% start | 1279.68 x 1599.60 um, 53.0% | floorplan check, sign-off goal |
| standard cells (planned about 31,000, bar 93,000) | | 25,124 synthesized, fill width 7 | sign-off, run 001 |
| power at 137 MHz, typical corner | | 66.4 mW workload; 13.0 mW blanking or disabled | sign-off; `make power-modes` |
| coverage, lines and branches | 90% / 90% | 99.65% / 99.05%, with two listed exclusions | sign-off |
| mutants caught | 85% / 70% in control | 29 of 30 / 19 of 20 | sign-off |
| DRC, LVS, antennas, routing | clean | clean (kit's main DRC rules) | sign-off |

Known misses and weaknesses, left as they are:

- One figure of the plan is missed, with no target of the requirements
  depending on it. The SRAM clock pins lead the flops' mean by 0.21 ns,
  against the plan's 0.3 to 0.4 ns, because a larger lead does not fit the
  window with the flops' spread. The plan's other figure missed before,
  the exchange flops within about 30 ps, is now met (30 ps at the slow
  corner, 19 ps at the fast one).
- Two mutants of the draw survive: a term of the fill's clock-gate enable
  and a redundant line-start term. No legal input reaches either, since the
  window burst is continuous and a registered frame start implies a line
  start. Three uncovered lines of the solver's saturation are reached by no
  legal input either, and are excluded with that reason.
- The CORDIC is exactly as specified, with 4 guard bits, so its phase error
  grows at small amplitude: at most 2.6 LSB of a 2^-16 turn above an
  amplitude of 2,048, 36.7 LSB between 64 and 127, and up to 805 LSB
  (4.4 degrees) at amplitudes below 8 (`python3 model/cordic_error.py`). A
  normalized CORDIC would be more accurate but would change the bit-exact
  definition.
- In functional mode some scan_out pins of the routed netlist stay unknown
  after reset, because the stitched chains end on datapath flops without
  a reset. scan_out carries nothing in that mode, so the four-state check
  leaves it out on the routed netlist, and checks it on the RTL and the
  synthesized netlist.
- Equivalence is proved with scan_en and test_mode held at 0. Scan capture
  mode is not proved; the shift through every chain is simulated.
- The Liberty views give one clock-to-output arc per output, which is exact
  for the flop-driven exchange outputs and pessimistic on the minimum delay
  of outputs behind logic (the AXI ready and valid outputs).
- The hand-off SDC files are exact for setup at the slow corner and hold at
  the fast corner; for the other two cases the chip must rewrite the port
  delays (integration notes, section 5.3).
- The capture registers of the five SRAMs spread about 0.18 ns behind one
  clock gate, which sets the late end of the insertion window.
- The extra DRC rules of the kit are left out, as a release of a block over
  10,000 cells does; they passed once, in run 004a.
- The antenna ratio of abutted exchange pairs was estimated once, by a
  script outside the project; the exchange inputs now carry diodes.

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
| `make views` | GDS, LEF with antenna figures, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode, pin order |
| `make power-modes` | power of the routed block in workload, blanking, disabled and reset |
| `make report-sram-pins` | setup and hold slack at the SRAM pins |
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
