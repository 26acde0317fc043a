Release 1.2 change
==================

Release 1.2 makes ring bit 6 the switch ``tent_off`` (cck_rsse
specification, section Release 1.2 change). It is built as an ECO on the
routed database of release 1.1, the layout of commit e9f8c62, which ``make``
still rebuilds from the frozen RTL and scripts. Each run below started from
that database as the clean checkout of 5556e32 built it, with the same
figures as the release 1.1 closure run.

Locked bench on the patched sources
-----------------------------------

Before the bench was changed, the locked bench and cases ran once on the
patched RTL, all twelve runs, in sign-off's bench check. Eleven passed. The
ring run failed, as review finding E1 foresaw, because its pattern in bits 7:6
writes bit 6 = 1 before packets 1 and 3, and packet 1's first symbol is
tentative event 2::

    ring update for packet 1 (values 65) in case cycle 110, 184 cycles before its first tap
    BENCH FAIL: ring: case ring_traffic cycle 553: tentative event 2 missing (time 4239.576 ns)

The patched bench keeps the twelve runs. It takes ring bit 6 from each case
record and expects no pulse for those two packets. Its new tests went into the
runs backtoback, reset_core, reset_ring and ring (review table, E4 to E8).
On the patched RTL the twelve runs pass, with 109 cycles a symbol, 44 cycles
of recursion and an offset of 1,850 for every symbol. Run on the release 1.1
RTL, the patched bench fails in those four runs and passes the other eight.

ECO stage trials
----------------

The stage was judged on the flow's extracted timing, with the release 1.1
database at setup +0.098 ns and hold +0.114 ns there.

1. Hold repair over the whole design after the new cells were placed added or
   resized 2,594 cells (``eco: 2594 new or resized cells``). The repair judged hold on the estimates of the
   incremental global route, not on the extraction that the release's own
   ECO stage had repaired against, so it padded paths of release 1.1 that meet
   hold at sign-off. The stage now repairs nothing, and the new paths are
   judged on the extracted result instead. None of them needed a delay cell.
