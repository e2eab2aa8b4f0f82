Equivalence job on a bad netlist
================================

Source: RTL at commit 5d69250, ``tools/equivalence.sh`` in the uncommitted working tree.

The job proves the synthesized netlist equal to the RTL in 22 to 31 s, and the netlists of
global placement and placement (scan flops, port and repair buffers, taps) in 27 to 36 s.
To see it fail, one XOR2 of the synthesized netlist (``_059956_``) was turned into an
XNOR2 in a copy, and the job run on that copy with a wall budget of 3,600 s::

    [eqcheck] diagnosis: no trace: no run was found that reaches a case in which the designs part
    [eqcheck] Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The job exits with 2 after 803 s, which make takes as a failure. Naming the resets
(``rst_n`` and ``presetn`` at 0) made the good netlist pass in 22 s, but the bad one was
still searching after 30 minutes and was stopped, so the job keeps the stronger claim
without a reset. The wall budget is now 900 s, so that a netlist that cannot be matched
fails within a quarter of an hour in CI.

======================  ==========  =========  ========
Netlist                 Verdict     Exit code  Time
======================  ==========  =========  ========
synthesized             EQUIVALENT  0          31 s
global placement        EQUIVALENT  0          27 s
placement               EQUIVALENT  0          36 s
one XOR2 made XNOR2     no answer   2          803 s
======================  ==========  =========  ========

Not seen: a counterexample trace (exit 1) for such a change; the search gave up before it
found the state in which the designs part.
