# ventoux-mac

ventoux-mac detects and corrects motion artifacts in one 160-column strip of a
640 x 480 multi-tap iToF sensor. Each pixel arrives as eight 12-bit tap samples
from two subframes and leaves as a 16-bit phase, a 12-bit amplitude, an 8-bit
confidence and a 2-bit class, one pixel per cycle of the 150 MHz pixel clock.
A consistency check and a classifier mark each pixel static or moving, a
weighted solver re-estimates I and Q from the consistent tap pairs, five
line-buffer SRAMs hold a 5 x 7 window in which low-confidence pixels are filled
from their neighbours, and a CORDIC gives phase and amplitude. A memory
self-test, started over AXI4-Lite, tests the five SRAMs in production. The block is
hardened once in IHP SG13G2 and abutted four times on the chip, exchanging halo
columns with its neighbours over flop-to-flop links on its west and east edges.

![The two layouts at one scale](doc/images/layouts.png)

The picture shows the two routed layouts of release 1.6 at one scale: the
drop-in layout on the left and the compact layout on the right, from the
release build (run 039; run 040 drew the same picture pixel for pixel). Each has
the SRAM column on the west edge, the pixel input, AXI4-Lite and scan pins
on the north edge, the exchange pins and their registers at matched
heights on the west and east edges, and the results on the south edge.

## Status

This is **release 1.6** of the block (tag `v1.6`). It adds a memory
built-in self-test (MBIST) of the five line-buffer SRAMs, started and read
over AXI4-Lite, and rebuilds both layouts of the one cell `ventoux_mac`
from the new netlist. REVISION reads 0x20 (BASE 2) in both layouts; the
pixel latency C stays 216, and the pins, pin order and outlines stay as in
release 1.5.

- The **drop-in layout** (`make`, `signoff/ventoux_mac.toml`) keeps the
  outline of the requirements, 1279.68 x 1599.60 um, now at 53.67%
  utilization at the floorplan, for the 137 MHz and 150 MHz chips.
- The **compact layout** (`make LAYOUT=compact`,
  `signoff/ventoux_mac_compact.toml`) keeps its outline of
  1124.16 x 1405.20 um (1.580 mm2), now at 69.95%, for a cost-reduced
  150 MHz chip with four compact instances abutted (specification section
  12.7).

Both layouts meet every target of release 1.5, and the compact layout's
one miss of release 1.5, the data transition, is closed (0.566 ns against
0.60 ns), so `signoff/pending` is gone. The release build, run 040, was
made from an empty build folder at commit 7863cd0; it matched the base
fingerprints of run 039, the build that wrote them and the pictures, and
gave the same sign-off figures. `signoff run ... --record` wrote
`runs/signoff.csv` (commit 1ee772e), and `signoff run
signoff/ventoux_mac.toml --release` and `signoff run
signoff/ventoux_mac_compact.toml --release` both gave `SIGNOFF PASS` (30
checks each, exit 0). The kit's extra DRC rules ran once on each release
GDS with no marker (run 041). `make signoff` from a clean checkout of
7863cd0 (run 042, 48 minutes) passed every own check of both layouts, and
sign-off failed only `record` there, because the record of run 040 was not
yet committed. `make signoff` from a clean checkout of 1ee772e, which
holds the record (run 043, 46 minutes), rebuilt both layouts as run 040,
gave `SIGNOFF PASS` on both and passed every own check, and ended with
exit status 0; CI passed on the same commit (26 passed, 0 failed). The tag
`v1.6` is the commit that records run 043; the commits after 1ee772e
change records and documents only. The runs are recorded in "Runs 035
onwards: release 1.6" under `runs/`.

Release 1.6 adds this:

- **The memory self-test** (specification section 5.6, interface section
  5.2, integration notes section 11). The unit `mbist` (31 flops, about
  4,965 um2 with scan flops) runs March C- on all five macros at once, at
  the pixel clock, once with a solid background and once with a
  checkerboard, in 5,638 cycles (37.6 us at 150 MHz). It writes through the
  line buffer's shared write-address and write-data registers and reads
  through its read-address register, and compares each word after the
  capture register that the window reads, so the register-to-macro paths
  that scan cannot observe are tested at speed. The MBIST register at 0x024
  holds START, INJECT and the injection target, and reads BUSY, DONE, a
  FAIL bit per macro, the first failing macro and address, and a sticky
  REFUSED. START is taken only while the pixel pipeline is idle, and a
  frame mark in the edge that decides it wins. The macros' own BIST inputs
  stay tied.
