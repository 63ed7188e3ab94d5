.. ===========================================================================
.. design_review.rst
.. Review findings on the plan and their fixes
.. ===========================================================================

=========================
ventoux-mac design review
=========================

The plan was reviewed against the requirements before design work began,
by reviewers who had no part in it, and its revision was reviewed again.
Every fault that the reviews showed with a failing case is listed in this
table with its severity, the fix now in "ventoux-mac specification" and
the testbench run (by its ``+test`` name) or layout run that covers it.
Rows R1 to R10 come from the first review and S1 to S6 from the second.
Rows G1 to G6 come from the review of the clock gates of release 1.1
(specification section 11.1), which worked the plan's gates edge by edge
through resets, the apply transfer, AXI reads, halo columns, enables and
scan. Rows C1 to C3 come from the review of the root gate, the tap gate and
the mirrored exchange branch of release 1.2 (specification sections 11.1
and 13), which worked disabling and enabling, AXI accesses and resets
while disabled, scan shift, ``pix_valid`` toggling, and both branches of
the pixel clock in the insertion window. Row T1 comes from release 1.3 and
records where the reference model and the RTL disagreed at the
configuration transfer (specification section 8.2). Rows V1 to V10 come
from the review of release 1.3's spare cells, metal revision and transfer
edge (specification sections 8.2, 8.4 and 12.5), which worked fixes at
the far corners and in the channels, the clock leaves' fanout, REVISION
writes with each strobe pattern, accesses at every edge around the
transfer for both phases, and resets near it. Rows W1 to W4 come from the
review of release 1.3.1 (specification section 8.5), which worked a
refused write with a STATUS read at the same edge and the clear at the
earliest edge after it, a refused write at the transfer edge for both
phases, each reset alone while STAGED_LOCKED is 1, the scan shift with the
new register on its chain, a refused write while the block is disabled,
and the gate-level change against the patched RTL, in simulation and by
an equivalence proof, and found no fault in the function. Rows E1 to E5
come from the review of the plan of releases 1.3 and 1.3.1, and rows F1
to F4 from the review of the plan of release 1.4 (a 150 MHz grade), which
worked the result pad's room, the screen of paths at placement, blanking
power at the faster clock and the Liberty arcs of the AXI inputs. Rows X1
to X3 come from the review of release 1.4's RTL (specification sections
4, 5.3, 6.5, 6.6, 8.4, 8.5 and 11.1), which worked pixels through the new
fill, CORDIC and result pad cycle by cycle (the first and last column of a
row, rows at L = 176, a row after an idle stretch), every input of the
CORDIC against release 1.3.1's, the clock gates and resets of the new
stages, their scan flops, and REVISION and STAGED_LOCKED around each
reset, and found no fault in the function. Rows Y1 to Y3 come from the review of the tree
between the root gate and its gates (specification section 13), which
worked the insertion window and skew of every gate at the three corners,
hold between every pair of gated branches at the fast corner, the
construction's failure modes on other placements, and the cells that
switch in blanking, and found no fault in the built layout. Rows K1 to K5
come from the review of the plan of release 1.5 (a compact layout beside
the drop-in layout), and rows Z1 to Z4 from the review of the compact
floorplan and its clock tree (specification sections 12.7 and 13), which
worked each region's fill, the pin groups on the shorter edges, the spare
reach beside the SRAM halos, the exchange columns and their branch, the
SRAM branch taps, the gate tree with its second trunk, hold on the
abutted links at the fast corner, the supply drop and the congestion at
the channel mouths. Rows M1 to M5 come from the review of the plan of
release 1.6 (a memory self-test of the line-buffer SRAMs), which worked
the plan against the specification, the interface, the line buffer, the
SRAM wrapper, the register file, the top level, the locked testbench and
the sign-off configurations, and sign-off's rules for coverage and
mutants. Rows N1 to N5 come from the review of the plan of release 1.7
(a derivative with six single-port line-buffer SRAMs, specification
section 17), which worked the plan against the specification, the
interface, the package, the line buffer, the line timing, the class
store, the SRAM wrapper, the self-test, the register file, the sign-off
configurations, the locked testbench and the reference model, with the
kit's single-port and two-port macro views. A run that has not yet been
made is marked so in its row.

====  ==============================================  ===========  ==========================================  ============================
ID    Failing case                                    Severity     Fix                                         Covered by
====  ==============================================  ===========  ==========================================  ============================
R1    The classifier decides a pixel's class about    high         A class store of flip-flops holds the       +test=classes
      six cycles after it enters, but the result                   class of the last three rows (960 bits),
      leaves 2L + C cycles later (568 at L = 176),                 written with the word and read with the
      and the 32-bit line-buffer word has no room                  window.
      for the class.
