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

The picture is the routed block of run 015, the build of release 1.3: the
SRAM column on the west edge, the pixel input, AXI4-Lite and scan pins on
the north edge, the exchange pins and their registers at matched heights on
the west and east edges, and the results on the south edge.

## Status

This is **release 1.3.1** of the block (tag `v1.3.1`), made from release
1.3 by a metal-only ECO. It adds STATUS bit 5, STAGED_LOCKED, which tells
software that a write to the staged set was refused while a transfer was
pending, and reads REVISION.METAL = 1. `make signoff` rebuilds release
1.3's layout from the committed base, checks it against
`eco/base.fingerprint`, applies the RTL, model and case changes of
`eco/release-1.3.1.patch` to a copy of the sources, rewires spare cells on
the routed base with `eco/release-1.3.1.tcl`, writes the views again, and
signs off both builds, the ECO with `signoff/ventoux_mac_eco.toml` (the
same locked limits and a frozen table of ports, pins, pin order, outline,
placement and base layers). `signoff run --release` gave `SIGNOFF PASS` on
the ECO's build (run 017) as on the base (run 015). Only Metal1 to Metal5
and Via1 to Via4 change; no cell is added, removed, moved or resized.
`make signoff` from a clean checkout of the release commit 20d1b7e
(run 018) rebuilt both layouts byte for byte and gave `SIGNOFF PASS` for
both. Every own check of the ECO's build passes; the base's Liberty check
still fails on release 1.3's two arcs (below), so `make signoff` ended
with exit status 2 on that check alone. The runs
are recorded in "Runs 015 and 016: release 1.3" and "Runs 017 and 018:
release 1.3.1" under `runs/`.

Release 1.3 is commit 3dcb352 (tag `v1.3`), the base that release 1.3.1
changes in metal. Release 1.2 is commit d60cf83 (tag `v1.2`), release 1.1
is commit 5e755f4 (tag `v1.1`) and release 1.0 is commit b83656c (tag
`v1.0`). Each is rebuilt from its commit with `git checkout v1.3` (or
`v1.2`, `v1.1`, `v1.0`) in a clean clone and `make signoff`; release 1.2
gave `SIGNOFF PASS` and exit status 0 that way (run 014), release 1.1
`SIGNOFF PASS` and exit status 2 on its two Liberty arcs, release 1.0
`SIGNOFF PASS` and exit status 0.

Release 1.3.1 closes this:

- **STATUS.STAGED_LOCKED.** RW1C, reset 0, set at the `aclk` edge at which
  a write to a staged register completes with SLVERR because APPLY.ARM was
  1, whatever its strobes, cleared by a write of 1, reset by `aresetn`
  alone (interface section 5, specification section 8.5). The bench
  covers it in five of its runs, among them the review's cases.
- **Metal-only change.** The new register is the clocked spare
  `spare_aclk_0`, already a balanced sink of the `aclk` tree and on scan
  chain 7; twelve gates of `spare_g48` and `spare_g49` form its logic and
  the read of bit 5, a spare buffer keeps a base net within the fanout
  limit, and METAL bit 0's read gate moves to its tie-high cell. 40 nets
  are routed again. The routed netlist is proved equivalent to the patched
  RTL.

Release 1.3 adds what a block needs to be changed after its base masks are
made:

- **Spare cells.** 55 groups of 19 cells (two nand2, two nor2, two
  inverters, an a21oi, an o21ai, a mux2, two buf_4, a scan flop with reset,
  two antenna diodes and their ties) stand at the centres of a 7 x 9 tile
  grid, so every point of the standard-cell area lies within 133 um of a
  group (specification section 12.5, `doc/images/spares.png`). Four more
  spare scan flops are clocked: two on the free `aclk` net beside the
  register file and two on the free `clk` net beside the line timing, built
  and balanced by the tree and stitched into the scan chains.
- **Metal revision.** REVISION at 0x020 reads METAL = 0. Each METAL bit is a
  tie-high and a tie-low cell side by side with a read gate on one of them,
  so a later revision flips a bit in Metal1, Metal2 and vias
  (specification section 8.4).
- **Base fingerprint.** `eco/base.fingerprint`, written by
  `make base-fingerprint` from the release build, holds checksums of every
  cell's name, master, place and orientation and of every base (non-metal)
  layer of the GDS. A metal ECO first runs `make check-base`, which stops
  unless the rebuilt base matches it.
