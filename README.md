# ventoux-mac

ventoux-mac detects and corrects motion artifacts in one 160-column strip of a
640 x 480 multi-tap iToF sensor. Each pixel arrives as eight 12-bit tap samples
from two subframes and leaves as a 16-bit phase, a 12-bit amplitude, an 8-bit
confidence and a 2-bit class, one pixel per cycle of the 150 MHz pixel clock.
A consistency check and a classifier mark each pixel static or moving, a
weighted solver re-estimates I and Q from the consistent tap pairs, a
line buffer of SRAMs holds a 5 x 7 window in which low-confidence pixels are
filled from their neighbours, and a CORDIC gives phase and amplitude. A memory
self-test, started over AXI4-Lite, tests the line-buffer SRAMs in production.
The block is hardened once in IHP SG13G2 and abutted four times on the chip,
exchanging halo columns with its neighbours over flop-to-flop links on its
west and east edges.

![The three layouts at one scale](doc/images/layouts.png)

The picture shows the three routed layouts of release 1.7 at one scale, from
the builds of commit a14a651 (runs 046 and 048): the drop-in layout and the
compact layout with five two-port SRAMs, as released in 1.6, and the
single-port derivative with six single-port SRAMs on the right. Each has the
SRAM column on the west edge, the pixel input, AXI4-Lite and scan pins on
the north edge, the exchange pins and their registers at matched heights on
the west and east edges, and the results on the south edge.

## Status

This is **release 1.7** of the block (tag `v1.7`). It adds the **single-port
derivative**, a third build of the one RTL for a cost-reduced chip, with six
single-port line-buffer SRAMs (RM_IHPSG13_1P_256x32_c2_bm_bist) in place of
the five two-port ones, in an outline of its own. The variant is chosen by
the design file (`design.json` or `design_sp.json`), and REVISION reads 0x30
(BASE 3) in the derivative. Its pins, pin order, register map, latency
C = 216, results and exchange timing are those of release 1.6. Both netlists
carry the cell name `ventoux_mac`, so a chip uses one variant only.

- The **drop-in layout** (`make`, `signoff/ventoux_mac.toml`) and the
  **compact layout** (`make LAYOUT=compact`,
  `signoff/ventoux_mac_compact.toml`) are release 1.6's. The two-port
  synthesized netlist is byte-identical to release 1.6's (sha256
  c90dd520...), both layouts rebuilt from release 1.7's sources match
  their base fingerprints (`make check-base`, 11 sections), and the netlist
  is proved equal to the release 1.7 RTL (run 046).
- The **single-port derivative** (`make LAYOUT=sp`,
  `signoff/ventoux_mac_sp.toml`) has an outline of 1170.24 x 1462.80 um
  (1.712 mm2, 53.06% at the floorplan), 16.4% smaller than the drop-in
  (specification sections 12.8, 12.9 and 17).

The derivative's release build, run 048, was made from an empty build
folder at commit a14a651 and matched its base fingerprint from run 047.
`signoff run signoff/ventoux_mac_sp.toml --record` gave `SIGNOFF PASS` and
wrote its rows of `runs/signoff.csv` (commit 0facc84); the record runs of
the two-port layouts gave `SIGNOFF PASS` and left their rows unchanged (run
049). `signoff run ... --release` gave `SIGNOFF PASS` on all three
configurations (30 checks each, exit 0, run 051). The kit's extra DRC
rules ran once on the derivative's GDS with no marker (run 050). `make signoff` from clean
checkouts of 0facc84 (run 052, its three layouts' parts side by side in
three clones to save time) rebuilt every layout and gave `SIGNOFF PASS` on
all three configurations; the drop-in part ended with exit status 0, and
the compact and single-port parts passed every own check but the pin-order
pair, which reads the drop-in's views from the same build folder and so
cannot run in a clone of its own; run against the clean drop-in clone's
views, both passed (see "Known misses"). Run 053 rebuilt the three
layouts from commit 33893de (bases match, `SIGNOFF PASS` on each) and
measured the skew between the clk and aclk pins of one instance that
each tolerates, at most 0.176 ns with aclk later and 0.150 ns with clk
later on any layout (`make report-domain-skew`, integration notes
section 2).
CI (`.ci/run`, empty HOME) passed 43 of 43 steps at commit e95f732, which
the commits after it change in records and documents only.
The runs are recorded in "Runs 045 onwards: release 1.7" under `runs/`.

Release 1.7 adds this:

- **Six single-port banks** (specification section 17). Each row goes to
  the bank that no burst reads, the banks rotate modulo 6, and the newest
  row's six halo words are written at t0 + 176 to t0 + 181 through the
  shared write registers, before a read burst that starts two edges later
  than in the two-port variant. The result pad shrinks from 4 to 2 stages,
  so C stays 216. No bank is read and written in one edge. The two spare
  pad stages make the write-back path of review row N1 unnecessary.
