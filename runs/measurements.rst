First measurements
==================

Source: RTL at commit 5d69250. The testbench, reference model, flow, constraints and these
scripts are uncommitted, so the working tree was not clean. The synthesized
netlist is ``build/synth/xsw_synth.v`` as synthesis wrote it from that tree (56,591 cells,
17,208 registers, sha256 ``83bea359...``). The placed netlist is
``build/flow/global_place.v`` from the same synthesis. Simulations ran on 3 or 4 threads
and each sta session on one.

Results
-------

=====================  =================  ======  ===========  ================
Figure                 Target             RTL     Synthesis    Global placement
=====================  =================  ======  ===========  ================
gated_flop_pct         at least 95%               99.29%       99.29%
slvt_pct               at most 28%                1.35%        2.62%
lvt_pct, rvt_pct       no limit                   98.04, 0.62  96.83, 0.55
macro_enables_at_idle  0                  0       0            0
power_idle_pct         at most 15%                3.37%        not run
power_two_port_pct     at most 45%                36.79%       not run
reset_x (unknown)      0                  0       0            0
=====================  =================  ======  ===========  ================

Every figure passes. The power figures are estimates: they are read at the typical corner
on the synthesized netlist, which has no clock tree, no hold buffers and no extracted wires,
and the SRAM views are typical only.

Gated flops
-----------

Of 17,208 flops, 17,086 trace back through buffers and inverters to a clock gate. The ten
synchronizer flops are counted as ungated and reported apart. The 112 others take the clock
pin straight (104 on ``clk``, 8 on ``pclk``): 30 in the slot table, 24 in the buffers, one
in each of the 24 jitter monitors, 12 in the read control, 8 each in the register file and
the APB bridge, and 6 in the ingress units. They hold state that must see every edge: the
slot and cycle counters, the flag shift register of the root gate (``flight_q``), the
``egr_sof`` pipeline, per-port valid, drop and injection flags, and the handshake state of
the bridge and the register file.

Vt mix
------

Synthesis maps LVT first, so SLVT is used only on late paths. Placement repair raised SLVT
from 761 to 1,657 cells (2.62% of 63,182, taps left out). The 348 RVT cells are the clock
gates, since the RTL instantiates ``ICGx1_ASAP7_75t_R``.

Macro enables at idle
---------------------

The ``idle`` run keeps every enable of the 14 macros low over its window (1,789 to 3,836 ns,
20 frames), in the RTL dump and in the activity of the gate-level runs of both netlists. The same check on
the ``two_port`` window finds the five enables that must be high there (see "Measurement
scripts on bad inputs").

Power ratios
------------

Each run was simulated on the synthesized netlist with the kit's cell models from an unknown
start. The activity covers the window that the testbench prints (``FIGURE window_start_ns``
to ``window_end_ns``), the same in RTL and netlist, and every one of the 234,578 pins of the
netlist takes its activity from the run.

===========  ===========  ==========  ==========  ==========  ===============  =========
Run          Window (ns)  Sequential  Combin.     Clock       Standard cells   Of full
                          (mW)        (mW)        (mW)        (mW)             load
===========  ===========  ==========  ==========  ==========  ===============  =========
workload     757          6.783       5.018       0.937       12.738           100%
two_port     760          2.530       1.723       0.434       4.686            36.79%
idle         2,047        0.202       0.085       0.142       0.429            3.37%
===========  ===========  ==========  ==========  ==========  ===============  =========

The macros are left out of these figures. Their Liberty power (about 49 mW in every run,
idle too) comes from the clock pins, while the requirement counts 41 mW at full access.

Full load gives 12.7 mW of cell power against about 60 mW in the plan. The difference is
what the synthesized netlist lacks: the clock tree, the hold buffers at the macro inputs,
and wire capacitance. The tree and the ungated trunk add power that does not fall at idle,
so the idle ratio will grow on the placed and routed netlist. The two-port ratio leaves 8
points of margin on this netlist, which is the tighter of the two.

Reset check
-----------

The reset testbench drives only the clocks, both resets, ``scan_en`` and ``test_mode`` low
and an idle APB, and leaves the ingress pins, ``scan_in`` and the APB address and data
unknown. It samples every control output at each falling edge of ``clk`` in four phases:
with both resets held, for 400 cycles after both are released, around a core reset alone in
mid-frame and around an APB reset alone. No sample was unknown on the RTL, on the
synthesized netlist or on the placed netlist.

Not checked
-----------

- Power on the placed netlist, and everything on a routed one. The ratios
  must be measured again on the final netlist with its parasitics.
- ``scan_out`` after stitching. The placed netlist still ties it low. Once the chains are
  stitched, a chain that ends on a flop without a reset leaves ``scan_out`` unknown after
  reset in functional mode, and the reset check will fail on it.
- The gate-level runs stop at the end of their window, so only the part of each run up to
  that point was checked for ``BENCH FAIL`` at gate level.
- The testbench could not be dumped by Verilator. With ``--trace`` it stopped with an
  internal error (``V3Localize.cpp:210: AstVarRef not under function`` at the fork in
  ``tb/xsw_tb.sv``). With tracing turned off in the testbench files it built in 15 minutes
  but left out every single instance of the design, such as ``u_slot_table``. The simulator
  gives the RTL dumps instead, in under two seconds a run.

On the routed netlist
---------------------

Source: the routed netlist built from commit 6cce738 (``build/flow/final.v``), scripts of
commit 3ef44a6, run from a clean clone with ``make gated-flops vt-share power-ratios
macro-idle MEASURE_STAGE=final``. Power is at the typical corner with the activity of the
bench windows on the netlist, without parasitics, so it is an estimate. The clock tree
now takes most of the idle power, which raised the idle ratio from 3.4% to 12.7%.

==========================  ===========  ==============
Figure                      Target       Routed netlist
==========================  ===========  ==============
gated_flop_pct              >= 95%       99.32%
slvt_pct                    <= 28%       1.66%
macro_enables_at_idle       0            0
cell power, full load       (none)       17.42 mW
power_idle_pct              <= 15%       12.68%
power_two_port_pct          <= 45%       43.05%
==========================  ===========  ==============

Both ratios pass, with 2.3 and 1.9 points to spare. The two-port ratio is the tighter.
