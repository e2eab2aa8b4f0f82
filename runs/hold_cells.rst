Hold cells of release 1.3
=========================

Release 1.3's hold repair put in 11,693 delay cells, against 7,468 in release 1.1 (record
"Release 1.3", section "Cells"). We rebuilt both layouts through the ECO stage in a scratch
folder, each with the flow of its own commit, at 4 threads: the release 1.1 layout rebuilt
from commit 795ec15 and the release 1.3 layout rebuilt from commit 785acdb. Both rebuilds
give the released counts again. ``scripts/cell_split.py`` on their ECO-stage netlists::

    FIGURE cells_hold 7468      (release 1.1 layout rebuilt from commit 795ec15)
    FIGURE cells_hold 11693     (release 1.3 layout rebuilt from commit 785acdb)

Most of the difference, about 2,970 cells, sits at the inputs of the payload and sideband
SRAMs, whose clocks the clock-tree stage now takes from leaf nets that the spare flops
brought into the tree. Another 1,212 sit at the ingress input registers. Most of these come
from the register that the port budgets count from, which the global-route stage picks
before global route, so they are not a change of release 1.3 either.

How the cells were traced
-------------------------

Each layout was built with ``make route`` and then ``make build/flow/eco.odb``
(``PNR_THREADS=4 SYNTH_THREADS=4``) in a clone whose ``build`` folder lies outside it.
``scripts/hold/hold_probe.tcl`` runs one layout stage as the flow runs it, from the flow's own
input database, with the stage's ``repair_timing`` calls wrapped. Before each call it writes
every endpoint below the call's hold margin at both corners, with the start point, launch
and capture of its worst path, and the clock arrival of every register and SRAM clock pin.
After the call it follows each new hold cell down through other hold cells and up to six
levels of logic to the register, gate, SRAM and port pins it serves. Every probed stage wrote
a netlist equal to the flow's (``cts: netlist equal to the flow's``, and so on for
``global_route``, ``detail_route`` and ``eco`` in both layouts), so the snapshots show the two
layouts themselves. ``scripts/hold/hold_cells.tcl`` traces every hold cell of the ECO-stage
netlist in the same way, ``scripts/hold/hold_probes.sh`` runs both for one layout, and
``scripts/hold/hold_compare.py`` prints the tables below. A cell that serves several endpoints is
shared among them, so the rows are rounded shares.

The flow times only the functional constraints, with ``scan_en`` and ``test_mode`` left
free, at the slow and fast corners. There is no second mode to split the cells by.

Where the cells went
--------------------

Delay cells of the ECO-stage netlists by the endpoints they serve (``hold_compare.py``):

================================================  ================================  ========  ========  ======
Endpoints                                         Capture clock                     Rel. 1.1  Rel. 1.3  Change
================================================  ================================  ========  ========  ======
Payload SRAMs, ``wd_in``, ``addr_in``, ``we_in``  ``clk``, SRAM clock pin                260     3,023  +2,763
Sideband SRAMs, every input                       ``clk``, SRAM clock pin                170       376    +206
Slot-table banks, every input                     ``clk``, SRAM clock pins               146       119     -27
Ingress registers ``g_port[*].u_ingress``, D      ``clk``, ``u_input_gate``            4,081     5,293  +1,212
APB bridge and its reset synchronizers            ``pclk``                             1,677     1,652     -25
APB outputs                                       port budget                            286       298     +12
Buffer registers ``g_port[*].u_buffer``           ``clk``, staging and queue gates       682       705     +23
Monitors ``g_monitor[*]``                         ``clk``, monitor gates                  65        91     +26
Crossbar, read control, registers, others         ``clk``                                102       136     +34
All                                                                                    7,468    11,693  +4,225
================================================  ================================  ========  ========  ======

By repair call (endpoints below the call's margin just before it, over both corners, and
the delay cells it added; ``hold_compare.py``):

======================  =========  ===========  =========  ===========
Call                    Rel. 1.1   Rel. 1.1     Rel. 1.3   Rel. 1.3
                        endpoints  cells        endpoints  cells
======================  =========  ===========  =========  ===========
Clock tree, setup       2,394      0 (44 BUF)   3,476      0 (265 BUF)
Clock tree, hold        2,368      4,803        3,388      7,697
Global route, setup     581        0 (239 BUF)  1,361      0 (876 BUF)
Global route, hold      438        1,646        1,132      2,614
Detailed route, hold    1,460      143          1,441      152
======================  =========  ===========  =========  ===========

