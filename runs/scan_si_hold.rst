Scan inputs before stitching
============================

Source: uncommitted working tree, on the bring-up netlist before the RTL arrived.

The scan swap first tied each SI pin to the flop's own QN until the chains are stitched.
Timing in functional mode still checks SI (the SDFH setup and hold arcs on SI carry no
condition on SE), so every flop got a one-flop hold path. In the pclk domain the hold
uncertainty of 300 ps fails each of them::

    Startpoint: wdata_p[14]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
    Endpoint: wdata_p[14]$_DFFE_PP_
       26.46 v wdata_p[14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    -276.26   slack (VIOLATED)

SI now shares the D net of its flop until stitching, so its checks are those of D and no
new hold path appears. Stitching must take the same care: a chain link in the pclk domain
needs the hold delay of any pclk path, and scan_in[15] and scan_out[15] are set up for the
pclk chain in ``constraints/scan.tcl``.

=========================  ============  ============
SI before stitching        QN loop       D net
=========================  ============  ============
new hold paths             one a flop    none
worst hold (stand-in)      -276.26 ps    -273.65 ps
=========================  ============  ============

The worst hold after the change is the pclk domain's own D paths, which hold repair after
the clock tree must pay in any case.
