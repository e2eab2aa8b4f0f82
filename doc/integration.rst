Manosque-XSW integration notes
==============================

Manosque-XSW (``xsw``) is the six-port 66b block switch of the 600G transport chip. It
is one flat ASAP7 block with 14 SRAM macros, clocked by ``clk`` at 1.09375 GHz
(914.2857 ps) and by the APB clock ``pclk`` at 100 MHz. Ingress pins are on the west
edge, egress pins on the east edge, and APB, test, clock and reset pins on the north
edge. The behaviour at the pins is specified in Manosque-XSW interface and the design in
the Manosque-XSW design specification.

The figures below belong to the layout of release 1.5, built from the layout inputs of
commit e7ada42, unless a figure names another source. "Run 16" is the ``make signoff``
that built it on a clean clone of commit aa87bff (record "Release 1.5"). The figures of
earlier releases are in this page's history.

Release 1.5 is laid out anew from RTL 1.5 on release 1.3's floorplan. It keeps the
outline, pins, macro places, grid, keep-out and clock structure of releases 1.1 to 1.4,
and its LEF equals theirs but for the commit in the header, so a top built for any of
them needs no change of floorplan or wiring. What differs for a top: the timing
abstracts in ``views``, the scan chains (section "Scan"), the clock arrivals (section
"Clocks"), ``ID`` and the spare cells (section "Revision and spare cells"). At the pins,
generated idle and error blocks carry the control sync header, an APB access to an idle
bridge raises ``apb_pready`` one ``pclk`` edge later than before, a core reset before
``apb_pready`` always ends the access with ``apb_pslverr``, and ``MON_CFG`` bits 7:6 read
zero (Manosque-XSW interface). Release 1.4 (ECO 2 on release 1.3, commit 75c5327) had
release 1.3's cells, scan chains and clock tree.

Outline and layers
------------------

The die is 172.8 x 345.6 um (59,719.7 um2) with its origin at the south-west corner. The
core is inset by 1.08 um on every side. Signals use M2 to M7, and M1 is left to pin
access. M8 and M9 carry only the supply meshes, which are also the block's supply pins.
The abstract obstructs M1 to M7 over the whole block, except for the keep-out (see
below), and has no obstruction on M8 or M9.

Pins
----

The 3,324 signal pins are placed on tracks, at least one track apart on each layer. M4
and M6 pins on the same side may stand closer than that to each other, since they are on
different layers. Positions are pin centres along the edge, y for the west and east
edges and x for the north edge. The pin shapes are 0.084 x 0.024 um on M4, 0.069 x
0.032 um on M6 and 0.024 x 0.084 um on M5.

============================================  =====  ====================  =====  =====================  ============
Ports                                         Side   Layers                Pins   Span (um)              Minimum
                                                                                                         pitch (um)
============================================  =====  ====================  =====  =====================  ============
``ing0_*`` (valid, dest, data, ready)         west   M4 158, M6 111        269    34.064 to 56.592       0.048 (M4),
                                                                                                         0.064 (M6)
``ing1_*``                                    west   M4 162, M6 107        269    58.620 to 114.192      as above
``ing2_*``                                    west   M4 155, M6 114        269    116.220 to 155.728     as above
``ing5_*``                                    west   M4 154, M6 115        269    182.124 to 229.392     as above
``ing4_*``                                    west   M4 154, M6 115        269    231.420 to 286.992     as above
``ing3_*``                                    west   M4 153, M6 116        269    289.020 to 337.360     as above
``egr0_*`` to ``egr5_*`` (valid, data)        east   M4 931, M6 659        1,590  117.372 to 228.048     as above
``egr_sof``                                   east   M6                    1      194.640
``apb_*`` except ``apb_paddr[1:0]``           north  M5                    79     30.108 to 76.380       0.048
``apb_paddr[1]``, ``apb_paddr[0]``            north  M5                    2      171.996, 172.044       0.048
``rst_n``, ``presetn``, ``test_mode``         north  M5                    3      42.108, 42.012,
                                                                                  42.300
``pclk``, ``clk``, ``scan_en``                north  M5                    3      44.124, 64.476,
                                                                                  65.772
``scan_in[*]`` except 0 and 10                north  M5                    14     0.732 to 1.356         0.048
``scan_in[10]``, ``scan_in[0]``               north  M5                    2      171.900, 171.948       0.048
``scan_out[*]``                               north  M5                    16     91.692 to 92.460       0.048
============================================  =====  ====================  =====  =====================  ============