The setup repairs put in hold buffers of their own (BUF), which the count of delay cells
leaves out. The hold repair of the global-route stage also turns existing cells into delay
cells, 785 in release 1.1 (719 of them port input buffers) and 1,445 in release 1.3 (1,204),
which is why the added cells do not sum to the totals. The ECO stage adds 31 and 23 delay
cells, mostly by resizing.

Cause
-----

The clock-tree stage takes the SRAM clock pins off the tree, builds it, and then hangs
each pin on a buffer of its own, fed from the tree net whose driver stands nearest to the
pin. Any net with a load that is not a buffer can be chosen. In release 1.3 the spare flops
sit on the ``clk`` net before the tree is built, and spare groups stand beside the payload
stacks, so the tree has nets whose only loads besides buffers are spare flops (28 of them,
with 46 of the 95 flops, in the release 1.3 rebuild). For the payload SRAMs of ports 1 to 5
and the sideband SRAMs of ports 3 and 5 such a net was the nearest one. In release 1.1 every
payload SRAM took a net that clocks gates, higher up the tree. ``scripts/hold/macro_taps.tcl`` on
the two clock-tree databases, for ports 1 and 4::

    release 1.1
    pin                                     tap_net            distance_um  registers  spare_flops  gates
    g_port[1].u_buffer.u_payload.u_ram/clk  clknet_leaf_9_clk  9.8          0          0            4
    g_port[4].u_buffer.u_payload.u_ram/clk  clknet_leaf_1_clk  66.6         0          0            2
    release 1.3
    g_port[1].u_buffer.u_payload.u_ram/clk  clknet_leaf_79_clk  1.4          0          2            0
    g_port[4].u_buffer.u_payload.u_ram/clk  clknet_leaf_72_clk  50.6         0          2            0

A leaf net arrives with the registers, so these SRAMs are now clocked a buffer later than
the staging registers that write them. The SRAM's hold time is 50 ps, so the 256 write-data
bits of each port fell short at the fast corner. The path to bit 73 of port 5 before the
hold repair of the clock-tree stage::

    release 1.1
     33.96  191.68 ^ macro_clock_11_buffer/Y (BUFx8_ASAP7_75t_L)
      1.98  193.66 ^ g_port[5].u_buffer.u_payload.u_ram/clk (fakeram7_256x256)
             27.93   slack (MET)
    release 1.3
     29.16  209.69 ^ clkbuf_leaf_72_clk/Y (BUFx8_ASAP7_75t_L)
     36.20  245.89 ^ macro_clock_11_buffer/Y (BUFx8_ASAP7_75t_L)
      1.98  247.87 ^ g_port[5].u_buffer.u_payload.u_ram/clk (fakeram7_256x256)
            -65.05   slack (VIOLATED)

Each SRAM's clock at the clock-tree stage before hold repair (FF, midway between early and
late, estimated wires), with the delay cells at its inputs in the ECO-stage netlist:

=========================  ===========  ===========  ===========  ===========
SRAM                       Rel. 1.1     Rel. 1.1     Rel. 1.3     Rel. 1.3
                           clock (ps)   cells        clock (ps)   cells
=========================  ===========  ===========  ===========  ===========
Payload, port 0            160.7        0            167.4        0
Payload, port 1            168.8        0            224.9        736
Payload, port 2            176.5        0            227.2        507
Payload, port 3            193.6        259          227.9        587
Payload, port 4            161.6        0            235.2        527
Payload, port 5            181.2        0            232.5        666
Sideband, port 3           159.8        0            224.4        101
Sideband, port 5           177.7        0            215.0        78
``clk`` registers, mean    199.2                     192.4
=========================  ===========  ===========  ===========  ===========

The other branches of ``clk`` at the same point (midway between early and late, ps):

======================  ======  =====  ======  =====  ======  =====  ======  =====
Branch                  1.1 SS  Skew   1.1 FF  Skew   1.3 SS  Skew   1.3 FF  Skew
                        mean           mean           mean           mean
