Reasons of the timing exceptions
================================

Source: uncommitted working tree. Run: ``make early`` on the global placement of the RTL
at commit 5d69250 (7.6 minutes).

Each pair of ``set_max_delay`` and ``set_false_path -hold`` for the resets and the two
directions of the clk and pclk crossing stood under one comment block. The early run
takes a comment as the reason of the pair right below it only, so the second pair of each
file had none::

    FAIL  exceptions   2 of 3 items passed
            fail reasons: 2 of 11 exceptions have no reason (a comment of three words or more
            right above or after it, or -comment): set_max_delay at constraints/resets.tcl:7,
            set_max_delay at constraints/crossings.tcl:8

Each pair now has a comment of its own: ``rst_n`` and ``presetn`` in ``resets.tcl``, and
pclk to clk and clk to pclk in ``crossings.tcl``. The bounds did not change.

The same run failed ``sdc`` on the port budgets that the sign-off configuration does not
name yet (see ``shift_port_budgets.rst``), and noted that ``design.json`` lists
``constraints/shift.sdc`` under ``flow.sdc``, which the main mode does not read.
