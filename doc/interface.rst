Manosque-XSW interface
======================

This document specifies what is seen at the ports and registers of ``xsw``,
cycle by cycle where the data path is concerned. A testbench and a reference
model can be written from it alone. Where two requests can meet on one address
or resource, the outcome is given, or it is stated that the order is free.

Clock cycles are counted in edges of ``clk``. "Edge t" is the rising edge at
which a register samples its input, and "cycle t" is the time between edge t
and edge t+1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.09375 GHz (914.2857 ps).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin.
   * - ``ingN_valid``
     - in
     - 1
     - Ingress port N (0 to 5) presents a beat.
   * - ``ingN_dest``
     - in
     - 3
     - Egress port of the beat, 0 to 5. Values 6 and 7 are illegal.
   * - ``ingN_data``
     - in
     - 264
     - Four 66b blocks (beat format below).
   * - ``ingN_ready``
     - out
     - 1
     - High when port N takes beats. A beat is transferred at an edge where
       ``ingN_valid`` and ``ingN_ready`` are both high.
   * - ``egrN_valid``
     - out
     - 1
     - Egress port N carries a beat in this cycle (its slot is granted).
   * - ``egrN_data``
     - out
     - 264
     - The beat: client data, four idle blocks or four error blocks.
   * - ``egr_sof``
     - out
     - 1
     - Frame marker, high in the output cycle of slot 0.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the pin.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB controls (AMBA APB with ``pready`` and ``pslverr``).
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - Write and read data.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - Transfer end and error response.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan shift enable and test mode. Both must be low in functional
       operation. ``test_mode`` bypasses the reset synchronizers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - Scan chain ends. ``scan_out`` is low until the chains are stitched.

The egress outputs change only at edges of ``clk``. ``egrN_data`` holds its
value while ``egrN_valid`` is low. Its value before the first beat after a
reset is undefined.

Beat format
-----------

A beat holds four 66b blocks. Block k (0 to 3) occupies bits 66k+65 down to
66k. Its sync header is bits 66k+1:66k and its 64 payload bits are bits
66k+65:66k+2, with payload bit 0 in beat bit 66k+2. Block 0 is the first
block of the beat on the line, and bit 0 of a block (beat bit 66k) is the
first bit of the block on the line.

The sync header is written here as a two-bit number, bit 1 first. A data
block, sent 0 then 1, has the value 2'b10, and a control block, sent 1 then
0, has the value 2'b01. The block switch carries any value unchanged, 2'b00
and 2'b11 included.

.. list-table:: Blocks that the switch generates
   :header-rows: 1

   * - Block
     - Sync header
     - Payload (64 bits, hexadecimal)
   * - Idle
     - 2'b01
     - ``0000_0000_0000_001E`` (block type 0x1E, eight idle characters 0x00)
   * - Error
     - 2'b01
     - block type 0x1E in bits 7:0 and the error character 0x1E in each of the
       eight 7-bit fields 14:8 to 63:57, that is ``3C78_F1E3_C78F_1E1E``

A beat of idles or of errors repeats its block four times, so bits 31:0 of an
idle beat read 0x0000_0079.

Reset
-----

Each reset asserts at once and is released after two edges of its own clock,
through a two-flop synchronizer. While ``test_mode`` is high the reset pins
act directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Effect
   * - ``rst_n`` low
     - ``ingN_ready`` falls at once, without a clock edge. Every core register
       returns to its reset value: all ports and queues are disabled, every
       queue is empty, the slot table has no valid bank, no swap is pending,
       counters and monitors are zero. ``egrN_valid`` and ``egr_sof`` are low
       from the first edge of ``clk`` after ``rst_n`` falls. The contents of
       the macros are kept but are unused, because no queue holds an entry
       and no bank is valid. Both slot-table banks and their entries are
       kept. The active bank number returns to 0, so a swap after the reset
       makes bank 1 live, whichever bank was live before.
   * - ``rst_n`` released
     - The core leaves reset at the second edge of ``clk`` after ``rst_n``
       rises. ``ingN_ready`` stays low until software enables port N. APB
       accesses end with ``apb_pslverr`` until the release has been
       synchronized to ``pclk`` (at most four ``pclk`` edges more) and the
       bridge's reset status has crossed back to the core (two ``clk`` edges
       more). A request that the core finds raised when it leaves reset, or
       that it sees before that status has crossed back, is answered with the
       error bit and is not executed.
   * - ``presetn`` low
     - The APB bridge returns to idle at once: ``apb_pready`` and
       ``apb_pslverr`` fall. Traffic and configuration are untouched. An
       access whose request had already been passed to the core is executed
       in the core with the address, data and direction that the host
       presented, and its response is dropped.
   * - ``presetn`` released
     - The bridge takes a new access at the fourth ``pclk`` edge after its
       synchronized reset is released, and only once the core has finished
       any access of the previous request. An access started earlier waits
       with ``apb_pready`` low.

