Release 1.5: three faults of release 1.4 mended, laid out anew
==============================================================

Three faults were seen at the ports of release 1.4: generated idle and error blocks with
the data sync header, APB accesses cut by a late core reset that ended without
``apb_pslverr``, and ``MON_CFG`` bits 7:6 stored and read back. The bridge fault needs new
base layers, so release 1.5 is laid out anew from RTL that holds release 1.4's function
and the three mends, on release 1.3's floorplan, instead of a second metal ECO. "Run 16"
is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit aa87bff with an
empty ``build/``, the lock beside the clone and an empty ``HOME``, on 8 threads. "Run 17"
is ``make release`` in the same clone on run 16's layout. The earlier runs of this record
were made in the work tree.

RTL 1.5
-------

ECO 2's patch was applied to ``rtl/``, ``model/``, ``tb/``, ``design.json`` and the
interface (commit 97d5970), so ``DROP_STATUS`` bits 21:16 are ordinary RTL and
``drop_status`` is one of the bench's runs. The mends followed, each with its bench check
written from the specification apart from the RTL, and each check was run on the RTL of
97d5970 first (``tools/bench_runs.sh rtl``), where it failed:

.. code-block:: text

    egr4: idle block 0 carries sync header 2'b10, expected 2'b01 (bits 31:0 of the beat read 0000007a)
    egr1: error block 0 carries sync header 2'b10, expected 2'b01 (bits 31:0 of the beat read 1e3c787a)
    ID read cut 20.10 ns after P0 by a core reset of 36.6 ns before pready: not answered with pslverr
    ID read cut 24.10 ns after P0 by a core reset of 5001.1 ns before pready: not answered with pslverr
    TABLE_HI[7] write cut 20.10 ns after P0 by a core reset of 25.6 ns before pready: not answered with pslverr
    DROP_STATUS read cut 39.65 ns after P0 ... before pready: returned 003f0000
    MON_CFG[0] reads 000001ff after a write of 1ff, expected 0000013f
    ID reads 58535711, expected 5853_5720

==========================  =============================================  =========================================
Fault                       Mend (commit)                                  Bench check and fault
==========================  =============================================  =========================================
Data header on idle and     both constants end in 2'b01 (dc0479e)          every run that sends idles, ``mesh``'s
error blocks                                                               light-load case; faults 15 and 16
Late core reset answered    the access ends one ``pclk`` edge after the    ``bridge_race`` with ``read_cut`` at its
without ``apb_pslverr``     response is taken, with the error if the       end (98 cuts of reads and writes by
                            catch flops were low at any edge (967c336)     resets of 2, 12, 28 and 40 ``clk``
                                                                           cycles and 5 us); faults 17 and 18
``MON_CFG`` bits 7:6        only the defined fields are kept and read      ``swap`` (monitors 0, 1, 6 and 11);
                            (ecf9d12)                                      fault 19
Base revision               ``ID`` 0x5853_5720 (b366d01)                   ``drop_status``
==========================  =============================================  =========================================

On the mended RTL every listed run passed, and the sign-off function groups gave lines
98.3% and branches 97.2% and 29 of 30 mutants (20 of 20 in control), the survivor being
W-1. In ``bridge_race``, 69 read cuts and 29 write cuts fell before ``apb_pready`` rose
and all ended with ``apb_pslverr`` and zero data; the 16 cuts after it were answered as
before the reset. A scratch sweep of 888 cuts (reads of ``ID`` and ``TABLE_HI[7]`` writes,
resets of 0.3 ns, 36.6 ns and 5 us, falls from 8.5 ns before the setup edge to 66 ns after
it) found 152 failures on the RTL of 97d5970 and none on RTL 1.5. An access to an idle
bridge now raises ``apb_pready`` at the fifth ``pclk`` edge after its setup edge (fourth
before); back-to-back accesses keep their pace, since the extra edge overlaps the wait for
the acknowledge to fall.

Synthesis of RTL 1.5 gave 51,192 cells (16,280 registers, area 27,782.0 um2) and the
stitched netlist proved equal to the RTL. The RTL of 97d5970 with metal revision 0 had
given 52,253 cells, whose core at 50% utilization (58,684.2 um2) did not fit the fixed
die (58,604.6 um2), and the floorplan stage stopped; RTL 1.5 needs 58,567.8 um2. On that
trial the place stage also stopped: synthesis had put ID bit 0 on two pins of one AO32,
and the check that the tie repair left each revision tie alone counted pins. It now
counts cells (commit 549d89e).

Layout
------

The first whole sign-off run on the layout of commit 549d89e failed ``clocks``:

.. code-block:: text

    fail slew/func/TT: 68.096 ps (at most 60), u_read_ctrl.flight_q[3]$_SDFF_PP0_/CLK; 6 of 16379 pins over

The clock-tree stage places the root gate's flight register beside the gate and then
hangs it on the gate's own clock net. The tree builder had moved the gate from
x = 40.0 um to 89.9 um, so the six flops stood 50 um away at the far end of that net.
They are now placed after the tree (commit e7ada42), and the net spans 2 um. The other
checks of that run passed, apart from those that the bench and views of that time could
not pass yet (``bench``, ``coverage``, ``mutants``, ``gatesim``, ``faults``, ``rebuilt``,
``record``); setup was +63.9 ps and hold +8.5 ps.

