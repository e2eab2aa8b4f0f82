First sign-off run
==================

Source: RTL at commit f299cc8, flow, scripts and sign-off configuration in the
uncommitted working tree, on the routed block of "First clock tree and route" (69,809
placed cells, no router marker). Run: ``signoff run signoff/xsw.toml -j 8``, 92 minutes,
at most 24 GB. An earlier start was stopped after two minutes, because the netlist
reader refused a buffer and its net under one name (``macro_clock_1``); the flow now names
them apart.

Verdict
-------

::

    SIGNOFF FAIL xsw (not signed off): 21 passed; failed: coverage, mutants, structure, crossings, ir, slack, constrained, record; not applicable: frozen, antenna, rebuilt, levels, faults

=============  ======  ====================================================================
Check          Result  Figures and lines of the report
=============  ======  ====================================================================
lock           PASS    2 of 2
design         PASS    14 of 14
bench          PASS    7 of 7, ``bench_port_gbps`` 100
coverage       FAIL    lines 82.8% (510 of 616), branches 75.8% (207 of 273), at least 90%
mutants        FAIL    all 66.7% (20 of 30, at least 85%), control 35% (7 of 20, at least 70%)
gatesim        PASS    6 of 6
size           PASS    2 of 2, 51,300 synthesized cells
equiv          PASS    6 of 6, compared with ``scan_en`` at 0
rtl            PASS    6 of 6
structure      FAIL    4 of 6: latch ``scan_lockup_15`` not listed; unread inputs
                       ``apb_paddr[0]`` and ``apb_paddr[1]``
crossings      FAIL    2 of 4: 22,383 crossings with no ``[[crossing]]`` entry, in both modes
frozen         N/A     nothing frozen
placement      PASS    4 of 4, utilization 53.1%, 69,809 cells, 11,242 um2
macros         PASS    15 of 15
grid           PASS    7 of 7
routing        PASS    6 of 6, no router marker, 963,805 um of wire, 800,897 vias
antenna        N/A     the kit has no antenna rules
power          PASS    4 of 4, 97.0 mW (90.9 mW macros, 2.5 mW clock)
ir             ERROR   1 of 2: ``power.sources: ['M9', 59.08, 2.08] lies on no wire of VSS``
drc            PASS    3 of 3, no marker in 126 of 630 windows (131,352 stock markers)
lvs            PASS    7 of 7, macros as black boxes
corners        PASS    11 of 11
parasitics     PASS    3 of 3
slack          FAIL    32 of 42: every ``func`` item passes, the ``shift`` mode fails (below)
clocks         PASS    16 of 16, latency 314 ps, skew 86 ps, port skew 67 ps, slew 35.8 ps
electrical     PASS    13 of 13
sdc            PASS    21 of 21
constrained    FAIL    18 of 19: ``scan_in[0]`` to ``scan_in[15]`` have no input delay in ``func``
exceptions     PASS    3 of 3
goals          PASS    1 of 1
record         ERROR   ``runs/signoff.csv`` has no row for xsw
=============  ======  ====================================================================

Timing at the three corners (ns):

=====  =======  =========  =========  =========
Mode   Check    SS         TT         FF
=====  =======  =========  =========  =========
func   setup    +0.023     +0.226     +0.294
func   hold     +0.022     +0.016     +0.006
shift  setup    -10.177    -9.855     -9.690
shift  hold     -0.236     -0.250     -0.261
=====  =======  =========  =========  =========

The worst ``func`` setup path is the crossing from ``u_regs.ack_err`` to
``u_apb_bridge.end_rdata[16]`` under its 914 ps bound, as in the flow (+4.7 ps there).

Causes and fixes
----------------

**Shift setup.** ``constraints/scan.tcl`` times ``scan_en`` against ``pclk`` as well as
``clk`` (``-add_delay``), and ``constraints/crossings.tcl`` bounds every path between the
two clocks to 914 ps. A ``scan_en`` edge 5 ns after one clock then has 914 ps to reach the
registers of the other, and all 16,569 SE pins and clock-gate enables fail::

    Startpoint: scan_en (input port clocked by pclk)
    Endpoint: scan_out[2] (output port clocked by clk)
       5.0000    5.2089 ^ input external delay
       0.9143    0.9143   max_delay
                                      -10.1774   slack (VIOLATED)

