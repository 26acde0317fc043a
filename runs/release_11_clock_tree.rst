Release 1.1 clock tree
======================

Release 1.1 rebuilds the ``clk`` tree on the frozen RTL, outline, pins, macro
placement and grid of release 1.0. Every trial below started from the placed
database of the release 1.0 closure run (commit a0e4028, repeated at c3e4b07),
except the two placements with regions, which started from its power grid.
Tree figures are from ``make clock-tree`` on routed trials and from the same
walk on the tree stage's estimate (``reports/clock_tree_cts.txt``) where a
trial stopped there.

Release 1.0
-----------

The tree of release 1.0, read on its routed layout::

    buffers and inverters                              5147
    levels from the clock pin to any register            26
    mean register insertion (ns)                      2.758
    latest minus earliest insertion (ns)              0.564
    mean arrival at the first gate (ns)               1.114
    mean insertion below the last gate (ns)           0.979
    buffers ahead of the first gates                     94

The flow had asked the tree builder for a cell at least every 300 um, which
gave a chain of five single cells from the pin and 26 levels. A buffer stage
costs about 0.17 ns at the slow corner, while a millimetre of Metal4 costs
about 0.1 ns, so the repeaters cost four times the wire they drive (the
specification's Clock tree section derives the distance of about 1.4 mm).
The leaves were 2,755 of the buffers, since the registers of many gates lie
far apart: each compare-select unit's 28 registers span up to 2.6 by 1.0 mm
and take 14 to 36 buffers.

Trials
------

==========================================  =======  ======  =========  ======  ============  ============  ================
trial                                       buffers  levels  mean (ns)  spread  clock, full   clock, idle   result
==========================================  =======  ======  =========  ======  ============  ============  ================
release 1.0 (routed)                        5,147    26      2.758      0.564   12.017 mW     1.304 mW      setup +0.195,
                                                                                                            hold +0.097
1: no repeater distance, gates at the       3,881    16      2.248      0.315   11.238 mW     1.100 mW      setup +0.168,
middle of what they clock (routed)                                                                          hold +0.084
2: lane bands and bank quarters as regions  -        -       -          -       -             -             WNS -4.01 ns at
(placement)                                                                                                 placement
3: bank quarters alone, compact (tree)      3,255    15      2.587      0.246   -             -             trunk 1.16 ns
4: gate copies at groups of eight           4,063    17      2.380      0.167   -             -             worse
registers (tree estimate)
5: 1 with the unit gates at the middle      3,879    17      2.189      0.509   -             -             SRAM branches
(routed)                                                                                                    overloaded
6: 1 with leaves at 120 ps and SRAM         3,647    14      2.210      0.269   11.184 mW     0.965 mW      setup +0.231,
branches beside their tap (routed)                                                                          hold +0.083
==========================================  =======  ======  =========  ======  ============  ============  ================

Setup and hold are sign-off's (``--only slack,clocks,electrical``), at the slow
corner for setup and the fast one for hold. Power is the clock group of
``make power`` at typical.

Trial 1 dropped the repeater distance and placed each gate at the middle of
the box around what it clocks. The tree lost a quarter of its buffers and ten
levels, but sign-off's setup fell to +0.168 ns and hold to +0.084 ns.

Trial 2 put each lane's cells in a full-width band above or below a middle
band, and the bank's quarters side by side in it, as regions on the first
placement only. Cells without a unit's name joined the unit that most of
their neighbours on small nets belong to. The regions held 0.68 mm2 of each
lane in 1.06 mm2. Placement then missed setup by 4.01 ns (TNS -2,144 ns) on
paths from the chip input's symbol registers to both lanes, which now cross
the whole band::

    [INFO LPN-0116] The worst path runs from u_chip_input.sym_amp\[0\]$_DFF_PP0_/CLK to
    gen_lane\[0\].u_lane.upper_limit\[0\]$_DFF_P_/D, with slack -4.010. It needs a period of 10.676 of clk.

Trial 3 kept only the bank's quarters, each as wide as its cells need at the
placement density, in a block at the middle. Placement met setup (+0.10 ns)
and the tree needed 3,255 buffers, but the tree builder reached the unit gates
only after 1.16 ns, and the mean insertion was 2.59 ns.

Trial 4 gave each spread gate of at most 64 registers a copy for each group
of eight, at the group's middle. The tree builder gave each of the 296 copies
a branch of its own, so the tree grew to 4,063 buffers. The tree builder's
own gate copies (``-clone_clock_gates``, also with the compare-select gates
marked as leaf gates) made none.

Trial 5 placed the unit gates together at the middle of the core. The tree
builder moved them back near their finer gates, so the tree was nearly
trial 1's, but three SRAM branches hung on one net of a ``buf_4``, which
then drove 0.25 pF with a 0.40 ns edge, and the ungated traceback counter
behind it came 0.5 ns late::

     5    0.249    0.404    0.500    1.817 ^ clkbuf_5_0_0_port_clk_net/X (sg13g2_buf_4)

Trial 6 aims the leaves at 120 ps, so that a leaf takes eight registers over
a wider area, and places each SRAM's branch buffer beside the driver of its
tap, one SRAM a net, so the long wire to the macro hangs on the SRAM's own
buffer. Five slew aims from 110 to 150 ps gave 3,361 to 3,764 buffers and 2.19
to 2.59 ns of mean insertion on the tree stage's estimate, without a trend, so
the tree builder's result at 120 ps rests on that build alone. Sign-off's hold
of +0.083 ns at the fast corner, on a scan path into lane 1, was under release
1.0's +0.097 ns, so the hold margin of both repairs went from 0.08 to 0.1 ns
for the closure run.

Closure
-------

The closure run (``make signoff`` from a clean checkout of commit e9f8c62,
run record *Release 1.1 runs*) builds trial 6's tree with the earlier hold
margin of 0.08 ns and repairs hold in the routed ECO stage instead, on the
extracted wires with a margin of 0.11 ns. A build with the margin of 0.1 ns in
the tree and route stages had ended its ECO stage at -0.001 ns of setup on the
flow's extraction, since the extra hold buffers lengthened the lanes' metric
paths, and was stopped.

==========================================  ===========  ===========  ===========
figure, slow corner, routed                 release 1.0  release 1.1  target
==========================================  ===========  ===========  ===========
buffers and inverters                       5,147        3,647        3,000
levels from the clock pin to any register   26           14           16
mean register insertion (ns)                2.758        2.210        2.2
latest minus earliest insertion (ns)        0.564        0.269        0.6
clock power at full load, typical (mW)      12.017       11.191       9.0
clock power at idle, typical (mW)           1.304        0.968        0.9
setup, func (ns)                            +0.195       +0.246
hold, fast (ns)                             +0.097       +0.117
==========================================  ===========  ===========  ===========

Levels and spread are met. Buffers, mean insertion and both clock powers are
missed and listed, each after the three different attempts above on the
register spread (trials 2, 3 and 4), with trial 6 as the best routed tree.

Cells by level of the release 1.1 tree (``reports/clock_tree.txt``)::

    level  buffers  gates registers
        1        1      0         0
        2        1      0         0
        3        3      3         0
        4        4      7         0
        5       14      3         0
        6       44     15         0
        7       81     28         0
        8      116     90         0
        9      349     22         0
       10     1216      5       169
       11     1499      0      5705
       12      300      0      9073
       13       19      0      1707
       14        0      0        56

What was not done: the placement of release 1.0 stays, because no region
set both kept timing and shortened the tree, so the register groups keep their
spread. Buffers, mean insertion and both clock powers stay listed in
``tb/pending`` with the figures above. The clock power is measured at typical
only and without glitches, as for every power figure of the block.
