Clock tree branches and the 124 ps of skew
==========================================

Source: the routed layout of commit 573de54 (``build/flow/final.odb``) with the
parasitics of sign-off run 2 (SS, TT and FF), read by
``make -o build/flow/final.odb clock-tree PNR_THREADS=4`` (``scripts/clock_tree.tcl``).
The stage comparison at the end comes from scratch runs of the clock-tree stage on
``place.odb`` of the same layout, with the flow's estimated parasitics.

The core clock reaches 16,198 registers, 286 clock gates and 16 macro clock pins. All
286 gates hang on the ungated trunk. One of them, the root gate
(``u_read_ctrl.u_root_gate.u_icg``), clocks 186 registers of the read path, and no
register sits behind two gates. The script finds these branches by walking the clock
nets from the port, and times each sink at the midway between early and late arrival,
as sign-off does, so the 5% derates cancel. Its figure for all registers at SS
(123.5 ps, mean 329.8 ps) is the sign-off report's ``clock_skew_ns`` and
``clock_arrival_clk_func_SS_ns``.

Branches
--------

Insertion delay from the port in ps, min to max (mean), and the spread of each branch.

================================  ======  ======================  =====  =====  ======================  =====
Branch                            Sinks   SS                      SS     TT     FF                      FF
                                                                  skew   skew                           skew
================================  ======  ======================  =====  =====  ======================  =====
clk, ungated registers            93      317.7-343.6 (333.9)     25.9   20.7   190.9-208.6 (202.8)     17.7
clk, root gate's enable flops     6       223.0-223.1 (223.0)     0.1    0.1    140.9-141.0 (140.9)     0.1
clk, clock gate CLK pins          286     209.0-323.4 (294.9)     114.4  87.7   127.7-200.3 (179.4)     72.6
clk, behind one gate              15,913  315.9-346.5 (329.7)     30.5   27.2   187.9-213.7 (200.4)     25.8
clk, behind the root gate         186     336.3-346.4 (340.5)     10.1   7.7    207.0-213.8 (210.2)     6.8
clk, macro clock pins             16      270.1-438.7 (338.8)     168.7  121.6  161.8-256.6 (202.5)     94.8
clk, all registers                16,198  223.0-346.5 (329.8)     123.5  91.2   140.9-213.8 (200.5)     72.9
pclk, all registers               93      169.4-175.8 (172.4)     6.4    5.2    104.0-109.2 (105.8)     5.2
================================  ======  ======================  =====  =====  ======================  =====

For chip integration the mean register arrival is the block's insertion delay:

=======  ========================  ========================  ========================
Clock    SS mean (min, max)        TT mean (min, max)        FF mean (min, max)
=======  ========================  ========================  ========================
clk      329.8 (223.0, 346.5) ps   246.4 (169.8, 261.1) ps   200.5 (140.9, 213.8) ps
pclk     172.4 (169.4, 175.8) ps   129.7 (127.8, 133.0) ps   105.8 (104.0, 109.2) ps
=======  ========================  ========================  ========================

Where the skew comes from
-------------------------

The 124 ps at SS run from the six ``u_read_ctrl.flight_q`` flops at 223.0 ps to
``u_crossbar.g_input[5].event_residence_q[16]`` at 346.5 ps. The flight flops are the
enable register of the root gate, and the clock-tree stage moves their clock pins onto
the gate's own clock net after the tree is built, as the specification asks (section
"Clock gating"). They arrive with the gate (219.2 ps), about 93 ps before the next
register. Without them the registers span 315.9 to 346.5 ps, which is 30.6 ps at SS,
27.7 at TT and 25.9 at FF. That is the tree builder's own result inside the 40 ps bound
of ``cts_max_skew``. It reported 19.1 ps at the clock-tree stage and expected routing to
add up to 24 ps. The gated and ungated branches are balanced against each other (means
329.7 and 333.9 ps), and the branch behind the root gate arrives about 11 ps later than
the mean.

So the skew in the sign-off figure is a chosen offset and not an accident of the tree.
The reason for that choice has gone, though. On run 2's parasitics the path from the flight
flops to the root gate's ENA pin has 578.0 ps of setup slack at SS. The worst enable
path starts at ``u_core_reset.second_stage`` instead (278.2 ps, ``make gate-timing``),
and the early clock does not help that path. What the offset costs is setup into the flight
flops, which capture 107 ps early. At SS the path from ``u_slot_table.active_bank``
to ``flight_q[0]/D`` keeps 66.2 ps. Their early launch also makes hold harder at their
loads, and the paths to ``g_port[*].u_buffer.grant_q`` and ``reserved_q`` pass through
hold cells.

