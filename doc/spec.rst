Manosque-XSW design specification
=================================

Manosque-XSW (``xsw``) is the six-port block switch of the 600G transport chip.
It carries constant-rate clients, 5G to 100G, between six 100G ports. Clients
arrive as 66b blocks, four to a 264-bit beat. Each ingress port writes its
beats into six virtual output queues (VOQs), one per egress, in a buffer of its
own. There is no online arbiter. The host decomposes the rate matrix into
permutations (Birkhoff-von Neumann) and loads them into a slot table of 112
slots, and in each cycle the active entry sets a 6x6 crossbar. A granted queue
that is empty sends four idle blocks. Each client thus leaves at its
provisioned rate whatever the others do. Jitter monitors measure how long beats
stayed in their queues.

The queueing follows the input-queued switch with virtual output queues and a
switched backplane in "Terabit Switching: A Survey of Techniques and Current
Products" (sections "Evolution of Present Day Routers" and "Queuing"). We
replace its scheduler by the table because our clients are constant-rate and
the host knows the whole rate matrix.

The block is one flat level in ASAP7 at 1.09375 GHz with 14 SRAM macros. We
keep it flat because the crossbar and the read buses cross all regions of the
die, and a partition boundary would cut the fixed-latency paths. Ports,
registers, cycle timing and the outcome of colliding requests are specified in
"Manosque-XSW interface" and are not repeated here.

Units and data path
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Duty
   * - ``xsw_ingress``
     - 6
     - Registers the beat at the pins, stamps it with the 17-bit cycle
       counter and computes its parity.
   * - ``xsw_buffer``
     - 6
     - One 256x256 payload macro and one 256x34 sideband macro, the staging
       FIFO, the VOQ pointers of its port, the port arbiter (reads first,
       writes in free cycles), the drop decisions and the parity check on
       read data.
   * - ``xsw_staging_fifo``
     - 6
     - Four entries holding accepted beats and their buffer entries until a
       free write cycle (inside ``xsw_buffer``).
   * - ``xsw_voq_pointers``
     - 6
     - Head, tail and counts of the six queues of one buffer (inside
       ``xsw_buffer``).
   * - ``xsw_slot_table``
     - 1
     - Two 128x64 two-port banks (active and shadow), the slot counter, table
       writes, the per-slot grant flags of each bank, and the swap at the
       frame boundary with its pending state.
   * - ``xsw_read_ctrl``
     - 1
     - Decodes the active entry into one grant per ingress (egress number and
       valid) and a grant pipeline per egress, drives the root clock gate and
       the ``egr_sof`` pipeline.
   * - ``xsw_crossbar``
     - 1
     - 6x6 selection of 265-bit beats (264 bits and the parity-error flag)
       from the crossbar input registers to the egress output registers.
   * - ``xsw_egress``
     - 6
     - Output register with idle and error substitution.
   * - ``xsw_jitter_monitor``
     - NMON
     - Queue select, residence bound, maximum residence and a saturating
       violation count. NMON is a parameter from 12 to 36.
   * - ``xsw_regs``
     - 1
     - Register file in the core domain, with port and queue enables,
       counters and parity-error injection.
   * - ``xsw_apb_bridge``
     - 1
     - APB slave in the ``pclk`` domain and the four-phase crossing to
       ``xsw_regs``.
   * - ``xsw_mbist``
     - 1
     - March C- controller for all 14 macros.
   * - ``xsw_reset_sync``
     - 2
     - Reset synchronizers of ``rst_n`` and ``presetn``.
   * - Wrappers
     -
     - ``xsw_sram_256x256``, ``xsw_sram_256x34`` and ``xsw_sram_128x64``
       around the kit macros with the BIST multiplexer, ``xsw_clock_gate``
       around the kit ICG, and ``xsw_sync`` for two-flop synchronizers.

Take a beat of a client that enters at ingress 0 for egress 3. The ingress
registers it at the pins, stamps it with the cycle counter and computes its
parity. Buffer 0 gives it the next entry of queue (0, 3) and holds it in the
staging FIFO until it has a cycle without a read, when payload and sideband are
written at that entry. In the next slot whose entry grants ingress 0 to egress
3, buffer 0 reads the head of queue (0, 3), checks its parity, and the beat
crosses the crossbar to egress 3 and the pins. If the queue had been empty,
egress 3 would have sent four idle blocks in that slot instead.

