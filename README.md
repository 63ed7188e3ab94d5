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

![The two layouts at one scale](doc/images/layouts.png)

The picture shows the two routed layouts of release 1.5 at one scale: the
drop-in layout of run 032 on the left and the compact layout of run 032 on
the right. Each has the SRAM column on the west edge, the pixel input,
AXI4-Lite and scan pins on the north edge, the exchange pins and their
registers at matched heights on the west and east edges, and the results
on the south edge.

## Status

This is **release 1.5** of the block (tag `v1.5`). It holds two layouts of
the one cell `ventoux_mac`, built from release 1.4's RTL and synthesized
netlist, so REVISION reads 0x10 and the pixel latency C is 216 in both.

- The **drop-in layout** (`make`, `signoff/ventoux_mac.toml`) is release
  1.4's block in the outline of the requirements, 1279.68 x 1599.60 um at
  53% starting utilization, for the 137 MHz and 150 MHz chips. It rebuilds
  byte for byte as release 1.4: final DEF, LEF, the three Liberty models
  and the pin-order file are identical, and `make check-base` passes
  against `eco/base.fingerprint`.
- The **compact layout** (`make LAYOUT=compact`,
  `signoff/ventoux_mac_compact.toml`) is a derivative at 70% starting
  utilization, 1124.16 x 1405.20 um (1.580 mm2, 22.8% below 2.047 mm2),
  for a cost-reduced 150 MHz chip with four compact instances abutted
  (specification section 12.7). It keeps the drop-in's clocks,
  constraints, port budgets, pin edges, layers and pin order.

