Static IR drop at placement
===========================

Source: RTL at commit 5d69250, flow in the uncommitted working tree. Run: ``make ir``
(8 s) on the placed design.

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at 10.8 um, and M8 and M9
straps 1.6 um wide at 6 um. Bumps stand on a 48 um grid centred on the die, VDD and VSS
alternating. Each of the 16 bumps of a rail that lie over the die feeds the M9 straps of
its net under its 16 um pad, at three points each, 144 points a rail in all
(``build/flow/power_sources.toml`` has them in the form that the sign-off configuration
takes). M8 and M9 get 0.01 kohm/um, the figure that sign-off uses.

Full load is 60 mW of cells at the typical corner and 41 mW of macros (5 mW per 256x256,
1.5 per 256x34, 1 per 128x64), at 0.70 V. The first run spread the cell power by area.
That puts too little on flops and on the crossbar, so the cells now take shares of the
60 mW in proportion to their power from the timer at an input activity of 0.25; the
clock tree is not built yet and its power stays with the flops.

=======================  ===========  ===========
Cell power shared by     VDD drop     VSS drop
=======================  ===========  ===========
area                     5.71 mV      5.11 mV
                         0.82%        0.73%
timer power              11.15 mV     12.35 mV
                         1.59%        1.76%
=======================  ===========  ===========

The limit is 2.4% at full load (3% at 1.25 times full load). The worst points lie on the
rails beside the sideband macros, at the west strip by the south group and west of the
port 4 sideband in the north group, where the rows end at the macro halo and the rails
reach the straps only at one end::

    g_port\[0\].u_ingress.u_input_gate.u_icg,VDD,M1,20.8440,124.4700,0.688218
    _063399_,VSS,M1,78.6780,223.5600,0.012840

These are estimates: the macro figures rest on the specification, the SRAM views are
typical only, and the cell shares come from a uniform activity, not from the workload.
The sign-off IR check on the final netlist with the testbench's activity decides.