An access that is open when ``rst_n`` falls, from its setup phase up to the
``pclk`` edge that raises ``apb_pready``, ends with ``apb_pslverr`` and reads
zero. Its effect is lost with the core registers, except that
a ``TABLE_HI`` write may already have stored its entry in the shadow bank, which
the reset keeps, so software writes that entry again. This holds for a
core reset of any length, shorter than a ``pclk`` period included.

A core reset that falls after ``apb_pready`` has risen meets an access that is
already answered, and the access ends as answered.

Releases up to 1.4 deviate from this in the two ``pclk`` periods before the
edge that raises ``apb_pready``. A core reset that falls there can end the
access without ``apb_pslverr``, and a read then returns zero or the value read
before the reset. Software on those releases that resets the core while an
access may be open should discard that access's answer.

APB access
----------

The bridge follows APB with wait states. Every access takes at least one wait
state. A write is executed in the core, and the transfer ends with
``apb_pready`` high one ``pclk`` edge after the core's acknowledge has crossed
back to ``pclk``, so an access to an idle bridge raises it at the fifth edge after its
setup edge.
``apb_pslverr`` is high in that cycle when the access was rejected. A rejected
write changes nothing. A rejected read returns zero. ``apb_prdata`` is zero
outside the end cycle of a read.

An access is rejected when

- its address is not in the register map,
- the core is in reset or has just left it (see Reset),
- it is a write that the register's own rule forbids (listed with each
  register), or
- it is a write to the slot table, ``PORT_EN``, ``QUEUE_EN``,
  ``QUEUE_REGION`` or ``TABLE_CTRL`` while memory BIST runs.

A write completes in the core before ``apb_pready`` rises, so a read that
follows it on APB sees its effect. Two APB accesses never overlap.

Register map
------------

