Legal rows after global placement
=================================

Source: RTL at commit 5d69250, flow in the uncommitted working tree.

CI runs the early sign-off and the floorplan check on the global placement. Global
placement spreads cells by density and let 38 of them overlap the keep-out, which has a
placement blockage, and the early run found 992 of 64,559 cells off the rows::

    FAIL keepout-cells          38 instances in the keep-out 104.29 162.96 128.29 186.96
    note: only taps were judged, by the rows and by the 63567 of 64559 cells that lie on one

The global placement stage now ends with a detailed placement (1 s), which puts every
cell on a legal site outside the blockage. The later scan stitching by location also
wants legal places.

=============================  ========  ========
global_place.def               Before    After
=============================  ========  ========
cells in the keep-out          38        0
cells off a row (early run)    992       0
floorplan check                FAIL      PASS
=============================  ========  ========

The count of cells off a row before the fix comes from the early run of an earlier RTL of
the same day (64,559 cells); after it, all 63,182 cells of the committed RTL lie on a row.
