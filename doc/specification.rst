.. ===========================================================================
.. specification.rst
.. Specification, floorplan and clocking of ventoux-mac
.. ===========================================================================

=========================
ventoux-mac specification
=========================


1 Design
========

ventoux-mac detects and corrects motion artifacts in one 160-column strip
of a 640 x 480 multi-tap iToF sensor. Each pixel enters as eight 12-bit
unsigned tap samples, four from each of two subframes, and leaves as a
16-bit phase, a 12-bit amplitude, an 8-bit confidence and a 2-bit class.
The block takes one pixel per cycle of the 150 MHz pixel clock. The same
layout also serves the 137 MHz chips of releases 1.0 to 1.3.1 (section 11).

The block is hardened once in IHP SG13G2 and placed four times side by
side with no channel between the instances. Its pins, clock latency and
timing are therefore the same in every instance. It is one hardened level,
``ventoux_mac``, with no partitions. The only other timing view is a pair
of abutted instances, timed from the block's Liberty models and from its
netlists with parasitics.

The requirements are those of the document "ventoux-mac requirements",
which holds wherever this specification differs from it. The ports, the
registers and the outcome of requests that meet on one address or resource
are given in "ventoux-mac interface". Results are bit-exact against the
reference model, which is written from this specification.
Rounding is to nearest with ties away from zero, and results saturate.

The block is built from one RTL in two variants. The two-port variant,
with five two-port line-buffer SRAMs, is the block of sections 2 to 16
and has two layouts, the drop-in layout of section 12 and the compact
layout of section 12.7. The single-port derivative of release 1.7 holds
its line buffer in six single-port SRAMs and is the same block at its
ports, with its own schedule inside the line buffer and its own layout
(section 17).


2 Data flow and units
=====================

The pixel stream enters on the north edge and the results leave on the
south edge. The units are listed in data-flow order in this table. The cell
counts are the planning estimates at a fill width of 5. The synthesized
counts follow at the end of this section.

=================  =========================================================  ================
Unit               Function                                                   Cells (estimate)
=================  =========================================================  ================
pixel_input        input registers, line and frame timing, line-period                     600
                   measurement, line-timing errors, frame count
consistency_check  opposite-tap-pair sums and differences, threshold lookup              2,500
classifier         static or moving class, mask of consistent pairs                        500
solver             I and Q from the consistent pairs with per-pair weights,              4,500
                   confidence
edge_exchange      halo words to and from both neighbors, replication at                  700
                   the ends, link check
line_buffer        five SRAM wrappers, write and read schedule, row                      2,700
                   rotation, class store
fill               5-row window, power-of-two weights, two adder trees and a            12,000
                   weight sum, dividers, selection
cordic             vectoring CORDIC, gain correction, rounding, saturation               5,500
result_output      delay alignment, output registers and marks                             800
register_file      AXI4-Lite slave and registers, in the AXI clock domain                2,400
total                                                                                   32,200
=================  =========================================================  ================

Every library or macro cell that the RTL names sits in one of four
wrappers. ``sram_2p_256x32`` holds one RM_IHPSG13_2P_256x32_c2_bm_bist
macro with its BIST inputs tied inactive, A_BM and B_BM tied to all ones,
A_DLY and B_DLY tied to 1, and the memory enables held off while
``test_mode`` is 1. The single-port derivative has ``sram_1p_256x32``
in its place (section 17.2). ``clock_gate`` holds sg13g2_slgcp_1 with its
test enable on ``scan_en``. ``reset_sync`` holds the two reset flip-flops of a
clock domain. ``revision_bit`` holds the tie pair and the read gate of one
METAL bit (section 8.4).

The sizing parameter is FILL_WIDTH, the number of window columns. The
window always has 5 rows. A line-buffer row holds H = (FILL_WIDTH - 1) / 2
halo columns on each side, so it holds WORDS = 160 + 2H words. FILL_WIDTH
may be 3, 5 or 7. FILL_WIDTH, the line constants and the latency of every
unit are constants of the RTL package.

FILL_WIDTH was chosen by a trial synthesis of the whole block at each of
the three widths, at the slow corner with the 7.299 ns clock and otherwise
identical RTL. Its counts, from the run record "Run 001: trial synthesis
and fill width", are given in this table. They are taken before scan
replacement and tie cells, and the area includes the five SRAMs
(481,333 um2).

==========  ======  ==========  ==========
FILL_WIDTH  Cells   Registers   Area (um2)
==========  ======  ==========  ==========
3           22,522       5,521     910,445
5           23,916       5,732     931,525
7           25,153       5,923     951,337
==========  ======  ==========  ==========

FILL_WIDTH is 7, the width that comes nearest the planned 31,000 cells, so
H = 3 and WORDS = 166. Each step of two columns adds about 1,100 cells to
the fill, because each window column's weighted sums are formed once and
reused. The block lands below the plan mainly because the fill (about
7,500 cells against 12,000) and the CORDIC (about 2,800 against 5,500) came
out smaller than estimated. Nothing was added to reach a size.


3 Pixel input and line timing
=============================

3.1 Pixel format
----------------

``pix_data`` carries the eight taps of one pixel as listed in this table.
Subframe 1 is taken with its taps swapped by 180 degrees, so its pairs are
formed in the opposite order (section 6.1).

=========  ====  =====================
Bits       Tap   Sample
=========  ====  =====================
11:0       a0    subframe 0, tap 0
23:12      a1    subframe 0, tap 1
35:24      a2    subframe 0, tap 2
47:36      a3    subframe 0, tap 3
59:48      b0    subframe 1, tap 0
71:60      b1    subframe 1, tap 1
83:72      b2    subframe 1, tap 2
95:84      b3    subframe 1, tap 3
=========  ====  =====================

3.2 Cycle numbering
-------------------

The rising edges of ``clk`` are numbered 0, 1, 2 and onwards. An input in
cycle N is sampled at edge N, and an output in cycle N is the value that a
flip-flop took at edge N. ``aclk`` rises at every even ``clk`` edge. In
the rest of this specification t0 is the cycle of the ``pix_sol`` of an
input row, and t0(k) that of input row k.

3.3 Lines and frames
--------------------

A line starts with ``pix_sol`` and ``pix_valid`` both 1 in cycle t0,
which carries column 0. Columns 1 to 159 follow in cycles t0 + 1 to
t0 + 159 and are taken whatever ``pix_valid`` is, because ``pix_valid``
only qualifies the marks. ``pix_sof`` counts only together with
``pix_sol`` and ``pix_valid``, and marks row 0 of a frame. All four
instances receive ``pix_sof`` and ``pix_sol`` in the same cycle.

The line period L is the number of cycles from one ``pix_sol`` to the
next. It must be at least MIN_LINE = 176, which leaves at least 16 cycles
of horizontal blanking, and it must stay the same for as long as the block
is enabled, across frames too. The pixel input measures it as Lm, the
interval between consecutive accepted ``pix_sol`` of an enabled frame.
After a pixel-domain reset Lm is unknown, and the first interval sets it.
The interval is counted up to a limit, and the outcome of a longer one is
given in "ventoux-mac interface", section 2.

A frame has FRAME_ROWS lines (4 to 1023, reset value 480, and values below
4 act as 4). Lines beyond FRAME_ROWS in a frame are ignored, with no check
and no error. A disabled frame produces no results, no exchange words and
no errors.

3.4 Results and tail rows
-------------------------

The result of output row r, column c leaves in cycle t0(r + 2) + C + c,
where C = 216 is the same in every instance and reads from the LATENCY
register. A result therefore leaves exactly D = 2L + C cycles after its
pixel entered. ``res_sol`` marks column 0 of every output row and
``res_sof`` column 0 of output row 0.

After the last row of a frame (row FRAME_ROWS - 1, received at t_last) the
block times the two remaining output rows itself. Output rows
FRAME_ROWS - 2 and FRAME_ROWS - 1 start as if input rows FRAME_ROWS and
FRAME_ROWS + 1 had started at t_last + Lm and t_last + 2Lm. Frames can
therefore follow each other with or without vertical blanking. With no
blanking the next ``pix_sof`` comes exactly Lm after the last row's
``pix_sol``, and the output is continuous. The window rows above the first
row and below the last replicate the nearest row.

The throughput of a full 480-row strip follows from these rules and is
given in this table. The time to the last result is the strip figure that
the testbench measures, from the first pixel to the last result, against
the limit of 95,899 cycles, which is 0.7 ms at 137 MHz. Times are given at
150 MHz.

=====  ============  ========  ===================  ==========
L      Input cycles  Input     Last result after    Time
=====  ============  ========  ===================  ==========
176          84,480  0.563 ms  85,031 cycles        0.567 ms
198          95,040  0.634 ms  95,613 cycles        0.637 ms
=====  ============  ========  ===================  ==========

The last result leaves 481L + 375 cycles after the first pixel, so the
longest line period that meets the limit is 198 cycles.

3.5 Frame numbers
-----------------

The pixel domain counts every ``pix_sof`` that it samples with ``pix_sol``
and ``pix_valid`` while it is out of reset, whether the frame is enabled
and accepted or not. The count has 16 bits and wraps. The number of a frame
is the count before its own ``pix_sof`` is counted, so the first frame
after a pixel-domain reset is frame 0. FRAME_COUNT reads the count, that
is the number of frames started. ``rst_n`` clears it and ``aresetn`` does
not. Because the four instances leave reset in the same cycle and see the
same marks, they number every frame alike.


4 Latency and pipeline
======================

Output row r needs the whole of input row r + 2 together with its halo
words from both neighbors, so D is at least two line periods plus a
constant. The requirement D <= 3L + 40 must hold for every legal L, which
gives C <= L + 40, and C <= 216 at L = 176. C is set at this limit so that
the pipeline gets the most room. At L = 176 the latency is 568 cycles,
which equals 3L + 40, and every longer line period gains margin.

The stages from the pixel input to the result register are listed in this
table for column c of input row r + 2, with a the line-buffer address of a
word (a = H + c for own column c). The edges are counted from t0 = t0(r+2).

====================================================  ===================================
Edge                                                  Register or event
====================================================  ===================================
t0 + c                                                input register takes column c
t0 + 14 + c                                           solved word and class in the
                                                      front-end output register (F = 14)
t0 + 15 + c                                           exchange output flop (border
                                                      columns), SRAM write register and
                                                      class store
t0 + 16 + c                                           SRAM port A writes address H + c,
                                                      and the neighbor captures an
                                                      exchange word
t0 + 175                                              last own word written, last west
                                                      halo word captured
t0 + 177                                              halo words stable, replication
                                                      applied, link check made
t0 + 179 + k                                          SRAM port A writes halo word k
                                                      (k = 0 to 2H - 1)
t0 + 179 + a                                          SRAM read-address register
t0 + 180 + a                                          SRAM port B reads address a
t0 + 181 + a                                          SRAM output register
t0 + 182 + a                                          window register
t0 + 182 + 2H + c                                     last column of center c's window
t0 + 182 + 2H + c + FILL_LATENCY                      fill output register
t0 + 182 + 2H + c + FILL_LATENCY + CORDIC_LATENCY     CORDIC output register
t0 + 216 + c                                          result output register (C = 216)
====================================================  ===================================

The front end (consistency check, classifier and solver with its dividers)
takes F = 14 edges. The solved word passes one register, which is the
exchange output flop for the first and last H columns and the SRAM write
register for every column, and is written or sent at t0 + 16 + c.

The west neighbor sends its column 159 in cycle t0 + 174, so the last west
halo word is captured at t0 + 175. The link check and the replication take
two more edges, and the halo words are stable from t0 + 177 until
t0 + L + 15. They pass the SRAM write register from t0 + 178 and are
written from t0 + 179, the west halo first. The read burst starts one edge
later, with the read-address register at t0 + 179 and port B reading
address a at t0 + 180 + a, so that every halo word of the newest row is
written at least one edge before it is read. The SRAM read takes 5.3 ns of
the 6.666 ns cycle, so the five SRAM outputs are registered beside the macros
at t0 + 181 + a, and the window register takes address a at t0 + 182 + a,
after the row selection and clamping. The window of center c spans
addresses c to c + 2H and is complete at t0 + 182 + 2H + c.

The fill and the CORDIC take FILL_LATENCY and CORDIC_LATENCY edges, and the
result register one more. ``result_output`` adds P delay stages to reach C
exactly. The result gate's open term and the root gate's wake term are taken
from pad stage P - 1, so P must be at least 2::

    182 + 2H + FILL_LATENCY + CORDIC_LATENCY + 1 + P = 216,    P >= 2

    FILL_LATENCY + CORDIC_LATENCY + 1 <= 32 - 2H    (30, 28, 26 for H = 1, 2, 3)

The budget is held at its tightest case, 26 at H = 3, so that any
FILL_WIDTH fits. The exact values of F, FILL_LATENCY and CORDIC_LATENCY are
constants of the RTL package, and P follows from them. The fill and the
CORDIC each check their own stage count against their constant, and
``result_output`` stops elaboration when P is below 2. The pipeline budget
is given in this table for FILL_WIDTH 7.

==============================  ======  =====================================
Term                            Edges   Stages
==============================  ======  =====================================
F                               14      consistency check, classifier, solver
FILL_LATENCY                    10      section 6.5
CORDIC_LATENCY                  13      section 6.6
result register                 1       ``res_*`` outputs
P                               4       result pad, at least 2
==============================  ======  =====================================

The fill, the CORDIC and the result register take 24 edges, two below the
budget, so P = 4. The confidence and the class travel with the pixel through
the fill and the CORDIC. The single-port derivative starts its read burst
two edges later and has P = 2 (section 17.4).


5 Line buffer
=============