The six egress ports share one span and are interleaved along it, each over about
106 to 109 um. Each ingress port stays within its own sixth of the west edge, beside the
buffer stack of that port. The two low address bits are not read by the block, because
registers are 32-bit aligned.

The supply pins are the straps of the M8 and M9 meshes, 1.6 um wide. VDD and VSS
alternate every 3 um, so each net repeats every 6 um:

=====  =====  ===========  ===================================  ==============================
Net    Layer  Straps       Centres (um)                         Extent (um)
=====  =====  ===========  ===================================  ==============================
VDD    M8     58           y = 2.08 + 6k, up to 344.08          x from 0.81 to 171.72
VSS    M8     57           y = 5.08 + 6k, up to 341.08          x from 1.08 to 171.72
VDD    M9     29           x = 2.08 + 6k, up to 170.08          y from 1.07 to 344.88
VSS    M9     28           x = 5.08 + 6k, up to 167.08          y from 1.07 to 344.53
=====  =====  ===========  ===================================  ==============================

Clocks
------

The clock pins are on M5 at the north edge, ``clk`` at x = 64.476 um and ``pclk`` at
x = 44.124 um. The two clocks have no phase relation, and the block synchronizes
everything that crosses between them. In scan shift both run at 100 MHz. The insertion
delay of each clock is the mean arrival at its registers, from the clock-tree script on
run 16's parasitics. The skew is the spread from the earliest to the latest register:

=====  ======  ============  ============  ============  =========
Clock  Corner  Mean (ps)     Min (ps)      Max (ps)      Skew (ps)
=====  ======  ============  ============  ============  =========
clk    SS      334.1         237.3         347.5         110.2
clk    TT      249.5         176.0         260.1         84.1
clk    FF      202.5         141.7         213.6         71.9
pclk   SS      181.7         174.1         184.4         10.2
pclk   TT      137.1         131.0         138.9         7.9
pclk   FF      112.2         106.3         114.0         7.7
=====  ======  ============  ============  ============  =========

The minimum of ``clk`` is an early branch of six flops on purpose. These
(``u_read_ctrl.flight_q``) are the enable register of the root clock gate, and they are
clocked from the gate's own clock net, so they arrive with the gate (237.3 ps at SS).
Without them the ``clk`` registers span 321.5 to 347.5 ps at SS (26.0 ps), and the 98
spare flops arrive at 327.3 to 353.8 ps. The record "Clock tree branches and
the 124 ps of skew" explains the branch. The earliest ``pclk`` sink is the lockup latch
of scan chain 15.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers, with minimum
delays of zero. They assume that the chip's flops on the other side of each port see the
same mean clock arrival as the block's registers, which is the insertion delay above. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 5 fF. The same
budgets hold in the shift mode, since the logic outside does not change with the scan
clock.

==============================================  ============  ======================  ============
Ports                                           Budget        Clock                   Modes
==============================================  ============  ======================  ============
``ingN_valid``, ``ingN_dest``, ``ingN_data``    366 ps        ``clk``                 func, shift
``ingN_ready``                                  366 ps        ``clk``                 func, shift
``egrN_valid``, ``egrN_data``, ``egr_sof``      411 ps        ``clk``                 func, shift
APB inputs and outputs                          5 ns          ``pclk``                func, shift
``scan_en``                                     5 ns          ``clk`` and ``pclk``    shift
``scan_in[0]`` to ``[14]``, ``scan_out``        5 ns          ``clk``                 shift
``scan_in[15]``                                 5 ns          ``pclk``                shift
``rst_n``                                       one period    ``clk``, assertion      func, shift
``presetn``                                     one period    ``pclk``, assertion     func, shift
==============================================  ============  ======================  ============

The reset bounds are one period of the reset's own clock, measured without clock
latency, and have no hold check. In the func mode the scan inputs keep their budgets
for hold only.

Timing views
------------

The timing abstracts cover both modes at the three corners. They are named as follows,
with the other hand-off views:

=====================================  ======================================================
View                                   Contents
=====================================  ======================================================
``xsw.gds``                            Layout with filler and decap cells. The macros are
                                       empty cells, as the kit has no layout for them.
``xsw.lef``                            Abstract with the signal pins, ``VDD`` and ``VSS``
                                       as pins of their M8 and M9 straps, and obstructions
                                       on M1 to M7 open at the keep-out.
