ECO 2: drop-reason status bits in metal alone
==============================================

ECO 2 adds ``DROP_STATUS`` bits 21:16 to release 1.3 and raises the metal revision to 1, so
that ``ID`` reads 0x5853_5711. Bit 16+N is set when a beat of ingress N is dropped because
its destination is 6 or 7 or its queue is disabled. The layout is release 1.4: release
1.3's final database with spare cells and the revision alternate connected, and only the
changed nets routed again. No cell is added, removed, moved or resized.

The RTL, model, bench and interface change is ``eco/eco2/eco2.patch``, which make applies
to a copy in ``build/eco2/src``. ``flow/eco2.tcl`` makes the connections and the global
route of the touched nets (``eco2_global.odb``), and ``flow/eco2_route.tcl`` the detailed
route and the final database. The figures below come from run 14, ``make signoff`` on a clean clone of
commit 419a1c2, which rebuilt release 1.3 and the ECO on it.

The netlist change
------------------

The buffer registers the three drop flags of a beat at edge t+2, and ``drop`` without
``drop_overflow`` and ``drop_full`` is exactly a drop for the destination or a disabled
queue, since both other flags need an open queue. The change was mapped by hand from the
RTL diff onto these registers and onto existing nets:

- Beside each port's drop flags, a NAND2 of the two inverted flags and a NOR2 with the
  inverted ``drop`` form the set term, and the group's buffer drives it to the register
  file on one wire.
