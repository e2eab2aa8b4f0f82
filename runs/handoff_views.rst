Hand-off views of the routed block
==================================

The hand-off views of ``xsw`` are built by ``make handoff`` from the routed database
``build/flow/final.odb`` and the final GDS, both of the ECO layout signed off in run 2
(record "Second sign-off"). Their headers name commit f6a9b06, the last commit that
changed ``rtl``, ``design.json``, ``constraints``, ``flow`` or ``tools`` (the hand-off
scripts aside), and note the uncommitted changes to ``flow/`` in the working tree at the
time. The whole target took 1 min 47 s with ``-j 4`` and four threads a session, and
``make views`` copied the LEF and the three func Liberty files into ``views/``. The
sections "Abstract with supply pins" and "Timing abstracts and derates" below record the
second pass, which changed the abstract and the constraints at the pins.

The header's commit is that of the last change to ``rtl``, ``design.json``,
``constraints``, ``flow``, ``tools/synth.tcl``, ``tools/tools.mk`` or ``tools/hooks``.
The hand-off, IR drop, congestion and picture scripts in ``flow/`` only read the layout,
so they are left out, as are the tools' notes and logs.

Views
-----

=====================================  ===========================================================
View                                   Contents
=====================================  ===========================================================
``xsw.gds``                            The final GDS: cells, macros (empty, as the kit ships no
                                       layout of them), fillers and decaps. The ASAP7 platform
                                       has no metal-fill rules, so "with fill" means the filler
                                       and decap cells of ``flow/final.tcl`` and no density fill.
``xsw.lef``                            Abstract from ``write_abstract_lef -bloat_factor 0`` on an
                                       edited copy of the block in the view session (see
                                       below): signal pins on M4, M5 and M6, ``VDD`` and
                                       ``VSS`` as pins of their M8 and M9 straps, obstructions
                                       on M1 to M7 and the implants over the block with an
                                       opening at the keep-out, and nothing on M8 and M9.
``xsw_{func,shift}_{SS,TT,FF}.lib``    Timing abstracts, one session a corner and mode, from
                                       copies of the constraints without ``set_driving_cell``,
                                       with the routed parasitics.
``xsw.v``, ``xsw_pg.v``                Netlists without and with supply connections.
``xsw_{SS,TT,FF}.spef``                One extraction with the kit's ``rcx_patterns.rules``,
                                       written under each corner's name, as sign-off does.
``xsw_{func,shift}_{SS,TT,FF}.sdc``    Constraints at the pins, by corner (see below).
=====================================  ===========================================================

The port budgets of the constraints count from the clock arrival at a reference port
register (``at_mean_arrival``). At the pins that arrival becomes part of each port delay,
so the SDC is written per corner: input delays take the late arrival for setup and the
early one for hold, and output delays subtract the early arrival for setup and the late
one for hold. At TT, for example, ``ing0_data[0]`` has 629.83 ps (max) and 228.01 ps (min)
against ``clk``. Clocks, uncertainties, drivers, loads, the reset bounds, the scan
exceptions and the case analysis on ``scan_en`` and ``test_mode`` are kept, and the
block-wide derates are kept (see "Timing abstracts and derates"). The derates on the
SRAM cells are left out, since they name cells that the top does not have.

The shift abstracts differ from the func ones, so they are kept. At SS the shift file has
setup and hold arcs on ``scan_en`` and setup on ``scan_in``, and clock-to-output arcs on
``scan_out``, none of which the func file has (1,674 setup and 3,294 clock-to-output arcs
against 1,656 and 3,262).

Read-back
---------

``make handoff-check`` runs three scripts, each of which exits non-zero on a mismatch or
an input that it cannot read. The results below come from its three commands, run one by
one on ``build/handoff``, in the first pass. The second pass changed all three checks.

=================================  =======================================================  ==========
Check                              Result on ``build/handoff``                              Verdict
=================================  =======================================================  ==========
LEF and GDS in KLayout             172.8 x 345.6 um in both; 3,324 signal pins with the      pass
(``check_handoff_layout.py``)      same names, layers and every LEF shape inside its
                                   labelled GDS pin shape; obstructions over the block on
                                   M1 to M7
