.. ===========================================================================
.. interface.rst
.. Ports, registers and timing seen at the boundary
.. ===========================================================================

=====================
ventoux-mac interface
=====================


1 Ports
=======

ventoux-mac has seven interfaces. Every port is synchronous to ``clk``
except the AXI4-Lite port, which is synchronous to ``aclk``. ``clk``
edges are numbered as in "ventoux-mac specification", section 3.2. An
input in cycle N is sampled at edge N, an output in cycle N is the value
that a flip-flop took at edge N, and ``aclk`` rises at every even ``clk``
edge. The timing budgets of the ports are given in "ventoux-mac
specification", section 15. The two-port variant and the single-port
derivative ("ventoux-mac specification", section 17) have the same ports,
and their registers differ only as section 5.3 gives.

1.1 Clocks and resets
---------------------

The clock and reset ports are listed in this table.

===========  ===  =====  =====  ===================================================
Name         Dir  Width  Clock  Description
===========  ===  =====  =====  ===================================================
clk          in       1         pixel clock, 150 MHz, or 137 MHz in a chip of
                                that grade
aclk         in       1         AXI clock, half of ``clk`` (75 or 68.5 MHz), rising
                                with every even ``clk`` edge
rst_n        in       1  clk    pixel-domain reset, active low, asynchronous at the
                                pin, released synchronously to ``clk``
aresetn      in       1  aclk   AXI-domain reset, active low, asynchronous at the
                                pin
===========  ===  =====  =====  ===================================================

1.2 Pixel input
---------------

The pixel input ports are listed in this table. ``pix_data`` holds tap k
of subframe 0 in bits 12k + 11 to 12k and tap k of subframe 1 in bits
12k + 59 to 12k + 48, as unsigned 12-bit values.

===========  ===  =====  =====  ===================================================
Name         Dir  Width  Clock  Description
===========  ===  =====  =====  ===================================================
pix_data     in      96  clk    eight taps of one pixel
pix_valid    in       1  clk    qualifies ``pix_sol`` and ``pix_sof``
pix_sof      in       1  clk    start of frame, counted only with ``pix_sol`` and
                                ``pix_valid``
pix_sol      in       1  clk    start of line, column 0
===========  ===  =====  =====  ===================================================

1.3 Results
-----------

The result ports are listed in this table. They are driven directly by the
result registers.

===========  ===  =====  =====  ===================================================
Name         Dir  Width  Clock  Description
===========  ===  =====  =====  ===================================================
res_phase    out     16  clk    phase, unsigned fraction of a turn
res_amp      out     12  clk    amplitude, unsigned
res_conf     out      8  clk    confidence
res_class    out      2  clk    class (0 static, 1 moving, 2 filled, 3 invalid)
res_valid    out      1  clk    a result is present
res_sof      out      1  clk    column 0 of output row 0
res_sol      out      1  clk    column 0 of every output row
===========  ===  =====  =====  ===================================================

1.4 Exchange links
------------------

The exchange ports are listed in this table. Every one of them is driven
or captured directly by a flip-flop, with only buffers between. Bit 32 is
the valid bit and bits 31 to 0 are a line-buffer word, {confidence[7:0],
Q[11:0], I[11:0]} with I and Q in two's complement.

===========  ===  =====  =====  ===================================================
Name         Dir  Width  Clock  Description
===========  ===  =====  =====  ===================================================
xw_out       out     33  clk    own first H words, to the west neighbor's
                                ``xe_in``
xw_in        in      33  clk    west neighbor's last H words, from its ``xe_out``
xe_out       out     33  clk    own last H words, to the east neighbor's
                                ``xw_in``
xe_in        in      33  clk    east neighbor's first H words, from its ``xw_out``
===========  ===  =====  =====  ===================================================

1.5 AXI4-Lite
-------------

The AXI4-Lite ports are listed in this table. The address is a 12-bit
byte address and the data are 32 bits wide.

