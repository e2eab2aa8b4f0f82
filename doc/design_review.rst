Manosque-XSW design review
==========================

The plan of Manosque-XSW was reviewed before any design work, with only the
requirements and the plan to go on. Concrete cases were worked through it step
by step and its budgets were recomputed, and only faults with a failing case
were kept. Serious findings would have lost or corrupted data, missed a target
or failed sign-off. Minor ones were errors in the plan's reasoning or a cost in
service.

Each fix is now part of the design specification. Bench runs are named as in
the run list of the testbench README (tb/), and the names may still change
there. Checks marked planned do not exist yet. Where a run has not passed, the
row says so, and the open item stands in the sign-off pending list.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - Serious
     - The root clock gate took its enable from the current slot read only.
       With a two-port table granting slots 0, 3 and 6 and nothing in 1 and 2,
       the gate is closed at the edges that should move slot 0's beat into T4
       and T5, and the egress sends a stale beat. Every beat of such a table is
       lost. A table with a grant in every slot hides the fault.
     - The root gate covers the read-path registers only. Its enable is the OR
       of the grant flags of the slots in flight, kept in a shift register
       beside the gate. Every stage carries a valid bit.
     - ``+test=two_port`` and ``+test=swap`` (one 2.5G client in one slot),
       with every beat compared with the model
   * - DR-2
     - Serious
     - Per-port gates froze the valid bits. With egress 1 granted in slots 0,
       3 and 6, ``egr1_valid`` stayed high through the gated edges and showed
       a beat in all 112 slots. A frozen read request lost 28 of 120 beats in
       a cycle model.
     - A valid flop's enable is its input valid OR its own value, so it can
       fall.
     - Every run counts valid beats per egress and frame against the granted
       slots, ``+test=two_port`` in particular
   * - DR-3
     - Serious
     - Write-side gates cannot come from the slot table. A beat for queue
       (0, 1) that arrives while ingress 0 is granted toward egress 3 would
       never move the tail. Leaving the FIFO and pin registers ungated instead
       puts 54% of the flops outside any gate, against the 95% target.
     - Three enable sources: the slot table for the read side,
       ``ingN_valid`` and the write pointer for the write side, the arbiter's
       write decision and APB strobes for the rest.
     - ``+test=two_port`` (arrivals in ungranted cycles), gated-flop script
       ``scripts/gated_flops.py`` (99.29% on the synthesized netlist)
   * - DR-4
     - Serious
     - Gated flops never saw the synchronous reset. At power-up with no valid
       table every enable is low and ``egrN_valid`` stays unknown. A reset in
       mid-traffic leaves queue pointers non-empty, and stale beats leave
       after it.
     - The synchronous reset is ORed into every gate enable.
     - ``+test=resets`` (core reset in mid-traffic; fails on the RTL and is
       listed open), four-state reset simulation ``scripts/reset_x_check.py``
       (no unknown control output on RTL and netlists), sign-off gate-level
       simulation from all ones (passed in the first whole run)
   * - DR-5
     - Serious
     - Ports accepted transfers in reset. With a plain two-flop synchronizer,
       ``rst_n`` falling after edge 0 drops ``ingN_ready`` only at edge 3, so
       beats at edges 1 and 3 are taken and lost. The bridge likewise took
       accesses for two ``pclk`` edges after ``presetn`` fell.
     - Reset synchronizers assert at once and release after two edges, and
       their outputs block ``ingN_ready`` and the bridge without a clock edge.
     - ``+test=resets`` (transfers around both reset edges, an access in the
       first cycle after each reset)
   * - DR-6
     - Serious
     - An APB write whose request straddled a short core reset was executed
       after the reset although the host had been answered with
       ``apb_pslverr``.
     - The acknowledge carries an error bit. A request that the core finds
       raised when it leaves reset is answered with an error and not
       executed. The bridge catches the core reset in flops that the reset
       clears at once, so a reset shorter than a ``pclk`` period is seen, and
       the core executes no request until it has seen the bridge's reset
       status low and high again (see B-1 below).
     - ``+test=resets`` (write straddling a short core reset, then read
       back); the bridge's unit test (short resets before and after the
       request rises)
   * - DR-7
     - Serious
     - A slot-table macro stayed enabled at idle. Stopping traffic by swapping
       in an empty table left the active bank read in every cycle.
     - Grant flags per bank, now one per slot so that they stay exact. The
       bank is read only when the slot's flag is set, the table is valid and
       some port is enabled.
     - ``+test=idle``, with ``scripts/macro_idle.py`` checking every macro
       enable low in its activity (none enabled on RTL and netlist)
   * - DR-8
     - Serious
     - Cell budget. The plan's lines gave 48,000 cells before buffering.
       Crossbar and egress need about 11,000, hold buffers at the 2,148 macro
       inputs 6,000 to 11,000, and the APB inputs with 300 ps hold
       uncertainty about 1,600, so 59,000 to 64,000 against about 50,000.
     - The lines are budgeted. The ``pclk`` domain is kept to the handshake,
       macro clock pins hang on the register tree and delay cells are allowed
       for hold. NMON is set from the first synthesis, and the planned size
       is corrected if still off.
     - Cell counts at first synthesis and after placement in the run
       records "First synthesis of the RTL" and "Monitor count": NMON is 12,
       and the placed block still holds 60,960 cells
   * - DR-9
     - Serious
     - The parity check between T4 and T5 does not fit. Clock-to-Q, wire, 6:1
       select, XOR tree, fan-out, substitution and setup add to 847 ps, and to
       916 ps with OCV and uncertainty, against 914 ps. A 264-bit crossbar
       also has no room for the parity bits.
     - Parity is checked as the beat leaves the buffer (T3 to T4), and one
       error flag crosses a 265-bit crossbar.
     - Placed timing at SS for both stages (sign-off timing, from the first
       placement), ``+test=parity`` (error blocks on the right egress)
   * - DR-10
     - Serious
     - The IR budget has no margin. At 1.25 times full load (about 126 mW on
       57,000 um2, 2.2 W/mm2) with one bump per rail every 4,608 um2, the
       kit's measured cases scale to 2.5 to 3.3% against 3%.
     - Wide M8 and M9 meshes at a tight pitch, via stacks on all four sides
       of the keep-out, bumps modelled as source points on the M9 straps
       under their pads, IR analysed on the first placed design.
     - Early IR run on the placed design (``make ir``: 1.59% VDD and 1.76%
       VSS, estimate), sign-off ``ir`` check (errored in the first whole run,
       listed open), full-load IR map (planned)
   * - DR-11
     - Minor
     - The pipeline table charged the wire from the middle band to the buffer
       to the stage after the request register and counted six edges.
     - The wire is in T1 to T2, the grant is registered at the buffer, and
       the crossbar sits between T4 and T5, five edges in all.
     - Every run checks the five-cycle latency against the model
   * - DR-12
     - Minor
     - Changing one queue's region stopped both of its ports, about three
       frames of every client on them.
     - Per-queue enables.
     - ``+test=queues`` (one queue added and one removed while the
       others keep every beat)
   * - DR-13
     - Minor
     - The reason given for the 17-bit stamp was wrong, since 15 bits cover
       28,672 cycles. A beat left in an ungranted queue past 131,071 cycles
       is judged modulo 2^17.
     - Reason corrected, and the limitation is stated in the specification.
     - No test. Listed under the specification's known limitations.
   * - DR-14
     - Minor
     - The four-entry FIFO had no spare entry when a beat must wait one more
       edge after capture (backlog of four in the plan's search).
     - The backlog search is repeated for the RTL's write timing before the
       depth is frozen, and an overflow is dropped and counted.
     - model/backlog_search.py, ``+test=overflow`` (an illegal table
       overflows and is counted)

Second review
-------------

A second review found six more cases by reading the plan and the requirements.
Nothing was run for them, and the cycle counts in them were worked by hand. All
six held for the plan. Each is now designed in, with the outcome specified in
Manosque-XSW interface.

.. list-table::
   :header-rows: 1
   :widths: 7 9 36 26 22

   * - ID
     - Severity
     - Case
     - Outcome
     - Covered by
   * - R2-1
     - Serious
     - The 40-read limit at a table swap. Counted per table, it lets table A
       grant ingress 0 two slots in three over slots 52 to 111 and table B
       the same over slots 0 to 59. For 120 cycles the buffer then has one
       free cycle in three against five arrivals in 14, and a beat is dropped
       near cycle 107. Counted over any 112 slots across the seam, it forbids
       moving a 100G port's grant from slot 5 to slot 4.
     - Per ingress, at most two reads in any three slots and nine in any 14,
       cyclic and across every seam, and 40 per table (interface, Traffic
       rules). The backlog search covers two tables and their seam.
     - model/backlog_search.py (at most three beats staged; it finds an
       overflow without the rule of nine in 14), the model's table rule
       check, ``+test=overflow``
   * - R2-2
     - Serious
     - An APB reset during a write. The core took address and data straight
       from the pins, two to three core cycles after the request. When
       ``presetn`` falls just after the request rises, the master clears its
       pins and the core writes a wrong value or a wrong register. A bench
       that holds the pins through ``presetn`` passes.
     - Address, data and direction are held in ``pclk`` flops that
       ``presetn`` does not reset, from before the request until the
       acknowledge is low again. The access completes as presented.
     - ``+test=resets`` (a write cut by ``presetn``; the bench clears psel and
       penable with ``presetn`` but not yet the address and data, so the case
       is only partly shown, and the run fails elsewhere and is listed open)
   * - R2-3
     - Serious
     - A table write while a swap is pending lands in the bank about to go
       live, so one frame and every later one mixes two tables. Tests that
       wait a frame after each swap pass.
     - A pending state, visible in ``TABLE_STATUS``, that lasts through the
       boundary cycle. Table writes are rejected with ``apb_pslverr`` and
       leave both banks unchanged.
     - ``+test=swap``
   * - R2-4
     - Serious
     - A queue disabled with ten beats of client A and enabled again for
       client B on the same route and region sends A's beats as B's. B runs
       at its granted rate, so the backlog never drains and a 5G client keeps
       about 560 extra cycles of residence. Tests that rewrite the region
       before enabling pass.
     - Clearing a queue's enable empties it, staged beats included, so an
       enabled queue always starts empty.
     - ``+test=queues``
   * - R2-5
     - Serious
     - With one 5G client in slots 10 and 66, slot 0 has no beats, and an
       ``egr_sof`` flop gated by the grant valids never rises. Downstream
       cannot tell slot 10 from slot 66. The full-load table grants every slot
       and hides it.
     - ``egr_sof`` pulses in slot 0's output cycle of every frame while a
       table is valid, whatever the grants, and its flops have an enable
       independent of the grant valids.
     - ``+test=swap`` (a table whose slot 0 has no grant)
   * - R2-6
     - Serious
     - BIST started with beats queued and a table active zeroes every macro
       but leaves pointers and grant flags as they were. Traffic then stops
       behind a bank marked loaded, or zeroed entries leave with sync header
       00, which even parity would pass. Tests that run BIST straight after
       reset pass.
     - A start is accepted only with every port disabled and the read
       pipeline and staging FIFOs empty. It empties all queues, marks the
       table invalid and clears swap pending. Parity is odd.
     - ``+test=bist`` (refused while a port is enabled, table invalid and
       queues empty afterwards)

Findings of the bench
---------------------

After the reviews above, three more faults were found in the RTL. The
self-checking bench found the first two. The third was found with a separate
testbench at the pins, and the bench now has a run for it. All three were
fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B-1
     - Serious
     - A write whose transfer is open when a core reset of four ``clk``
       cycles comes. The bridge sampled the core reset with a plain two-flop
       synchronizer, so a reset shorter than a ``pclk`` period could pass
       unseen, and a request raised just after the core had left reset was
       executed while the host expected an error. With the reset caught, the
       bridge still learned of it two ``pclk`` edges late, so the request
       could be executed and then answered with ``apb_pslverr``: the DR-6
       contradiction again.
     - The core reset clears two catch flops in the ``pclk`` domain at once,
       whose output is synchronized again; a transfer that sees the reset
       status low at any edge ends with ``apb_pslverr``. The status goes back
       to the core, which after its reset executes no request until it has
       seen the status low and then high: a request raised before the bridge
       knew of the reset is answered with the error bit and not executed.
     - ``+test=resets`` (write straddling a short core reset); the bridge's
       unit test (40 short resets in the setup phase and first wait state)
   * - B-2
     - Minor
     - The interface kept the macro contents through a core reset but
       cleared the per-slot grant flags, so a table kept in a bank was never
       read after a swap unless software wrote every entry again. Software
       that relied on the kept table sent idles in every granted slot.
     - The grant flags describe the entries held in the banks and are kept
       with them: they have no reset, and only a BIST start clears them. A
       bank still becomes valid only through a swap.
     - ``+test=resets`` (a core reset, then a swap of the kept table with no
       entry written again)
   * - B-3
     - Serious
     - A write whose setup phase sees the bridge's reset status low, with the
       status rising at the very edge that takes the access. The bridge ended
       the access with ``apb_pslverr`` after one wait state, because a core
       reset had been seen during the transfer, but in the same state it
       raised its request, because it looked only at the current status. The
       core had armed by then and executed the write, and its acknowledge
       gave a second ``apb_pready`` that could end the next access without a
       wait state and with the wrong response. A write of 0x102 to
       ``MON_BOUND[1]``, started two ``pclk`` edges after the end of a 30 ns
       core reset, was answered with ``apb_pslverr`` and read back as 0x102.
     - The bridge raises its request only for an access that it does not
       reject, so one condition decides both the response and the request.
     - ``+test=bridge_race`` (core reset releases swept in ``clk`` steps
       against a write, every write read back, ``apb_pready`` checked outside
       the access phase in every run), which fails at ten of its 90 steps on
       the old bridge; the bridge's unit test (180 releases in 500 ps steps)

Review of ECO 1
---------------

ECO 1 adds sideband parity injection (``PERR_INJECT`` bits 13:8, from release
1.2) as a patch on release 1.1 and a script on its routed database. The cases
below were found by working the change through the interface and the ECO
script, and two of them by the equivalence tool on the first ECO netlist. The
runs named here are those of the patched copy's bench, in which
``+test=parity_inject`` replaces ``+test=parity`` and keeps its sequence.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1-1
     - Serious
     - A beat of a queue that was emptied while it was staged takes its write
       edge but is not stored. A bit that cleared at every write edge, as the
       staging FIFO's pop does, is used up by that beat, and no beat ever
       fails: software would take the check for broken.
     - The bit clears at a stored beat only, on the same store enable as bits
       5:0, and the interface says so.
     - ``+test=parity_inject`` (four beats discarded and one dropped for a
       full FIFO, then the next stored beat takes the bit); faults 05, 06 and
       12 of ``signoff/xsw_eco1.toml``
   * - E1-2
     - Serious
     - The ECO can only invert bit 33 at the sideband memory's pin, which lies
       after the BIST multiplexer. With a bit pending when BIST starts, BIST
       writes its background with bit 33 inverted, and that port's sideband
       memory fails.
     - The inversion at the pin is gated by the BIST busy flag, as the RTL's
       inversion stands before the multiplexer.
     - ``+test=parity_inject`` (bit of buffer 4 pending across BIST, which
       passes); the equivalence proof of ``make eco1``; sign-off ``equiv``
       and ``rtl``
   * - E1-3
     - Serious
     - The first ECO netlist ORed the read-back into the D input of
       ``u_regs.ack_rdata[13:8]``, behind the register's synchronous reset.
       At the first edge of a core reset, with a read of ``PERR_INJECT`` in
       flight and a bit set, the register loaded a one where the RTL loads
       zero. The equivalence tool left these six points undecided.
     - The read-back term also takes the core reset, rebuilt from the reset
       synchronizer's second stage and, in test mode, the pin.
     - ``make eco1``: the ECO netlist proved equal to the patched RTL
   * - E1-4
     - Minor
     - A write of ``PERR_INJECT`` at the edge that stores a beat. A next state
       written with the self-clear first loses the write, and the next beat
       goes unmarked.
     - The new register takes the payload register's own next-state gates,
       with its data bit and its own value in place of theirs, so the write
       wins for both kinds.
     - ``+test=parity_inject`` (16 writes at varying phases under 100G
       traffic, each of which must mark exactly one beat); fault 04
   * - E1-5
     - Minor
     - A beat with both injections. Inverting the sideband bit on bit 25, the
       lane 0 parity bit, cancels the payload injection, and the beat leaves
       clean.
     - Bit 33 is inverted. The lane and header checks are ORed into one
       parity error, which counts once.
     - ``+test=parity_inject`` (0x404 on one beat: one error beat,
       ``PERR_CNT[2]`` = 1); fault 02
   * - E1-6
     - Minor
     - The new branch from the BIST busy flag to bit 33 of the sideband
       memory has none of the old write data's delay cells. On the ECO's first
       route it missed the memory's 50 ps hold by 16 ps at FF at port 0.
     - One delay cell in each port's new branch.
     - Sign-off ``slack`` (hold at FF) on the ECO layout

Review of the release 1.3 plan
------------------------------

Release 1.3 writes ECO 1 into the RTL, adds a metal revision field to ``ID`` and places
spare cells, so that later fixes can be made in metal alone. The plan was reviewed with
only the requirements, the plan and the released design's documents and records (R13-1 to
R13-6). The rows from R13-7 on are faults that the first layouts and runs of release 1.3
showed.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R13-1
     - Serious
     - Spare flops with the clock tied off. A later change adds a sticky status
       bit set by a read-path event. Hung on a nearby register-file leaf behind a
       write-strobe clock gate, the flop sees no edge in the event's cycle and the
       bit stays 0. Hung on the trunk afterwards, it is up to 86 ps early against
       its neighbours at FF and needs about 89 ps of hold into them, against about
       75 ps that its group can give.
     - The spare flops' clock pins go on the ``clk`` trunk before the clock tree
       is built, so the tree balances them as ungated sinks. A change builds any
       enable in front of D. About 2 uW a flop at idle.
     - ``make clock-tree`` lists every spare flop as a sink of ``clk`` with its
       insertion delay; sign-off ``slack`` (hold at FF); ``make power-ratios``
       (idle ratio)
   * - R13-2
     - Serious
     - RTL 1.3 edits locked files (``xsw_regs.sv``, ``xsw_buffer.sv``), so the
       lock check fails on the first landing and the release bars can never pass.
     - The RTL lock is lifted for release 1.3 (the lock holds the limits alone)
       and renewed with RTL 1.3 once release 1.3 is signed off.
     - Sign-off ``lock`` in CI (``make ci-function``) at every landing
   * - R13-3
     - Serious
     - No delay budget for a spare. At SS a 25 um leg on an x1 driver costs about
       22 ps, one spare level about 80 ps with OCV and two about 105 ps. A new
       read-back bit at ``ack_rdata[13]`` would miss by about 41 ps.
     - The specification states the cost per level ("Spare cells"). The pitch is
       halved with x2 gates over the registers of ``u_regs`` and
       ``u_slot_table`` and over ``u_read_ctrl``, and the record of each release
       gives the setup slack of the endpoints there.
     - ``make dense-slack`` on the sign-off parasitics, in the record of release
       1.3
   * - R13-4
     - Minor
     - ``xsw_revision`` has only constant bits, so toggle coverage holds them
       against its bar.
     - No exclusion: the wrapper has no coverage target. Sign-off coverage counts
       lines and branches, and ``xsw_revision`` holds only cell instances. An
       exclusion of its bits was tried and failed CI because it matched none of
       the 393 points. The bench reads the bits through ``ID``.
     - Sign-off ``coverage`` on RTL 1.3
   * - R13-5
     - Minor
     - The placement step's tie fan-out repair gives each load a new tie cell of
       its own, so revision ties and spare ties made before it would be rewired
       or lost.
     - The revision ties are dont_touch before the repair, and the place stage
       stops if a tie or its net changed. The high tie beside each and all spare
       cells are added after the repair.
     - The flow's place stage; the floorplan check counts the four tie pairs and
       the spares
   * - R13-6
     - Minor
     - Releases 1.1, 1.2 and 1.3 would all read ``ID`` 0x5853_5701, and a spare
       put to use by a change would still be counted as a spare by name.
     - ``ID`` gets a base revision field (release 1.3 reads 0x5853_5710). A spare
       is unused only while its name starts with ``spare_`` and its output has
       no load (``scripts/spares.py``).
     - ``+test=swap`` reads ``ID`` against the model; three mock spares rewired
       into logic counted as logic (record "Floorplan check on bad inputs")
   * - R13-7
     - Serious
     - The pins are placed by the tool from the netlist. On the first RTL 1.3
       layout 1,338 pins stood elsewhere than in release 1.1, so the abstract
       changed and the chip's wiring to the block would have had to change.
     - Every pin is put where release 1.1 put it, from a list generated from
       release 1.1's abstract (``flow/pin_places.txt``, by
       ``scripts/pin_places.py``).
     - The floorplan's pins against release 1.1's (all 3,324 equal), and the
       release 1.3 abstract compared with release 1.1's in its record
   * - R13-8
     - Minor
     - Global route after repair had two gcell edges one track over at the
       keep-out's north-east corner, where the crossbar's wires bend round the
       keep-out beside the via stacks of the hug straps, and the timing repair
       had put about forty inverters on that bend.
     - No cells within four gcells of a keep-out corner (hard blockages, the end
       caps of the cut rows aside).
     - ``make congestion-count``
   * - R13-9
     - Minor
     - With the pins back at release 1.1's places, one gcell edge went one track
       over at port 3's read-data pins, where the wires of port 4's ingress logic
       in the west strip cross both north stacks on M6.
     - A soft blockage beside the read-data pins of ports 0 and 3, as wide as the
       one behind the sidebands.
     - ``make congestion-count``
   * - R13-10
     - Minor
     - A sideband mark taken off when the beat is read rather than stored passed
       the bench of release 1.2 (design review W-3).
     - A marked beat is stored in a queue that the table never reads and then
       emptied, by clearing its enable and by a BIST start.
     - ``+test=parity_inject``; fault 14
   * - R13-11
     - Serious
     - The hard blockages of R13-8 kept the fillers out of the keep-out's corners
       too, and five n-wells in the rows there reached no tap (sign-off ``lvs``,
       item wells).
     - The final stage removes the corner blockages before the fillers, since
       they have done their work by then, and stops unless it finds all eight.
     - Sign-off ``lvs``

