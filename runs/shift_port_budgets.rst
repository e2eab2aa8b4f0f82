Port budgets in shift mode
==========================

Source: uncommitted working tree. Run: ``signoff run --early`` on the placed DEF, first of
the bring-up netlist, then of the RTL with a copy of the sign-off configuration.

Cause
-----

The first shift-mode SDC gave the functional ports the same delays as in functional
mode, and the early run failed them, because the locked limits give port budgets for
``func`` only::

    fail input_delay/shift: ... ing0_data[0] ... no [[timing.port]] gives input_ns (the SDC has [0, 0.366] ns as written at SS)
    fail output_delay/func: ing0_ready, ing1_ready ... no [[timing.port]] gives output_ns

Taking the delays out of shift mode failed ``constrained`` instead, with 1,655 inputs and
1,604 outputs unconstrained.

Fix
---

Both modes keep the delays of every port, and the sign-off configuration must add the
entries below, which name budgets for modes and ports that the limits leave open. The
values are those of functional mode, since the outside logic does not change with the
scan clock; the ready outputs take the ingress budget of 366 ps, as their shims sit
beside the ingress demultiplexers.

.. code-block:: toml

    [[timing.port]]
    name = "ing*_ready"
    modes = ["func"]
    output_ns = [0.0, 0.366]

    [[timing.port]]
    name = "ing*"
    modes = ["shift"]
    input_ns = [0.0, 0.366]
    output_ns = [0.0, 0.366]

    [[timing.port]]
    name = "egr*"
    modes = ["shift"]
    output_ns = [0.0, 0.411]

    [[timing.port]]
    name = "apb_*"
    modes = ["shift"]
    input_ns = [0.0, 5.0]
    output_ns = [0.0, 5.0]

    [[timing.port]]
    name = "scan_*"
    modes = ["shift"]
    input_ns = [0.0, 5.0]
    output_ns = [0.0, 5.0]

================  ==========  =========  ===========
Early check       Before      Without    With the
                              delays     entries
================  ==========  =========  ===========
sdc               FAIL        PASS       PASS
constrained       PASS        FAIL       PASS
================  ==========  =========  ===========

With the entries the early run of the RTL passes lock, placement, exceptions, constrained
and sdc (9 minutes). The scan ports drive nothing before stitching, so their delays are
not judged yet.