All registers are 32 bits wide. Unused bits read as zero and ignore writes.
Access codes: RW read and write, RO read only (a write is rejected), RC read
only and cleared by any write, W1C write one to clear, WO write only (reads
zero).

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Fields (reset value zero unless stated)
   * - 0x000
     - ``ID``
     - RO
     - 31:8 constant 0x585357. 7:4 base revision, 2 in this release. 3:0
       metal revision, 0 in this release. ID reads 0x5853_5720. See
       Revisions.
   * - 0x004
     - ``PORT_EN``
     - RW
     - 5:0 port enable. Bit N enables ingress port N: ``ingN_ready`` is high
       and reads from buffer N are made. See Ports and queues.
   * - 0x008
     - ``TABLE_CTRL``
     - WO
     - 0 swap request. Writing 1 requests a swap at the next frame
       boundary. Writing 0 does nothing. Rejected during BIST.
   * - 0x00C
     - ``TABLE_STATUS``
     - RO
     - 0 swap pending, 1 table valid (a bank is active), 2 active bank
       number.
   * - 0x010
     - ``CYCLE``
     - RO
     - 16:0 the cycle counter that stamps beats.
   * - 0x014
     - ``PERR_INJECT``
     - RW
     - 5:0 payload parity injection. Bit N set makes the next beat stored
       in buffer N be stored with the parity bit of payload lane 0 inverted.
       13:8 sideband parity injection (from release 1.2). Bit 8+N set makes
       the next beat stored in buffer N be stored with its sideband parity
       bit inverted, the bit over its sync-header bits and time stamp. Each
       bit clears itself when that beat is stored. See Parity.
   * - 0x018
     - ``DROP_STATUS``
     - W1C
     - 5:0 staging FIFO overflow at port N, 13:8 beat dropped because its
       queue region was full at port N, 21:16 beat of ingress N dropped
       because its destination is 6 or 7 or its queue is disabled. Sticky.
       A bit of 21:16 is set at the edge that counts the beat in
       ``DROP_CNT[N]``, the same edge that sets bits 5:0 and 13:8 for their
       drops; a drop for overflow or a full region does not set it.
   * - 0x01C
     - ``PERR_STATUS``
     - W1C
     - 5:0 parity error seen in buffer N. Sticky.
   * - 0x020
     - ``BIST_CTRL``
     - RW
     - 0 start. Writing 1 starts memory BIST (see Memory BIST). Reads 1
       while BIST runs.
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - 13:0 fail flag of each macro, 16 done, 17 fail (any flag set).
   * - 0x040 + 4N
     - ``QUEUE_EN[N]``
     - RW
     - 5:0 enable of queue (N, d) for egress d. Clearing a bit empties that
       queue.
   * - 0x060 + 4N
     - ``DROP_CNT[N]``
     - RC
     - 15:0 beats of ingress N dropped for any reason, saturating at 0xFFFF.
   * - 0x080 + 4N
     - ``PERR_CNT[N]``
     - RC
     - 15:0 beats read from buffer N with a parity error, saturating.
   * - 0x100 + 4(6N+d)
     - ``QUEUE_REGION[N][d]``
     - RW
     - 7:0 base entry, 16:8 size in entries (0 to 256). The region of
       queue (N, d) is entries base to base+size-1, taken modulo 256. A write
       while the queue is enabled is rejected. An executed write empties the
       queue.
   * - 0x200 + 4(6N+d)
     - ``QUEUE_LEVEL[N][d]``
     - RO
     - 8:0 entries of queue (N, d) in use: beats staged or stored and not yet
       read.
   * - 0x300 + 16M
     - ``MON_CFG[M]``
     - RW
     - Jitter monitor M (0 to NMON-1): 2:0 ingress, 5:3 egress, 8 enable.
       A write clears ``MON_MAX[M]`` and ``MON_COUNT[M]``.
   * - 0x304 + 16M
     - ``MON_BOUND[M]``
     - RW
     - 16:0 residence bound in cycles.
   * - 0x308 + 16M
     - ``MON_MAX[M]``
     - RC
     - 16:0 largest residence seen.
   * - 0x30C + 16M
     - ``MON_COUNT[M]``
     - RC
     - 15:0 beats whose residence exceeded the bound, saturating.
   * - 0x800 + 8S
     - ``TABLE_LO[S]``
     - RW
     - Slot-table entry S (0 to 127) of the shadow bank, bits 31:0. A write
       is held in a staging register and reaches the bank with the write of
       ``TABLE_HI[S]``. A read returns the shadow bank's entry. Writes are
       rejected while a swap is pending or BIST runs.
   * - 0x804 + 8S
     - ``TABLE_HI[S]``
     - RW
     - Bits 63:32 of entry S. A write stores the staged low word and this
       word into the shadow bank. Same rejections as ``TABLE_LO``.

NMON, the number of jitter monitors, is a parameter of the design, from 12 to
36. Monitor addresses at or above NMON are not in the map.

Revisions
---------

``ID`` tells software which silicon it runs on. Bits 7:4, the base revision, are
written in the RTL and rise by one with each new set of base layers, which starts
the metal revision at 0 again. Bits 3:0, the metal
revision, come from four tie cells of the layout, one a bit, with a tie cell of the
other value placed beside each. A release that changes the metal layers alone moves
the wire of one or more of these bits to the other tie and raises the metal revision
by one, so the first metal-only release on base revision 1 reads 0x5853_5711.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Release
     - ``ID``
     - Layers
   * - 1.1 and 1.2
     - 0x5853_5701
     - Bits 7:0 were one constant
   * - 1.3
     - 0x5853_5710
     - Base revision 1, metal revision 0
   * - 1.4
     - 0x5853_5711
     - Base revision 1, metal revision 1: release 1.3's base layers, with
       ``DROP_STATUS`` bits 21:16 (drops for destination 6 or 7 or a disabled
       queue) in spare cells
   * - 1.5
     - 0x5853_5720
     - Base revision 2, metal revision 0: new base layers with release 1.4's
       function, the control sync header of generated blocks, the APB answer
       across a core reset and ``MON_CFG`` bits 7:6 mended

Ports and queues
----------------

Each ingress port N has a buffer of 256 entries and six virtual output queues
(N, d), one for each egress d. Software gives each queue a region of the
buffer (``QUEUE_REGION``) and an enable (``QUEUE_EN``). Regions of one port
should not overlap. If they do, beats of the overlapping queues overwrite one
another, and nothing else is affected.