Netlists against the database      221,646 instances of 185 masters in ``xsw.v``,            pass
(``check_handoff_netlist.py``)     ``xsw_pg.v`` and ``final.odb``
func abstracts in OpenSTA against  largest difference +70.00 ps (SS), +47.52 ps (TT),        fail
flat timing, 10 ps tolerance       +35.84 ps (FF), all at ``apb_prdata[13]`` setup
(``check_handoff_timing.py``)
=================================  =======================================================  ==========

The flat reference is our own session in the layout tool on ``final.odb`` with the same
SPEF and the full mode SDC, which gave worst setup and hold of +32.75 and +29.24 ps at SS,
+225.74 and +17.21 ps at TT and +291.95 and +8.73 ps at FF (logs ``ports_func_*.log``).
Sign-off's own extraction gave +40.4 ps setup at SS in run 2, so the hand-off SPEF is the
layout tool's extraction and not sign-off's, though with the same rules.

The abstract is read in ``sta`` inside a wrapper with the block's ports, under
``xsw_func_CORNER.sdc``. Of 6,584 port checks a corner, all but the APB outputs, the ready
outputs and the egress valids at FF lie within 10 ps:

=====================  ===========  ===========  ===========
Ports, setup           SS (ps)      TT (ps)      FF (ps)
=====================  ===========  ===========  ===========
``apb_prdata``         +70.00       +47.52       +35.84
``apb_pready``         +38.85       +26.57       +19.43
``ingN_ready``         +16.20       +11.95       +9.39
``egrN_valid``         within 5     within 5     -15.80
``egrN_data``          -6.37        -9.15        within 5
``ingN_data``          +2.28        within 5     within 5
=====================  ===========  ===========  ===========

A positive figure means the abstract is optimistic. The APB outputs are the concern: the
flat path to ``apb_prdata[13]`` starts at the APB reset synchronizer's second stage
(``DFFASRHQNx1``) and runs through a chain of hold buffers, and the abstract's ``pclk``
arc to that pin is 85 ps shorter at SS. The egress figures follow from clock
reconvergence. Both causes are found and dealt with in "Timing abstracts and derates".

Each script was seen to fail once on a bad input:

.. code-block:: text

   $ python3 scripts/check_handoff_layout.py /tmp/bad/pin_renamed.lef build/handoff_dev/xsw.gds
   HANDOFF LAYOUT FAIL: pin names differ: 1 only in the LEF (such as ['ing0_valid_x']), 1 only in the GDS (such as ['ing0_valid'])
   $ python3 scripts/check_handoff_layout.py build/handoff_dev/xsw.lef /tmp/bad/broken.gds
   HANDOFF LAYOUT FAIL: cannot read /tmp/bad/broken.gds: Stream has unknown format: /tmp/bad/broken.gds in Layout.read
   $ python3 scripts/check_handoff_netlist.py build/handoff_dev/check/database_masters.tsv /tmp/bad/xsw_swapped.v
     DECAPx2_ASAP7_75t_L: netlist 11420, database 11421
     DECAPx4_ASAP7_75t_L: netlist 6588, database 6587
   HANDOFF NETLIST FAIL: instance counts differ
   $ python3 scripts/check_handoff_timing.py /tmp/bad/timing SS     # Liberty cut at 2 MB
   HANDOFF TIMING FAIL: the timer did not finish on the SS abstract (exit 1), see /tmp/bad/timing/check/abstract_func_SS.log

The timing check also fails on the real abstracts, as the table shows.

``signoff run signoff/xsw.toml --only rebuilt`` passed 4 of 4 items: the LEF equals the
committed copy and 0 entries of each func Liberty file differ. A second ``make handoff``
into another folder gave byte-identical LEF, Liberty, SDC, netlist and SPEF.

Abstract with supply pins
-------------------------

