First whole sign-off run
========================

The first whole run, ``signoff run signoff/cck_rsse.toml -D build=build/flow``,
read the routed design of commit 1fbc2ce: 128,819 synthesized cells at two lanes,
the clock tree of ``flow/cts.tcl``, routing on Metal1 to Metal5 with no router
violation, and the GDS streamed by ``scripts/def_to_gds.py``. The run took
22 minutes.

=============  ========  =====================================================
check          verdict   figure or failing item
=============  ========  =====================================================
design, bench  pass      16 items, bench_symbol_cycles 109, recursion 44,
                         decision offset 1,850
coverage       pass      lines 99.7%, branches 99.2%
mutants        open      all 26 of 30, control 12 of 20
gatesim        pass      24 items, synthesized and final netlists
equiv, rtl     pass      scan_en and test_mode at 0; scan outputs not compared
structure      pass
crossings      pass      6 items, reset, synchronizer and two qualified entries
slack          fail      setup/func/slow_1p08V_125C -0.021 ns, 2 endpoints
clocks         pass      16 items
electrical     pass      19 items
sdc,           pass
constrained,
exceptions
placement,     pass
grid, macros,
antenna,
routing
power          pass      62.6 mW on the workload run
ir             pass      VDD 0.13%, VSS 0.11% with the supply pins as sources
lvs            pass      11 items; the SRAMs are the kit's black boxes
drc            pass      3 items, the kit's main rules; extra rules and
                         density not run
goals          open      bench_max_recursion_cycles 44 against 30
record         error     no row in ``runs/signoff.csv`` yet
=============  ========  =====================================================

Timing by mode and corner
-------------------------

=====  ===========  ==============  =============
mode   corner       setup (ns)      hold (ns)
=====  ===========  ==============  =============
func   slow         -0.021          +0.246
func   typical      +1.538          +0.141
func   fast         +2.229          +0.061
shift  slow         +2.228          +0.246
shift  typical      +3.640          +0.141
shift  fast         +4.411          +0.061
=====  ===========  ==============  =============

Other figures of the run: clock latency 3.41 ns, clock skew 0.41 ns, port
skew 0.22 ns, 123,848 logic cells and 175,358 placed cells with fillers and
diodes, 10.69 m of wire over Metal2 to Metal5, worst static drop 1.53 mV
(0.13%). Power on the workload run, at the typical corner: 62.6 mW in all, of
which 12.0 mW in the clock tree, 27.1 mW sequential, 15.7 mW combinational and
7.8 mW in the SRAMs.

Setup
-----

::

    fail setup/func/slow_1p08V_125C: -0.021418 ns (at least 0),
    u_acs_bank.symbol_cycle[2]$_DFF_PP0_/Q to gen_lane[0].u_lane.head_metric[17]$_DFF_P_/D;
    2 of 34108 endpoints miss, by 0.03869 ns in all

The worst path runs from the bank's group counter through the 64-way select of
the survivor metric to lane 0's head register. Its last stages are weak cells
on long wires across the middle band: an ``a22oi_1`` with a 0.91 ns output
slew, a ``buf_1`` driving 148 fF and an ``or4_1`` driving 117 fF, 2.9 ns of the
5.4 ns path. The second, -0.017 ns, runs from the bank's ``decision_valid``
register to the pins of the low decision macro. The flow's own extraction read
+0.02 ns on the same layout, so the flow needs a setup margin after routing,
and these cells need sizing in a routed ECO. The lanes use the metric four
cycles after the select, so a register stage in the select is the RTL fix if
sizing does not hold.

GDS
---

An earlier run on a snapshot of the same flow failed LVS with 2,634,045
database shapes missing from the GDS and 89 unlabelled ports. The stream script
had set a layer-map property that the reader does not have, so no map applied.
The script now loads the platform's reader settings with the map and the LEF
files by full path, and LVS passed all 11 items on a stream of that snapshot.

The run's verdict was SIGNOFF FAIL on slack and record. A second run on the
same layout with ``--record`` and the setup miss listed in ``signoff/pending``
gave the same figures, wrote them to ``signoff.csv`` in this folder, and ended
SIGNOFF OPEN: 26 checks passed, and slack, mutants and goals are open.

A route-stage setup margin of 0.2 ns in place of 0.05, tried on a copy, read
+0.03 ns in the flow but -0.351 ns at sign-off, on 25 endpoints from a lane's
metric bounds to its candidate registers. The flow's extraction and sign-off's
differ by up to 0.38 ns on these paths, so margins set by the flow's own
figures cannot close them. The next step is an ECO stage on the routed
database that times against sign-off's parasitics, as its SPEF allows, and
sizes the cells on the failing paths. The committed margin stays at 0.05 ns.
