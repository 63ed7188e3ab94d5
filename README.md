# ventoux-mac

ventoux-mac detects and corrects motion artifacts in one 160-column strip of a
640 x 480 multi-tap iToF sensor. Each pixel arrives as eight 12-bit tap samples
from two subframes and leaves as a 16-bit phase, a 12-bit amplitude, an 8-bit
confidence and a 2-bit class, one pixel per cycle of the 150 MHz pixel clock.
A consistency check and a classifier mark each pixel static or moving, a
weighted solver re-estimates I and Q from the consistent tap pairs, five
line-buffer SRAMs hold a 5 x 7 window in which low-confidence pixels are filled
from their neighbours, and a CORDIC gives phase and amplitude. The block is
hardened once in IHP SG13G2 and abutted four times on the chip, exchanging halo
columns with its neighbours over flop-to-flop links on its west and east edges.

![Routed layout](doc/images/routed.png)

The picture is the routed block of run 024, the build of release 1.4: the
SRAM column on the west edge, the pixel input, AXI4-Lite and scan pins on
the north edge, the exchange pins and their registers at matched heights on
the west and east edges, and the results on the south edge.

## Status

This is **release 1.4** of the block (tag `v1.4`), a new base built from
the RTL at a 150 MHz pixel clock (6.666 ns) and a 75 MHz AXI clock
(13.332 ns). It keeps the pins, the outline, the pin-order file, the
insertion-delay window and the pixel latency of release 1.3.1, so the same
chip floorplan takes either grade, and the same layout meets timing at the
137 MHz clocks too (run 025). Its release build, run 024, was made from an
empty build folder at commit 1a6b167, and `signoff run
signoff/ventoux_mac.toml --release` gave `SIGNOFF PASS` on it (30 checks,
exit 0) with nothing pending. Every own check of `make signoff` passed on
it. `make signoff` from a clean checkout of the tag (run 026, 44 minutes)
rebuilt the same layout byte for byte, gave `SIGNOFF PASS` and passed every
own check, with exit status 0. The runs are recorded in "Run 019: first
trial at 150 MHz", "Run 020: clock tree below the root gate" and "Runs 021
to 026: release 1.4" under `runs/`. The tag is commit d07a588; the commits
after it change records and documents only.

Release 1.4 closes this:

- **150 MHz grade.** The CORDIC runs in 13 stages in place of 8, paid for by
  five of the result pad's nine stages, so the latency C stays 216 cycles
  (specification section 4). The fill takes each row's weight from the
  window register. The pad's guard now stops at fewer than two stages, the
  smallest that the result gate allows (review row F1). Every path meets
  +0.2 ns; the SRAM read is the ceiling.
- **STATUS.STAGED_LOCKED and REVISION.BASE.** Release 1.3.1's status bit is
  now part of the RTL, and REVISION reads 0x10: BASE = 1 in bits 7 to 4 from
  the RTL, METAL = 0 on its tie pairs, whose read gates now follow the read
  data register (interface section 5, integration notes section 10).
- **Liberty views at three corners.** Every AXI input path is built within
  2.9 ns of the clock's mean arrival in the layout stages, which keeps every
  AXI setup arc at least 0.18 ns below zero, and no tie cell stands on a
  path from an AXI input (review row F4).
- **Blanking power.** The tree between the root gate and its 31 gates, which
  runs in every cycle of blanking, is built by script: a trunk buffer and a
  buffer for each group of gates, with delay cells behind early gates
  (specification section 13, review row F3).
- **ECO readiness** as release 1.3: 55 spare groups, four clocked spares,
  the REVISION tie pairs and a new `eco/base.fingerprint`. A metal revision
  is named with `METAL_ECO=NAME`; release 1.3.1's patch and script left
  the head and stay in the commit of `v1.3.1`.

The targets of the release against the measured figures of run 024 are
given below; the 137 MHz column is run 025 on the same layout.