The new grid has ``define_pdn_grid ... -pins {M8 M9}``, so ``VDD`` and ``VSS`` have block
terminals. On ``pdn.odb`` of the layout being built in ``/var/cache/xsw/next`` they hold 87
and 85 strap shapes (58 and 57 on M8, 29 and 28 on M9). With ``-bloat_occupied_layers``
the writer still blocked M8 and M9 over the whole block, because it counts the supply's
special wiring as occupation. Without that wiring it blocks M1 to M7 only, but it can't
leave the keep-out open.

``flow/handoff_views.tcl`` therefore edits the block in its own session, after the
netlists and the parasitics are written, and never saves it. It removes the special
wiring of ``VDD`` and ``VSS`` (their pins stay), replaces the keep-out's routing blockages
by obstructions around it on M1 to M7 and on the implant layers that the cells use, and
writes with ``-bloat_factor 0``. Every shape of the block lies under these obstructions,
so each layer comes out as four rectangles around the keep-out. The session fails if
either supply has no terminal or the keep-out is not inside the die.

We show the keep-out as an opening because the chip's thermal monitor goes there, and an
integrator reads an opening as room on those layers. Note that the block's M8 and M9
straps pass over it, and that the opening also lets the top's router use M1 to M7 there
if the monitor is not placed.

The layout read-back (``check_handoff_layout.py``) now also requires each supply pin on
M8 and M9 only, with no via, and every supply shape on drawn metal of the GDS. On M1 to
M7 any opening in the obstructions must be the same on every layer and hold no GDS shape
on those layers, and no obstruction may lie over a supply pin on M8 or M9. The netlist
read-back compares the ports of ``xsw.v`` and ``xsw_pg.v`` with the database's terminals,
with ``VDD`` and ``VSS`` as inout in ``xsw_pg.v`` only.

The results in this section come from a trial database, made before the new layout's
final database was ready: ``build/flow/final.odb`` with ``VDD`` and ``VSS`` terminals made of their
M8 and M9 straps in a session of ours, saved in a folder outside the repository, and
``build/flow/final.gds``.

=====================================  ===================  =========================
Figure                                 Before (``views/``)  Trial database
=====================================  ===================  =========================
LEF size                               7.3 MB               0.53 MB
``VDD`` pin                            M1 to M9, 51,560     58 straps on M8 and 29
                                       vias                 on M9, no via
Obstructions                           M1 to M9 whole       M1 to M7 and four
                                                            implants, open at the
                                                            keep-out; none on M8, M9
View session                           --                   17 s, four threads
=====================================  ===================  =========================

.. code-block:: text

   Supply pin VDD: 58 straps on M8, 29 straps on M9, each on GDS metal
   Supply pin VSS: 57 straps on M8, 28 straps on M9, each on GDS metal
   Obstructions: M1 M2 M3 M4 M5 M6 M7 over the whole block but openings free of GDS shapes ((102.84,160.8;126.84,184.8)); none over the supply pins
   HANDOFF LAYOUT PASS
   Netlist xsw.v: 3324 ports as in the database, no supply port
   Netlist xsw_pg.v: 3326 ports as in the database, with VDD and VSS as inout
   HANDOFF NETLIST PASS

Each new check was seen to fail on a bad input. The committed ``views/xsw.lef`` failed
with "supply pin VDD is on ['M1', 'M2', 'M3', 'M5', 'M6', 'M7', 'M8', 'M9'] with 51560
vias". The trial LEF with one M3 rectangle removed failed with "the openings on M3 differ
from those on M1", and with the M1 to M7 obstructions removed with "the opening
(0,0;172.8,345.6) on M1 holds GDS shapes". ``build/handoff/xsw_pg.v`` of the first pass
failed against the trial database with "port VDD: netlist none, database inout".

``make handoff-check`` with ``BUILD`` set to a folder that holds the trial database and
the make rule's GDS of ``build/flow/final.def`` (``-o`` on ``final.odb``, ``-j 3``, four
threads a session) passed all three checks in 3 min 46 s. A second view session gave a
byte-identical LEF and ``xsw_pg.v``. The view session now stops on a database without
supply terminals, such as ``build/flow/final.odb``.

Timing abstracts and derates
----------------------------