R2    With no vertical blanking, one configuration    high         Each pipeline section keeps its own copy    +test=config
      copy loaded at pix_sof changes the fill of the               of the frame's configuration.
      previous frame's last two output rows, so a
      lowered CONF_FLOOR leaves pixels unfilled that
      the model fills.
R3    Rewriting the 16 thresholds takes 16 writes in  medium       Writes go to a staged set that becomes      +test=config
      each of four instances, so a frame start can                 active at the pix_sof of the frame armed
      fall between them and mix old and new values                 in APPLY, in every instance at once.
      within a frame or between strips.
R4    Frame N at L = 198 followed without blanking    high         L must stay constant while the block is     +test=period
      by frame N + 1 at L = 176 makes two results                  enabled. An early line or frame start sets
      due in one cycle for six cycles, and row 2 of                a sticky error and cancels the rows not
      frame N + 1 overwrites row 477 before the last               yet started, with defined results.
      tail row reads it.
R5    An asynchronous reset edge can corrupt a halo   medium       Each domain's reset passes two flip-flops   +test=pixreset,
      word at the neighbor's capture or a                          and acts synchronously, rst_n is released   +test=axireset
      configuration copy taken across domains, and                 synchronously at chip level, and the first
      instances released by separate synchronizers                 accepted cycle after each reset is
      can take a pix_sof in different cycles.                      specified.
R6    The weighted mean of the pair differences       medium       I and Q are half the weighted mean,         +test=classes
      needs 13 bits, so a static pixel with                        rounded to nearest with ties away from
      subframe-0 taps 4000, 1500, 100 and 2600                     zero and saturated to 12 bits.
      saturates I at 2047 and moves the phase by
      2,276 LSB.
R7    The outline was sized on the cell area before   medium-high  The outline is sized on the netlist that    floorplan rule check in CI
      scan replacement and tie cells, which puts the               the floorplan places, scan flops and ties
      placed utilization at 57 to 58% against 53%,                 included, at exactly 1.25:1 for the die.
      and the ratio of 1.25 was applied to the core.
R8    The SRAM inputs need about 1 ns of hold at the  medium       The ten SRAM clock pins are scheduled 0.3   clock tree run with the
      slow corner against a flop clock-to-output of                to 0.4 ns ahead of the flops, inside the    insertion-delay script
      0.33 ns, which with balanced clocks needs                    insertion-delay window.
      about 0.8 ns of padding on each of 260 inputs.
R9    A 40 um channel between two facing SRAMs        medium       Channels of about 75 um, one register for   global-route congestion map
      serves 744 pins, and its registers, delay                    each common write and address bit of two    in the run records
      cells, ties and repeaters fill 58 to 70% of it               facing macros. Tie cells stay one per pin,
      before keep-outs and up to 94% after them.                   as the layout repair splits shared ones.
R10   The west and east exchange flops sit 1.2 mm     medium-low   The 132 exchange flops form one group       abutted-instance timing run
      apart, and a skew of 0.27 ns between them at                 balanced within about 30 ps, and the
      the fast corner makes the link of two abutted                exchange inputs take hold buffers at the
      instances miss hold by about 0.24 ns.                        fast corner.
S1    The staged set becomes active only after the    high         The pixel domain compares the frame number  +test=config
      AXI domain sees the matching pix_sof, so the                 itself and loads the front-end copy
      front end of the applied frame loads the old                 directly from the staged set at the
      active set while its fill section later takes                matching pix_sof.
      the new one.
S2    Frames without vertical blanking were allowed,  high         A frame start exactly Lm after the last     +test=period
      yet a frame that starts before the previous                  row is legal. An overrun is a frame start
      frame's tail rows are timed was flagged, so                  before FRAME_ROWS lines have arrived or
      every back-to-back frame was both legal and an               less than Lm after the last row.
      error.
S3    The frame number that APPLY names had no        medium       A 16-bit count of every pix_sof sampled     +test=config
      definition, so software and the four instances               out of reset numbers the frames, disabled
      could disagree on which frame takes the new                  ones included. Only rst_n clears it, and a
      set.                                                         passed number waits for the wrap.