5.1 Organization
----------------

The input rows are written to the five SRAMs in turn, chosen by a running
line counter modulo 5 that continues across frames. Each word is
{confidence[7:0], Q[11:0], I[11:0]}, with I and Q in two's complement.
Addresses 0 to H - 1 hold the west halo, H to H + 159 the own columns
and H + 160 to WORDS - 1 the east halo. Port A writes and port B reads.
The SRAM clocks are not gated. Sections 5.1 to 5.6 describe the two-port
variant, and section 17 gives the line buffer and the self-test of the
single-port derivative.

5.2 Write schedule
------------------

Port A writes the own row one word a cycle, column c at address H + c at
edge t0 + 16 + c, from t0 + 16 to t0 + 175. The halo words follow. The
east halo (the east neighbor's first H columns) arrives early in the line
and waits in the exchange registers, and the west halo (the west
neighbor's last H columns) arrives with the end of the own row. Both are
stable from t0 + 177 until t0 + L + 15 and pass the SRAM write register, so
the halo write window runs from edge t0 + 179 to edge t0 + L + 15. This
write window holds L - 163 edges (13 at L = 176), of which 2H are used.
The west halo word j is written at t0 + 179 + j to address j, and the east
halo word j at t0 + 179 + H + j to address H + 160 + j.

5.3 Read schedule
-----------------

For output row r, port B reads all five SRAMs in one burst, address a at
t0 + 180 + a for a = 0 to WORDS - 1. The outputs are registered at
t0 + 181 + a, and the window register takes the five words at
t0 + 182 + a. The rows are r - 2 to r + 2, clamped to 0 to
FRAME_ROWS - 1, and a clamped row is read from the SRAM of the nearest row.
The burst ends at t0 + 179 + WORDS and the next one starts at
t0 + L + 180, so bursts never overlap.

The window register holds the fill weight of each row (section 6.5) in
place of its confidence, and the confidence of the middle row beside the
five words. The weights are formed after the row selection, where the
stage has room for them, so that the fill's column sums start from
registered weights.

The newest row, r + 2, is written in the same line. Its own words are
written 164 + H cycles before they are read, its west halo word j one
edge before (t0 + 179 + j against t0 + 180 + j), and its east halo
161 cycles before.

Port A and port B never address the same word in one cycle. Port A
finishes the own row at t0 + 175, before the burst starts. At the halo
edge t0 + 179 + k, port A writes address k (k < H) or 160 + k
(H <= k < 2H), while port B reads address k - 1.

5.4 Read before overwrite
-------------------------

Output row r reads row r - 2 from the SRAM that row r + 3 overwrites in
the next line. Own address a is read at t0 + 180 + a and overwritten at
t0 + L + 16 + a - H, so the read precedes the overwrite by
L - 164 - H cycles. The east halo has L - 161 cycles and the west halo
L - 1, so the own words set the margin. This table gives the schedule at
L = 176 for the three fill widths.

==========  ===  =====  ==================  ===================  ===================  ==================  ======
FILL_WIDTH  H    WORDS  Own writes          West halo writes     East halo writes     Reads               Margin
==========  ===  =====  ==================  ===================  ===================  ==================  ======
3           1    162    t0+16 to t0+175     t0+179               t0+180               t0+180 to t0+341        11
                        (1 to 160)          (0)                  (161)                (0 to 161)
5           2    164    t0+16 to t0+175     t0+179 to t0+180     t0+181 to t0+182     t0+180 to t0+343        10
                        (2 to 161)          (0 to 1)             (162 to 163)         (0 to 163)
7           3    166    t0+16 to t0+175     t0+179 to t0+181     t0+182 to t0+184     t0+180 to t0+345         9
                        (3 to 162)          (0 to 2)             (163 to 165)         (0 to 165)
==========  ===  =====  ==================  ===================  ===================  ==================  ======

The addresses are given in parentheses and the margin is in cycles. The
margin stays positive for every L of 176 or more. The SRAM wrapper asserts
in simulation that no read meets a write of the same address in one cycle.

5.5 Class store
---------------

The SRAM word has no room for the class, so a class store of flip-flops
holds the 2-bit class of the last three rows (3 x 160 x 2 = 960 bits),
in slots chosen by the running line counter modulo 3. It is written with
the line-buffer word and read with the window, so the class of own column
c of row r reaches the fill with window address H + c. Three rows are
needed because row r + 2 is written while output row r reads the class of
row r, and the slot that row r + 2 overwrites held row r - 1, whose last
read was one line earlier. The class then travels with the pixel through
the fill and the CORDIC.

5.6 Memory self-test
--------------------

The five SRAMs have a built-in self-test (MBIST) for the production test,
since scan reaches neither the arrays nor the paths between the line
buffer's registers and the macros. It is started and read through the
MBIST register ("ventoux-mac interface", section 5.2) while the pixel
pipeline is idle, and runs March C- on all five macros at once, at the
pixel clock, through the functional ports: port A writes through the
shared write address and write data registers, port B reads through the
shared read address register, and each macro's word is compared after the
capture register that the window reads. The test therefore also covers,
at speed, the register-to-macro paths that scan cannot observe. The
macros' own BIST inputs stay tied: they would add a clock pin per port
outside the insertion-delay plan of section 13, and the kit's Liberty gives
BIST_EN no timing arc.

The elements run twice, first with a solid background (every bit of a
word holds the written value v) and then with a checkerboard, in which bit
i of the word at address a holds v XOR i[0] XOR a[0], so that adjacent bits
and adjacent addresses differ (address 0 holds 0xAAAAAAAA for v = 0). The
schedule of one background is given in this table.

=======  =========  ==========  ======  ====================================
Element  Order      Operations  Cycles  Per address
=======  =========  ==========  ======  ====================================
0        up         w0             256  one write
1        up         r0, w1         512  a read, then a write
2        up         r1, w0         512  a read, then a write
3        down       r0, w1         512  a read, then a write
4        down       r1, w0         512  a read, then a write
5        down       r0             512  a read, then an idle cycle
=======  =========  ==========  ======  ====================================

One idle cycle starts the test, one lies at the reversal between elements
2 and 3, one at the background change and one after the last element, and
the last compare takes one more edge, so a test takes 2 x 2,817 + 4 =
5,638 cycles (37.6 us at 150 MHz). The idle cycles load the read address
register with the next element's first address less one step. The read
address register counts the addresses, up or down, and the write address
register copies it one edge later, so element 0 writes address a one edge
after counting it, and its last write (address 255) shares the first edge
of element 1, which reads address 0. Apart from that edge, no edge both
reads and writes, and no address is ever read and written in one cycle,
which the SRAM wrapper's assertion checks in every simulation.

A word read at edge k is taken by the capture register at k + 2 and
compared in the cycle after, while the write address register still holds
its address. Each compare is a reduction of the macro's even and of its
odd bits against the expected value of each (an AND or a NOR of 16 bits),
so no word of expected data is stored. The expected value and background
of a read are kept from the second edge of its address, since the element
may move on before the compare. A mismatch sets the macro's FAIL bit, and
the first one of the test sets FIRST_ADDRESS and FIRST_MACRO. The
registers of the first failure also hold the injection target from the
start of the test, so fault injection needs no register of its own beyond
its enable.

A START is decided in the pixel domain in one register, the self-test's
BUSY, at the ``clk`` edge after the AXI write, together with the frame
mark at the pins, so a ``pix_sof`` in that edge wins. It is accepted only
when no frame is being received, no tail row is pending and no row is left
in the pipeline, that is when the wake terms of the line timing, the front
end, the exchange, the line buffer, the fill, the CORDIC and the result
output are all 0 and the pixel domain is out of reset. While BUSY is 1 the
line timing takes every frame mark as that of a disabled frame, so no
result, exchange word or halo write can meet the test. The frame after a
test therefore starts as after a reset, and the SRAM words that the test
leaves are never read, because every window row is written before it is
read.

The unit, ``mbist``, has 31 flip-flops. BUSY and the register that takes
the AXI domain's request once are on the free branch of ``clk``, and the
other 29 behind a clock gate of their own, opened by BUSY or the pixel
domain's reset (section 11.1). The test's wake term, an accepted START one
edge ahead or BUSY, opens the root gate and the line buffer's control,
write and capture gates, and stays out of the window gate, so the window
and the results stay idle. Every flip-flop of the unit is on the scan
chains, and ``test_mode`` keeps the macros disabled as before.


6 Pixel arithmetic
==================

The reference model implements exactly the definitions below. Widths are
chosen so that no intermediate value overflows.

6.1 Consistency check
---------------------

The consistency check forms the sums and differences of the four
opposite-tap pairs p0 = (a0, a2), p1 = (a1, a3), p2 = (b2, b0) and
p3 = (b3, b1), and compares their mismatches with a threshold chosen by
the signal level::

    s0 = a0 + a2      s1 = a1 + a3      s2 = b2 + b0      s3 = b3 + b1
    d0 = a0 - a2      d1 = a1 - a3      d2 = b2 - b0      d3 = b3 - b1

    k    = (s0 + s1 + s2 + s3) >> 11         threshold index, 0 to 15
    thr  = THRESHOLD k
    ea   = |s0 - s1|
    eb   = |s2 - s3|
    ex   = |(s0 + s1) - (s2 + s3)| >> 1
    ok_a = ea <= thr      ok_b = eb <= thr      ok_x = ex <= thr
    sat  = one of the eight taps equals 4095

The differences are 13-bit signed values.

6.2 Classifier
--------------

The classifier gives each pixel a class and a mask of the pairs that the
solver uses (bit p selects pair p). The first row of this table that
matches applies.

=====================================  ==========  ====
Condition                              Class       Mask
=====================================  ==========  ====
sat                                    INVALID     0000
ok_a and ok_b and ok_x                 STATIC      1111
ok_a and (not ok_b or ea <= eb)        MOVING      0011
ok_b                                   MOVING      1100
otherwise                              INVALID     0000
=====================================  ==========  ====

The class codes are STATIC 0, MOVING 1, FILLED 2 and INVALID 3.

6.3 Solver
----------

The solver re-estimates I and Q from the selected pairs with the per-pair
weights of PAIR_WEIGHT. I and Q are half the weighted mean of the pair
differences. The mean itself spans -4095 to 4095 and needs 13 bits, and
half of it fits the 12 bits of the line-buffer word for full-scale taps of
either sign::

    w_p  = PAIR_WEIGHT[4p+3:4p] + 1                 1 to 16
    we_p = w_p if mask bit p is 1, else 0

    numI = we0 * d0 + we2 * d2        denI = we0 + we2
    numQ = we1 * d1 + we3 * d3        denQ = we1 + we3

    I = sign(numI) * ((|numI| + denI) div (2 * denI)), saturated to -2048 .. 2047
    Q = sign(numQ) * ((|numQ| + denQ) div (2 * denQ)), saturated to -2048 .. 2047

Here div is integer division, which gives the half mean rounded to
nearest with ties away from zero. A denominator of 0 occurs only for an
INVALID pixel, which takes I = Q = 0. The solver's confidence is
``min(255, (|I| + |Q|) >> 2)`` for a STATIC pixel,
``min(255, (|I| + |Q|) >> 3)`` for a MOVING pixel and 0 for an INVALID
one.

6.4 Edge exchange
-----------------

In every row of an enabled frame an instance sends its first H solved
words west and its last H solved words east, one a cycle in column order,
and receives the matching words of its neighbors. Bit 32 of a link is the
valid bit and bits 31 to 0 are a line-buffer word. The cycles are given in
"ventoux-mac interface". Every exchange pin is driven by a flip-flop or
captured by one, with only buffers between.

An end instance (CTRL.WEST_END or CTRL.EAST_END set) ignores that side's
input and fills that halo with its own border column (column 0 for the
west, 159 for the east), with no error. A live side whose valid bit is not
1 in every one of its H expected cycles of a row is treated as an end for
that row, and STATUS.WEST_LINK or STATUS.EAST_LINK is set. Valid words in
other cycles are ignored.

6.5 Fill
--------

A pixel whose confidence is below CONF_FLOOR takes the confidence-weighted
mean of its 5 x FILL_WIDTH - 1 neighbors (14, 24 or 34). The window of
center (r, c) holds rows r - 2 to r + 2 (clamped) and columns c - H to
c + H of the halo-extended row. Every window position except the center is
a neighbor, and a clamped row counts once for each position that it
fills::

    w    = 0 if conf = 0, else 2 ^ floor(log2(conf))      for each neighbor
    SW   = sum of w      SI = sum of w * I      SQ = sum of w * Q

    filled when conf_center < CONF_FLOOR and SW > 0:
    I'    = sign(SI) * ((2|SI| + SW) div (2 * SW))
    Q'    = sign(SQ) * ((2|SQ| + SW) div (2 * SW))
    conf' = min(255, SW >> 2)
    class'= FILLED

Otherwise the center keeps its I, Q, confidence and class. A weight is the
leading one of the neighbor's confidence, from 1 to 128. Two adder trees
form SI and SQ and a third forms SW. At FILL_WIDTH 7, SW reaches
34 x 128 = 4,352 (13 bits) and SI and SQ reach 4,352 x 2,048 in magnitude
(24 bits and a sign). The quotient is a mean of 12-bit values and needs no
saturation.

The fill takes FILL_LATENCY = 10 edges, counted from the window register
that holds the last column of the window, whose words carry the weights
(section 5.3). Its stages are listed in this table.

=======  ====================================================================
Stage    Registers
=======  ====================================================================
1        column sums of the five weighed rows and outer sums without the
         middle row, shifted along the FILL_WIDTH columns
2        SW, SI and SQ over the window, the center column taking its outer
         sums
3        fill decision, rounding numerators and divisor (the floor compare
         is made one stage earlier)
4 to 9   restoring division, two quotient bits per stage
10       signs of I' and Q', fill output register
=======  ====================================================================

The center word and class are delayed by H + 2 edges, so that they meet the
window sums at stage 3, and the confidence and class of the result then
follow the quotient through stages 4 to 10. The columns shift at every
gated edge, so the words of a row burst must come in consecutive cycles, as
the read schedule of section 5.3 gives them.

6.6 CORDIC
----------

The phase and amplitude come from a vectoring CORDIC of 14 iterations with
an angle unit of 2^-20 turn. Shifts written >>> are arithmetic and round
towards minus infinity::

    if I < 0:  x = -I,  y = -Q,  z = 0x80000       (half a turn)
    else:      x =  I,  y =  Q,  z = 0
    x = x << 4,  y = y << 4

    for i = 0 to 13:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

    A = 131072, 77376, 40884, 20753, 10417, 5213, 2607,
        1304, 652, 326, 163, 81, 41, 20            (round(atan(2^-i) / 2pi * 2^20))

    res_phase = (((z mod 2^20) + 8) >> 4) mod 2^16
    res_amp   = min(4095, (x * 39797 + 2^19) >> 20)     (39797 = round(2^16 / K14))

K14 = 1.6467602540312922 is the gain of the 14 iterations. x and y fit in
20 signed bits, and z is kept modulo 2^20. Note that a zero vector
(I = Q = 0) gives res_amp 0 and res_phase 18182, the rounded sum of the
angle table, because every iteration then turns the same way. ``res_conf`` and
``res_class`` are the fill's confidence and class.

The CORDIC takes CORDIC_LATENCY = 13 edges. Iteration 0 is folded into the
pre-rotation, and z is not accumulated. Each iteration records its
direction bit, which selects +A[i] or -A[i], and the angle is summed from
the direction word at the end. The stages are listed in this table.

=======  ====================================================================
Stage    Registers
=======  ====================================================================
1        pre-rotation and iteration 0 (x and y as sums of I and Q, the
         flip, the direction of iteration 0)
2 to 8   iterations 1 to 7, one per stage
9 to 11  iterations 8 and 9, 10 and 11, 12 and 13
12       angle of the flip and directions 0 to 6, angle of directions 7 to
         13, and the products x * 155 and x * 117 + 2^19
13       phase and amplitude, CORDIC output register
=======  ====================================================================

The two products split the gain 39797 = 155 * 256 + 117, and only bits 8
and up of the second one are kept, so the amplitude is
(x * 155 + ((x * 117 + 2^19) >> 8)) >> 12, bit-exact with the formula
above.


7 Confidence and class
======================

The confidence and class of a result follow from the classifier, the
solver and the fill as listed in this table. A saturated tap makes a pixel
INVALID whatever the consistency check gives.

===================================  ===========================  ===============================  =======
Case                                 I and Q                      Confidence                       Class
===================================  ===========================  ===============================  =======
static, not filled                   solver, pairs 0 to 3         ``min(255, (|I|+|Q|) >> 2)``     STATIC
moving, not filled                   solver, pairs 0, 1 or 2, 3   ``min(255, (|I|+|Q|) >> 3)``     MOVING
invalid, not filled                  0 and 0                      0                                INVALID
saturated tap, not filled            0 and 0                      0                                INVALID
filled (conf < CONF_FLOOR, SW > 0)   weighted mean of neighbors   min(255, SW >> 2)                FILLED
zero weight sum (conf < CONF_FLOOR,  own values                   own value                        own
SW = 0)
===================================  ===========================  ===============================  =======

An INVALID pixel has confidence 0, so it is filled whenever CONF_FLOOR is
above 0 and a neighbor has a confidence above 0. With CONF_FLOOR = 0 no
pixel is filled.


8 Configuration
===============

8.1 Staged and active sets
--------------------------

Every register sits in the AXI clock domain. CTRL, FRAME_ROWS, CONF_FLOOR,
PAIR_WEIGHT and THRESHOLD 0 to 15 form the staged set, which AXI writes
reach. A second set of the same fields, the active set, is what the pixel
sections load at an ordinary frame start. The APPLY register holds a frame
number and an arm bit. While ARM is 1 a write to a staged register is
refused, so the staged set stays fixed while a transfer is pending.

8.2 APPLY
---------

At a ``pix_sof`` whose frame number equals APPLY.FRAME while ARM is 1, as
both were registered before that ``pix_sof`` edge, the pixel domain loads
its front-end copy directly from the staged set. Because the four
instances number frames alike, a configuration written to all four and
armed for one frame takes effect in every strip at the same ``pix_sof``. A
frame number that has already passed is reached again only when the 16-bit
count wraps.

The match is registered at the ``pix_sof`` edge e, and the transfer pulse
that follows is high at ``clk`` edges e + 2 and e + 3. The AXI domain
samples it at the one of the two that is an ``aclk`` edge, the transfer
edge, and there copies the staged set into the active set and clears ARM.
For a ``pix_sof`` on an ``aclk`` edge (e even) the transfer edge is
e + 2, the first ``aclk`` edge after e. For a ``pix_sof`` between two
``aclk`` edges (e odd) it is e + 3, the second ``aclk`` edge after e.
An access performed at the transfer edge is decided on the registers as
they were before it, and the outcome of every access near that edge is
given in "ventoux-mac interface", section 9.

8.3 Section copies
------------------

Each pipeline section holds its own copy of the configuration, so that
every result of a frame, its two tail rows included, is computed with that
frame's configuration. The copies are listed in this table.

================  ===============================  =================  ==========================
Copy              Loaded                           From               Used by
================  ===============================  =================  ==========================
front-end copy    at every accepted ``pix_sof``    staged set on an   pixel_input,
                                                   APPLY match, else  consistency_check,
                                                   active set         classifier, solver,
                                                                      edge_exchange, line-buffer
                                                                      write
fill copy         at the ``pix_sol`` of input      front-end copy     line-buffer read, fill,
                  row 2 (start of output row 0)                       cordic, result_output
================  ===============================  =================  ==========================

The fill copy is loaded while the front-end copy still holds the frame's
values, because FRAME_ROWS is at least 4 and the next accepted ``pix_sof``
comes at least 176 cycles after the ``pix_sol`` of row 2. It is taken from
the front-end copy rather than from the active set, so a later APPLY or an
AXI-domain reset cannot change a frame that has started.

When frames follow without blanking, the previous frame's last output row
is still in the fill section at the ``pix_sol`` of row 2 (at L = 176 its
reads start at t0(2) + 4). The new copy is therefore held until center 0
of output row 0 enters the fill, at the window register of address 2H
(t0(2) + 182 + 2H). The last center of the previous row entered the fill
L - 159 cycles earlier, at least 17, and the fill compares with
CONF_FLOOR in an earlier stage, so every center sees the floor of its own
frame. CONF_FLOOR is the only field that the fill section uses. The row
clamping of the read side is fixed for each output row when the row
starts.

8.4 Revision
------------

REVISION (0x020) is read-only and holds two fields. BASE, in bits 7 to 4,
numbers the bases built from the RTL, and METAL, in bits 3 to 0, numbers
the metal revisions of one base. Release 1.4 is a new base and reads
BASE = 1 and METAL = 0, and release 1.6, which adds the memory self-test,
is the next base and reads BASE = 2 and METAL = 0. BASE is the constant ``BASE_REVISION`` of
the variant package (section 17.1), read by ``register_file`` on the
ordinary read path, because it changes only with new base masks.

BASE numbers are unique across both variants, so REVISION alone tells
which variant and base a part carries. The two-port bases keep the
numbers 0 to 2 as released, and release 1.7's two-port layouts are
release 1.6's bases and read 0x20. The single-port derivative is base 3
and reads REVISION = 0x30. A later base of either variant takes the next
free number, and a change that alters the two-port netlist is a new
two-port base with a number of its own, never a rebuild of base 2. METAL
numbers count the metal revisions within one base.

Each METAL bit n is the instance ``u_register_file.u_revision_n`` of
module ``revision_bit``. It holds a tie-high cell ``u_high``
(sg13g2_tiehi) and a tie-low cell ``u_low`` (sg13g2_tielo) placed side by
side, and a read gate ``u_read`` (sg13g2_and2_1) whose input A is the
register ``revision_read_q`` and whose input B takes ``u_low`` for a 0 or
``u_high`` for a 1. ``revision_read_q`` is loaded with the read data
register at every accepted read, with 1 for a read of REVISION, and the
four read gates are ORed into bits 3 to 0 of ``s_axi_rdata`` after that
register. The tie cells thus stand on no path from an AXI input. In
release 1.3 the read gates stood inside the address decode, where a
constant from a tie cell masks other gate inputs, which the sign-off
timer and the model writer treat differently (run 022). A metal revision can then flip any bit by a change of
metal and via layers alone, with the base layers untouched. The routes of
the pair reach Metal3, so flipping bit 0 in release 1.3.1 changed Metal1
to Metal3 and Via1 and Via2 on its own. Synthesis and every layout stage
keep these twelve cells, the unread tie of each pair included.

8.5 STAGED_LOCKED
-----------------

STATUS bit 5, STAGED_LOCKED, tells software that a write to the staged
set was refused because a transfer was pending ("ventoux-mac interface",
section 5). In ``register_file`` it is bit 5 of ``status_q``, set by
``write_fire & staged_write & apply_armed_q`` and cleared like the other
bits. Only a write sets it, and one write is performed per edge, so its
set and its clear never meet.

Release 1.3.1 added the bit to release 1.3 as a metal ECO, with a clocked
spare flop and spare gates, and read METAL = 1. Its cells are recorded in
"Runs 017 and 018: release 1.3.1". From release 1.4 on the bit is part of
the RTL of the base.


9 Resets
========

Each clock domain has its own reset input, ``rst_n`` for the pixel domain
and ``aresetn`` for the AXI domain, asynchronous at the pin. ``reset_sync``
samples the pin through two flip-flops without an asynchronous clear, and
the domain's logic uses its output as a synchronous active-low reset. The
logic thus enters and leaves reset on clock edges and never changes between
edges, which keeps a neighbor's exchange capture and the other domain's
timed paths clean when one domain is reset alone. The clock must run while
its reset is asserted. ``test_mode`` bypasses ``reset_sync``. At chip level
``rst_n`` is released synchronously to ``clk`` and is timed against it, so
all four instances leave reset in the same cycle.

The effect of each reset alone is given in this table. Edges count in
``clk`` for the pixel domain and in ``aclk`` for the AXI domain.

===============  ====================================  ====================================
                 Pixel domain (``rst_n``)              AXI domain (``aresetn``)
===============  ====================================  ====================================
Asserted         pin sampled low at edge k, logic      pin sampled low at edge j, logic
                 held in reset from edge k + 2         held in reset from edge j + 2
Released         pin first sampled high at edge k,     pin first sampled high at edge j,
                 logic runs from edge k + 2            logic runs from edge j + 2
First accepted   a ``pix_sof`` in cycle k + 2          a request presented at edge j + 2
Returns to       pipeline, line timing and Lm, frame   staged set, active set, APPLY and
reset            count, line-buffer control,           STATUS
                 exchange, results, both copies
                 (disabled)
During reset     pixel and exchange inputs ignored,    ready and valid outputs 0
                 exchange valid bits and
                 ``res_valid`` 0
Keeps running    AXI port and every register           pixel sections, which finish the
                                                       frame on their copies, and
                                                       FRAME_COUNT
===============  ====================================  ====================================

After a pixel-domain reset the pixel and exchange inputs are ignored until
the first ``pix_sof``, Lm is unknown, and that frame is number 0 and loads
the active set (or the staged set on an APPLY match). The neighbors see no
halo words from an instance in reset and set their link errors. After an
AXI-domain reset the next ``pix_sof`` loads the reset values, so the next
frame is disabled until the configuration is written and applied again.

The SRAMs, the class store and the datapath registers have no reset.
Every word that a result uses is written in its own frame before it is
read. Exchange-driving flops and flops read by the other clock domain are
reset through their D input like every other register.

A four-state simulation holds the control outputs to known values after
reset. Every flip-flop and SRAM word starts unknown, the block runs in
functional mode (``scan_en`` and ``test_mode`` 0), and no pixel or AXI
request is offered. Both resets are asserted together and released, then
``rst_n`` alone and ``aresetn`` alone, each changing at a random point of
its clock period. The outputs of the pixel domain are sampled at every
falling edge of ``clk`` from the first edge at which the domain is held in
reset, and those of the AXI domain in the middle of every high phase of
``aclk``. The simulation runs on the RTL, on the synthesized netlist and on
the routed netlist, with the kit's cell, clock gate and SRAM models. The
outputs that it checks are listed in this table.

======================================================  =====  =========================  ========================
Output                                                  Clock  Value after reset          Netlists
======================================================  =====  =========================  ========================
``res_valid``, ``res_sof``, ``res_sol``                 clk    0                          RTL, synthesized, routed
``xw_out[32]``, ``xe_out[32]``                          clk    0                          RTL, synthesized, routed
``xw_out[31:0]``, ``xe_out[31:0]``                      clk    0 (no word is sent)        RTL, synthesized, routed
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``  aclk   0 while the AXI domain is  RTL, synthesized, routed
                                                               held in reset, 1 after it
``s_axi_bvalid``, ``s_axi_rvalid``                      aclk   0                          RTL, synthesized, routed
``s_axi_bresp``, ``s_axi_rresp``                        aclk   known                      RTL, synthesized, routed
``scan_out[6:0]``                                       clk    known                      RTL, synthesized
``scan_out[7]``                                         aclk   known                      RTL, synthesized
======================================================  =====  =========================  ========================

``scan_out`` is left out on the routed netlist in functional mode. The
stitched chains end on datapath flip-flops that have no reset, so
``scan_out`` stays unknown until the chains are shifted, and it has no
meaning while ``scan_en`` is 0. The RTL and the synthesized netlist tie it
low, and it is checked there. The chains themselves are covered by the
scan shift simulation. The result data (``res_phase``, ``res_amp``,
``res_conf``, ``res_class``) and ``s_axi_rdata`` have meaning only with
their valid output and are not checked.


10 Line-timing errors
=====================

The pixel input checks the lines and frame starts of an enabled frame,
taking the enable from the configuration that the frame starts with. A
disabled frame is not checked and its lines are not accepted lines for the
checks of a later frame. The errors and their results are listed in this
table. Every STATUS bit is sticky until it is cleared by a write of 1.

===============  ======================================  ==============  ==========================================
Error            Case                                    STATUS bit      Result
===============  ======================================  ==============  ==========================================
short line       a ``pix_sol`` or ``pix_sof`` less than  SHORT_LINE      the line or frame start is ignored, the
                 176 cycles after the last accepted                      frame is abandoned, and every output row
                 ``pix_sol``, of this frame or an                        not yet started is cancelled. The row in
                 earlier enabled one, whatever                           progress completes, with its exchange
                 disabled frames came between                            words and link check
period change    an interval of 176 or more within a     PERIOD_CHANGE   the line is accepted, Lm takes the new
                 frame that differs from a known Lm                      value, and the previous frame's output
                                                                         rows not yet started are cancelled
frame overrun    a ``pix_sof`` before FRAME_ROWS lines   FRAME_OVERRUN   the new frame starts normally, and the
                 of the current frame have arrived, or                   previous frame's output rows not yet
                 less than Lm cycles after the last                      started are cancelled
                 row's ``pix_sol``
link error       a live side's valid bit missing in one  WEST_LINK or    that side's halo for the row is the
                 of its expected cycles of a row         EAST_LINK       replicated border column
===============  ======================================  ==============  ==========================================

An in-frame output row starts at the ``pix_sol`` of input row r + 2, and a
tail row at its virtual line start (t_last + Lm or t_last + 2Lm). A row
cancelled at edge e is one whose start is after e. A started row always
completes, so two results never fall due in one cycle.

After a short line no further lines are accepted until a ``pix_sof`` that
is not itself short, and that frame start is not an overrun because the
abandoned frame has ended. A short ``pix_sof`` sets SHORT_LINE only. For
an incomplete frame cut off by an overrun nothing more is produced. The
tail rows of an earlier enabled frame complete when a disabled frame
follows it.

As an example, frame N runs at L = 198 and frame N + 1 follows at L = 176
with no blanking. Its ``pix_sof`` comes 176 cycles after frame N's last
``pix_sol``, which is less than Lm = 198, so FRAME_OVERRUN is set and both
tail rows of frame N are cancelled. Row 1 of frame N + 1 then sets
PERIOD_CHANGE, and Lm becomes 176.


11 Clocks and modes
===================

The two clocks come from one source at chip level, edge-aligned, and are
timed together as synchronous. Their periods in each mode are given in this
table.

===========  ======  ====================  ====================
Clock        Port    func                  shift
===========  ======  ====================  ====================
pixel clock  clk     6.666 ns (150 MHz)    40 ns (25 MHz)
AXI clock    aclk    13.332 ns (75 MHz)    40 ns (25 MHz)
===========  ======  ====================  ====================

The specification's own limits are 7.299 and 14.598 ns (137 and 68.5 MHz),
the clocks of releases 1.0 to 1.3.1. Release 1.4 is built and signed off at
the faster grade above, with the same pins, outline, insertion-delay window
and pixel latency in cycles, and the same layout is also timed at the
137 MHz clocks (``signoff/ventoux_mac_137mhz.toml``), so one chip floorplan
takes either grade.

Paths between the two domains are single-cycle timed paths with no
synchronizer. The pixel domain reports events to the AXI domain as pulses
held for exactly two ``clk`` cycles, so one ``aclk`` edge samples each of
them once. The AXI port is timed on ``aclk``, the clock of its own
interface.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, both clocks run at 40 ns from the tester, the SRAMs
are disabled and ``reset_sync`` is bypassed. Every clock gate has a test
enable on ``scan_en``, the root and tap gates included, so every gate is
open during scan shift.

Scan is full, in eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Every chain holds flops of one clock domain only, and the pixel-domain
chains differ in length by at most 10%. Chains 0 to 6 hold the ``clk``
flops and chain 7 the ``aclk`` flops, a split that follows from the flop
counts of the two domains. In release 1.4 (run 024) the seven ``clk``
chains hold 781 or 782 flops each and chain 7 holds 573, 6,045 scan flops
in all with the four clocked spares (section 12.5). Release 1.6's chains
hold 786 or 787 and 578, 6,081 scan flops in all. The 55 flops of the
spare groups stay off the chains: their clocks are tied low and they hold
nothing until a metal fix connects one. Flops are swapped to scan flops before the floorplan sizes the
outline and stitched by location after the first global placement. The
scan ports exist in the RTL, with ``scan_out`` tied low there.

11.1 Clock gates
----------------

Registers that hold their value for most cycles run on gated clocks, so
that an idle block clocks little more than the exchange pins and the
registers that watch the pixel port. Every gate is a ``clock_gate``
(sg13g2_slgcp_1, latch based). The ``clk`` tree is split at its root. One
root gate is placed at the root of ``clk``, after the root delay chain, and
its output ``core_clk`` feeds every other ``clk`` gate and nothing else. The
rest of the ``clk`` tree, the free branch, feeds the registers that must run
while the block is disabled. ``aclk`` is not split.

The datapath gates take their enable from the valid bits of their stage
group. Every other gate takes it from an open register of the gate's own
clock, placed beside the gate, whose input is one edge ahead of every change
of the registers behind the gate, so no logic path crosses the die to a gate
enable. A gate passes edge E when its open register was set at edge E - 1.
The tap gate is the one exception and is described below. The gates are
listed in this table, with the flop counts of run 024's synthesized
netlist (release 1.4: FILL_LATENCY 10, CORDIC_LATENCY 13, P = 4).

====================  ==========  =====  ====================================  ==========================================
Gate                  Clock       Flops  Registers                             Open one edge ahead of
====================  ==========  =====  ====================================  ==========================================
root                  clk         0      the 31 gates below it                 any gate below it, as described below
datapath (13 gates)   core_clk    4,276  consistency check, classifier,        the valid bits of the stage group
                                         solver, line-buffer capture and
                                         window, class store rows, fill,
                                         CORDIC, result pad
staged                aclk        245    staged set                            a staged write accepted
active                aclk        245    active set                            the transfer pulse (a ``clk`` register
                                                                               one cycle ahead of it)
frame                 core_clk    261    front-end copy, frame count           a frame mark at the pins
tap                   core_clk    96     tap input register                    none (``pix_valid`` at the pin, a
                                                                               registered line mark, a running line)
column                core_clk    9      column run                            a frame being received, an enabled active
                                                                               or staged set, a running line
schedule              core_clk    77     line period, rows, slots, tail rows,  a line mark at the pins or registered,
                                         registered row starts                 a pending tail row
gap                   core_clk    13     line gap count                        a line mark, a gap below its limit once a
                                                                               line has been accepted
event                 core_clk    12     event pulses                          a line mark, a link decision or error, a
                                                                               pulse in progress
halo                  core_clk    192    west and east halo words              row positions 1 to 3 and 158 to 161
border                core_clk    32     west border word                      a solved word after an empty cycle
exchange row          core_clk    14     row position, END flags, link checks  a solved word next edge, a row in
                                                                               progress
valid (3 gates)       core_clk    41     valid bits of the solver (10), fill   the stage before the unit, any valid bit
                                         (18, with its address count) and      of the unit
                                         CORDIC (13)
timer row             core_clk    66     row registers of both read timers     the line buffer's registered row start
                                                                               (its own open register)
write                 core_clk    40     SRAM write address and data           a solved word next edge, halo phase 3 to 8
burst                 core_clk    28     burst select and class slot           a busy timer at 1
line-buffer control   core_clk    79     column, halo phase, write enables,    a row start, a busy timer, a read or its
                                         timers, read address and pipeline,    two pipeline stages, a solved word this or
                                         window marks and class, floor copies  next edge, halo phase not 0
result                core_clk    38     result data outputs                   the pad stage before the last
result control        core_clk    15     pad valid bits, row marks,            a CORDIC result next edge or in the pad,
                                         ``res_valid``, ``res_sol``,           a window word next edge, a pending mark,
                                         ``res_sof``                           ``res_valid`` or ``res_sol`` at 1
self-test             core_clk    29     self-test sequence, compare stages,   BUSY, which rises one edge ahead of the
                                         expected value, results               test's first change (section 5.6)
====================  ==========  =====  ====================================  ==========================================

Every gate but halo, border, timer row, write, burst and tap also opens
for every edge of its domain's reset, the root gate included, as described
below. Release 1.6 adds the self-test gate and 36 registers, 29 of them
behind that gate. Of its 6,077 registers and the four clocked spares, 185
on ``clk`` and 88 on ``aclk`` stay on the free clocks, the spares among
them. The ``clk`` registers of the free branch are listed in this table.

========================  =====  ===============================================
Registers                 Flops  Content and reason
========================  =====  ===============================================
exchange pin registers    132    ``xw_in_q``, ``xe_in_q``, ``xw_out_q`` and
                                 ``xe_out_q``, driven and captured at the pins
                                 and balanced as one group
open registers            18     of the 16 gates on ``core_clk``, of the root
                                 gate and of the active gate, which sample
                                 their terms in every edge
line marks, APPLY match   3      a mark or an ARM write can come in any cycle
pixel reset synchronizer  2      runs while the domain is in reset
row-start copy and slots  22     line buffer registers (12 and 10) that load in
                                 the cycle that the line timing or the solver
                                 gives
datapath valid bits       4      consistency check (3) and classifier (1), which
                                 change only while the root is open
clocked spares            2      ``spare_clk_0`` and ``spare_clk_1``, sinks for a
                                 metal fix (section 12.5)
self-test start           2      BUSY and the copy of the AXI domain's request,
                                 which decide a START in any cycle
========================  =====  ===============================================

The SRAM clocks stay on the free branch and are not gated. No gate enable
depends on an exchange pin.

The open register of the root gate takes the OR of the open-register inputs
of every gate below it, the terms that set the valid bits of the datapath
gates one edge later, the line mark at the pins, the registered line mark
and the column run, the column gate's term for a line that may be
accepted (a frame being received, or an enabled active or staged set),
and the self-test's wake term (section 5.6). The root therefore passes
every edge that a gate below it may pass. It stays open while the block
is enabled, because a frame mark and its column 0 can
come in any cycle. It closes once every set is disabled, the last frame's
tail rows have left and the line gap count has reached its limit, at most
4,095 cycles after the last accepted line. From then on it opens only for
the two edges after each line mark.

The tap gate takes ``pix_valid`` from the pin through no more than the
input's own buffer, so the tap register loads column 0 in the edge that
samples it. The path stays inside the north band. Columns 1 to 159 are
taken whatever ``pix_valid`` is (section 3.3), so the enable also holds the
registered line mark and the column run. While no line can be accepted the
root gate is closed and the tap register does not load, whatever
``pix_valid`` does.

Registers behind a gate that reset through their D input need the gate
open in every reset edge, so the enable of such a gate is its open
register or the domain's reset. This is the one enable term that comes
from afar: the reset output of ``reset_sync`` is the earliest synchronized
form of the reset, and the synchronizer's first register may feed nothing
but its second. The latch of the gate takes the reset in the low half of
the cycle before the first reset edge, so the gate passes every reset
edge, a reset of a single edge included, and stays open for the whole
reset. The root gate takes the same term.

Three changes come with the gates. A staged write accepted at ``aclk``
edge t is written into the staged set at edge t + 1 from the held address,
data and strobes, and a read accepted at edge t + 1 returns the new value
through a bypass, so the registers read exactly as in section 8. A read
accepted in edge t returns the old value, as before. The line buffer
registers the row start and its fields beside its read timers, one cycle
after the line timing, and the timers count one cycle less, so the burst,
the window and the latency keep their cycles. The active set's copy relies
on the transfer pulse rising one ``clk`` edge after the frame mark is
registered, and an assertion in the register file fails any transfer pulse
that finds the active clock closed. A second assertion, in the top level,
fails any ``clk`` edge at which a gate below the root is enabled, or the
tap register must load for a line that may be accepted, while the root
gate's enable is 0.


12 Floorplan
============

12.1 Outline
------------

The outline (the die) is a rectangle whose height is exactly 1.25 times its
width, and the core is derived from it with fixed margins. It is sized for
a starting utilization of 53%, counted as the standard cells of the netlist
that the floorplan places, after scan replacement and with the tie cells,
plus the five SRAMs, over the core area. The die width w solves
(w - 2mx)(1.25w - 2my) = placed area / 0.53 for the margins mx and my, and
is rounded up to a multiple of 0.96 um so that both sides of the die lie on
the routing grid. The core height is then cut down to a whole number of
3.78 um rows.

The outline was frozen with the RTL, from the netlist of the frozen RTL
at FILL_WIDTH 7. This table gives its sizes. From then on the die width is
a setting, and the floorplan still reports the utilization of whatever
netlist it places.

=========================================  ===============================  ==================
Quantity                                   Value                            Basis
=========================================  ===============================  ==================
standard cells placed, with 5,933 scan     570,391 um2                      frozen netlist
flops and 2,016 tie cells
five SRAMs of 702.83 x 136.97 um           481,333 um2                      macro
placed area                                1,051,724 um2                    frozen netlist
margins, x and y                           10.08 um and 11.34 um            setting
core                                       1259.52 x 1576.26 um (417 rows)  derived
core area                                  1,985,331 um2                    derived
utilization at the floorplan               53.0%                            frozen netlist
frozen outline (die)                       1279.68 x 1599.60 um             frozen at RTL freeze
die area                                   2,046,976 um2                    frozen at RTL freeze
=========================================  ===============================  ==================

Every flop is replaced by its scan twin (14.5 um2 larger for the
sg13g2_dfrbpq flops that synthesis uses) and the tie nets are split before
the outline is sized, so the 53% holds for the netlist that is actually
placed.

Release 1.6's netlist, with the memory self-test and synthesized at high
effort, keeps both outlines. This table gives its figures at the
floorplan of each layout (run 035).

=========================================  ==============================  ==============================
Quantity                                   Drop-in layout                  Compact layout
=========================================  ==============================  ==============================
standard cells placed, with 6,077 scan     584,137 um2                     584,137 um2
flops and 2,041 tie cells
five SRAMs                                 481,333 um2                     481,333 um2
placed area                                1,065,470 um2                   1,065,470 um2
core area                                  1,985,331 um2                   1,523,189 um2
utilization at the floorplan               53.67%                          69.95%
=========================================  ==============================  ==============================

The self-test added 4,678 um2 to release 1.5's netlist (54.04% on the
drop-in layout), and synthesis at high effort took 7,306 um2 off the
whole netlist, so both layouts stay inside their bands of one point.

12.2 SRAM column
----------------

The five SRAMs (702.83 x 136.97 um, all pins on one long edge on Metal2)
form a column against the west core edge, directly below the north band.
From the top they are placed as listed in this table.

====  ===========  ==========================================
SRAM  Orientation  Pin edge faces
====  ===========  ==========================================
S0    R0           channel 1, shared with S1
S1    MX           channel 1, shared with S0
S2    R0           channel 2, shared with S3
S3    MX           channel 2, shared with S2
S4    R0           south band
====  ===========  ==========================================

Each channel holds the SRAM-side registers of the two macros that face it.
The write data, write address and read address are common to all five
SRAMs, and the pins of two facing macros line up in x, so one register
drives both. Every tied SRAM input (254 on each macro, for BIST, byte mask,
delay and the unused port directions) has a tie cell of its own beside the
pin, because the router's repair splits a shared tie net anyway. The
asynchronous reset pins of the flops are unused, because every reset acts
through the D input, and are tied high in groups of up to 8 neighboring
flops, one tie cell to a group.

The channels are set to 75.6 um and the back-to-back gaps to 7.56 um. Each
macro is then placed on the row grid, rounded down, which widens every gap.
This table gives the core from north to south as placed in the first
placed run, in die coordinates.

==========  ===================  ===========
Part        y (um)               Height (um)
==========  ===================  ===========
north band  1114.72 to 1587.60        472.88
S0          975.24 to 1112.21         136.97
channel 1   896.75 to 975.24           78.49
S1          759.78 to 896.75          136.97
gap         749.33 to 759.78           10.45
S2          612.36 to 749.33          136.97
channel 2   533.87 to 612.36           78.49
S3          396.90 to 533.87          136.97
gap         386.45 to 396.90           10.45
S4          249.48 to 386.45          136.97
south band  11.34 to 249.48           238.14
==========  ===================  ===========

The north band is 30% of the core height, and S0 sits 2.51 um below it. A
back-to-back gap holds little more than the two 5.04 um placement halos of
the macros.

A channel serves 744 pins and needs about 16,000 to 20,000 um2 of
registers, delay cells, ties and repeaters (estimate). That fills 30 to 38%
of a 75 um channel (52,700 um2) before keep-outs, where a 40 um channel
would have been 58 to 70% full. As placed, a channel of 78.49 um offers
55,200 um2.

12.3 Bands and pins
-------------------

The north band spans the width and holds the pixel input, the front end,
the register file at its west end and the exchange registers at both ends.
Each exchange bit's input and output registers stand in the row level with
its two pins, in two columns that start 12 um inside the core's edge, the
input register nearer the edge. The east registers are the west ones
mirrored about the die's vertical center line, cell for cell.
The window, the weights and the adder trees occupy the column east of the
SRAMs. The dividers, the CORDIC and the result registers occupy the south
band, with the result pins under the CORDIC. Placement, pins and macros
are set by scripts that find objects by query.

The pins are placed on the edges listed in this table.

=====  ===================================================  ====
Edge   Interfaces                                           Pins
=====  ===================================================  ====
north  clocks and resets, pixel input (middle), AXI4-Lite    233
       (west part), scan (east part)
south  results (east part, under the CORDIC)                  41
west   west exchange, Metal3, above the SRAM column           66
east   east exchange, Metal3, above the SRAM column           66
=====  ===================================================  ====

Every east output pin sits at exactly the offset of the west input pin of
the same bit, and every east input pin at that of the west output pin, so
two instances abut with no channel.

Each exchange input has an antenna diode beside its pin. Once two
instances abut, a neighbor's output wire joins the input on Metal3, and
its driver may be joined to it only on Metal4 or Metal5, so the input gate
would otherwise collect the charge of that wire with no diffusion on the
net.

12.4 Layers and power grid
--------------------------

Signals route on Metal1 to Metal5. The power grid uses Metal5 horizontal
straps and TopMetal1 vertical straps, with the block's supply pins on
TopMetal1. The Metal5 straps cross the SRAMs' Metal4 supply pins.
TopMetal2 is left to the chip.

12.5 Spare cells
----------------

The block carries spare cells so that a fault found after the base masks
are made can be fixed by a change of metal and via layers alone. They are
placed in groups, one at the centre of each tile of a regular grid over the
core, and every group holds the cells listed in this table.

=================  =====  ==========================================
Cell               Count  Use in a metal fix
=================  =====  ==========================================
sg13g2_nand2_1         2  logic, or an inverter with inputs joined
sg13g2_nor2_1          2  logic, or an inverter with inputs joined
sg13g2_inv_1           2  inversion
sg13g2_a21oi_1         1  and-or, set and hold terms
sg13g2_o21ai_1         1  or-and, clear and hold terms
sg13g2_mux2_1          1  select
sg13g2_buf_4           2  a wire of about 200 um, or hold delay
sg13g2_sdfrbpq_1       1  a register, with its scan pins
sg13g2_antennanp       2  antenna diodes
sg13g2_tielo           4  ties the inputs above, 8 at most on each
sg13g2_tiehi           1  ties the flop's reset inactive
=================  =====  ==========================================

Every input is tied and every output is open. The cells are placed FIRM,
so no later stage moves them, and all but the flop are dont-touch, so no
repair resizes or removes them. The router's tree builder stops on a
dont-touch flop, so the flops are left free of the mark; they have no
path to repair, and the base fingerprint (section 16) holds every cell's
name, master and place in the released layout.

A fix should find a group within about 150 um of any point of the
standard-cell area (SPARE_REACH). A tile has its farthest point at half
its diagonal from the centre, so the tiles are made at most
0.9 x sqrt(2) x 150 = 190.9 um on a side. The core of 1259.52 x 1576.26 um
then takes 7 x 9 tiles of 179.93 x 175.14 um, whose farthest point lies
125.6 um from the centre. A group whose centre falls on an SRAM or its
halo moves up or down into the nearest free rows of its own tile, which
puts it into a channel wherever the tile holds one, and may move 35 um or
more. Eight tiles have no free rows under their centre and get no group.
The margin is therefore not a proof of the reach: the floorplan check
measures it. A group fills two rows of about 29 um, so its cells lie
within about 15 um of its centre. The figures of run 024 (release 1.4)
are given in this table.

==============================================  ===============================
Quantity                                        Value
==============================================  ===============================
groups                                          55 of 63 tiles
cells in a group, ties included                 19
spare cells                                     1,045 (3.0% of 34,597)
spare cell area, share of placed cell area      11,875 um2 (1.8%)
largest distance to the nearest group           134.6 um
nearest-neighbour pitch, mean and range         170.3 um, 139.9 to 180.0 um
==============================================  ===============================

The floorplan check holds the number of groups (SPARE_GROUPS, 55), the
contents of each, the largest distance of a point of the rows (outside
the SRAMs and their halos, on a 10 um grid and at both ends and edges of
every row) to the nearest group centre against SPARE_REACH, and the
distance from each group to its nearest neighbour against the tile limit
of 190.9 um. The grid alone gave 133.3 um on run 024's layout, because it
stepped over the 5 um of rows between the SRAM halos and x = 723 um; the
ends of the rows give 134.6 um at (718.1, 360.5) um.

Four more spare scan flops are clocked. A tied spare flop cannot simply
take a clock: joining a leaf can add a ninth sink against the fanout limit
of 8, or a stage that the tree was not balanced for. In run 015
(release 1.3), 456 of the 844 leaves of the tree drove 7 sinks or fewer,
and the nearest such leaf driver lay 41 um from a group's flop at the
median and 408 um at most. These figures were not measured in release 1.4.
A group flop can still take a clock by metal where the fix allows for the
leaf's added load in its timing. Two stand on the free
``aclk`` net beside the register file (``spare_aclk_0`` and
``spare_aclk_1``) and two on the free ``clk`` net beside the line timing
(``spare_clk_0`` and ``spare_clk_1``). They are added before the scan chains
are stitched, so the tree builds and balances them as sinks and the chains
hold them. Each has its D input tied low and its reset tied inactive, and
in functional mode its output reaches only the scan input of the next flop
of its chain.

The twelve metal-revision cells of section 8.4 are packed in four adjacent
rows where synthesis's read gates were placed, each tie-low and tie-high
pair abutting with its read gate beside it, so a revision moves one gate
input from one tie to the other in the lower metal layers.

In release 1.3.1 (section 8.5) ``spare_aclk_0`` held STATUS bit 5, its D
input on the new logic and its output also on two spare gates, and 13
cells of ``spare_g48`` and ``spare_g49`` were connected. From release 1.4
on the bit is an ordinary register, and every spare stays as described
here.

.. figure:: images/spares.png
   :width: 50%

   Spare groups (red) with their 150 um reach, clocked spares (blue) and
   revision cells (green), run 024 (release 1.4).

12.6 Pictures
-------------

The placed block and the global-route congestion of release 1.4 are shown
below. The congestion map marks the gcells whose demand exceeds their
adjusted capacity, by how far; the crowded places are the mouth of the
channel between S2 and S3 and the strip along the west edge of the SRAM
column.

.. figure:: images/placed.png
   :width: 60%

   Placed block, run 024 (release 1.4): the SRAM column on the west edge,
   the north band with the pixel input, register file and line timing.

.. figure:: images/congestion.png
   :width: 50%

   Global-route congestion, run 024 (release 1.4).


12.7 Compact layout
-------------------

The compact layout is a derivative of the block for a cost-reduced chip at
150 MHz, on which four compact instances abut. It is a second layout of
the same cell, ``ventoux_mac``, from the same synthesized netlist, with
the same clocks, constraints, pins, port budgets and latency, and REVISION
reads the same value in both layouts (0x20 from release 1.6). Its outline is sized for a starting
utilization of 70%, counted as in section 12.1, and it is not the block of
the requirements, whose outline stays as in section 12.1. Every target of
the drop-in layout holds for the compact layout, which adds a goal on its
die area. The flow builds it with ``make LAYOUT=compact``, and
``signoff/ventoux_mac_compact.toml`` judges it.

The outline is derived from release 1.4's netlist as in section 12.1,
with 0.70 in place of 0.53 and the same margins. This table gives its
sizes.

=========================================  ===============================  ==================
Quantity                                   Value                            Basis
=========================================  ===============================  ==================
standard cells placed, with 6,041 scan     586,766 um2                      release 1.4 netlist
flops and 2,038 tie cells
five SRAMs                                 481,333 um2                      macro
placed area                                1,068,099 um2                    release 1.4 netlist
outline (die)                              1124.16 x 1405.20 um             derived at 70%
die area                                   1,579,670 um2                    derived at 70%
core                                       1104.00 x 1379.70 um (365 rows)  derived
core area                                  1,523,189 um2                    derived
utilization at the floorplan               70.1%                            release 1.4 netlist
=========================================  ===============================  ==================

The die is 22.8% smaller than the drop-in layout's 2,046,976 um2. The SRAM
column, its two channels and its back-to-back gaps keep their sizes and
their place on the west core edge, so the column takes 862.7 um of the
core's height, as in the drop-in layout, and leaves 517 um for the two
bands, against 711 um there. The column east of the SRAMs narrows from
557 um to 401 um.

The free rows, outside the SRAMs and their halos, are divided into the
regions of this table. The planned cells are the cells that release 1.4's
routed layout (run 024) holds in the same region, 655,407 um2 in all, and
the density is their share of the region's rows. The north band is set to
27% of the core height so that the two bands fill alike.

===========  ============  ==========================================  ===========  =========
Region       Rows (um2)    Units                                       Planned      Density
                                                                       (um2)
===========  ============  ==========================================  ===========  =========
north band   406,290       pixel input, consistency check,             282,453      69.5%
                           classifier, solver, register file,
                           exchange registers
channel 1    45,164        SRAM-side registers of S0 and S1             23,386       51.8%
channel 2    45,164        SRAM-side registers of S2 and S3             25,683       56.9%
east column  343,450       window register, fill, line buffer control   221,081      64.4%
south band   153,226       CORDIC, result output, last fill stages      102,804      67.1%
all rows     993,293                                                    655,407      66.0%
===========  ============  ==========================================  ===========  =========

The cells fill 59% of the rows at the floorplan and about 66% at the end,
against 40% and 45% in the drop-in layout. The placement density is
therefore 0.72, above that final fill, where the drop-in layout uses 0.60,
so that each band keeps its units and no unit spreads over every free row.
The SRAM column from the north, in die coordinates, is given in this
table.

==========  ===================  ===========
Part        y (um)               Height (um)
==========  ===================  ===========
north band  1018.52 to 1391.04        372.52
S0          880.74 to 1017.71         136.97
channel 1   802.25 to 880.74           78.49
S1          665.28 to 802.25          136.97
gap         654.83 to 665.28           10.45
S2          517.86 to 654.83          136.97
channel 2   439.37 to 517.86           78.49
S3          302.40 to 439.37          136.97
gap         291.95 to 302.40           10.45
S4          154.98 to 291.95          136.97
south band  11.34 to 154.98           143.64
==========  ===================  ===========

The pins keep the drop-in layout's edges, layers, counts and order along
each edge. Their groups span the same fractions of each edge, so only
their offsets differ, and each east output again sits at exactly the
offset of the west input of its bit and the reverse. The compact layout
has a pin-order file of its own, which the pin-order check compares with
the drop-in layout's edge by edge.

The north band is 27% of the core height, and S0 sits 0.81 um below it.

Spare groups are tiled as in section 12.5, from SPARE_REACH 150 um. The
core takes 6 x 8 tiles of 184.0 x 172.5 um. Two tiles of the column
x = 562.1 to 746.1 um hold free rows over the SRAMs only in the 28.0 um
strip east of the SRAM halos, narrower than a group (29.3 um), so each
takes its group in that strip with the group's middle inside the tile.
Six tiles have no free rows and get no group, so the compact layout holds
42 groups. Every point of its rows must lie within 135 um of a group
centre, which the floorplan check measures. Without the two strip groups
a point at the west end of the east column's rows beside S1 lay 139.6 um
from the nearest group.

In run 032, the compact layout's release build, the placed cells filled
the regions about as the table planned, and each unit stayed in its band.
Nets between the west ends of the two channels have no way over the SRAMs
between them and run round the column's east edge, up to 2.7 mm for pins
350 um apart, so the ECO gives each such net a buffer beside the column's
east edge level with each end (200 nets in run 032). Release 1.6 keeps
these buffers, stitches the scan chains on the column's east side only
(section 11) and sizes the drivers of slow loads in the ECO (section
15.1). The placed block, the global-route congestion and the spare groups
of release 1.6's build (run 039, drawn the same by run 040) are shown
below. As in the drop-in layout, the crowded places are channel 2 and its
mouth and the strip along the west edge of the SRAM column.

.. figure:: images/compact_placed.png
   :width: 50%

   Placed compact layout, run 039 (release 1.6).

.. figure:: images/compact_congestion.png
   :width: 40%

   Global-route congestion of the compact layout, run 039 (release 1.6).

.. figure:: images/compact_spares.png
   :width: 45%

   Spare groups of the compact layout (red) with their 150 um reach, clocked
   spares (blue) and revision cells (green), run 039 (release 1.6).


12.8 Single-port outline and area
---------------------------------

The single-port derivative is a third layout of ``ventoux_mac`` for a
cost-reduced chip. Its line buffer holds six single-port macros
(RM_IHPSG13_1P_256x32_c2_bm_bist) in place of the five two-port macros, and
its netlist is synthesized from its own design file, ``design_sp.json``.
Its pins, clocks, constraints, port budgets and latency are those of the
drop-in layout, and every target of the drop-in layout holds for it. The
flow builds it with ``make LAYOUT=sp`` into ``build/ventoux_mac_sp``
(synthesis) and ``build/ventoux_mac-sp`` (layout and hand-off views), and
``signoff/ventoux_mac_sp.toml`` judges it.

The outline follows the rule of section 12.1, 53% starting utilization and
a height of 1.25 times the width, with the derivative's first netlist and
the drop-in layout's margins. It is then frozen like the other two. This
table gives its sizes.

=========================================  ===============================  ==================
Quantity                                   Value                            Basis
=========================================  ===============================  ==================
standard cells placed, with 6,051 scan     579,666 um2                      derivative netlist
flops and 1,420 tie cells
six SRAMs of 416.64 x 118.78 um            296,931 um2                      macro
placed area                                876,597 um2                      derivative netlist
margins, x and y                           10.08 um and 11.34 um            setting
core                                       1150.08 x 1436.40 um (380 rows)  derived
core area                                  1,651,975 um2                    derived
utilization at the floorplan               53.06%                           derivative netlist
frozen outline (die)                       1170.24 x 1462.80 um             frozen
die area                                   1,711,828 um2                    frozen
=========================================  ===============================  ==================

The die is 16.4% smaller than the drop-in layout's 2,046,976 um2. The
standard cells take almost the same area as in the two-port netlist
(481,436 um2 before scan replacement against 481,088 um2), so the
difference is the 184,402 um2 of macros, divided by 0.53. The tie cells
are fewer, because a single-port macro has 110 tied inputs where a
two-port macro has 254.

The placed area of the drop-in layout and the derivative by unit and by
macro is given in this table, from one run of ``make report-area-split``
on the release builds of commit a14a651 (runs 046 and 048). Registers and
named cells carry their unit in the flat netlist. The combinational logic,
the clock tree, repair buffers, ties and spare cells have no unit name and
are counted together. Fill, decap and antenna cells are left out.

===============================================  ===========  ===========
Unit or macro                                    Drop-in      Derivative
                                                 (um2)        (um2)
===============================================  ===========  ===========
line buffer registers (u_line_buffer)            97,223       100,456
fill (u_fill)                                    86,242       86,244
CORDIC (u_cordic)                                39,625       39,625
register file (u_register_file)                  36,671       36,734
solver (u_solver)                                36,257       36,257
pixel input (u_pixel_input)                      30,413       30,413
edge exchange (u_edge_exchange)                  23,780       23,780
consistency check (u_consistency_check)          17,558       17,558
result output (u_result_output)                  13,238       8,221
classifier (u_classifier)                        3,778        3,778
memory self-test (u_mbist)                       1,999        2,063
resets and root gate                             323          321
unnamed logic, clock tree, repair, ties, spares  270,193      266,156
SRAM macros, each                                96,267       49,488
SRAM macros, all                                 481,335      296,930
total                                            1,138,632    948,536
===============================================  ===========  ===========

The derivative's line buffer gains a sixth capture register and loses
nothing, and its result output loses two pad stages (38 bits each). The
placed total is 190,096 um2 smaller, almost all of it in the macros.

12.9 Single-port floorplan
--------------------------

12.9.1 SRAM column
~~~~~~~~~~~~~~~~~~

The single-port macro keeps the two-port macro's pin side: all 186 signal
pins lie on one long edge, on Metal2, from 3.3 to 413.4 um along it, with
the clock, enables and address near its middle (x = 200 to 230 um). The
supply pins run upright on Metal4 at its east end. The macro is 40% shorter
and 13% lower than the two-port macro, and six of them must fit where five
stood. Three arrangements were compared with the outline above. This table
gives their figures, with the channels and back gaps as placed (70.22 um
and 9.74 um).

=======================================  ===========  ==========  ==========  ===========
Arrangement                              Column       Bands left  Pin rows    Farthest
                                         height (um)  (um)        apart (um)  pin (um)
=======================================  ===========  ==========  ==========  ===========
one column, three channels (chosen)      942.8        493.6       705.3       418
one column, S0 and S5 facing the bands   882.3        554.1       882.3       418
three levels of two macros side by side  436.3        1000.1      317.5       835
=======================================  ===========  ==========  ==========  ===========

The pin rows apart are the height between the highest and the lowest row
of macro pins, and the farthest pin is the distance of the westmost macro
pin from the east column's edge.

The window reads all six banks every edge of a burst, so the capture
registers of all six macros feed one set of rotation multiplexers and the
window register east of the column. With three channels every macro faces
a channel, and the pin rows lie within 705 um of height, where the
two-port column spreads them over 726 um. Turning S0 to face the north band
saves 60 um of column but spreads the pins over the whole column and puts
the registers of S0 and S5 into the two bands, among the front end and the
CORDIC. Two macros side by side leave the bands most of the height, but the
west macros' pins then lie 835 um from the window, every channel serves
four macros through one mouth, and the east column narrows to 312 um. The chosen column is the drop-in layout's column with
one more macro, so the flow's column scripts serve it unchanged.

From the top the SRAMs are placed as listed in this table, all against
the west core edge.

====  ===========  ==========================================
SRAM  Orientation  Pin edge faces
====  ===========  ==========================================
S0    R0           channel 1, shared with S1
S1    MX           channel 1, shared with S0
S2    R0           channel 2, shared with S3
S3    MX           channel 2, shared with S2
S4    R0           channel 3, shared with S5
S5    MX           channel 3, shared with S4
====  ===========  ==========================================

A channel holds the capture registers of its two macros and a tie cell
beside every tied input (220 ties). The write data, the write and read
addresses and the enables come from registers shared by all six banks,
and each bank's address is selected between them in front of its macro.
The channel's pins are 0.89 per um of its length, against 1.06 in a
two-port channel, so the channel is set a little lower than the two-port
channel's 75.6 um, at 68.04 um (18 rows). Placed, it is 70.22 um and its
rows hold 9,100 to 12,000 um2 (38% to 50%), about the fill of the two-port
channels. The core from north to south, in die coordinates, is given in
this table.

==========  ===================  ===========
Part        y (um)               Height (um)
==========  ===================  ===========
north band  1103.00 to 1447.74        344.74
S0          982.80 to 1101.58         118.78
channel 1   912.58 to 982.80           70.22
S1          793.80 to 912.58          118.78
gap         784.06 to 793.80            9.74
S2          665.28 to 784.06          118.78
channel 2   595.06 to 665.28           70.22
S3          476.28 to 595.06          118.78
gap         466.54 to 476.28            9.74
S4          347.76 to 466.54          118.78
channel 3   277.54 to 347.76           70.22
S5          158.76 to 277.54          118.78
south band  11.34 to 158.76           147.42
==========  ===================  ===========

12.9.2 Bands and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The column takes 942.8 um of the core's 1436.4 um, and the two bands share
the 493.6 um that remain. The north band is set to 24% of the core height
(344.74 um), so that the south band keeps 147.4 um under the result pins
for the CORDIC and the result output, as in the compact layout. The east
column is 728 um wide, against 557 um in the drop-in layout, and the front
end continues into its upper part. The placement density stays at the
drop-in layout's 0.60. This table gives the rows of each region and the
cells that the first placement (commit c96c08e) put into it.

===========  ============  ==========================================  ===========  =========
Region       Rows (um2)    Units                                       Placed       Density
                                                                       (um2)
===========  ============  ==========================================  ===========  =========
north band   391,257       pixel input, consistency check, solver,      201,837      51.6%
                           register file, exchange registers
channel 1    23,909        capture registers of S0 and S1                 9,108      38.1%
channel 2    23,909        capture registers of S2 and S3                11,971      50.1%
channel 3    23,909        capture registers of S4 and S5                10,208      42.7%
east column  693,657       window, fill, line buffer control, rest of   326,236      47.0%
                           the solver
south band   163,603       CORDIC, result output                         60,358      36.9%
all rows     1,320,245                                                  619,719      46.9%
===========  ============  ==========================================  ===========  =========

The pins keep the drop-in layout's edges, layers, counts and order along
each edge, and their groups span the same fractions of each edge, so only
their offsets differ. Each east output sits at exactly the offset of the
west input of its bit and the reverse. The derivative has a pin-order file
of its own, which the pin-order check compares with the drop-in layout's
edge by edge. The power grid is that of section 12.4, with the Metal5
straps of the SRAM grid crossing each macro's Metal4 supply pins.

Spare groups are tiled as in section 12.5, from SPARE_REACH 150 um. The
core takes 7 x 8 tiles of 164.3 x 179.6 um, of which four have no free rows
under their centre, so the derivative holds 52 groups. Every point of its
rows lies within 122.5 um of a group centre, against 135 um required, and
the nearest groups lie 138.2 to 164.3 um apart. The four clocked spares
stand beside the register file and the line timing, and the twelve
metal-revision cells in four abutting rows, as in the drop-in layout. The
scan chains are stitched as in section 11, seven of 782 or 783 flops on
``clk`` and one of 579 flops on ``aclk``, and enter each channel from its
mouth and leave it the same way, so no hop crosses the column.

12.9.3 Judged at placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At placement every unit's worst setup path meets the screen of +0.6 ns on
estimated wires and ideal clocks, except four paths from the macros' read
data to their capture registers at +0.598 ns. The macro's read takes most
of the cycle there, and the clock tree brings the SRAM clock pins 0.20 ns
ahead of the registers (section 13), which the placement screen does not
count. The two-port layouts had 160 such paths at +0.449 ns. This table
gives each unit's worst path.

===========================  ===============
Unit                         Worst slack (ns)
===========================  ===============
front end                    +0.960
line buffer and SRAM read    +0.598 (4 paths)
fill                         +0.708
CORDIC                       +0.724
result output                +2.307
memory self-test             +1.023
register file                +3.177
ports and top level          +1.056
===========================  ===============

The global route of the routing stage ends with no overflow. 193 gcells
stand above their adjusted capacity, 164 of them at the mouth of channel 2
and in the strip along the column's east edge beside it, where the shared
address and write-data nets of the middle banks meet the read data leaving
channel 2, and 25 of the rest in the die's margin west of channel 2.
The first routed build had 72 nets over 800 um, 38 of them more
than twice the span of their pins. Repair had put buffers of the shared
write data and addresses for S4 and S5 into the west end of channel 2
(16 macro inputs), and their wires ran out of channel 2's mouth, round
the column and into channel 3. As in the compact layout (section 12.7),
the ECO now gives every net that crosses the column and reaches 0.30 ns at
the slow corner a buffer beside the column's east edge level with each
end (SRAM_ROUND_SLEW). It buffered 120 nets, and the routed block has 37
nets over 800 um, 9 of them more than twice their span.

12.9.4 Routed block
~~~~~~~~~~~~~~~~~~~

The routed build of the derivative at commit 9316500 (``make LAYOUT=sp
finish views``) was judged by the sign-off command's timing, electrical,
clock, placement and routing checks and by the project's own checks. A
second build from an empty folder gave the same base, cell for cell and
layer for layer. This table gives its figures against the drop-in
layout's targets. The release build of commit a14a651 (run 048) has the
same base, and its figures are given beside them. The idle and self-test
powers of run 048 were measured by the power-mode check in windows of
3,520 cycles at the typical corner, with the derivative's own cases.

==============================  =====================  =================================
Target                          Required               Derivative, commit 9316500
==============================  =====================  =================================
setup, slow corner              +0.2 ns or more        +0.586 ns
hold, fast corner               +0.1 ns or more        +0.122 ns
insertion delay, ``clk``        2.2 to 2.7 ns, 50 ps   2.313 to 2.572 ns, 0.113 ns and
                                inside both ends       0.128 ns inside
SRAM clock pins                 0.20 ns ahead          2.313 to 2.321 ns, 0.192 ns ahead
skew                            0.6 ns or less         0.259 ns
exchange registers' spread      about 30 ps            11 ps
data transition, slow corner    0.60 ns or less        0.565 ns
placed cells                    62,000 or fewer        33,783
router markers, antennas        none                   none
Liberty views against block     within 3%              0.30 to 0.40 of the allowed error
two abutted instances           setup and hold met     +4.35 ns setup, +0.40 ns hold
workload power, sign-off        69.1 mW or less        66.86 mW (run 048)
blanking, disabled, disabled    4.0, 3.0, 3.5 mW       3.45, 2.92, 3.23 mW (run 048)
with pixels
self-test at 150 MHz            69.1 mW or less        26.85 mW (run 048)
static IR drop                  1.5% or less           0.051% (run 048)
==============================  =====================  =================================

12.10 Single-port pictures
--------------------------

The single-port derivative's placed block, its global-route congestion
and its spare groups are shown below, from the release build of commit
a14a651 (run 048, ``make pictures``).

.. figure:: images/sp_placed.png
   :width: 60%

   Placed block of the single-port derivative, run 048.

.. figure:: images/sp_congestion.png
   :width: 50%

   Global-route congestion of the single-port derivative, run 048.

.. figure:: images/sp_spares.png
   :width: 50%

   Spare groups of the single-port derivative and their reach, run 048.


13 Clock tree
=============

The clock tree targets are listed in this table. They hold at the slow
corner for every sink of both clocks, the ten SRAM clock pins (A_CLK and
B_CLK of each macro) included. The last column gives the values of run 024
(release 1.4), measured by the clock check on sign-off's parasitics.

====================  ============================================  ====================================
Target                Value                                         Run 024
====================  ============================================  ====================================
insertion delay       2.2 to 2.7 ns                                 ``clk`` 2.293 to 2.552 ns,
                                                                    ``aclk`` 2.462 to 2.488 ns
margin in the window  every sink at least 0.05 ns inside both ends  0.093 ns above, 0.148 ns below
skew                  0.6 ns or less                                ``clk`` 0.259 ns, ``aclk`` 0.026 ns
SRAM clock pins       0.20 ns ahead of the flops' mean              0.195 ns ahead
exchange flops (132)  one group balanced within about 30 ps         13 ps
====================  ============================================  ====================================

The insertion delay matches the frame assembler and the depth engine at
chip level. The natural tree is shorter, so a delay stage at the root, near
the clock pins, makes up the difference. It stands ahead of every split of
the tree, where it switches the fewest cells: behind it the ``clk`` tree
divides into the free branch, the root gate and the tap of the exchange
branch (section 11.1). The free branch feeds the registers that run while
the block is disabled and the ten SRAM clock pins; the root gate feeds the
other 31 ``clk`` gates and, below them, every other ``clk`` register. Both
branches are balanced on the same mean, so the window holds for every
register whether the root gate is open or not. In run 024, on
sign-off's parasitics at the slow corner, the free branch's 183 flops
arrive from 2.464 to 2.496 ns and the gated branch's 5,289 from 2.399 to
2.552 ns. The margin covers what moves the
sinks after hand-over: an ECO, the chip's own extraction, or a rebuild on
another machine, which moved the latest flops by 0.07 ns in one case.

The SRAM clock pins run early because the SRAM inputs need about 1 ns of
hold at the slow corner (A_DIN 1.03 ns, addresses 0.93 ns) against a flop
clock-to-output of 0.33 ns. The early clock reduces the hold padding
that the 260 SRAM inputs would need with balanced clocks, and it adds to
the slack of the read path, whose SRAM access takes 5.3 ns from its clock.
The SRAM clock lead is limited by the window. The flops spread about
0.18 ns, so the SRAM pins and the latest flops both stay 0.05 ns inside
the 0.5 ns window only with a lead of about 0.22 ns or less. In run 024
the lead is 0.195 ns on sign-off's parasitics. The SRAM inputs hold by
0.120 ns at the fast corner after hold repair, and the read path keeps
0.383 ns of setup slack at the slow corner at 150 MHz, where it is the
block's worst setup path.

The root gate stays open in blanking (section 11.1), so every cell between
it and the 31 gates below it switches in every cycle. That part of the tree
is built by script from the gates' placement, in place of the tree
builder's buffers, whose number and sizes followed the placement. The root
gate drives one trunk buffer beside it, and the trunk drives a group buffer
for each group of at most eight gates, the fanout limit. The gates are
halved across the longer side of their bounding box until no group holds
more than eight, which gives four groups, and each group buffer stands
beside the gate of its group nearest the root gate. All five buffers are
sg13g2_buf_8, so the power of this part depends on the placement only
through the wire to the gates. The builder's trees below the gates are
kept.

Behind the group buffers the gates take their clock within about 0.1 ns of
each other, but the trees below them differ in depth by more than 0.5 ns.
A gate whose registers come late behind its group buffer hangs on the trunk
itself, as the fill, capture and CORDIC gates do in run 020 and the fill
and capture gates in run 024. A gate whose registers come early gets delay
cells right behind its output, which switch only while that gate is open,
sized so that the middle of its registers' arrivals meets the clock's
mean. The number of these cells follows the placement. In run 024 the 31
gates carry 55 of them, and the column and gap gates, the two that stay
open in blanking, carry three each (four between them in run 020). Those
six draw 0.026 mW in blanking. The capture registers of the line buffer
spread along the whole SRAM column behind one gate, so their middle, not
their mean, keeps the latest of them inside the window. The
tree is trimmed once more on the extracted wires of the routed block, by
swapping root, branch and delay cells in place. In run 020 the part
between the root gate and the gates drew 0.33 mW in blanking at 150 MHz,
against 0.91 mW with the builder's 38 buffers on the same placement. In
run 024 it draws 0.30 mW, of which 0.23 mW in the five buffers and
0.07 mW in the 31 gates.

The compact layout (section 12.7) builds the same tree on a shorter die,
where more gates come late behind their group buffers. Two settings,
which the drop-in layout leaves at release 1.4's values, serve it. With
GATE_TREE_TRUNKS at 2, a second trunk buffer beside the first, on the
root gate's net, takes the late gates for which the first trunk, at its
fanout limit with four group buffers and four gates, has no room. With
GATE_LATE_REPAIR at chains, a gate that stays late behind its delay cells
takes them out, nearest its registers first, before the block is routed,
and moves onto a trunk if it is still late without any. In run 032 the
fill, capture, CORDIC and window gates hang on the first trunk and the
result pad gate on the second, and the group buffers stay where the tree
stage placed them.

The exchange flops hang on a branch of their own, built as two mirrored
halves so that they match by construction. A tap on the ``clk`` port's
net, behind the root delay chain, feeds delay cells and a branch buffer on
the die's vertical center line in the north band. The branch buffer drives
one net to a repeater in each half, and each half continues through a side
driver, three mid buffers and eleven leaf buffers, each leaf driving the
six flops of three rows. Every cell of the east half is the mirror image of
its west twin, with the same cell, load and placement, and every pair of
twin nets is routed to equal length, the branch, trunk and side nets on
Metal4 and Metal5. The delay cells set the branch's mean on the other
registers' mean, and the later trims swap only those cells and the tap and
branch buffers, never one half alone. In run 024 the 132 flops spread
13 ps at the slow corner and 6 ps at the fast corner on sign-off's
parasitics.

With equal clock arrival at the launching and capturing flops, the hold
slack of an exchange link between two abutted instances is about +0.03 ns
at the fast corner. The west and east exchange flops sit 1.2 mm apart, and
a skew of 0.27 ns between them at the fast corner would make the link miss
hold by about 0.24 ns. They therefore form one balanced group, and the
exchange inputs take hold buffers at the fast corner.


14 IR drop
==========

Static IR drop must stay within 3% per rail, counted at the cells. The
drops of the chip grid and of the block add, so the 3% is shared out
between the two levels: the block takes 1.5% per rail, measured from its
own TopMetal1 supply pins, and the chip's grid down to those pins takes
the other 1.5%. The sign-off command holds the block to its 1.5% share.


15 Port budgets
===============

Timing budgets count from the mean clock arrival at the registers. This
table gives the external delay of every interface at the slow corner and
the time that remains inside the block at the sign-off periods of
section 11 (6.666 and 13.332 ns) after the setup uncertainty of 0.22 ns.
Minimum input and output delays are 0 ns, and the hold uncertainty is
50 ps. Every input is driven as by sg13g2_buf_4 and every output drives
10 fF.

=================  ======  ==============  ==============  ================
Interface          Clock   Direction       External delay  Left in block
=================  ======  ==============  ==============  ================
pixel input        clk     input           3.65 ns         2.796 ns
results            clk     output          2.9 ns          3.546 ns
west exchange      clk     each way        2.55 ns         3.896 ns
east exchange      clk     each way        2.55 ns         3.896 ns
AXI4-Lite          aclk    each way        7.3 ns          5.812 ns
scan (shift)       both    each way        16 ns           23.78 ns
=================  ======  ==============  ==============  ================

``rst_n`` is timed with an input delay against ``clk`` to the first
``reset_sync`` flop, and ``aresetn`` against ``aclk``. Every exchange
pin connects to its flop through buffers only. The Liberty models give port
timing within 3% of the routed block's own timing.

15.1 Data transition
--------------------

Every repair of the flow, from placement on, holds the transition of data
nets to 0.60 ns at the slow corner, a quarter of the Liberty's 2.51 ns. The
limit bounds how far a path can move when the router's wiring differs from
the estimate that placement and global routing planned with. At the slow
corner a gate's delay grows 0.73 to 1.09 times as fast as its output
transition when its load changes, and the next gate adds 0.33 to 0.47 ns
of delay per ns of input transition, so a relative error e in a net's
capacitance moves a path by about 1.25 x e x S, where S is the net's
transition. Extracted capacitance lay within 0.74 to 1.37 times the
global-route estimate for 90% of the nets over 80 fF, so e = 0.3. One net
may move a path by no more than the setup uncertainty of 0.22 ns, which
gives S at most 0.59 ns. In release 1.0, which had no such limit, the worst
setup path (line timing to the line buffer's timers, across the SRAM
column) moved between -0.15 and +0.8 ns from build to build through nets
of 1.45 ns transition.

The router's timer reads some long extracted nets lower than the timer of
the transition report, so from release 1.6 the ECO extracts the routed
block, hands it to that timer, and sizes the driver of every load over
0.57 ns (the limit less a 5% margin), or puts a buffer beside a driver
that has no larger size. The scan chains are stitched so that no hop runs
round the SRAM column.


16 Sign-off and checks
======================

The sign-off command checks the level ``ventoux_mac`` with the block's
configuration, which includes the locked limits of this specification.
Each layout has a configuration of its own, ``ventoux_mac`` for the
drop-in layout, ``ventoux_mac-compact`` for the compact layout and
``ventoux_mac-sp`` (``signoff/ventoux_mac_sp.toml``) for the single-port
derivative, each with the same locked limits. The read data bits that
are always 0 differ between the variants (bits 19 to 30 in the two-port
variant, 20 to 30 in the derivative), so each configuration includes
the list of its variant, with its SRAM macro, from a file of its own
(``signoff/ventoux_mac.two_port.toml`` or
``signoff/ventoux_mac.single_port.toml``). The corners are the kit's slow (1.08 V, 125 C), typical and fast, with 5% OCV.
The command runs the testbench on the RTL and the netlists with coverage
and mutants, equivalence, clock-domain crossings, setup and hold in both
modes with extracted parasitics, port budgets and skew at the port
registers, slew, capacitance and fanout, placement, routing, antennas, the
power grid, static IR drop, DRC and LVS. The throughput figure is the
testbench's strip figure of section 3.4.

The project's own scripts cover what the command does not measure:

* a scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after
  reset,
* the clock insertion delay and skew over every sink, the ten SRAM clock
  pins listed,
* the exchange pins' flop-to-pin structure and their matched offsets,
* the utilization and floorplan rules (outline ratio, keep-outs, pin sides,
  macro orientation, scan chains, routing layers), also in CI,
* the Liberty models against the routed block, within 3% of each setup,
  hold and delay figure, or within 0.3 ps (3% of 10 ps) for a figure
  within 10 ps of zero, where a share measures nothing (the arcs that pass
  only so are listed),
* the timing of two abutted instances from their models and from their
  netlists with parasitics, at the slow and fast corners,
* the spare groups, their reach, the clocked spares and the revision cells
  (section 12.5), in the floorplan check,
* the base fingerprint: checksums of every cell's name, master, place and
  orientation in the final DEF, and of the shapes of each base layer of the
  GDS (every layer but Metal1 to Metal5, TopMetal1, TopMetal2 and their
  vias), kept in ``eco/base.fingerprint`` for the released layout. A metal
  change starts only from a rebuilt base that matches it.

CI runs the sign-off command's lock, design and bench checks, the flow
through global placement with an equivalence check of its netlist, and the
early check. The full sign-off rebuilds the block from a clean checkout to
GDS and runs outside CI. A target that the full run misses is listed as
pending with its figure until it is met. Figures that rest on an abstract
or typical-only SRAM model are estimates, and the run records say which
checks ran and which did not.


17 Single-port derivative
=========================

The single-port derivative is a third build of the block, for a
cost-reduced chip at 150 MHz. Its line buffer holds six
RM_IHPSG13_1P_256x32_c2_bm_bist macros of 416.64 x 118.78 um
(49,489 um2 each, 296,931 um2 in all) in place of the five two-port
macros (481,333 um2). At its ports it is the block of sections 1 to 16:
the pins, the register map, C = 216, MIN_LINE, the strip's cycle count,
every result bit, the exchange words and their cycles, the resets, the
idle behaviour and the self-test's refusal rules are unchanged, but a
row without an output row refuses a START until its last halo write,
which comes three edges earlier ("ventoux-mac interface", section 5.3). It
differs in the line buffer's banks and schedule (sections 17.2 to 17.5),
in the self-test's fields for a sixth macro and its cycle count (section
17.6), in REVISION (section 8.4) and in its layout (sections 12.8 to
12.10).

