Release 1.3 derivative
======================

The compact derivative lays out release 1.2's patched sources again on a
square die of 2,133.92 x 2,133.02 um with 90 spare groups (cck_rsse
specification, section Compact derivative). Every run below synthesized the
patched copy as ``make`` builds it, with the same netlist each time, and was
judged at placement and at the tree stage before any was routed. Figures are
the flow's own at the slow corner: setup at placement on the layout
constraints, which leave ``scan_en`` and ``test_mode`` free, tree figures from
the tree stage's estimate (``reports/clock_tree_cts.txt``) or, where routed,
from ``make clock-tree``. Overflow is the global route's count of gcell edges
over the adjusted capacity; every one of them had free tracks, and no run
overflowed the real capacity.

Floorplan trials
----------------

1. The plan as first written: tail pairs beside the middle band, the decision
   pair on the north edge, 88 spare groups, eight threads. Placement met setup
   with +0.128 ns at 61.15% utilization, and the routed layout had +0.02 ns
   of setup, +0.12 ns of hold and no router violation. The chip input went to
   the south-west corner with both lane heads, the bank and the traceback to
   the north beside the decision pair, and the tree reached the bank's gates
   late::

       mean register insertion (ns)                      2.460
       mean arrival at the first gate (ns)               0.873

2. The decision pair on the south edge, so that the bank and the traceback
   follow it towards the clock's entry. The chip input and both lane heads
   moved to the north-west. Setup at placement was +0.018 ns, routed +0.10 ns
   and hold +0.13 ns, and the routed tree had a mean insertion of 2.185 ns,
   but 3,724 buffers.
3. Trial 1 with the registers and gates of the bank and the best-state search
   held in the middle band by a region. The placer kept every other cell out
   of the region and spread the bank's 11,294 named cells over it at 32%
   density, so the groups spread further and the tree grew (3,548 buffers, 17
   levels, mean 3.147 ns, spread 2.730 ns at the tree stage), with setup at
   -0.049 ns. The region was dropped.
4. Trial 1's placement with the leaf clusters held to 300 um across, so that
   leaves stay near their registers: 3,740 buffers and a mean of 2.408 ns at
   the tree stage, against 3,440 and 2.462 without the bound. The tree builder
   then fills fewer leaves, which the fanout distribution shows (1,019 full
   leaves of 2,797, against 1,396 of 2,644).
5. A skew bound of 0.4 and of 0.5 ns instead of 0.25 ns on the closure's
   placement, since the tree builder reported that its reserve took up the
   whole bound (CTS-0911). Both trees were identical to the one with the
   bound of 0.25 ns. The placer's option that stops it spreading registers
   along long paths left trial 1's placement unchanged as well.
6. After the review of the plan (findings F5 to F10), with 90 groups and the
   south pins kept clear of the decision pair: the pair on the north edge
   again, to see whether trial 2's gain held. Setup at placement missed by
   0.638 ns (TNS -20.863 ns), with 3,536 buffers and a mean of 2.498 ns at the
   tree stage. The pair stays on the south edge.

=============================  =========  =====  ========  =======  ======  =========  ========
trial                          stage      util   WNS (ns)  buffers  levels  mean (ns)  spread
=============================  =========  =====  ========  =======  ======  =========  ========
1 decision pair north          routed     61.15  +0.128    3,440    13      2.460      0.373
2 decision pair south          routed     61.61  +0.018    3,724    15      2.185      0.288
3 bank region                  tree       62.43  -0.049    3,548    17      3.147      2.730
4 leaves at most 300 um        tree       61.15  +0.128    3,740    15      2.408      0.189
5 skew bound 0.4 or 0.5 ns     tree       61.58  +0.124    3,849    14      2.434      0.248
6 north, review fixes          tree       61.30  -0.638    3,536    14      2.498      0.204
closure, south, review fixes   routed     61.58  +0.124    3,849    14      2.411      0.334
=============================  =========  =====  ========  =======  ======  =========  ========

WNS is at placement. Trials 1 and 2 ran at eight threads from the tree stage
on, the others at six, as the derivative's flow does. Trial 2's mean
insertion did not survive the review's two added groups and the moved south
pins: the same plan then placed the bank with 19% of its registers in the
north, and the mean rose to 2.411 ns on the routed layout. The placement
follows the timing of a netlist of 130,000 cells, and small changes of the
fixed cells move whole units.

Review fixes
------------

The review of the plan found the spare groups' reach judged by samples every
10 um on every third row, which passed two stretches of lane 1's channel
154.7 um from a group (F5). The flow and the floorplan check now find the
stretches out of reach exactly along the bottom, middle and top of every row,
and the flow added two groups there::

    spares: group 8 7 added for a stretch of 31.1 um at 275.0 1519.6 um
    spares: group 9 6 added for a stretch of 31.1 um at 672.5 1493.1 um
    spares: 90 groups of 67.2 um, 85 on the grid, largest distance 149.32 um at 918.4297441087178 618.03

The scan shift test's chain list stopped on the spare flops (F6), the
gated-flop figure stopped on a spare buffer whose output is open, and 13
south pins stood in front of the decision pair, with wires of up to 1,225 um
round it to their buffers (F9). All three were fixed before the closure run.

Closure run
-----------