S4    A reset of one instance that clears its         medium       Exchange flops and flops read by the other  +test=pixreset (partly),
      exchange flops asynchronously changes their                  domain are reset synchronously through      timing constraints
      outputs between clock edges, which can break                 their D input.                              (synchronous resets timed by
      setup at the neighbor's capture flops.                                                                   setup and hold)
S5    The release of rst_n had no timing budget, so   medium       rst_n is timed against clk to the first     timing constraints (input
      the four instances could leave reset in                      reset_sync flop.                            delay on rst_n)
      different cycles and number their frames
      differently.
S6    An AXI reset early in a frame returns the       medium       The fill section takes its copy from the    +test=axireset
      active set to its reset values before the fill               front-end copy, not from the active set.
      section takes its copy, so that frame's fill
      runs with another configuration than its front
      end.
G1    The timers' row registers read as gated by an   high         The registered row start itself drives the  every +test run (each row
      open register that copies the registered row                 gate's enable, beside the gate, and the     passes the timers),
      start, so the gate passes the edge after the                 line-buffer control gate takes the row      +test=idle_frames
      load and every output row reads stale slots.                 start one edge earlier.
G2    The plan's own estimate missed the idle         target       Valid bits, result marks, the exchange      make power-modes
      targets (blanking 4.5 against 4.0 mW, disabled               row state and the column run were gated     (runs 009 and 010)
      3.7 against 3.0 mW); ARM held the active set's               too, and the active set's clock opens from
      clock open while a frame was awaited.                        a twin of the transfer pulse, not ARM.
                                                                   The exchange pin registers stay free, as
                                                                   required, and the misses left are listed.
G3    It was not said whether a read in the edge      medium       RDATA is registered at the accepting edge,  +test=idle_axi
      after a staged write returns the old or the                  a read in that edge returns the old value,
      new value, nor whether new hold registers were               and a read in the edge after returns the
      needed for the delayed write.                                new one through a bypass. The address,
                                                                   data and strobes were already held.
G4    With test_mode, a reset of one edge misses      low          The enable of every gate in front of reset  none; test mode is not
      every gated register that resets, because the                registers is its open register or the       simulated with resets
      open registers see the pin one edge late.                    domain's reset itself, which the gate's
                                                                   latch takes in the cycle before the reset
                                                                   edge, in test mode too.
G5    Gates stay open for the whole of a reset, so    power        Opening only the first reset edge was not   make power-modes
      the reset mode draws more than an idle block.                taken: it needs the synchronizer's first    (reset mode)
                                                                   stage, which may feed nothing but its
                                                                   second, and a second stage that powers up
                                                                   low would never let the gates pass.
G6    The active set's copy holds only while the      medium       An assertion in the register file fails a   every +test run,
      transfer pulse rises one clk edge after the                  transfer pulse that finds the active clock  +test=idle_axi (ARM
      frame mark is registered; the plan did not say               closed.                                     cleared at each edge)
      so.
C1    The proposal opened the tap gate on             high         The tap gate's enable is ``pix_valid`` at   +test=classes,
      ``pix_valid`` alone. Columns 1 to 159 are                    the pin, the registered line mark or the    +test=idle_frames
      taken whatever ``pix_valid`` is, so with                     column run.                                 (toggling every cycle)
      ``pix_valid`` toggling in a line the register
      keeps column 0 and the front end solves it as
      column 1.
C2    The free branch reaches the open registers      power        Taken as planned for release 1.2: the free  make power-split and
      beside their gates, the exchange flops and the               branch keeps the open registers, and the    make power-modes
      SRAM pins, so it may run nearly as far as the                saving is measured on the layout. Run 013c  (run 013c)
      release 1.1 trunk, and the disabled mode could               put the disabled tree at 1.27 mW (release
      save little more than the gates' clock pins.                 1.1: 1.80 mW) and the disabled mode at
                                                                   2.58 mW, within its 3.0 mW.
C3    With the tap gate's enable from the pin, the    medium       The root's open term holds the column       assertion in ventoux_mac
      root must already be open at column 0 of an                  gate's term for a line that may be          on every +test run,
      enabled frame; the root term did not say so,                 accepted (a frame being received, an        +test=idle_frames
      and an assertion on the raw ``pix_valid``                    enabled active or staged set). The          (enable at a frame start)
      fails on a disabled frame with pixels.                       assertion checks only tap loads that an
                                                                   accepted line could use.
T1    After a matching pix_sof at an odd clk edge e,  medium       The specification fixes the transfer edge   +test=config (staged and
      the model copied the staged set and cleared                  for each phase of the pix_sof, e + 2 for    APPLY accesses at the
      ARM at edge e + 1, the RTL at edge e + 3. A                  an even e and e + 3 for an odd e, which     transfer edge and the edges
      staged write at edge e + 3 completed with                    the RTL already took. The model takes it,   beside it, both phases),
      SLVERR in the RTL and OKAY in the model, and a               and the cases no longer avoid the edges     +test=idle_axi, the model's
      read of APPLY there returned ARM 1 against 0.                around it.                                  self-checks
      The interface allowed both edges, and the
      bench cases avoided them.
V1    ``rst_n`` sampled low at edge k near a          medium       No change to the design. The outcome is     ``make reset-cases``, its
      matching ``pix_sof`` at edge e cuts the                      stated in the interface (section 9) and     six pixel_reset cases (k =
      transfer pulse: for k = e - 1 the transfer is                the integration notes (sections 3 and 4):   e - 1, e and e + 1, both
      lost, for k = e it is made at an even e and                  software applies again after every pixel-   phases of e)
      lost at an odd e. ARM stays 1, and the                       domain reset.
      restarted frame count reaches F again.
V2    A fix that needs a register away from the       medium       The specification gives the limit: the      run 015, leaf fanout and
      north band has no clocked spare within 150 um,               four clocked spares stand at two sites,     distances
      and a group flop cannot join a full leaf.                    and a group flop can take a clock from one
                                                                   of the 456 leaves with 7 sinks or fewer,
                                                                   41 um away at the median.
V3    An ``aresetn`` edge at an even ``pix_sof``      low          The interface (section 9) now gives both:   ``make reset-cases``, its
      edge loads the front-end copy with the reset                 the copy loads at e + 1 from the sets as    four axi_reset cases (in
      values at e + 1, which the rule "active set as               registered before that edge, and            effect from e at an even e,
      registered before its edge" did not say; the                 FRAME_COUNT changes at e + 1. The           matching or not, from
      edge at which FRAME_COUNT changes was not                    integration notes say what a read at e + 1  e - 1 at an odd e, and from
      given.                                                       returns.                                    e + 2)
V4    The spare-grid margin does not cover a group    low          The rule reads "on an SRAM or its halo",    floorplan check, run 015
      moved 35 um off S4, and a tile centre in S0's                and the floorplan check's measurement, not  (133.3 um)
      halo fell outside the rule's wording.                        the margin, is the proof of the reach.
V5    The reach check measures to a group's centre    low          The specification states that a group's     floorplan check
      on a 10 um grid, which can read up to 7 um                   cells lie within about 15 um of its
      short and leaves out the group's extent.                     centre; the check and the reach are kept.
V6    The tied group flops are not dont-touch, so     low          Kept free of the mark, because the tree     ``make check-base``, run 015
      the claim that no stage removes them did not                 builder stops on a dont-touch flop; the
      cover them.                                                  base fingerprint holds every cell of the
                                                                   released layout.
V7    Counts of free-clock registers, chains and      low          Updated to release 1.3: 5,969 registers,    run 015
      registers were those of release 1.2.                         264 on the free clocks, chains of 771 or
                                                                   772 and 571, the 55 tied flops off them.
V8    The specification listed three wrappers of      low          Four wrappers, ``revision_bit`` among       specification section 2
      library cells, without ``revision_bit``.                     them.
V9    The integration notes said an APPLY write just  low          The notes say that any arming write         +test=config
      before the transfer loses ARM, which holds                   performed from the ``pix_sof`` edge of
      only for an armed instance; a late instance                  frame F on misses it and leaves ARM at 1.
      keeps ARM at 1.
V10   The clock-gate counts disagreed: the table      low          The table's valid row stands for three      ``make report-gate-enables``
      seemed to list 32 gates against "31 below the                gates (solver, fill, CORDIC) and now says   (34 gates)
      root" and "34 clock gates" elsewhere.                        so: 31 gates below the root, 34 in all.
W1    After both resets a read of REVISION returns 1  low          Both tables give 1 for release 1.3.1.       +test=axi, +test=idle_reset
      in release 1.3.1, while the register map and                                                             of release 1.3.1 (REVISION
      field tables gave its reset value as 0.                                                                  reads 1)
W2    A write with every strobe 0 to a staged         low          The strobe rule excepts the listed          +test=axi of release 1.3.1
      register while ARM is 1 completes with SLVERR                accesses, which leave the addressed         (refused writes with every
      and sets STAGED_LOCKED, while the interface                  register unchanged.                         strobe 0)
      said that such a write completes with OKAY and
      that the SLVERR accesses have no effect.
W3    Specification section 12.5 said every spare     low          Section 12.5 names the spares that release  ``eco_metal.changes.rpt`` of
      input is tied and that the clocked spares feed               1.3.1 connects.                             run 017
      only their chains, which release 1.3.1 no
      longer holds for spare_aclk_0 and 13 cells of
      two groups.
W4    The tie pairs' routes reach Metal3, so          low          The documents say metal and vias, and give  ``make eco-masks``, routes
      flipping METAL bit 0 changed Metal3 and Via2                 the layers that bit 0 took in release       of ``_17555_`` and
      as well, where the documents said Metal1 and                 1.3.1.                                      ``_20295_``
      Metal2 alone.
E1    A spare flop with a tied clock cannot be        high         Four clocked spare scan flops in the base,  run 015 (clock check, scan
      clocked in metal only: the nearest free aclk                 two on the free aclk net beside the         shift), run 017
      leaf already drives eight sinks, a spare                     register file and two on the free clk net   (spare_aclk_0 became
      buffer as a new leaf is unbalanced, and the                  beside the line timing, balanced by the     STAGED_LOCKED)
      window trim swaps cells.                                     tree and on the chains. A metal revision
                                                                   rewires only their data pins.
E2    Antenna repair of a net rerouted to a spare     high         Two antenna diodes in every spare group. A  floorplan check (group
      gate places a new diode, a base-layer cell,                  metal revision repairs antennas only with   contents), run 017 (no
      which breaks the frozen placement and base                   them or by a change of layer.               repair needed)
      layers.
E3    A refused write and the write that clears       medium       The case is a refused write at edge t and   +test=axi
      STAGED_LOCKED cannot fall on consecutive aclk                the clear at t + 2 with BREADY held at 1,
      edges, because AWREADY and WREADY stay 0 while               with reads at t, t + 2 and after.
      BVALID is 1.
E4    A reach of 100 um and a share of 1 to 2% of     medium       Reach of 150 um, with the pitch, count (55  floorplan check (55 groups,
      the cells contradict each other: 48 to 80                    groups) and share derived in specification  farthest point), run 015
      groups would take 3 to 4%.                                   section 12.5.
E5    The frozen check compares a metal revision      medium       A committed fingerprint of the released     ``make check-base`` and its
      with its own rebuild of the base, which can                  base (``eco/base.fingerprint``). The ECO    self-test, runs 017 and 018
      differ from the released base on another                     stage stops unless the rebuilt base
      machine.                                                     matches it.
F1    The result pad leaves 7 stages of room, not 9:  high         The room is counted as P - 2. The CORDIC    every bench run at the new
      ``result_output`` takes the result gate's open               takes 5 of it (13 stages) and P = 4. The    depth (latency on every
      term and the root wake term from                             guard stops elaboration at P < 2, and the   result), the guard seen to
      ``pad_valid[RESULT_PAD-1]``, so at P = 1 the                 fill and CORDIC check their own stage       fail at P = 1, ``make
      gate never opens, and the guard stopped only                 counts against the package.                 cordic-compare``
      at P < 0.
F2    A +0.2 ns screen at placement passes paths      medium       Paths are screened at +0.6 ns at placement  tables of placed and
      that fail at sign-off, since runs 002 and 013c               and each change is confirmed through the    signed-off slack by unit in
      lost 0.34 to 0.37 ns from placement to                       tree and extraction. In run 019 the CORDIC  the records of runs 019 to
      sign-off on the CORDIC and the fill.                         and the fill read +0.374 and +0.433 ns      023
                                                                   placed and +0.490 and +0.484 ns at
                                                                   sign-off.
F3    Blanking at 150 MHz has about 0.2 mW of room    medium       The drop was the tree builder's sizing of   ``make power-modes`` and
      under 4.0 mW, and no record explained the 0.31               the open tree below the root gate, which    ``make power-split`` at
      mW that release 1.3 dropped against release                  follows the placement; run 019 left 0.10    6.666 ns on runs 019, 020a
      1.2.                                                         mW of room. That part is now built by       to 020d and 024
                                                                   script, a trunk and four group buffers
                                                                   with delay cells behind early gates, 0.33
                                                                   against 0.91 mW on one placement
                                                                   (specification section 13).
F4    The Liberty check fails on AXI address setup    medium       Run 019 listed 24 such arcs on 16 inputs.   Liberty check on runs 019 (9
      arcs within about 60 ps of zero, where the                   The layout stages now build every AXI       arcs missed), 020, 021 and
      model writer's error of 0.5 to 1.7 ps exceeds                input path within 2.9 ns of the clock's     023 (all pass)
      3%.                                                          mean arrival, and every AXI setup arc lies
                                                                   0.18 ns or more below zero.
X1    Four CORDIC registers hold one value for every  low          Stage 2 drops bit 0 of x and y as stage 1   ``make
      input. Stage 2 runs iteration 2 alone on                     drops its low bits, and stage 3 restores    check-constant-flops`` in CI
      multiples of 8, so bit 0 of x_register and                   it as 0. The partial angles keep bits 19    and make signoff, seen to
      y_register of ``g_rotate[2]`` is always 0.                   to 1 and 12 to 1. The datapath gates then   fail on the four; ``make
      Every term of ``angle_first`` is even except                 hold 4,276 flops.                           cordic-compare``
      ANGLE_BASE, which is odd, so its bit 0 is
      always 1, and bit 0 of ``angle_second`` is
      always 0. Synthesis keeps all four with D on a
      tie cell, as scan flops that serve no
      function, and the 4,280 of section 11.1 counts
      them.
X2    Section 11.1 gives 6,047 registers and 81 on    low          The counts follow the release build (run    ``make check-floorplan``
      the free ``aclk`` for release 1.4, without                   024): 6,041 registers and the four clocked  (6,045 scan flops), ``make
      STAGED_LOCKED, which is now a register of the                spares, 183 on the free clk and 83 on the   scan-shift`` (chain 7 of
      RTL. Synthesis gives 6,044 flops, so 6,048                   free aclk, chains of 781 or 782 flops and   573), run 024
      with the four clocked spares and 82 on the                   573, after X1 and the METAL read register.
      free ``aclk``, and the chains hold 782 or 783
      and 572. Section 11 still quotes only release
      1.3's chains, and the integration notes
      (section 9.1) 5,969 registers and 264 on the
      free clocks.
X3    No run read REVISION in the first accepted      low          The idle_reset run ends with a pixel reset  +test=idle_reset
      ``aclk`` edge after a reset, and no run had                  alone, an AXI reset alone and both at
      both resets at once in traffic. A read path                  once, each in row 3 of an enabled frame
      that held BASE at 0 for one edge after                       with STAGED_LOCKED at 1. REVISION is read
      ``aresetn`` passed all twelve runs.                          during the pixel reset and in the first
                                                                   accepted edge after each reset, beside a
                                                                   staged write, and STATUS after each.
Y1    A gate that reads late while it already         medium       No change in release 1.4, whose registers   ``make check-clock`` on the
      carries a delay cell has no remedy in the tree               end within the window with 93 and 148 ps    flow's and sign-off's
      stage: the trim lifts only gates with no delay               to spare. A build that leaves the window    parasitics, run 024
      cell, never takes a cell out, and the shortest               fails ``make check-clock``, and the routed
      cell is buf_8. In run 024's tree stage the                   stages stop on timing; the tree stage
      capture gate stayed 0.113 ns late and the                    itself goes on with a log line. Listed as
      capture registers reached 2.723 ns before                    a weakness in the README.
      later stages brought them back to 2.551 ns.
Y2    At most four late gates can hang on the trunk,  low          No change in release 1.4, where two gates   ``make check-clock``, run
      which holds its driver and four group buffers;               hang on the trunk. The same checks as for   024
      a fifth is refused, the loop stops at the                    Y1 stop a build that this leaves outside
      first refusal, and a lift is never checked for               the window.
      gain, so a far gate can move onto a longer
      wire.
Y3    Section 13 said that the power of the tree      low          Section 13 names those delay cells as the   ``make power-split`` on run
      below the root gate depends on the placement                 part that follows the placement, and the    024
      only through the wire to the gates, while the                release record gives their count and power
      number of delay cells behind the column and                  (six cells, 0.026 mW in run 024).
      gap gates, the two open in blanking, also
      follows the placement: four in run 020b, six
      in run 024.
K1    A tree stage that stops on a late gate stops    high         The tree stage goes on past a late gate,    make check-clock on both
      the drop-in layout's own build: in run 024's                 and the clock check judges the final build  layouts, make check-base on
      tree stage the capture gate stayed 0.113 ns                  of each layout. The drop-in keeps release   the drop-in's rebuild (runs
      late, and only the later trims brought its                   1.4's repair. The compact layout's record   031, 032, 034)
      registers from 2.723 to 2.551 ns.                            gives the gates that the stage left late
                                                                   and what brought them back (row Z2, and
                                                                   run 031 in its record).