17.1 Variants
-------------

The two variants are built from one RTL. A package, ``ventoux_variant``,
holds the constants that tell them apart and is defined twice, once in
each variant's package file. The design file of a build lists exactly one
package file and the SRAM wrapper of that variant, and every unit takes
its sizes from the package, so no unit is copied and the top level stays
``ventoux_mac``. The design files are listed in this table.

===========  ==================  ===============================  ================  =====================================
Variant      Design file         Package file                     SRAM wrapper      Layouts
===========  ==================  ===============================  ================  =====================================
two-port     ``design.json``     ``rtl/variant_two_port.sv``      sram_2p_256x32    drop-in (``make``), compact
                                                                                    (``make LAYOUT=compact``)
single-port  ``design_sp.json``  ``rtl/variant_single_port.sv``   sram_1p_256x32    single-port (``make LAYOUT=sp``)
===========  ==================  ===============================  ================  =====================================

The constants of the package are given in this table.

=============  ========  ===========  ==================================================
Constant       Two-port  Single-port  Use
=============  ========  ===========  ==================================================
SINGLE_PORT    0         1            selects the line buffer's and the register file's
                                      generate branches
BANKS          5         6            line-buffer banks, self-test macros and FAIL bits
BURST_SHIFT    0         2            edges by which the read burst starts later
TEST_GAP       0         1            idle edges between March elements 0 and 1
BASE_REVISION  2         3            BASE field of REVISION
=============  ========  ===========  ==================================================