======================  ======  =====  ======  =====  ======  =====  ======  =====
Ungated registers       329.2   20.2   198.9   11.3   317.9   22.5   193.7   10.1
Flight register         246.8   0.1    153.0   0.1    208.1   0.1    132.3   0.1
Spare flops                                           320.6   35.0   194.9   19.4
Gate clock pins         284.4   114.5  173.6   67.5   272.5   112.1  167.8   67.7
Behind one gate         325.1   35.5   199.2   25.5   313.7   45.4   192.4   32.1
Behind the root gate    330.7   18.0   199.7   12.8   322.0   16.5   191.8   11.9
SRAM clock pins         311.6   120.6  188.7   72.2   348.1   164.0  209.4   100.3
All registers           325.1   100.7  199.2   61.2   313.8   139.5  192.4   79.9
======================  ======  =====  ======  =====  ======  =====  ======  =====

The ingress registers are the second part. Their input data have a minimum input delay of
0 from the reference register that ``at_mean_arrival`` picks, the register nearest to the
mean clock arrival when the constraints are read. The global-route stage reads them on the
clock-tree database before global route and keeps that register when it repairs on the
routed estimates (``scripts/hold/hold_reference.tcl``)::

    r11: Reference of clk on cts.odb: g_port[1].u_buffer.fire_q[2]$_SDFF_PP0_/CLK
    r13: Reference of clk on cts.odb: g_port[5].u_buffer.u_pointers.g_queue[5].stored_any$_SDFF_PP0_/CLK

On the routed estimates at FF, release 1.3's register arrives at 179.4 ps, 9.0 ps before
the mean of the ``clk`` registers, while release 1.1's arrives 1.6 ps after its mean. The clock-tree stage had left about 1,290 ingress endpoints at the 10 ps margin in
both layouts, so in release 1.3 902 of them were below it again before the global-route
repair (290 in release 1.1), and it gave them 1,496 cells (815). The same input bit before
that repair::

    release 1.1   199.47 ^ g_port[1].u_buffer.fire_q[2]$_SDFF_PP0_/CLK            input launched
                  235.95 ^ g_port[0].u_ingress.data_q[55]$_DFF_P_/CLK             captured
                   14.40   slack (MET)
    release 1.3   179.36 ^ g_port[5].u_buffer.u_pointers.g_queue[5].stored_any$_SDFF_PP0_/CLK
                  228.34 ^ g_port[0].u_ingress.data_q[55]$_DFF_P_/CLK
                   -0.13   slack (VIOLATED)

Which register is picked depends on the tree and on the wires, so the ingress count moves
by several hundred cells from one build to the next in either direction (see the trials
below).

Hold slack before repair of the endpoints that took cells, worst corner per endpoint
(``hold_compare.py``):

=======================================  =======  ======  ======  =====  =======  ======  ======  =====
Endpoints, stage before its hold repair  1.1      Worst   Mean    Cells  1.3      Worst   Mean    Cells
                                         ends     (ps)    (ps)           ends     (ps)    (ps)
=======================================  =======  ======  ======  =====  =======  ======  ======  =====
Payload ``wd_in``, clock tree            238      +0.1    +5.2    257    1,236    -65.1   -42.5   2,856
Sideband ``wd_in``, clock tree           65       -47.5   -29.9   128    155      -47.8   -31.6   293
Ingress D, clock tree                    1,286    -57.0   -39.1   2,458  1,291    -51.3   -37.3   2,481
Ingress D, global route                  290      +0.1    +7.7    815    902      -1.0    +5.1    1,496
APB bridge SI behind ``u_held_gate``     43       -279.7  -262.1  383    43       -279.8  -267.0  382
=======================================  =======  ======  ======  =====  =======  ======  ======  =====

The payload and sideband endpoints have their worst slack at FF (1,225 of the 1,236 in
release 1.3), and the ingress endpoints at the clock-tree stage at SS (1,226 of 1,291).
Over the whole clock-tree call, 2,148 endpoints were worst at FF in release 1.3 against
1,111 in release 1.1, while those worst at SS stayed at 1,240 and 1,257.

What did not change the count
-----------------------------

- Pins. The floorplan DEFs of both rebuilds hold the same 3,324 pins with the same shapes.
- Tie repair and revision ties. No hold cell serves a spare cell or a revision tie, and the
  ties start no timed path.
- Spare flops as trunk sinks. Their D, SI and SE pins are tied, so they take no hold cells.
  Their branch arrives within the registers (186.6 to 206.0 ps at FF, mean 194.9 ps, at the
  clock-tree stage), and ``clk`` has 16,299 sinks against 16,198. Their only effect on hold
  is through the SRAM taps above.