K2    The compact rows fill to about 66% at the end   high         Specification section 12.7 gives the        the table in section 12.7,
      (655,407 of 993,293 um2), while the placement                floorplan table by region, and the compact  the first placement's
      density stays at the drop-in's 0.60, which                   layout places at 0.72, above the final      regions, congestion map and
      leaves no room for port buffers and spares and               fill.                                       paths by unit (run 027)
      spreads each unit over every free row.
K3    The floorplan check requires CORE_UTILIZATION   high         The drop-in layout stays the block of the   make check-floorplan and its
      = 53 and a measured 53 +/- 1%, so the compact                requirements at 53%. The compact layout is  target self-test on both
      layout (70.1%) fails it in CI and in make                    a derivative with a target of its own, and  layouts, each failing with
      signoff.                                                     the check takes the target of the layout    the other's target (CI)
                                                                   that it judges.
K4    A placement screen at the target plus run       medium       The screen stays at about +0.6 ns placed    the table of placed and
      024's gain passes a placed CORDIC at about                   on every unit (row F2), and each accepted   signed-off slack by unit for
      -0.04 ns, which can sign off near -0.4 ns,                   change is confirmed through the tree and    runs 027 and 032
      since runs 002 and 013c lost 0.34 to 0.37 ns                 extraction.
      from placement to sign-off.