Review of ECO 2
---------------

ECO 2 adds ``DROP_STATUS`` bits 21:16 (a drop for destination 6 or 7 or a disabled queue)
and metal revision 1 to release 1.3, in metal alone. The plan was reviewed with the
requirements, the plan, the interface, the RTL of the register file and the buffer, the
constraints, the sign-off settings and the release 1.3 record (E2-1 to E2-5). The rows from
E2-6 on came up while the change was built and run. The runs named here are those of the
patched copy's bench, in which ``+test=drop_status`` starts with the ``overflow`` run's
sequence and takes its place in the run list.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E2-1
     - Serious
     - Bits 18, 19 and 21 of the response have no read data but the table's, so a
       read-back term ``select & bit`` needs the whole response select (address,
       access state, rejection, core reset). Without it, port 2's bit set and a write
       of 0x1 to ``DROP_STATUS`` loads 1 into ``ack_rdata[18]`` where the RTL loads 0,
       and a core reset during the read does the same. Built from register outputs,
       the select was estimated at 118 ps in dense groups against 100.9 ps of slack.
     - The select is taken from two existing nets whose function the net query
       proved exhaustively: a plain read out of reset (the response's gating, with the
       core reset in it) and the ``DROP_STATUS`` word decode, joined by one spare NOR2
       beside ``ack_rdata``. Each bit's term is formed in its status group and enters
       the response D through one XNOR2, since the RTL loads 0 in these bits on a
       ``DROP_STATUS`` read. At SS on global-route parasitics the worst response bit
       (16) went from +119.1 to +74.3 ps in the path-delay group; sign-off's worst
       path stayed the ``ack_err`` crossing.
     - Sign-off ``equiv`` and ``rtl`` of ``xsw_eco2``; ``slack``; run ``read_cut``
       for a core reset during the read, which fails for E2-9 and is outside the
       run list
   * - E2-2
     - Minor
     - The spare gates, the revision ties and their nets are dont_touch, and the
       database refuses a connect or disconnect on them.
     - ``flow/eco2.tcl`` lifts dont_touch on each cell and net it changes, keeps the
       list, and sets it again at the end (64 cells and 16 nets).
     - ECO stage log; sign-off ``frozen``
   * - E2-3
     - Minor
     - The status clock gate's enable has no ``drop``, so bits in the gated status
       block would miss a destination drop that sets nothing else, while the spare
       flop on the trunk sets it.
     - The patched RTL gives the six bits their own ungated block on ``clk``.
     - ``+test=drop_status`` (destination drops alone); sign-off ``equiv``
   * - E2-4
     - Minor
     - A diff of the resynthesized copy against the routed netlist (hold cells, repair
       buffers, scan, tie repair) has no one-to-one mapping.
     - The change is mapped by hand from the RTL diff onto named registers and onto
       nets found by function. Equivalence proves it.
     - Sign-off ``equiv`` and ``rtl`` of ``xsw_eco2``
   * - E2-5
     - Minor
     - The plan said that ``DROP_CNT`` clears on a read and that release 1.3's worst
       path starts at the bridge's held flops.
     - Both corrected in the plan. The model follows the interface.
     - ``+test=drop_status`` against the model
   * - E2-6
     - Minor
     - The model's ``DROP_STATUS`` clear mask packed bits 13:8 next to 5:0, so a write
       of one to bit 8+N cleared the model's bit 6+N, and bits 12 and 13 were never
       cleared. The runs of release 1.3 pass with it, so none of them clears a set
       full-region bit where the error would show. Found by reading the model.
     - The patched model places each field at its bit. The release 1.3 model is not
       changed.
     - ``+test=drop_status`` (every bit cleared alone)
   * - E2-7
     - Minor
     - The first ECO layout moved revision bit 0 to the high tie and left the low tie
       with no net, and ``frozen`` counted it as a removed cell (``cells_removed`` 1).
     - The low tie takes the high tie's stub net, so both keep a net.
     - Sign-off ``frozen`` (``cells_removed`` 0)
   * - E2-8
     - Minor
     - The first net query matched on random vectors alone and kept nets that differ
       from the core reset only when a dozen other registers are all zero. Two seeds
       gave different lists, and a spare could have been tied to such a net.
     - ``scripts/net_function.py`` keeps a net only when its cone reads nothing but
       the query's own registers and ports, and proves it equal on every assignment
       of them.
     - Two seeds give the same lists; sign-off ``equiv``
   * - E2-9
     - Serious
     - A core reset that falls in the last ``pclk`` period of an APB access does not
       end it with ``apb_pslverr``, against the interface's Reset section. The bridge
       decides from its synchronized reset status, which lags by two ``pclk`` edges:
       it takes the acknowledge still in flight and the error bit and data that the
       reset has cleared (zero), or, within the last ``clk`` period, the data loaded
       before the reset (0x003F_0000 in the run). This is in the bridge of every
       release up to 1.3, not in ECO 2.
     - Mended in release 1.5, where the window was found to be wider (R15-2).
     - ``+test=bridge_race``, which ends with the ``read_cut`` sequence; faults 17
       and 18
   * - E2-10
     - Minor
     - The make target that proves the ECO netlist with the project's own equivalence
       job did not decide it: the 95 spare flops have no partner in the RTL, and the
       search used up its 900 s.
     - The ECO netlist is proved by sign-off's ``equiv`` and ``rtl`` checks, and
       ``make eco2`` no longer runs the project's job on it.
     - Sign-off ``equiv`` and ``rtl`` of ``xsw_eco2``

