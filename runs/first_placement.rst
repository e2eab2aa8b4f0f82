First placement of the RTL
==========================

Source: RTL at commit 5d69250, flow in the uncommitted working tree. Run from a clean build
on 8 threads: ``make floorplan`` 5 s, ``make ci-flow`` (scan swap, grid, global placement)
38 s, ``make place`` (repair and detailed placement) 24 s.

Floorplan
---------

The outline follows from the synthesized area::

    Outline: cells 9215.1 um2 + scan flops 1254.2 um2 + macros 19570.2 um2 = 30039.5 um2
    Outline: at 50% the core needs 60078.9 um2; die 174.960 x 349.920 um, core inset 1.08 um
    Floorplan: west strip 21.55 um, stacks at x 22.626 55.876 119.126, east strip 21.50 um
    Floorplan: keep-out 104.280 162.960 128.280 186.960

The stacks are 126 um tall and fit the 132 um of each group. The strips beside them are
wider than 14 um, so every row there gets taps.

Timing and congestion
---------------------

Timing is read at SS in functional mode with the scan flops, the clock gates, 5% OCV,
10% on the macros and the uncertainties, on ideal clocks and estimated wires.

============  =======  ========  ===========  =========  ======  ========
Stage         WNS ps   TNS ps    Hold ps      Overflow   Cells   SLVT
============  =======  ========  ===========  =========  ======  ========
global_place  -325.9   -7,777.4  -275.0                  63,180  2.6%
place         +94.4    0         -275.0       58         66,807  3.0%
============  =======  ========  ===========  =========  ======  ========

Global placement leaves the parity tree of the port 3 buffer spread out, with full adders
driving 11 fF at 320 ps of slew; repair buffers it and the stage meets the clock with
94 ps. The worst paths after repair are the register read of the held APB address
(88 to 95 ps of slack) and the parity check from the payload macros into the crossbar
error flags::

    g_port[3].u_buffer.u_payload.u_ram/rd_out[133] (fakeram7_256x256)  239.80
    u_crossbar.error_q[20]$_SDFF_PP0_/SI (SDFHx2_ASAP7_75t_L)           766.22
                                                        94.45   slack (MET)

The hold figure is the 300 ps hold uncertainty of pclk on the flops of the APB domain
(the reset synchronizer first), which hold repair after the clock tree has to pay.
Global routing of the placed design overflows in 58 of its cells, 56 of them on M6 over
the payload macros, where the buses cross above the M5 and M6 straps; no region is
above 100%.

Checks
------

``make floorplan-check`` passes on both stages (26 s). ``make equivalence`` proves the
netlist of global placement equal to the RTL (27 s), and ``EQ_STAGE=synth`` and
``EQ_STAGE=place`` the synthesized and the placed ones (31 s and 36 s). ``make early``
fails ``sdc`` with the committed sign-off configuration and passes lock, placement,
exceptions, constrained and sdc with the port entries of ``shift_port_budgets.rst``
(7.6 minutes). Not yet run: clock tree, hold repair, routing and the scan chains.
