Second sign-off: the rebuilt layout and the ECO stage
=====================================================

Source: RTL at commit c8af0b1, the first with the bench passing whole. The layout was
rebuilt from a clean tree by ``make signoff SIGNOFF_FLAGS=--record`` at commit 36dfb5e
(flow and settings as committed then), and ``signoff run signoff/xsw.toml -j 8 --record``
ran on it in both modes: 99 minutes, the whole target 121 minutes. We call that run 1.
Run 2 is the same command on the layout with the ECO stage (commit 9eb8918, bench of
f6a9b06).

Layout of c8af0b1
-----------------

Every stage ran on 8 threads, and the rebuild gave the same figures as the first build of
that RTL an hour earlier.

=============  =======  =======  ========  ======  =========  ==========
Stage          WNS ps   TNS ps   Hold ps   Cells   Area um2   Router DRC
=============  =======  =======  ========  ======  =========  ==========
synthesis      +3       0                  51,214  27,789
global_place   +62.5    0        -275.0    58,555  30,085
scan_stitch    +69.3    0        -280.3    59,024  30,098
place          +48.5    0        -278.1    61,951  30,330
cts            +0.2     0        +10.0     67,572  30,965
global_route   +10.4    0        +10.0     68,779  31,063
detail_route   +17.6    0        +10.0     68,902  31,070     0
eco            +32.8    0        +8.7      68,953  31,074     0
=============  =======  =======  ========  ======  =========  ==========

Up to detailed routing the slack is the flow's estimate. Only the ECO stage times on the
router's extraction, read back as SPEF. Global routing ended with 19 gcell edges one
track over the adjusted capacity (18 on M6), and every one of them still had free tracks::

    [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.

Run 1
-----

::

    SIGNOFF FAIL xsw (not signed off): 25 passed; failed: ir, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

ir and record passed and failed only because their pending rows were still listed. The
two real misses were these::

    fail slew/func/SS: 3 pins over; worst hold18206/Y 0.3488 ns (at most 0.32), hold18199/Y 0.3387 ns (at most 0.32)
    fail slew/func/TT: 60.659 ps (at most 60), u_read_ctrl.flight_q[4]$_SDFF_PP0_/CLK; 6 of 16291 pins over

The first three pins are delay cells (HB1xp67) that the routed stage's hold repair put in
front of write-data nets to both slot-table banks. The flow missed them because its
extraction reaches the timer only when written and read back as SPEF. The six clock pins
are the root gate's flight register, which shares its trunk net with the gate and four
trunk buffers.

The ECO stage
-------------

``flow/eco.tcl`` runs on the routed database before the fillers. It reads its own
extraction back, gives the trunk's driver the root buffer's size, repairs slew and
capacitance with a 5% margin, repairs the hold that the resizing breaks (a 2 ps margin,
the three stronger delay cells), and routes the touched nets again.

===========================  ==================  ==================
On our extraction            before the ECO      after the ECO
===========================  ==================  ==================
slew over the SS limit       3 pins, worst 354   none
flight-register clock slew   (60.7 at sign-off)  56.2 to 56.5 ps at TT
setup at SS                  +32.8 ps            +32.8 ps
hold at FF                   +8.7 ps             +8.7 ps
cells                        68,902              68,953
router markers               0                   0
===========================  ==================  ==================

We tried two other settings first. With a 15% margin, repair resized 33 cells and hold
repair then added 1,040 delay cells. Reading the extraction back in the routed stage
itself made its hold repair add 1,075 delay cells for 33 endpoints a few ps short of the
10 ps margin. Both were dropped.

A first start of run 2 read the GDS of the layout before the ECO, because the steps of
``make signoff`` after the sign-off run rebuilt the database but not the GDS. It was
stopped after three minutes, and the GDS and the picture were made again first.

The project's scripts on the ECO layout
---------------------------------------

The rest of ``make signoff`` ran after the ECO stage had been added, so its scripts read
the ECO layout while run 1 had judged the one before.

==============================  =================================
Script                          Result
==============================  =================================
scan shift                      16 chains, 0 broken
four-state reset check          0 unknown control outputs
floorplan check                 CHECK PASS (final DEF)
flops behind clock gates        99.29%
SLVT share of cells             2.21%
macro enables at idle           0 (RTL and netlist)
cell power at TT, full load     17.605 mW
idle and two-port ratios        13.61% and 43.39%
==============================  =================================

Run 2
-----

``signoff run signoff/xsw.toml -j 8 --record`` on the ECO layout, started at commit
f6a9b06 (the bench with the ``mesh`` run), 79 minutes::

    SIGNOFF PASS xsw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ======  ===============================================================
Check          Result  Figures and lines of the report
=============  ======  ===============================================================
bench          PASS    15 of 15, eleven runs, ``bench_port_gbps`` 100
coverage       PASS    lines 98.2%, branches 97.1%
mutants        PASS    29 of 30, and 20 of 20 in control logic
gatesim        PASS    22 of 22
electrical     PASS    13 of 13
clocks         PASS    16 of 16, clock-pin slew 57.4 ps at TT, skew 124 ps
slack          PASS    42 of 42
power          PASS    97.3 mW (90.8 mW macros, 2.8 mW clock, 1.9 mW leakage)
ir             PASS    1.60% (11.2 mV) on VSS
drc, lvs       PASS    no marker, macros as black boxes
record         N/A     16 figures written to ``runs/signoff.csv``
=============  ======  ===============================================================

Every other check passed as in run 1. Timing at the three corners (ns):

=====  =======  =========  =========  =========
Mode   Check    SS         TT         FF
=====  =======  =========  =========  =========
func   setup    +0.040     +0.227     +0.292
func   hold     +0.020     +0.015     +0.008
shift  setup    +3.099
shift  hold                           +0.008
=====  =======  =========  =========  =========

On the parasitics of run 2, ``make gate-timing`` reads +278.2 ps of setup into the root
gate's enable at SS (the worst path starts at the core reset synchronizer, whose output
is ORed into the enable) and +6.3 ps of hold at FF over the 16,175 registers behind the
288 clock gates. ``make ir-map`` reads 1.38% on VDD and 1.60% on VSS at the pins, the
worst of each at a slot-table bank (``runs/ir_map.png``, VDD left, VSS right).

Not run here: ``make signoff`` from a clean checkout of the last commit, end to end. Run
1 came from such a target at 36dfb5e, before the ECO stage existed.