- **Model and cases.** The reference model gives the register over time,
  and the locked bench runs 11 self-tests in six of its twelve runs:
  after reset with the block disabled, reads in the first cycle after each
  reset, START from two edges before to two after a frame mark and during
  a pixel reset, injection at each macro and at addresses 0 and 255, and a
  frame after a test.
- **A faulty-SRAM bench** (`tb/mbist_fault_tb.sv`): stuck-at 0 and 1,
  aliased addresses, coupling and transition faults and a stuck read bit
  at each macro, each against the FAIL bit and first address that its
  March order predicts, and a fault-free run, on the RTL, the synthesized
  netlist and both routed netlists (`make mbist-faults`,
  `mbist-faults-synth`, `mbist-faults-final`).
- **Area (review row M1).** The unit alone took the drop-in to 54.04%;
  synthesis at high effort recovers 7,306 um2 of the whole netlist
  (run 035), so the drop-in reads 53.67% and the compact layout 69.95%.
- **The compact layout's data transition at its cause** (run 038). The scan
  chains are stitched on the east side of the SRAM column, so no scan hop
  crosses it, and the ECO sizes the last drivers of slow loads from the
  sign-off timer's slews on the routed database and routes only their nets
  again. Both layouts read under 0.60 ns.

The targets against the measured figures of run 040 are given below, with
the own checks of run 042 on the same layouts.

| target | limit | drop-in (run 040) | compact (run 040) | source |
|---|---|---|---|---|
| outline, starting utilization | outlines as frozen; 53 +/- 1% and 70 +/- 1% | 1279.68 x 1599.60 um, 53.67% | 1124.16 x 1405.20 um, 69.95% | floorplan check, sign-off |
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 6.666 ns, setup slack +0.2 ns kept | +0.424 ns (SRAM read) | +0.373 ns (window select to window word) | sign-off |
| hold, fast corner, 50 ps uncertainty | >= 0, +0.1 ns kept | +0.124 ns | +0.107 ns | sign-off |
| 137 MHz, drop-in | slack checks met | setup +1.057, hold +0.124 ns (run 044) | not run (150 MHz chip only) | sign-off, `--only timing` |
| clock insertion delay, every sink incl. 10 SRAM pins | 2.2 to 2.7 ns, 50 ps inside both ends | clk 2.332 to 2.583, aclk 2.512 to 2.536 ns | clk 2.321 to 2.595, aclk 2.478 to 2.504 ns | own clock check on sign-off's parasitics |
| clock skew | 0.6 ns | clk 0.252, aclk 0.024 ns | clk 0.274, aclk 0.026 ns | own clock check |
| exchange registers' spread, slow | about 30 ps | 9 ps | 14 ps | own clock check |
| pins, port budgets | release 1.5's edges, layers, counts, order; budgets met | as release 1.5; hand-off SDC within 5 ps of sign-off | same edges, layers, order; offsets matched | floorplan, pin-order and hand-off checks, sign-off |
| two abutted instances, exchange links, 150 MHz | setup and hold met | setup +4.176 / +4.260 ns; hold at fast +0.431 / +0.504 ns | setup +3.994 / +4.094 ns; hold at fast +0.540 / +0.615 ns | own abutted check (netlists / models) |
| Liberty views, three corners | within 3% | 724 of 724 at each corner | 724 of 724 at each corner | own Liberty check |
| workload power, sign-off's figure | 69.1 mW | 66.86 mW | 67.37 mW (+0.50 mW) | sign-off |
| blanking, disabled, disabled with pixels | 4.0, 3.0, 3.5 mW | 3.42, 2.86, 3.15 mW | 3.56, 2.93, 3.22 mW | `make power-modes` |
| memory self-test at 150 MHz | 69.1 mW | 17.53 mW | 18.02 mW | `make power-modes` |
| static IR drop | 1.5% per rail | 0.073% | 0.088% | sign-off |
| data transition | 0.60 ns | 0.568 ns | 0.566 ns | own transition report |
| throughput, latency | < 95,899 cycles; C = 216 | 85,031 cycles; 2L + 216 | the same netlist | bench, sign-off |
| cells | at most 62,000 | 25,515 synthesized, 34,432 placed | 25,515 synthesized, 35,538 placed | sign-off |
| ECO readiness | groups within 150 / 135 um; 4 clocked spares; REVISION tie pairs; fingerprint | 55 groups, 134.6 um; `eco/base.fingerprint` | 42 groups, 126.9 um; `eco/compact.fingerprint` | floorplan check, `make check-base` and its self-test |
| memory self-test | every fault case found, fault-free run passes | 17 of 17 cases on the routed and the synthesized netlist | 17 of 17 on the routed netlist | `make mbist-faults-final`, `mbist-faults-synth` |
| self-test paths at placement | +0.6 ns screen | +0.939 ns | +1.049 ns | `make paths-by-unit` |
| DRC with the kit's extra rules | clean | 0 markers, 862 rules (run 041) | 0 markers, 862 rules (run 041) | sign-off, `--only drc` |
| coverage, mutants | lines and branches 90%; mutants 85%, control 70% | 99.71 / 97.66%; 27 of 30 / 18 of 20 | the same | sign-off |
| equivalence, reset, scan shift | pass | pass | pass | own checks, sign-off |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off |