The CLK pins of the clock gates arrive from 209 to 323 ps. Each gate is early by the
insertion delay of its own subtree, as in any gated tree. The builder warns of it
(CTS-0927, 133.4 ps), and ``report_clock_skew`` counts it (179 ps in
``cts_clock.rpt``), but the sign-off figure does not.

The macro clock pins spread over 169 ps, and this part is accidental. The stage hangs
each pin on a buffer of its own, fed from the tree net whose driver stands nearest to the
pin, with no regard to its arrival. The payload SRAMs and the sideband SRAMs of ports 2
and 5 took trunk nets that reach 227 to 258 ps, where gates are clocked. The other four
sideband SRAMs and the slot-table banks took leaf nets at 312 to 341 ps.
The read clocks of the two slot-table banks are later still (431.9 and 438.7 ps). Their
search ran after the bank's write clock had got its buffer, which stands on the macro,
so it took that buffer's net and put ``rclk`` two buffers deep (about 50 ps more).
The late SRAMs are the ones that need hold cells at their inputs (see below).

Cells the clock-tree stage added
--------------------------------

``build/flow/place.v`` against ``build/flow/cts.v``: 6,183 instances added, 562 removed
(316 of them scan_en buffers, the rest buffers and logic that repair took out or
restructured) and 2,194 resized.

=============================================  ======  ====================================
Cells                                          Count   Masters
=============================================  ======  ====================================
Tree buffers of clk                            715     BUFx16f, BUFx12f, BUFx8, BUFx4
Tree buffers of pclk                           22      as above
Macro clock buffers                            16      BUFx8
Hold cells (``hold*``)                         5,304   HB4xp67 1,978, HB3xp67 1,530,
                                                       HB2xp67 1,051, HB1xp67 668, BUFx2 68,
                                                       BUFx4 9
Setup repair (``rebuffer*``, ``remap*``)       126     inverters, buffers, XOR, AND, OR
=============================================  ======  ====================================

Each chain of hold cells was followed to the pins that it feeds:

==============================  ======  ==============================
Where the hold cells sit        Cells   Reason
==============================  ======  ==============================
Ingress input registers, D      2,684   ingress min input delay of 0
Other clk registers, D          86
clk registers, SI               257
SRAM inputs                     631     50 ps SRAM hold time, late
                                        macro clocks
pclk registers, D and SI        1,118   300 ps pclk hold uncertainty
pclk reset status synchronizer  52      as above
APB outputs                     224     as above
ENA of clock gates              14
Nets with several loads         238
==============================  ======  ==============================

The ingress input registers are ``g_port[*].u_ingress`` ``data_q`` (2,648 cells), ``dest_q``
and ``beat_valid``.
The other D pins are in the crossbar, the buffers and the monitors. The SRAM cells sit
at ``wd_in`` (479), ``addr_in`` (57), ``raddr_in`` (48), ``wdata_in`` (40) and
``waddr_in`` (7), and the APB outputs are ``apb_prdata``, ``apb_pready`` and
``apb_pslverr``.

Of the SRAM cells, 628 sit at the six sideband SRAMs, the payload SRAM of port 5 and
the slot-table banks, whose clocks arrive at 291 ps or later on run 2's parasitics.
The payload SRAMs of ports 0 to 4 (270 to 287 ps) take 3. Most hold cells come from
port budgets and the pclk uncertainty and are not caused by skew.

Proposed change and stage comparison
------------------------------------

Two changes to ``flow/cts.tcl`` were tried on a copy of the stage. The first change
finds the taps of all macro clock pins before it adds any buffer (variant A). The second
change also leaves the flight flops on the tree (variant B), beside the gate but clocked
like the other registers, which drops the block "Enable flops of the root gate on its
clock net". The unchanged stage was run the same way as a reference and gave the same
5,304 hold cells as the flow. Figures are at the slow corner on estimated parasitics,
and the hold cells are counted in each stage netlist.

=========================================  =========  =========  =========
At the clock-tree stage                    Unchanged  A          B
=========================================  =========  =========  =========
Register skew, clk                         125.0 ps   125.0 ps   22.9 ps
Registers behind one gate, skew            42.8 ps    42.8 ps    22.2 ps
Macro clock pins, spread                   167.6 ps   118.0 ps   118.0 ps
Slot-table ``rclk``                        443.7,     393.6,     393.5,
                                           448.6 ps   399.2 ps   399.1 ps