The APB and ready outputs were optimistic because the abstract's arcs hold no derate.
The layout tool's ``write_timing_model`` writes the delays without ``set_timing_derate``,
though the session had them (it reported the same worst setup slack, +32.75 ps at SS, as
flat timing). The constraints at the pins left the derates out on the opposite belief,
so the read-back timed every abstract arc at 1.0 against flat timing at 1.05 late and
0.95 early. The long paths showed it most. The flat path to ``apb_prdata[13]`` at SS
starts at the APB reset synchronizer's second stage and arrives at 1,776.27 ps, and with
the derates unset it arrives at 1,691.68 ps. The abstract's ``pclk`` arc at the same load
interpolates to 1,693.06 ps. Likewise ``ing0_ready`` is 627.85 ps in the abstract and
626.93 ps flat without derates, and ``egr0_valid`` 452.33 and 452.24 ps. The flop's
asynchronous set and reset played no part, and neither did the hold buffers. The port
simply has the longest path.

The constraints at the pins now keep the block-wide derates, so that the top derates the
abstract as it derates any cell. A top that uses its own derates must apply them to the
abstract too. Baking them in would derate twice.

Flat timing also credits the clock tree that a port register shares with the reference
register of its budget (clock reconvergence pessimism removal), including the port
driver on ``clk`` and ``pclk``. The abstract sees one clock pin and can't give that
credit, so it is conservative by that much. The flat session now times every port a
second time with the removal turned off (``sta::set_crpr_enabled 0``) and writes the
difference as the port's credit. ``check_handoff_timing.py`` compares the abstract with
the flat slack less that credit, within 5 ps either way for interpolation in the
abstract's tables. A first version took the credit of the worst flat path alone, which
left ``apb_prdata[0]`` hold 6.64 ps over on the new layout, because another path to that
pin, with a larger credit, is the worst one once credits are gone.

The credit is what the abstract gives away at the outputs. On the first pass's layout it
was at most 28.41 ps (SS), 25.07 ps (TT) and 29.18 ps (FF), and on the new layout 26.02,
15.14 and 11.72 ps, in both cases at the egress outputs. The inputs have none.

Run on the first pass's layout (the trial database, whose timing is that of
``build/flow/final.odb`` before it was replaced, with worst setup and hold of +32.75 and
+29.24 ps at SS as before), its SPEF and Liberty files, and the new constraints at the
pins:

.. code-block:: text

   Corner   Compared Untimed Lost  Credit (ps)  Optimistic (ps)               Pessimistic (ps)              Result
   SS           6584      56    0        28.41  +2.40 ing1_data[49] hold      -2.27 ing1_data[49] setup     pass
   TT           6584      56    0        25.07  +3.15 ing1_data[49] hold      -2.47 ing1_data[49] setup     pass
   FF           6584      56    0        29.18  +2.96 ing1_data[49] hold      -2.66 ing1_data[49] setup     pass
   HANDOFF TIMING PASS

=====================  ======================  ======================
Ports, setup at SS     Before, abstract minus  After, with derates,
                       flat (ps)               before the credit (ps)
=====================  ======================  ======================
``apb_prdata``         +37.14 to +70.00        -16.78 to -15.87
``apb_pready``         +38.85                  -16.02
``ingN_ready``         +14.10 to +16.20        -18.63 to -18.56
``egrN_valid``         -5.00 to -2.53          -29.16 to -28.88
``egrN_data``          -6.37 to -2.65          -29.22 to -28.85
``ingN_data``          +0.54 to +2.28          -2.27 to +0.24
=====================  ======================  ======================

The constraints at the pins of the new layout with the derate lines taken out fail the
check with +84.76 ps at ``apb_prdata[29]`` setup.

New layout
----------

The new layout's ``final.odb`` (``/var/cache/xsw/next/flow``, the grid with supply pins)
came while this record was written. ``make handoff-check`` ran on it with ``BUILD`` set to
a folder of ours that links ``final.odb``, ``final.def`` and ``keepout.txt``, with ``-o`` on
``final.odb``, ``-j 3`` and four threads a session. The first call failed two checks,
which were then mended in the scripts: the GDS now labels ``VDD`` and ``VSS`` on M8 and
M9, which the layout check took for unknown signal pins, and the worst-path credit
described above. The second call passed in 3 min 41 s:

.. code-block:: text

   Pins: 3324 signal pins in both, each LEF shape inside its GDS pin shape (M4 1892, M5 119, M6 1313)
   Supply pin VDD: 58 straps on M8, 29 straps on M9, each on GDS metal
   Supply pin VSS: 57 straps on M8, 28 straps on M9, each on GDS metal
   Obstructions: M1 M2 M3 M4 M5 M6 M7 over the whole block but openings free of GDS shapes ((102.84,160.8;126.84,184.8)); none over the supply pins
   HANDOFF LAYOUT PASS
   Netlist xsw.v: 3324 ports as in the database, no supply port
   Netlist xsw.v: 222233 instances of 184 masters, database 222233 of 184
   Netlist xsw_pg.v: 3326 ports as in the database, with VDD and VSS as inout
   HANDOFF NETLIST PASS
   Corner   Compared Untimed Lost  Credit (ps)  Optimistic (ps)               Pessimistic (ps)              Result
   SS           6584      56    0        26.02  +0.61 egr4_data[58] hold      -1.91 apb_prdata[30] setup    pass
   TT           6584      56    0        15.14  +0.59 ing3_ready hold         -1.52 apb_prdata[30] setup    pass
   FF           6584      56    0        11.72  +0.69 egr4_data[167] hold     -1.61 ing3_ready setup        pass
   HANDOFF TIMING PASS

The LEF is 530 kB, with 44 obstruction rectangles (four on each of 11 layers). Flat
timing of the new layout in the view sessions gave worst setup and hold of +15.05 and
+23.19 ps at SS, +212.12 and +16.54 ps at TT and +279.65 and +9.21 ps at FF.

Open
----

``views/`` still holds the first pass's LEF and Liberty files, so the four ``[[rebuilt]]``
items of ``signoff/xsw.toml`` will differ until ``make handoff`` and ``make views`` run on
the committed new layout. The views built here carry the header of commit f6a9b06 with
uncommitted changes, since the layout's inputs were not yet committed. The layout's inputs
are now those of commit c55fc91, which a rebuild will name.

Not checked: the shift abstracts against flat timing, the reset pins ``rst_n`` and
``presetn`` (bounded by ``set_max_delay -ignore_clock_latency``, which the abstract's arcs
cannot follow, so their paths are left out on both sides), and the SPEF against sign-off's.

Views of release 1.0 (run 4)
----------------------------

``make signoff`` on a clean clone of commit 5b9e73b built the views from the layout of
0412136, and the sign-off run's ``rebuilt`` check found the LEF and the three func
Liberty files equal to the copies in ``views/`` (4 of 4 items). ``make handoff-check`` then
read them back::

    Size: 172.8 x 345.6 um in both
    Pins: 3324 signal pins in both, each LEF shape inside its GDS pin shape (M4 1892, M5 119, M6 1313)
    Supply pin VDD: 58 straps on M8, 29 straps on M9, each on GDS metal
    Supply pin VSS: 57 straps on M8, 28 straps on M9, each on GDS metal
    HANDOFF LAYOUT PASS
    Netlist build/handoff/xsw.v: 221662 instances of 182 masters, database 221662 of 182
    Netlist build/handoff/xsw_pg.v: 3326 ports as in the database, with VDD and VSS as inout
    HANDOFF NETLIST PASS
    Corner   Compared Untimed Lost  Credit (ps)  Optimistic (ps)               Pessimistic (ps)              Result
    SS           6584      56    0        27.90  +0.62 egr4_data[79] hold      -2.05 apb_prdata[23] setup    pass
    TT           6584      56    0        20.15  +0.63 egr4_data[246] hold     -1.81 apb_prdata[30] setup    pass
    FF           6584      56    0        15.48  +0.73 ing5_data[69] setup     -1.64 ing1_ready setup        pass
    HANDOFF TIMING PASS

The shift abstracts, the reset pins and the hand-off SPEF against sign-off's extraction
were not compared.
