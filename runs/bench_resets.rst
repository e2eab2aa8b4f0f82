The resets run and the two RTL faults behind it
===============================================

Source: RTL at commit c8af0b1 (the fix) against e4e0300 (before). Runs s2_bench
(``signoff run signoff/xsw.toml --only lock,design,bench``) and s2_cm (``--only
coverage,mutants``, six jobs), both on c8af0b1.

Until c8af0b1 the bench's ``+test=resets`` run failed, and we kept it failing
as a listed miss. It stopped at two different places, depending on the random
start of the simulator::

    APB write to 00000324 across a core reset not answered with pslverr
    egr0 in slot 2: expected idles from ingress 1, got valid 0

Write across a short core reset
-------------------------------

The bench opens a write, and ``rst_n`` falls about 9 ns after ``apb_penable``
for four ``clk`` cycles. We traced the bridge and the core half cycle by cycle.
The bridge was still releasing the previous access, so it launched the write
just after ``rst_n`` fell. Its two-flop synchronizer sampled the core reset at
two ``pclk`` edges 10 ns apart and never saw the 6 ns pulse. The request rose
after the core had left reset, and the core executed it as a fresh one.

Catching the pulse in flops that the core reset clears at once was not
enough. The bridge then learned of the reset two ``pclk`` edges late, raised
the request in between, and the core executed it before the bridge abandoned
it with ``apb_pslverr``. That is the DR-6 contradiction again. The fix that
passed has three parts:

- the core reset clears two catch flops in the ``pclk`` domain at once, and
  their output is synchronized again before the bridge reads it,
- a transfer that sees that status low at any edge, from its setup phase to
  its end, ends with ``apb_pslverr``,
- the synchronized status crosses back to the core, which after its reset
  executes no request until it has seen the status low and then high.

The bridge's unit test gained 40 short resets in the setup phase and first
wait state. It passes, with none of those writes executed.

Table kept through a core reset
-------------------------------

The last step of the run resets the core, loads only the entries that the
shadow bank does not already hold, and swaps. The macros keep their contents
through ``rst_n``, but the per-slot grant flags were reset, so no slot was
read and every granted slot sent idles. The flags describe what the banks
hold, so they now have no reset, like the macros. A BIST start still clears
them, and a bank still becomes valid only through a swap.

Results
-------

==============================  =================  ==================
Check                           e4e0300            c8af0b1
==============================  =================  ==================
bench runs passing              9 of 10            10 of 10
``+test=resets``                fails              passes
bridge unit test                passes (old test)  passes (40 more)
coverage, lines and branches    not run            passes (90% bars)
mutants                         not run            passes, 10 survive
==============================  =================  ==================

The run s2_cm left eight branches unreached (``coverage/uncovered.txt``),
among them the default arms of two state machines and the ``test_mode`` arm of
the reset synchronizer. Ten mutants survived there. The bench run ``mesh``
(commit f6a9b06) catches nine of them: 29 of 30 and 20 of 20 in a
``--only coverage,mutants`` run on that bench. The last one inverts the first
stage of the core's copy of the bridge's reset status. It only lets the core
arm one status edge early, while the bridge raises no request in that window,
so no test at the ports can see it, and it stays a listed survivor.