A beat transferred at ingress N is dropped, and ``DROP_CNT[N]`` counts it,
when

- its destination is 6 or 7,
- its queue is disabled,
- its queue's region holds ``size`` entries in use (``DROP_STATUS`` bit 8+N
  is set), or
- the staging FIFO of port N is full (``DROP_STATUS`` bit N is set).

Otherwise it takes the next entry of its queue's region, and it leaves from
that queue in order.

A queue that is disabled sends idles when granted. Clearing its enable bit
empties it at once: beats stored in it and beats of it still in the staging
FIFO are discarded, without being counted as drops. A region write (allowed
only while the queue is disabled) also empties it. So a queue that is enabled
always starts empty. Other queues of the same port keep their beats and their
timing through either change.

A disabled port (``PORT_EN`` bit N low) holds ``ingN_ready`` low, and a grant
of the slot table to ingress N sends idles, as for an empty queue. Its queues
keep their beats, which leave once the port is enabled again.

Slot table
----------

The slot table has two banks of 128 entries of 64 bits. One bank is active
and one is the shadow. Software writes the shadow bank and requests a swap.
Entries 112 to 127 are stored but never used.

The slot counter runs from 0 to 111 and wraps, one slot each cycle. Let edge R
be the edge at which the core leaves reset, the second edge of ``clk`` after
``rst_n`` rises. The slot counter holds 0 in cycle R and (n-R) mod 112 in
cycle n, so slot s of every frame is read at an edge T0 = R + 112k + s + 1.
The cycle counter runs alike, holding (n-R) mod 2^17 in cycle n.

Entry format, bits 23:0: for each egress e (0 to 5), bit 4e+3 is the grant
and bits 4e+2:4e the ingress number. Bits 63:24 are stored and read back and
have no function. A grant whose ingress number is 6 or 7 is treated as no
grant. If two egresses are granted the same ingress in one entry, the
lowest-numbered egress is served from the buffer and the others send idles.

Swap. A write of 1 to ``TABLE_CTRL`` bit 0 sets swap pending. At the edge at
which the slot counter passes from 111 to 0, a pending swap exchanges the
banks, sets "table valid" and clears swap pending. Slot 0 and every later slot
are then read from the new active bank. The cycle in which the slot counter
holds 111 still counts as pending. While a swap is pending, table writes are
rejected and both banks stay unchanged. A second swap request while one is
pending changes nothing.

Reads of the table return the shadow bank, which can be read back before a
swap.

The table is read in a slot only if the table is valid, the active entry of
that slot has at least one grant, and at least one port is enabled. The
macros are not enabled otherwise.

Read pipeline and timing
------------------------

For slot s, the active bank is read at edge T0 (with the slot counter at s in
the cycle before T0). The grants of the entry reach the egress pins at edge
T5 = T0+5. At T5, for each egress e:

- no grant: ``egrE_valid`` is low;
- a grant from ingress i: ``egrE_valid`` is high, and ``egrE_data`` is the
  beat at the head of queue (i, e) if that queue is enabled, port i is
  enabled and the queue holds a stored beat (see below); the beat is then
  removed from the queue. Otherwise four idle blocks are sent. A beat whose
  parity check fails is sent as four error blocks, and ``PERR_CNT[i]``
  counts it.

``egr_sof`` is high at T5 of slot 0 in every frame in which the table is valid
at T0 of slot 0, whatever the grants of slot 0. So with a valid table
``egr_sof`` pulses once every 112 cycles, and slot s leaves the pins s cycles
after the pulse.

Buffer write timing
-------------------

Each buffer is one single-ported memory. Reads have priority. The buffer of
ingress i reserves its port at edge T3 = T0+3 of every slot whose entry holds
a grant from ingress i (counting grants of egresses other than the lowest,
and whether or not the queue has a beat).

A beat transferred at edge t enters the staging FIFO at edge t+1. The FIFO is
written to the buffer in order, one beat at each edge w that is at least t+2
and not reserved. A beat of a queue that was emptied while it was staged
takes its turn in the same way but is not stored.

A stored beat can be read by a slot whose T3 is later than w, that is
T0 >= w-2. A beat still in the FIFO at T3 is not seen, and the grant sends
idles.

The FIFO holds FIFO_DEPTH beats (four). The drop rules are applied to a beat
transferred at edge t using the state after edge t: the beat is dropped for
overflow if FIFO_DEPTH beats are staged after edge t, and for a full region
if ``size`` entries of its queue are in use after edge t. An entry is in use
from edge t+1 (when its beat enters the FIFO) to the T3 edge of the read that
removes it.

