Power
=====

The switch spends its power in two places, the 14 SRAM macros and the standard cells.
Almost every register sits behind a clock gate that opens only for its port's traffic, so
the cell power follows the load. The clock trunk above the gates, and the few registers
that must see every edge (counters, handshake and valid flags), keep running at idle.

The specification ("Power and IR drop") bounds the cell power at the typical corner with
no port provisioned (testbench test ``idle``) and with two ports at 100G (``two_port``),
each as a share of the cell power at full load, with all six ports at 100G
(``workload``). The limits (15% and 45%) are repeated in the results below.

Measurement
-----------

``make power-ratios`` runs the timer once for each workload, side by side. Each session
reads the routed netlist, the typical Liberty of every Vt and the macros' Liberty, the
functional constraints, the extraction of the routed design and the activity of a
gate-level run of the testbench. The activity covers the window that the testbench prints
(``FIGURE window_start_ns`` to ``window_end_ns``), and every pin takes the activity of its
net. The extraction is named by ``POWER_SPEF`` (``build/flow/final.spef`` unless set).

The timer sorts every cell into one of its power groups, and we report them as follows:

- clock tree: clock buffers and clock gates, with the switching of the clock nets they
  drive
- registers: flip-flops and latches, including the internal power of their clock pins
- combinational: all other cells
- leakage: the leakage of the three groups above, in a column of its own
- macros: the 14 SRAMs, reported apart

Cell power is the sum of the clock tree, registers, combinational logic and leakage. The
macros are left out of it. Each ratio is the cell power of a workload divided by that of
``workload``. The script fails on either ratio over its limit, and it stops without a
figure when the extraction is missing or names another design, when fewer than 99.9% of
the driven nets with a load carry extracted wires, or when fewer than 99% of the pins
have activity from the run. Nothing falls back to wire-load or default activity.

Results
-------

Source: run 6, the ``make signoff`` of release 1.1 on a clean clone of commit 795ec15,
with ``build/flow/final.v``, the extraction ``build/flow/final.spef`` and the activity of
the three gate-level runs on that netlist. Every one of the 74,668 driven nets with a
load carries extracted wires, and every pin has activity from its run. Another 1,271
outputs drive nothing and have no wire (unused carry outputs and a few buffers). Run 4,
on the layout of release 1.0, gave 23.288 mW at full load, 11.01% at idle and 40.02% for
two ports.

Cell power in mW:

===========  ======  ==========  =========  =============  =======  ======  =========  =====
Workload     Window  Clock tree  Registers  Combinational  Leakage  Cells   Of full    Limit
             (ns)                                                           load
===========  ======  ==========  =========  =============  =======  ======  =========  =====
workload     819     4.098       8.298      10.835         0.116    23.347  100%
two_port     819     2.744       2.953      3.332          0.127    9.156   39.22%     45%
idle         2,047   1.909       0.166      0.078          0.130    2.285   9.79%      15%
===========  ======  ==========  =========  =============  =======  ======  =========  =====

Both ratios pass, by 5.2 and 5.8 points. At idle the clock tree takes 1.91 of the
2.29 mW, because the trunk and its wires toggle at the full rate while the gates are
closed.

Macro power in mW, from Liberty and at the specification's full-access figures (six
256x256 at 5.0 mW, six 256x34 at 1.5 mW and two 128x64 at 1.0 mW, the ``macro_mw`` of
``flow/settings.tcl``):

===========  ================  ===============  =============  ===========
Workload     Liberty internal  Liberty leakage  Liberty total  Full access
===========  ================  ===============  =============  ===========
workload     47.286            1.805            49.091         41.0
two_port     47.158            1.805            48.963         41.0
idle         47.075            1.805            48.880         41.0
===========  ================  ===============  =============  ===========

The Liberty figure hardly moves with the load. The fakeram views put nearly all of their
power on the clock pin, which toggles whether a macro is enabled or not, and with these
views the timer gives the macros' read-data outputs no switching power. The full-access
figures count every macro busy in every cycle, which is high at full load and far too
high at idle, where no macro is enabled. At full load the switch draws 64.3 mW with the
full-access figures (23.3 mW of cells and 41.0 mW of macros) or 72.4 mW with the Liberty
figures (run 6).

The SRAM figures rest on typical-only SRAM views (the fakeram Liberty files of the
platform), which are not characterized from a circuit, so every macro figure on this page
is an estimate.

Extracted wires against none
----------------------------

On the routed layout of commit 573de54 the same measurement without any wire
capacitance gave 17.605 mW at full load, and with the router's extraction 23.569 mW. The
wires add a third at full load, where most nets switch, and much less at idle:

===========  ===========  ==============  ========================
Workload     No wires     Extracted       Of full load, before and
             (mW)         wires (mW)      after
===========  ===========  ==============  ========================
workload     17.605       23.569          100%
two_port     7.639        9.581           43.39%, 40.65%
idle         2.396        2.741           13.61%, 11.63%
===========  ===========  ==============  ========================

The sign-off figure
-------------------

The sign-off command reports 96.9 mW in run 6 (97.3 mW in runs 2 and 4), 90.7 mW of it
for the macros. It is a different figure from those above:

===================  =================================  ===================================
Item                 Sign-off, run 6                    This page
===================  =================================  ===================================
Corner               typical                            typical
Wires                its own extraction of the final    the router-side extraction of the
                     database, same rules               final database, same rules
Activity             the whole ``workload`` run, 0 to   the full-load window of
                     25,818 ns, reset and table         ``workload`` (819 ns), and the
                     loading included                   windows of ``two_port`` and ``idle``
Cells                6.21 mW                            23.35 mW
Macros               49.71 mW of Liberty plus 41.0 mW   49.09 mW of Liberty or 41.0 mW at
                     at full access                     full access, never both
Total                96.9 mW                            72.4 or 64.3 mW
===================  =================================  ===================================

Sign-off adds the ``macro_mw`` of its configuration (``signoff/xsw.limits.toml``, the same
5.0, 1.5 and 1.0 mW) to each macro on top of its Liberty power, so every macro is counted
twice. Its activity is the average over the whole run, most of which is reset, set-up over
the register bus before traffic starts and the read-back of the counters after it. Its
cell power is therefore about a quarter of the full-load window's, and the two errors go
in opposite directions. Sign-off's static IR check uses the same figure, so it sees macro
currents of 1.8 times their Liberty figure and cell currents of about a quarter of those
at full load.

Limits of the figures
---------------------

- The gate-level runs have no cell delays, so glitch power is left out.
- The clock net from the ``clk`` pin to the first buffer has no driving cell and is not
  counted.
