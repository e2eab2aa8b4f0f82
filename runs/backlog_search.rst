Backlog search
==============

Source: ``model/backlog_search.py`` at the commit that adds this record, run with
``python3 model/backlog_search.py`` (34 s on one core).

The search plays arrivals and read reservations against one buffer, cycle by cycle,
under the traffic rules of the interface specification, with the write timing of the
RTL: a beat transferred at edge t enters the staging FIFO at t+1 and is written at the
first edge from t+2 on that no read reserves. It runs over unbounded sequences that keep
the local rules, so every seam between two tables is covered, and it leaves out the
count of 40 reads per table, which can only remove sequences.

=====================================  ====================  =======================
Rule set                               Worst beats staged    Depth four
=====================================  ====================  =======================
interface rules                        3                     never overflows (PASS)
without nine reads in any 14 slots     4 with a new arrival  overflows (FAIL)
=====================================  ====================  =======================

With the rules as specified, at most three beats are staged, so the four-entry FIFO has
one spare entry. Dropping the rule of nine reads in any 14 slots lets long runs of two
reads in three starve the writes, and the search finds a beat that arrives to four
staged beats, which is the failure it must show on an illegal rule set. The bench's
``+test=overflow`` run shows the same drop counted on an illegal table.
