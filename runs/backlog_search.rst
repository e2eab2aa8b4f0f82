Backlog search
==============

Source: ``model/backlog_search.py``, run as ``python3 model/backlog_search.py`` (33 s
on one core). It exits with 0 only when the legal rules hold a depth of four and the
illegal rule set overflows it.

The search plays transfers and read reservations against one buffer, edge by edge,
with the write timing of the interface specification. A beat transferred at edge t
enters the staging FIFO at t+1 and is written at the first edge from t+2 on that no
read reserves. A beat is dropped when four beats are staged after its transfer edge.
Every legal sequence from an empty port is explored breadth first, with the last 13
transfer and reservation flags and the FIFO level as the state.

The local rules are applied to an unbounded sequence, so every pair of tables and
their seam is covered. The count of 40 reads per table only removes sequences, so the
bound holds with it too. To show that the count does not lower the bound, the shortest
path to the worst case is laid into two tables and checked against all three table
rules, cyclically and across the seam.

Results
-------

=========================================  ==============  ==========  ===============
Rule set                                   States reached  Worst       Depth four
                                                           staged
=========================================  ==============  ==========  ===============
interface rules                            1,822,136       3 beats     holds
reads without nine in any 14 slots         2,037,461       4 beats     overflows
=========================================  ==============  ==========  ===============

With the interface rules the worst case is reached in ten edges, from an empty port::

    transfers    1010101010
    reservations 0011011011
    staged       0112122223

That path needs six reads, so it fits a single legal table, and the bound of three
beats is exact with or without the count of 40. The four-entry FIFO keeps one spare
entry. The quick search that ignored the count gave the same figure.

With the rule of nine in fourteen dropped, runs of two reads in three starve the
writes, and a transfer finds four beats staged after 79 edges. That is the failure
the search must show on an illegal rule set.

The bench's ``overflow`` run lays the ten-edge path five times into one frame. The
model follows the RTL there beat for beat, reports three staged beats at most, and no
beat is dropped. Its illegal table (30 consecutive reads of one buffer) overflows the
FIFO, and the drops are counted in ``DROP_CNT`` and ``DROP_STATUS``.
