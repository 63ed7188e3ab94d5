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

The picture is the routed block of run 010: the SRAM column on the west edge,
the pixel input, AXI4-Lite and scan pins on the north edge, the exchange pins
at matched heights on the west and east edges, and the results on the south
edge.

## Status

This is **release 1.1** of the block, commit 5e755f4 (tag `v1.1`). The
sign-off command passes it: `signoff run --release` on the release build
and `make signoff` from a clean checkout of that commit both gave `SIGNOFF
PASS` (30 checks, both modes, slow, typical and fast corners; runs 010 and
011). It is **not signed off in full**, because three items of the
project's own checks stand open in `signoff/pending`: two idle power
targets of this release, two arcs of the Liberty check, and the spread of
the exchange registers (see below). Every other own check of `make
signoff` passed. Release 1.0 is commit b83656c (tag `v1.0`) and rebuilds
from it (run 008).

Release 1.1 cuts the block's power while it idles. In release 1.0 the 13
datapath clock gates closed between frames, but 1,731 registers outside them
and their clock trees still drew 12.96 mW when the block was enabled but
idle, disabled or in reset (run 009 has the split). Release 1.1 adds 19
clock gates, each with its enable registered beside it (and the domain's
reset, where its registers reset), over the register
sets, the front end, the exchange halo, the line buffer's and the results'
control and the valid bits, and keeps the exchange pin registers on the free
clock (specification section 11.1). The pins, the outline and the pixel
latency are unchanged. With the gates came three fixes of the closure:
the line buffer registers its row start beside its timers, which removes
release 1.0's worst setup path, the flow keeps data nets to a transition of
0.60 ns, and every stage estimates vias with the technology LEF's
resistance.

The targets of this release against their figures, from run 010
(`make power-modes` on the release build, typical corner), are given in
this table.

| target of release 1.1 | limit | release 1.0 | release 1.1 | state |
|---|---|---|---|---|
| workload power, sign-off's figure | 63.1 mW | 66.4 mW | 59.55 mW | met |
| blanking (enabled, no frame) | 4.0 mW | 12.96 mW | 4.14 mW | missed, pending |
| disabled | 3.0 mW | 12.96 mW | 3.17 mW | missed, pending |
| disabled, pixels arriving | 3.5 mW | 13.51 mW | 3.44 mW | met |
| reset | reported | 12.94 mW | 11.09 mW | gates stay open through reset |

The two idle targets were missed in three builds that each gated more (run
009: blanking 4.83, 4.15 and 4.32 mW, disabled 5.18, 3.29 and 3.20 mW).
What remains is set by the requirements and the interface: the 132 exchange
pin registers must run on the free clock (about 1.0 mW with their leaf
buffers), the tap input register must clock while the block is enabled,
because a frame mark and its column 0 can come in any cycle (about 0.9 mW
with its subtree, in blanking only), and the tree trunk that brings both
clocks to the 2.2 ns insertion window and to the 32 gates runs in every
mode. The reset mode draws 11.09 mW because every gate in front of registers
that reset takes the domain's reset as an enable and stays open for the
whole reset; passing only the first reset edge would need the
synchronizer's first stage, which may feed nothing but its second.