``xsw_func_{SS,TT,FF}.lib``            Timing abstracts of the func mode.
``xsw_shift_{SS,TT,FF}.lib``           Timing abstracts of the shift mode.
``xsw.v``, ``xsw_pg.v``                Netlists without and with supply connections.
``xsw_{SS,TT,FF}.spef``                Extraction, one set of RC rules written under each
                                       corner's name.
``xsw_{func,shift}_{SS,TT,FF}.sdc``    Constraints at the pins, by mode and corner.
=====================================  ======================================================

The LEF and the three func Liberty files are committed as ``views/xsw.lef``,
``views/xsw_func_SS.lib``, ``views/xsw_func_TT.lib`` and ``views/xsw_func_FF.lib``.
The shift abstracts differ from the func ones (arcs on ``scan_en``, ``scan_in`` and
``scan_out``), so both are delivered.

The SDC at the pins is written per corner, because each port delay in it contains that
corner's clock arrival. The abstracts carry no derate. The SDC at the pins keeps the block-wide
derates (0.95 early and 1.05 late on cells and nets), so the top must derate the
abstract as it derates any cell, and a top with derates of its own must apply them to
the abstract too. The abstract sees one clock pin and cannot give the credit for the
clock path that a port register shares with the reference register. It is therefore
pessimistic at the outputs, by up to 52.14 ps at SS, 20.60 ps at TT and 19.54 ps at FF
in run 16 (record "Hand-off views of the routed block", section "Timing abstracts and
derates", explains the credit).

Resets
------

``rst_n`` and ``presetn`` are active low and independent, and may be asserted and
released in any order. Each asserts at once inside the block and is released after two
edges of its own clock. The registers behind them reset at clock edges, so each clock
must run while its reset is low. While ``test_mode`` is high the reset pins act directly.

======================  ================================================================
Reset alone             Behaviour
======================  ================================================================
``rst_n`` asserted      ``ingN_ready`` falls at once, without a clock edge, so the
                        ingress shims must accept a ready that drops between edges. From
                        the first ``clk`` edge ``egrN_valid`` and ``egr_sof`` are low.
                        Ports and queues are disabled, queues are empty and the slot
                        table has no valid bank, but both banks keep their entries. An
                        APB access that has not yet raised ``apb_pready`` ends with
                        ``apb_pslverr`` and reads zero, and its effect is lost, but a
                        ``TABLE_HI`` write may have stored its entry, which software
                        writes again. Releases up to 1.4 may end such an access without
                        the error in the two ``pclk`` periods before ``apb_pready``.
``rst_n`` released      The core leaves reset at the second ``clk`` edge. APB accesses
                        end with ``apb_pslverr`` until the release has crossed to
                        ``pclk`` and back, so software may poll ``ID`` until it reads
                        without error.
``presetn`` asserted    The APB bridge returns to idle, and ``apb_pready`` and
                        ``apb_pslverr`` fall. Traffic and configuration are untouched. An
                        access already passed to the core is executed as presented, and
                        its response is dropped.
``presetn`` released    The bridge takes a new access at the fourth ``pclk`` edge after
                        its synchronized release.
======================  ================================================================

After a core reset, software sets queue regions and enables, loads the table into bank 1
or keeps the one that bank 1 holds, requests a swap, waits for the pending bit to clear
and enables the ports. The active bank number returns to 0 at the reset, so that swap
makes bank 1 live, whichever bank was live before. After power-up every entry of a bank
must be written before the swap that makes it live. The details are in Manosque-XSW
interface, sections "Reset" and "Slot table".

Supply and IR drop
------------------

The block runs from one supply of 0.70 V. We assume bumps on a 48 um grid centred on the
die, VDD and VSS alternating, so each rail has a bump every 4,608 um2. On this outline
that gives 16 bumps per rail, each fed into the M9 straps of its net under its pad. If
the chip's bump map is sparser over the block, the IR figures below do not hold.

For the current we take the full-load power with the macros' Liberty figures, 72.4 mW
at the typical corner (23.3 mW of cells and 49.1 mW of macros, page "Power", section
"Results", run 6). That is 103 mA on each rail at full load, about 6.5 mA per bump, and
129 mA at 1.25 times full load. With the macros at their full-access figures instead, the
same page gives 64.3 mW, or 92 mA. Release 1.5's cells take 24.397 mW at full load
(run 16, ``make power-ratios``), 1.0 mW more than release 1.1's, which adds about 1.5 mA a
rail. The sign-off command's figure, 97.5 mW in run 16 (139 mA), counts each macro twice,
as the page explains in "The sign-off figure".

The block's static drop may take 3% of the supply per rail at 1.25 times full load,
which is 2.4% at full load, from the bumps to the cell pins. The drop in the chip's grid
and package above the bumps comes on top of it. Run 16 computed the drop at full load
with 97.5 mW, its own power figure, so the figures below are on the high side for the
macros:

=====  ===================  ==========================  ===================  =======
Rail   Worst drop, run 16   Where                       1.25 x full load     Limit
=====  ===================  ==========================  ===================  =======
VDD    1.47% (10.3 mV)      slot-table bank 0           1.84% (12.9 mV)      2.4%
VSS    2.09% (14.6 mV)      slot-table bank 1           2.61% (18.3 mV)      2.4%
=====  ===================  ==========================  ===================  =======

The 1.25 times column scales each drop, since a static drop is linear in current, and
both rails stay under the 3% that applies there. The worst points are the supply pins of
the two slot-table banks, which are narrow and reach few straps. The M6 straps stand
every 5.4 um in the rows of the banks for that reason, and every 10.8 um elsewhere
(Manosque-XSW design specification, section "Power grid and bumps"). The map of both
rails is ``runs/ir_map.png``.

Thermal monitor keep-out
------------------------

The chip's process and thermal monitor goes in a 24 x 24 um keep-out from (102.84,
160.80) to (126.84, 184.80) um, centred a third of the core width in from the east edge
and at mid-height. The block keeps a slightly larger box clear, (102.60, 160.74) to
(127.11, 185.25) um, widened to the gcell lines of its global route (0.57 um from the
origin): it holds no cells, no routing on M1 to M7 and no vias from V1 to V8.
The block's M8 and M9 straps pass over it without vias. In the LEF that larger box is an
opening in the M1 to M7 obstructions. As these obstructions surround it, the monitor
can be reached only from above, between the M8 and M9 straps. If no monitor is
placed, the top's router may also use M1 to M7 in the opening.

