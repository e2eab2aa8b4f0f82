Manosque-XSW integration notes
==============================

Manosque-XSW (``xsw``) is the six-port 66b block switch of the 600G transport
chip, one flat ASAP7 block with 14 SRAM macros in an outline twice as tall as
it is wide. Ingress pins are on the west edge, egress pins on the middle 150 um
of the east edge, and APB, test, ``clk`` and ``rst_n`` on the north edge. The
behaviour at the pins is specified in Manosque-XSW interface, and the design in
the Manosque-XSW design specification.

Clocks
------

``clk`` runs at 1.09375 GHz (914.2857 ps), seven times the 156.25 MHz SerDes
reference. Ingress and egress ports are synchronous to it. ``pclk`` runs at 100
MHz with no phase relation to ``clk``, and the block synchronizes everything
that crosses. In scan shift both clocks run at 100 MHz. ``scan_en`` and
``test_mode`` must be low in functional operation.

Resets
------

``rst_n`` and ``presetn`` are active low and independent, and may be asserted
and released in any order. Each asserts at once inside the block and is
released after two edges of its own clock. The registers behind them reset at
clock edges, so each clock must run while its reset is low. ``ingN_ready``
falls as soon as ``rst_n`` falls, without a clock edge, so the ingress shims
must accept a ready that drops between edges.

After a core reset the ports and queues are disabled and the slot table has no
valid bank, but both banks keep their entries. APB accesses end with
``apb_pslverr`` until the release has crossed to ``pclk`` and the bridge's
status has crossed back, so software may poll the ``ID`` register until it
reads without error. It then sets queue regions and enables, loads the shadow
table or keeps the one it holds, requests a swap, waits for the pending bit to
clear and enables the ports. After power-up every entry of a bank must be
written before the swap that makes it live. The interface's sections "Reset"
and "Slot table" give the details.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers, with
minimum delays of zero. Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every output is loaded with 5 fF. The budgets assume that the chip's flops on
the other side of each port see the same mean clock arrival as the block's port
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Clock
   * - ``ingN_valid``, ``ingN_dest``, ``ingN_data`` (inputs)
     - 366 ps
     - ``clk``
   * - ``ingN_ready`` (output)
     - 366 ps
     - ``clk``
   * - ``egrN_valid``, ``egrN_data``, ``egr_sof`` (outputs)
     - 411 ps
     - ``clk``
   * - APB inputs and outputs
     - 5 ns each way
     - ``pclk``
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift mode
     - 5 ns each way
     - ``clk``, and ``pclk`` for chain 15
   * - ``rst_n``, ``presetn``
     - one period of their own clock
     - asynchronous assertion

Latency
-------

An entry read from the slot table reaches the egress pins five cycles later,
one cycle inside the six that the frame alignment allows. While a table is
valid, ``egr_sof`` pulses once every 112 cycles, and slot s leaves the pins s
cycles after the pulse. A beat stays at least five cycles in the block. Its
further wait depends on the table and the queue.

Power
-----

All figures are estimates at the typical corner until the power script has run
on the final netlist with the testbench's activity. The macro figures count
full access.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Workload
     - Cells
     - Macros
   * - Full load (six ports at 100G, every slot granted)
     - about 60 mW
     - 41 mW
   * - Two ports at 100G
     - at most 27 mW
     - about 14 mW
   * - No port provisioned
     - at most 9 mW
     - none enabled, leakage only

The cell figures for two ports and idle are the limits of 45% and 15% of the
full-load cell power applied to the estimate. The two-port macro figure counts
two buffers and the active slot-table bank at full access.

Thermal monitor keep-out
------------------------

The block leaves a 24 x 24 um keep-out for the chip's process and thermal
monitor, centred a third of the core width in from the east edge and at
mid-height. It holds no cells, no routing on M1 to M7 and no grid vias. The
block's M8 and M9 straps pass over it. Its exact corners follow from the final
outline and are written out by the floorplan step.

Bumps and IR drop
-----------------

The block assumes bumps on a 48 um grid centred on the die, VDD and VSS
alternating, so each rail has a bump every 4,608 um2. Sign-off feeds each bump
as source points on the M9 straps under its pad. If the chip's bump map is
sparser over the block, the block's IR figures do not hold.

The block's own limit is a static drop of 3% per rail at 1.25 times full load,
which is 2.4% at full load. The drop in the chip's grid and package adds to it.

Hand-off views
--------------

Every view is built by make from a clean checkout. The routed views come with
the routing stage, which is not in the flow yet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - State
   * - Netlist
     - The synthesized netlist is built. The routed netlist is not built yet.
   * - SDC
     - Written by mode (``func`` and ``shift``) in the constraints folder. The
       committed files source a Tcl file of the sign-off installation, so a
       self-contained copy is written for hand-off. Not built yet.
   * - LEF
     - Not built yet.
   * - Liberty
     - Timing abstract at the slow and fast corners. Not built yet.
   * - SPEF
     - Not built yet.
   * - GDS
     - Not built yet.
