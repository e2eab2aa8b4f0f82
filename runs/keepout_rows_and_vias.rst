Keep-out: taps and grid vias
============================

Source: uncommitted working tree. Seen on the bring-up netlist (a throw-away top with the
ports and the 14 macros of xsw and 13,000 registered flops) before the RTL arrived, and
fixed before the first run of the RTL.

Cause
-----

The keep-out had a placement blockage and routing blockages on M1 to M7 and V1 to V7. The
tap step cuts rows around macros only, so it put 45 taps and end caps inside the keep-out.
The grid then kept its M8 to M9 vias over the keep-out, since nothing blocked V8, and the
floorplan check failed::

    FAIL keepout-grid           41 supply shapes below M8 or vias in the keep-out, such as VDD via

Fix
---

The floorplan splits every row that crosses the keep-out into a west and an east row
before the taps go in, and blocks V8 as well. On M7 a VDD and a VSS strap now run along
the west and east edges, where the M5 and M6 straps end, and the regular M7 straps are
shifted to leave room for them; the M7 straps that end at the north and south edges meet
the M8 mesh and the M6 straps there. Each of the four edge straps has 4 to 10 vias to M6
and 5 to 9 to M8 beside the keep-out.

==========================  ========  =======
Keep-out content            Before    After
==========================  ========  =======
taps and end caps           45        0
vias (M8 to M9)             41        0
supply shapes below M8      0         0
==========================  ========  =======

On the RTL the check passes on global placement and placement. It was not checked yet
whether detailed routing keeps the keep-out clear; the routing blockages should hold it.