2. The search register was placed beside the tentative-decision register at
   the west edge, its chain neighbour 1.3 mm east beside its clock leaf. The
   scan wire from the chain's previous flop then loaded
   ``u_best_state.first_entry[0][7]`` with 0.295 pF, and setup fell to
   -0.54 ns on the search's second level::

       3    0.295    1.849    1.615    3.959 ^ u_best_state.first_entry[0][7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                                 -0.54   slack (VIOLATED)

   Each new flop now sits beside the flop ahead of which it joins the chain,
   on the leaf that the stage picked, so its clock and scan wires stay short
   and only its data wires cross the die. Setup returned to +0.098 ns.
3. The first whole sign-off run of the change failed three checks, whose
   lines follow. The search register had taken its reset net from the flops
   of its clock leaf, the first level of the search, which have no reset, so
   its reset pin sat on a tie cell. The stage now takes each new flop's reset
   from the reset tree of a register named for it (``tent_valid`` for the
   search), and fails if the net would come from anything but a buffer, an
   inverter or a flop. Taken from the nets beside ``tent_valid``'s own, 1.2 mm
   from the flop, the reset wire cut the flow's shift setup from +2.15 to
   +1.80 ns, so the stage now searches the whole tree for the nearest net
   with room. The symbol and search
   registers drive 1.4 and 1.7 mm of wire, and size 1 allows 300 fF, so a new
   flop whose output spans more than 500 um now takes size 2::

       FAIL  electrical   17 of 19 items passed, 406 s
               fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_chip_input.sym_tent_off$_DFF_PP0_/Q 322.5 fF (at most 300), u_best_state.search_tent_off$_DFF_PP0_/Q 319.8 fF (at most 300)
       FAIL  equiv        4 of 6 items passed, 850 s
               fail resets: 1 of 16753 registers' resets and sets differ from the synthesised netlist: u_best_state.search_tent_off
       FAIL  rtl          4 of 6 items passed, 1300 s
               fail resets: 1 of 16785 registers' resets and sets differ from the RTL: u_best_state.search_tent_off

   That run was stopped after these checks, before its deck, mutant and
   coverage checks. Its bench, placement, structure,
   crossings, grid, macros, parasitics, slack, corners, exceptions, clocks,
   constraint, SDC, routing and drop checks passed, and its frozen check,
   run alone on the same layout, passed with 9 cells added, none removed,
   resized or moved, and 41 nets rerouted. ``make eco-equivalence`` had
   given no answer within 300 s on that layout and named the search register
   as the suspect; on the corrected one it proves equivalence in 32 s.

ECO stage
---------

The stage (``flow/tent_off_eco.tcl``) takes about 80 seconds on eight
threads. It adds the six registers and three gates below, each found or
connected by query, and routes 36 nets incrementally with no router
violation.

=======================================  ===============  ==============================================
cell                                     master           clock leaf and chain
=======================================  ===============  ==============================================
``u_config_ring.held[6]``                sdfrbpq_1        ``clk_ring`` held gate, 8 sinks, chain 16
``u_config_ring.shadow[6]``              sdfrbpq_1        shadow gate, 7 sinks
``u_config_ring.cfg_tent_off``           sdfrbpq_1        configuration gate, 8 sinks
``u_chip_input.packet_tent_off``         sdfrbpq_1        port gate, 5 sinks
``u_chip_input.sym_tent_off``            sdfrbpq_2        symbol gate, 2 sinks
``u_best_state.search_tent_off``         sdfrbpq_2        search level 1 gate, 8 sinks
``eco_packet_tent_off_select``           a22oi_1          select of the rate's multiplexer
``eco_packet_tent_off_inverter``         inv_1
``eco_tent_load``                        nor2b_1          ``tent_valid`` and the ``tent_data`` gate
=======================================  ===============  ==============================================

The register check compares the registers of the patched copy's synthesis
with those of release 1.1. Six are added and none removed, each is in the
layout, and the registers of release 1.1 that read them are ``tent_valid``
(its data) and the eight bits of ``tent_data`` (their clock gate). The chains
traced on the ECO's netlist hold 1,048, 1,045 and 1,045 flops in chains 2, 3
and 8 (release 1.1: 1,045, 1,044 and 1,044) and 38 in chain 16 (37).

Record run
----------

``signoff run signoff/cck_rsse_eco.toml --record -j 7`` on the layout of the
corrected stage (commit 9549332, ECO stage and own checks by ``make``) took 28
minutes and wrote the change's rows of ``runs/signoff.csv``. It ends SIGNOFF
OPEN with 29 checks passed and the control mutant bar, listed for this
configuration in ``tb/pending``, open. The frozen check and the goals::

    PASS  frozen       7 of 7 items passed, 706 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  goals        10 of 10 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1640 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    SIGNOFF OPEN cck_rsse_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Ports, placement, clock tree, pins, pin order and outline show no change
beyond the six new sinks that the exceptions name. Against the record run of
release 1.1 the figures are as follows.

==========================================  ===========  ===========  ===========
figure                                      release 1.1  release 1.2  target
==========================================  ===========  ===========  ===========
cells added, removed, resized, moved        -            9, 0, 0, 0   at most 100,
                                                                      40, -, 0
nets rerouted                               -            39           at most 300
setup, func, slow (ns)                      +0.246       +0.246       +0.236
setup, func, typical and fast (ns)          +1.773,      +1.773,      met
                                            +2.352       +2.351
setup, shift, slow, typical, fast (ns)      +2.139,      +2.139,      met
                                            +3.623,      +3.623,
                                            +4.408       +4.408
hold, func and shift, fast (ns)             +0.117       +0.117       +0.107
hold, slow and typical (ns)                 +0.354,      +0.354,      met
                                            +0.213       +0.213
timed endpoints                             70,115       70,151
cell area without macros (mm2)              2.4596       2.4600
wire length (m)                             10.604       10.608
sign-off power, with the SRAMs (mW)         59.569       59.572
IR drop VDD, VSS                            0.082%,      0.082%,      3%
                                            0.074%       0.074%
DRC markers, LVS items                      0, 11 of 11  0, 11 of 11  clean
coverage, lines and branches                99.74%,      99.75%,      90%
                                            99.25%       99.25%
mutants, all and control                    26 of 30,    26 of 30,    26, 14
                                            12 of 20     12 of 20
==========================================  ===========  ===========  ===========

The new registers add 36 timed endpoints, and 16 more paths of the ring and
the search fall under the existing crossing bound (1,924 excepted endpoints
against 1,908).

The change's own checks on the same layout (``make eco-checks``) all pass: the
register check, the routed slack in both modes with no router violation, the
scan shift through all 17 chains, the four-state reset check and the
gated-clock check on the patched RTL and bench, the equivalence proof of the
ECO's netlist against the patched RTL (54 s), the views and their check, the
clock-tree check with the four misses of release 1.1 still listed (mean
insertion 2.211 ns), and ``make power``.

============================  ===========  ===========  ============
``make power``, typical       release 1.1  release 1.2  limit
============================  ===========  ===========  ============
full load (mW)                51.381       51.384
5.5 Mb/s (mW), ratio          5.626,       5.627,       40%
                              10.95%       10.95%
idle (mW), ratio              1.222,       1.222,       15%
                              2.38%        2.38%
gated flops                   99.79%       99.79%       90%
                              (16,712 of   (16,718 of
                              16,747)      16,753)
============================  ===========  ===========  ============

The six new flops all sit behind clock gates, as do the release's. The mutant
draw on the patched sources is that of release 1.1, and the same eight control
mutants survive (numbers 94, 96, 98, 99, 101, 104, 108 and 109, run record
*Third mutant run*). None of the fifty drawn mutants lies in the new logic, so
sign-off's mutant check says nothing about it. The bad copies of the bench's
development stand in: the tentative pulse gated by the packet register or by
the core's live configuration, a ring reset that leaves bit 6, and an update
that clears bit 7 each fail a new test (review table, E4 to E8).

Closure run
-----------

``make signoff THREADS=8`` in a clean checkout of commit 647a24f, with
``build/`` a link to an empty folder under ``/var/cache``, rebuilt release 1.1
from the sources, then the change on its database, and ran both sign-off
configurations and every own check on both, in 74 minutes. Release 1.1's
layout was routed after 4 minutes and the change's stage had written its
database 3 minutes later; the two whole sign-off runs took 27 and 22 minutes.
Every own check passed on both layouts: the routed slack in both modes, the
scan shift through all 17 chains, the four-state reset check, the gated-clock
check, the equivalence proof (34 s and 36 s), the views and their check, the
power measurement, the clock-tree check with the four misses of release 1.1
listed, and for the change the register check and the picture. ::

    SIGNOFF OPEN cck_rsse (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 548 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN cck_rsse_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Release 1.1's configuration gave the figures of its record run, and the
change's configuration those of its record run above, every one equal but
the bench's simulation time. Both leave open only the control mutant bar,
12 of 20 against 14.

Release run
-----------

``signoff run signoff/cck_rsse_eco.toml --release -j 7`` in a clean checkout
of commit 45e1707, on the build of the closure run, took 26 minutes. A first
try beside the closure run's own sign-off runs filled the machine's memory
and was stopped, with no verdict. ::

    FAIL  mutants      1 of 2 items passed, 1507 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  frozen       7 of 7 items passed, 545 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cck_rsse_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The release bars allow nothing open, so the control mutant bar fails the run,
as it failed release 1.1's. Every other check passes, and release 1.2 is not
signed off.

Record run of release 1.1
-------------------------

``signoff run signoff/cck_rsse.toml --record -j 7`` in the same clean checkout
of commit 45e1707, on the closure run's build, took 28 minutes and ended
SIGNOFF OPEN with 28 checks passed and the control mutant bar open. It wrote
release 1.1's rows of ``runs/signoff.csv`` again with the values that they
already held, since that layout did not change.
