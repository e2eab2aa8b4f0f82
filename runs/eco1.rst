ECO 1: sideband parity injection on release 1.1
================================================

``PERR_INJECT`` bits 5:0 let software mark the next beat stored in a buffer with a lane 0
parity error, but the sideband parity bit, over the sync headers and the time stamp, had
no injection, so software could not show in the system that this check works. ECO 1 adds
bits 13:8 (Manosque-XSW interface, section "Parity"): bit 8+N inverts the sideband
parity bit of the next beat stored in buffer N, under the rules of bits 5:0. It is made
as an ECO on release 1.1. The RTL, model and bench change is the patch
``eco/eco1/eco1.patch``, which ``make eco1-src`` applies to a copy under
``build/eco1/src``; ``flow/eco1.tcl`` changes release 1.1's routed database after its
ECO stage; and ``signoff/xsw_eco1.toml`` signs the result off with the same limits.
Release 1.1's RTL, scripts and database stay as they were.

The change in the RTL
---------------------

Each buffer gets one more register, ``sideband_inject``, written with ``inject`` from
bits 13:8 of the same APB write and cleared by the same stored beat. The sideband write
data become ``head_data[289:256] ^ {sideband_inject, 7'b0, inject, 25'b0}``, and
``read_value[13:0]`` of ``PERR_INJECT`` becomes ``{sideband_inject, 2'b00, inject}``.
Synthesis of the patched copy gives 51,189 cells and 16,296 registers, 12 cells and
six registers more than release 1.1's 51,177 (the synthesis report's counts).

How the ECO logic was derived
-----------------------------

The patch changes three things that the routed netlist must follow: the next state of
the six new registers, bit 33 of the write data at each sideband memory, and bits 13:8
of the APB response register ``u_regs.ack_rdata``. We wrote each as gates on nets that
the routed database already has, found by the register and macro names, which layout
keeps.

* Next state. The RTL updates ``inject`` and ``sideband_inject`` in one statement, so
  the new register's next state is the old one's with write data bit 8+N in place of
  bit N and its own value in place of the old register's. The script takes the gates
  that feed only the old register's D pin (two or three a port), copies them, and
  connects the two leaves that trace back, through buffers and inverters, to
  ``req_wdata[N]`` and to the old register itself, to ``req_wdata[8+N]`` and the new
  register at the same polarity. The shared leaves (the write strobe, the store
  enable, the core reset) stay on their nets.
* Write data. The RTL inverts bit 33 before the BIST multiplexer of the sideband
  wrapper, while the ECO can only reach the memory pin after it. So the pin takes the
  old bit XOR (``sideband_inject`` AND NOT ``u_mbist.busy``), ``busy`` being the
  multiplexer's select.
