Third sign-off: the closure layout
==================================

This record covers the layouts after the RTL freeze: the bridge fix of design review
B-3 (commit d6ccb94), the floorplan of the record "Global-route overflow at the macro
edges" (commit c55fc91), the grid fix that run 3 called for (commit 0412136), and the
whole ``make signoff`` from a clean clone that closes the block (run 4).

Run 3: the layout of c55fc91
----------------------------

Run 3 was ``signoff run signoff/xsw.toml -j 8`` on the layout of c55fc91, built stage by
stage in the work tree. 23 checks passed before it failed one::

    FAIL  ir           1 of 2 items passed, 2241 s
            fail drop/VSS: 3.1671 % (at most 2.4), 22.2 mV at u_slot_table.u_bank1.u_ram (25.726, 189.36)

VDD dropped 2.01% at bank 0, where run 2 had read 1.60% on VSS and 1.38% on VDD. Only the
supply pins of the two slot-table banks lay over 2.4%, and the next worst pin read 1.81%.
The banks are 8.36 um wide, so their M4 supply pins reach one or two M5 straps each, and
their current climbs to M7 through the M6 straps that cross those M5 straps. With M6
every 10.8 um half of those crossings had gone. We stopped run 3 after its mutants check,
with clocks, sdc, constrained, exceptions, goals and record still running, since the
layout was to change. Its slack at that point (from its timing tables): func setup
+25.3 ps at SS, hold +8.7 ps at FF, shift setup +3.08 ns.

Two ways back were built and checked with ``signoff run --only ir`` on each:

=============================================================  ==============  ============  ============
Grid                                                           Global route    ECO setup     Sign-off IR
                                                               (after repair)  (router's)    (VSS, VDD)
=============================================================  ==============  ============  ============
M6 every 10.8 um (c55fc91, run 3)                              4               +15.1 ps      3.17%, 2.01%
M6 every 5.4 um everywhere                                     8               -82.2 ps      not run
M6 every 10.8 um, every 5.4 um in the banks' rows (0412136)    12              +34.2 ps      2.09%, 1.47%
=============================================================  ==============  ============  ============

The second grid lost 82 ps of setup in the ECO stage and was dropped. The third went in:
six pairs of M6 straps fill in over the banks' rows, across the core
(``flow/pdn.tcl``). The supply pins on M8 and M9 (also new in c55fc91) move the ends of
the M9 straps, so the bump feed points were generated again (commit 5b9e73b).

Run 4: make signoff from a clean clone
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 5b9e73b with an
empty ``build/``, on 8 threads, in 91 minutes: synthesis and every layout stage (7
minutes), the hand-off views, the whole sign-off run in both modes (74 minutes) and the
project's scripts. The layout came out exactly as the trial build of 0412136 (the same
slack at every stage and 69,417 cells after the ECO stage).

=============  =======  ========  ======  =========  ==========
Stage          WNS ps   Hold ps   Cells   Area um2   Router DRC
=============  =======  ========  ======  =========  ==========
synthesis                         51,163
global_place   +15.7    -275.4    58,207  30,049
place          +74.9    -279.5    61,990  30,311
cts            +1.4     +10.0     68,036  30,980
global_route   +27.5    +10.0     69,216  31,069
detail_route   +30.8    +10.0     69,398  31,080     0
eco            +34.2    +8.6      69,417  31,081     0
=============  =======  ========  ======  =========  ==========

The sign-off run::

    SIGNOFF PASS xsw: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare, since the clone stands where no lock folder lies beside
it. It passed in the work tree (runs 3 and 5), and a clone in CI has no lock folder
beside it either. ``record`` wrote
``runs/signoff.csv``. Figures against run 2:

===============================  ===================  ===================
Figure                           Run 2 (9eb8918)      Run 4 (5b9e73b)
===============================  ===================  ===================
Func setup, SS / TT / FF         +40.4 / +227 / +292  +41.8 / +252 / +314
Hold, worst (FF)                 +8.2 ps              +7.3 ps (shift)
Shift setup, SS                  +3.10 ns             +2.98 ns
Clock-pin slew, worst            57.4 ps              48.9 ps
Clock skew / port skew           124 / 107 ps         126 / 108 ps
Static IR, VSS / VDD             1.60% / 1.38%        2.09% / 1.47%
Power (sign-off's figure)        97.3 mW              97.3 mW
Synthesized / placed cells       51,214 / 68,953      51,163 / 69,554
Lines / branches covered         98.2% / 97.1%        98.2% / 97.1%
Mutants, all / control           29 of 30 / 20 of 20  29 of 30 / 20 of 20
DRC / router markers             0 / 0                0 / 0
===============================  ===================  ===================

The project's scripts on the same layout:

=====================================  ============================================
Script                                 Result
=====================================  ============================================
``congestion-map``                     FAIL: 12 gcell edges over capacity after the
                                       repair (record "Global-route overflow at the
                                       macro edges")
``scan-shift``                         16 chains, 0 broken
``reset-x``                            0 unknown control outputs
``floorplan-check``                    pass, with the fixed outline
``gate-timing``                        root-gate enable setup +392.7 ps at SS, hold
                                       behind 288 gates +8.3 ps at FF
``clock-tree``                         clk 317.9 ps mean at SS (209.5 to 335.3),
                                       pclk 181.4 ps
``ir-map``                             VSS 2.09%, VDD 1.47%, at the slot-table banks
``measure``                            gated flops 99.29%, SLVT 1.72%, no macro
                                       enabled at idle, idle 11.01% and two-port
                                       40.02% of full-load cell power (23.288 mW)
``handoff-check``                      LEF and GDS agree, netlists match the
                                       database, abstracts within 0.73 ps of flat
                                       timing after the clock credit
=====================================  ============================================

So the target ends with an error, because ``congestion-map`` fails. Everything else
passed.

Run 5: the release bars
-----------------------

``make release`` ran ``signoff run signoff/xsw.toml -j 8 --release`` in the work tree at
commit 8af9121, whose ``runs/signoff.csv`` is run 4's record, on the layout that run 4
built, in 69 minutes::

    SIGNOFF PASS xsw: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars compared the main figures with the record and found them within 2%,
and ``lock`` passed in the work tree. ``signoff/pending`` is empty.

Not checked
-----------

The DRC deck ran on 126 of the die's 630 windows, and 127,121 markers lie in 16 rules
that stock blocks break too, which sign-off does not judge. LVS traced metal to the
cells' pins with the macros as black boxes. The macros' timing and power rest on
typical-only views, so every figure that includes them is an estimate.