The single-port logic sits in generate branches and terms chosen by these
constants, so the two-port elaboration is release 1.6's. The two-port
design file must synthesize to a netlist byte-identical to release 1.6's,
whose sha256 is
c90dd52088f306b8516398f2d9db4d62c33a4bb752c4133e14d2500b7c43da97, so the
two layouts of release 1.6 stay as released. The SRAM instances are
``u_line_buffer.gen_bank[0..4].u_sram.u_macro`` in the two-port variant
and ``u_line_buffer.gen_sp_bank[0..5].u_sram.u_macro`` in the derivative.

The derivative is built by ``make LAYOUT=sp`` in ``build/ventoux_mac-sp``
and judged by the configuration ``ventoux_mac-sp``. The locked testbench
runs it unchanged, since the top and its ports are the same, with the
reference model's case files of the derivative given by ``+cases``.

17.2 Organization
-----------------

The input rows are written to six banks in turn, chosen by a running line
counter modulo 6 that continues across frames. The word and its address
layout are those of section 5.1. Output row r reads rows r - 2 to r + 2
from five banks, and the sixth takes row r + 3 while that burst runs, so
no bank is written while a burst reads it.

Each bank is one ``sram_1p_256x32`` wrapper. It holds one macro with its
BIST inputs tied inactive, A_BM tied to all ones and A_DLY tied to 1, and
its memory, write and read enables held off while ``test_mode`` is 1. The
one port does one access an edge. It takes its address from the shared
write address register in an edge with a write and from the shared read
address register otherwise. The write address, write data and read
address registers stay common to all six banks, the enables are one per
bank, and the SRAM clocks are not gated.