==============  ===  =====  =====  ================================================
Name            Dir  Width  Clock  Description
==============  ===  =====  =====  ================================================
s_axi_awaddr    in      12  aclk   write address
s_axi_awprot    in       3  aclk   ignored
s_axi_awvalid   in       1  aclk   write address valid
s_axi_awready   out      1  aclk   write address ready
s_axi_wdata     in      32  aclk   write data
s_axi_wstrb     in       4  aclk   byte-lane strobes, bit n for bits 8n + 7 to 8n
s_axi_wvalid    in       1  aclk   write data valid
s_axi_wready    out      1  aclk   write data ready
s_axi_bresp     out      2  aclk   write response (0 OKAY, 2 SLVERR)
s_axi_bvalid    out      1  aclk   write response valid
s_axi_bready    in       1  aclk   write response ready
s_axi_araddr    in      12  aclk   read address
s_axi_arprot    in       3  aclk   ignored
s_axi_arvalid   in       1  aclk   read address valid
s_axi_arready   out      1  aclk   read address ready
s_axi_rdata     out     32  aclk   read data
s_axi_rresp     out      2  aclk   read response (0 OKAY, 2 SLVERR)
s_axi_rvalid    out      1  aclk   read data valid
s_axi_rready    in       1  aclk   read data ready
==============  ===  =====  =====  ================================================

1.6 Scan
--------

The scan ports are listed in this table. In functional operation
``scan_en`` and ``test_mode`` must be 0.

=============  ===  =====  ==========  ============================================
Name           Dir  Width  Clock       Description
=============  ===  =====  ==========  ============================================
scan_en        in       1  clk, aclk   shift enable, and test enable of every clock
                                       gate
test_mode      in       1  clk, aclk   disables the SRAMs and bypasses the reset
                                       synchronizers
scan_in[6:0]   in       7  clk         inputs of chains 0 to 6
scan_in[7]     in       1  aclk        input of chain 7
scan_out[6:0]  out      7  clk         outputs of chains 0 to 6
scan_out[7]    out      1  aclk        output of chain 7
=============  ===  =====  ==========  ============================================

Chains 0 to 6 hold the flops of ``clk`` and chain 7 those of ``aclk``.
``scan_out`` is tied low in the RTL and is driven by the chains after
stitching.


2 Pixel input rules
===================

A line starts with ``pix_sol`` and ``pix_valid`` both 1 in cycle t0, which
carries column 0. Columns 1 to 159 follow in cycles t0 + 1 to t0 + 159 and
are taken whatever ``pix_valid`` is. ``pix_sof`` counts only in a cycle in
which ``pix_sol`` and ``pix_valid`` are 1, and then marks row 0 of a frame.
``pix_sol`` and ``pix_sof`` are ignored while ``pix_valid`` is 0, and
``pix_data`` is ignored outside the 160 cycles of a line.

The line period L, from one ``pix_sol`` to the next, must be at least 176
cycles, and it must stay the same while the block is enabled, across frames
too. All four instances must receive ``pix_sof`` and ``pix_sol`` in the
same cycle. A frame has FRAME_ROWS lines. Further lines of a frame are
ignored. The next frame may start exactly Lm cycles after the last row's
``pix_sol`` (no vertical blanking) or later, where Lm is the measured line
period. Lines that break these rules set a STATUS bit and have the results
given in "ventoux-mac specification", section 10.

The line period is counted up to 4095 cycles. An interval longer than 4095
cycles between two ``pix_sol`` of a frame is measured as 4095, so Lm
saturates at 4095. Such a line is accepted, and it sets PERIOD_CHANGE only
if 4095 differs from the Lm already known. With Lm at 4095 the two tail
rows of a frame start 4095 and 8190 cycles after the last row's
``pix_sol``, however long the lines really are. In-frame rows still start
at the ``pix_sol`` of input row r + 2, so D = 2L + 216 holds for each of
them.

Frames are numbered by the count of ``pix_sof`` that the pixel domain
samples while out of reset, whether the frame is enabled and accepted or
not. The first frame after a pixel-domain reset is frame 0, and the count
has 16 bits and wraps. FRAME_COUNT reads the count of frames started.


3 Results
=========