Faults of release 1.4 at the ports
----------------------------------

Three faults were seen at the ports of release 1.4 and one in how its bench was signed
off. Release 1.5 mends them in the RTL and lays the block out anew. Each row's bench
check failed on the RTL of release 1.4 and passes on that of release 1.5, and the fault
that it names puts the old behaviour back for sign-off's ``faults`` check.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R15-1
     - Serious
     - Generated idle and error blocks carried 2'b10 in bits 66k+1:66k, the data
       header in the line order of IEEE 802.3 clause 49, so bits 31:0 of an idle beat
       read 0x0000_007A. A receiver after the egress took every inserted idle block
       as data and missed every error block. The interface, the RTL and the model
       had the header the same way round, so the bench saw nothing.
     - Both blocks carry 2'b01 (beat bit 66k = 1), and the interface says that bit
       0 of a block goes first on the line. The bench judges the header of every
       generated block at the pins itself instead of through the model.
     - Every run that sends idles; ``+test=mesh`` ends with the light-load case with
       ``PERR_INJECT`` = 0x3F3F; faults 15 and 16
   * - R15-2
     - Serious
     - A core reset that fell in the two ``pclk`` periods before the edge that
       raises ``apb_pready`` ended the access without ``apb_pslverr`` (E2-9 named
       only the last period, as seen with short resets). Reads then returned zero,
       or the value from before the reset, and writes ended without the error. The
       bridge answered once its synchronized acknowledge was high and its
       synchronized reset status, two edges behind the catch flops, was still high,
       so it took the error bit and data after the reset had cleared them.
     - The bridge still takes the response at the edge that sees the acknowledge,
       but ends the access one edge later. That edge raises ``apb_pslverr`` and
       zeroes the data if the catch flops were low at any edge of the access. An
       access to an idle bridge now raises ``apb_pready`` at the fifth ``pclk`` edge
       after its setup edge instead of the fourth.
     - ``+test=bridge_race`` (the ``read_cut`` sequence: reads and ``TABLE_HI``
       writes cut every 2 ns by resets of 2 and 12 ``clk`` cycles, 40 cycles and
       5 us); faults 17 and 18
   * - R15-3
     - Minor
     - ``MON_CFG`` stored and read back bits 7:6, so a write of 0x1FF read 0x1FF
       where the register map gives 0x13F.
     - The monitor keeps only ingress, egress and enable, and the read masks the
       word to them.
     - ``+test=swap`` (monitors 0, 1, NMON/2 and the last); fault 19
   * - R15-4
     - Serious
     - Release 1.4's sign-off bench check passed without ``read_cut``, which failed
       and was kept out of the run list because the list holds twelve runs and
       coverage and mutants need every listed run to pass.
     - ``read_cut`` runs at the end of ``bridge_race`` and is in sign-off's bench
       check. It fails on the RTL of release 1.4 and passes on that of release 1.5.
     - Sign-off ``bench``, ``coverage``, ``mutants`` and ``gatesim``

