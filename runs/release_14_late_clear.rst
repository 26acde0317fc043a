Release 1.4 change
==================

Release 1.4 makes ring bit 7 ``late_clr`` as a change in metal alone on the
routed layout of release 1.3, with its spare cells (cck_rsse specification,
section Late clear). Every run below started from release 1.3's routed
database as ``make compact-flow`` rebuilds it at six threads. Timing figures
before sign-off are the stage's own, on the extracted wires at the slow corner
for setup and the fast corner for hold, with the functional constraints.

Start
-----

``make compact-flow`` from the sources and scripts of commit 4523532 (the
checkout at c7e1b3d, whose changes after 4523532 are documents alone) took 8
minutes 48 seconds and wrote a DEF byte for byte equal to the one that CI had
built from d87a48b for the release 1.3 release run. A whole sign-off run on
it ended as release 1.3's record run did::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN cck_rsse_compact (not signed off): 29 passed; open: mutants

The layer digests of its GDS were then written once and committed
(``signoff/cck_rsse_compact.gds_digests``, 34 layers). After the name switches
of the change were added to the settings and the own checks, make rebuilt
release 1.3 from synthesis, and the DEF was again equal byte for byte and the
digests equal on all 34 layers. A start with the register ``late`` one site
to the east fails the comparison on the seven base layers that the cell draws
(``make digests-case``).

Holding the other wires
-----------------------

A first trial tied two spare inputs to two nets and routed as the release 1.2
stage does. The router moved 21 other nets out of the way, 27 nets changed in
all. With every other net ``dont_touch`` it moved more (81 nets). With every
other signal net made special for the route and made regular again after it,
only the changed nets changed. The router then carries on from the part of a
changed net's wire that the incremental global route leaves, so a net that
gains a load keeps its other wire.

Metal above Metal4
------------------

The first version of the change took ring bit 7's next state from ``ring_shift``
and bit 8, the clear's inputs from the ``late`` register and ``accept`` directly,
and the new sinks on their leaves with no layer rule. The stage's comparison of
the upper layers stopped it on four nets::

    eco: clknet_leaf_0__000562_ changed its wire above Metal4
      added Metal5 1108845 303980 1128965 304180
    eco: u_config_ring.ring[8] changed its wire above Metal4
      lost Metal5 1078135 175040 1085805 175240
    eco: u_traceback.late changed its wire above Metal4
      lost Metal5 1599375 112460 1663070 112660

Bit 8's branch to bit 7's data input ran on Metal5, so taking that input away
took the branch. The new load on ``late`` joined its Metal5 wire with a new
Via4, which split the strap's segment. The clock leaves took new wire on
Metal5. The fixes were: bit 7 keeps its data input and loads 0 through its
scan input (scan enable becomes ``scan_en`` or the update, scan data is held
at 0 outside scan); ``late``'s next state takes the output and the set inputs
of the a21o that built it, and no longer ``late`` itself; nets with no wire
above Metal4 keep their new wire on Metal2 to Metal4; and a net for a new load
is taken only where its wire stays below Metal5 and it is no pin's net. The
stage's comparison then passed, and so did the mask list::

    allowed  Metal1.drawing 8/0  items 893456 -> 893472
    ...
    allowed  Metal4.drawing 50/0  items 318757 -> 318868
    changed masks: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4

Held nets over a spare flop's output pin shut the router out of it, and the
route stopped with no way into ``spare_4_1_flop0/Q``. Nets whose wires lie on Metal1,
Via1 or Metal2 over a used pin are routed again with the changed ones: twelve
with a margin of 0.3 um round the pins, two with none, which routed as well.

The clear's timing
------------------

``accept`` leaves its and4 at 5.41 ns of a 6.666 ns cycle at the slow corner,
about 0.7 mm from the traceback, and the traceback gate's enable is due at
7.41 ns. The gate's enable check set the stage's worst setup slack.

============================================================================  =========
clear path                                                                    slack
============================================================================  =========
nand beside the shadow register, 1 mm to the gate's nand3 term                -0.93 ns
nand beside the traceback's gate, fed by the and4 over 0.7 mm                 -0.36 ns
one spare buffer beside the and4, the nand beside the gate                    -0.86 ns
two buffers, the clear into the gate's test enable                            -0.50 ns
nand beside the and4, two buffers, test enable, a third buffer to late        +0.10 ns
============================================================================  =========

