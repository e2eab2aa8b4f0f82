First synthesis of the RTL
==========================

Source: RTL at commit 5d69250, synthesis script and constraints in the uncommitted working tree.
Run: ``make synth`` (22 s on 8 threads) and ``make synth-units`` (18 s), at the SS corner with
LVT first and SLVT allowed, at the full clock of 914.2857 ps.

The flat netlist has 56,591 cells, 17,208 of them registers, and 28,469.7 um2 with the
14 macros (8,899.5 um2 of cells). The estimate meets the clock with 17 ps to spare::

    Note: [FLOW-040] 56591 cells, 17208 of them registers, area 28469.7; the clock of 914 ps is met with 17 ps to spare
    Note: [FLOW-046] the latest path runs from u_apb_bridge.req_addr[3]$_DFF_P_/QN to u_regs.ack_rdata[11]$_SDFF_PP0_/D

The latest path is the register read of the held APB address, bounded by one core period
as a crossing. 761 cells (1.3%) are SLVT, against the limit of 28%. 17,086 of the
17,208 flops (99.3%) are clocked by the 348 clock gates that the RTL instantiates, so
synthesis infers no gates of its own.

Cells by unit
-------------

The split comes from a second run that keeps the unit modules. It has 59,978 cells, 6%
more than the flat netlist, since no logic crosses the kept borders; the shares still
hold. Flops and clock gates are counted apart from the other cells.

=====================  =====  ======  ======  =====  =========
Unit                   Count  Cells   Flops   Gates  Area um2
=====================  =====  ======  ======  =====  =========
xsw_buffer             6      24,708  8,658   174    4,302.3
xsw_jitter_monitor     24     9,216   1,848   120    1,259.6
xsw_crossbar           1      7,347   1,884   12     1,297.6
xsw_regs               1      5,919   975     23     775.9
xsw_ingress            6      4,530   1,710   6      756.1
xsw_egress             6      4,104   1,590   6      614.9
xsw_mbist              1      2,145   144     1      233.7
xsw_slot_table         1      1,392   254     2      177.6
xsw_read_ctrl          1      251     54      2      31.5
xsw_apb_bridge         1      253     87      2      38.5
top                    1      113     4       0      9.7
total                         59,978  17,208  348    9,497.3
=====================  =====  ======  ======  =====  =========

The cell area is within 1% of the 9,000 um2 that the floorplan was planned for, so the
outline stays near 175 x 350 um. The count is above the 50,000 first planned and inside
the 59,000 to 64,000 of the budget once layout adds port, repair and hold buffers, with
24 jitter monitors.

Not checked here: hold, which waits for the clock tree.