Scan
----

The block has 16 scan chains, stitched by location after global placement. Release 1.5
has new registers (``DROP_STATUS`` bits 21:16 and the bridge's reset flag) and fewer
(``MON_CFG`` bits 7:6) and is placed anew, so its chains differ from those of releases 1.3
and 1.4:

==================  ====================  ================  ============================================
Chains              Releases 1.3 and 1.4  Release 1.5       Clocks
==================  ====================  ================  ============================================
0, 1                1,019                 1,018             ``clk``
2 to 14             1,018                 1,017             ``clk``
15                  1,018                 1,017             ``pclk`` first, then ``clk`` after the lockup
                                                            latch ``scan_lockup_15``
==================  ====================  ================  ============================================

Patterns of one release do not fit another. The spare flops are on no chain. ``make
scan-shift`` shifted 64 bits through every chain of release 1.5 (run 16).

For a shift, ``test_mode`` and ``scan_en`` are held high and both clocks run at 100 MHz
in phase. ``test_mode`` bypasses the reset synchronizers and is held for the whole test,
and ``scan_en`` opens every clock gate through its test enable. Each link goes through
an inverted output, so a bit leaves chain k exactly its length in edges after it
entered, inverted when the length is odd (chains 2 to 15 in release 1.5). ``scan_out[k]`` is the last
flop of chain k gated by ``test_mode``, so it stays low in functional operation, where
``scan_en`` and ``test_mode`` must both be low. The shift-mode budgets are in the table
of port budgets. Run 16 passed the shift mode with +2.91 ns of setup slack at SS.

Revision and spare cells
------------------------

``ID`` (0x000) reads 0x5853_5720 in release 1.5. Bits 31:8 are the constant 0x585357,
bits 7:4 the base revision (2, from the RTL) and bits 3:0 the metal revision (0).
Releases 1.1 and 1.2 read 0x5853_5701, release 1.3 0x5853_5710 and release 1.4
0x5853_5711. Each metal revision bit comes from its own low tie
cell, ``u_regs.u_revision.u_metal_0`` to ``3``, and a high tie with no load stands beside
each (``u_regs.u_revision.u_alt_0`` to ``3``), so a release that changes only metal moves
a bit's wire from one tie to the other and raises the field by one.

Release 1.5 carries 98 groups of spare cells, 1,274 cells and 163.9 um2 in all, whose
names start with ``spare_``, and none is in use. A group holds two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2, an XNOR2, two inverters, a BUFx2, a scan flop (SDFHx1) and the
low tie that holds all their inputs. Every standard cell is within 25 um of a group (the
farthest 22.0 um in run 16). Over the registers of ``u_regs`` and ``u_slot_table`` and
over ``u_read_ctrl`` the 47 dense groups stand at half the pitch, every cell there is
within 12.5 um of one (the farthest 9.3 um), and the gates are x2 (AOI22 and OAI22 stay
x1, which is all the kit has). ``runs/spares_release_1.5.png`` shows where they stand,
and ``runs/spares_release_1.5.txt`` lists every spare with its place.

A metal-only change can use any spare gate, the spare flops and the revision ties. The
spare flops are clocked from the ungated ``clk`` trunk, balanced with the other ungated
registers, so a flop that is put to use sees every edge and needs any enable built in
front of its D pin. Its scan pins are tied low and it is on no scan chain, so a change
that uses one adds an unscanned flop. A change must fit the slack at hand: at SS one
spare level between two neighbouring cells costs about 80 ps at the 25 um reach and about
half that in the dense areas. ``make dense-slack`` gives the setup slack of the endpoints
in the three dense areas: at least 83.8 ps for the read-back, 280.4 ps for the status
counters and 368.7 ps for the grants in run 16.

Release 1.5 keeps the outline, the pins, the macro places, the grid, the keep-out and the
clock structure of release 1.1, and its LEF equals release 1.1's but for the commit in the
header. A top needs no change of floorplan or wiring. The timing abstracts, the scan
chains and the clock arrivals are new, and the figures on this page are those of release
1.5.

Memory BIST
-----------

Memory BIST runs a March C- test on all 14 macros at once and is started over APB:

1. Clear ``PORT_EN`` (0x004). With every port disabled the slot table is no longer
   read, and the staging FIFOs drain into the buffers.
2. Write 1 to ``BIST_CTRL`` (0x020) bit 0. The write is rejected with ``apb_pslverr``
   if a port is enabled, BIST runs already, or the read pipeline or a staging FIFO still
   holds a beat. The pipeline counts as empty once no table read was made in the last
   six edges. A rejected start changes nothing and can be repeated.
3. Poll ``BIST_STATUS`` (0x024) until bit 16 (done) is set, 2,564 ``clk`` cycles after
   the start, about 2.3 us. Bit 17 is set if any macro failed, and bits 13:0 name the
   macros: 0 to 5 the payload memories of ports 0 to 5, 6 to 11 their sideband
   memories, and 12 and 13 the slot-table banks 0 and 1.

An accepted start empties every queue, marks the slot table invalid and clears swap
pending. Enables and regions are kept. Writes to the slot table, ``PORT_EN``,
``QUEUE_EN``, ``QUEUE_REGION`` and ``TABLE_CTRL`` are rejected while it runs. At the end
every macro holds zeros, so software must load a table and swap before traffic resumes.
Manosque-XSW interface, section "Memory BIST", gives the details.

Not checked
-----------

- The kit has no metal-fill rules and no antenna rules. The GDS holds filler and decap
  cells but no density fill, and the sign-off antenna check does not apply.
- The SRAM views are typical only, and the macros have no layout. Their timing carries a
  doubled derate, and every power and IR figure that includes them is an estimate.
- LVS treats the macros as black boxes with their LEF pins. The kit has no LVS deck, so
  the GDS's metal and vias were traced to the cells' pins and no device was extracted.
- The DRC deck ran on 126 of the die's 630 windows in run 16, and 127,080 markers in 13
  rules that stock blocks break too were not judged.
- One set of RC rules serves the slow and the fast corner, so the three SPEF files hold
  the same extraction. The hand-off SPEF was not compared with sign-off's.
- Crosstalk was not analysed, and no current was checked against electromigration
  limits.
- The func abstracts were first read back on an earlier layout, where they were up to
  70.00 ps optimistic at ``apb_prdata[13]`` at SS because the arcs carry no derate. The
  SDC at the pins now keeps the derates. The shift abstracts and the reset pins were not
  compared with flat timing (record "Hand-off views of the routed block").
- The views of the final layout were read back in run 16 (``make handoff-check``): the
  LEF against the GDS, both netlists against the database, and the func abstracts
  against flat timing at every port, within 1.10 ps optimistic and 1.62 ps pessimistic
  once the clock credit is taken off.
- The power figures come from gate-level runs without cell delays, so glitch power is
  left out.