The result of output row r, column c is presented with ``res_valid`` 1 in
cycle t0(r + 2) + 216 + c, where t0(k) is the ``pix_sol`` cycle of input
row k. A row thus takes 160 consecutive cycles, D = 2L + 216 cycles after
its pixels entered. ``res_sol`` is 1 with column 0 of every output row and
``res_sof`` with column 0 of output row 0. The two marks are 1 only
together with ``res_valid``, and ``res_valid`` is 0 in every cycle that
does not carry a result. The data outputs have no meaning while
``res_valid`` is 0.

The last two rows of a frame, FRAME_ROWS - 2 and FRAME_ROWS - 1, leave as
if input rows FRAME_ROWS and FRAME_ROWS + 1 had started at t_last + Lm and
t_last + 2Lm, where t_last is the ``pix_sol`` cycle of the last row. A
disabled frame produces no results. The values of every result are defined
in "ventoux-mac specification", sections 6 and 7.


4 Exchange links
================

In every row of an enabled frame the block sends its first H solved words
on ``xw_out`` and its last H on ``xe_out``, one a cycle in column order,
with bit 32 set to 1. H = (FILL_WIDTH - 1) / 2. The words are sent whatever
the END flags are. In every other cycle the valid bit and the data bits
are 0. The sending cycles and the cycles in which the neighbors' words are
expected are given in this table.

==========  ==============================  ==================================
Port        Cycles (j = 0 to H - 1)         Word
==========  ==============================  ==================================
xw_out      t0 + 15 + j                     own column j
xe_out      t0 + 175 - H + j                own column 160 - H + j
xe_in       t0 + 16 + j                     east neighbor's column j
xw_in       t0 + 176 - H + j                west neighbor's column 160 - H + j
==========  ==============================  ==================================

The block is built with FILL_WIDTH 7 (H = 3), which gives the cycles of
this table.

==========  =============================
Port        Cycles
==========  =============================
xw_out      t0 + 15, t0 + 16, t0 + 17
xe_out      t0 + 172, t0 + 173, t0 + 174
xe_in       t0 + 16, t0 + 17, t0 + 18
xw_in       t0 + 173, t0 + 174, t0 + 175
==========  =============================

A neighbor's word is used only if bit 32 is 1 in every one of that side's
H expected cycles of the row. Otherwise the side's halo for the row is the
replicated border column (own column 0 for the west, own column 159 for
the east), and STATUS.WEST_LINK or STATUS.EAST_LINK is set. The check is
made at edge t0 + 177. With CTRL.WEST_END or CTRL.EAST_END set, that side's
input is ignored and the halo is the replicated border column, with no
error. Valid words in other cycles are ignored. In a disabled frame no
words are sent and the inputs are not checked.


5 Registers
===========

5.1 Register map
----------------

The registers are listed in this table. Offsets are byte addresses.
Staged registers are read-write registers of the staged set, which
takes effect through APPLY (section 7).

================  =============  ==========  ======  ==========================================
Offset            Name           Access      Reset   Content
================  =============  ==========  ======  ==========================================
0x000             CTRL           RW, staged       0  enable and end flags
0x004             APPLY          RW               0  frame number and arm bit of a transfer
0x008             STATUS         RW1C             0  sticky errors
0x00C             FRAME_ROWS     RW, staged     480  lines per frame
0x010             CONF_FLOOR     RW, staged      16  confidence below which a pixel is filled
0x014             PAIR_WEIGHT    RW, staged       0  per-pair weights of the solver
0x018             LATENCY        RO             216  the constant C
0x01C             FRAME_COUNT    RO               0  frames started
0x020             REVISION       RO            0x20  base and metal revision of the layout
0x024             MBIST          RW               0  memory self-test of the line-buffer SRAMs
0x040 + 4k        THRESHOLD k    RW, staged      64  shot-noise threshold for level k,
                                                     k = 0 to 15
================  =============  ==========  ======  ==========================================

The fields are listed in this table. Bits that no field names read as 0
and ignore writes.

=============  =======  ===============  =====  ===================================================
Register       Bits     Field            Reset  Description
=============  =======  ===============  =====  ===================================================
CTRL           0        ENABLE               0  frames started with this set are processed
CTRL           1        WEST_END             0  west side is a chip edge, halo replicated
CTRL           2        EAST_END             0  east side is a chip edge, halo replicated
APPLY          15:0     FRAME                0  frame number at which the staged set takes
                                                effect
