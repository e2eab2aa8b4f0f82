Floorplan check on bad inputs
=============================

Source: uncommitted working tree. Run: ``CHECK_DEF=... openroad -exit
scripts/check_floorplan.tcl`` on two copies of the global placement of the RTL, each with
one fault put in by hand.

Moving the ``ing0_valid`` pin from y = 53.82 um to y = 260 um, into the north half of the
west edge, fails the pin rule and the script exits with 1::

    FAIL pins                   3324 ports, 1 off their side or layer, such as {ing0_valid on the west edge, M4, north half}
    CHECK FAIL (1 rules)

Turning the port 1 payload macro from FN (MY, facing east) to N (R0, facing west) fails
the macro rule::

    FAIL macros                 14 macros: g_port[1].u_buffer.u_payload.u_ram faces west; buffer 1: sideband and payload turned apart
    CHECK FAIL (1 rules)

A missing DEF prints ``FAIL placed design`` and a cut one stops the reader (ODB-0421);
both exit with 1. The untouched DEF passes all rules. The chain rule is skipped until the
flow has a stitching stage, and its trace of scan_in to scan_out has not run on a
stitched design yet.

===========================  =========  ==========
Input                        Verdict    Exit code
===========================  =========  ==========
global_place.def             PASS       0
ing0_valid in north half     FAIL       1
port 1 payload facing west   FAIL       1
missing DEF                  FAIL       1
DEF cut at 100 kB            error      1
===========================  =========  ==========

Spare cells and revision ties
-----------------------------

Source: the flow of commit 0463584 (the first with spare cells, before the keep-out corners
and the fixed pin places), with the scripts as committed beside this section. Run:
``CHECK_DEF=... openroad -exit scripts/check_floorplan.tcl`` on its spare stage and on
copies of that DEF, each with one fault put in by hand. The expected number of groups comes from
``spare_groups`` in the flow settings (60 to 90), or from ``SPARE_GROUPS="low high"`` where
that is set.

The untouched DEF passes every rule. It has 77 groups and 1001 spare cells, all 77 spare
flops are set apart from the scan rules, and the dense areas are the trimmed boxes of the
same instances that the spare stage queries::

    ok   scan-flops             16290 scan flops, 0 plain flops with a scan twin, 77 unused spare flops set apart
    ok   spare-count            77 groups, 1001 cells, 77 flops, 924 logic cells without a load (60 to 90 groups wanted, from the flow settings)
    ok   spare-reach            63581 cells, farthest 24.8 um from a group centre (u_crossbar.g_input[3].beat_reg[214]$_DFF_P_ to g27, 25.0 um allowed)
    ok   spare-reach-register_file 9309 cells of u_regs. (registers) and in 37.6 139.5 80.5 201.6, farthest 11.0 um from a group centre (u_regs.ack_rdata[30]$_SDFF_PP0_ to g57, 12.5 um allowed)
    ok   revision-ties          4 of 4 pairs found, each alternate within 5.0 um of its tie
    CHECK PASS

Moving ``spare_g10_nand2_0`` into the keep-out fails the spare placement and the keep-out
cell rule. Moved to x = 151.6 um beside the port 2 payload macro, it lands in the macro's
halo and also leaves its own group, so the reach fails too::

    FAIL spare-placement        1 spares in the keep-out or a macro halo (1.08 um), such as spare_g10_nand2_0 in the keep-out
    FAIL spare-placement        1 spares in the keep-out or a macro halo (1.08 um), such as spare_g10_nand2_0 in the halo of g_port[2].u_buffer.u_payload.u_ram
    FAIL spare-reach            63581 cells, farthest 33.9 um from a group centre (spare_g10_nand2_0 to g10, 25.0 um allowed)