- **The self-test on six macros** (specification section 17.6, interface
  section 5.3). One idle edge parts March elements 0 and 1 in each
  background (5,640 cycles), FIRST_MACRO reads 0 to 5, and macro 5's FAIL
  bit is read bit 19.
- **Checks.** Every RTL assertion starts once a reset has reached its unit,
  in simulation-only code. A simulation-only row-order check stamps every
  SRAM word with its bank's row and fails a burst that reads another row's
  word. The locked bench runs the derivative from `tests/cases_sp` (12 of 12
  runs), directed cases run both variants at line periods 176, 177, 198,
  331, 332 and 4095 (`scripts/line_periods.py`), and the faulty-SRAM bench
  runs 45 cases on the derivative, from random starts with no masked edge,
  with a forced read and write of one bank that must fail.

The targets against the measured figures are given below. The two-port
columns are run 040's figures, which the record runs of this release
(run 049) gave again; the derivative's column is run 048's sign-off
figures with the own checks of the build at commit 9316500, which has the
same base (run 047).

| target | limit | drop-in | compact | single-port derivative | source |
|---|---|---|---|---|---|
| outline, starting utilization | frozen outlines; 53 +/- 1% (compact 70 +/- 1%) | 1279.68 x 1599.60 um, 53.67% | 1124.16 x 1405.20 um, 69.95% | 1170.24 x 1462.80 um, 53.06% | floorplan check, sign-off |
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 6.666 ns, setup slack +0.2 ns kept | +0.424 ns | +0.373 ns | +0.586 ns | sign-off |
| hold, fast corner, 50 ps uncertainty | >= 0, +0.1 ns kept | +0.124 ns | +0.107 ns | +0.122 ns | sign-off |
| clock insertion delay, every sink incl. SRAM clock pins | 2.2 to 2.7 ns, 50 ps inside both ends | clk 2.332 to 2.583 ns | clk 2.321 to 2.595 ns | clk 2.313 to 2.572 ns | own clock check on sign-off's parasitics |
| clock skew | 0.6 ns | 0.252 ns | 0.274 ns | 0.259 ns | own clock check |
| exchange registers' spread, slow | about 30 ps | 9 ps | 14 ps | 11 ps | own clock check |
| pins, port budgets | release 1.5's edges, layers, counts, order; budgets met | as release 1.5 | same order, offsets matched | same order, offsets matched | pin-order check, sign-off |
| two abutted instances, 150 MHz | setup and hold met | setup +4.176 ns, hold +0.431 ns | setup +3.994 ns, hold +0.540 ns | setup +4.35 ns, hold +0.40 ns | own abutted check |
| Liberty views, three corners | within 3% | 724 of 724 | 724 of 724 | within 0.30 to 0.40 of the allowed error | own Liberty check |
| workload power, sign-off's figure | 69.1 mW | 66.86 mW | 67.37 mW | 66.86 mW | sign-off |
| blanking, disabled, disabled with pixels | 4.0, 3.0, 3.5 mW | 3.42, 2.86, 3.15 mW | 3.56, 2.93, 3.22 mW | 3.45, 2.92, 3.23 mW | `make power-modes` |
| memory self-test at 150 MHz | 69.1 mW | 17.53 mW | 18.02 mW | 26.85 mW | `make power-modes` |
| static IR drop | 1.5% per rail | 0.073% | 0.088% | 0.051% | sign-off |
| data transition | 0.60 ns | 0.568 ns | 0.566 ns | 0.565 ns | own transition report |
| throughput, latency | < 95,899 cycles; C = 216 | 85,031 cycles | the same netlist | 85,031 cycles | bench, sign-off |
| cells | at most 62,000 | 25,515 synthesized, 34,432 placed | 25,515 synthesized, 35,538 placed | 25,756 synthesized, 33,783 placed | sign-off |
| ECO readiness | groups within 150 / 135 um; 4 clocked spares; REVISION tie pairs; fingerprint | 55 groups, 134.6 um | 42 groups, 126.9 um | 52 groups, 122.5 um; `eco/sp.fingerprint` | floorplan check, `make check-base` |
| memory self-test fault cases | every fault found, fault-free run passes | 20 of 20 | 20 of 20 | 46 of 46 | `make mbist-faults*` |
| DRC with the kit's extra rules | clean | 0 markers, 862 rules (run 041) | 0 markers, 862 rules (run 041) | 0 markers, 862 rules (run 050) | sign-off, `--only drc` |
| coverage, mutants | lines and branches 90%; mutants 85%, control 70% | 99.71 / 97.66%; 27 of 30 / 18 of 20 | the same | 99.72 / 98.03%; 27 of 30 / 18 of 20 | sign-off |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | sign-off |