The last row's worst path is not the clear's: +0.10 ns is the lanes' worst
path of release 1.3, and the clear's paths are not among the five worst of the
stage's report. The third
buffer keeps the long branch to ``late``'s next state off the net that reaches
the gate's test enable.

Equivalence
-----------

The first RTL took ``late_clr``'s held copy behind the held gate, and the stage
loaded it on the ring gate's leaf through a multiplexer on the update. The
proof paired every register but that one (``spare_4_1_flop0``), and ended
without an answer. The RTL now loads ``held_late_clr`` in the ring's own block, which is the ring
gate's clock, when ``ring_shift`` is low, and the stage's multiplexer takes
``ring_shift`` inverted as its select, as the RTL's enable. Every register
then paired, but 81 points stayed open after 300 s with the hints of the
change's own synthesis, which differs from release 1.3's in some hundred
cells. With release 1.3's hints the proof passed, equivalent in the
functional mode with registers free, in 9 minutes 46 seconds at eight threads.
The change's make calls therefore give the proof release 1.3's hints and a
budget of 1,200 s.

The CI dry run of edb2d16 (``.ci/run`` with an empty HOME on a clean
checkout) failed on this proof: it stopped without an answer after 1,072 s
with 63 compare points undecided, while release 1.1's checks ran beside it.
The same job was then run again on that CI build's netlist at six threads, with a
second job of six threads beside it:

========================================  =============================
hints                                     result
========================================  =============================
release 1.3's (the CI job), three runs    equivalent in 747, 706, 666 s
the change's own synthesis, two runs      equivalent in 694 s; no answer
                                          after 2,820 s, stopped
both                                      no answer in 2,052 s, 14
                                          points undecided
========================================  =============================

The equivalence tool's list of open goals, run on the change's hints, had
every goal proved once its lemmas are taken as true, so the time goes into
those lemmas. The change's hints passed once in 694 s, so the 81 points open
after 300 s in the first trial reflect that short budget. Release 1.3's hints
stay, since none of their runs outside CI took more than 747 s, and the budget
is now 2,400 s in CI and in ``make signoff``. The CI dry run of 463e15f then
passed in 2,226 s, with this proof equivalent in 687 s.

CI on 53c0fcf failed on this proof after 3,848 s, with no answer within 2,400 s
and 28 compare points undecided, while release 1.1's checks ran beside it. The
job was run again on the netlist of the development build, whose layout
equals CI's:

===============================================  ==============================
run                                              result
===============================================  ==============================
six threads, another six-thread job beside it    equivalent in 706 s
the change's own hints, the same load            equivalent in 743 s
six threads beside twelve busy processes         no answer after 2,150 s,
                                                 60 points undecided
twelve threads alone                             still searching after 720 s,
                                                 stopped
release 1.3's netlist and RTL, for comparison    equivalent in 31 s
===============================================  ==============================

The report gives both sets of hints as used for data only, with their guide
undecided, so the proof rests on the tool's own search: about 7 minutes,
then about 5 for checking its certificate. That search does not converge when
the machine is full, which matches both failed CI runs. CI now runs the proof
after both of its halves have ended, alone at six threads (5817a80). The CI
dry run of 5817a80 passed in 2,379 s, with this proof equivalent in 695 s.

The CI dry run of 42f6d24, whose commits after 5817a80 change documents alone,
then failed on this proof alone on the machine: no answer after 2,400 s, with
317 compare points undecided. Both halves had passed. The search is therefore
not repeatable even alone, while every run that passed took 666 to 747 s. The
make files now repeat a job that ends with no answer (``EQUIVALENCE_ATTEMPTS``),
with the whole budget each time, and release 1.4's proof gets three attempts
of 1,200 s (b390ec2). A difference or a refused input still ends the check at
once, and three attempts with no answer fail it. A trial with a budget of 20 s
and two attempts failed after both, as it must. The CI dry run of b390ec2
passed in 2,388 s, with this proof equivalent at its first attempt in 690 s,
and that of 6aefee0 in 2,369 s, with the proof at its first attempt in 601 s.

The CI dry run of 6fca34c, whose change after a6107a1 is documents alone,
passed in 4,808 s, but only at the proof's third attempt. The first two gave no
answer after 1,200 s each, with 314 and 357 compare points undecided, and the
third was equivalent in 782 s. The proof's detailed log shows why the hints
do not carry it: release 1.3's synthesis and the change's own alike stop at
ring bit 7, whose next state the change makes through the scan mux of its flop,
so the proof rests on the general search (tools README, section Equivalence).
Four of the seven attempts that CI dry runs made alone passed, so release 1.4's
proof now gets five attempts of 1,200 s, which keeps CI's worst case near 130
minutes. The CI dry run of 3a343a1 passed in 2,916 s, with the proof equivalent
at its first attempt in 752 s.