- In the register file, each bit lives in a spare flop on the ``clk`` trunk. With the
  flop's QN, ``D = running & (set | status & !(clear & wdata))`` takes a NOR2 for the
  clearing term (the inverted clear select and the write data bit's QN), a NOR2 for the
  kept value, an AOI22 that holds the set, the kept value and the core reset, and an
  inverter.
- The read-back term ``!(select & status)`` is a NAND2 of the read select and the flop's
  value (the group's second inverter), in the same group. It enters the response D
  through an XNOR2 beside ``ack_rdata[16+N]``. The response register loads zero in bits
  21:16 on a ``DROP_STATUS`` read today, so the XNOR adds the term exactly, and it is the
  only gate on the existing path.
- The read select is one NOR2 of two existing nets, and the clear select one inverter of
  an existing net.
- Metal revision bit 0 moves from its low tie to the high tie beside it, and the low tie
  takes the high tie's stub net.

The existing nets were found by ``scripts/net_function.py`` on release 1.3's final
netlist: three rounds of random vectors over every net, then an exhaustive proof over each
query's own registers and ports (``eco/eco2/nets.txt``). The first version had no proof,
and two seeds gave different lists of core-reset nets (design review E2-8). With the
proof, both seeds give the same lists, and every chosen net is proved.

==============================================  ================================  ===================
Function                                        Net                               Driver
==============================================  ================================  ===================
Clear select, ``write && is_drop_status``       _043369_                          AND2x2, 12 loads
``DROP_STATUS`` word decode, inverted           _043368_                          INVx3, 12 loads
Plain read out of core reset, inverted          net6414                           INVx4, 38 loads
Core reset (running), bits 16 and 17            net5903                           reset tree buffer
Core reset, bits 18, 19, 20 and 21              net5902, net5936, net5904,        reset tree buffers
                                                net5932
==============================================  ================================  ===================

Mapping
-------

Each function takes the nearest group that holds every kind it needs, free; the distance
is from the function's anchor (the mean of the registers it serves) to the group's centre,
in x plus y (``build/eco2/flow/eco2_mapping.txt``). Every group used is a dense group, with
x2 NAND2, NOR2, XNOR2 and inverters.

==========================  ==========================================================  =====  ========
Function                    Spare cells                                                 Group  Distance
==========================  ==========================================================  =====  ========
Set term of port 0          nand2_0, nor2_0, buf                                        g51    10.8 um
Set term of port 1          nand2_0, nor2_0, buf                                        g53    1.4 um
Set term of port 2          nand2_0, nor2_0, buf                                        g55    10.9 um
Set term of port 3          nand2_0, nor2_0, buf                                        g59    7.1 um
Set term of port 4          nand2_0, nor2_0, buf                                        g60    8.1 um
Set term of port 5          nand2_0, nor2_0, buf                                        g68    10.7 um
Clear select, inverted      inv_0                                                       g60    3.4 um
Read select                 nor2_0                                                      g73    10.1 um
Status bit 16               dff, nor2_0, nor2_1, aoi22, inv_0, inv_1, nand2_0           g75    10.8 um
Status bit 17               the same seven                                              g74    9.2 um
Status bit 18               the same seven                                              g62    11.9 um
Status bit 19               the same seven                                              g72    14.3 um
Status bit 20               the same seven                                              g70    19.8 um
Status bit 21               the same seven                                              g63    17.5 um
Read-back of bit 16         xnor2                                                       g68    4.2 um
Read-back of bit 17         xnor2                                                       g73    7.4 um
Read-back of bit 18         xnor2                                                       g72    15.2 um
Read-back of bit 19         xnor2                                                       g70    18.7 um
Read-back of bit 20         xnor2                                                       g71    20.7 um
Read-back of bit 21         xnor2                                                       g74    24.8 um
Metal revision bit 0        ``u_alt_0`` (TIEHI) in place of ``u_metal_0``               --     0.2 um
==========================  ==========================================================  =====  ========

Spares used and left
--------------------

By kind, over the 95 groups (the project's rule: a spare is in use when its output has a
load, and a group's tie when a spare in use still hangs on it, here the six flops' scan
pins):

========  =====  ====  =====  ==========  ==========
Kind      Total  Used  Left   Area (um2)  Used (um2)
========  =====  ====  =====  ==========  ==========
NAND2     190    12    178    21.75       1.75
NOR2      190    19    171    21.75       2.77
AOI22     95     6     89     13.85       0.87
OAI22     95     0     95     13.85       0
XOR2      95     0     95     15.98       0
XNOR2     95     6     89     15.98       0.96
INV       190    13    177    9.59        0.76
BUF       95     6     89     6.93        0.44
Flop      95     6     89     34.63       2.19
TIELO     95     6     89     4.16        0.26
All       1,235  74    1,161  158.5       10.0
========  =====  ====  =====  ==========  ==========

The change draws on 14 of the 44 dense groups, all in the register file and beside the
ports' drop flags. Every plain group and 30 dense groups are untouched, and 38 of the 89
flops left stand in dense groups. ``make spare-map`` on the ECO layout marks the groups in
use (``runs/spares_release_1.4.png``).

Frozen figures
--------------

Sign-off ``frozen`` compared the ECO's DEF with release 1.3's final DEF, keeping
``base_layers``, ``placement``, ``pins``, ``outline``, ``ports`` and ``clock_tree``.

===============  =====  ==============================================================
Figure           Value  Goal
===============  =====  ==============================================================
cells_added      0      at most 0
cells_removed    0      at most 0 (1 in the first ECO layout, design review E2-7)
cells_moved      0      at most 0
cells_resized    0      at most 0
nets_rerouted    126    at most 260, twice the estimate of 130 derived from the netlist
                        change (the script touches 122 nets, and the router rerouted 4
                        more)
===============  =====  ==============================================================

The estimate beside the goal in ``signoff/xsw_eco2.toml`` counts the nets from the netlist
change alone. It was written after the ECO script's first trial runs, which had already
reported 118 and then 122 touched nets, and before the first sign-off comparison (126).

Timing
------

At SS on global-route parasitics, before and after the change, in the same session
(``build/eco2/flow/eco2_paths.rpt``). The path-delay group is the one-period bound on
paths from ``pclk`` to ``clk``, in which the read-back's worst endpoint lies.

==================================  ===================  ===================  ===================
Endpoints                           Setup, path delay    Setup, ``clk``       Hold at FF
                                    before / after (ps)  before / after (ps)  before / after (ps)
==================================  ===================  ===================  ===================
``ack_rdata[16]``                   +119.1 / +74.3       +208.7 / +160.4      +43.7 / +45.3
``ack_rdata[17]``                   +280.5 / +233.5      +320.2 / +278.5      +105.2 / +41.1
``ack_rdata[18]`` to ``[21]``       +350.1 / +241.3      +340.6 / +275.2      +93.6 / +41.5
Status flops (new)                  -- / +241.7          -- / +215.2          -- / +40.9
Through the drop flags              --                   +615.3 / +590.7      --
Status gate, through the other two  --                   +443.1 / +418.7      --
Word-decode paths                   +116.5 / +98.6       --                   --
Plain-read paths                    +153.6 / +136.1      +191.7 / +179.5      +163.4 / +159.1
==================================  ===================  ===================  ===================

The XNOR2 is the only gate that the change puts on an existing path, and bit 16, whose
response register stands apart from the others, lost 45 ps to it and to the detour. The
read select hangs on the word-decode and plain-read nets, whose worst read-back paths lost
18 ps. After detailed routing and the flow's extraction, ``ack_rdata[16]`` had +73.3 ps in
the path-delay group and every new flop at least +219.9 ps of setup and +41.8 ps of hold
(``eco2_route.log``). No hold repair was needed, so no spare buffer went to it.

On sign-off's parasitics, the read-back's worst endpoint is ``ack_rdata[16]`` at +86.3 ps
(release 1.3: +100.9 ps), the status and counter registers +231.2 ps (235.9) and the grant
flags +267.9 ps (269.7) (``make dense-slack``), and the root-gate enable has +276.3 ps
(281.3) (``make gate-timing``). The worst path of the block is still the ``ack_err``
crossing at +64.9 ps.

Sign-off and before and after
-----------------------------

Run 14 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 419a1c2. It
rebuilt release 1.3 from an empty ``build/`` and ECO 2 on it, and gave::

    SIGNOFF PASS xsw: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  frozen       6 of 6 items passed, 266 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 462 s
    SIGNOFF PASS xsw_eco2: 31 passed; not applicable: antenna, levels, record

Every script of the project passed on both layouts, and ``make signoff`` ended with status
0 after 1 hour 57 minutes. Release 1.3's recorded figures came out as run 12's, row for
row in ``runs/signoff.csv``. Against run 12:

==================================  ==========================  ==========================
Figure                              Release 1.3, run 12         Release 1.4, run 14
==================================  ==========================  ==========================
Setup, func (SS, TT, FF)            +65.0, +227.1, +292.5 ps    +64.9, +227.2, +289.7 ps
Hold, func (SS, TT, FF)             +29.5, +16.6, +8.8 ps       +29.5, +16.6, +8.8 ps
Setup, shift at SS                  +3.09 ns                    +3.09 ns
clk register skew at SS             140.4 ps                    140.4 ps
Static IR drop at full load         VSS 2.09%, VDD 1.47%        VSS 2.09%, VDD 1.47%
Idle and two-port cell power        11.57%, 40.06% of           11.58%, 40.07% of
                                    24.954 mW                   24.956 mW
Sign-off power (counts each         97.62 mW                    97.62 mW
macro twice)
Flops behind clock gates            99.25%                      99.21%
Cells: logic, hold, clock, unused   62,609, 11,693, 1,089,      62,683, 11,693, 1,089,
spare, revision                     1,235, 8                    1,161, 8
SLVT share                          2.59%                       2.59%
Wire length                         962,988 um                  964,003 um
Global-route overflow               0 edges                     not run: the ECO routes 122
                                                                nets incrementally, with no
                                                                router violation
==================================  ==========================  ==========================

The gated share falls because the six flops in use are ungated registers now, by design
(design review E2-3). The 74 cells that moved from spare to logic are the 68 gates and
flops in use and the ties of the six groups whose flops still hang their scan pins on
them.

``make release SIGNOFF_CONFIG=signoff/xsw_eco2.toml`` on run 14's layout is run 15:
``SIGNOFF PASS xsw_eco2: 32 passed; not applicable: antenna, levels``, with the record
compared (``PASS  record       18 of 18 items passed``), in 49 minutes.

What was not checked
--------------------

- The six status flops and their set and clear logic are not scan-tested. A spare flop
  keeps its scan inputs tied and stays off the chains, so the scan chains of release 1.3
  are unchanged and shift through them passes, but no test pattern reaches the new logic.
- The bench's ``read_cut`` run, which cuts a ``DROP_STATUS`` read with core resets, fails
  on 12 of its 17 cuts for a fault of the APB bridge that every release has (design review
  E2-9). It is outside the sign-off run list.
- The project's own equivalence job did not decide the ECO netlist (E2-10). Sign-off's
  ``equiv`` and ``rtl`` prove it.
- The SRAMs have typical views only, as in release 1.3.