The slot-table entry holds, for each egress, a grant bit and the 3-bit number
of the ingress it takes from. Each entry is a partial permutation, and a buffer
is read at most once per cycle.

Beat storage
~~~~~~~~~~~~

The payload macro holds the 64 payload bits of each block, block k in bits
64k+63:64k. Payload lane j (Manosque-XSW interface, Parity) is then bits
32j+31:32j of the word. The sideband macro holds the rest.

.. list-table:: Sideband word (256x34 macro)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 7:0
     - Sync headers, block k in bits 2k+1:2k
   * - 24:8
     - Time stamp (17 bits)
   * - 32:25
     - Odd parity of payload lanes 0 to 7, lane j in bit 25+j
   * - 33
     - Odd parity over the sync headers and the time stamp (bits 24:0)

Parity is odd because memory BIST leaves all macros at zero. With odd parity an
all-zero word fails the check, and an entry that BIST overwrote cannot leave as
good data even if a pointer were wrong.

Read pipeline
-------------

A slot-table read reaches the egress pins five edges later (T0 to T5). The
frame alignment downstream allows six, which keeps one cycle in reserve for a
wire stage if the floorplan needs it.

.. list-table::
   :header-rows: 1
   :widths: 7 27 40 26

   * - Edge
     - Register or macro
     - Work before the edge
     - Valid bit
   * - T0
     - Active bank samples the slot address
     - Slot counter, slot grant flag, port enables
     - Read enable
   * - T1
     - Entry register beside the table
     - Bank access (218 ps typical)
     - Entry valid
   * - T2
     - Grant register at each buffer
     - Decode into one grant per ingress, wire from the middle band to the
       buffer
     - Grant valid, per ingress
   * - T3
     - Payload and sideband macros sample the read address
     - Queue select, empty test, head pointer, port and queue enable
     - Read valid and idle flag, per ingress
   * - T4
     - Crossbar input register, one per ingress
     - Macro access, parity check, bus to the crossbar
     - Beat valid and parity-error flag, per ingress
   * - T5
     - Egress output register, which drives the pins
     - 6:1 select, idle and error substitution
     - ``egrN_valid``, per egress

The crossbar select of each egress travels with its slot from T1 to T4 in the
middle band. The parity check sits before T4 and one error flag crosses the
crossbar with the beat, because the check does not fit after T4 (see Timing
budgets).

Each stage carries a valid bit, and the registers of a stage are clocked only
when the valid bit entering it or its own valid bit is set. A valid flop's own
enable is its input valid OR its current value, which lets it fall. Without
that term a valid bit would freeze high under its gate and an egress would show
a beat in all 112 slots.

The root clock gate covers only the read-path registers. Its enable is the OR
of the grant flags of all slots still in flight, from the slot being read to
the one whose beat stands in the egress output register. The flags are kept in
a short shift register beside the gate. An enable taken from the current read
alone would fail on sparse tables. With grants in slots 0, 3 and 6 only, the
gate would be closed at the edges that move slot 0's beat into T4 and T5, and
every beat of the table would be lost. Including the egress stage keeps the
gate open for the edge that drops ``egrN_valid`` after the last beat.

Buffer port sharing
-------------------

Each buffer is one single-ported macro pair. Reads are fixed by the table and
always take the port. Writes wait in the four-entry staging FIFO and go to the
macro in cycles without a read, in arrival order. A beat that is still staged
when its queue is read is not seen, and the grant sends idles. The exact write
timing is given in Manosque-XSW interface, section "Buffer write timing".

The FIFO stays bounded only for legal traffic and legal tables. The rules are
stated in Manosque-XSW interface, section "Traffic rules", and the reference
model checks them. Each has a reason.

- A 100G ingress brings five beats in any 14 cycles. A buffer that is read in
  at most nine of any 14 consecutive slots therefore has five free cycles in
  each such window, which matches the arrivals.
- At most two reads in three consecutive slots guarantees a free cycle at least
  once in three cycles, which bounds the short-term backlog left by the
  one-in-two arrival limit.
- At most 40 reads per table keeps the buffer to 40 reads and 40 writes, 80 of
  the 112 cycles of a frame.

