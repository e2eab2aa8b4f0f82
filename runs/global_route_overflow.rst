Global-route overflow at the macro edges
========================================

The layout of the RTL freeze (second sign-off) left 19 gcell edges one track over the
adjusted capacity after the first global route, 18 of them on M6, and 10 after the
repair that follows it. Every one had free tracks, and detailed routing ended with no
violation, but the flow starts detailed routing only with no overflow. This record gives
where the edges were, why those places run short, what was tried at global route, and
what went into the flow.

Where and why
-------------

``scripts/congestion_map.py`` draws the overflow edges of a global route over the
placement density, with the macros and the keep-out. ``runs/congestion_before.png`` is
the layout of the second sign-off.

* Eleven edges stood at the back edge of the south sideband of stack 1 (x 78.7 to 81.5
  um, y 105 to 125 um), and one at the back edge of the sideband of stack 0 after repair.
  Each sideband stands out of its payload macro into the band of the group, with a
  pocket of logic between the two sidebands. Over a macro M6 is the only horizontal
  layer, so every net from the pocket to the channel crosses a sideband on M6.
* Eight edges stood along the pin edge of the slot-table banks (x 65 to 66 um, y 167 to
  195 um). The banks stood midway between the west strip and the keep-out, and the
  register and crossbar logic was placed on both sides of them. Nets between the two
  halves could only cross the 67 um column of the banks on M6.
* Each M6 strap of the grid (0.288 um, every 5.4 um) takes about seven of the nine M6
  tracks of the gcell row it crosses, counting its wide-metal spacing.

Trials at global route
----------------------

Each trial ran the flow from the stage that it changed up to global route and its
repair. The first six used the netlist of the freeze, the rest the netlist with the
bridge fix (design review B-3) and the clock tree with its macro taps found before any
buffer goes in. Slack is the worst setup slack after the repair at global route, on the
router's estimates. IR is the flow's own static estimate at placement (``flow/ir.tcl``).

==============================================================  ======  ======  ========
Layout                                                          First   After   Slack
                                                                route   repair  (ps)
==============================================================  ======  ======  ========
Second sign-off (banks midway, M6 straps every 5.4 um)          19      10      +10.4
Soft blockage over the pockets between the sidebands            42      36      +67.7
Same, and a 3 um soft strip on the banks' pin side              10      17      +75.8
M6 straps every 10.8 um (IR 1.20% VDD, 1.83% VSS)               14      8       +21.1
M6 straps of 0.16 um every 10.8 um (IR 2.32% VSS)               3       3       +74.3
Banks at the west end of the band                               1       1       +83.0
Banks at the west end, M6 straps every 10.8 um                  1       1       +75.1
New netlist: banks west, 3 um soft strips behind the sidebands  8       8       +40.9
Same, M6 straps every 10.8 um (commit c55fc91)                  5       4       +14.8
Banks west, M6 every 10.8 um, no strips                         4       3       +37.0
c55fc91, and 3 um strips on the macros' channel side            17      16      +84.7
c55fc91, with a channel of 34 um                                1       3       +88.3
c55fc91, loads of the ports 0 and 3 read data fenced west       31      39      +35.7
Same, without the registers among the loads                     122     746     -9.9
c55fc91, layers chosen without timing                           7       6       +67.6
c55fc91, M6 every 5.4 um in the slot tables' rows (the flow)    10      12      +27.5
==============================================================  ======  ======  ========

A region adjustment of M6 over the macros was tried as well. With the same share as the
layer's own (0.15) it raised the overflow to 1,817 tracks and took capacity off M6
everywhere, so the router's region adjustment was not used at all.

What the flow does now
----------------------

* The slot-table banks stand at the west end of the middle band, in line with the
  stacks (``flow/floorplan.tcl``), as the floorplan of the specification draws them, so
  the switching core lies east of them in one piece. This removed the overflow at the
  banks and most of it overall.
* A 3 um soft placement blockage runs along the back edge of each sideband, where the
  wires from the pocket turn to cross it.
* M6 straps stand every 10.8 um, in line with M7, in place of every 5.4 um, except in
  the rows of the slot tables. The whole sign-off run on the layout of c55fc91 (run 3)
  found a VSS drop of 3.17% at the banks' supply pins, against 2.4%, because the narrow
  banks climb to M7 through the M6 straps over them. In their rows the straps stand
  every 5.4 um again (commit 0412136).

The layout of 0412136
---------------------

The layout of 0412136 (release 1.0, runs 4 and 5) ended global route with 10 edges over
capacity, and with 12 after the repair, each one track over with free tracks. Detailed
routing ended with no violation. All twelve lay at or just beside the pin edge of the
north stack of port 4 (x 87.2 to 92.9 um, y 246 to 271 um). The nets there were the read
data of port 3. Its payload macro faces west, toward its ingress logic, but the placer
put 823 of the 1,012 loads of its read data (the lane parity, the memory BIST compare and
the crossbar input register) in the channel between the north stacks of ports 4 and 5,
so its 256 read-data nets crossed two stacks on M6. Port 0, the mirror in the south
group, had 123 of 601 loads there. ``runs/congestion_0412136.png`` is that layout after
the repair.

Second round: the layout of 6197f7c
-----------------------------------

Where and why
~~~~~~~~~~~~~

