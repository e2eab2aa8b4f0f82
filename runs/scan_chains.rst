Scan chains and the shift test
==============================

Source: RTL at commit f299cc8, flow in the uncommitted working tree. Run: ``make
ci-flow`` (the stitching stage takes 4 s on 8 threads), ``make scan-shift`` on the
stitched and the final netlist (2 minutes on 4 simulator threads the first time, seconds
once the simulator has the cell models built) and ``make equivalence`` on both.

Stitching
---------

The stitching stage runs on the global placement. It finds the clock port behind every
scan flop through buffers and clock gates, which gives 16,193 flops on ``clk`` and 87 on
``pclk``. Chain 15 takes the 87 ``pclk`` flops first and is filled up with ``clk`` flops.
The other ``clk`` flops fill four bands from south to north, each cut into four regions
of equal count, so the 16 chains hold 1,017 or 1,018 flops each::

    Scan: 16280 scan flops, 87 of them on pclk
    Scan: chain 15 passes from pclk to clk through scan_lockup_15 after u_apb_bridge.end_ready$_DFF_P_
    Scan: 16 chains of 1017 to 1018 flops
    Scan: scan_en level 0, 846 buffers for 16568 loads

Within a region the flops of one clock gate stay together, each group a serpentine
through strips of ten rows. A DLLx1 latch, open while ``pclk`` is low, sits where chain 15
passes from ``pclk`` to ``clk``. It is the only latch of the design. Each second stage of
a synchronizer follows its own first stage, so no chain ends on a first stage and nothing
else reads one. The reset synchronizers have no scan twin and stay off the chains.

``scan_out[k]`` is the last QN of chain k ANDed with ``test_mode``. The RTL ties
``scan_out`` low, and with the gate it stays low in functional mode, so the four-state
reset check finds it known whatever the last flop holds. The first version of the gate
took ``scan_en``, which made a path from ``scan_en`` to ``scan_out`` that the 5 ns shift
budgets of the two ports could not carry (see "First sign-off run"). ``test_mode`` is
held through the whole test and is constant in both modes.

Synthesis and placement had left ``scan_en`` behind a string of inverters. The stage
removes them and builds a tree by location with three levels of BUFx4 of 24 loads each
(16,280 flops and 288 clock gates).

Ordering the flops of one gate together came after the first clock tree. With a plain
serpentine, 1,238 SI pins missed hold before repair, and hold repair added 7,156 cells
(with a clock fault of its own, see "First route").

Shift test
----------

``scripts/scan_shift_sim.py`` writes a bench that shifts a random pattern into all 16
chains at once with ``scan_en`` and ``test_mode`` high and both clocks at 100 MHz in phase,
from an unknown start. A bit must leave chain k exactly ``length[k]`` edges after it
entered, inverted when the length is odd (every link goes through QN), and the output
must still be unknown one edge earlier. The lengths come from the stitching stage.

The first bench drove ``scan_in`` low before its first edge, which shifted a known bit in
ahead of the pattern, and every chain was reported as known too early. ``scan_in`` now
starts unknown.

To see it fail, the SI pin of ``g_port[1].u_buffer.u_staging.g_entry[1].data_q[34]`` was
tied low in a copy of the first stitched netlist (chains in plain serpentines)::

    chain  2: 1018 flops, 34 of 64 bits out BROKEN, first wrong bit 1
    FIGURE scan_chains_broken 1
    FAIL scan shift through 16 chains, 1 broken

==============================  ========  =========  =========
Netlist                         Verdict   Broken     Exit code
==============================  ========  =========  =========
first stitched                  PASS      0 of 16    0
first stitched, SI tied low     FAIL      1 of 16    1
final (routed, with fillers)    PASS      0 of 16    0
==============================  ========  =========  =========

Equivalence
-----------

The equivalence job holds ``scan_en`` at 0 and takes ``scan_out`` off both sides. It
proves the stitched netlist equal to the RTL in 27 s and the final netlist in 32 s, the
lockup latch and the output gates included::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    assuming inputs held at constants: scan_en=0

Floorplan check
---------------

The chain rule of ``scripts/check_floorplan.tcl`` ran for the first time and found
every chain broken, because it followed the first buffer on each QN net into the
functional logic. It now searches each chain net through buffers, the lockup latch and
the ``test_mode`` gate for exactly one SI pin, and passes all 16 chains of 1,017 to 1,018
flops on the stitched and the final DEF. With the SI pin of
``g_port[0].u_buffer.u_staging.g_entry[3].data_q[36]`` taken off its net in a copy of
the stitched DEF, it fails and exits with 1::

         chain  1: 141 flops, broken
    FAIL scan-chains            15 of 16 chains run from scan_in to scan_out
    CHECK FAIL (1 rules)

On the routed DEF the check read signal wires for the first time and stopped in the
keep-out rule, which asked each wire for a box that this OpenROAD returns as an optional
value (``invalid command name "..._p_std__optionalT_odb__Rect_t"``). The layer rule's
decoder loop also waited for opcode 11, a routing rule, where the end of a wire is 12.
Both rules now walk each wire segment by segment, and the check passes on the final DEF
in 2.5 minutes.
