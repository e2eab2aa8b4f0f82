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

What is left
------------

The layout of 0412136 ends global route with 10 edges over capacity, and with 12 after
the repair, each one track over with free tracks. Detailed routing ends with no
violation. All twelve lie at or just beside the pin edge of the north stack of port 4
(x 87.2 to 92.9 um, y 246 to 271 um), where the layout of c55fc91 had three of its four. The
nets there are the read data of port 3. Its payload macro faces west, toward its ingress
logic, but the placer put 823 of the 1,012 loads of its read data (the parity check and
the crossbar input register) in the channel between the north stacks of ports 4 and 5,
so its 256 read-data nets cross two stacks on M6. Port 0, the mirror in the south group,
has 123 of 601 loads there (822 of 1,010 and 127 of 581 on the layout of c55fc91).
Fencing those loads west of the channel made the overflow worse (table above), so the
overflow stays open, and the flow still goes on to detailed routing with it.

``make congestion-map`` draws the map of the last global route after its repair and
fails on any edge over capacity. It was seen to fail on the layout of 9eb8918 (10 edges
after the repair) and on a report with a line it cannot read::

    CONGESTION MAP FAIL: 10 gcell edges over capacity, 0 allowed
    CONGESTION MAP FAIL: /tmp/bad.rpt:1: unexpected line: junk line

``runs/congestion_after.png`` is the layout of 0412136 after the repair. The figures of
the final whole run are in the record "Third sign-off".