17.3 Write schedule
-------------------

The own row is written as in section 5.2, column c at address H + c at
edge t0 + 16 + c, from t0 + 16 to t0 + 175. The 2H halo words follow in
the next 2H edges through the same write registers, the east halo first.
East halo word j is written at t0 + 176 + j to address H + 160 + j, and
west halo word j at t0 + 176 + H + j to address j. The write register
takes each word one edge before its write.

The east halo goes first because it is stable from t0 + 174, when own
column 159 replaces it at an end or after a failed link, while the west
halo is stable only from t0 + 177, after the link check (section 4). The
writes at H = 3 are given in this table.

================  ==========  ======================  ================  ================
SRAM write        Addresses   Words                   Write register    Source stable
================  ==========  ======================  ================  ================
t0+16 to t0+175   3 to 162    own columns 0 to 159    t0+15 to t0+174   front end
t0+176 to t0+178  163 to 165  east halo words 0 to 2  t0+175 to t0+177  from t0+174
t0+179 to t0+181  0 to 2      west halo words 0 to 2  t0+178 to t0+180  from t0+177
================  ==========  ======================  ================  ================

Every halo word is taken by the write register at least one edge after
its halo register has settled, and the halo registers hold until
t0 + L + 15. At H = 3 the writes fill every edge from t0 + 16 to
t0 + 181, the edge before the burst's first read, so the schedule has no
spare edge.