CI on 35f0e41 failed after 6,445 s. The derivative's half passed and this
proof passed at its fourth attempt in 782 s, but release 1.1 and 1.2's half
ended with exit 2, and the part of the log that CI keeps does not show the
failed step. The CI dry run of 35f0e41 (clean checkout, empty HOME) passed
both halves, and this proof only at its fifth attempt, in 661 s, after 7,040 s
in all. Other trials ran beside its second to fourth attempts. The failed step
of the stop's CI was not found. Among release 1.1 and 1.2's steps that follow
the last one in the kept log, only the equivalence jobs and the changed-gate
case are not repeatable, and on the dry run's build four runs of that case
named the gate in 148 to 153 s. fac8836 therefore makes each half of CI go on
past a failed check and print the failed steps again before its last line,
gives every equivalence job three attempts after no answer, and repeats a
changed-gate case that names no suspect.

The one-step proof was then tried on the dry run's netlist in other forms,
and proved in two steps through the synthesis of the twice-patched RTL, whose
hints lead from that RTL to its own netlist:

==================================================  ==============================
job                                                 result
==================================================  ==============================
one step, one thread, budget 2,400 s                no answer after 346 s, no
                                                    relation between the registers
one step, two threads                               no answer after 277 s, the same
one step, mode reset, both resets two cycles        no answer, the search's share
                                                    used at 1,095 s
RTL against the change's synthesis, its own hints,  equivalent in 28 s
four threads
that netlist against the routed change, no hints,   equivalent in about 55 s
four threads
the same at six threads, twice                      equivalent in 23 and 21 s
``make compact-eco-equivalence`` (six threads)      24 and 21 s; the changed gate
                                                    not equivalent in 70 s
==================================================  ==============================

Both steps are in mode replace, so together they prove what the one-step job
would. CI and ``make signoff`` now run the two steps (80196cb for the script,
the make files in the commit after it). The second step's bad input, the
changed gate of release 1.1's case on the change's netlist, gives a difference
but names five other instances as suspects, so that case holds the verdict
alone. The CI dry run of 1f98985 (clean checkout, empty HOME) passed in
1,867 s, with the two steps equivalent in 25 and 22 s and the bad input not
equivalent in 67 s, and printed no failed step.

Frozen check
------------

A frozen table with Metal1 to Metal4 and Via1 to Via3 under ``layers`` failed,
since sign-off holds the layers named there unchanged::

    fail layer/Metal1: 23 changes: _004437_ (Via1_XY new at 1207.63 304.5), ...

The table now holds the grid's layers, Metal5, Via4, TopVia1 and TopMetal1,
and passes with the new and moved sinks excepted::

    PASS  frozen       12 of 12 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 50

Own checks and record run
-------------------------

The change's own checks ran on its build: routed slack (setup +0.100 ns, hold
+0.090 ns in the stage's timing, router violations 0), the four-state reset
check, the gated-clock counts (the traceback's gate gives one edge for a clear
before the idle window and none in it), the views and their check, the power
measurement and the clock-tree figures::

    full      workload      11441      22.312         17.978   12.234   52.524     100.0%
    half      workload55    11441       1.514          1.436    2.929    5.880     100.0%
    idle      idle           3000       0.137          0.103    1.058    1.297     100.0%
    16720 of 16755 flops are clocked through a sg13g2_slgcp_1 gate (179 gates).
    spare activity: PASS, none of 4007 signals of unused spare cells changes in the window,
      60 signals of 16 used spare cells judged as logic

The clock tree is release 1.3's with three sinks more: 3,849 buffers, 14
levels, mean insertion 2.411 ns, spread 0.334 ns, clock power 12.234 and
1.058 mW, all listed under the change's name. The scan checks first failed on
the change, since they followed buffers alone and ring bit 7's scan enable and
the traceback gate's test enable now pass through spare gates::

    FAIL scan:enable: 16754 of 16755 scan enables on scan_en
    FAIL scan:chain16: 14 flops on clk_ring, no path to scan_out, 0 on another clock, 0 inverting links, last spare_4_1_flop0

They now evaluate shift mode's case analysis, and pass on the change
(``16755 of 16755 scan enables on scan_en, 1 through logic that scan_en holds
at 1``, chain 16 with 39 flops), while a gate whose other input is the update
or a tie fails.