Hold cells                                 5,304      5,236      5,135
Worst setup slack                          0.2 ps     13.2 ps    4.0 ps
Root gate ENA, worst setup slack           293.2 ps   303.7 ps   294.8 ps
Flight flops to ENA, setup slack           552.7 ps   not run    453.3 ps
Into the flight flops, setup slack         4.8 ps     not run    62.3 ps
Hold from the flight flops at fast         12.8 ps    not run    15.1 ps
=========================================  =========  =========  =========

With variant B the register skew drops to about the tree's own, and the worst enable
path, which starts at the reset synchronizer, keeps its slack. The last paragraph of
"Clock gating" in the specification would then say that the flag register is placed
beside the gate, without the early clock.

What went into the flow
-----------------------

Variant A went in (commit c55fc91): every macro tap is found before the first buffer
goes in. Variant B did not. The floorplan of the specification keeps the flag register
of the root gate "on the ungated trunk, where the clock arrives early", and that early
clock is the one choice in the skew figure. It costs setup into the flight flops and
gains nothing on the enable path today, as the table shows, so it is a candidate for the
next revision of the specification, not a fault of the tree.

The layout of release 1.0 (inputs of 0412136), read by ``make clock-tree`` in run 4 on
that run's parasitics, in ps at SS:

================================  ======  ======================  =====
Branch                            Sinks   SS                      Skew
================================  ======  ======================  =====
clk, ungated registers            93      309.2-335.3 (321.8)     26.1
clk, root gate's enable flops     6       209.5 (209.5)           0.0
clk, clock gate CLK pins          286     191.5-305.2 (281.5)     113.7
clk, behind one gate              15,913  302.0-332.6 (317.8)     30.6
clk, behind the root gate         186     315.8-334.1 (325.8)     18.3
clk, macro clock pins             16      270.5-382.4 (314.2)     112.0
clk, all registers                16,198  209.5-335.3 (317.9)     125.8
pclk, all registers               93      174.2-183.0 (181.4)     8.8
================================  ======  ======================  =====

The register skew is 125.8 ps, of which all but 33.3 ps is the early flight register.
The macro clock pins spread over 112 ps instead of 169, and the slot-table read clocks
are one buffer deep like the rest. The clock-tree stage added 5,314 hold cells (5,304 on
the freeze layout), 618 leaf and 133 other tree buffers and 16 macro clock buffers. On
the layout of c55fc91 (run 3's parasitics) the same script gave 128.8 ps of register
skew and 117.1 ps of macro spread.

Insertion delay for chip integration, mean register arrival (min, max) in ps, run 4:

=======  =====================  =====================  =====================
Clock    SS                     TT                     FF
=======  =====================  =====================  =====================
clk      317.9 (209.5, 335.3)   241.1 (161.7, 254.8)   198.5 (135.5, 211.1)
pclk     181.4 (174.2, 183.0)   136.2 (130.4, 137.7)   110.5 (105.0, 112.3)
=======  =====================  =====================  =====================

Not checked
-----------

Variants A and B were not routed or extracted, and no sign-off run was made on them,
so their skew after routing and their hold at FF on extracted wires are not known. A tap
chosen by arrival rather than by distance, which could bring the macros to within a
buffer of the registers, was not tried. The script names branches by the masters of the
cells it passes (``ICG*``, ``DFF*``, ``SDF*``, ``DLL*``, ``DHL*``, buffers and
inverters) and stops at any other cell on a clock net. It was seen to fail on a missing
parasitics folder, on an empty SPEF and on an unknown corner::

    $ make -o build/flow/final.odb clock-tree PNR_THREADS=4 \
          SIGNOFF_RUN_DIR=build/clocktree/no_such_run CLOCK_TREE_DIR=build/clocktree/bad_spef
    CLOCK TREE FAIL: no parasitics folder 'build/clocktree/no_such_run/parasitics'
    make: *** [Makefile:206: clock-tree] Error 1

    $ make -o build/flow/final.odb clock-tree PNR_THREADS=4 \
          SIGNOFF_RUN_DIR=build/clocktree/empty_spef CLOCK_TREE_DIR=build/clocktree/empty_spef
    CLOCK TREE FAIL: build/clocktree/empty_spef/parasitics/SS.spef is no extraction of xsw
    make: *** [Makefile:206: clock-tree] Error 1

    $ make -o build/flow/final.odb clock-tree PNR_THREADS=4 \
          CLOCK_TREE_DIR=build/clocktree/bad_corner CLOCK_CORNERS="SS XX"
    CLOCK TREE FAIL: unknown corner XX (SS, TT or FF)
    make: *** [Makefile:206: clock-tree] Error 1
