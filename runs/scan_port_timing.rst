Scan port timing after the first sign-off
=========================================

Source: the routed block built from commit 6cce738, timed by the sign-off command with
``--only slack`` (runs lead_slack, lead_slack2 and lead_slack3) as the constraints
changed in commits bf05618 and f839f96. The layout was not rebuilt between these runs.

The first whole run failed shift setup by 10.18 ns, because every path between the two
clocks was bounded by one functional core period, 914 ps, and scan_en is timed against
both clocks in shift. The bound is now one core period of the mode (10 ns in shift), and
the scan ports are timed in func too, which the constrained check asked for.

===========================  ============  ============  ============  ============
Item (worst, ns)             First whole   lead_slack    lead_slack2   lead_slack3
===========================  ============  ============  ============  ============
setup func SS                +0.023        -5.421        -4.520        +0.036
hold func FF                 +0.006        +0.008        +0.008        +0.009
setup shift SS               -10.177       pass          pass          +3.561
hold shift FF                -0.261        pass          pass          +0.009
===========================  ============  ============  ============  ============

lead_slack failed func setup from ``scan_in[15]``, timed against clk, to the pclk flops
that start chain 15, under the crossing bound::

    fail setup/func/SS: -5.4214 ns (at least 0), scan_in[15] to u_apb_bridge.req_addr[2]$_DFF_P_/SI

``scan_in[15]`` is now timed against pclk and ``scan_out[15]`` against clk alone.
lead_slack2 then failed on the 5 ns tester budget of the other scan inputs against the
914 ps clock::

    fail setup/func/SS: -4.5196 ns (at least 0), scan_in[0] to g_port[0].u_ingress.data_q[12]$_DFF_P_/SI

In func ``scan_en`` is held at 0, so nothing moves from the scan inputs to the SI pins.
Their setup is left to the shift mode by a written false path, and their hold stays
checked in both modes.

lead_slack3 passed every slack item in both modes at SS, TT and FF (42 of 42), along
with exceptions and constrained, so the slack row left the pending list. Func setup at
SS is +36 ps and hold at FF +8.5 ps on the sign-off extraction.
