Second whole sign-off run
=========================

The second whole run, ``signoff run signoff/cck_rsse.toml -D build=build/flow2
--record``, read the layout that the routed ECO stage of commit 62ff137 leaves
and the RTL and bench of commit 1ffe060. The layout is the one that ``make``
builds from commit 1ffe060, whose later commits change no layout input. The
run took 25 minutes and ends SIGNOFF OPEN: 27 checks pass, and the two open
items are the ones listed in ``signoff/pending``. It wrote ``runs/signoff.csv``.

=============  ========  =====================================================
check          verdict   figure or failing item
=============  ========  =====================================================
design, bench  pass      bench_symbol_cycles 109, recursion 44, decision
                         offset 1,850 for every symbol
coverage       pass      lines 99.74% (776 of 778), branches 99.24% (262 of
                         264)
mutants        open      all 26 of 30 (bar 26), control 12 of 20 (bar 14)
gatesim        pass      24 items, synthesized and final netlists
equiv, rtl     pass      scan_en and test_mode at 0
slack          pass      39 items, both modes at every corner
clocks,        pass
electrical,
sdc, and the
other timing
checks
placement,     pass      0 router violations
grid, macros,
antenna,
routing
power          pass      62.6 mW on the workload run, SRAMs included
ir             pass      VDD 0.13%, VSS 0.11%
lvs            pass      11 items; the SRAMs are the kit's black boxes
drc            pass      the kit's main rules; extra rules and density not
                         run
goals          open      bench_max_recursion_cycles 44 against 30
=============  ========  =====================================================

Timing by mode and corner
-------------------------

=====  ===========  ==========  =========
mode   corner       setup (ns)  hold (ns)
=====  ===========  ==========  =========
func   slow         +0.166      +0.244
func   typical      +1.620      +0.136
func   fast         +2.287      +0.058
shift  slow         +2.223      +0.244
shift  typical      +3.638      +0.136
shift  fast         +4.409      +0.058
=====  ===========  ==========  =========

No endpoint misses, so every total negative slack is 0. The worst setup path
now runs from the high decision macro's read data to its read-capture
register, and the worst hold path from the tail builder's write data to a tail
macro's input at the fast corner.

::

    PASS  slack        39 of 39 items passed, 456 s
    OPEN  mutants      1 of 2 items passed, 401 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN cck_rsse (not signed off): 27 passed; open: mutants, goals

Other figures: clock latency 3.41 ns and port skew 0.22 ns at the slow
corner, 175,358 placed cells, 10.68 m of wire on Metal2 to Metal5 with
1,206,792 vias, and 58.6% utilization after routing by the command's own
count. The specification counts utilization at placement, where the floorplan
check reads 55.3%. The die is 2,846.72 x 1,777.70 um, 5,060,614 um2.
