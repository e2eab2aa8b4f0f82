Monitor count from the first cell count
=======================================

Source: RTL at commit 5d69250 with 24 monitors, then commit fdcdbb1 with 12; flow at
commit 16c6147. Runs: ``make synth ci-flow place`` on 8 threads, 56 s from a clean
synthesis.

The plan sets the number of jitter monitors, from 12 to 36, so that the placed block
comes nearest 50,000 cells. The first synthesis with 24 gave 56,591 cells and placement
66,807. A monitor costs about 390 cells in synthesis (the split by unit is in
"First synthesis of the RTL"), so no count in the range reaches 50,000, and the count
goes to its lower bound.

=================  ===========  ===========
Figure             24 monitors  12 monitors
=================  ===========  ===========
synthesized cells  56,591       51,314
registers          17,208       16,284
global placement   63,180       58,100
placed (repaired)  66,807       60,960
=================  ===========  ===========

With 12 monitors the placed block is 22% above the planned 50,000 cells. Nothing was
padded and no function was cut. The largest single share of the difference is the
inverters: 9,745 of the 51,314 cells are INVx1, because the kit's plain and scan
flip-flops (DFFHQNx1, SDFHx1) have only an inverted output and synthesis keeps every
register's polarity, which equivalence needs. Hold buffers and the clock tree come on
top at routing (see "First clock tree and route").