K5    Spare groups: the count was fixed at 55, and    medium       The 150 um tiling stays, SPARE_GROUPS is    make check-floorplan on the
      the 150 um tiling of the compact core gives                  set for each layout (55 and 42), and the    compact layout (126.9 um in
      about 40 groups; a reach of 135 um is not                    compact's floorplan check bounds the        run 032)
      checked.                                                     farthest point at 135 um.
Z1    The floorplan check read the compact layout's   medium       The check also samples both ends and edges  make check-floorplan on runs
      farthest point at 134.5 um, but its 10 um grid               of every row, and fails run 029 at 139.6    029 (fails) and 032
      stepped over the 8 um of rows at the west end                um. A tile with no room under its centre
      of the east column beside S1, where a point                  takes its group in such a strip, with the
      lay 139.6 um from the nearest group. The two                 group's middle inside the tile: 42 groups,
      tiles above it hold rows only in a 28.0 um                   126.9 um. The drop-in reads 134.6 um in
      strip, narrower than a group, and got none.                  place of 133.3 um.
Z2    After the lifts, a group buffer stays where     low          Late gates that hold delay cells are        make check-clock, make
      the lifted gate stood: in run 029                            mended before routing on the compact        power-modes and make
      gate_clock_group_0 drove only the result gate,               layout (GATE_LATE_REPAIR, run 031). The     power-split on run 032
      617 um away, and the gate-tree nets held 1.17                group buffers are not moved, which would
      pF against 0.80 pF in the drop-in. Class-store               change the drop-in's layout; the compact
      rows 0 and 1 came +0.22 and +0.20 ns late at                 layout's blanking power is given against
      the tree stage with delay cells and were not                 its 4.0 mW limit.
      lifted (row Y1).
Z3    Section 13 described one trunk and five         low          Sections 12.7 and 13 give the compact       the documents
      buffers, which the compact layout does not                   layout's tree and the corrected band line.
      have, and section 12.7 put the north band's
      line at 1017.71 um (S0's top) in place of
      1018.52 um.
Z4    make signoff ran check-base on the compact      low          The fingerprint is written from the         make LAYOUT=compact
      layout against eco/compact.fingerprint, which                release build of the compact layout and     check-base and
      did not exist yet.                                           committed.                                  check-base-selftest (runs
                                                                                                               032, 034)
M1    The self-test does not fit the drop-in's 53     high         The unit is synthesized alone first (4,515  the unit's trial synthesis
      +/- 1% band: 0.20 points (3,971 um2) remain,                 um2 before scan replacement, 31 flops),     and make check-floorplan on
      the smallest unit that does the plan's work                  with injection in the first-failure         both layouts (run 035:
      takes about 5,000 um2, and the tie cells are                 registers and the address count in the      53.67% and 69.95%)
      no reserve.                                                  read address register. It took the drop-in
                                                                   to 54.04%; synthesis at high effort then
                                                                   recovers 7,306 um2, with a better
                                                                   estimated slack. The outline stays.