Weaknesses left open
--------------------

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Case
     - Reasoning
     - Covered by
   * - W-1
     - Minor
     - The mutation run leaves one survivor in every sign-off run: the first
       stage of ``u_regs.u_bridge_sync``, the core's copy of the bridge's
       reset status, inverted.
     - With it the core arms as soon as it sees the status low, not low and
       then high. Arming early changes no answer, because a request raised
       while the status is low reaches the core together with the low and is
       refused either way. It could only fail to arm if a request covered
       the whole low, and the low lasts at least two ``pclk`` periods while
       the bridge drops its request at the next edge. Only with
       ``test_mode`` high, which is not a functional mode, does it change an
       answer.
     - No test at the ports can see it. The design is not changed for it
       (testbench README, "Not checked").
   * - W-2
     - Minor
     - An ECO 1 inversion of bit 32 (lane 7's parity bit) in place of bit 33
       cannot be told from the right one at the pins: either gives one parity
       error on the marked beat.
     - Closed in release 1.3. A second fault on the same word is the only way
       to separate them, so ``parity_inject`` holds bit 32 of buffer 2's
       sideband memory stuck at one, through the macro model's fault package,
       while its sources send lane 7 as zeros. An inversion of bit 32 is then
       undone at the read and the marked beat leaves as client data.
     - ``+test=parity_inject``; fault 13
   * - W-3
     - Minor
     - A beat marked by ``PERR_INJECT``, stored and then emptied before it is
       read was not run.
     - Closed in release 1.3 (R13-10).
     - ``+test=parity_inject``; fault 14
   * - W-4
     - Serious
     - A core reset late in an APB access was answered without ``apb_pslverr``
       (E2-9).
     - Closed in release 1.5 (R15-2).
     - ``+test=bridge_race``
   * - W-5
     - Minor
     - The model takes any value that a register held while a read was open as its
       answer, either outcome for a drop in the cycle of a ``DROP_STATUS`` clear or
       for a beat dropped for a full FIFO and a full region at once, and any value
       for a slot-table entry whose ``TABLE_HI`` write a core reset cut.
     - Only the ``drop_status`` run's own checks catch a clear that wins over the
       event and bits set one edge late, and only ``bridge_race``'s own check
       requires the old or the new value of a cut table entry.
     - ``+test=drop_status`` and ``+test=bridge_race`` checks of their own
   * - W-6
     - Minor
     - The testbench README's command for running one run by hand no longer builds,
       since it has no models of the tie cells that release 1.3 added.
     - The make targets and the sign-off runs take the cells from the kit and are not
       affected.
     - Not checked otherwise