Known misses and weaknesses, left as they are:

- **Thin margins.** The compact layout's hold slack is +0.107 ns against
  the +0.1 ns kept (7 ps), and its disabled power 2.93 mW against 3.0 mW.
  On the drop-in layout the hand-off SDC's setup figures of the pixel
  inputs agree with sign-off's report to +5.0 ps, at the check's 5 ps
  tolerance (integration notes, section 5.4): sign-off and the hand-off
  session pick their reference registers apart.
- **The ECO's buffer branch has not run on a routed block.** A slow load
  whose driver has no larger size gets a buffer beside the driver; on
  release 1.6's netlist the sizing alone met the 0.60 ns limit on both
  layouts, so that branch is untested on a routed database.
- **Long nets rose.** The scan hops round the SRAM column are gone, but the
  routed nets over 800 um rose from 63 to 87 on the compact layout and
  from 72 to 95 on the drop-in layout (run 040, `make report-long-nets`).
  The detours are repair buffers on the bank words that cross from the
  capture registers of channel 1 to the row selection in channel 2. Holding
  channel cells at the channel's mouth, the plan's remedy, made congestion
  worse (run 038) and was taken out again.
- **What the locked bench cannot observe.** Its fault-free SRAMs never
  fail two macros in one compare or at a second address, so the lowest
  failing macro's priority and the March order of FIRST_ADDRESS are
  checked only by the faulty-SRAM bench, which counts at no sign-off bar.
  Hand-made mutants that keep the injection at INJECT_MACRO, or take its
  address from the request, after a real fault are caught by the
  faulty-SRAM bench on both variants (`make mbist-faults-mutants`). One
  that ends the injection at the first real fault cannot be caught at the
  register, because the injection then only touches the macro whose FAIL
  bit is already set.
- **Self-test behavior that the interface defines but a test program may
  trip on.** An enabled frame that stops short of FRAME_ROWS refuses every
  START until the next frame mark or pixel-domain reset. A frame mark
  during BUSY still transfers a staged set (APPLY). FIRST_MACRO and
  FIRST_ADDRESS hold the injection target when INJECT_MACRO is 5 to 7 or
  no FAIL bit is set. REFUSED lives in the AXI domain, so an AXI reset
  clears it while a test runs on.
- **The compact layout saves area, not power.** It draws 67.37 mW against
  the drop-in's 66.86 mW (+0.50 mW, against +0.76 mW in release 1.5), on
  longer wires (1.811 against 1.792 m, 323.6 against 298.9 pF at slow).
- **Idle power rose.** The drop-in layout reads 2.86 mW disabled against
  release 1.5's 2.69 mW. In run 036 a split by unit and clock-tree level
  against a build of release 1.5 put most of that rise in the upper levels
  of the clock tree, not in the new unit, whose gate stays closed while
  no test runs.
- **The SRAM read and the window select set the slack.** The drop-in's
  worst path is the SRAM read into a capture register (+0.424 ns); the
  compact layout's is the window select into a window word (+0.373 ns).
  On the flow's own parasitics the self-test's paths on the compact
  layout read +0.367 ns routed against +1.049 ns placed.
- **The 137 MHz run** (run 044 on the release layout,
  `signoff/ventoux_mac_137mhz.toml --only timing`) passes every slack
  check; its `sdc` check fails on the clock
  targets alone, because design.json names the 150 MHz grade's 6.666 ns
  as the design's target. The compact layout, for the 150 MHz chip only,
  was not timed at 137 MHz.