APPLY          31       ARM                  0  transfer pending, cleared by hardware at the
                                                transfer
STATUS         0        SHORT_LINE           0  a line or frame start came early
STATUS         1        PERIOD_CHANGE        0  the line period changed
STATUS         2        WEST_LINK            0  west halo words missing in a row
STATUS         3        EAST_LINK            0  east halo words missing in a row
STATUS         4        FRAME_OVERRUN        0  a frame started early
STATUS         5        STAGED_LOCKED        0  a staged write was refused because ARM was
                                                1
FRAME_ROWS     9:0      FRAME_ROWS         480  lines per frame, 4 to 1023, values below 4 act
                                                as 4
CONF_FLOOR     7:0      CONF_FLOOR          16  a pixel with lower confidence is filled
PAIR_WEIGHT    3:0      WEIGHT0              0  weight of pair 0 is WEIGHT0 + 1
PAIR_WEIGHT    7:4      WEIGHT1              0  weight of pair 1 is WEIGHT1 + 1
PAIR_WEIGHT    11:8     WEIGHT2              0  weight of pair 2 is WEIGHT2 + 1
PAIR_WEIGHT    15:12    WEIGHT3              0  weight of pair 3 is WEIGHT3 + 1
LATENCY        7:0      LATENCY            216  cycles from the start of input row r + 2 to
                                                the first result of output row r
FRAME_COUNT    15:0     FRAME_COUNT          0  pixel-domain frame count, cleared by ``rst_n``
                                                only
REVISION       3:0      METAL                0  metal revision of the base, set by tie
                                                cells
REVISION       7:4      BASE                 2  base revision, a constant of the RTL (3 in
                                                the single-port derivative)
MBIST          0        START                0  write: 1 starts a self-test (section 5.2)
MBIST          1        INJECT               0  write: the test expects the inverted word at
                                                one macro and address
MBIST          4:2      INJECT_MACRO         0  write: macro of the injected fault, 0 to 4 (5
                                                to 7 select none), 0 to 5 in the derivative
MBIST          15:8     INJECT_ADDRESS       0  write: address of the injected fault
MBIST          0        BUSY                 0  read: a self-test is running
MBIST          1        DONE                 0  read: the last self-test ran to its end
MBIST          6:2      FAIL                 0  read: bit 2 + m is set when macro m failed
                                                (m = 0 to 4)
MBIST          7        REFUSED              0  read: a START was refused, sticky
MBIST          15:8     FIRST_ADDRESS        0  read: address of the first failing compare
MBIST          18:16    FIRST_MACRO          0  read: lowest failing macro at the first
                                                failing compare
MBIST          19       FAIL                 0  read: set when macro 5 failed, in the single-port
                                                derivative only (0 in the two-port variant)
THRESHOLD k    12:0     THRESHOLD           64  threshold for threshold index k
=============  =======  ===============  =====  ===================================================

A read of a staged register returns the staged value. STATUS bits are set
by the events of "ventoux-mac specification", section 10, and stay 1 until
a write of 1 clears them. A bit is set at the first ``aclk`` edge at least
two ``clk`` edges after the ``clk`` edge d at which its event is detected,
d + 2 for an even d and d + 3 for an odd d. A line-timing error is
detected at the edge that samples the offending ``pix_sol`` or
``pix_sof``, and a link error at edge t0 + 177 of the row. STAGED_LOCKED
is set at the ``aclk`` edge at which a write to a staged register is
performed and completes with SLVERR because ARM is 1, whatever its
strobes. It is cleared by a write of 1 with the strobe of byte lane 0,
and reset by ``aresetn`` only. No write to another register, and no
accepted staged write, sets it.

5.2 Memory self-test
--------------------

MBIST runs the memory self-test of "ventoux-mac specification", section
5.6, over the five line-buffer SRAMs, or the six of the single-port
derivative (section 5.3). Its writes and reads see different
fields. A write with START = 1 and the strobe of byte lane 0 requests a
test, and carries INJECT, INJECT_MACRO and INJECT_ADDRESS with it
(INJECT_ADDRESS is taken as 0 when the strobe of lane 1 is 0). A write with
START = 0 changes nothing, and every write to MBIST completes with OKAY.

