Manosque-XSW releases
=====================

Release 1.5
-----------

Release 1.5 is a full implementation of RTL 1.5 on release 1.3's floorplan: release 1.4's
function, now in the RTL, with three faults of earlier releases mended. ``make signoff``
on a clean clone of commit aa87bff (run 16) rebuilt the layout and the views from the RTL
and gave SIGNOFF PASS with every script passing, and ``make release`` passed the release
bars: SIGNOFF PASS with 31 checks passed and run 16's record compared, 18 of 18 figures,
in 50 minutes (run 17). The views in ``views/`` are those of the layout of commit e7ada42,
which run 16 rebuilt and compared. The release itself is the commit that contains this
note (record "Release 1.5").

What changed against release 1.4:

- Generated idle and error blocks carry the control sync header: beat bit 66k is 1 and
  bit 66k+1 is 0 in every block, so bits 31:0 of an idle beat read 0x0000_0079. Earlier
  releases sent the data header (0x0000_007A), and a 64b/66b receiver after the egress
  took every inserted idle and error block as data.
- An APB access that is open when ``rst_n`` falls, before the edge that raises
  ``apb_pready``, ends with ``apb_pslverr`` and reads zero, for a core reset of any
  length. Earlier releases could end it without the error when the reset fell in the two
  ``pclk`` periods before that edge. An access to an idle bridge now raises
  ``apb_pready`` at the fifth ``pclk`` edge after its setup edge, one later than before.
- ``MON_CFG`` bits 7:6 read zero and ignore writes (a write of 0x1FF reads 0x13F).
- ``ID`` reads 0x5853_5720 (base revision 2, metal revision 0).
- ``DROP_STATUS`` bits 21:16 behave as in release 1.4, now in ordinary scan flops, and
  every spare cell is unused again.
- The outline, the pins, the macro places, the grid, the keep-out and the clock
  structure are release 1.3's, and the LEF equals release 1.3's but for the commit in its
  header. The timing abstracts, the netlist, the SPEF, the GDS, the scan chains and the
  clock arrivals are new.

========================================  ===================  ==================================
Figure                                    Limit                Run 16 (release 1.5)
========================================  ===================  ==================================
Sign-off verdict                          SIGNOFF PASS         SIGNOFF PASS, 30 checks passed;
                                                               release bars pass (run 17)
Setup slack, func (SS, TT, FF)            >= 0                 +34.8, +238.7, +300.8 ps
Hold slack, func (SS, TT, FF)             >= 0                 +24.5, +15.2, +8.5 ps
Setup slack, shift at SS                  >= 0 at 10 ns        +2.91 ns
Clock-pin slew at TT                      at most 60 ps        33.7 ps
clk register skew at SS                                        110.2 ps
Static IR drop at full load               at most 2.4%         VSS 2.09%, VDD 1.47%
Idle and two-port cell power              15%, 45%             11.97%, 41.15% of 24.397 mW
Cells, synthesized and routed                                  51,178 and 73,310 (9,668 hold)
Bench, port throughput                    100.000 Gb/s         100.000 Gb/s
Faults planted by sign-off                caught               19 of 19
========================================  ===================  ==================================

Known weaknesses: those that the README lists as open.

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO 2, made in metal alone on release 1.3's routed
database: ``DROP_STATUS`` bits 21:16 and metal revision 1. ``make signoff`` on a clean
clone of commit 419a1c2 (run 14) rebuilt release 1.3, the ECO on it and the views of both
and gave SIGNOFF PASS for both configurations with every script passing, and ``make
release SIGNOFF_CONFIG=signoff/xsw_eco2.toml`` passed the release bars on that layout
(run 15), with run 14's record compared, 18 of 18 figures. The views in
``views/release_1.4`` are those of the ECO layout of commit fc960f0, which run 14 rebuilt
and compared. The release itself is the commit that contains this note (record "ECO 2").

What changed against release 1.3:

- ``DROP_STATUS`` bit 16+N is set when a beat of ingress N is dropped because its
  destination is 6 or 7 or its queue is disabled. The bits are sticky and cleared by
  writing one, a new drop wins over a clearing write in the same cycle, they are set at
  the edge that counts the beat in ``DROP_CNT[N]`` and they are cleared by a core reset.
  A drop for overflow or a full region does not set them.
- ``ID`` reads 0x5853_5711 (metal revision 1).
- The cells, their places, the pins, the outline and the clock tree are release 1.3's.
  The LEF equals release 1.3's but for the commit in its header, and the scan chains and
  the clock arrivals are unchanged. The timing abstracts, the netlist, the SPEF and the GDS
  are new.