| target | limit | release 1.4 (run 024) | at 137 MHz (run 025) | source |
|---|---|---|---|---|
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 6.666 ns (150 MHz), setup slack +0.2 ns kept | +0.383 ns (SRAM read; CORDIC +0.753, fill +0.613) | 7.299 ns, +1.016 ns | sign-off |
| AXI clock | 13.332 ns, half of clk, edge-aligned | timed with clk | 14.598 ns | sign-off |
| hold, fast corner, 50 ps uncertainty | >= 0, +0.1 ns kept | +0.120 ns | +0.120 ns | sign-off |
| scan shift, 25 MHz | 40 ns | setup +20.93 ns, hold +0.122 ns | the same | sign-off |
| clock insertion delay, every sink incl. 10 SRAM pins | 2.2 to 2.7 ns, 50 ps inside both ends | clk 2.293 to 2.552 ns, aclk 2.462 to 2.488 ns (93 and 148 ps inside) | the same layout | own clock check on sign-off's parasitics |
| both branches of clk in the window | as above | free 2.464 to 2.496, gated 2.399 to 2.552 ns | | own clock check |
| clock skew | 0.6 ns | clk 0.259 ns, aclk 0.026 ns | | own clock check |
| exchange registers' spread, slow | about 30 ps | 13 ps | | own clock check |
| exchange pins flop to pin, no logic | none | 66 outputs and 66 inputs, buffers only | | own exchange check |
| two abutted instances, exchange links | setup and hold met at 150 MHz | hold +0.446 ns (netlists), +0.521 ns (models) at fast; setup +4.139 / +4.236 ns at slow | | own abutted check |
| Liberty views against the routed block, three corners | within 3% | 718 of 718 at each corner; every AXI setup arc 0.18 ns or more below zero | | own Liberty check |
| workload power, sign-off's figure | 69.1 mW at 150 MHz | 66.22 mW | | sign-off |
| blanking, disabled, disabled with pixels | 4.0, 3.0, 3.5 mW at 150 MHz | 3.24, 2.69, 2.98 mW | | `make power-modes` |
| data transition | 0.60 ns | 0.535 ns worst input pin | | own transition report |
| static IR drop | 1.5% per rail, the block's share of 3% | 0.086% (1.03 mV), worst rail | | sign-off |
| throughput, one 480-row strip at L = 176 | < 95,899 cycles | 85,031 cycles (0.567 ms at 150 MHz) | | bench workload |
| pixel latency, fixed, every instance | <= 3L + 40, C = 216 | 2L + 216, checked on every result; LATENCY reads 216 | | bench, all runs |
| outline, pins, pin-order file | identical to release 1.3.1 | 1279.68 x 1599.60 um; LEF pins and pin-order file unchanged | | floorplan check, release 1.3.1's views |
| ECO readiness | as release 1.3 | 55 spare groups, farthest point 133.3 um; 4 clocked spares on chains 7 and 1; 4 REVISION tie pairs; `eco/base.fingerprint` of run 024 | | own floorplan check, `make check-base` |
| standard cells (planned about 31,000, bar 62,000) | | 26,042 synthesized, 34,597 placed | | sign-off |
| coverage, lines and branches | no lower than 1.3.1's 99.68% / 97.27% | 99.69% / 97.30% | | sign-off |
| mutants caught | no lower than 1.3.1's 26 of 30 / 17 of 20 | 27 of 30 / 17 of 20 | | sign-off |
| equivalence | proved | routed netlist to the RTL (sign-off and own proof) | | sign-off, `make equivalence` |
| four-state reset, scan shift | pass | RTL, synthesized and routed netlists; 8 chains of 781 to 782 and 573 flops | | own checks |
| DRC, LVS, antennas, routing | clean | clean (kit's main DRC rules) | | sign-off |

Known misses and weaknesses, left as they are:

- **The SRAM read is the ceiling of the grade.** Its capture registers read
  +0.383 ns at the slow corner in run 024, the worst path of the block; the
  CORDIC and the fill keep +0.75 and +0.61 ns. No pipeline change in the
  logic moves it, and the placement and the clock tree moved it between
  +0.38 and +0.55 ns over runs 020a to 024.
- **The tree below the root gate.** A gate that reads late while it
  already carries a delay cell has no remedy in the tree stage, and at most
  four late gates can hang on the trunk; the later trims brought run 024's
  capture gate back, and `make check-clock` fails any build whose
  registers leave the window, but the stage itself goes on with a log line
  (review rows Y1 and Y2).
- **The 137 MHz run** (run 025, `signoff/ventoux_mac_137mhz.toml --only
  timing`) passes every slack check; its `sdc` check fails on the clock
  targets alone, because design.json names the 150 MHz grade's
  6.666 ns as the design's target.
- **The fill's first stage was not split.** A stage for the row products
  (265 flops) put the floorplan at 54.6%, outside the frozen outline's
  53 +/- 1%; the row weights come from the window register instead.
- **Mutant survivors.** Six of sign-off's draw survive, three of 30 over all
  modules and three of 20 in control logic: the REVISION read gate's select
  stuck at 0 (`u_revision_3`, invisible while every METAL bit reads 0), the
  fill's clock-gate enable term `valid_pipe[7]`, the line buffer's control
  gate held open (`control_open_q` stuck at 1) and its write gate opened in
  every halo phase, the two read timers swapped (`timer_next_q` inverted),
  and a redundant line-start term of the frame check. The bars are met at
  27 of 30 and 17 of 20.
- A pixel-domain reset sampled at a matching frame mark, or one edge
  before it, can cut the transfer pulse, which leaves ARM at 1 (interface
  section 9, review row V1); software applies again after every
  pixel-domain reset. No bench case resets the pixel domain at a
  transfer, and none resets the AXI domain at a frame mark (row V3).
- The reset mode draws 10.91 mW, because every gate in front of registers
  that reset takes the domain's reset as an enable and stays open for the
  whole reset.
- The models read the exchange links' hold about 0.08 ns better than the
  routed netlists at the fast corner (+0.521 against +0.446 ns); the
  two-instance check judges both.
- The exchange inputs take delay cells as their port buffers, placed by
  the hold repair; the exchange check accepts them as buffers.
- The SRAM clock pins lead the flops' mean by about 0.2 ns (0.195 ns in run
  024), against the plan's 0.3 to 0.4 ns, because a larger lead does not
  fit the window with the flops' spread.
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
- The AXI input paths are built to 2.9 ns inside the block, which the
  hand-off views and SDC do not carry: the chip sees the specification's
  7.3 ns budget.