The release build, run 032, was made from an empty build folder at commit
0f5ae43, and the compact layout's ECO and finish again at commit 9e53deb
(the commits between them change the compact layout's ECO only).
`signoff run ... --record` wrote `runs/signoff.csv`, and `signoff run
signoff/ventoux_mac.toml --release` and `signoff run
signoff/ventoux_mac_compact.toml --release` both gave `SIGNOFF PASS` (30
checks each, exit 0). The compact layout misses one target of its own,
the data transition (0.623 ns at one load against 0.60 ns), which stands
in `signoff/pending`; every other target of both layouts is met, so the
compact layout is not signed off on that target. `make signoff` from a
clean checkout of commit 746eac4 (run 034, 111 minutes) rebuilt both
layouts byte for byte, gave `SIGNOFF PASS` on both and passed every own
check but that transition report, and ended with exit status 2. The tag
`v1.5` is the commit that records run 034; it and the commits after 746eac4
change records and documents only. The runs are recorded in "Runs 027 to
034: release 1.5" under `runs/`.

Release 1.5 adds this:

- **The compact layout**, with its floorplan table by region (section
  12.7), a placement density of 0.72 above its final fill, 42 spare
  groups, a second trunk buffer for late gates and the removal of delay
  cells behind gates that stay late, and buffers at the SRAM column's east
  edge for the nets that run round it.
- **Checks by layout.** The floorplan check holds each layout to its own
  utilization (53% or 70%) and spare distance (150 or 135 um), and fails
  each layout on the other's target. It now samples both ends of every row,
  which found a point 139.6 um from a spare group that its grid had missed
  (review row Z1). `make check-pin-order` compares the compact layout's pin
  order with the drop-in's.
- **The kit's extra DRC rules**, once on each layout's release GDS
  (`signoff/ventoux_mac_extra_rules.toml`).
- **Tests owed by release 1.4.** `tb/reset_cases_tb.sv` resets the pixel
  domain at a transfer's frame mark and the AXI domain at a frame mark
  (review rows V1 and V3); `make mutant-tests` kills three of release
  1.4's mutant survivors on copies of the RTL and `make mutant-proofs`
  proves two equivalent; all run in `make ci`.

The targets against the measured figures of run 032 are given below. The
drop-in's figures equal release 1.4's run 024, since the layout is the
same.

| target | limit | drop-in (run 032) | compact (run 032) | source |
|---|---|---|---|---|
| outline, starting utilization | drop-in as frozen; compact 70 +/- 1% | 1279.68 x 1599.60 um, 53.80% | 1124.16 x 1405.20 um, 70.12%; die 1,579,670 um2 (goal met) | floorplan check, sign-off |
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 6.666 ns, setup slack +0.2 ns kept | +0.383 ns (SRAM read) | +0.296 ns (window register to fill) | sign-off |
| hold, fast corner, 50 ps uncertainty | >= 0, +0.1 ns kept | +0.120 ns | +0.117 ns | sign-off |
| clock insertion delay, every sink incl. 10 SRAM pins | 2.2 to 2.7 ns, 50 ps inside both ends | clk 2.293 to 2.552, aclk 2.462 to 2.488 ns | clk 2.299 to 2.631, aclk 2.500 to 2.519 ns (69 ps inside) | own clock check on sign-off's parasitics |
| clock skew | 0.6 ns | clk 0.259, aclk 0.026 ns | clk 0.333, aclk 0.019 ns | own clock check |
| exchange registers' spread, slow | about 30 ps | 13 ps | 14 ps | own clock check |
| pins | drop-in's edges, layers, counts, order; exchange offsets matched | as release 1.4 | same edges, layers, order; offsets matched | floorplan and pin-order checks |
| two abutted instances, exchange links, 150 MHz | setup and hold met | hold +0.446 / +0.521 ns; setup +4.139 / +4.236 ns | hold +0.550 / +0.628 ns; setup +3.806 / +3.933 ns | own abutted check (netlists / models) |
| Liberty views, three corners | within 3% | 718 of 718 at each corner | 718 of 718 at each corner | own Liberty check |
| workload power, sign-off's figure | 69.1 mW | 66.22 mW | 66.98 mW (0.76 mW above the drop-in, no saving) | sign-off |
| blanking, disabled, disabled with pixels | 4.0, 3.0, 3.5 mW | 3.24, 2.69, 2.98 mW | 3.49, 2.87, 3.16 mW | `make power-modes` |
| static IR drop | 1.5% per rail | 0.086% | 0.086% | sign-off |
| data transition | 0.60 ns | 0.535 ns | **0.623 ns at one load (pending)** | own transition report |
| throughput, latency | < 95,899 cycles; C = 216 | 85,031 cycles; 2L + 216 | the same netlist | bench |
| cells | at most 62,000 | 26,042 synthesized, 34,597 placed | 26,042 synthesized, 35,055 placed | sign-off |
| ECO readiness | groups within 150 / 135 um; 4 clocked spares; 4 tie pairs; fingerprint | 55 groups, 134.6 um; `eco/base.fingerprint` | 42 groups, 126.9 um; `eco/compact.fingerprint` | floorplan check, `make check-base` and its self-test |
| DRC with the kit's extra rules | clean | 0 markers, 862 rules (run 030) | 0 markers, 862 rules (run 033) | sign-off, `--only drc` |
| coverage, mutants | 99.68 / 97.27%; 26 of 30 / 17 of 20 | 99.69 / 97.30%; 27 of 30 / 17 of 20 | the same | sign-off |
| equivalence, reset, scan shift | pass | pass | pass | own checks, sign-off |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off |

Known misses and weaknesses, left as they are:

- **The compact layout's data transition (pending).** One load,
  `u_line_buffer.win_words[25]$_DFF_P_/D` behind a nor2b_1 on 172 um,
  reads 0.623 ns at the slow corner against the 0.60 ns limit
  (`make LAYOUT=compact report-data-slew`, run 032). The router's timer
  reads some long extracted nets far lower than the report's timer on the
  same SPEF (0.437 against 0.794 ns on one net), so its repairs leave them.
  Four attempts (runs 031 and 032): buffers at the SRAM column's east edge
  for nets over the limit (0.794 ns left), for every such net over 0.30 ns
  (0.623 ns, kept), a wider repair margin (up to 1.374 ns) and sizing the
  drivers that the report's timer names (0.682 ns). The drop-in layout
  reads 0.535 ns.
- **The compact layout saves area, not power.** It draws 66.98 mW against
  the drop-in's 66.22 mW (+0.76 mW, +1.1%): its wires are longer (1.73
  against 1.68 m, 306 against 275 pF at slow), because the SRAM column
  and its channels keep their size while the logic packs round them and
  nets between the channels run round the column, and it holds 458 more
  placed cells, among them 400 buffers at the column's edge.