M2    A gate over registers that reset through D      high         The self-test gate opens on BUSY or the     MBIST reads in the first
      must open on the domain's reset, and the line                pixel-domain reset. The test's wake term    cycle after each reset
      buffer's gates open only on frame activity, so               opens the root, control, write and capture  (+test=idle_reset,
      a START after reset with ENABLE = 0 never                    gates, and not the window gate.             +test=axireset), on the RTL
      raised BUSY and good macros read stale                                                                   and at gate level from
      captures.                                                                                                random starts; a clean test
                                                                                                               after reset with ENABLE = 0
                                                                                                               (+test=idle_reset)
M3    A START taken at the edge of a frame mark lets  medium       START and the frame mark are decided in     START decided two edges
      the frame in too, and a START written during a               one pixel-domain register, BUSY, and the    before to two after a
      pixel reset is lost with DONE never rising.                  mark wins. A START during a pixel reset is  pix_sof (+test=config), and
                                                                   refused and shows in the sticky REFUSED     in and after a pixel reset
                                                                   bit, kept in the AXI domain.                (+test=pixreset)
M4    The locked bench never sees a mismatch, so a    medium       INJECT makes the test expect the inverted   injection at each macro and
      mutant that holds FAIL at 0 or sticks an                     word at one macro and address, with the     at addresses 0 and 255
      address-counter bit survives, and the fail                   target held in the first-failure            (+test=axi, pixreset,
      branches stay uncovered.                                     registers.                                  axireset), sign-off's
                                                                                                               coverage and mutant draw