- **Exact transfer edge.** The staged set is transferred at e + 2 for a
  frame mark on an `aclk` edge and at e + 3 for one between two, in the
  specification, the model and the RTL alike, and the cases now test the
  edges around it (specification section 8.2, review row T1).
- **Tree-stage hold repair to its margin.** The tree and route stages now
  repair only the endpoints below their hold margin, as the ECO did in
  release 1.2: 298 and 40 hold buffers in place of 696 and 66, with 35 in
  the ECO (74 in release 1.2), and hold at the fast corner +0.116 ns.

The pins, the outline, the pin-order file and the pixel latency are
unchanged from release 1.2.

The targets of the specification against the measured figures of run 015
(release 1.3) and run 017 (release 1.3.1) are given below.

| target | limit | release 1.3 (run 015) | release 1.3.1 (run 017) | source |
|---|---|---|---|---|
| pixel clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.299 ns, setup slack +0.5 ns kept | +0.580 ns | +0.580 ns | sign-off |
| hold, fast corner, 50 ps uncertainty | >= 0, +0.1 ns kept | +0.116 ns | +0.116 ns | sign-off |
| scan shift, 25 MHz | 40 ns | setup +22.31 ns, hold +0.116 ns | setup +22.31 ns, hold +0.116 ns | sign-off |
| clock insertion delay, every sink incl. 10 SRAM pins | 2.2 to 2.7 ns, 50 ps inside both ends | clk 2.284 to 2.613 ns, aclk 2.446 to 2.483 ns (84 and 87 ps inside) | clk 2.284 to 2.613 ns, aclk 2.447 to 2.484 ns | own clock check on sign-off's parasitics |
| both branches of clk in the window | as above | free 2.471 to 2.527, gated 2.426 to 2.613 ns | as release 1.3 | own clock check on sign-off's parasitics |
| clock skew | 0.6 ns | clk 0.329 ns, aclk 0.037 ns | clk 0.329 ns, aclk 0.037 ns | own clock check |
| exchange registers' spread, slow | about 30 ps | 12 ps (5 ps at fast) | 12 ps (5 ps at fast) | own clock check |
| exchange pins flop to pin, no logic | none | 66 outputs and 66 inputs, buffers only | as release 1.3 | own exchange check |
| two abutted instances, exchange links | setup and hold met | hold +0.485 ns (netlists), +0.566 ns (models) at fast; setup +4.695 / +4.811 ns at slow | the same | own abutted check |
| Liberty views against the routed block, three corners | within 3% | 717, 718 and 717 of 718 (missed, below) | 718 of 718 at each corner | own Liberty check |
| workload power, sign-off's figure | 63.1 mW | 61.42 mW | 61.42 mW | sign-off |
| blanking, disabled, disabled with pixels | 4.0, 3.0, 3.5 mW | 3.46, 2.53, 2.80 mW (spares' leakage counted) | 3.46, 2.53, 2.81 mW | `make power-modes` |
| data transition | 0.60 ns | 0.566 ns worst input pin | 0.566 ns | own transition report |
| static IR drop | 1.5% per rail, the block's share of 3% | 0.081% (0.98 mV), worst rail | 0.081% (0.98 mV) | sign-off |
| throughput, one 480-row strip at L = 176 | < 95,899 cycles (0.7 ms) | 85,031 cycles (0.621 ms) | 85,031 cycles | bench workload |
| pixel latency, fixed, every instance | <= 3L + 40 | 2L + 216, checked on every result | the same | bench, all runs |
| outline, pins, pin-order file | unchanged, height 1.25 x width | 1279.68 x 1599.60 um, as release 1.2 | unchanged (frozen) | floorplan check, sign-off |
| spare groups within reach | about 150 um | 55 groups, farthest point 133.3 um | 13 cells of two groups used | own floorplan check, ECO report |
| metal-only change | only metal and via layers | none | no cell added, removed, moved or resized; 40 nets routed again; Metal1 to Metal5 and Via1 to Via4 changed | sign-off frozen check, `make eco-masks` |
| standard cells (planned about 31,000, bar 62,000) | | 26,030 synthesized, 34,571 placed | 25,756 synthesized from the patched RTL, 34,571 placed | sign-off |
| coverage, lines and branches | 90% / 90% | 99.68% / 97.26% | 99.68% / 97.27% | sign-off |
| mutants caught | 26 of 30 / 14 of 20 in control | 26 of 30 / 17 of 20 | 26 of 30 / 17 of 20 | sign-off |
| equivalence | proved | routed netlist to the RTL | routed netlist to the patched RTL (sign-off and own proof) | sign-off, `make equivalence` |
| four-state reset, scan shift | pass | RTL, synthesized and routed netlists; 8 chains | RTL, synthesized and routed netlists of the patched design; 8 chains, `spare_aclk_0` on chain 7 | own checks |
| DRC, LVS, antennas, routing | clean | clean (kit's main DRC rules) | clean | sign-off |

Known misses and weaknesses, left as they are:

- **Liberty views of release 1.3, two arcs.** The setup arc of
  `s_axi_awaddr[11]` at the slow corner reads -0.0097 ns in the routed
  block of release 1.3 and -0.0089 ns in its view (0.8 ps apart, against
  the 0.3 ps allowed within 10 ps of zero), and that of `s_axi_araddr[5]`
  at the fast corner 0.0373 against 0.0390 ns (4.4%). The model writer
  characterizes each input with every other input held at the design's
  transition limit of 0.60 ns; where two address bits meet in one decoder
  gate, the other bit's slow edge carries on through that gate and puts
  the rest of the path 0.5 to 1.7 ps later than the block timed with every
  input driven by sg13g2_buf_4, as the specification's port budgets drive
  them. Only arcs that lie within about 60 ps of zero exceed 3% by it.
  Three attempts missed: the sign-off timer's own model writer (7 arcs
  apart at fast), the writer session's timer settings (joint inputs, case
  analysis, input transitions and drivers, port transition limits; none
  moved these arcs), and a 0.30 ns transition limit in the model session
  (typical and fast pass, slow still 0.5 ps apart). The views keep the
  0.60 ns limit and are pessimistic by at most 2.1 ps on the address
  inputs (run 015 record, section "Liberty views"). In release 1.3.1 the
  worst setup paths of both inputs run through the change's spare gates,
  which moves their arcs away from zero (0.439 ns and 0.215 ns), and every
  arc passes at all three corners; the writer's error is unchanged. `make
  signoff` still checks the base's views, so it ends with a non-zero exit
  status on this check of the base alone.
- Two new mutants of sign-off's draw survive, both on the REVISION read
  gates (`u_revision_3.select` stuck at 0, and the REVISION word compare
  of `u_revision_1` moved to 0x024): with every METAL bit tied to 0 the
  read gate gives 0 whatever its select, so no sequence at the ports can
  show them. The five survivors of release 1.2 remain: the two read timers
  swapped (`timer_next_q` inverted), the line buffer's control gate held
  open (`control_open_q` stuck at 1) and its write gate opened in every
  halo phase, a term of the fill's clock-gate enable (`valid_pipe[7]`),
  and a redundant line-start term of the frame check. The bars are met at
  26 of 30 and 17 of 20.
- A pixel-domain reset sampled at a matching frame mark, or one edge
  before it, can cut the transfer pulse, which leaves ARM at 1 (interface
  section 9, review row V1); software applies again after every
  pixel-domain reset. No bench case resets the pixel domain at a
  transfer, and none resets the AXI domain at a frame mark (row V3).
- The reset mode draws 10.28 mW, because every gate in front of registers
  that reset takes the domain's reset as an enable and stays open for the
  whole reset.
- The models read the exchange links' hold about 0.08 ns better than the
  routed netlists at the fast corner (+0.566 against +0.485 ns); the
  two-instance check judges both.
- The exchange inputs take delay cells as their port buffers, placed by
  the hold repair; the exchange check accepts them as buffers.
- The SRAM clock pins lead the flops' mean by about 0.2 ns, against the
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
| `make signoff` | the flow to GDS and the views, the metal ECO of release 1.3.1 on it, the sign-off command on both, then the own checks of both |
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
| `make eco-bench` | the patched copy of the sources of release 1.3.1 and the bench on it |
| `make eco-metal eco-views` | the metal ECO of release 1.3.1 on the routed base, after `check-base`, and its views in `build/ventoux_mac_eco/` |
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
| `tb/` | top-level testbench, reset and scan benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finish scripts |
| `scripts/` | the project's own layout, timing and floorplan checks |
| `signoff/` | sign-off configuration and the locked limits |
| `eco/` | fingerprint of the released base, and release 1.3.1's function patch and metal ECO script |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and tool notes |
