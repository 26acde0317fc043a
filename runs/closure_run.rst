Closure run
===========

The closure run is ``make signoff THREADS=8`` in a clean checkout of commit
a0e4028, with ``build/`` a link to an empty folder under ``/var/cache``. It
rebuilt everything from the sources in one command and took 52 minutes. Every
own check passed: the routed slack in both modes, the scan shift through all
17 chains of the final netlist, the four-state reset check, the gated-clock
check, the equivalence proof, the views and their check, and the power
measurement. The whole sign-off run at its end passed 28 checks and ended
SIGNOFF FAIL on two items.

The ``record`` check failed because ``runs/signoff.csv`` still held the figures
of the layout of commit 62ff137. The new layout times 1,908 excepted endpoints
against 1,898 and draws 60.43 mW against 62.60 mW, each outside the check's
band. The record run below renewed the file from this layout. The control
mutant bar stays open as listed in ``signoff/pending``.

::

    PASS  slack        39 of 39 items passed, 609 s
    PASS  electrical   19 of 19 items passed, 598 s
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 2077 s
    PASS  lvs          11 of 11 items passed, 2077 s
    PASS  goals        5 of 5 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 488 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 1908, recorded as 1898 (within 0.02)
            fail power_mw: 60.429, recorded as 62.602 (within 1.25)
    SIGNOFF FAIL cck_rsse (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Record run
----------

``signoff run signoff/cck_rsse.toml --record -D build=build/flow`` then read
the same build in the same checkout with seven cores, beside a CI run, and took
50 minutes. It wrote ``runs/signoff.csv`` from this layout and ends SIGNOFF
OPEN, with every check passing but the control mutant bar.

::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cck_rsse (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Changes since the second whole run
----------------------------------

Every signal port now has a buffer fixed on the free site nearest its pin,
placed before global placement and kept from the repairs (review R24). The
first two runs of the closure failed on it and each was fixed at its cause.
At commit ba5294f each buffer and the net behind it had the same name, which
the equivalence, simulation and parasitics checks could not read (``Cannot add
cell `\port_chip_i_0' because a signal with the same name was already
created``). Commit c5f002c names the net apart. That rename left the clock
tree stage at commit c5f002c without a net for the SRAMs' clock branches,
since it looked for the tree's nets by the old root name (``cts: no ungated
clock net within 1000.0 um``). Commit a0e4028 finds them below the clock
port's buffer. The status sender's reset (review R21) and the gated-clock
check (review R25) came in with the RTL and bench of commit b70fe78.

=====================================  ===========================  ===========================
figure                                 second whole run, 62ff137    closure run, a0e4028
=====================================  ===========================  ===========================
verdict                                OPEN (mutants, goals)        FAIL (record), OPEN (mutants)
setup, func, slow (ns)                 +0.166                       +0.195
hold, worst corner (ns)                +0.058                       +0.097
largest pin capacitance (fF)           188 (``ring_din``)           5.4 (``clk``, fast)
clock insertion, ``clk``, slow (ns)    3.41                         2.81
port skew, ``clk``, slow (ns)          0.22                         0.29
DRC markers, LVS items                 0, 11 of 11                  0, 11 of 11
IR drop VDD, VSS                       0.13%, 0.11%                 0.073%, 0.051%
sign-off power, workload (mW)          62.6                         60.43
synthesized cells                      128,813                      127,950
control mutants                        12 of 20                     12 of 20
=====================================  ===========================  ===========================

Timing by mode and corner
-------------------------

No endpoint misses in either mode at any corner, so every total negative slack
is 0.

=====  ===========  ==========  =========
mode   corner       setup (ns)  hold (ns)
=====  ===========  ==========  =========
func   slow         +0.195      +0.174
func   typical      +1.588      +0.137
func   fast         +2.232      +0.097
shift  slow         +1.914      +0.174
shift  typical      +3.487      +0.137
shift  fast         +4.301      +0.097
=====  ===========  ==========  =========

The worst setup path runs from the bank's ``symbol_cycle`` register to lane 1's
head metric, and the worst hold path from lane 1's head metric to the scan
input of its second metric register at the fast corner. In shift the setup figure is the
recovery of ``rst_n`` at the slow corner.

Power
-----

``make power`` in the same run gave the standard cells' power at the typical
corner, the SRAMs left out. The layout tool counts each flop's clock-pin power
once.

=========  ======  ==============  =============
workload   mW      share of full   limit
=========  ======  ==============  =============
full load  52.317  100%            none
5.5 Mb/s   6.438   12.31%          at most 40%
idle       1.555   2.97%           at most 15%
=========  ======  ==============  =============

Of the 16,747 flops, 16,712 (99.79%) are clocked through a clock gate. The same
measurement on the layout of commit 62ff137 gave 54.703, 7.713 and 2.656 mW
(commit 4513bc7). This tree has 5,147 buffers in 26 levels against 5,427 in
28, and its idle clock power is 1.304 mW.

Sign-off's own power check read the workload run at the typical corner with
the SRAMs counted, 60.43 mW in all.

========================  ======
group                     mW
========================  ======
sequential                27.107
combinational             15.100
clock                     10.405
SRAM macros                7.817
leakage, in the above      0.032
========================  ======

Pictures
--------

``make pictures`` in this run drew ``place_units.png`` and ``clock_tree.png``.
In the placement picture the tail builder is orange, lane 0 blue, lane 1
green, the bank red, best-state search yellow, the traceback magenta, chip
input cyan, the ring lime and the SRAMs teal. Cells that synthesis leaves
unnamed take the unit of the nearest named cell that they feed. The two lanes
interleave across the east part of the die rather than keeping to bands, and
the bank lies in several clusters between them. In the clock-tree picture the
ungated trunk is yellow, the branches behind the 18 unit gates cyan and those
behind the 161 finer gates green, ``clk_ring`` magenta, and the gates are
marked as red and orange dots.

Not run or not judged
---------------------

The kit's extra DRC rules and its density rules were not run, and DRC and LVS
treat the six SRAMs as the kit's black boxes. The equivalence against the RTL
was run with ``scan_en`` and ``test_mode`` at 0, and 296 of its 52,034 compare
points rest on 20,000 random cycles rather than a proof. Power was measured at
the typical corner alone and from activity without cell delays, which leaves
glitch power out.