This is a fault of the shift constraints, not of the layout, and is left to their owner
(see Open items). The ``scan_out`` paths in that report went through the gate that
``scan_en`` opened at each chain end. That gate now takes ``test_mode``, which both modes
hold constant, so no path runs from ``scan_en`` to ``scan_out`` any more.

**Shift hold.** The flow timed only the ``func`` constraints, where the scan inputs have
no delay, so hold repair never saw the first link of each chain or the SE pins of the
``pclk`` flops, which carry the 300 ps ``pclk`` uncertainty::

    fail hold/shift/FF: -0.26081 ns (at least 0), scan_in[15] to u_apb_bridge.req_addr[3]$_DFF_P_/SI; 92 of 51438 endpoints miss

The flow now gives ``scan_en`` and ``scan_in`` the early arrivals of the shift mode
(minimum input delays, against both clocks where the shift constraints name both), so
hold repair pads those paths. The setup of the scan ports is kept out of the flow's
repair with a setup-only false path, so that repair against the 914 ps core period never
works on their 5 ns shift budgets. The shift mode judges that setup at sign-off.

**IR.** ``flow/pdn.tcl`` put the bump feed points of the southmost bumps at 1 um inside the
core, but the M9 straps end 4.28 um from the die edge, so the check could not place the
point. The points are now kept 1 um inside the strap they feed, and
``signoff/xsw.power_sources.toml`` was written again (``make power-sources``, 24 points
moved). The drop itself was not computed in this run.

**Structure.** The lockup latch needs an ``[[allow]]`` entry, and ``apb_paddr[0]`` and
``apb_paddr[1]`` are read by no register in the RTL.

**Constrained.** In ``func`` the scan inputs have no delay, and the first SI of each chain
is an unconstrained endpoint since the stitching. The functional constraints must give the
scan ports delays or a written exception.

Coverage, mutants, crossings and record belong to the testbench and the sign-off
configuration and are unchanged by the layout.

After the fixes
---------------

The flow was run again from the floorplan with the fixes above, and
``signoff run signoff/xsw.toml --only slack -j 8`` took 9 minutes on the new layout.
Every hold item and every ``func`` item now passes, and the router still leaves no
marker::

    FAIL  slack        36 of 42 items passed, 516 s
            fail setup/shift/SS: -5.4987 ns (at least 0), scan_en to u_apb_bridge.req_addr[2]$_DFF_P_/SE; 16569 of 51439 endpoints miss
            fail output_setup/shift/SS: -4.2378 ns (at least 0), g_port[5].u_buffer.u_staging.g_entry[2].data_q[9]$_DFF_P_/QN to scan_out[15]; 1 of 1647 endpoints miss

=====================  ============  ============
Item (ns)              First run     After
=====================  ============  ============
setup func SS          +0.023        +0.046
hold func FF           +0.006        +0.008
setup shift SS         -10.177       -5.499
hold shift FF          -0.261        +0.008
slack items passed     32 of 42      36 of 42
=====================  ============  ============

Both shift items left come from the same constraints. ``scan_out[15]`` is timed against
``pclk`` too, but chain 15 ends on ``clk`` flops, so its last link is a crossing under the
914 ps bound with a 5 ns output budget. Chain 15 must start on ``pclk`` and end on ``clk``
(the chain is filled up with ``clk`` flops to keep the lengths equal), so the fix belongs
to the shift constraints: time ``scan_in[15]`` against ``pclk`` and ``scan_out[15]``
against ``clk``, and keep the 914 ps crossing bound away from ``scan_en``, for example by
leaving the crossing bound out of the shift mode, where both clocks come from the tester
at 100 MHz.

On the rebuilt layout, ``make scan-shift`` passes all 16 chains, ``make reset-x`` finds
no unknown control output (``scan_out`` included), ``make equivalence`` proves the stitched
and the final netlist equal to the RTL, and ``make floorplan-check PLACED_STAGE=final``
passes every rule.