A START written at ``aclk`` edge w is decided as this table gives. The
pixel domain decides it at ``clk`` edge w + 1, and REFUSED changes at
``aclk`` edge w + 2.

=================================================  =====================================================
State when the START is decided                    Outcome
=================================================  =====================================================
BUSY read 1 before edge w                          refused, REFUSED set at edge w
pixel domain in reset at edge w + 1                refused, REFUSED set at edge w + 2
a frame mark (``pix_sof`` with ``pix_sol`` and     refused, REFUSED set at edge w + 2. A mark at
``pix_valid``) sampled at edge w or w + 1          w + 1 wins and its frame is taken as usual
a frame being received, a tail row pending, or     refused, REFUSED set at edge w + 2
the last result of the previous frame in cycle w
or later
a row without an output row, until its last halo   refused, REFUSED set at edge w + 2, for a START
write                                              written up to ``aclk`` edge t0 + 182 of that row
any other                                          accepted: BUSY from ``clk`` edge w + 1, REFUSED
                                                   cleared at edge w + 2
=================================================  =====================================================

A frame is being received from its accepted ``pix_sof`` until its last row
(FRAME_ROWS) is accepted, however long its lines are, and its tail rows are
pending until the second has started. A disabled frame is never being
received, and a frame abandoned by a short line has ended. An enabled
frame that stops short of FRAME_ROWS rows without being abandoned
therefore refuses every START until the next frame mark or a pixel-domain
reset. The pipeline is idle from the first edge after a
pixel-domain reset.