The halo words need no store or write path beside the shared write
registers. In the two-port variant the write port is idle from t0 + 176
to t0 + 178 and writes its first halo word at t0 + 179, so four edges,
t0 + 176 to t0 + 179, lie between the last own word and that variant's
first read at t0 + 180. The two pad stages above the least P = 2 move the
burst by two edges more (section 17.4), which gives the six edges that
the six halo words need before the burst. Holding the halo words and
writing them back between bursts, with the burst at its two-port edges,
does not fit through the shared registers. Their bank is free from the end of one
burst (t0 + 345) to the start of the next (t0 + L + 180), but the
registers carry the next row's own words until t0 + L + 175, so at
L = 176 four edges are left for six words, and fewer than six for every L
up to 331.

17.4 Read schedule
------------------

The burst starts BURST_SHIFT = 2 edges later than in section 5.3, and
every stage of the read side follows it. The stages for address a of the
burst of output row r are given in this table, with the edges counted from
t0 = t0(r + 2).

====================  =================================================
Edge                  Register or event
====================  =================================================
t0 + 181 + a          SRAM read-address register
t0 + 182 + a          the bank reads address a
t0 + 183 + a          SRAM output register
t0 + 184 + a          window register
t0 + 184 + 2H + c     last column of center c's window
t0 + 216 + c          result output register (C = 216)
====================  =================================================