``make signoff`` ran from a clean checkout of commit 4523532 in 126 minutes.
It rebuilt release 1.1 and the release 1.2 ECO with their figures of the
release 1.2 closure run, both ending SIGNOFF OPEN on the control mutant bar
alone (29 and 30 passed), and then the derivative. The derivative's own checks
all passed, its four clock-tree figures as listed rows, and its sign-off run
ended::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cck_rsse_compact: run once with --record, and commit it
    SIGNOFF FAIL cck_rsse_compact (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

A record run of the derivative had been started on a build of the same commit
before the closure's own sign-off run, and was stopped when the two runs
together left 3 GB of memory free. The record check therefore found no row.
Every other check passed, and the mutant bar stood open on its listed row.
The record run that followed on the closure's build wrote the rows (below).

=================================  ==================  ==================  ==================
figure, sign-off                   slow                typical             fast
=================================  ==================  ==================  ==================
setup, func (ns)                   +0.177              +1.651              +2.279
hold, func (ns)                    +0.346              +0.206              +0.109
setup, shift (ns)                  +1.829              +3.343              +4.148
hold, shift (ns)                   +0.346              +0.206              +0.109
mean clk arrival, func (ns)        2.502               1.597               1.076
=================================  ==================  ==================  ==================

The worst setup path runs from a tail SRAM's read data to its capture
register, as in release 1.x::

    setup/func/slow_1p08V_125C  0.17679 ns (at least 0), gen_lane[0].u_lane.u_tail_ram.u_high/A_DOUT[41] to gen_lane[0].u_lane.capture[105]$_DFF_P_/D

Static drop was 0.053% on VDD and 0.056% on VSS, the deck found no DRC
marker, LVS passed its 11 items, and sign-off's power for the workload was
60.42 mW with the SRAMs. ``make power`` gave 52.521 mW at full load, 5.879 mW
at 5.5 Mb/s (11.19%) and 1.298 mW at idle (2.47%), with 16,718 of 16,753
flops behind a gate and 180 spare flops apart, and none of the 4,050 signals
of the spare cells changed in the full workload. The clk tree::

    buffers and inverters                              3849
    levels from the clock pin to any register            14
    mean register insertion (ns)                      2.411
    latest minus earliest insertion (ns)              0.334
    mean arrival at the first gate (ns)               0.772
    mean insertion below the last gate (ns)           1.005

==================================  ===========  ===========  ==========
figure                              release 1.2  derivative   target
==================================  ===========  ===========  ==========
die area (um2)                      5,060,614    4,551,694    4,554,553
utilization, placed / routed (%)    55.2 / 57.5  61.6 / 64.3
setup, func, slow (ns)              +0.246       +0.177
hold, fast (ns)                     +0.117       +0.109
buffers and inverters               3,647        3,849        3,000
mean register insertion (ns)        2.211        2.411        2.2
clock power, full load (mW)         11.192       12.233       9.0
clock power, idle (mW)              0.968        1.058        0.9
cell power, full load (mW)          51.384       52.521
spare groups                        0            90
==================================  ===========  ===========  ==========

Record and release runs
-----------------------

The record run, ``signoff run signoff/cck_rsse_compact.toml --record`` from
the closure run's checkout and build of commit 4523532, took 19 minutes and
wrote the derivative's rows into ``runs/signoff.csv``. It ended SIGNOFF OPEN
for ``cck_rsse_compact`` with 28 checks passed and the mutant bar open on its
listed row, and frozen, rebuilt, levels, faults and record not applicable to
that run. Its setup, hold, power and area figures equal the closure run's.

CI's script ran on a clean checkout of commit d87a48b with an empty home
folder and passed in 1,622 s, with release 1.1, the release 1.2 stage and the
derivative's layout through the routed ECO stage and GDS in
``build/compact``. The release run, ``signoff run
signoff/cck_rsse_compact.toml --release``, then ran in that checkout on that
build in 1,350 s and ended::

    FAIL  mutants      1 of 2 items passed, 440 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cck_rsse_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release run takes no pending row, so the listed control mutant bar fails it,
as it fails release 1.2's. Every other check passed, and the record check
found the release's figures equal to the rows of the record run (setup
+0.17679 ns, hold +0.10882 ns, 60.416 mW, 128,112 synthesized cells).

What was not done: the clock tree's buffer count, mean insertion and both
clock powers stay missed and listed, after the six trials above. The scan
ports' own budgets, DRC with the kit's extra rules and the SRAMs' insides are
left out as in release 1.x.

Congestion and density at placement, closure run (``reports/place_congestion_map.txt``,
tracks over the adjusted capacity by tile, north row first)::

       0    0    0    0    0    0    0    7    0    0    0    0
       0    0    0    0    0    8    0    3    2    0    0    0
     109    3    0    0    2   74    1    4    3    0    0    0
    1933    3    0    0    0  107   14    0    0    0    0    0
     356    2    0    0    0  121   25    4    0    0    0    0
       0    0    0    0    0    0    2    0    3    0    0    0
       0    0    0    0    0    0    4    0    5    0    0    0
      19    0    0    0    0   51   26    6    3    0    0    0
      53    0    0    0    0   63    6    6    0    0    0    0
       0    0    0    0    0    0    0    0    0    0    0    0
       0    0    0    0    0    5    0    0    0    0    0    0
       0    0    0    0    0    0    0    0    0    0    0    0

The crowded tiles are the mouths of the tail pairs' channels: the west mouth
of lane 1's channel and the east ends of the macro column, where the read
data leave the channels on Metal2 to Metal5. All of them had free tracks,
and detailed routing ended without a violation.
