Power on the extracted wires
============================

Source: scripts of the uncommitted working tree on commit 573de54, on the routed layout of
commit 573de54 (``build/flow/final.v`` and the router-side extraction
``build/flow/eco.spef``). The activity files are those of the last gate-level runs on that
netlist, copied to ``build/power/measure/final``. Three fresh runs of the testbench on the
netlist gave byte-identical files. Each timer session ran on one thread::

    make power-ratios MEASURE=build/power/measure POWER_SPEF=build/flow/eco.spef

The whole target took 7 min 10 s.

Cause and change
----------------

The ratios in the README (13.61% and 43.39%) came from a timer session that read no
parasitics, so every net counted only its pin loads, the clock nets included. The power
script now reads the extraction named by ``POWER_SPEF`` (default
``build/flow/final.spef``). It stops when that file is missing or names another design,
and it counts the nets that carry extracted wires from the timer's own annotation report.
Of the 74,690 driven nets, 1,272 drive nothing and have no wire (unused carry outputs of
adders, ``clkbuf_leaf_117_clk``, ``clkbuf_leaf_118_clk`` and ``rebuffer3872``). These are
listed apart, and at least 99.9% of the rest must be annotated. The bar on pins with
activity from the run went from 95% to 99%. The script now also prints every power group
of the timer, the macros at their Liberty figures and at the full-access figures of
``flow/settings.tcl``, and the share of pins and nets with activity.

::

    workload  extracted wires on 73418 of 73418 driven nets with a load (100.00%), 1272 outputs drive nothing; timer's pins annotated from the run 100.00%
    workload  cells   23.569 mW: clock tree 4.482, registers 8.268, combinational 10.698, leakage 0.121; macros 49.091 mW at Liberty, 41.000 mW at full access
    PASS idle at 11.63% of full load (limit 15%)
    PASS two_port at 40.65% of full load (limit 45%)

================  ==================  ==================
Figure            Without wires       With extracted
                                      wires
================  ==================  ==================
full-load cells   17.605 mW           23.569 mW
two-port cells    7.639 mW            9.581 mW
idle cells        2.396 mW            2.741 mW
idle ratio        13.61%              11.63%
two-port ratio    43.39%              40.65%
================  ==================  ==================

Both ratios pass with more margin than before, because the wires add 5.96 mW at full load
and only 0.35 mW at idle. The split of each run and the macro figures are in "Power"
(``doc/power.rst``).

An OpenROAD session that read the routed DEF instead of the netlist, with the same
extraction and activity, gave the same full-load groups to the last digit. With the stock
fakeram views both timers give the macros no switching power.

Sign-off's figure
-----------------

Run 2 reports 97.3 mW, of which 90.8 mW are macros. Its power scripts
(``power/power.tcl``) read the typical Liberty and sign-off's own extraction of the final
database. The activity covers the whole ``workload`` run, 0 to 25,818 ns. The macros count
their Liberty power (49.85 mW in ``power/instances.tsv``) plus the ``macro_mw`` of the
sign-off configuration (41.0 mW), which sign-off adds to each instance. The cells count
6.48 mW, against 23.57 mW in the full-load window, because most of the run is reset,
set-up over the register bus and read-back. The figure therefore counts the macros twice
and the cells at a quarter of full load. The static IR check of run 2 used the same figure.

Bad inputs
----------

Each was run once with ``make power-ratios``, in the order below, and exited with 2:

- ``POWER_SPEF`` naming a file that does not exist
- an extraction of another design (the gcd example of the flow scripts, on asap7)
- ``eco.spef`` cut after its first 7,341 nets, a tenth of them
- the idle activity with every 30th net removed.

::

    ERROR: the parasitics build/power/bad/missing.spef are missing or empty
    ERROR: build/power/gcd/results/asap7/gcd/base/6_final.spef is the extraction of gcd, not of xsw
    ERROR: only 10.00% of the nets of idle have extracted wires (at least 99.9%), first without: _053490_/Y, _053491_/Y, _053492_/Y
    ERROR: build/power/bad/thin/final/idle.saif gives 274348 pins their activity and misses 5390

The cut extraction passed the header check and failed only on the timer's count, after
the three sessions had run (6 min 9 s). The thinned activity misses 1.9% of the pins, which
the old 95% bar would have let through.

Not checked
-----------

- ``build/flow/final.spef``, which did not exist in ``build/flow`` when this ran. The
  figures will be measured again on it.
- Glitch power, since the gate-level runs have no cell delays.
- The net from the ``clk`` pin to the first clock buffer, which has no driving cell.