The first two rules hold cyclically within a table and across the seam of every
swap. The plan had counted 40 reads per frame "across the seam", and a second
review of the plan showed by hand that neither reading of that rule works. If
the 40 are counted per table, table A may grant ingress 0 two slots in three
over slots 52 to 111 and table B the same over slots 0 to 59. Each table is
legal and the seam keeps two in three, but for 120 cycles the buffer has only
one free cycle in three against five arrivals in 14. About 106 cycles in, five
beats are waiting and the fifth is dropped. If instead any 112 consecutive
slots across the seam may hold only 40, a 100G port can never move a grant from
slot 5 to slot 4 in a new table, because the window from the old slot 5 to the
new slot 4 holds 41. The nine-in-14 rule removes the first case and allows the
second.

The depth of four rests on a backlog search. A quick search that ignored the
40-per-table count found at most three beats staged, which leaves one spare
entry. The exhaustive search, model/backlog_search.py, uses the RTL's write
timing, two different tables with their seam and all three rules, and must also
find the overflow when a rule is dropped. Its result is kept with the run
records (Backlog search). A beat that finds the FIFO full is dropped and
counted, and an illegal table shows up in the drop counters.

VOQ regions and queue enables
-----------------------------

Software gives each of the 36 queues a region (base and size) inside its port's
256 entries, and an enable. A region may wrap past entry 255. A queue can be
added or removed without touching the others, which keep their beats and their
timing.

Clearing a queue's enable empties it. Its stored beats are discarded by
resetting its pointers. Its beats still in the staging FIFO are marked, and
they take their write turn but are not stored. A region can be written only
while the queue is disabled, and the write empties it again. A queue therefore
always starts empty when it is enabled. The first version of the plan kept the
old beats across a disable, which would hand a departed client's backlog to the
next client on the same route. With a 5G client at its granted rate, ten stale
beats would never drain and would add about 560 cycles of residence for good.

Slot table
----------

The two banks hold 128 entries each, of which slots 0 to 111 are used. The host
writes the shadow bank over APB, one 64-bit entry in two words, and requests a
swap. The swap takes effect at the next frame boundary, when the slot counter
passes from 111 to 0, and slot 0 is the first slot read from the new bank.

Each bank has a grant flag per slot, set when its entry has at least one valid
grant (grant bit set and an ingress number from 0 to 5). The flags describe
the entries held in the banks, so like the macro contents they have no reset
and are kept through a core reset; a BIST start clears them. The flag is rewritten
with each write of the entry and stays exact when a grant is overwritten by an
entry without one. A single flag per bank would stay set after the last grant
was removed. The active bank is read in a slot only when the table is valid,
that slot's flag is set and at least one port is enabled. At idle no macro has
its chip enable high.

A swap request sets the pending state, which lasts until the boundary, the
boundary cycle included. While it is pending the shadow bank is the table about
to go live. Table writes are therefore rejected, and both banks stay unchanged.
Software reads the pending bit in ``TABLE_STATUS`` before loading the next
table. Accepting such writes would mix two tables in one frame and repeat the
fault in each frame after it.

Frame marker
------------

``egr_sof`` pulses at T5 of slot 0 in every frame while a table is valid,
whatever the grants of slot 0. Downstream frame alignment uses it to tell the
slots apart, for example slot 10 from slot 66 for a 5G client granted in those
two slots. The marker therefore has a short pipeline of its own beside the read
path, left ungated. Under the read-path gates a marker for an ungranted slot 0
would never rise.

Jitter monitors
---------------

Each beat carries the cycle counter's value at its transfer. When the beat
leaves, its residence is the cycle count at T5 minus the stamp, modulo 2^17,
computed once per ingress and passed to all monitors. A monitor watches one
queue (ingress and egress), keeps the largest residence and counts the beats
above its bound. Idle and error beats are not judged.

NMON is set from the cell count, see the README. Each monitor costs about 250
cells.

Memory BIST
-----------

``xsw_mbist`` runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
then r0) on all 14 macros in parallel through the wrapper multiplexers. The
twelve 256-entry macros share one control, and the two banks have their own
128-entry sequence and finish first. Ten operations per address over 256
addresses take 2,560 cycles, and with the few cycles of the registered compare
a run ends within 2,580 cycles (2.4 us). A macro whose read differs sets its
own fail flag.