- **Release 1.5's remaining misses stand.** The tree below the root gate
  (review rows Y1, Y2 and Z2) is built as in release 1.5; the fill's
  first stage was not split; the fill's enable term `valid_pipe[7]`
  rests on reasoning, not a proof; sign-off's draw leaves 3 of 30
  mutants and 2 of 20 control mutants alive, because its bench does not
  run the project's own reset cases and an extra bench does not count at
  a release; `make mutant-tests` catches three of release 1.4's
  survivors on copies of the RTL and `make mutant-proofs` proves two
  equivalent; `make
  report-liberty-paths` reports release 1.4's two AXI input paths; an AXI
  reset one edge after an odd frame mark is not asserted, since the
  interface does not define that edge.
- A pixel-domain reset sampled at a matching frame mark, or one edge
  before it, can cut the transfer pulse, which leaves ARM at 1 (interface
  section 9, review row V1); software applies again after every
  pixel-domain reset.
- The reset mode draws 11.50 mW (drop-in), because every gate in front of
  registers that reset takes the domain's reset as an enable and stays
  open for the whole reset; the self-test's own gate does the same.
- The models read the exchange links' hold about 0.07 ns better than the
  routed netlists at the fast corner (+0.504 against +0.431 ns on the
  drop-in layout); the two-instance check judges both.
- The exchange inputs take delay cells as their port buffers, placed by
  the hold repair; the exchange check accepts them as buffers.
- The SRAM clock pins lead the flops' mean by about 0.19 ns, against the
  plan's 0.3 to 0.4 ns, because a larger lead does not fit the window with
  the flops' spread.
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
- The macros' own BIST inputs stay tied, so the kit's built-in test of
  the arrays is not used; the memory self-test reaches the arrays through
  the functional ports only.
- The AXI input paths are built to 2.9 ns inside the block, which the
  hand-off views and SDC do not carry: the chip sees the specification's
  7.3 ns budget.
- The Liberty views give one clock-to-output arc per output, pessimistic
  on the minimum delay of outputs behind logic (the AXI ready and valid
  outputs), and their input pins carry the flow's 0.60 ns transition limit.
- The hand-off SDC files are exact for setup at the slow corner and hold at
  the fast corner (integration notes, section 5.3).
- The 55 and 42 spare flops of the groups have their clock pins on tie
  cells. The timer lists them as unclocked registers; the project's clock
  and hand-off checks count them apart and fail on any other unclocked
  register.
- The idle power figures rest on the kit's typical SRAM model, which gives a
  disabled SRAM's clock no power, so the idle figures and the self-test's
  SRAM share are estimates.
- The extra DRC rules of the kit are left out of the release runs, as a
  release of a block over 10,000 cells does; they run once a release on
  each layout's GDS (run 041).
- Metal revisions are built on the drop-in layout only; one of the compact
  layout would need a configuration of its own with its fingerprint
  (integration notes, section 10.2).

Earlier releases are rebuilt from their tags in a clean clone with
`git checkout TAG` and `make signoff`: release 1.5 is commit f47b4c7
(`v1.5`; run 034 rebuilt it that way with exit status 2 on its one pending
target), release 1.4 is commit d07a588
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
and mutants, the reset cases, the mutant copies and proofs, the memory self-test's
fault cases on the RTL (in the simulator and in Verilator) and on the
synthesized netlist with their self-test, the flow through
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
| `make power-modes` | power of the routed block in workload, blanking, disabled, reset and the memory self-test, against the targets |
| `make power-split` | power of each mode by unit, clock gate, register group and clock-tree level |
| `make report-gate-enables` | setup and hold slack at every clock-gate enable |
| `make report-sram-pins` | setup and hold slack at the SRAM pins |
| `make report-data-slew` | worst input transition of the routed block against the flow's 0.60 ns |
| `make report-long-nets` | routed nets over 800 um, with their pin span and detour |
| `make paths-by-unit` | the worst setup paths of every unit, the memory self-test among them, at placement (`UNIT_STAGE=final` on the routed block) |
| `make mbist-faults`, `make mbist-faults-verilator`, `make mbist-faults-selftest` | the memory self-test against faulty SRAM cores on the RTL, the same in Verilator from a random start for each case, and a run told to expect a wrong first address, which must fail (`LAYOUT=sp` runs the single-port derivative) |
| `make mbist-faults-collision`, `make mbist-faults-mutants` | a forced read and write of one single-port bank in one edge, which must fail on the wrapper's check; copies of the RTL with the injection target held after a real fault, or without the derivative's gap edge, which must fail |
| `make mbist-faults-synth`, `make mbist-faults-final` | the same fault cases on the synthesized netlist and on the routed netlist of the layout |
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
| `tb/` | top-level testbench, reset, reset-case, scan, power-mode and faulty-SRAM self-test benches, CORDIC comparison |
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