- 74 spare cells are in use, 1,161 are left (Manosque-XSW integration notes, section
  "Revision and spare cells").

========================================  ===================  ==================================
Figure                                    Limit                Run 14 (release 1.4)
========================================  ===================  ==================================
Sign-off verdict                          SIGNOFF PASS         SIGNOFF PASS, 31 checks passed;
                                                               release bars pass (run 15)
Metal-only change (``frozen``)            0 cells added,       0, 0, 0, 0; 126 nets rerouted
                                          removed, moved,      (at most 260)
                                          resized
Setup slack, func (SS, TT, FF)            >= 0                 +64.9, +227.2, +289.7 ps
Hold slack, func (SS, TT, FF)             >= 0                 +29.5, +16.6, +8.8 ps
Setup slack, shift at SS                  >= 0 at 10 ns        +3.09 ns
Read-back setup at SS (dense areas)                            +86.3 ps (``ack_rdata[16]``)
clk register skew at SS                                        140.4 ps
Static IR drop at full load               at most 2.4%         VSS 2.09%, VDD 1.47%
Idle and two-port cell power              15%, 45%             11.58%, 40.07% of 24.956 mW
Spare cells                                                    74 in use, 1,161 left
Bench, port throughput                    100.000 Gb/s         100.000 Gb/s
Faults of the drop status bits            caught               13 of 13
========================================  ===================  ==================================

Known weaknesses added by this release: the six new status flops and their logic are not
scan-tested, and the project's own equivalence job did not decide the ECO netlist, which
sign-off's ``equiv`` and ``rtl`` prove. While ECO 2 was tested, a fault of every release
so far came up: a core reset in the two ``pclk`` periods before ``apb_pready`` rises can
end an APB access without ``apb_pslverr`` (design review E2-9 and R15-2, mended in release
1.5). Release 1.4 also sends the data sync header on generated idle and error blocks
(R15-1) and keeps ``MON_CFG`` bits 7:6 (R15-3); both are mended in release 1.5.

Release 1.3
-----------

Release 1.3 is a full implementation of RTL 1.3: release 1.1's RTL with ECO 1 written
into it and a metal revision field in ``ID``, laid out anew on release 1.1's floorplan
with spare cells, so that the fixes after it can be made in metal alone. ``make signoff``
on a clean clone of commit 30a5aa7 (run 12) rebuilt the layout and the views and gave
SIGNOFF PASS with every script passing, and ``make release`` passed the release bars on
that layout (run 13), with run 12's record compared, 18 of 18 figures. The views in
``views/`` are those of the layout of commit ef99322, which run 12 rebuilt and compared.
The release itself is the commit that contains this note (record "Release 1.3").

What changed against release 1.2:

- ``ID`` reads 0x5853_5710: 31:8 the constant 0x585357, 7:4 the base revision (1), 3:0
  the metal revision (0), from tie cells (Manosque-XSW interface, section "Revisions").
  Releases 1.1 and 1.2 read 0x5853_5701.
- ``PERR_INJECT`` bits 13:8 behave as in release 1.2, now from the RTL.
- 95 groups of spare cells (1,235 cells) and four pairs of revision ties are in
  the layout (Manosque-XSW integration notes, section "Revision and spare cells").
- The LEF equals release 1.1's and release 1.2's but for the commit in its header: the
  outline, the pins, the macro places, the grid, the keep-out and the clock structure are
  release 1.1's. A top needs no change of floorplan or wiring.
- The timing abstracts, the scan chains (chains 0 and 1 hold 1,019 flops, the others
  1,018) and the clock arrivals are new, so scan patterns of releases 1.1 and 1.2 do not
  fit.

========================================  ===================  ==================================
Figure                                    Limit                Run 12 (release 1.3)
========================================  ===================  ==================================
Sign-off verdict                          SIGNOFF PASS         SIGNOFF PASS, 30 checks passed;
                                                               release bars pass (run 13)
Setup slack, func (SS, TT, FF)            >= 0                 +65.0, +227.1, +292.5 ps
Hold slack, func (SS, TT, FF)             >= 0                 +29.5, +16.6, +8.8 ps
Setup slack, shift at SS                  >= 0 at 10 ns        +3.09 ns
clk insertion delay, mean (SS, TT, FF)                         305.1, 228.8, 186.4 ps
clk register skew (SS, TT, FF)                                 140.4, 103.4, 82.1 ps
pclk insertion delay, mean (SS, TT, FF)                        176.4, 132.8, 108.3 ps
Static IR drop at full load               at most 2.4%         VSS 2.09%, VDD 1.47%
Cell power at TT, full load                                    24.954 mW (estimate)
Idle and two-port cell power              15%, 45%             11.57%, 40.06% of full load
Die                                       at most 59,720 um2   172.8 x 345.6 um, 59,719.7 um2
Synthesized and placed cells              about 50,000         51,136 and 76,634
Spare cells                                                    95 groups, 1,235 cells, every
                                                               cell within 21.8 um of a group
