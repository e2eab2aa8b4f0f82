Fourth sign-off: global route with no overflow
==============================================

This record covers the layout of commit 6197f7c, which ends global route with no gcell
edge over capacity (record "Global-route overflow at the macro edges"), its hand-off
views (commit 795ec15), the whole ``make signoff`` from a clean clone (run 6) and the
release bars on the same layout (run 7). The RTL, the constraints and the grid are those
of release 1.0.

What changed in the layout
--------------------------

* The north macros are turned R0 and MY, as in the south group, so their read-data
  pins stand at the bottom of the pin edge, beside the sidebands and the switching core.
* The loads of port 3's read data are held by a placement region in the top of the
  pocket between the sidebands of ports 3 and 4 during global placement.
* The keep-out's blockages are widened to the router's gcell lines, and a soft placement
  ring of 1.14 um keeps cells off its edges.
* M6 keeps 0.10 of its tracks in reserve at global route instead of 0.15.

Run 6: make signoff from a clean clone
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 795ec15 with an
empty ``build/``, on 8 threads, in 131 minutes: synthesis and every layout stage (5
minutes), the hand-off views (5 minutes), the whole sign-off run in both modes (106
minutes) and the project's scripts. The target ended with status 0. The layout came out
exactly as the trial build of the same flow (the same slack at every stage and 70,202
cells after the ECO stage).

=============  =======  ========  ======  =========  ==========  ============
Stage          WNS ps   Hold ps   Cells   Area um2   Overflow    Router DRC
=============  =======  ========  ======  =========  ==========  ============
synthesis                         51,163
global_place   -96.5    -275.4    58,528  30,067
place          +48.0    -279.6    62,554  30,369
cts            +25.6    +10.0     68,130  30,979
global_route   +66.1    +10.0     70,018  31,105     0 and 0
detail_route   +61.3    +10.0     70,161  31,114                  0
eco            +80.3    +9.4      70,202  31,117                  0
=============  =======  ========  ======  =========  ==========  ============

Slack up to the ECO stage is the router's, on its own estimates or extraction. Overflow
is gcell edges over capacity after the first route and after the repair.

The sign-off run::

    SIGNOFF PASS xsw: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare, since the clone stands where no lock folder lies beside
it; it passed in the work tree in run 7. ``record`` wrote ``runs/signoff.csv``. Figures
against run 4:

===============================  ===================  ===================
Figure                           Run 4 (5b9e73b)      Run 6 (795ec15)
===============================  ===================  ===================
Func setup, SS / TT / FF         +41.8 / +252 / +314  +87.2 / +231 / +292
Hold, worst (FF)                 +7.3 ps (shift)      +8.9 ps (func and shift)
Shift setup, SS                  +2.98 ns             +3.47 ns
Clock-pin slew, worst            48.9 ps              37.1 ps
Clock skew / port skew           126 / 108 ps         103 / 81 ps
Static IR, VSS / VDD             2.09% / 1.47%        2.08% / 1.47%
Power (sign-off's figure)        97.3 mW              96.9 mW
Synthesized / placed cells       51,163 / 69,554      51,163 / 70,339
Lines / branches covered         98.2% / 97.1%        98.2% / 97.1%
Mutants, all / control           29 of 30 / 20 of 20  29 of 30 / 20 of 20
DRC / router markers             0 / 0                0 / 0
Global route overflow            12 edges             none
===============================  ===================  ===================

The worst func setup path at SS is now inside port 2's buffer (staging read pointer to
the queue pointers, +87.2 ps); at TT and FF the worst is the output setup from
``rst_n`` to the ready outputs (+231 and +292 ps), and the worst register path is port
1's payload read data to ``u_crossbar.ok_q`` (+243 and +306 ps). The worst hold is a scan link in port 0's staging registers
(+8.9 ps at FF). The DRC deck ran on 126 of the die's 630 windows, with 127,735 markers
in 15 rules that stock blocks break too, which sign-off does not judge.

The project's scripts on the same layout:

=====================================  ============================================
Script                                 Result
=====================================  ============================================
``congestion-map``                     0 gcell edges over capacity after the repair
                                       (``runs/congestion_after.png``)
``scan-shift``                         16 chains, 0 broken
``reset-x``                            0 unknown control outputs
``floorplan-check``                    pass, with the fixed outline and the widened
                                       keep-out covering the 24 x 24 um one
``gate-timing``                        root-gate enable setup +355.7 ps at SS, hold
                                       behind 288 gates +6.5 ps at FF
``clock-tree``                         clk 321.2 ps mean at SS (240.6 to 343.7),
                                       pclk 175.4 ps
``ir-map``                             VSS 2.08%, VDD 1.47%, at the slot-table banks;
                                       2.60% and 1.84% at 1.25 times full load
``measure``                            gated flops 99.29%, SLVT 1.63%, no macro
                                       enabled at idle, idle 9.79% and two-port
                                       39.22% of full-load cell power (23.347 mW)
``handoff-check``                      LEF and GDS agree, netlists match the
                                       database (223,070 instances), abstracts
                                       within +2.02 / -1.90 ps of flat timing after
                                       the clock credit
=====================================  ============================================

The clock skew of 103 ps at SS is the early flight register of the root gate (240.6 ps);
the 15,913 registers behind the clock gates spread over 36.5 ps. The macro clock pins
spread over 117 ps (256.5 to 373.8 ps at SS), against 112 ps in run 4 (record "Clock
tree branches and the 124 ps of skew"); the north macros' clock pins now stand at the
north edge, at the far end of their pin edges from the core. Sign-off times the macros'
paths with these arrivals.

Before the clean clone, the same layout was built in the work tree and its views read
back once (``make handoff-check``), with the same figures.

Run 7: the release bars
-----------------------

``make release`` ran ``signoff run signoff/xsw.toml -j 8 --release`` in the work tree at
commit b9f5fb5, whose ``runs/signoff.csv`` is run 6's record, on the layout that run 6
built, in 103 minutes::

    SIGNOFF PASS xsw: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the 18 figures with run 6's record and passed them all (the same
setup and hold slack, power and cell count), and ``lock`` passed in the work tree.
``signoff/pending`` is empty. ``make ci`` passed on a clean clone of d617d4b in 10
minutes 18 s while run 7 was running.

Not checked
-----------

The DRC deck ran on 126 of the die's 630 windows. LVS traced metal to the cells' pins
with the macros as black boxes. The macros' timing and power rest on typical-only views,
so every figure that includes them is an estimate. Global route has no edge over
capacity with M6's reserve at 0.10; at 0.15 the same floorplan gives 12 and 10 edges
(record "Global-route overflow at the macro edges").