The two edges are taken from the result pad. With the window register at
t0 + 184 + a, the budget of section 4 becomes::

    184 + 2H + FILL_LATENCY + CORDIC_LATENCY + 1 + P = 216,    P >= 2

so the derivative has P = 2 at FILL_WIDTH 7, the least that the result
gate and the root gate's wake term allow, and C stays 216. The
derivative leaves no pad stage spare, and a stage added to the fill or
the CORDIC would not fit in it. The burst reads addresses 0 to
WORDS - 1 from t0 + 182 to t0 + 181 + WORDS (t0 + 347), and the next
burst starts at t0 + L + 182. The fill copy of section 8.3 is taken at
the window register of address 2H, now t0(2) + 184 + 2H, and every
interval that section 8.3 counts between window registers stays as it is.

Each bank takes at most one access an edge. Row r + 2's last halo word is
written at t0 + 181, one edge before the burst's first read. While the
burst runs, from t0 + 182 to t0 + 347, the only writes are row r + 3's
own words, from t0 + L + 16 to t0 + L + 175, into the sixth bank, and its
halo words start at t0 + L + 176, after the burst has ended for every L
of MIN_LINE or more. The self-test never meets a burst (section 5.6).

The newest row, r + 2, is read from the bank that it was written to in
the same line. Its own words are written 166 + H cycles before they are
read, its west halo word j 6 - H edges before (t0 + 176 + H + j against
t0 + 182 + j, three edges at H = 3), and its east halo word j 166 + H
edges before. Every halo word is therefore in its bank before its first
read.