Router and DRC markers                    none                 none
LVS                                       pass                 pass (7 of 7, macros as black
                                                               boxes)
Bench, port throughput                    100.000 Gb/s         100.000 Gb/s
Faults of parity injection                caught               14 of 14
========================================  ===================  ==================================

Nothing is waived: ``signoff/pending`` is empty. Design review W-2 and W-3 are closed
by the bench (faults 13 and 14), and the review of the release 1.3 plan and of its first
layouts adds R13-1 to R13-11, each with the test or run that covers it. The other known
weaknesses of release 1.1 stand. The setup slack at SS is 22 ps below release 1.2's, and
the hold repair put in 11,693 delay cells against 7,468 in release 1.1 (record "Release
1.3"). The RTL lock, lifted for this release, is to be renewed with RTL 1.3.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, sideband parity injection: ``PERR_INJECT`` bits
13:8 invert the sideband parity bit of the next beat stored in buffer N, under the rules
of bits 5:0 (Manosque-XSW interface, section "Parity"). Release 1.1's RTL, scripts and
database are unchanged. The change is the patch ``eco/eco1/eco1.patch`` to a copy of the
RTL, reference model and testbench, and ``flow/eco1.tcl`` applied it to release 1.1's
routed database (record "ECO 1: sideband parity injection on release 1.1"). The views
were built from the ECO layout of commit 1732b79 and stand in ``views/release_1.2``. The
patch, the script, the configuration and these views left the tree with release 1.3, and
release 1.2 is built from commit 7386685.
``make signoff`` on a clean clone of commit 181be66 (run 9) rebuilt release 1.1 and the
ECO on it, gave SIGNOFF PASS for both configurations with every script passing, and
``make release SIGNOFF_CONFIG=signoff/xsw_eco1.toml`` passed the release bars on that
layout (run 10). The release itself is the commit that contains this note.

What changed against release 1.1:

- ``PERR_INJECT`` bits 13:8 exist and read back; in release 1.1 they read zero.
- The LEF is release 1.1's but for the commit in its header: the ECO moved no start
  cell and kept every port, pin, the outline, the keep-out and the grid. A top needs no
  change of floorplan.
- The timing abstracts are new. Six registers, 79 cells in all, were added, and about
  170 nets were routed again.
- Scan chains 6 to 10 are one or two flops longer (Manosque-XSW integration notes,
  section "Scan"), so scan patterns of release 1.1 do not fit.

========================================  ===================  ==================================
Figure                                    Limit                Run 9 (release 1.2)
========================================  ===================  ==================================
Sign-off verdict                          SIGNOFF PASS         SIGNOFF PASS, 31 checks passed;
                                                               release bars pass (run 10)
Setup slack, func (SS, TT, FF)            >= 0                 +87.3, +229.0, +290.0 ps
Hold slack, func (SS, TT, FF)             >= 0                 +28.8, +15.8, +8.9 ps
Setup slack, shift at SS                  >= 0 at 10 ns        +3.47 ns
clk insertion delay, mean (SS, TT, FF)                         321.2, 241.1, 196.7 ps
clk register skew (SS, TT, FF)                                 103.2, 76.6, 62.9 ps
pclk insertion delay, mean (SS, TT, FF)                        175.4, 131.5, 106.8 ps
Static IR drop at full load               at most 2.4%         VSS 2.08%, VDD 1.47%
Cell power at TT, full load                                    23.376 mW (estimate)
Idle and two-port cell power              15%, 45%             9.84%, 39.25% of full load
Die                                       at most 59,720 um2   172.8 x 345.6 um, 59,719.7 um2
Synthesized and routed cells              about 50,000         51,175 and 70,281
Cells added, nets rerouted, cells moved   168, 308, 0          79, 168, 0
Router and DRC markers                    none                 none
LVS                                       pass                 pass (7 of 7, macros as black
                                                               boxes)
Bench, port throughput                    100.000 Gb/s         100.000 Gb/s
========================================  ===================  ==================================

The figures of run 9 equal those of run 8, the first whole run of the ECO configuration
in the work tree. Nothing is waived: ``signoff/pending`` is empty. The known weaknesses
of release 1.1 stand, and the design review adds two for the ECO (W-2 and W-3).

Release 1.1
-----------

Release 1.1 hands the same RTL, constraints, grid and views as release 1.0 on a new
layout, which ends global route with no gcell edge over capacity. The views were built
from the layout inputs of commit 6197f7c, by ``make signoff`` on a clean clone of commit
795ec15 (run 6), and ``make release`` passed the release bars on that layout (run 7). The
release itself is the commit that contains this note.

What changed against release 1.0:

- The north macros are turned R0 and MY, as in the south group: their read-data pins
  stand at the bottom of the pin edge, beside the sidebands and the switching core.
- The signal pins keep their edges, layers and bands, but the pin placer put most of
  them elsewhere along the edge: 3,285 of the 3,324 moved, by 6.5 um at the median and
  53 um at most, against the LEF of release 1.0. A top must take the new LEF.
- The keep-out that the block keeps clear is widened to (102.60, 160.74) to (127.11,
  185.25) um, over the 24 x 24 um area of the thermal monitor, and the LEF opening
  follows it.
- Global route has no edge over capacity, so ``make signoff`` ends with status 0.

========================================  ===================  ==================================
Figure                                    Limit                Run 6
========================================  ===================  ==================================
Sign-off verdict                          SIGNOFF PASS         SIGNOFF PASS, 28 checks passed
Release bars (run 7)                      pass                 pass (run 7)
Setup slack, func (SS, TT, FF)            >= 0                 +87.2, +231.3, +291.8 ps
Hold slack, func (SS, TT, FF)             >= 0                 +28.8, +15.8, +8.9 ps
Setup slack, shift at SS                  >= 0 at 10 ns        +3.47 ns
clk insertion delay, mean (SS, TT, FF)                         321.2, 241.1, 196.7 ps
clk register skew (SS, TT, FF)                                 103.1, 76.5, 62.8 ps
pclk insertion delay, mean (SS, TT, FF)                        175.4, 131.5, 106.8 ps
Static IR drop at full load               at most 2.4%         VSS 2.08%, VDD 1.47%
Cell power at TT, full load                                    23.347 mW (estimate)
Idle and two-port cell power              15%, 45%             9.79%, 39.22% of full load
Die                                       at most 59,720 um2   172.8 x 345.6 um, 59,719.7 um2
Synthesized and routed cells              about 50,000         51,163 and 70,202
Router and DRC markers                    none                 none
LVS                                       pass                 pass (7 of 7, macros as black
                                                               boxes)
Bench, port throughput                    100.000 Gb/s         100.000 Gb/s
Global route overflow                     none                 none
========================================  ===================  ==================================

The known weaknesses of release 1.0 below stand, with these changes: the global-route
overflow is gone, though with a small margin (record "Global-route overflow at the macro
edges"); the routed layout has 70,202 standard cells; the abstracts are pessimistic at
the outputs by up to 27.46 ps at SS, 20.16 ps at TT and 21.17 ps at FF (run 6); and the
macro clock pins spread over 117 ps at SS (record "Fourth sign-off").

Release 1.0
-----------

Release 1.0 hands ``xsw``, the six-port 66b block switch of the 600G transport chip, to
chip integration. The block is one flat ASAP7 layout with 14 SRAM macros, clocked by
``clk`` at 1.09375 GHz (914.2857 ps) and by ``pclk`` at 100 MHz. How to place and connect
it is described in Manosque-XSW integration notes.

The views were built from the layout inputs of commit 0412136, by ``make signoff`` on a
clean clone of commit 5b9e73b (run 4). The release itself is the commit that contains
this note.

Views
~~~~~

===========================================  ===========================================================
View                                         Contents
===========================================  ===========================================================
``xsw.gds``                                  Layout with filler and decap cells. The macros are empty
                                             cells, as the kit has no layout for them.
``xsw.lef``                                  Abstract with signal pins on M4, M5 and M6, ``VDD`` and
                                             ``VSS`` as pins of their M8 and M9 straps, and
                                             obstructions on M1 to M7 that are open at the keep-out.
``xsw_func_{SS,TT,FF}.lib``                  Timing abstracts of the functional mode.
``xsw_shift_{SS,TT,FF}.lib``                 Timing abstracts of the scan shift mode.
``xsw.v``                                    Netlist without supply pins.
``xsw_pg.v``                                 Netlist with ``VDD`` and ``VSS``.
``xsw_SS.spef``, ``xsw_TT.spef``,            Extraction of the routed block, one per corner.
``xsw_FF.spef``
``xsw_{func,shift}_{SS,TT,FF}.sdc``          Constraints at the pins, one file per mode and corner.
===========================================  ===========================================================

The LEF and the three func Liberty files are also committed as ``views/xsw.lef`` and
``views/xsw_func_{SS,TT,FF}.lib``. The record "Hand-off views of the routed block"
describes how each view is written and read back.

Main figures
~~~~~~~~~~~~

Run 4 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 5b9e73b, and
run 5 is ``make release`` on the layout that run 4 built. The clock figures come from
the clock-tree script on run 4's parasitics, and the power ratios from ``make measure``
in run 4.

========================================  ===================  ==================================
Figure                                    Limit                Run 4
========================================  ===================  ==================================
Sign-off verdict                          SIGNOFF PASS         SIGNOFF PASS, 28 checks passed
Release bars (run 5)                      pass                 pass (run 5)  
Setup slack, func (SS, TT, FF)            >= 0                 +41.8, +252.5, +313.9 ps
Hold slack, func (SS, TT, FF)             >= 0                 +20.7, +15.8, +8.3 ps
Setup slack, shift at SS                  >= 0 at 10 ns        +2.98 ns
clk insertion delay, mean (SS, TT, FF)                         317.9, 241.1, 198.5 ps
clk register skew (SS, TT, FF)                                 125.8, 93.1, 75.5 ps
pclk insertion delay, mean (SS, TT, FF)                        181.4, 136.2, 110.5 ps
Static IR drop at full load               at most 2.4%         VSS 2.09%, VDD 1.47%
Cell power at TT, full load                                    23.288 mW (estimate)
Idle and two-port cell power              15%, 45%             11.01%, 40.02% of full load
Die                                       at most 59,720 um2   172.8 x 345.6 um, 59,719.7 um2
Synthesized and routed cells              about 50,000         51,163 and 69,417
Router and DRC markers                    none                 none
LVS                                       pass                 pass (7 of 7, macros as black
                                                               boxes)
Bench, port throughput                    100.000 Gb/s         100.000 Gb/s
Global route overflow                     none                 12 gcell edges (open)
========================================  ===================  ==================================

Known weaknesses
~~~~~~~~~~~~~~~~

- Global routing ends with 12 gcell edges one track over the adjusted capacity, all
  with free tracks, and detailed routing ends without a violation. They lie at the pin
  edge of the north stack of port 4, where the read data of port 3 crosses two stacks on
  M6 (record "Global-route overflow at the macro edges"). ``make congestion-map`` fails
  on them, so ``make signoff`` ends with an error although the sign-off run passes.
- The block has more cells than planned. The plan counted about 50,000, and the RTL
  synthesizes to 51,163 cells with the jitter monitors at their lower bound
  of 12, so no monitor count reaches the plan. Placement and routing add hold buffers
  and the clock tree, and the routed layout of run 4 has 69,417 standard cells, taps,
  fillers and decaps aside. Most of the difference at synthesis is
  inverters, because the kit's flip-flops have only an inverted output (record "Monitor
  count from the first cell count").
- One mutant survives every testbench run in run 4, the first stage of
  ``u_regs.u_bridge_sync`` inverted. No test at the ports can see it in functional operation. Only with
  ``test_mode`` high does it change an answer, by refusing every later access after a
  core reset that leaves the bridge's reset status low for a single ``pclk`` period
  (Testbench, section "Not checked").
- The timing abstracts differ from flat timing. Their arcs carry no derate, so the SDC
  at the pins keeps the block-wide derates, and a top that uses its own derates must
  apply them to the abstracts. The abstracts cannot give the credit for the clock path
  shared with the reference register, so they are pessimistic at the outputs, by up to
  27.90 ps at SS, 20.15 ps at TT and 15.48 ps at FF in run 4. The shift
  abstracts, the reset pins and the SPEF against sign-off's extraction were not compared
  (record "Hand-off views of the routed block").
- The SRAM views are typical only. The macros' timing arcs take a doubled derate, and
  every power and IR figure that includes them is an estimate. Sign-off adds the
  full-access macro power to the Liberty power, so its power and IR figures count each
  macro twice (page "Power", section "The sign-off figure").
- The ``clk`` register skew is mostly the early branch of the six enable flops of the
  root clock gate, clocked with the gate. The change that puts them back on the tree was
  tried only at the clock-tree stage (record "Clock tree branches and the 124 ps of
  skew").
- The kit has no antenna, metal-fill or LVS rules. LVS traced the metal to the cells'
  pins with the macros as black boxes, and the DRC deck runs on 126 of the die's 630
  windows. Crosstalk and electromigration were not analysed.
- The testbench does not run counter saturation, residences past 2^17 cycles,
  overlapping regions, a swap request in the boundary cycle, a parity error together
  with an injection, or ``test_mode`` (Testbench, section "Not checked").
