Release 1.3: ECO 1 in the RTL, the metal revision field and spare cells
=======================================================================

Release 1.2 had no spare cells, so any fix after it would have needed new cells and new
base layers. Release 1.3 is laid out anew from release 1.1's floorplan with RTL 1.3 and
spare cells, so that the next fixes can be made in metal alone. "Run 12" is ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 30a5aa7 with an empty
``build/`` and the lock beside the clone, on 8 threads. "Run 13" is ``make release`` in
the same clone on run 12's layout. Run 11 was a whole sign-off run in the work tree on
the layout of commit 128b03f, which showed the two faults fixed in R13-11 and R13-4 of
the design review.

RTL 1.3
-------

ECO 1's patch was applied to ``rtl/``, ``model/`` and ``tb/`` (commit 89773d2), so
``PERR_INJECT`` bits 13:8 are part of the RTL and ``parity_inject`` is one of the bench's
own runs. ``ID`` has three fields (commit 381320b): 31:8 the constant 0x585357, 7:4 the
base revision 1, written in ``xsw_regs``, and 3:0 the metal revision from the four low
tie cells of ``xsw_revision``. Release 1.3 reads 0x5853_5710, which the model expects and
the bench reads in its ``swap`` run. Synthesis keeps the four ties as cells
(``u_regs.u_revision.u_metal_0`` to ``3``), each driving one input of the read logic.

ECO 1's twelve mutants are faults of ``signoff/xsw.toml`` (``tests/faults/``), and two
more cover the bench weaknesses that ECO 1 left open: fault 13 inverts sideband bit 32 in
place of bit 33 (W-2) and fault 14 takes the sideband mark off at the read instead of the
store (W-3). ``parity_inject`` now stores a marked beat in a queue that the table never
reads and empties it, and holds bit 32 of buffer 2's sideband memory stuck at one while
lane 7 of its beats is zero, which undoes an inversion of bit 32 at the read. Fault 14
passed the bench of release 1.2. Sign-off ``faults`` caught all 14 in the work tree::

    PASS  faults       14 of 14 items passed, 830 s

``xsw_revision`` has no coverage target. An exclusion of its bits, the first answer to
R13-4, failed CI because it matched none of the 393 points that sign-off coverage
counts, since the wrapper has no line or branch. The exclusion was removed.

Spare cells
-----------

Run 12's spare stage placed 95 groups, 44 of them in the dense areas, with 1,235 cells
and 158.5 um2, 0.27% of the core::

    Spares: 95 groups, 89 on the grid and 6 filled in
    Spares: 95 groups (44 dense), 1235 cells (...), 158.5 um2, largest distance 21.7 um (limit 25.0), 9.7 um dense (limit 12.5)

=========  =====  ==========  ============================================
Kind       Cells  Area (um2)  Masters (dense groups take the x2 ones)
=========  =====  ==========  ============================================
NAND2        190        21.8  NAND2x1, NAND2x2
NOR2         190        21.8  NOR2x1, NOR2x2
AOI22         95        13.9  AOI22x1 (the kit has no x2)
OAI22         95        13.9  OAI22x1 (the kit has no x2)
XOR2          95        16.0  XOR2x1, XOR2x2
XNOR2         95        16.0  XNOR2x1, XNOR2x2
Inverter     190         9.6  INVx1, INVx2
Buffer        95         6.9  BUFx2
Scan flop     95        34.6  SDFHx1
Low tie       95         4.2  TIELOx1
All        1,235       158.5
=========  =====  ==========  ============================================