The single-port wrapper asserts in simulation that no bank is read and
written in one edge. That assertion, the two-port wrapper's and the other
assertions of the design start once a reset has reached their unit, in
simulation-only code, and add no flop or reset to the netlist. From a
random start before reset the enable registers hold arbitrary values, and
one of the six banks then has both enables set in about 82% of the edges
(1 - (3/4)^6), which says nothing about the design.

17.5 Read before overwrite
--------------------------

A bank that holds row k is overwritten by row k + 6. Row k is last read
by output row k + 2, in the burst that starts in the line of row k + 4.
Counted from t0 = t0(k + 4), own address a is read at t0 + 182 + a and
overwritten at t0 + 2L + 16 + a - H, so the read precedes the overwrite
by 2L - 166 - H cycles. The east halo has the same margin and the west
halo 2L - 6 + H. The schedule of the newest row and the margin at
L = 176 are given in this table for the three fill widths.

==========  ===  =====  ==================  ===================  ===================  ==================  ======
FILL_WIDTH  H    WORDS  Own writes          East halo writes     West halo writes     Reads               Margin
==========  ===  =====  ==================  ===================  ===================  ==================  ======
3           1    162    t0+16 to t0+175     t0+176               t0+177               t0+182 to t0+343       185
                        (1 to 160)          (161)                (0)                  (0 to 161)
5           2    164    t0+16 to t0+175     t0+176 to t0+177     t0+178 to t0+179     t0+182 to t0+345       184
                        (2 to 161)          (162 to 163)         (0 to 1)             (0 to 163)
7           3    166    t0+16 to t0+175     t0+176 to t0+178     t0+179 to t0+181     t0+182 to t0+347       183
                        (3 to 162)          (163 to 165)         (0 to 2)             (0 to 165)
==========  ===  =====  ==================  ===================  ===================  ==================  ======

The addresses are given in parentheses and the margin is in cycles. With
a sixth bank the SRAMs no longer set the line buffer's overwrite margin.

The class store of section 5.5 keeps its three rows and sets the margin
instead. Its write of row r + 2 starts at t0 + 15 and its read of row
r - 1 at the window register of address H, t0 - L + 184 + H, so the read
starts L - 169 - H cycles before the write, 4 at L = 176 and
FILL_WIDTH 7, against L - 167 - H (6) in the two-port variant. The store
needs only that the read starts no later than the write, so the margin
stays positive for every L of MIN_LINE or more.

17.6 Memory self-test
---------------------

The derivative runs the self-test of section 5.6 on its six macros at
once, with the same elements, backgrounds, compares, injection, wake and
gating terms and refusal rules. Writes pass the shared write address and
write data registers and reads the shared read address register, through
the one port of each macro, and each word is compared after the capture
register that the window reads.

In the two-port variant element 0's last write (address 255) shares its
edge with element 1's first read (address 0). One port cannot take both,
so the derivative adds one idle edge to the sequence between elements 0
and 1 in each background (TEST_GAP). The idle edge loads the read address
register with the address before element 1's first, as the other idle
edges do, and element 1 and all that follows it move by one edge. Element
0's last write then has its edge alone, element 1 reads address 0 in the
edge after it, and no edge both reads and writes a macro. The figures of
both variants are given in this table.

====================================  ===============  ===============
Figure                                Two-port         Single-port
====================================  ===============  ===============
macros tested                         5                6
idle edges between elements 0 and 1   0                1 in each
                                                       background
cycles of one background              2,817            2,818
cycles of a test                      5,638            5,640
test at 150 MHz                       37.6 us          37.6 us
MBIST read bits of FAIL               6 to 2           6 to 2, and 19
                                                       for macro 5
FIRST_MACRO and INJECT_MACRO          0 to 4           0 to 5
flip-flops of ``mbist``               31               32
====================================  ===============  ===============

A test thus takes 2 x 2,818 + 4 = 5,640 cycles. FAIL of macro m
(m = 0 to 4) stays at read bit 2 + m, and macro 5's FAIL takes read bit
19, because bit 7, the next after macro 4's, is REFUSED. The MBIST
register of both variants is given in "ventoux-mac interface", section
5.3. The unit's extra flip-flop is macro 5's FAIL bit, behind the test's
gate with the other 29 gated flops, and every flip-flop of the unit is on
the scan chains. ``test_mode`` keeps the six macros disabled.