M5    Taken literally, element 2's last write and     low          Each address's read and write take          the SRAM wrapper's assertion
      element 3's first read meet at address 255,                  separate edges, and an idle edge lies at    in every self-test run on
      and the SRAM returns the old or the new word.                each reversal and background change. The    the RTL and in the faulty-
                                                                   one edge that both reads and writes         SRAM bench
                                                                   (element 1's first) addresses 0 and 255.
N1    With six single-port banks the newest row's     high         No write-back. The east halo, stable from   the single-port wrapper's assertion and the
      six halo words cannot be written while the                   t0 + 174, is written first at t0 + 176 to   line buffer's row-order check in all twelve
      burst reads their bank, so the plan held them                t0 + 178, then the west halo at t0 + 179    locked runs on the derivative, whose period
      and wrote them back between bursts through the               to t0 + 181, through the shared write       and longline runs hold whole frames at L =
      shared write registers. At L = 176 the bank is               registers. The burst starts two edges       198, 331, 332 and 4095 (run 048, bench 16 of
      free from t0 + 346 to t0 + 355, but those                    later, paid by two of the four result pad   16), and make line-periods at L = 176, 177,
      registers carry the next row's own words until               stages (P = 2, C = 216), so all six words   198, 331, 332 and 4095 on both variants (6
      t0 + 351, which leaves 4 edges for 6 words.                  are in the bank before its first read, and  of 6 each)
      The usable edges are max(0, L - 330) + 4, too                the row written during a burst goes to the
      few for every L from 176 to 331.                             sixth bank.