Deleting the 13 cells of group g27, the group nearest the farthest cell, puts a crossbar
register 27.0 um from a group. Group g57 stands at the north-west corner of the register
file area, and deleting it fails all three dense areas::

    FAIL spare-reach            63568 cells, farthest 27.0 um from a group centre (u_crossbar.g_input[3].beat_reg[221]$_DFF_P_ to g69, 25.0 um allowed)
    FAIL spare-reach-register_file 9309 cells of u_regs. (registers) and in 37.6 139.5 80.5 201.6, farthest 17.2 um from a group centre (u_regs.ack_rdata[19]$_SDFF_PP0_ to g58, 12.5 um allowed)
    FAIL spare-reach-slot_table 7600 cells of u_slot_table. (registers) and in 14.2 181.0 87.6 216.1, farthest 16.4 um from a group centre (u_slot_table.g_flags[0].flags[34]$_DFFE_PP_ to g58, 12.5 um allowed)
    FAIL spare-reach-read_control 8787 cells of u_read_ctrl. (all) and in 33.4 167.5 140.9 197.8, farthest 13.5 um from a group centre (u_read_ctrl.sof_q[0]$_SDFF_PP0_ to g58, 12.5 um allowed)

The remaining faults each fail one rule. A group short of its XOR2, an expected range of
80 to 90 groups and a revision alternate moved 20 um away give::

    FAIL spare-groups           1 faults in the make-up of the groups, such as g10 has 0 XOR2
    FAIL spare-count            77 groups, 1001 cells, 77 flops, 924 logic cells without a load (80 to 90 groups wanted, from SPARE_GROUPS)
    FAIL revision-ties          4 of 4 pairs found: u_alt_2 20.2 um from its tie

The check must not pass when it cannot run. ``SPARE_GROUPS=sixty`` gives no count to compare
with, and the placed DEF of release 1.1 has neither spares nor revision ties::

    FAIL spare-count            no expected count of groups: SPARE_GROUPS="low high" or spare_groups in the flow settings (got 'sixty')
    FAIL spare-count            no spare_ instance in .../place.def
    FAIL revision-ties          0 of 4 pairs found: u_metal_0 missing; u_metal_1 missing; u_metal_2 missing; u_metal_3 missing

A missing DEF still fails before any rule runs. Each run on the spare stage took about 25 s.

=================================  =========  ==========  ==========================================
Input                              Verdict    Exit code   Rules failed
=================================  =========  ==========  ==========================================
spares.def                         PASS       0
spare in the keep-out              FAIL       1           keepout-cells, spare-placement
spare in a macro halo              FAIL       1           spare-placement, spare-reach
group g27 deleted                  FAIL       1           spare-reach
group g57 deleted                  FAIL       1           spare-reach of the three dense areas
XOR2 of g10 deleted                FAIL       1           spare-groups
80 to 90 groups expected           FAIL       1           spare-count
alternate of bit 2 moved 20 um     FAIL       1           revision-ties
SPARE_GROUPS=sixty                 FAIL       1           spare-count
release 1.1 place.def              FAIL       1           spare-count, revision-ties
missing DEF                        FAIL       1           placed design
=================================  =========  ==========  ==========================================

The other scripts that judge spares were given bad inputs too. The clock tree check fails
when a spare flop is moved onto a gated leaf net, and on release 1.1, which has no spare
flop although the flow now has the spare stage. The dense-area slack fails without its
parasitics, and the cell split fails on a DEF cut inside its nets::

    CLOCK TREE FAIL: 1 spare flops behind a clock gate
    CLOCK TREE FAIL: no unused spare flop, but the flow has a spare stage
    DENSE SLACK FAIL: no parasitics .../SS.spef
    ERROR: .../spares_cut.def ends before the end of its NETS section

The routed final.def of the same flow passes the spare rules as well (farthest cell
24.9 um from a group, 11.4 um in the slot table area). The clock tree rules ran on it with
the flow's own extraction at both corners, because no sign-off run of the spare layout
exists yet, so their figures for the spare flops are not sign-off figures.