An accepted test runs for 5,638 ``clk`` cycles in the two-port variant,
and the edges below are those of that variant (section 5.3 gives the
derivative's). BUSY falls at ``clk``
edge w + 5,639, where DONE rises and FAIL, FIRST_MACRO and FIRST_ADDRESS
hold the result, so a read accepted at ``aclk`` edge w + 5,640 or later
returns it. While BUSY reads 1, DONE, FAIL, FIRST_MACRO and FIRST_ADDRESS
read 0. At the start FAIL and DONE clear, and FIRST_MACRO and
FIRST_ADDRESS take INJECT_MACRO and INJECT_ADDRESS when INJECT is 1, else
0. A compare that finds a mismatch sets the FAIL bit of its macro, and the
first such compare of the test also sets FIRST_ADDRESS to its address and
FIRST_MACRO to the lowest macro that failed in it.

With INJECT = 1 the test expects the inverted word at macro INJECT_MACRO in
every compare whose address equals FIRST_ADDRESS. In a block without
faults the first read of INJECT_ADDRESS therefore fails, and the test ends
with only FAIL bit INJECT_MACRO set, FIRST_MACRO = INJECT_MACRO and
FIRST_ADDRESS = INJECT_ADDRESS. A real fault found earlier takes FIRST_MACRO
and FIRST_ADDRESS, and the injection then follows them. An INJECT_MACRO of 5
to 7 injects nothing, or of 6 and 7 in the derivative. FIRST_MACRO and FIRST_ADDRESS carry a failure only
when some FAIL bit is 1.

While BUSY is 1 a frame mark is counted in FRAME_COUNT and can transfer
the staged set (section 7) like any other, but its frame is taken as a
disabled one: its lines are ignored, and it gives no results, no exchange
words and no errors. The block then sends no halo words and writes none
that arrive.

A pixel-domain reset during a test stops it: BUSY, DONE, FAIL, FIRST_MACRO
and FIRST_ADDRESS read 0 from the first read after the reset acts, and the
SRAM contents are undefined. An AXI-domain reset alone leaves a running
test to finish with the injection it started with, and resets REFUSED to 0.
The results of a test stay readable until the next accepted START or
pixel-domain reset.

5.3 Variants
------------

The single-port derivative tests six macros and reads REVISION as base 3.
Its other registers, fields and outcomes are those of the two-port
variant, at the edges of the second table below. The read view of MBIST
is given for both variants in this table.

=======  ==============================  ==============================
Bits     Two-port variant                Single-port derivative
=======  ==============================  ==============================
0        BUSY                            BUSY
1        DONE                            DONE
6:2      FAIL of macros 0 to 4           FAIL of macros 0 to 4
         (bit 2 + m)                     (bit 2 + m)
7        REFUSED                         REFUSED
15:8     FIRST_ADDRESS                   FIRST_ADDRESS
18:16    FIRST_MACRO, 0 to 4             FIRST_MACRO, 0 to 5
19       0                               FAIL of macro 5
31:20    0                               0
=======  ==============================  ==============================

Macro 5's FAIL bit lies at bit 19 because bit 7, the next after macro 4's,
is REFUSED. On the write side INJECT_MACRO selects macros 0 to 4 in the
two-port variant and 0 to 5 in the derivative, and every other value
injects nothing. Over all registers, read data bits 19 to 30 are always 0
in the two-port variant and bits 20 to 30 in the derivative, and bit 31 is
0 in every register but APPLY, where it is ARM.

The REVISION values are given in this table.

=======================  ====  =====  ========
Variant                  BASE  METAL  REVISION
=======================  ====  =====  ========
two-port (base 2)        2     0      0x20
single-port derivative   3     0      0x30
=======================  ====  =====  ========

The derivative's test adds one idle edge in each background, so it runs
two cycles longer, and every edge of section 5.2 from the end of the test
on moves by two. The edges of both variants are given in this table, for
a START written at ``aclk`` edge w and accepted, or in a row that starts
at t0.

===============================================  ================  ================
Event                                            Two-port          Single-port
===============================================  ================  ================
cycles of the test                               5,638             5,640
BUSY set (``clk`` edge)                          w + 1             w + 1
BUSY falls and DONE rises (``clk`` edge)         w + 5,639         w + 5,641
MBIST reads BUSY 1 (``aclk`` edges)              w + 2 to          w + 2 to
                                                 w + 5,638         w + 5,640
first read that returns the result               w + 5,640         w + 5,642
(``aclk`` edge)
last cycle of BUSY, in which a frame mark is     w + 5,638         w + 5,640
ignored
first cycle whose frame mark is taken as usual   w + 5,639         w + 5,641
last START refused for BUSY (``aclk`` edge)      w + 5,638         w + 5,640
first START decided as any other (``aclk``       w + 5,640         w + 5,642
edge)
last START refused for a row without an output   t0 + 182          t0 + 179
row (``aclk`` edge)
===============================================  ================  ================

At 150 MHz both tests take 37.6 us.


6 AXI4-Lite behavior
====================

The port accepts one write and one read at a time, with the timing
described here. The register behavior relies on it.

AWREADY is 1 whenever the AXI domain is out of reset, no write response is
pending and no write address is held. WREADY is 1 under the same
conditions with no write data held. AW and W can be accepted at the same
``aclk`` edge or at different edges, in either order. A channel that is
accepted alone is held, and only its own READY falls until the other
channel is accepted. The write is performed at the edge at which the
second of the two channels is accepted, or at the edge that accepts both.
BVALID is 1 from that edge and holds until an edge with BREADY 1, and
AWREADY and WREADY are 0 meanwhile.

Whether a write takes effect, and its response, are decided at the edge at
which it is performed, from the registers as they were before that edge.
For example, a write to a staged register whose address is accepted while
ARM is 1 and whose data arrive after the transfer edge completes with
OKAY.

ARREADY is 1 whenever the AXI domain is out of reset and no read response
is pending. A read samples the register values at the accepting edge, as
they were before any write performed at that edge. RVALID is 1 from that
edge and holds until an edge with RREADY 1, and ARREADY is 0 meanwhile.

BRESP is stable while BVALID is 1, and RDATA and RRESP are stable while
RVALID is 1. The address, data and strobes of a channel are taken at its
handshake, so the master can change them after it.

Address bits 1 and 0 are ignored, so an address that is not a multiple
of 4 selects the register of the word that contains it. Each byte lane of
a write changes only if its strobe is 1. A write with
every strobe 0 to a writable register completes with OKAY and changes
nothing, except for the accesses listed below. These complete with SLVERR
and leave the addressed register unchanged, and a read with SLVERR
returns 0:

* an address that is not in the register map, such as 0x028 to 0x03C,
  or 0x080 and above,
* a write to LATENCY, FRAME_COUNT or REVISION,
* a write to a staged register while APPLY.ARM is 1, which also sets
  STATUS.STAGED_LOCKED.

Every other access completes with OKAY.


7 Configuration transfer
========================

Writes to the staged registers take effect through APPLY. Software writes
the staged set in every instance and then writes APPLY with ARM = 1 and
FRAME set to the number of the frame that is to use it. Writing APPLY with
ARM = 0 disarms.

At a ``pix_sof`` edge e whose frame number equals APPLY.FRAME while ARM is
1, both as registered before that edge, the front end of that frame uses
the staged set. The AXI domain then copies the staged set into the active
set and clears ARM at one ``aclk`` edge, the transfer edge, which depends
on the phase of e as given in this table.

==================================  =============  =====================
``pix_sof`` edge e                  Transfer edge  ``aclk`` edge after e
==================================  =============  =====================
on an ``aclk`` edge (e even)        e + 2          first
between two ``aclk`` edges (e odd)  e + 3          second
==================================  =============  =====================

At every other ``pix_sof`` the frame uses the active set. Each frame keeps
its configuration for all its results, its two tail rows included. A frame
number that has passed is reached again only after the 16-bit count wraps.
Accesses to APPLY and the staged registers near the transfer edge have the
outcomes of section 9.


8 Resets
========

Each domain is reset by its own input and the other domain keeps running.
The reset inputs are sampled by two flip-flops, so the logic enters and
leaves reset on clock edges. The first accepted cycles are given in this
table, where k is the ``clk`` edge and j the ``aclk`` edge at which the
pin is first sampled in its new state.

==========  =====================================  ======================================
Reset       Asserted (sampled low at k or j)       Released (sampled high at k or j)
==========  =====================================  ======================================
rst_n       exchange valid bits and ``res_valid``  a ``pix_sof`` in cycle k + 2 is
            0 from cycle k + 2, pixel and          accepted and is frame 0
            exchange inputs ignored
aresetn     ready and valid outputs 0 from the     a request presented at edge j + 2 is
            ``aclk`` cycle after edge j + 1, a     accepted
            pending response and a held
            write channel dropped
==========  =====================================  ======================================

A reset is taken when its pin is low at one sampling edge of its clock.

A pixel-domain reset returns the pipeline, the line timing, the frame
count and the exchange links to idle, and the pixel and exchange inputs are
ignored until the first ``pix_sof`` after it. The AXI port and every
register keep working, and the neighbors see no halo words and set their
link errors. An AXI-domain reset returns every register to its reset value.
The pixel sections finish the frame in progress on their own copies, and
the next ``pix_sof`` loads the reset values, which disable processing.
FRAME_COUNT is not affected.


9 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is
given in this table. An edge given in ``aclk`` is also a ``clk`` edge.

===========================================  ================================================
Case                                         Outcome
===========================================  ================================================
AXI read accepted at the edge at which a     the read returns the value before the write
write of the same register is performed
AW and W of one write accepted at different  the write is performed at the later edge, and
edges                                        a read accepted in between returns the value
                                             before the write
STATUS write of 1 and an event of the same   the event wins and the bit stays 1, and the
bit at the same ``aclk`` edge                other bits written 1 are cleared
STATUS write of 1 to STAGED_LOCKED and a     never at one edge, because one write is
refused staged write                         performed per edge. A clear at a later edge
                                             clears the bit
read of STATUS, FRAME_COUNT or MBIST at the  the read returns the value before the edge
edge at which it changes
write to a staged register while ARM is 1    SLVERR and the register unchanged, whatever
                                             the strobes, and STAGED_LOCKED set at that edge
APPLY write at the edge of a ``pix_sof``     the match uses ARM and FRAME as registered
                                             before that edge, and the written values count
                                             from the next ``pix_sof``, except that the
                                             transfer of a match clears ARM (next row)
APPLY write at the ``aclk`` edge before the  FRAME takes the written bytes, and the
transfer edge of a matching ``pix_sof``      transfer then clears ARM whatever was written,
(edge e for an even e, edge e + 1 for an     so ARM for a later frame must be written after
odd e)                                       the transfer edge
APPLY write at the transfer edge             the write wins and the transfer completes.
                                             FRAME takes the written bytes, and ARM takes
                                             bit 31 of the data if byte lane 3 is written
                                             and is cleared otherwise
write to a staged register at the transfer   decided on ARM as registered before the
edge or at the ``aclk`` edge before it       edge, which is still 1 unless an APPLY write
                                             cleared it, so SLVERR, no effect and
                                             STAGED_LOCKED set
read of APPLY or a staged register at the    the read returns the value before the edge
transfer edge
staging transfer and a ``pix_sof``           a matching ``pix_sof`` takes the staged set
                                             itself and never waits for the transfer, and
                                             any other ``pix_sof`` at edge e takes the
                                             active set as registered before ``clk`` edge
                                             e + 1: one sampled before the transfer edge
                                             takes the previous set, and one sampled at it
                                             the new set
APPLY match at an ignored (short)            the transfer is made and the front end is not
``pix_sof``                                  loaded, so the next accepted frame takes the
                                             new active set
event or transfer pulse while the AXI        lost
domain is in reset
AXI-domain reset in effect from an ``aclk``  the front-end copy, loaded at ``clk`` edge e + 1
edge at or before a ``pix_sof`` edge e       from the sets as registered before that edge,
                                             takes the reset values, and the frame is
                                             disabled. In effect from a later ``aclk`` edge:
                                             the frame keeps its set
read of FRAME_COUNT after a ``pix_sof``      the count changes at ``clk`` edge e + 1, so a
edge e                                       read accepted at e + 1 returns the number of the
                                             frame that started at e, and one from e + 2 on
                                             the number of the next frame
``rst_n`` sampled low at ``clk`` edge k      for k = e - 1 the transfer is lost; for k = e it
near a matching ``pix_sof`` at edge e        is made for an even e and lost for an odd e; from
                                             k = e + 1 on it is made. A lost transfer leaves
                                             ARM at 1 and the active set as it was
STATUS event detected at ``clk`` edge d and  lost for k = d - 1, and for k = d when d is
``rst_n`` sampled low at edge k              odd
own and halo writes on SRAM port A           the own row first (t0 + 16 to t0 + 175), then
(two-port variant)                           the 2H halo words from t0 + 179, west before
                                             east, one word per edge and never two in one
                                             cycle
SRAM port B read and port A write of one     never in one cycle by schedule, and every word
address (two-port variant)                   of the newest row is written at least one edge
                                             before it is read
own and halo writes of one single-port bank  the own row first (t0 + 16 to t0 + 175), then
(derivative)                                 the 2H halo words from t0 + 176 to
                                             t0 + 175 + 2H, east before west, one word per
                                             edge
read and write of one single-port bank       never in one edge by schedule. The newest
(derivative)                                 row's last halo word is written at
                                             t0 + 175 + 2H, before the burst reads from
                                             t0 + 182, and a row written during a burst
                                             goes to the one bank that no burst reads
exchange word outside the expected cycles    ignored
tail row of one frame and output rows of     never overlap, because a clashing tail row is
the next                                     cancelled by an overrun or a period change
``pix_sof`` in cycle k + 2 after a            accepted as frame 0
pixel-domain reset (section 8)
AXI request at edge j + 2 after an           accepted
AXI-domain reset (section 8)
MBIST START decided at the ``clk`` edge of   the frame mark wins: START refused, frame
a frame mark                                 taken as usual
MBIST START decided one or two edges before  START accepted, frame taken as disabled
a frame mark
frame mark in the last BUSY cycle, or after  ignored in cycle w + 5,638 (the last with
it                                           BUSY 1), taken as usual from w + 5,639
MBIST START while BUSY, or in the cycle      refused, REFUSED set; a START written at
that BUSY falls                              ``aclk`` edge w + 5,638 is refused, one
                                             written at w + 5,640 is decided as any other
MBIST read while a test starts or ends       returns the value before the edge: BUSY 1
                                             with the other fields 0 from edge w + 2 to
                                             w + 5,638, the result from w + 5,640
===========================================  ================================================

The MBIST edges of this table are those of the two-port variant, and
section 5.3 gives the derivative's. The SRAM schedule behind the SRAM cases
is derived in "ventoux-mac specification", sections 5 and 17.