A start is accepted only while all ports are disabled, BIST is not running, and
the read pipeline and the staging FIFOs are empty. An accepted start empties
all queues, marks the table invalid, clears the grant flags of both banks and
clears swap pending. March C- leaves the macros at zero, and the control state
has to agree with that. Enables and regions are kept. Software then loads a
table and swaps before enabling ports. Without these rules an active bank would
read as empty while marked loaded, and reloading only the table would send
zeroed queue entries as blocks with sync header 00.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` runs at 1.09375 GHz (914.2857 ps), seven times the 156.25 MHz SerDes
reference, and drives all units except the APB bridge. ``pclk`` runs at 100 MHz
and is asynchronous to ``clk``. We keep the ``pclk`` domain to the handshake,
the held request and the response flops, because its 300 ps hold uncertainty
costs delay cells on each path in it.

Clock crossings
~~~~~~~~~~~~~~~

Only two things cross between the clocks: the APB handshake and the reset
status. Memory BIST is started and read through the core registers and needs no
crossing.

The APB bridge passes each access to ``xsw_regs`` by a four-phase request and
acknowledge, each through an ``xsw_sync``. Address, write data and direction
are loaded into ``pclk`` flops before the request rises and are held until the
acknowledge has returned low. ``presetn`` does not reset these flops. The core
samples them only after its synchronized request is high, and the constraints
bound that path to one core period. The acknowledge carries the read data and
an error bit, held by the core while the acknowledge is high.

The held flops are there because of ``presetn``. The APB master normally shares
that reset and clears its address and data pins at once. If the core sampled
the pins, a write already passed to the core would land with a wrong value or
at a wrong address.

The reset-status synchronizers bring the state of the core reset into the
``pclk`` domain, where the bridge uses it to refuse accesses while the core is
in reset or its release has not yet been seen: catch flops cleared at once by
the core reset, then an ``xsw_sync``. That synchronized status goes back to the
core through one more ``xsw_sync``, so that the core can tell a request raised
before the bridge saw its reset (see Resets).

Resets
~~~~~~

Each reset pin goes to an ``xsw_reset_sync``, which asserts at once and
releases after two edges of its own clock (``DFFASRHQNx1`` flops, bypassed by
``test_mode``). Its output blocks the port straight away, holding
``ingN_ready`` low or making the bridge answer with an error, and it is the
synchronous reset of all other registers of the domain, because ASAP7 has no
scan flop with an asynchronous reset. The synchronous reset is also ORed into
every clock-gate enable, or gated registers would never see it.

A core reset alone clears the core registers. Queues are then empty and the table
has no valid bank, while the macro contents and the grant flags that describe them
are kept. The active bank number returns to 0, so a swap after the reset makes bank
1 live, whichever bank was live before. The core reset clears two catch flops in the
``pclk`` domain at once (a second ``xsw_reset_sync``), whose output is synchronized
again, so the bridge sees a core reset of any length and ends every transfer open at
that time with ``apb_pslverr``. The reset clears the response that the bridge takes
from the core, possibly while it is taken, so the bridge ends an answered access one
``pclk`` edge after taking the response, and with the error and zero data if the catch
flops were low at any edge of the access. The flag that holds this and the end register
read the catch flops directly, and a flop that samples them as they fall settles within
the period, since they stay low over the next edge. A request that the core finds raised when it leaves
reset is answered with the error bit and not executed. The bridge has already ended
that access with an error, and executing it would contradict the response. Because
the bridge learns of a short reset up to two ``pclk`` edges late, it may raise a
request after the core has already left reset. The bridge's synchronized reset
status therefore crosses back to the core, which after its reset executes no request
until it has seen that status low and then high; earlier requests are answered with
the error bit.

An APB reset alone returns the bridge to idle. The core knows nothing of it,
and a request already passed on completes with the held address and data and
its response is dropped. After the release the bridge takes no new access until
the synchronized acknowledge is low. The held flops thus never change under a
core access.

The outcomes seen at the pins are listed in Manosque-XSW interface, section
"Reset".

Modes
~~~~~

The block has two timing modes, ``func`` and ``shift``. In ``shift`` both
clocks run at 100 MHz, ``test_mode`` bypasses the reset synchronizers and
``scan_en`` opens all clock gates through the ICG's test enable. The 16 scan
chains, one of them for the ``pclk`` domain, are stitched by location after the
first global placement.

Clock gating
~~~~~~~~~~~~

At least 95% of flops sit behind a clock gate. The enables come from three
sources.

- The slot-table read drives the read side: the root gate (see Read pipeline),
  and per-port and per-queue gates that follow the per-stage valid bits.
- The ingress valid drives the write side. The input register is gated by the
  raw ``ingN_valid`` and each FIFO entry by its write pointer.
- The arbiter's write decision drives the committed tail and the macro write,
  and APB write strobes drive the register groups, monitors and counters.

The root gate sees the clock early, near the root of the tree, which makes its
enable setup the tightest. We launch its enable from the flag shift register
placed beside it on the ungated trunk, where the launching flops get the same
early clock. Synchronizers are never gated.

Floorplan
---------

The outline is fixed at 172.8 x 345.6 um, twice as tall as it is wide, which
held the cells and macros of the RTL freeze at 50% utilization. The floorplan
step stops if they no longer fit the core at 50%. Signals use M1 to M7, and M8 and M9 carry only the grid. The
drawing below is roughly to scale across but not up. Heights are from the south
edge, and the widths of the strips follow from the outline.

::

                  north edge: APB, test, clk and rst_n pins (M5)
           +-----+----------+----------+---------+----------+------+  338 um
    ing 3  |     |  P3  R0  | P4  MY   |         |  P5  R0  |      |
           |west |  pins W  |  pins E  | channel |  pins W  | east |
    ing 4  |strip|----------+----------| ports 4 |----------+ strip|
           |     |  S3      |  S4      | and 5   |  S5      |      |
           +-----+----------+----------+---------+----------+------+  210 um
    ing 5  |                                                       |
           |     +--+ bank 1                +------+               |  egress
    ing 2  |     +--+ bank 0                | keep |               |  pins
           |          read control,         | -out |               |  (M4, M6)
           |          crossbar              +------+               |
           +-----+----------+----------+---------+----------+------+  128 um
    ing 1  |     |  S0      |  S1      |         |  S2      |      |
           |     |----------+----------| channel |----------+      |
    ing 0  |     |  P0  R0  |  P1  MY  | ports 1 |  P2  R0  |      |
           |     |  pins W  |  pins E  | and 2   |  pins W  |      |
           +-----+----------+----------+---------+----------+------+  0
           0     20         53         86        116        149    169 um

P is the 256x256 payload macro of a port and S its 256x34 sideband macro.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 54

   * - Macro
     - Size (um)
     - Count
     - Placement
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 6
     - Ports 0 to 2 on the south edge, ports 3 to 5 on the north edge
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 6
     - Stacked on its payload macro toward the middle, on the same pin edge
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - At the west end of the middle band, in line with the stacks, one
       above the other at mid-height, pins facing east

Macro pins are all on one vertical edge on M4, and the macros block M1 to M4.
Only R0, MY, MX and R180 are therefore used, and buses cross the macros on M5
to M7. In each group the first stack faces west toward its ingress logic in the
west strip, the second stands back to back with it and faces east, and the
third faces west across a channel of about 30 um that holds the logic of the
second and third ports. The north group mirrors the south group in place, but
its macros are turned as in the south group (R0 and MY), not as mirror images.
Each macro's read-data pins are the bottom 37 um of its pin edge, so in the
north group they face the sidebands and the switching core. Turned as mirror
images (MX and R180), the north macros had them at the top, and the loads of
port 3's read data went to the channel, across both north stacks on M6, where
global route ran short of tracks (record "Global-route overflow at the macro
edges"). Those loads are now held by a placement region in the top of the
pocket between the sidebands of ports 3 and 4, beside port 3's read-data pins.
The groups take 0.38 of the height each, which fits a 126 um stack.

The middle band is the switching core, with the slot tables, the read control
and the crossbar. The slot tables stand at its west end so that the rest of the
core lies east of them in one piece. Placed midway to the keep-out, they split
the register and crossbar logic into two halves joined only by M6 over the
banks, and global route ran short of M6 tracks at their pin edge. Each sideband
has a 3 um soft placement blockage along its back edge, where wires from the
cells beside it turn to cross it on M6. The keep-out for the chip's thermal monitor is 24 x 24 um,
centred a third of the core width in from the east edge and at mid-height. It
takes no cells, no routing below M8 and no grid vias. Its blockages are widened
to the gcell lines of global route (0.57 um from the origin), which gives
24.51 x 24.51 um over the 24 x 24 um area, so that no gcell holds a sliver of
it, and a soft placement ring of 1.14 um keeps cells back from its edges. The read buses and the
crossbar outputs pass on both sides of it.

Ingress pins of each port take one sixth of the west edge, beside their own
stack. Ports 0 to 2 fill the south half from the bottom and ports 5, 4 and 3
the north half upward. Egress pins spread over the middle 150 um of the east
edge to keep the crossbar-to-pin wires short. Side pins use M4 and M6, and the
north pins use M5.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid has rails on M1 (doubled on M2), straps on M5, M6 and M7 over cells
and macros, and wide M8 and M9 meshes under the bumps. M5 straps stand every
5.4 um. M6 is the only horizontal signal layer over the macros, so its straps
stand every 10.8 um, in line with M7, because each one takes about seven of the
nine M6 tracks of the gcell row it crosses. In the rows of the slot tables they
stand every 5.4 um. The banks are narrow and reach only one or two M5 straps,
and with M6 every 10.8 um there the VSS drop at their pins was 3.2%. The M8 and M9 meshes are the
block's supply pins. The macros take the M5
straps on their M4 supply pins. M1 to M7 stop at the keep-out edge, and via
stacks from M9 down stand on all four sides of it to feed the crossbar, which
is the highest-current logic and sits next to the hole. M8 and M9 pass over the
keep-out without vias.

Until the chip gives its bump map we assume bumps on a 48 um grid, VDD and VSS
alternating, so each rail has a bump every 4,608 um2 (2 x 48 x 48). Sign-off
sees each bump as source points on the M9 straps of its net under its pad.

Sizes and margins
-----------------

Slot rate
~~~~~~~~~

A beat carries 256 payload bits. One slot per frame of 112 cycles at 1.09375
GHz is 256 x 1.09375 GHz / 112 = 2.5 Gb/s of payload (2.578 Gb/s on the line).
A 5G client takes two slots and a 100G port 40. A 100G port thus moves one beat
in 112 / 40 = 2.8 cycles, five beats in 14 cycles. Its buffer does 40 reads and
40 writes in 112 cycles, which leaves 32 free.

Time stamp
~~~~~~~~~~

The longest stay in a served queue is a full region of 256 entries read at 2.5
Gb/s, one beat per frame, which is 256 x 112 = 28,672 cycles (26 us). Fifteen
bits (32,768) would cover it. We keep 17 bits, which read residences up to
131,071 cycles (120 us), four times the longest stay, so that a queue that
waits some frames for its first grant after a table change is still judged
correctly. The 17 bits also fill the 34-bit sideband word with the headers and
parity. A beat left longer in a queue without a grant is judged modulo 2^17
(see Known limitations).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 30

   * - Edge
     - Ports
     - Pins
     - Room
   * - West
     - 6 ingress ports of 269 (valid, dest[2:0], data[263:0], ready)
     - 1,614
     - 56 um per port, about 2,050 tracks on M4 and M6
   * - East
     - 6 egress ports of 265 (valid, data[263:0]) and ``egr_sof``
     - 1,591
     - 150 um, about 5,470 tracks, 29% used
   * - North
     - APB 83, ``clk`` and ``rst_n`` 2, test 34
     - 119
     - 169 um, about 3,500 tracks on M5

The egress span is the densest, and even there less than a third of the tracks
carry pins.

Standard cells
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Cells
   * - Ingress and staging FIFOs
     - 16,000
   * - Crossbar and egress
     - 11,000
   * - VOQ control
     - 4,500
   * - Jitter monitors (24 of about 250)
     - 6,000
   * - Memory BIST
     - 5,000
   * - Registers
     - 3,500
   * - Rest
     - 5,000
   * - Hold buffers at the 2,148 macro inputs
     - 6,000 to 11,000
   * - Hold buffers at the APB inputs (300 ps uncertainty)
     - 1,600
   * - Total at NMON = 24
     - 59,000 to 64,000

The plan counted about 50,000 cells. With NMON = 12 the total still comes to
56,000 to 61,000. NMON alone cannot close the gap, and the figures are
corrected from the first synthesis. There are about 16,000 flops, 7,000 of them
in the staging FIFOs (6 ports x 4 entries x about 290 bits).

Core area
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Six 256x256 macros (33.25 x 84.0)
     - 16,758
   * - Six 256x34 macros (8.93 x 42.0)
     - 2,250
   * - Two 128x64 macros (8.36 x 33.6)
     - 562
   * - Standard cells at about 50,000 cells
     - about 9,000
   * - Core at 50% utilization
     - about 57,100

A rectangle of 57,100 um2 twice as tall as wide is 169 x 338 um. At 59,000 to
64,000 cells the same sum gives 60,400 to 62,200 um2, about 174 x 348 to 176 x
353 um. These were planning figures. At the RTL freeze the synthesized cells,
the growth of the scan flops and the macros needed 58,583 um2 of core at 50%,
and the outline was fixed at 172.8 x 345.6 um (a core of 58,605 um2). The keep-out takes
576 um2, 1% of the core.

Spare cells
~~~~~~~~~~~

From release 1.3 the layout carries spare cells, so that a later fix can be made in the
metal layers alone. They are placed in groups after the placement repair and before the
clock tree. Every group holds the cells below, in LVT, with every input on a low tie cell
of its own group.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cell
     - Count
     - Drive in the dense areas
   * - NAND2, NOR2
     - 2 each
     - x2
   * - AOI22, OAI22
     - 1 each
     - x1 (the kit has no x2)
   * - XOR2, XNOR2
     - 1 each
     - x2
   * - Inverter
     - 2
     - x2
   * - Buffer (BUFx2, the smallest)
     - 1
     - the same
   * - Scan flop (SDFHx1)
     - 1
     - the same
   * - Low tie
     - 1
     - the same

A square grid of pitch p leaves no point farther than p/sqrt(2) from its nearest
group, so a reach of 25 um needs a pitch of 35.4 um. The clock tree and the repairs
after the spare stage still move cells by a micron or two, so the grid is planned for
90% of the reach (22.5 um, a pitch of 31.8 um). With 1 um of margin instead, a crossbar
register ended 25.4 um from its nearest group. Grid points that fall on a macro, its
halo or the keep-out move to the nearest row with room, and where the grid still leaves
a cell out of reach a group is added beside it. Three areas where a change is most
likely get half the reach, 12.5 um, planned for 80% of it (a pitch of 14.1 um), since
with 90% the root gate of read control ended 12.8 um from its group: the registers of
``u_regs``, those of ``u_slot_table``, and ``u_read_ctrl``. Each area is the box of its
placed instances with 5% trimmed off each side, found by name at the spare stage, so it
follows the placement. This gives about 95 groups and 1,235 cells, about 1.6% of the
placed cells and 160 um2, where the plan expected about 64 groups.

A spare costs delay. At SS a 25 um leg is about 4.3 fF and costs about 22 ps on an x1
driver, so one spare level between two neighbouring cells costs about 80 ps with OCV,
and two levels about 105 ps. At the halved pitch with x2 gates it is about half. A
metal-only change can therefore only go on paths with that much setup slack, and the
record of each release gives the slack of the endpoints in the three dense areas.

The spare flop's clock pin is connected to the ``clk`` trunk before the clock tree is
built, so the tree balances it with the other ungated sinks. A flop behind a clock gate
would see no edge while that gate is closed, and one hung on the trunk afterwards
would be up to 86 ps early against its neighbours and miss hold. Its D, SI and SE pins
are tied low and it is on no scan chain. A change that uses it builds any enable in
front of D, with an OAI22 and an inverter. Unused spare flops cost about 2 uW each in
clock power, at idle too.

Spare gates are dont_touch, so the timing repair of later stages leaves them alone.
Their names start with ``spare_``. The project's scripts count a spare as unused while
its output has no load, so a spare that a change puts to use counts as logic.

The four metal revision bits of ``ID`` (interface, "Revisions") each come from a low tie
cell of ``xsw_revision`` (``u_regs.u_revision.u_metal_0`` to ``3``). They are kept
through the tie repair, which would otherwise give their load a new tie cell, and a high
tie with no load (``u_regs.u_revision.u_alt_0`` to ``3``) is placed beside each.

ECO 2 (release 1.4) is the first change made this way. The six ``DROP_STATUS`` bits
21:16 take a spare flop each in the register file, with four gates in front of D that
hold the set, the kept value and the core reset, and their set terms are formed beside
each port's drop flags and sent on one wire. The read-back enters the response register's
D through one XNOR2 beside it. The read and clear selects come from existing nets proved
to carry exactly those functions. The change took 68 spare gates and flops from 14 dense
groups, and the read-back's worst endpoint kept 86 ps of setup slack at SS (record
"ECO 2"). Release 1.5 carries the same function in its RTL and base layers, and all its
spares are unused.

Timing budgets
~~~~~~~~~~~~~~

Gate delays below are from the SS library (0.63 V) at light load, and the macro
access carries a 10% derate because the SRAM views are typical only. The 27 ps
setup uncertainty and 5% OCV on cells apply throughout. Placed timing at SS is
the real check for both stages.

The plan had the parity check between T4 and T5. Clock-to-Q, wire, 6:1 select,
XOR tree, flag fan-out, substitution and setup added up to 847 ps, which is 847
x 1.05 + 27 = 916 ps against the 914 ps period. We moved the check to T3-T4 and
carry one error flag through the crossbar.

.. list-table:: T3 to T4, buffer to crossbar input register
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Macro access, 218 ps typical with 10% derate
     - 240
   * - Lane parity over 33 bits, six XOR2 levels at about 31 ps
     - 186
   * - OR of the nine check results, two levels
     - 40
   * - OCV on that logic (5%)
     - 11
   * - Setup of the crossbar input register
     - 40
   * - Setup uncertainty
     - 27
   * - Left for the bus from the buffer to the middle band
     - 370

.. list-table:: T4 to T5, crossbar input register to egress output register
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Old path without the parity tree and OR (847 - 226)
     - 621
   * - OCV (5%) and setup uncertainty
     - 58
   * - Slack left against 914 ps
     - 235

Ingress clock gate
~~~~~~~~~~~~~~~~~~

The input register's gate takes the raw ``ingN_valid``, which arrives 366 ps
after the clock. Of the 914 ps period, the 27 ps uncertainty, an input buffer
(about 45 ps) and the ICG setup (about 45 ps) leave about 430 ps. The gate sees
the clock ahead of the registers it feeds, by the delay of the gate and its
branch, which we expect near 100 ps. That leaves about 330 ps for the wire from
the pin to the gate, and the gates of each port are placed near its pins.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Full load, typical corner
   * - Six 256x256 macros at 5 mW
     - 30 mW
   * - Six 256x34 macros at 1.5 mW
     - 9 mW
   * - Two 128x64 macros at 1 mW
     - 2 mW
   * - Standard cells (estimate before synthesis)
     - about 60 mW
   * - Total
     - about 101 mW

The macro figures count full access. A buffer is busy in 80 of 112 cycles,
which makes them a little high. The cell figure is an estimate until the power
script has run on the final netlist with the testbench's full-load activity.

Static IR drop must stay within 3% per rail at 1.25 times full-load power.
Static drop scales with current, so the limit reads 3 / 1.25 = 2.4% at full
load (about 17 mV at 0.7 V). At 1.25 times full load, 126 mW on 57,100 um2 is
2.2 W/mm2, and each VDD bump feeds 4,608 um2, about 10 mW or 15 mA. Scaled to
this density and bump pitch, the kit's measured cases give 2.5 to 3.3% at 1.25
times full load, which is no assured margin. This is why the M8 and M9 meshes
are wide and tight and the keep-out has via stacks on all sides, and IR is
analysed on the first placed design.

With no port provisioned, cell power must stay at or below 15% of the full-load
cell power, and with two ports at 100G at or below 45%. No macro is enabled at
idle.

Known limitations
-----------------

- A beat left in a queue without a grant for more than 131,071 cycles is judged
  modulo 2^17 by the monitors. Served queues never reach that.
- The hardware does not check the traffic rules. An illegal table or an ingress
  above 100G can overflow a staging FIFO. The beat is dropped and counted, and
  software must check tables against the rules before loading them.
- Overlapping regions of one port corrupt each other's beats. Nothing else is
  affected.