* Read-back. ``response_rdata`` passes ``read_value`` only outside ``TABLE_WAIT``, for a
  request that is not stale, not a write and not rejected, and the register loads zero
  in reset. For address word 0x005 the old ``read_value[13:8]`` is zero, so the new D
  input of ``ack_rdata[8+N]`` is the old one ORed with ``sideband_inject[N]`` AND that
  select, built from ``req_addr[11:2]``, ``state``, ``settle_q[1]``, the request
  synchronizer, ``armed``, ``req_write``, ``reject_q`` and the core reset (the reset
  synchronizer's second stage, or the pin in test mode).

Our first ECO netlist left the core reset out of the read-back term, and the
equivalence tool ended INCONCLUSIVE after 690 s with six compare points undecided, the
response register's bits 13:8: at the first edge of a core reset, with a read of
``PERR_INJECT`` in flight and a bit set, that netlist loaded a one where the RTL loads
zero (design review E1-3). With the reset in the term it was proved equal.

The ECO script
--------------

``flow/eco1.tcl`` reads ``build/flow/eco.odb`` and the ECO stage's extraction, drops the
placement region as the final stage does, and starts the router's incremental mode
before any edit. It then adds the cells above, 79 in all: six registers (the master of
the old injection register, on its clock net and scan enable), 13 copied next-state
gates, six buffers or inverters that tap the write data bits, six inverters for the
registers' values, per port an AND, a delay cell and an XOR at the memory and a NOR and
an OR at the response register, 17 gates of the read select, and a buffer that taps the
BIST busy flag. Each new register follows the old injection register of its port in
that register's scan chain, so chains 6 to 10 grow by one or two flops
(``build/eco1/flow/scan_chains.txt``).

The cells that tap a start net (the reset synchronizer's second stage, the ``rst_n``
and ``test_mode`` port buffers, the BIST busy flag and the write data bits) are placed
beside that net's driver, so that the start net gains one pin and almost no wire. Every
other new cell starts at the mean of its drivers and loads, is drawn toward its new
neighbours for 20 rounds, and all are legalized into free sites by the detailed placer
with every start cell locked; the script stops if a start cell moved.

The 153 nets that gained or lost a pin lose their wires and are routed again, globally
and then in detail. The extraction of that route is read back, and hold is repaired
only at ends that miss 5 ps (``-hold_missed_only``), so the start paths keep their
cells. On the first route without the delay cells, port 0's new branch from the BIST
busy flag missed the sideband memory's 50 ps hold by 16 ps at FF and port 1's kept
6 ps, so each port's new branch has one delay cell, and the repair then had nothing to
do. Fillers go into the gaps, and the script writes ``final.odb``, ``final.def``,
``final.v`` and ``final.spef`` under ``build/eco1/flow``; ``make eco1`` streams the GDS.
The script took about 40 s on 8 threads.

==========================  ==================  ==================
Flow's own figures          Release 1.1 (eco)   ECO 1
==========================  ==================  ==================
Cells                       70,202              70,281
WNS, ps                     +80.3               +64.2
Hold, ps                    +9.4                +6.6
Design area, um2            31,117              31,126
Router DRC markers          0                   0
==========================  ==================  ==================

The new worst setup end is ``ack_rdata[13]`` in the path-delay group of the APB
crossing, through the new read select (+64.2 ps in the flow's extraction).

The first ECO layout (commit 1718c9a) hung the read select on the start nets directly.
Its long wire on the reset synchronizer's second stage, a DFFASRHQNx1, raised that
output's delay from 68 to 111 ps at SS, and ``make gate-timing`` on its sign-off
parasitics gave a root-gate enable setup slack of 295.1 ps against run 6's 355.7, a
60 ps loss on every path of the core reset tree. With the taps beside their drivers
(commit 1732b79) the same script on the flow's extraction gives 337.7 ps against 348.1
for release 1.1 and 286.1 for the first ECO. The 10 ps that remain are the tap's pin on
that x1 output.

Proofs and the rebuild of release 1.1
-------------------------------------

``make eco1`` on a clean clone of commit 1718c9a, after ``make all`` had rebuilt
release 1.1, proved the patched copy's synthesized netlist equal to its RTL and the ECO
netlist equal to the patched RTL, with the resynthesized netlist as the guide (both
EQUIVALENT, each in under a minute after the reference was read). The same ``make all`` (17 minutes 40 s on 8 threads)
rebuilt release 1.1 exactly as run 6 built it: the synthesized netlist, every stage
report (the same cells and slack at every stage), the final DEF and the final netlist
are byte for byte run 6's, and the ECO layout and its LEF are those of the work tree.

Sign-off of the ECO layout
--------------------------

Run 8 is ``signoff run signoff/xsw_eco1.toml -j 8 --record`` in the work tree at
commit a73ec23, on the ECO layout of commit 1732b79 and the patch with its bench, in
119 minutes::

    SIGNOFF PASS xsw_eco1: 31 passed; not applicable: antenna, levels, record

Three earlier whole runs were stopped and decided nothing on their own: the first after
25 minutes, when the bench half of the patch was added; the second after 90 minutes,
with every check but the timing audits and the faults passed on the first ECO layout,
which the taps then replaced; and the third after 17 minutes, once a separate run had
shown that the faults named their bench item wrongly (each fault failed the run but
matched no item). With the item's name, ``--only faults`` caught all twelve faults
(968 s).

``frozen`` compared the ECO's DEF with release 1.1's final DEF:

=====================  ======================================================
Kept                   Result
=====================  ======================================================
ports, pins, outline   0 changes
placement              0 changes (no start cell moved or removed)
clock tree             0 changes; the six new registers are its only new sinks
=====================  ======================================================

==================  =========  ===========
Figure              ECO 1      Goal
==================  =========  ===========
cells_added         79         at most 168
nets_rerouted       168        at most 308
cells_moved         0          0
cells_removed       0
cells_resized       0
==================  =========  ===========

The goals are twice the estimate that ``signoff/xsw_eco1.toml`` derives in a comment (84
cells and 154 nets). The router rerouted 15 nets beyond the 153 that the script
touched.

Before and after
----------------

==================================  ============================  ============================
Figure                              Run 6 (release 1.1)           Run 8 (release 1.2)
==================================  ============================  ============================
Func setup, SS / TT / FF            +87.2 ps / +231.3 / +291.8    +87.3 ps / +229.0 / +290.0
Hold, func and shift, FF            +8.9 ps                       +8.9 ps
Shift setup, SS                     +3.47 ns                      +3.47 ns
Clock-pin slew, worst               37.1 ps                       37.1 ps
Clock skew / port skew              103.1 / 80.6 ps               103.2 / 80.6 ps
Static IR (sign-off's worst rail)   2.08% (14.6 mV)               2.08% (14.6 mV)
Power (sign-off's figure)           96.9 mW                       96.9 mW
Placed cells (sign-off's count)     70,339                        70,418
Registers                           16,290                        16,296
Wire length                         950,666 um                    953,232 um
Lines / branches covered            98.2% / 97.1%                 98.3% / 97.1%
Idle / two-port cell power, TT      9.79% / 39.22%                9.84% / 39.25%
Cell power at full load, TT         23.347 mW (estimate)          23.376 mW (estimate)
Static IR, VSS / VDD (ir-map)       2.08% / 1.47%                 2.08% / 1.47%
Root-gate enable setup, SS          +355.7 ps                     +345.7 ps
==================================  ============================  ============================

The project's scripts on the ECO layout (the targets of ``make eco1-checks``, run one by
one with its command line, on run 8's parasitics where a script reads them):

=====================================  ============================================
Script                                 Result
=====================================  ============================================
``scan-shift``                         16 chains (6 to 10 one or two flops longer),
                                       0 broken
``reset-x``                            0 unknown control outputs
``floorplan-check``                    pass
``gate-timing``                        root-gate enable setup +345.7 ps at SS (run 6
                                       +355.7), hold behind 288 gates +6.8 ps at FF
``clock-tree``                         clk 321.2 ps mean at SS (240.6 to 343.8),
                                       pclk 175.4 ps; macro clock pins 256.5 to
                                       380.7 ps
``ir-map``                             VSS 2.08%, VDD 1.47%, at the slot-table banks;
                                       2.60% and 1.84% at 1.25 times full load
``measure``                            gated flops 99.25%, SLVT 1.63%, no macro
                                       enabled at idle, idle 9.84% and two-port
                                       39.25% of full-load cell power (23.376 mW)
``handoff-check``                      LEF and GDS agree, netlists match the
                                       database (223,155 instances), abstracts
                                       within +2.03 / -1.91 ps of flat timing after
                                       the clock credit
=====================================  ============================================

The LEF of release 1.2 equals release 1.1's line for line but for the commit in its
header (``diff views/xsw.lef views/release_1.2/xsw.lef``). Port 0's sideband memory is
clocked 7.3 ps later at SS (380.7 against 373.4 ps), since its clock buffer hangs on the
clock leaf that now also takes the new register of port 0.

CI (``.ci/run`` on a clean clone of commit a73ec23, empty ``HOME``) passed its six steps
in 12 minutes 37 s beside run 8, with the ECO configuration's lock, design, bench and
mutants on the patched copy in 678 s.

``make signoff`` from a clean clone and the release bars
--------------------------------------------------------

Run 9 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 181be66,
with an empty ``build/`` (a link to a cache folder) and the lock beside the clone, on 8
threads, in 147 minutes 27 s, status 0. It checked its prerequisites (16 found; on this
machine ``make prerequisites`` had first failed on the missing matplotlib, which was
then installed with pip), rebuilt release 1.1 (synthesis, every layout stage, its
views) and ECO 1 on it (the patched copy, its synthesis and proof, ``flow/eco1.tcl``,
the GDS, the proof of the ECO netlist and the views) in 10 minutes, then ran::

    signoff run signoff/xsw.toml -j 8 --record        (55 minutes)
    SIGNOFF PASS xsw: 29 passed; not applicable: frozen, antenna, levels, faults, record

    make congestion-count congestion-map scan-shift reset-x floorplan-check gate-timing
         clock-tree ir-map measure handoff-check
                                       (release 1.1's layout; 9 minutes, all passed)

    signoff run signoff/xsw_eco1.toml -j 8 --record   (65 minutes, faults 465 s of it)
    SIGNOFF PASS xsw_eco1: 31 passed; not applicable: antenna, levels, record

    make eco1-checks                                   (the ECO layout; all passed)

The record it wrote equals the committed ``runs/signoff.csv`` figure for figure, for
``xsw`` (run 6's) and for ``xsw_eco1`` (run 8's), so the file did not change. On the ECO
layout: func setup +87.3 ps at SS, hold +8.9 ps at FF, shift setup +3.47 ns, clock slew
37.1 ps, register skew 103.2 ps and port skew 80.6 ps, IR 2.08% VSS and 1.47% VDD, power
96.9 mW, lines 98.3% and branches 97.1%, mutants 29 of 30 and 20 of 20, faults 12 of 12,
and ``frozen``: 0 changes to ports, pins, outline, placement and clock tree, 79 cells
added, 168 nets rerouted, 0 moved. The scripts gave run 8's figures as well: 0 broken
chains, 0 unknown control outputs, root-gate enable setup +345.7 ps, hold behind the
gates +6.8 ps, port 0's sideband memory clock 380.7 ps at SS, gated flops 99.25%, SLVT
1.63%, idle 9.84% and two-port 39.25%, abstracts within +2.03 / -1.91 ps. On release
1.1's layout they gave run 6's: no gcell edge over capacity, root-gate enable setup
+355.7 ps, hold behind the gates +6.5 ps, gated flops 99.29%, idle 9.79% and two-port
39.22%, abstracts within +2.02 / -1.90 ps.

Run 10 is ``make release SIGNOFF_CONFIG=signoff/xsw_eco1.toml`` in the same clone at
the same commit, on run 9's ECO layout (``signoff run signoff/xsw_eco1.toml -j 8
--release``), in 58 minutes 21 s, status 0::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xsw_eco1: 32 passed; not applicable: antenna, levels

``record`` compared the run's figures with the ``xsw_eco1`` rows of ``runs/signoff.csv``
(within 2%, a slack within 2% of the period); every other check passed as in run 9,
with the same figures, and the twelve faults were caught again (412 s).

CI (``.ci/run`` on a clean clone of commit 181be66, empty ``HOME``) passed its six steps
in 7 minutes 54 s beside run 10, ECO 1's lock, design, bench and mutants taking 419 s.

Not checked
-----------

The bench does not run a marked beat that is emptied before its read, and cannot tell an
inversion of bit 32 from one of bit 33 (design review W-2 and W-3). The macros' timing
and power rest on typical-only views, as in release 1.1, so every figure that includes
them is an estimate. Global route was not counted again on the ECO layout: the ECO
routed its nets incrementally, and the router and DRC checks of runs 8 to 10 found
nothing.
