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