=============  =======  =======  ========  ======  =========  ========  ==========
Stage          WNS ps   TNS ps   Hold ps   Cells   Area um2   Overflow  Router DRC
=============  =======  =======  ========  ======  =========  ========  ==========
cts            +16.5    0        +10.0     67,030  30,903
global_route   +61.1    0        +10.0     69,107  31,059     11
detail_route   +32.8    0        +10.0     69,217  31,065               0
=============  =======  =======  ========  ======  =========  ========  ==========

The 11 overflow edges exceed the adjusted capacity by one track each, all with free
tracks (GRT-9010). A clean build of the same flow on 6 threads took 6.6 minutes from the
RTL to the picture, half of it in the GDS merge:

==========================  ========
Target                      Time
==========================  ========
``make synth``              16 s
``make floorplan``          4 s
``make ci-flow``            32 s
``make place``              20 s
``make cts``                43 s
``make global-route``       32 s
``make route``              53 s
``make gds``                172 s
``make picture``            25 s
==========================  ========

While these records were written, the working tree's functional constraints began to
time the scan ports as well (``func.sdc`` sources ``scan.tcl``) and the crossing bound took
the core period. The flow frees ``scan_en`` and ``test_mode``, so its global placement then
saw a 5 ns ``scan_en`` budget against the 914 ps core period (-4,567 ps, 20.8% SLVT),
and its repair put a clock inverter (CKINVDCx16) into ``scan_en``, which the stitching did
not take for a buffer and stopped on. The setup-only false paths on the scan ports above
keep these budgets out of the flow, the stitching and the floorplan check now pass clock
inverters too, and the layout was built once more on those constraints:

=============  =======  =======  ========  ======  =========  ========  ==========
Stage          WNS ps   TNS ps   Hold ps   Cells   Area um2   Overflow  Router DRC
=============  =======  =======  ========  ======  =========  ========  ==========
cts            +14.7    0        +10.0     67,479  30,935
global_route   +15.5    0        +10.0     70,095  31,127     12
detail_route   +11.1    0        +10.0     70,203  31,134               0
=============  =======  =======  ========  ======  =========  ========  ==========

On that layout the scan shift, the reset check, both equivalence proofs and the floorplan
check pass. Sign-off could not be run on it, because the working tree then held both
``tb/pending`` and ``signoff/pending``::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

Not run again after the fixes: the whole sign-off run (power, IR with the moved feed
points, structure, constrained and the rest), sign-off timing of the last layout, and
``make signoff`` as one target.

Open items
----------

Draft rows for ``signoff/pending``, as the rebuilt layout stands (the IR and
constrained rows are those of the whole run, since these checks were not run again)::

    xsw:slack:setup/shift/*          -5.499 ns at SS, scan_en (clocked by pclk and clk) to u_apb_bridge.req_addr[2]$_DFF_P_/SE, 16,569 endpoints; the 914 ps crossing bound of crossings.tcl covers scan_en
    xsw:slack:output_setup/shift/*   -4.238 ns at SS, g_port[5].u_buffer.u_staging.g_entry[2].data_q[9]$_DFF_P_/QN to scan_out[15], timed against pclk under the crossing bound
    xsw:constrained:input_delay/func scan_in[0] to scan_in[15] have no input delay in func
    xsw:ir:drop/VSS                  feed point ['M9', 59.08, 2.08] lay on no wire of VSS; points moved onto the straps, drop not computed yet
    xsw:coverage:lines               82.8% (at least 90)
    xsw:coverage:branches            75.8% (at least 90)
    xsw:mutants:all                  66.7% (at least 85)
    xsw:mutants:control              35% (at least 70)
    xsw:record                       runs/signoff.csv has no row for xsw

The lockup latch (``scan_lockup_*``), the two unread address bits and the crossings are
listed in the sign-off configuration since commit a6239cc, so they have no row here. The
structure and crossings checks were not run again on the rebuilt layout.