The targets of the specification against the measured figures of run 010
are given below.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.299 ns | setup slack +0.616 ns | sign-off |
| hold, fast corner, 50 ps uncertainty | >= 0 | +0.136 ns | sign-off |
| scan shift, 25 MHz | 40 ns | setup +22.06 ns, hold +0.136 ns | sign-off |
| clock insertion delay, every sink incl. 10 SRAM pins | 2.2 to 2.7 ns, 50 ps inside both ends | clk 2.305 to 2.580 ns, aclk 2.500 to 2.544 ns (105 and 120 ps inside) | own clock check on sign-off's parasitics |
| clock skew | 0.6 ns | clk 0.275 ns, aclk 0.044 ns | own clock check |
| input and output budgets (pix 3.65, res 2.9, exchange 2.55, AXI 7.3 ns) | met | met | sign-off |
| exchange pins flop to pin, no logic | none | 66 outputs and 66 inputs, buffers only, a diode on each input | own exchange check |
| two abutted instances, exchange links | setup and hold met | hold +0.400 ns (netlists), +0.491 ns (models) at fast; setup +4.333 ns at slow | own abutted check |
| Liberty views against the routed block | within 3% | 716 of 718 arcs within 3% at each corner; 2 AXI input arcs 3.6 to 5.8% pessimistic (missed, below) | own Liberty check |
| static IR drop | 1.5% per rail, the block's share of 3% | 0.064% (0.77 mV), worst rail | sign-off |
| throughput, one 480-row strip at L = 176 | < 95,899 cycles (0.7 ms) | 85,031 cycles (0.621 ms) | bench workload |
| pixel latency, fixed, every instance | <= 3L + 40 | 2L + 216, checked on every result | bench, all runs |
| outline | height 1.25 x width, 53% start | 1279.68 x 1599.60 um, unchanged | floorplan check, sign-off goal |
| standard cells (planned about 31,000, bar 93,000) | | 25,706 synthesized | sign-off |
| coverage, lines and branches | 90% / 90% | 99.68% / 97.55%, with one listed exclusion | sign-off |
| mutants caught | 26 of 30 / 14 of 20 in control | 28 of 30 / 17 of 20 | sign-off |
| DRC, LVS, antennas, routing | clean | clean (kit's main DRC rules) | sign-off |

Known misses and weaknesses, left as they are:

- Blanking draws 4.14 mW against the release's target of 4.0 mW, and a
  disabled block 3.17 mW against 3.0 mW, after three builds that each
  gated more (run 009). The limits are described above; both stand as
  pending.
- The Liberty check, without its former 10 ps floor, fails two arcs of 718
  at each corner: the hold of `s_axi_araddr[2]` (view 1.177 ns against
  1.113 ns in the block at the slow corner, 5.8%) and the setup of
  `s_axi_wstrb[0]` (-0.598 ns against -0.629 ns, 4.8%). Both views are
  pessimistic, so the chip's timer pads more than needed. The block's own
  timer, reading the same parasitics with the kit's Liberty instead of the
  platform's copy, gives 1.164 ns for the first, 1.1% from the view; a
  model written by the open timer from the netlist was further off (7
  arcs). Release 1.0 had every arc within 3%. This stands as pending.
- The exchange registers spread 43 ps at the slow corner (22 ps at the
  fast one, where the links' hold is judged), against the plan's "about
  30 ps" and release 1.0's 30 ps. The balance of their leaf buffers by
  swaps cannot move a whole side by less than one cell size; the links
  hold by +0.400 ns between two instances.
- The ECO still adds about 530 hold buffers (509 in release 1.0). Estimating
  vias with the LEF's resistance in every stage did not lower the count on
  the gated design: the repair also pads endpoints that already meet the
  margin (run 010).
- The SRAM clock pins lead the flops' mean by 0.20 ns, against the plan's
  0.3 to 0.4 ns, because a larger lead does not fit the window with the
  flops' spread.
- Five mutants of the draw survive, and no legal input reaches any of
  them. Three are new with the gates: the two read timers swapped, which is
  symmetric; the border word's gate opened on every solved word, which only
  costs power; and one term of the CORDIC's valid gate inverted, which the
  other valid bits cover because the fill sends its words in runs of 160.
  Two are from release 1.0: a term of the fill's clock-gate enable and a
  redundant line-start term.
- The CORDIC is exactly as specified, with 4 guard bits, so its phase error
  grows at small amplitude: at most 2.6 LSB of a 2^-16 turn above an
  amplitude of 2,048, 36.7 LSB between 64 and 127, and up to 805 LSB
  (4.4 degrees) at amplitudes below 8 (`python3 model/cordic_error.py`).
- In functional mode some scan_out pins of the routed netlist stay unknown
  after reset, because the stitched chains end on datapath flops without
  a reset. The four-state check leaves scan_out out on the routed netlist
  and checks it on the RTL and the synthesized netlist.
- Equivalence is proved with scan_en and test_mode held at 0. Scan capture
  mode is not proved, and resets in test mode are not simulated; the shift
  through every chain is simulated with every gate forced open.
- The Liberty views give one clock-to-output arc per output, pessimistic
  on the minimum delay of outputs behind logic (the AXI ready and valid
  outputs), and their input pins carry the flow's 0.60 ns transition limit.
- The hand-off SDC files are exact for setup at the slow corner and hold at
  the fast corner (integration notes, section 5.3).
- The model's transfer of the staged set takes the first aclk edge after a
  frame mark, where the RTL takes the second for a mark on an odd pixel
  cycle; both are inside the specification, and the bench cases avoid the
  edges where the two differ.
- The idle power figures rest on the kit's typical SRAM model, which gives a
  disabled SRAM's clock no power, so the idle figures are estimates.
- The extra DRC rules of the kit are left out, as a release of a block over
  10,000 cells does; they passed once, in run 004a.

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
| `make power-modes` | power of the routed block in workload, blanking, disabled and reset, against the targets of release 1.1 |
| `make power-split` | power of each mode by unit, clock gate, register group and clock-tree level |
| `make report-gate-enables` | setup and hold slack at every clock-gate enable |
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
