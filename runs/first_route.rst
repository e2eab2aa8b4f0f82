First clock tree and route
==========================

Source: RTL at commit f299cc8, flow in the uncommitted working tree. Every stage ran on
8 threads, from the global placement through the scan stitching, placement, clock tree,
global and detailed route to fillers and GDS.

=============  =======  =======  ========  ======  =========  ==========
Stage          WNS ps   TNS ps   Hold ps   Cells   Area um2   Router DRC
=============  =======  =======  ========  ======  =========  ==========
global_place   +61.6    0        -271.1    58,110  30,049
scan_stitch    +65.0    0        -280.3    58,588  30,063
place          +86.4    0        -277.8    61,960  30,330
cts            +30.3    0        +10.0     67,789  30,974
global_route   +23.4    0        +10.0     69,551  31,092
detail_route   +4.7     0        +10.0     69,675  31,100     0
=============  =======  =======  ========  ======  =========  ==========

Slack is the flow's own at the slow and fast corners, on estimated wires up to global
route and on the router's extraction after detailed route. The hold figure before the
clock tree is the 300 ps hold uncertainty of ``pclk`` on ideal clocks.

Clock tree
----------

Both trees are built with LVT buffers, clock wires estimated on M5 and a skew bound of
40 ps. The 16 clock pins of the 14 macros are taken off before the tree, and the six
flops of the root gate's flight register are placed beside the gate::

    [INFO CTS-0901]  Latency 309.2 - 327.8 ps, skew 18.6 ps, largest slew at a register 39.0 ps, wire 34765 um
    [INFO CTS-0901]  Latency 200.2 - 207.3 ps, skew 7.1 ps, largest slew at a register 22.9 ps, wire 610 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 126.0 ps before its last register.
    [WARNING CTS-0928] By the timer the registers of clk lie 66.3 ps apart, over all ways and edges, derates included.

The first tree hung each macro clock pin on the leaf net whose driver was nearest. One
such BUFx4 leaf drove 68 fF, and the payload macro of port 2 was clocked at 318 ps
against about 170 ps for the staging flops that write it::

    272.3  120.3  318.3 ^ g_port[2].u_buffer.u_payload.u_ram/clk (fakeram7_256x256)
                        -123.5   slack (VIOLATED)

Hold repair then added 7,156 cells, gave back setup where it had moved cells (RSZ-9492,
setup to -13.2 ps), and left a ``pclk`` scan link 285 ps short. Each macro clock pin now
has a BUFx8 of its own beside it, fed from the net that ends the trunk nearest to the pin,
where the clock gates and ungated flops are clocked. The scan chains also keep the flops
of one clock gate together now (see "Scan chains and the shift test").

==========================  ===========  ===========
Clock tree                  First        Now
==========================  ===========  ===========
macro clock pins            leaf nets    own buffer
hold cells after the tree   7,328        5,168
worst hold ps               -285.4       +10.0
worst setup ps              -13.2        +30.3
==========================  ===========  ===========

After the tree the constraints are read again with the tree marked as built, so the port
budgets count from the mean clock arrival. Hold is repaired at both corners with a margin
of 10 ps and the kit's HB delay cells.

Global route
------------

With a reserve of 0.25 on every layer, global routing left 47 gcell edges over capacity,
43 of them on M6 over the payload macros of ports 0 and 1. M6 is the only horizontal
layer over a macro, and the ingress buses of ports 1 and 2 cross those macros from the
west edge to the channel. M6 now keeps 0.15 in reserve, and the route leaves five edges
one track over the adjusted capacity, all with free tracks::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

Detailed route
--------------

The first detailed route ended with six M4 markers, one at the first read-data pin of
each sideband macro, which stood 0.024 um from the M4 obstruction of the payload macro
under it. A gap of one M4 track moved the markers to the two obstructions, which broke
the 0.072 um spacing of wide M4. The stacks now leave two tracks (0.096 um), which the
floorplan check still takes as stacked, and the route closes with no marker.

On the router's extraction, hold came out 76 ps worse than the global-route estimate::

    apb_paddr[7] (input port clocked by pclk) -> u_apb_bridge.req_addr[7]$_DFF_P_   -76.0 slack (VIOLATED)
    u_mbist.ram_ce$_SDFF_PP0_ -> g_port[0].u_buffer.u_sideband.u_ram                  -31.2 slack (VIOLATED)

33 SI pins and 150 D pins missed hold. The detailed route stage now repairs hold on the
extracted wires, routes the touched nets again and saves the database before its last
extraction. That added 124 delay cells. The worst setup path is then the crossing from
``u_regs.ack_err`` to ``u_apb_bridge.end_rdata[16]`` under its 914 ps bound (+4.7 ps).

Global routing takes about 30 s and detailed routing with the hold repair about 50 s on
8 threads.

Not checked here: timing on sign-off's extraction, shift mode and IR on the routed
database. The first sign-off run covers them.