The derivative's area and power against the drop-in layout's, by unit and
by macro, are given below. Area is from one run of `make
report-area-split` on the release builds of commit a14a651 (runs 046 and
048); power is from `make power-split` on the same builds, in windows of
3,520 cycles at the typical corner (68.67 and 68.64 mW in the workload
window, against sign-off's 66.86 mW for the whole run on each).
Registers and named cells carry their unit in the flat netlist; the
combinational logic, repair buffers, ties and spares are counted together.

| unit or macro | area, drop-in (um2) | area, derivative (um2) | workload, drop-in (mW) | workload, derivative (mW) | self-test, drop-in (mW) | self-test, derivative (mW) |
|---|---|---|---|---|---|---|
| SRAM macros, each | 96,267 | 49,488 | 3.77 | 3.33 to 3.39 | 2.04 | 3.26 |
| SRAM macros, all | 481,335 (5) | 296,930 (6) | 18.85 | 20.18 | 10.19 | 19.58 |
| line buffer registers | 97,223 | 100,456 | 5.35 | 5.51 | 1.64 | 1.77 |
| fill | 86,242 | 86,244 | 10.17 | 10.17 | 0.01 | 0.02 |
| CORDIC | 39,625 | 39,625 | 5.28 | 5.26 | 0.01 | 0.01 |
| solver | 36,257 | 36,257 | 4.08 | 4.06 | 0.02 | 0.02 |
| register file | 36,671 | 36,734 | 0.28 | 0.29 | 0.28 | 0.29 |
| pixel input | 30,413 | 30,413 | 1.03 | 1.03 | 0.07 | 0.07 |
| edge exchange | 23,780 | 23,780 | 1.04 | 1.04 | 0.88 | 0.88 |
| consistency check | 17,558 | 17,558 | 2.18 | 2.17 | 0.02 | 0.02 |
| result output | 13,238 | 8,221 | 1.62 | 1.00 | 0.02 | 0.02 |
| classifier, self-test, resets | 6,100 | 6,162 | 0.52 | 0.53 | 0.26 | 0.26 |
| clock tree | in unnamed | in unnamed | 12.13 | 11.70 | 2.58 | 2.58 |
| unnamed logic, tree, repair, ties, spares | 270,193 | 266,156 | 6.15 | 5.71 | 1.54 | 1.34 |
| total | 1,138,632 | 948,536 | 68.67 | 68.64 | 17.53 | 26.85 |

The derivative saves 190,096 um2 of placed area (16.7%), 184,405 um2 of it
in the macros, and draws the same workload power: its six macros take
1.33 mW more than the five two-port macros, and its shorter result pad
and clock tree give most of that back. Its self-test draws 9.3 mW more, all of it
in the macros by the kit's power models (19.58 against 10.19 mW).

Known misses and weaknesses, left as they are:

- **The derivative's thin margins.** Hold reads +0.122 ns against the
  +0.1 ns kept (22 ps), its disabled power 2.92 mW against 3.0 mW, and the
  SRAM clock pins lead the flops by 0.19 ns.
  Its workload power equals the drop-in's (66.86 mW): the six single-port
  macros draw 19.73 mW in the workload, and the saving is area only.
- **An injection mutant that no test can see.** Ending the self-test's
  injection at the first real fault changes nothing at the register,
  because the injection then only touches the macro whose FAIL bit is
  already set and whose first failure is frozen. A sequential equivalence
  proof of the unit against that mutant ended undecided (exit 2, with and
  without free unset registers), so it rests on reasoning. The other
  injection mutants, and a wrapper write select that ignores test_mode,
  are caught by the faulty-SRAM bench on both variants, which counts at no
  sign-off bar.
- **The derivative's shared write and address registers.** All six banks
  take their write data and addresses from one set of registers, and each
  bank selects its address in front of its macro, so repair buffers these
  nets across the channels. The ECO buffers nets round the SRAM column from
  0.30 ns, which left 37 routed nets over 800 um, 9 of them more than twice
  their pin span (specification section 12.9.3).
- **Checks of the derivative that rest on the RTL alone.** The row-order
  check and the wrappers' assertions are simulation-only and run on the
  RTL; the netlist runs judge the results. The forced read-and-write edge
  is one bank at one edge, and the fault bench is told the variant by a
  plusarg. The directed line periods exist twice, as whole frames in
  `tests/cases_sp` (which count at sign-off) and as back-to-back frames in
  `make line-periods` (which do not).
- **No single `make signoff` exit status for release 1.7.** Run 052 ran the
  three layouts' parts in three clones side by side for time. The compact
  and single-port parts ended with exit status 2 only because their
  pin-order checks read the drop-in's views from their own build folder,
  which a sequential `make signoff` fills first; those checks passed when
  given the clean drop-in clone's views.
- **Not run on the derivative.** 137 MHz timing (the derivative is for a
  150 MHz chip), a metal revision, and `make report-liberty-paths`.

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
  trip on.** An enabled frame that stops short of FRAME_ROWS without being
  abandoned by a short line refuses every START until the next frame mark
  or pixel-domain reset. A frame mark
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
  reset one edge after an odd frame mark is not asserted.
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
  grows at small amplitude: at most about 2.71 LSB of a 2^-16 turn above
  an amplitude of 2,048, 36.7 LSB between 64 and 127, and up to 805 LSB
  (4.4 degrees) at amplitudes below 8, taken over every input pair
  (`python3 model/cordic_error.py`).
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
`git checkout TAG` and `make signoff`: release 1.6 is commit edc6186
(`v1.6`; run 043 gave `SIGNOFF PASS` on both layouts and exit status 0 that
way on 1ee772e, whose layouts it holds), release 1.5 is commit f47b4c7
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
and mutants (on both variants), the directed line periods, the reset cases, the mutant copies and proofs, the memory self-test's
fault cases on the RTL (in the simulator and in Verilator) and on the
synthesized netlist with their self-test, the flow through
global placement of the three layouts, the equivalence proof of each placed
netlist against the RTL, the check for registers that load a constant, the
four-state reset and scan shift simulations, the early sign-off run of the
placed constraints and the floorplan rule checks with their self-tests, and
prints `N passed, N failed`.

Every target builds or judges the drop-in layout in `build/ventoux_mac/`
unless `LAYOUT=compact` names the compact layout, which builds in
`build/ventoux_mac-compact/` from the same synthesized netlist, or
`LAYOUT=sp` the single-port derivative, which synthesizes its own netlist
from `design_sp.json` into `build/ventoux_mac_sp/` and builds in
`build/ventoux_mac-sp/`.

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
| `make report-domain-skew` | the skew between the clk and aclk pins of one instance that the paths between the domains tolerate, each way, at the slow and fast corners on the sign-off's parasitics, applied as source latency: met at the figure, missed at 10 ps more |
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
| `make pictures` | the pictures of the documents from the three layouts' builds |
| `make line-periods` | the bench at line periods 176, 177, 198, 331, 332 and 4095, two frames back to back (`LAYOUT=sp` for the derivative) |
| `make cordic-compare` | the CORDIC against release 1.3.1's on every input and a random stream |
| `make check-constant-flops` | no register of the synthesized netlist loads a constant |
| `make eco-bench METAL_ECO=NAME` | the sources patched with `eco/NAME.patch` and the bench on them |
| `make eco-metal eco-views METAL_ECO=NAME` | the metal revision `eco/NAME.tcl` on the routed base, after `check-base`, and its views in `build/ventoux_mac_eco/` |
| `make eco-signoff eco-checks` | the sign-off command with `signoff/ventoux_mac_eco.toml`, and the own checks on the ECO's build |
| `make eco-masks eco-picture` | every layer of the base's GDS against the ECO's, and a picture of the changed nets |
| `python3 model/gen_cases.py` | regenerates the bench cases of both variants from the reference model (`--variant` for one) |

Build output goes to `build/`. The tools that run each step, and their
versions, are listed in [tools/README.rst](tools/README.rst). The project needs
the installed sign-off command `signoff`, which judges the drop-in layout
from `signoff/ventoux_mac.toml`, the compact layout from
`signoff/ventoux_mac_compact.toml` and the single-port derivative from
`signoff/ventoux_mac_sp.toml`, each with the locked limits in
`signoff/ventoux_mac.limits.toml` and its variant's macro and constant read
bits in `signoff/ventoux_mac.two_port.toml` or
`signoff/ventoux_mac.single_port.toml`; `signoff/ventoux_mac_extra_rules.toml`
runs the kit's extra DRC rules on any layout's GDS.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, reset, reset-case, scan, power-mode and faulty-SRAM self-test benches, CORDIC comparison |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/`, `tests/cases_sp/` | generated stimulus and expected results of the two-port and the single-port variant |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finish scripts; `compact.mk` and `sp.mk` hold the compact layout's and the derivative's settings |
| `scripts/` | the project's own layout, timing and floorplan checks |
| `signoff/` | sign-off configurations of the three layouts, the variants' settings and the locked limits |
| `eco/` | fingerprints of the three layouts' released bases; a metal revision's patch and script go here |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and tool notes |