N2    In release 1.6 element 0's last write (address  medium       The derivative adds one idle edge between   the locked bench's self-test cases on the
      255) shares its edge with element 1's first                  elements 0 and 1 in each background, set    derivative with FAIL = 0 and the wrapper's
      read (address 0), once in each background. One               by a constant of the variant package, so    assertion silent (run 048), the faulty-SRAM
      port takes only one of them, so a fault-free                 its test takes 5,640 cycles. The two-port   bench at addresses 0 and 255 on the
      derivative would report FAIL on all six macros               variant keeps 5,638 cycles and its          single-port model (46 of 46 cases), and a
      with FIRST_ADDRESS 0, and the wrapper's                      netlist.                                    copy without the gap edge, which reads FAIL
      assertion would fire.                                                                                    = 111111 at FIRST_ADDRESS 0 (make mbist-
                                                                                                               faults-mutants)
N3    The single-port wrapper's check (no bank read   medium       Every assertion of the design, the new one  the faulty-SRAM bench on the single-port RTL
      and written in one edge) has no address term,                and release 1.6's included, starts once a   in Verilator, each case from a random start
      the enable registers reset only through their                reset has reached its unit, in              of its own with no masked edge, and make
      D input, and the wrapper has no reset. In an                 simulation-only code. No flop or reset      mbist-faults-collision, whose forced read-
      edge before reset acts, one of six banks has                 enters the netlist.                         and-write edge fails on the wrapper's
      both enables set with a probability of                                                                   assertion alone
      1 - (3/4)^6, about 82%, so most random-start
      runs of the single-port RTL fail without the
      fault bench's masked edges.
N4    The plan edited units that both variants share  medium       The two-port elaboration does not change.   two-port synthesis byte-identical to release
      (line buffer, self-test, register file,                      The single-port logic sits in new modules   1.6's (sha256 c90dd520...) at every commit
      package) and, if the two-port netlist moved,                 and generate branches chosen by the         of release 1.7, make check-base on both
      rebuilt both release 1.6 layouts with new                    variant package, and the fallback is        release 1.6 layouts rebuilt from release
      fingerprints. They would read REVISION 0x20 on               dropped. A change that cannot avoid the     1.7's sources (11 sections each, runs 046
      base layers that were never made, the metal                  two-port netlist is a new two-port base     and 052), and make equivalence-synth against
      revision's frozen start would no longer be the               with a number of its own. The derivative    the release 1.7 RTL (EQUIVALENT, run 046)
      released base, and the revision rule would                   is base 3 (0x30), and BASE numbers stay
      give that new base the number planned for the                unique across both variants.
      derivative.
N5    Release 1.6 puts FAIL of macro m at read bit    low          Macro 5's FAIL bit is read bit 19 and       a locked-bench case on the derivative that
      2 + m, so macro 5 would take bit 7, which is                 REFUSED stays at bit 7. The list of         injects at macro 5 and reads bit 19 beside
      REFUSED. Bits 0 to 18 are taken, and the                     constant outputs moves into each            REFUSED (+test=axi), and sign-off's
      sign-off settings that every configuration                   configuration, bits 19 to 30 for the        structure check on all three configurations
      shares declare read data bits 19 to 30 always                two-port layouts and 20 to 30 for the       (runs 048 and 049)
      0, so a derivative that includes them cannot                 derivative.
      read macro 5's FAIL bit.
====  ==============================================  ===========  ==========================================  ============================