- **The SRAM read and the fill set the slack.** The drop-in's SRAM read
  reads +0.383 ns (run 024, unchanged). On the compact layout the fill's
  path from the window register reads +0.295 ns signed off against
  +0.550 ns placed, a loss of 0.255 ns that the +0.6 ns screen of review
  rows F2 and K4 allowed for.
- **The tree below the root gate.** On the drop-in layout a gate that
  reads late while it already carries a delay cell has no remedy in the
  tree stage, and at most four late gates can hang on the trunk (review
  rows Y1 and Y2); its build is release 1.4's and passes `make check-clock`.
  The compact layout mends both (a second trunk and `GATE_LATE_REPAIR`),
  but a group buffer stays where a lifted gate stood, far from its
  remaining gates (review row Z2), and its latest registers arrive at
  2.631 ns, 69 ps inside the window.
- **The 137 MHz run** (run 025, `signoff/ventoux_mac_137mhz.toml --only
  timing`) passes every slack check; its `sdc` check fails on the clock
  targets alone, because design.json names the 150 MHz grade's
  6.666 ns as the design's target.
- **The fill's first stage was not split.** A stage for the row products
  (265 flops) put the floorplan at 54.6%, outside the frozen outline's
  53 +/- 1%; the row weights come from the window register instead.
- **Mutant survivors.** Sign-off's draw still leaves six survivors (27 of
  30 and 17 of 20), because its bench does not run the project's own
  reset cases, and an extra bench does not count at a release. `make
  mutant-tests` catches three of them on copies of the RTL: the line
  buffer's control gate held open and its write gate opened in every halo
  phase (by the gate checks of `tb/reset_cases_tb.sv`), and the swapped
  read timers (by the alternation check at an odd line period). `make
  mutant-proofs` proves two equivalent: the REVISION read select of
  `u_revision_3` while every METAL bit is 0, and the frame check's
  line-start term after a reset. The fill's enable term `valid_pipe[7]`
  changes nothing because a centre never travels alone, but that rests on
  reasoning, not on a proof.
- A pixel-domain reset sampled at a matching frame mark, or one edge
  before it, can cut the transfer pulse, which leaves ARM at 1 (interface
  section 9, review row V1); software applies again after every
  pixel-domain reset. `make reset-cases` now resets the pixel domain one
  edge before, at and after a transfer's frame mark in both phases, and the
  AXI domain at a frame mark (row V3), and every outcome matches the
  interface. The interface does not define the `aclk` edge of an odd
  `pix_sof` edge, so an AXI reset taking effect one edge after an odd frame
  mark is not asserted.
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
- The 55 and 42 spare flops of the groups have their clock pins on tie cells. The
  timer lists them as unclocked registers; the project's clock and hand-off
  checks count them apart and fail on any other unclocked register.
- The idle power figures rest on the kit's typical SRAM model, which gives a
  disabled SRAM's clock no power, so the idle figures are estimates.
- The extra DRC rules of the kit are left out of the release runs, as a
  release of a block over 10,000 cells does; they run once a release on
  each layout's GDS (runs 030 and 033).
- Metal revisions are built on the drop-in layout only; one of the compact
  layout would need a configuration of its own with its fingerprint
  (integration notes, section 10.2).

Earlier releases are rebuilt from their tags in a clean clone with
`git checkout TAG` and `make signoff`: release 1.4 is commit d07a588
(`v1.4`, the drop-in layout alone; run 026 gave `SIGNOFF PASS` and exit
status 0 that way), release 1.3.1 is commit 20d1b7e
(`v1.3.1`, a metal ECO on 1.3; `make signoff` there rebuilds both layouts),
release 1.3 commit 3dcb352 (`v1.3`), release 1.2 commit d60cf83 (`v1.2`),
release 1.1 commit 5e755f4 (`v1.1`) and release 1.0 commit b83656c
(`v1.0`). Releases 1.0 and 1.2 gave `SIGNOFF PASS` and exit status 0 that
way; 1.1, 1.3 and 1.3.1 gave `SIGNOFF PASS` and exit status 2 on their
Liberty arcs (runs 011, 016 and 018).