- Spare cells on their sites. The tap trial below keeps every spare cell where it was and
  comes back to 7,564 delay cells.
- Repair settings. The hold margins (10 ps, 2 ps in the ECO stage) and both delay-cell
  lists are the same at both commits. ``flow/settings.tcl`` only gained the spare, revision,
  keep-out corner and read-room settings.
- RTL and netlist. Synthesis gave 51,177 cells with 16,290 registers for release 1.1 and
  51,150 with 16,296 for release 1.3. ECO 1's six new registers are ungated, and about one
  delay cell serves their pins.
- The root gate and its flight register. At the clock-tree stage the flight register
  arrives at 132.3 ps at FF against 153.0 ps (208.1 against 246.8 ps at SS), which takes the
  ``clk`` register skew at SS on estimated wires from 100.7 to 139.5 ps. Paths launched by
  the flight flops took 15 delay cells (3 in release 1.1) and registers behind the root gate
  40 (7).
- Setup repair. The clock-tree stage of release 1.3 had six setup violations to mend before
  its hold repair (the worst at ``ing1_ready``, -35.4 ps) and resized far more cells than
  release 1.1's, but the endpoints below the hold margin went from 3,476 to 3,388 across it.

Proposed fix
------------

The tap search in ``flow/cts.tcl`` should not count a spare flop as a load, so that a net
that clocks only spare flops is never an SRAM's tap::

    -            } elseif {[$other isInputSignal]} {
    +            } elseif {[$other isInputSignal] && ![string match spare_* [[$other getInst] getName]]} {

We ran the flow with this line from release 1.3's spare database, in a scratch copy. The
payload SRAMs went back to nets that clock gates (149.7 to 176.8 ps at FF), their inputs took
427 cells, and the ECO stage ended with 7,564 delay cells. That layout is not usable as it
stands, though. Its ECO stage ended with setup at SS at -125.4 ps from ``rst_n`` to
``u_apb_bridge.u_core_reset_sync.first_stage`` (the one-period maximum delay), whose hold
cells for the reset catch sit on the segment both paths share, and at -8.3 ps on
``ing1_ready``. We propose the line above for the next full implementation, with those two
paths checked there.

Reading the constraints again once the routed estimates are in (``flow/global_route.tcl``)
and after the SPEF is read back (``flow/eco.tcl``) makes each repair count the port budgets
from a register near the mean of the wires it repairs on. It does not lower the count by
itself, as the trials show, so it is only a way to make the ingress count repeatable.

==========================================  ===========  ========  =======  ======  ================
Build (ECO stage, ``hold_compare.py``)      SRAM inputs  Ingress   Other    All     Worst setup at
                                                         D                          the ECO stage
==========================================  ===========  ========  =======  ======  ================
Release 1.1 rebuilt from 795ec15            575          4,081     2,812    7,468   +80.3 ps
Release 1.3 rebuilt from 785acdb            3,518        5,293     2,882    11,693  +57.9 ps
785acdb, constraints read again             3,342        4,335     2,847    10,524  +37.5 ps
785acdb, tap fix                            753          3,615     3,196    7,564   -125.4 ps
785acdb, both                               741          4,534     3,045    8,320   +26.6 ps
==========================================  ===========  ========  =======  ======  ================

"SRAM inputs" counts every delay cell whose endpoint is clocked by an SRAM clock pin. In
the tap-fix build the register picked for the port budgets sat 5.2 ps after the mean on the
routed estimates, which helped the ingress registers and cost the egress outputs 199 cells
instead. Read again on the routed estimates, it sat within 1 ps of the mean in both trials. The
worst setup is the stage's own report on the flow's extraction.

Not checked
-----------

No sign-off run was made on the rebuilds or the trials, and the final stage, which adds
fillers only, was not run. Clock arrivals are the flow's estimates at the clock-tree and
global-route stages, so the sign-off figures of run 12 (the 140.4 ps register skew, the
idle power ratio of 11.57%) were not measured again, and how much of the idle power rise
the extra delay cells explain is not known. The hold repair keeps its own margin on the
wires, so a few hundred cells went to endpoints that the plain timer showed just above the
margin (236 at the payload write data in release 1.3's global-route repair). The shift
mode, which the flow does not repair, was not looked at. Each layout was built once, and
the spread of the ingress count rests on five builds. The setup failures of the tap-fix
trial were not followed further than the shared reset segment.