``runs/spares_release_1.3.png`` (``make spare-map`` in run 12's clone) marks each group at
the mean of its placed cells with a circle of its reach. The script stops on a bad input
rather than drawing less, as three runs on run 12's files showed: a spare list with a
line short of its dense column, a final DEF without group g07, and a missing DEF::

    SPARE MAP FAIL: /tmp/bad_spares.txt: unparsed line 'spare_g00_nand2_0 NAND2x1_ASAP7_75t_L 1.0 2.0 g00'
    SPARE MAP FAIL: /tmp/final_nog07.def: no placed spare cells of group g07
    SPARE MAP FAIL: /tmp/nonexist.def: No such file or directory

The floorplan check of run 12 on the final DEF::

    ok   spare-count            95 groups, 1235 cells, 95 flops, 1140 logic cells without a load (70 to 110 groups wanted, from the flow settings)
    ok   spare-placement        0 spares in the keep-out or a macro halo (1.08 um)
    ok   spare-reach            76634 cells, farthest 21.8 um from a group centre (_066017_ to g34, 25.0 um allowed)
    ok   spare-reach-register_file 9865 cells of u_regs. (registers) ..., farthest 9.7 um from a group centre (... 12.5 um allowed)
    ok   spare-reach-slot_table 7400 cells of u_slot_table. (registers) ..., farthest 8.5 um from a group centre (... 12.5 um allowed)
    ok   spare-reach-read_control 8455 cells of u_read_ctrl. (all) ..., farthest 8.3 um from a group centre (... 12.5 um allowed)
    ok   revision-ties          4 of 4 pairs found, each alternate within 5.0 um of its tie

That is 95 groups against the plan's about 64. The margin for the later stages and the
size of the dense areas, whose boxes overlap and cover much of the switching core, make
the difference.

The groups stand on a square grid planned for 90% of the reach, a pitch of 31.8 um, and
in the three dense areas for 80% of 12.5 um, a pitch of 14.1 um. The first layout planned
the grid for the full reach with 1 um of margin. Its spare stage left every cell within
24.6 um, but after the clock tree and repair a crossbar register stood 25.4 um from its
nearest group, and the floorplan check failed on the final DEF. With 10% in the dense
areas the root gate of read control ended 12.8 um from its group. The dense areas are
the trimmed boxes of the placed registers of ``u_regs`` and ``u_slot_table`` and of all of
``u_read_ctrl``, found by name at the spare stage. The spare stage writes
``build/flow/spares.txt``, and ``runs/spares_release_1.3.txt`` is its copy from run 12.

Spare gates are dont_touch. The spare flops are not: their clock pins go on the ``clk``
net before the clock tree, so the tree builder drives them as sinks of the trunk, and
their D, SI and SE pins are on the group's tie. ``make clock-tree`` on run 12's
parasitics lists each of them:

::

    Clock tree SS clk  ungated            99 sinks  min  292.5  max  317.0  mean  306.6  skew  24.5 ps
    Clock tree SS clk  spares             95 sinks  min  294.8  max  322.1  mean  309.4  skew  27.4 ps  (spare_g89_dff/CLK, spare_g43_dff/CLK)
    Clock tree SS clk  gated           15913 sinks  min  290.5  max  323.7  mean  304.9  skew  33.2 ps
    Clock tree FF clk  spares             95 sinks  min  178.3  max  198.6  mean  187.7  skew  20.3 ps  (spare_g89_dff/CLK, spare_g00_dff/CLK)
    Clock tree FF clk  gated           15913 sinks  min  176.0  max  198.2  mean  186.4  skew  22.1 ps

The spare flops arrive within the spread of the functional registers at every corner,
2.8 ps later than the other ungated registers on average at SS, so a change that uses one
sees the same edge as its neighbours. Unused, they cost clock power at idle too.

Revision ties
-------------

The place stage sets dont_touch on the four metal revision ties and their nets before the
tie repair, which leaves them alone, and stops if a tie or its net changed afterwards.
It then puts a high tie with no load beside each (``u_regs.u_revision.u_alt_0`` to
``3``). Without dont_touch the repair had replaced all four by new ties beside their
loads and their names were lost. The floorplan check finds the four pairs, each
alternate within 5 um of its tie.

Layout
------

The first layout of RTL 1.3 moved 1,338 of the 3,324 pins, because the pin placer works
from the netlist (R13-7). The floorplan now creates every pin from
``flow/pin_places.txt``, which ``scripts/pin_places.py`` generated from release 1.1's
abstract. The floorplan DEF's pins equal release 1.1's, and the hand-off LEF of run 12
equals release 1.1's apart from the line that names the commit::

    $ diff <(sed 1,2d views/xsw.lef) <(git show 795ec15:views/xsw.lef | sed 1,2d)
    $

Global route went over capacity three times on the way, each time by one track on one or
two gcell edges, and each time at a spot that the congestion map and the nets through
the edge explained:

=================================  ===================================  ======================================
Edge over capacity                 Nets through it                      Fix
=================================  ===================================  ======================================
Keep-out north-east corner,        crossbar input 4 registers north of  hard blockages of four gcells at the
x 127.1 and 128.8 um, y 184.7 um   the keep-out to loads south of it,   keep-out's corners, removed before the
(19 and 26 tracks)                 about forty repair inverters on the  fillers (R13-8, R13-11)
                                   bend
Port 3's read-data pins,           port 4's ingress logic in the west   soft blockage beside the read-data
x 21.1 um, y 266.2 um (4 tracks)   strip to its staging registers in    pins of port 3, then of every payload
                                   the channel, over both north stacks  (R13-9)
Port 4's read-data pins,           the same nets, where they leave the
x 87.2 um, y 263.9 um (8 tracks)   north stacks
=================================  ===================================  ======================================

The spare cells themselves were in none of these edges. On run 12's layout the first
global route and the one after repair have no edge over capacity::

    CONGESTION: build/flow/congestion_global_route.rpt: 0 gcell edges over capacity
    CONGESTION: build/flow/congestion_global_route_repaired.rpt: 0 gcell edges over capacity
    CONGESTION PASS

Cells
-----

``make cell-split`` on run 12's final netlist, with the sign-off command's count of placed
cells beside it:

==========  ======  ==========================================================
Kind        Cells   What
==========  ======  ==========================================================
Logic       62,609  cells of the design and the repair's buffers
Hold        11,693  delay cells put in for hold (HB cells)
Clock        1,089  clock buffers and inverters, clock gates and their taps
Spare        1,235  unused spare cells, ties included
Revision         8  the four metal revision ties and their alternates
All         76,634  sign-off ``placed_cells`` 76,634
==========  ======  ==========================================================

Synthesis gave 51,136 cells (release 1.2's patched copy 51,175). The hold repair put in
11,693 delay cells, against 7,468 in release 1.1. The cause was not analysed.

Slack of the dense areas
------------------------

A metal-only change can only go on paths with the slack for a spare level: about 80 ps
for one level at the 25 um reach on x1 cells, about half at the halved pitch with x2
(R13-3). ``make dense-slack`` gives the setup slack at SS of the endpoints in the three
dense areas, on run 12's parasitics:

::

    Dense slack area      endpoints  timed   worst (ps)  >= 80 ps  >= 40 ps  worst endpoint
    Dense slack readback         34     34        100.9        34        34  u_regs.ack_rdata[11]$_SDFF_PP0_/D
    Dense slack status          210    210        235.9       210       210  u_regs.g_counter[0].perr_q[1]$_SDFFE_PP0P_/D
    Dense slack grants          242    242        269.7       242       242  u_slot_table.g_flags[0].flags[10]$_DFFE_PP_/D

Every endpoint in the three areas has the 80 ps of one spare level at the 25 um reach,
and more than twice the 40 ps of a level at the dense pitch. The read-back has the least,
so a new read-back bit that needs two spare levels (about 105 ps) does not fit there.

Before and after
----------------

==================================  ============================  ============================
Figure                              Run 9 (release 1.2)           Run 12 (release 1.3)
==================================  ============================  ============================
Func setup, SS / TT / FF            +87.3 ps / +229.0 / +290.0    +65.0 ps / +227.1 / +292.5
Hold, func and shift, FF            +8.9 ps                       +8.8 ps
Shift setup, SS                     +3.47 ns                      +3.09 ns
Clock-pin slew, worst               37.1 ps                       42.4 ps
clk register skew, SS               103.2 ps                      140.4 ps
Root-gate enable setup, SS          +345.7 ps                     +281.3 ps
Hold behind the clock gates, FF     +6.8 ps                       +8.8 ps
Static IR, VSS / VDD (ir-map)       2.08% / 1.47%                 2.09% / 1.47%
Power (sign-off's figure)           96.9 mW                       97.6 mW
Cell power at full load, TT         23.376 mW (estimate)          24.954 mW (estimate)
Idle / two-port cell power, TT      9.84% / 39.25%                11.57% / 40.06%
Flops behind clock gates            99.25%                        99.25%
SLVT share                          1.63%                         2.59%
Synthesized / placed cells          51,175 / 70,418               51,136 / 76,634
Registers                           16,296                        16,296
Wire length                         953,232 um                    962,988 um
Global-route overflow               not run on the ECO layout     none, before and after repair
Lines / branches covered            98.3% / 97.1%                 98.3% / 97.1%
==================================  ============================  ============================

Setup at SS lost 22 ps. The worst func path at SS (``timing/func/SS/setup.rpt`` of
run 12) is the APB response crossing from ``u_regs.ack_err`` to
``u_apb_bridge.end_rdata[17]`` under its maximum delay of one ``clk`` period (+65.0 ps),
and the next are the parity checks of port 2's payload read into ``u_crossbar.ok_q``
(+68.9 ps), the stage from the buffer to the crossbar. The ``clk`` register skew grew because the
root gate's flight register, clocked on purpose from the gate's own early net, now
arrives at 190.7 ps at SS against 305.0 ps for the registers on average. Without it the
``clk`` registers span 290.5 to 331.0 ps. That branch also gives the root-gate enable
its setup, which went from +345.7 to +281.3 ps. Idle cell power rose by 0.6 mW of which
the clock of the 95 unused spare flops is a part; the ratio stays under its 15%.

Sign-off
--------

Run 12, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 30a5aa7, ended with
status 0 after 75 minutes (4,504 s). It checked the prerequisites, rebuilt the layout
and the views in about 8 minutes, and ran the sign-off command::

    PASS  rebuilt      4 of 4 items passed, 15 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  slack        42 of 42 items passed, 488 s
    PASS  coverage     3 of 3 items passed, 609 s
    PASS  mutants      2 of 2 items passed, 2196 s
    PASS  clocks       16 of 16 items passed, 3143 s
    PASS  faults       14 of 14 items passed, 377 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xsw: 30 passed; not applicable: frozen, antenna, levels, record

Every script of the project passed after it: congestion count and map (no edge over
capacity), scan shift (16 chains, 0 broken), four-state reset (0 unknown control
outputs), the floorplan check on the final DEF, gate timing (root-gate enable +281.3 ps
at SS, hold behind 288 gates +8.8 ps at FF), the clock tree, the IR map (VSS 2.09% and
VDD 1.47%, 2.61% and 1.84% at 1.25 times full load), the measurements (gated flops
99.25%, SLVT 2.59%, no macro enabled at idle, idle 11.57% and two-port 40.06% of
24.954 mW), the cell split, the dense-area slack and the hand-off check (LEF and GDS
agree, netlists match the database with 225,643 instances, abstracts within +1.34 /
-2.17 ps of flat timing after the clock credit). The record it wrote is the committed
``runs/signoff.csv``; the rows named ``xsw_eco1`` are release 1.2's from run 9.

Run 13 is ``make release`` in the same clone at the same commit, on run 12's layout
(``signoff run signoff/xsw.toml -j 8 --release``), in 44 minutes 55 s, status 0::

    PASS  faults       14 of 14 items passed, 286 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xsw: 31 passed; not applicable: frozen, antenna, levels

``record`` compared the run's figures with the ``xsw`` rows of ``runs/signoff.csv`` that
run 12 wrote. Every other check passed as in run 12.

Not checked
-----------

The macros' timing and power rest on typical-only views, so every figure that includes
them is an estimate. The DRC deck ran on 126 of the die's 630 windows, and 128,589 markers
in 13 rules that stock blocks break too were not judged. No metal-only change was made on
release 1.3, so the spares and the revision ties have not been used. Their reach and the
dense-area slack say what such a change can do, and ECO 2 will be its test. The rise in
hold cells from 7,468 to 11,693 was not analysed. Run 11 was stopped before its faults,
clocks and record checks, once its layout had been replaced.