A count on the routed database of 0412136 of the nets whose pins lie on both sides of
the north stacks (west of x 22 um and east of x 87 um, all above y 200 um) gave 329, and
252 of them were port 3's read data; the same count across the south stacks gave 156.
The read-data pins are the bottom 37 um of a payload macro's pin edge as the kit draws
it (R0). In the north group the macros were turned as mirror images (MX, R180), so those
pins stood at the top of the edge, 50 to 85 um from the sidebands and the switching
core, and the placer drew their loads east across both stacks.

Every trial below ran the flow from the stage that it changed to global route and its
repair, on the netlist of the release, at four threads. Counts are gcell edges over
capacity after the first route and after the repair; slack is the worst setup slack
after the repair, on the router's estimates, which moved by up to 50 ps between trials
that changed nothing on the paths.

===================================================================  ======  ======  =======
Layout                                                               First   After   Slack
                                                                     route   repair  (ps)
===================================================================  ======  ======  =======
0412136 (release 1.0)                                                10      12      +27.5
Port 3's read loads held in the pocket and the middle band below it  16      15      +28.4
Same for ports 0 and 3                                               4       5       +32.8
Port 3's read loads held in the top of the pocket                    1       5       +8.6
Same for ports 0 and 3                                               8       23      +20.0
Same, port 3's logic gates only (no registers)                       5       10      +86.0
Staging registers of ports 4 and 5 held in the channel               failed  --      --
0412136 with M6 reserve 0.10 in place of 0.15                        2       2       +32.6
Same with 0.20 (a margin probe)                                      13      8       +22.8
All macros with their read pins toward the core (south MX, R180;     3       12      +77.9
north R0, MY)
Same, and the egress output gates one buffer later                   3       5       +30.6
North group R0 and MY, south as before                               7       9       +85.5
Same with M6 reserve 0.10                                            0       1       +78.0
Every net routed again after the repair (four layouts)               1-12    1-16    --
Keep-out widened to the gcell lines, north R0 and MY, M6 0.10        1       1       +32.8
Same with M6 0.15                                                    12      9       +32.5
Keep-out widened, soft ring of 1.14 um round it, north R0 and MY,    0       1       +80.8
M6 0.10
Same and port 3's read loads in the top of the pocket (6197f7c)      0       0       +66.1
6197f7c with M6 0.15                                                 12      10      +65.6
6197f7c with M6 0.15 and a ring of 2.28 um                           15      15      +55.5
===================================================================  ======  ======  =======

Held in the channel, the staging registers of ports 4 and 5 stopped global route: 4,549
nets had to cross into the channel, which has 4,165 tracks across its edge. Routing
every net again after the repair, in place of the repaired nets alone, gave more edges
over capacity, not fewer.

Turning the south group as well brought its read pins toward the core, but the tree then
clocked the egress registers 12 ps earlier against the mean register arrival from which
the port budgets count, and the repair put 2,939 hold cells on the egress outputs beside
the east edge, where the overflow moved. One buffer behind each egress output gate cured
that and sent 4,977 hold cells to the ingress inputs instead. The south group keeps its
orientation.

In most trials one or two edges stood at a top corner of the keep-out (x 102 um or
127 um, y 185 um). Its edges fell inside gcells of 0.57 um, which the router counts with
a sliver of the obstruction; widened outward to the gcell lines and with a soft ring that
keeps the cells off its edges, the corners cleared.

What the flow does now
~~~~~~~~~~~~~~~~~~~~~~

* The north macros are turned R0 and MY, as in the south group, so their read-data pins
  stand at the bottom of the pin edge, beside the sidebands and the core
  (``macro_orients`` in ``flow/settings.tcl``).
* The loads of port 3's read data are held by a placement region in the top of the pocket
  between the sidebands of ports 3 and 4 (``read_pocket``, ``flow/global_place.tcl``,
  497 cells at global placement). The region is removed before the fillers, so the final
  database and the views carry none.
* The keep-out's blockages are widened to the gcell lines (102.60 to 127.11 um by 160.74
  to 185.25 um, over the 24 x 24 um area), with a soft placement ring of 1.14 um.
* M6 keeps 0.10 of its tracks in reserve instead of 0.15: eight of the nine tracks of a
  gcell instead of seven. Over the macros, where M6 is the only horizontal layer, it has
  no pins or vias below it. The router's region adjustment, which could lower the
  reserve over the macros alone, only takes capacity away and raised the overflow to
  over 1,600 tracks when tried (first round), so the layer's reserve is set.
* The global-route stage writes a one-line report when the router, which writes one only
  for congestion, wrote none, and ``make congestion-map`` reads it as no edge. The map
  fails on an empty report and on any other line.

What is left
------------

The layout of 6197f7c ends global route with no edge over capacity, after the first
route and after the repair, and detailed routing and the ECO stage end with no
violation. The margin is small and rests on the M6 reserve: with 0.15 the same floorplan
ends with 12 and 10 edges, and the edges move between the macro corners with any change
of placement. ``runs/congestion_after.png`` is the layout of 6197f7c after the repair.
The figures of the whole sign-off run on it are in the record "Fourth sign-off".

``make congestion-map`` draws the map of the last global route after its repair and
fails on any edge over capacity. It was seen to fail on the layout of 9eb8918 (10 edges
after the repair), on a report with a line it cannot read, and on an empty report::

    CONGESTION MAP FAIL: 10 gcell edges over capacity, 0 allowed
    CONGESTION MAP FAIL: /tmp/bad.rpt:1: unexpected line: junk line
    CONGESTION MAP FAIL: /tmp/empty.rpt: empty report