The record run (``signoff run signoff/cck_rsse_compact_eco.toml --record`` on
the change's build, 28 minutes) passed 29 checks and wrote the change's rows
into ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL on the control mutant
bar alone, since the run began before the change's pending row of the bar was
written::

    FAIL  mutants      1 of 2 items passed, 474 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  frozen       12 of 12 items passed, 714 s
    PASS  slack        39 of 39 items passed, 385 s
    PASS  lvs          11 of 11 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 1619 s
    PASS  goals        12 of 12 items passed, 0 s

=========================  ===========  ===========  ===========
slack (ns)                 slow         typical      fast
=========================  ===========  ===========  ===========
setup, func                +0.177       +1.651       +2.279
hold, func                 +0.259       +0.169       +0.103
setup, shift               +4.430       +5.069       +5.442
hold, shift                +0.259       +0.168       +0.103
=========================  ===========  ===========  ===========

The worst hold, at the fast corner, is the chain link from the ring's reset
synchronizer into ring bit 15, whose leaf of the ring gate carries the two
sinks that the change added (release 1.3: +0.109 ns). The eight control
survivors are release 1.1's, and no mutant of the draw falls in the clear's
logic. The bench's own mutants of the clear (clear never acting, clear
winning over a set, bit 7 kept at an update, the gate not opened, the held bit
loaded at every edge, a pulse register as in the first plan) were each caught
by the pacing, ring or reset runs or the gated-clock count, but for one: a held
``late_clr`` also cleared by ``rst_n``, which no port can show, since the core
reads the held bit only at a capture that follows an update or a ring reset,
or after ``rst_n`` when ``late`` is already 0.

Clean and release runs
----------------------

``make signoff`` ran from a clean checkout of commit 3ae8bf9 with an empty
build folder. Release 1.4's synthesis of the twice-patched RTL, which sign-off
reads as its synthesized netlist, was then built by no target, since no own
check needs it, and the development build had it from an earlier call. Commit
e7ecf78 adds it to the change's flow target. The run's checkout was moved
forward to e7ecf78 while release 1.2 was being signed off, before the run
reached release 1.4. The commits between change documents and that make file
alone, so every release was built from the same sources and scripts. The
checkout lay outside the project's usual place, so sign-off found no locked
folder beside it and printed ``lock`` as not applicable in every configuration.

The run ended with exit 0 after 192 minutes, and each configuration's record
check passed 19 of 19 items::

    SIGNOFF OPEN cck_rsse (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN cck_rsse_eco (not signed off): 29 passed; open: mutants
    SIGNOFF OPEN cck_rsse_compact (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN cck_rsse_compact_eco (not signed off): 29 passed; open: mutants

In release 1.4 the start matched its digests, the mask list named Metal1 to
Metal4 and Via1 to Via3 alone, and every own check passed: the floorplan and
scan check with its six bad inputs, the chain trace's bad input, routed slack
(+0.100 ns setup, +0.090 ns hold in the stage's timing), scan shift through 17
chains, the four-state reset check, gated clocks, equivalence (695 s), views,
power (2.47% and 11.19%, 99.79% gated) and the clock tree, whose four misses
are listed.

The release run of the change (``signoff run signoff/cck_rsse_compact_eco.toml
--release``) ran in the clean checkout of e91e641 that the CI dry run had
built, after ``.ci/run`` had passed there with an empty HOME in 43 minutes 44
seconds. The twice-patched RTL was synthesized there first by the same make
call that e7ecf78 adds to the flow target. Two attempts beside the clean run's
sign-off runs were stopped by the machine's memory limit at 13 and 26
minutes, and the third, beside its own checks, ended in 26 minutes 52 seconds::

    PASS  frozen       12 of 12 items passed, 699 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cck_rsse_compact_eco (not signed off): 29 passed; failed: mutants

A release run takes no pending row, so the control mutant bar, listed for
every configuration, fails it, as it fails the release runs of releases 1.2
and 1.3. Its figures equal the record run's.

CI on 532946d failed after 1,392 seconds: the machine's disk filled, a
frozen check found the start's netlist that it read cut short and stopped with
no space left on the device, and both halves of CI ended with an error (exit 2
for releases 1.1 and 1.2, exit 1 for the derivative and its change). Old
build folders of the clean run, the release run and the CI dry run held about
80 GB of the disk. They were removed, and ``.ci/run`` now prints the free
space where the build folder goes before it starts.