Time stamp and residence
------------------------

A free-running 17-bit cycle counter stamps each beat with its value at the
transfer edge t. The residence time of a beat is T5 - t in cycles, computed
modulo 2^17. The shortest residence is five cycles. A beat that stays longer
than 131,071 cycles (about 120 us) in a queue is judged modulo 2^17. Served
queues never reach that: a full 256-entry region at 2.5 Gb/s is read in
28,672 cycles.

Jitter monitors
---------------

Each monitor watches one queue (``MON_CFG``) while enabled. For every client
beat of that queue that reaches the egress pins without a parity error, it
compares the residence with ``MON_BOUND``: ``MON_MAX`` keeps the largest
residence, and ``MON_COUNT`` counts beats whose residence is greater than the
bound. Idle and error beats are not judged. Several monitors may watch the
same queue.

Parity
------

Each beat is stored with eight parity bits, one for each 32-bit lane of its
256 payload bits (lane j is payload bits 32j+31:32j, taken in block order),
and one bit over its eight sync-header bits and its time stamp. Parity is odd:
each parity bit makes the number of ones in its lane and itself odd. So an
all-zero word fails the check. The check is made when the beat leaves the
buffer.

``PERR_INJECT`` lets software make that check fail on a chosen beat, so that
the error path can be shown to work in the system. Bit N inverts the parity
bit of payload lane 0, and bit 8+N the sideband parity bit, of the next beat
stored in buffer N. For example, writing 0x104 marks the next beat stored in
buffer 2 with a sideband parity error and the next beat stored in buffer 0
with a lane 0 error. The two kinds follow the same rules:

- The bits reset to zero with the core and read back as written.
- A bit is used up only by a beat that is stored. A beat that is dropped
  (bad destination, disabled queue, full region, full staging FIFO), or that
  is discarded from the staging FIFO because its queue was emptied, leaves
  the bit set for the next beat that is stored. Memory BIST neither uses nor
  clears the bits. A core reset clears them.
- An APB write wins over the self-clear in the same cycle. The beat stored at
  the edge that executes the write takes the bits as they were before the
  write, and the written value applies from the next stored beat on.
- The marked beat fails its check when it is read. It sets ``PERR_STATUS``
  bit N, counts once in ``PERR_CNT[N]``, leaves as four error blocks, and is
  not judged by any monitor. A beat with both injections fails the same way:
  one parity error, counted once.
- A marked beat that is stored and then emptied before it is read (its queue
  disabled or its region written, or a BIST start) has used up the bit and
  gives no error.

Bits 13:8 exist from release 1.2. In earlier releases they read zero and
ignore writes.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL`` bit 0 starts a March C- test of all 14 macros at
once. The start is accepted only when ``PORT_EN`` is zero, BIST is not
running, and the read pipeline and every staging FIFO are empty. Otherwise the
write is rejected. An accepted start

- empties every queue (enables and regions are kept),
- marks the slot table invalid and clears swap pending, and
- clears ``BIST_STATUS``.

BIST then runs for 2,564 cycles: done rises at the 2,564th edge after the
edge that takes the start. Each macro whose test reads a wrong
value sets its fail flag. At the end, done is set and every macro holds
zeros. Software must load a table and swap before traffic resumes. The fail
flags are numbered: 0 to 5 payload memories of ports 0 to 5, 6 to 11 sideband
memories of ports 0 to 5, 12 and 13 slot-table banks 0 and 1.

Register details
----------------

- An APB access is executed in the core three ``clk`` edges after its
  synchronized request (four for a table read). Swap pending, BIST busy, the
  queue enables and the pipeline state are taken one edge before that.
- A write of 0 to ``TABLE_CTRL`` or ``BIST_CTRL`` is accepted and does
  nothing (``TABLE_CTRL`` is still rejected during BIST).
- ``QUEUE_REGION`` with a size above 256 is rejected.
- ``TABLE_LO`` writes go to one staging register shared by all entries, which
  resets to zero. ``TABLE_HI[S]`` stores that register and its own word into
  entry S. Reads of the table during BIST return zero without an error.
- An entry counts as granting only once it has been written through
  ``TABLE_HI`` since power-up or the last BIST start. A core reset keeps the
  entries of both banks and whether each one grants. An entry not written
  since power-up or BIST is never read once BIST has run, and reads back
  undefined; after power-up, software writes every entry of a bank before
  the swap that makes it live.
