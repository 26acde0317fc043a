Release 1.1 runs
================

Release 1.1 hands over the layout of commit e9f8c62. Its tree is designed as
the run record *Release 1.1 clock tree* describes.

Closure run
-----------

``make signoff THREADS=8`` in a clean checkout of commit e9f8c62, with
``build/`` a link to an empty folder under ``/var/cache``, rebuilt everything
from the sources and took 72 minutes. The placement equals release
1.0's, since synthesis and placement did not change. Every own check passed:
the routed slack in both modes, the scan shift through all 17 chains, the
four-state reset check, the gated-clock check, the equivalence proof, the
views and their check, the power measurement and the clock-tree check, which
passes with the four misses listed in ``tb/pending``.

::

    OPEN  mutants      1 of 2 items passed, 597 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  slack        39 of 39 items passed, 896 s
    PASS  clocks       16 of 16 items passed, 1317 s
    PASS  power        4 of 4 items passed, 1357 s
    PASS  ir           2 of 2 items passed, 1852 s
    PASS  drc          3 of 3 items passed, 2847 s
    PASS  lvs          11 of 11 items passed, 2921 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN cck_rsse (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The record check passes, since the new layout's figures lie within the bands
of ``runs/signoff.csv`` from release 1.0. The record run below renewed that
file from this layout.

Against release 1.0 the figures are as follows. Every target of release 1.0
holds. The static drop rose from 0.073% to 0.082% on ``VDD`` and from 0.051%
to 0.074% on ``VSS``, well within 3%. In the voltages that sign-off's drop
analysis wrote in the repeated closure run below, the worst point of both rails lies at (1,425,
711) um, at the die's middle, under ``clkbuf_leaf_0_port_clk_net``. That
``sg13g2_buf_16`` of the trunk drives the lane and quarter gates and draws
0.103 mW, about two thirds of the 0.157 mW drawn within 40 um of it, and it
sits midway between two TopMetal1 straps 75.6 um apart. Release 1.0's drop
map was not read again, so where its worst point lay is not known.

==========================================  ===========  ===========
figure                                      release 1.0  release 1.1
==========================================  ===========  ===========
setup, func, slow (ns)                      +0.195       +0.246
setup, shift, slow (ns)                     +1.914       +2.139
hold, fast (ns)                             +0.097       +0.117
clk buffers and inverters                   5,147        3,647
levels from the clock pin                   26           14
mean register insertion, slow (ns)          2.758        2.210
latest minus earliest insertion (ns)        0.564        0.269
hold buffers: placement, tree, route, ECO   11, 2,334,   11, 1,411,
                                            2,839, 0     1,567, 2,948
cell area without macros (mm2)              2.49         2.46
IR drop VDD, VSS                            0.073%,      0.082%,
                                            0.051%       0.074%
DRC markers, LVS items                      0, 11 of 11  0, 11 of 11
power, full, 5.5 Mb/s, idle (mW)            52.317,      51.381,
                                            6.438,       5.626,
                                            1.555        1.222
ratios idle, 5.5 Mb/s to full               2.97%,       2.38%,
                                            12.31%       10.95%
gated flops                                 99.79%       99.79%
clock power, full and idle (mW)             12.017,      11.191,
                                            1.304        0.968
sign-off power with the SRAMs (mW)          60.43        59.57
==========================================  ===========  ===========

The hold repair moved from the tree and route stages, which judge hold on
estimates, to the routed ECO stage, which repairs it on the extracted wires
with a margin of 0.11 ns. That takes 753 more hold buffers than release 1.0
over all stages, and hold at the fast corner rises from +0.097 to +0.117 ns.

Release sign-off run
--------------------

``signoff run signoff/cck_rsse.toml --release -j 15 -D build=BUILD``, with
``BUILD`` the closure run's build folder, ran in a clean checkout of commit
e9f8c62 and took 50 minutes. It ends SIGNOFF FAIL, because at a release the open control mutant
bar fails. The other 29 checks pass, the record among them.

::

    FAIL  mutants      1 of 2 items passed, 606 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cck_rsse (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore not signed off.

Repeated closure run
--------------------

``make signoff THREADS=8`` in a clean checkout of commit 5556e32, whose
layout is that of commit e9f8c62, with ``build/`` a link to an empty folder
under ``/var/cache`` and an empty ``HOME``, took 45 minutes. It rebuilt the
same layout: every own check passed, and sign-off
ended SIGNOFF OPEN with 29 checks passing and only the control mutant bar
open, with the same figures (setup +0.24621 ns, hold +0.11668 ns, power
59.569 mW, cell area 2.4596 mm2).

Record run
----------

``signoff run signoff/cck_rsse.toml --record -j 7 -D build=build/flow`` then
read that build in the same checkout, beside a CI run, and took 34 minutes.
It wrote ``runs/signoff.csv`` from the release 1.1 layout and ends SIGNOFF
OPEN, with every check passing but the control mutant bar.

::

    OPEN  mutants      1 of 2 items passed, 2054 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cck_rsse (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Five figures changed from the release 1.0 file:

==================  ===========  ===========
figure              release 1.0  release 1.1
==================  ===========  ===========
setup slack (ns)    0.194667     0.246211
hold slack (ns)     0.09734      0.116683
power (mW)          60.429       59.5693
cell area (um2)     2.48514e+06  2.4596e+06
wire length (um)    1.06108e+07  1.06041e+07
==================  ===========  ===========

