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

The picture is the routed block of run 013c, the build of release 1.2: the
SRAM column on the west edge, the pixel input, AXI4-Lite and scan pins on
the north edge, the exchange pins and their registers at matched heights on
the west and east edges, and the results on the south edge.

## Status

This is **release 1.2** of the block, commit d60cf83 (tag `v1.2`). It is
signed off: `signoff run --release` on the release build (run 013c, built
from an empty build folder) gave `SIGNOFF PASS` with exit status 0, and
`make signoff` from a clean checkout of d60cf83 (run 014) rebuilt the same
layout, gave `SIGNOFF PASS` and ended with exit status 0, every own check
passing. No item is pending, so the project has no `signoff/pending`
file. The runs are recorded in "Runs 013 and 014: release 1.2" under
`runs/`.

Release 1.1 is commit 5e755f4 (tag `v1.1`) and release 1.0 is commit
b83656c (tag `v1.0`). Both were rebuilt from their commits beside run 014
and gave `SIGNOFF PASS` with their recorded figures; release 1.1's `make
signoff` still ends with exit status 2 on the two Liberty arcs that this
release closes, as it did when it was released.

Release 1.2 closes what release 1.1 left open:

- **Idle power, by the clock tree.** The `clk` tree is split at its root:
  a free branch feeds the registers that must run while the block is
  disabled (the 132 exchange registers, the gates' open registers, the line
  marks and the reset synchronizer), and a root gate, with its enable
  registered beside it, feeds the 31 other `clk` gates and closes while the
  block is disabled. The tap input register has a gate of its own, opened
  by `pix_valid` at the pin, the registered line mark or the running line
  (specification section 11.1). Blanking fell from 4.14 to 3.77 mW and a
  disabled block from 3.17 to 2.58 mW.
- **Exchange registers within 30 ps.** Each exchange bit's two registers
  stand in the row of its pins, and their clock is a branch of its own
  built as two mirrored halves, cell for cell and routed alike
  (specification section 13). Their spread at the slow corner fell from 43
  to 14 ps.
- **Liberty views within 3%.** The router's timer, when writing the models,
  took two inputs of a gate that carry one signal as switching together;
  the models are now written with each input timed alone. A port buffer
  165 um from its pin put one fast arc 7.3% off, and port buffers now stand
  within 40 um. All 718 arcs lie within 3% at the three corners.
- **ECO hold repair to its margin.** The router's hold repair padded every
  endpoint to about 0.14 ns; the ECO now repairs only those below its own
  margin of 0.115 ns, which cut its hold buffers from 531 to 74.

The pins, the outline, the pin-order file and the pixel latency are
unchanged.

The targets of release 1.2 against their figures, from run 013c, are given
in this table.

| target | limit | release 1.1 (run 010) | release 1.2 (run 013c) | state |
|---|---|---|---|---|
| workload power, sign-off's figure | 63.1 mW | 59.55 mW | 60.37 mW | met |
| blanking (enabled, no frame), `make power-modes` | 4.0 mW | 4.14 mW | 3.77 mW | met |
| disabled | 3.0 mW | 3.17 mW | 2.58 mW | met |
| disabled, pixels arriving | 3.5 mW | 3.44 mW | 2.86 mW | met |
| reset | reported | 11.09 mW | 10.68 mW | gates stay open through reset |
| Liberty views against the routed block, three corners | within 3% | 716 of 718 | 718 of 718 | met |
| exchange registers' spread, slow corner | about 30 ps | 43 ps | 14 ps (6 ps at fast) | met |
| ECO hold buffers | only below the margin | 490 + 41 | 74 | met |

The targets of the specification against the measured figures of run 013c
are given below.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.299 ns | setup slack +0.591 ns | sign-off |
| hold, fast corner, 50 ps uncertainty | >= 0, +0.1 ns kept | +0.115 ns | sign-off |
| scan shift, 25 MHz | 40 ns | setup +21.93 ns, hold +0.115 ns | sign-off |
| clock insertion delay, every sink incl. 10 SRAM pins | 2.2 to 2.7 ns, 50 ps inside both ends | clk 2.309 to 2.575 ns, aclk 2.481 to 2.528 ns (109 and 125 ps inside) | own clock check on sign-off's parasitics |
| both branches of clk in the window | as above | free 2.484 to 2.527 ns, gated 2.397 to 2.575 ns | own clock check |
| clock skew | 0.6 ns | clk 0.266 ns, aclk 0.047 ns | own clock check |
| input and output budgets (pix 3.65, res 2.9, exchange 2.55, AXI 7.3 ns) | met | met | sign-off |
| exchange pins flop to pin, no logic | none | 66 outputs and 66 inputs, buffers only | own exchange check |
| two abutted instances, exchange links | setup and hold met | hold +0.608 ns (netlists), +0.691 ns (models) at fast; setup +4.316 ns at slow | own abutted check |
| tap gate enable from `pix_valid` | met at slow and fast | setup +1.650 / +2.748 ns, hold +1.085 / +0.355 ns | own gate-enable report |
| data transition | 0.60 ns | 0.592 ns worst input pin | own transition report |
| static IR drop | 1.5% per rail, the block's share of 3% | 0.068% (0.81 mV), worst rail | sign-off |
| throughput, one 480-row strip at L = 176 | < 95,899 cycles (0.7 ms) | 85,031 cycles (0.621 ms) | bench workload |
| pixel latency, fixed, every instance | <= 3L + 40 | 2L + 216, checked on every result | bench, all runs |
| outline | height 1.25 x width, 53% start | 1279.68 x 1599.60 um, unchanged | floorplan check, sign-off goal |
| standard cells (planned about 31,000, bar 93,000) | | 25,623 synthesized | sign-off |
| coverage, lines and branches | 90% / 90% | 99.68% / 97.25%, with one listed exclusion | sign-off |
| mutants caught | 26 of 30 / 14 of 20 in control | 28 of 30 / 17 of 20 | sign-off |
| DRC, LVS, antennas, routing | clean | clean (kit's main DRC rules) | sign-off |

Known misses and weaknesses, left as they are:

- The reset mode draws 10.68 mW, because every gate in front of registers
  that reset takes the domain's reset as an enable and stays open for the
  whole reset; passing only the first reset edge would need the
  synchronizer's first stage, which may feed nothing but its second.
- The tree stage's hold repair still pads endpoints to the router's reserve
  (696 buffers in run 013c); only the ECO's repair was held to its margin.
- The models read the exchange links' hold about 0.08 ns better than the
  routed netlists at the fast corner (+0.691 against +0.608 ns), as in
  release 1.1; the two-instance check judges both.
- The exchange inputs take delay cells as their port buffers, placed by the
  hold repair; the exchange check accepts them as buffers.
- The SRAM clock pins lead the flops' mean by 0.18 ns, against the plan's
  0.3 to 0.4 ns, because a larger lead does not fit the window with the
  flops' spread.
- Five mutants of sign-off's draw survive (run 013c). The bench observes
  the block at its ports only, and no sequence at the ports tells any of
  them from the design: the two read timers swapped
  (`timer_next_q` inverted), which is symmetric; the line buffer's control
  gate held open (`control_open_q` stuck at 1) and its write gate opened
  in every halo phase, which only cost power; a term of the fill's
  clock-gate enable (`valid_pipe[7]`), which the other valid bits cover;
  and a redundant line-start term of the frame check.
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
| `make power-modes` | power of the routed block in workload, blanking, disabled and reset, against the idle targets |
| `make power-split` | power of each mode by unit, clock gate, register group and clock-tree level |
| `make report-gate-enables` | setup and hold slack at every clock-gate enable |
| `make report-sram-pins` | setup and hold slack at the SRAM pins |
| `make report-data-slew` | worst input transition of the routed block against the flow's 0.60 ns |
| `make report-liberty-paths` | the two AXI input paths of the Liberty check, in the model writer's and the check's sessions |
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