- Bank 0 is active after reset, so the first table is written into bank 1.
  A BIST start keeps the active bank number.
- A beat dropped for its destination or a disabled queue counts only in
  ``DROP_CNT``. One beat can set both its overflow and region-full status
  bits, and it counts once.
- In the W1C status registers a new event wins over a clearing write in the
  same cycle. In ``PERR_INJECT`` an APB write wins over the self-clear in the
  same cycle, and only a beat that is stored uses up a bit (see Parity).
- ``DROP_CNT`` counts at edge t+2 of the dropped beat and ``PERR_CNT`` at T5.
- With every port disabled the table is not read and every ``egrN_valid``
  stays low, but ``egr_sof`` still pulses while the table is valid.
- For the BIST start, a staging FIFO is empty only if its ingress register
  holds no beat either, and the read pipeline is empty when no table read
  was made in the last six edges.

Outcomes of requests that meet
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read and a write of one buffer in one cycle
     - The read takes the port. The write waits in the staging FIFO for the
       next edge that is not reserved (Buffer write timing).
   * - An APB write to the shadow table while a swap is pending, the
       boundary cycle included
     - Rejected with ``apb_pslverr``. Both banks are unchanged.
   * - A swap request in the cycle of the frame boundary
     - It is pending from the next cycle and executes at the following
       boundary.
   * - A monitor reassigned while counting
     - The write clears ``MON_MAX`` and ``MON_COUNT``. Beats that reach the
       pins before the write completes on APB may be judged under the old
       assignment, after the clear or before it; the order is free. Every
       beat after the transfer ends is judged under the new one.
   * - A counter read in the cycle it increments
     - The read returns the value before or after the increment; the order
       is free. No increment is lost.
   * - A write that clears a counter in the cycle it increments
     - The clear wins, and that increment is lost.
   * - A region changed, or a queue disabled, with traffic on other queues
     - Only the changed queue is emptied. The other queues of the port keep
       their beats, order and write timing. Beats of the changed queue that
       have passed T3 still leave.
   * - A grant to a queue in the cycle it is disabled or emptied
     - The order is free: the grant sends the head beat or idles.
   * - A ``PORT_EN`` write between T0 and T3 of a slot
     - The order is free: a grant from the changed port sends the head beat
       or idles.
   * - An APB access around ``rst_n``
     - See Reset. Unless ``apb_pready`` has risen, it ends with
       ``apb_pslverr`` and its effect is lost, but a ``TABLE_HI`` write may
       have stored its entry.
   * - An APB access around ``presetn``
     - See Reset. A request already passed to the core is executed once
       with the presented address and data, and its response is dropped.
   * - A beat arriving in the first cycle after ``rst_n`` is released
     - Not transferred, because ``ingN_ready`` is low until software enables
       the port.
   * - Parity injection and a parity error in the same cycle
     - Independent. The injected beat fails its check when it is read.
   * - Payload and sideband injection on the same beat
     - One parity error: ``PERR_STATUS`` bit N is set, ``PERR_CNT[N]`` counts
       one, and the beat leaves as four error blocks.
   * - A ``PERR_INJECT`` write in the cycle that a beat is stored in buffer N
     - The write wins over the self-clear. That beat is stored with the old
       bits, and the written bits wait for the next stored beat.
   * - Injection pending while beats of port N are dropped, or discarded
       from the staging FIFO
     - The bit stays set, and the next beat stored in buffer N takes it.
   * - Injection pending when memory BIST runs, or at a core reset
     - BIST leaves the bit set and passes. A core reset clears it.

Traffic rules
-------------

The buffer timing above bounds the staging FIFO only for legal traffic and
legal tables. The reference model checks both rules.

Ingress. Port N presents at most one beat in any two consecutive cycles and
at most five in any fourteen consecutive cycles (100 Gb/s).

Slot table. For each ingress i, counting the entries that grant ingress i at
least once:

- at most two in any three consecutive slots,
- at most nine in any fourteen consecutive slots,
- at most 40 in the 112 slots of one table.

The first two rules hold cyclically within a table and across the seam of
every swap, for any pair of tables. The count of 40 is per table. With these
rules a FIFO of four entries never overflows (see the specification's section
on buffer port sharing for the backlog search). An illegal table can overflow
it, and the overflow is dropped and counted.