- The Liberty views give one clock-to-output arc per output, pessimistic
  on the minimum delay of outputs behind logic (the AXI ready and valid
  outputs), and their input pins carry the flow's 0.60 ns transition limit.
- The hand-off SDC files are exact for setup at the slow corner and hold at
  the fast corner (integration notes, section 5.3).
- The 55 spare flops of the groups have their clock pins on tie cells. The
  timer lists them as unclocked registers; the project's clock and hand-off
  checks count them apart and fail on any other unclocked register.
- The idle power figures rest on the kit's typical SRAM model, which gives a
  disabled SRAM's clock no power, so the idle figures are estimates.
- The extra DRC rules of the kit are left out, as a release of a block over
  10,000 cells does; they passed once, in run 004a.

Earlier releases are rebuilt from their tags in a clean clone with
`git checkout TAG` and `make signoff`: release 1.3.1 is commit 20d1b7e
(`v1.3.1`, a metal ECO on 1.3; `make signoff` there rebuilds both layouts),
release 1.3 commit 3dcb352 (`v1.3`), release 1.2 commit d60cf83 (`v1.2`),
release 1.1 commit 5e755f4 (`v1.1`) and release 1.0 commit b83656c
(`v1.0`). Releases 1.0 and 1.2 gave `SIGNOFF PASS` and exit status 0 that
way; 1.1, 1.3 and 1.3.1 gave `SIGNOFF PASS` and exit status 2 on their
Liberty arcs (runs 011, 016 and 018).

## Building and testing

The test command is `make ci`. It runs the model's self-checks, the CORDIC
comparison, the sign-off command on the design, the testbench, its coverage
and mutants, the flow through global placement, the equivalence proof of the
placed netlist against the RTL, the check for registers that load a
constant, the four-state reset and scan shift simulations, the early
sign-off run of the placed constraints and the floorplan rule check, and
prints `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | the flow to GDS and the views, the sign-off command, then the own checks; with `METAL_ECO=NAME` also that metal revision on the routed base |
| `make bench` | the testbench's runs on the RTL |
| `make place`, `make cts route eco finish` | the flow by stages |
| `make views` | GDS, LEF with antenna figures, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode, pin order |
| `make power-modes` | power of the routed block in workload, blanking, disabled and reset, against the idle targets |
| `make power-split` | power of each mode by unit, clock gate, register group and clock-tree level |
| `make report-gate-enables` | setup and hold slack at every clock-gate enable |
| `make report-sram-pins` | setup and hold slack at the SRAM pins |
| `make report-data-slew` | worst input transition of the routed block against the flow's 0.60 ns |
| `make report-liberty-paths` | the two AXI input paths of the Liberty check, in the model writer's and the check's sessions |
| `make base-fingerprint`, `make check-base` | checksums of the routed base's cells and base layers into `eco/base.fingerprint`, and the rebuilt base against them |
| `make cordic-compare` | the CORDIC against release 1.3.1's on every input and a random stream |
| `make check-constant-flops` | no register of the synthesized netlist loads a constant |
| `make eco-bench METAL_ECO=NAME` | the sources patched with `eco/NAME.patch` and the bench on them |
| `make eco-metal eco-views METAL_ECO=NAME` | the metal revision `eco/NAME.tcl` on the routed base, after `check-base`, and its views in `build/ventoux_mac_eco/` |
| `make eco-signoff eco-checks` | the sign-off command with `signoff/ventoux_mac_eco.toml`, and the own checks on the ECO's build |
| `make eco-masks eco-picture` | every layer of the base's GDS against the ECO's, and a picture of the changed nets |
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
| `tb/` | top-level testbench, reset, scan and power-mode benches, CORDIC comparison |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finish scripts |
| `scripts/` | the project's own layout, timing and floorplan checks |
| `signoff/` | sign-off configuration and the locked limits |
| `eco/` | fingerprint of the released base; a metal revision's patch and script go here |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and tool notes |