Run 16 built the layout with that fix from an empty ``build/``. The flow ended with
+23.0 ps of setup and +9.1 ps of hold on its own estimate, and sign-off read +34.8 ps and
+8.5 ps. The worst func setup path at SS is new: from ``rst_n`` through the core reset
synchronizer and the asynchronous clear of the bridge's catch flops to the reset flag
that reads them (``u_apb_bridge.reset_caught``), timed by the reset pin's maximum delay.
The clock tree gave the flight register 237.3 ps at SS and the other ``clk`` registers
321.5 to 347.5 ps, and the largest clock-pin slew at TT is 33.7 ps.

.. code-block:: text

    Root gate enable setup slack at SS: 289.7 ps (u_read_ctrl.u_root_gate.u_icg/ENA)
    Dense slack readback         34     34         83.8        34        34  u_regs.ack_rdata[10]$_SDFF_PP0_/D
    CONGESTION: build/flow/congestion_global_route.rpt: 0 gcell edges over capacity
    ok   spare-count            98 groups, 1274 cells, 98 flops, 1176 logic cells without a load and 0 in use
    hold           9668       774.9    13.19    6.68

The hold repair put in 9,668 delay cells, against 11,693 in release 1.3. Nothing in the
flow that sets them changed, apart from where the flight register stands; the cause that
the record "Hold cells of release 1.3" found (SRAM clock taps on spare-flop leaf nets and
the port budgets' reference register) was not traced again on this layout.

Before and after
----------------

==================================  ============================  ============================
Figure                              Run 14 (release 1.4)          Run 16 (release 1.5)
==================================  ============================  ============================
Setup at SS, TT, FF (ps)            +64.9, +227.2, +289.7         +34.8, +238.7, +300.8
Hold at FF (ps)                     +8.8                          +8.5
Shift setup at SS                   +3.09 ns                      +2.91 ns
Clock-pin slew at TT                42.3 ps                       33.7 ps
clk register skew at SS             140.4 ps                      110.2 ps
Cells synthesized / routed          51,222 / 76,634               51,178 / 73,310
Hold delay cells                    11,693                        9,668
Spare cells in use / left           74 / 1,161                    0 / 1,274
Root-gate enable setup at SS        +276.3 ps                     +289.7 ps
Read-back setup, dense areas        +86.3 ps                      +83.8 ps
Idle / two-port cell power          11.58% / 40.07%               11.97% / 41.15%
Cell power at full load (TT)        24.956 mW                     24.397 mW
IR drop VSS / VDD                   2.09% / 1.47%                 2.09% / 1.47%
Lines / branches covered            98.3% / 97.2%                 98.3% / 97.2%
Mutants (all, control)              29 of 30, 20 of 20            29 of 30, 20 of 20
Faults caught                       13 of 13                      19 of 19
Hand-off read back (ps)             +1.35 / -2.17                 +1.10 / -1.62
==================================  ============================  ============================

Sign-off
--------

.. code-block:: text

    PASS  faults       19 of 19 items passed, 501 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xsw: 30 passed; not applicable: frozen, antenna, levels, record

Every script of the project passed after it (congestion count and map, scan shift, reset
check, floorplan check, gate timing, clock tree, IR map, measurements, cell split, dense
slack and the hand-off check), and ``make signoff`` ended with status 0 after 62 minutes.
``make release`` in the same clone (run 17) passed the release bars:

.. code-block:: text

    PASS  faults       19 of 19 items passed, 491 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xsw: 31 passed; not applicable: frozen, antenna, levels

Sign-off from a clean checkout with the drawings' packages installed by make (run 18)
-------------------------------------------------------------------------------------

On a machine whose Python 3 has no matplotlib, ``make signoff`` on a clean checkout of
commit 1026cb1 stopped in ``make prerequisites`` ("missing: Python package matplotlib for
python3", "PREREQUISITES FAIL: 1 of 16 missing") and signed nothing off: the earlier runs
had passed after the package was installed by hand. From commit cc3c08c, ``make
python-env`` installs the pinned packages of ``requirements.txt`` into ``build/python``,
and the three drawings run there. "Run 18" is ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of cc3c08c on such a machine, with an empty ``build/``, an empty ``HOME`` and
only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` in the environment, on 8 threads:

.. code-block:: text

    PYTHON ENV: build/python made from requirements.txt
    PREREQUISITES PASS: 17 found
    PASS  faults       19 of 19 items passed, 850 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xsw: 30 passed; not applicable: frozen, antenna, levels, record

Every script of the project passed after it, the congestion and IR maps drawn in the
new environment (matplotlib 3.11.2), and ``make signoff`` ended with status 0 after 122
minutes: 8 minutes of rebuild, 100 of the sign-off run (its checks ended at 5,146 s, the
exceptions, clocks, constrained and sdc checks last, and the planted faults took 850 s
after them) and 37 of the scripts. Run 16 took 62 minutes in all on another machine. The layout is
the same: the ``runs/signoff.csv`` that run 18 wrote equals run 16's byte for byte, and the
figures of the scripts are run 16's (hold +8.5 ps at FF, root-gate enable +289.7 ps,
clock skew 110.2 ps, IR 2.09% VSS and 1.47% VDD, idle 11.97% and two-port 41.15%, dense
read-back +83.8 ps, scan 0 broken). ``make release`` was not run again.

Not checked
-----------

- The faults of the mends are checked at the RTL by sign-off's ``faults`` check and on
  the netlists by ``gatesim``; no probe on silicon-like timing tested the bridge's
  metastable window, which the design argues from the catch flops staying low over the
  next edge.
- The bench's ``read_cut`` cuts at 2 ns steps at one ``clk`` to ``pclk`` phase; other
  phases were swept only in the scratch run above.
- ``PORT_EN`` written between T0 and T3 of a slot is stated in the interface as free in
  order, and no run tests it.
