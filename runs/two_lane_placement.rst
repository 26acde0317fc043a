Placement at two lanes
======================

The RTL at two lanes (commit 15351a9) synthesizes to 128,819 cells with
16,745 registers and 1.896 mm2 of standard cells. The floorplan is sized from
that netlist for 56% utilization at 1.6:1: a core of 2,826.24 x 1,753.92 um in
a die of 2,846.72 x 1,777.70 um. The six macros stand at the west edge as three
facing pairs with a 40 um halo.

==========================  ============
figure                      value
==========================  ============
standard-cell area          2.351 mm2
macro area                  0.388 mm2
utilization                 55.25%
flops behind a clock gate   99.8%
setup WNS, TNS              +0.154, 0 ns
hold WNS (ideal clocks)     -0.654 ns
scan chains                 16 x 1,044 to 1,045 on clk, 37 on clk_ring
==========================  ============

The standard-cell density is 50 to 61% east of the column and 12 to 15% in the
column between the pairs. The global-route estimate finds 826 crowded gcell
edges, 731 of them horizontal, at most 12 tracks over, at the ends of the
macros where the pair channels open to the east. Those mouths carry the tail
read data of each pair and the decision words to and from the middle band.
The clock tree and routing are the next stages.

Lane to bank wires
------------------

``scripts/lane_wires.tcl`` measures the half-perimeter of every net that joins a
lane's cells to the bank's cells in the placed DEF. Nets that pass through a
repair buffer on the way are not counted, since the buffer belongs to neither
unit.

==========================  ========
figure                      value
==========================  ========
nets                        1,093
mean                        124.4 um
median                      68.6 um
90th percentile             263.1 um
longest                     4,574.5 um
==========================  ========

The longest ones are the lanes' shared controls, which fan out over the whole
bank. The candidate wires themselves stay short because each lane is placed over
the codeword columns it feeds.

A first stitching of the scan chains ordered the flops wrongly and raised the
estimate to 55% of the die overflowing; the figures above are after the fix.
