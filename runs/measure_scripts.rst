Measurement scripts on bad inputs
=================================

Source: uncommitted working tree on commit 5d69250. Each measurement script was run once on
a bad input made by hand under ``build/measure/bad`` and once on an input that must fail on
its figure. Every script prints ``ERROR:`` and ``FAIL`` and exits with 2 when it cannot read
its input, and exits with 1 when the figure misses its target.

Netlist scripts
---------------

``gated_flops.py`` and ``vt_share.py`` share one reader of flat Verilog. A netlist cut at
2 MB, an empty file, a missing file and a netlist with an ``always`` line each stop it::

    ERROR: build/measure/bad/truncated.v: file ends inside a statement
    ERROR: build/measure/bad/empty.v is empty
    ERROR: cannot read missing.v: No such file or directory
    ERROR: build/measure/bad/stray.v:101: cannot parse 'always'

The first run on ``stray.v`` printed ``instance @ has a connection by position``, which
named the wrong fault. The reader now refuses behavioural keywords and instance names that
are not identifiers, and the message above is from the second run.

With the 348 clock gates of the synthesized netlist renamed to ``AND2x2_ASAP7_75t_R``, no
flop traces back to a gate and the script stops on the unknown clock source::

    clock from other logic 17086
    ERROR: 17086 flops have a clock that is neither a gate nor a port, first g_egress[2].u_egress.egr_data[0]$_DFF_P_ on _019077_
    FAIL

With the flops renamed to ``DFFHQNx1_ASAP7_75t_Q``, ``vt_share.py`` refuses the cell::

    ERROR: build/measure/bad/unknown_cell.v:61219: cell DFFHQNx1_ASAP7_75t_Q of g_egress[2].u_egress.egr_data[0]$_DFF_P_ is neither a kit cell nor a macro of design.json

Macro enables
-------------

``macro_idle.py`` on the RTL dump of the ``two_port`` run, with that run's own window, finds
the enables of the two provisioned ports and of the active table bank::

    enabled: xsw_tb.dut.g_port[0].u_buffer.u_payload.u_ram.ce_in 1 at 19893.1 ns
    enabled: xsw_tb.dut.u_slot_table.u_bank1.u_ram.ren_in 1 at 19893.7 ns
    FIGURE macro_enables_at_idle 5
    FAIL macro enables at idle 5 (target 0)

The idle dump cut at 300 kB ends before the window, and a VCD given without a window is
refused::

    ERROR: build/measure/bad/idle_truncated.vcd ends at 9 ns, before the window ends at 3836 ns
    ERROR: a VCD needs --log or --from-ns and --to-ns

Power ratios
------------

``power_ratios.py`` stops before any sta session when an activity file is missing or cut,
and on a report that lacks one of the power groups::

    ERROR: build/measure/bad/empty_folder/idle.saif is missing or empty
    ERROR: build/measure/bad/activity/idle.saif: file ends inside a group or has an unreadable count
    ERROR: build/measure/bad/reports/two_port.power.rpt has no power line for Clock

The first sta run on the simulator's own activity file annotated only 177,522 of 234,578
pins. The simulator escapes the dots and dollar signs of the flat instance names, which sta
does not match, and it writes no instance for the kit's own cells (all 348 clock gates were
left out). The script now gives every pin the activity of its net at the top level, and all
pins are annotated. A run with less than 95% of its pins annotated fails.

Reset check
-----------

``reset_x_check.py`` refuses a log that lacks a phase or the end mark::

    ERROR: build/measure/bad/reset_x_truncated.log is incomplete (missing phases: apb_reset, end mark missing)

The reset testbench takes ``+early`` (``RESET_X_PLUSARGS=+early tools/bench_runs.sh
reset_x ...``) to sample the outputs once at 0.1 ns, before any clock edge. Both runs fail
as they must. On the RTL every control output except ``scan_out`` (15 bits) is unknown
there, because the synchronizer's ``negedge arst_n`` sees no edge at time zero. On the synthesized
netlist ``ingN_ready``, ``apb_pready`` and ``apb_pslverr`` are already low, since the
reset flop's model acts on the level of ``RESETN``, and seven outputs are unknown::

    in_reset       9 samples, 7 unknown
      in_reset: egr0_valid unknown in 1 of 9 samples
      in_reset: egr_sof unknown in 1 of 9 samples
    FAIL unknown control outputs after reset 7 (target 0)

Summary
-------

=====================  ====================================  =======  =========
Script                 Input                                 Verdict  Exit code
=====================  ====================================  =======  =========
gated_flops.py         netlist cut at 2 MB                   error    2
gated_flops.py         empty or missing netlist              error    2
gated_flops.py         ``always`` line in the netlist        error    2
gated_flops.py         clock gates renamed to AND2           FAIL     1
vt_share.py            unknown cell name                     error    2
macro_idle.py          ``two_port`` dump and window          FAIL     1
macro_idle.py          dump cut before the window            error    2
power_ratios.py        missing or cut activity file          error    2
power_ratios.py        report without the Clock line         error    2
reset_x_check.py       log without the last phase            error    2
reset_x_check.py       ``+early`` on RTL and on the netlist  FAIL     1
=====================  ====================================  =======  =========

Not tried: a dump in which an enable rises only inside an instance that the script does not
recognise as a macro. The script counts the macros of each kind and fails when it finds
fewer than 6, 6 and 2, which covers that case without a run.