## Building and testing

The test command is `make ci`. It runs the model's self-checks, the CORDIC
comparison, the sign-off command on the design, the testbench, its coverage
and mutants, the reset cases, the mutant copies and proofs, the flow through
global placement of both layouts, the equivalence proof of each placed
netlist against the RTL, the check for registers that load a constant, the
four-state reset and scan shift simulations, the early sign-off run of the
placed constraints and the floorplan rule checks with their self-tests, and
prints `N passed, N failed`.

Every target builds or judges the drop-in layout in `build/ventoux_mac/`
unless `LAYOUT=compact` names the compact layout, which builds in
`build/ventoux_mac-compact/` from the same synthesized netlist.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | for each layout in turn, the flow to GDS and the views, the sign-off command, then the own checks; with `METAL_ECO=NAME` also that metal revision on the drop-in's routed base |
| `make bench` | the testbench's runs on the RTL |
| `make place`, `make cts route eco finish` | the flow by stages |
| `make views` | GDS, LEF with antenna figures, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode, pin order |
| `make power-modes` | power of the routed block in workload, blanking, disabled and reset, against the idle targets |
| `make power-split` | power of each mode by unit, clock gate, register group and clock-tree level |
| `make report-gate-enables` | setup and hold slack at every clock-gate enable |
| `make report-sram-pins` | setup and hold slack at the SRAM pins |
| `make report-data-slew` | worst input transition of the routed block against the flow's 0.60 ns |
| `make report-liberty-paths` | the two AXI input paths of the Liberty check, in the model writer's and the check's sessions |
| `make base-fingerprint`, `make check-base` | checksums of the routed base's cells and base layers into `eco/base.fingerprint` (`eco/compact.fingerprint` with `LAYOUT=compact`), and the rebuilt base against them |
| `make check-floorplan`, `make check-floorplan-target-selftest` | the placed layout against its floorplan, scan and spare targets, and against the other layout's, which must fail |
| `make LAYOUT=compact check-pin-order` | the compact layout's pin order against the drop-in's, edge by edge |
| `make reset-cases`, `make mutant-tests`, `make mutant-proofs` | resets at a frame mark with the line buffer's gate checks; release 1.4's mutant survivors on copies of the RTL; the two equivalent survivors proved |
| `make pictures` | the pictures of the documents from both layouts' builds |
| `make cordic-compare` | the CORDIC against release 1.3.1's on every input and a random stream |
| `make check-constant-flops` | no register of the synthesized netlist loads a constant |
| `make eco-bench METAL_ECO=NAME` | the sources patched with `eco/NAME.patch` and the bench on them |
| `make eco-metal eco-views METAL_ECO=NAME` | the metal revision `eco/NAME.tcl` on the routed base, after `check-base`, and its views in `build/ventoux_mac_eco/` |
| `make eco-signoff eco-checks` | the sign-off command with `signoff/ventoux_mac_eco.toml`, and the own checks on the ECO's build |
| `make eco-masks eco-picture` | every layer of the base's GDS against the ECO's, and a picture of the changed nets |
| `python3 model/gen_cases.py` | regenerates the bench cases from the reference model |

Build output goes to `build/`. The tools that run each step, and their
versions, are listed in [tools/README.rst](tools/README.rst). The project needs
the installed sign-off command `signoff`, which judges the drop-in layout
from `signoff/ventoux_mac.toml` and the compact layout from
`signoff/ventoux_mac_compact.toml`, both with the locked limits in
`signoff/ventoux_mac.limits.toml`; `signoff/ventoux_mac_extra_rules.toml`
runs the kit's extra DRC rules on either layout's GDS.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, reset, reset-case, scan and power-mode benches, CORDIC comparison |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finish scripts; `compact.mk` holds the compact layout's settings |
| `scripts/` | the project's own layout, timing and floorplan checks |
| `signoff/` | sign-off configurations of both layouts, the locked limits and the pending list |
| `eco/` | fingerprints of both layouts' released bases; a metal revision's patch and script go here |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and tool notes |
