=====================================
cck_rsse design review
=====================================

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Each row gives the failing case, its
severity, the fix as it stands in the cck_rsse specification, and the test or
run that covers it. A test marked planned is not yet written or run. Bench runs
marked as passing passed together in the sign-off bench check of all eleven runs
at commit 9fa34ab, and the six model tests pass. Rows R14 to R16 come from a
second reading of the plan, rows R17 to R22 from working cases through the
specification, R23 from the first synthesis, and R24 and R25 from the first
full pass. The failing cases up to R16
describe the plan at four lanes. Fixes are given for two lanes, the design's
value, with formulas in the number of survivor groups ``G`` where the lane
count matters.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The correlation term was weighted ``2^a``, half the weight that the
       expansion of the squared distance gives. With ``a`` = 5, h0 = 32,
       h8 = 8 and no noise, a wrong predecessor into state 2 scored lower than
       the true one at equal metrics.
     - high
     - The branch term weights the correlation by ``2^(a+1)`` (section
       Arithmetic, Branch term).
     - Model test decoding a noiseless 9-tap channel with no error (passes).
       Bench run workload, bit-exact (passes).
   * - R2
     - At 5.5 Mb/s the four live states fell into two decision words while one
       word was written, so the traceback read stale entries.
     - high
     - Index ``16 phi3 + 4 phi2 + phi4`` puts the four states at 4, 6, 12 and
       14, all in word 0, and only word 0 is written at that rate.
     - Bench run rate55 (passes).
   * - R3
     - At 5.5 Mb/s the 60 unused survivors kept old metrics, and after some
       modulo drift the best-state search picked one, so ``tent_data`` showed
       a codeword that the rate cannot send. The running compare also took a
       stale lane output in its first group.
     - high
     - A valid bit per survivor. Invalid survivors take part in no compare and
       no best-state search, and states not active at the rate become invalid.
     - Bench run rate55 with a check that ``tent_data`` is a codeword of the
       packet's rate (passes).
   * - R4
     - The modulo bound covered the survivor spread only. With tails at
       plus or minus 63 and equal metrics the candidates into state 0 spanned
       158,760, so a worse candidate won after wrap-around.
     - medium
     - The branch term is the squared distance to the codeword, clamped to 0
       to 65,535, so the candidates of a symbol span at most 131,070, below
       ``2^17`` for every ring setting. A first form, clamped to -32,768 to
       32,767 without the symbol's power, clamped the true candidate at
       ``amp_exp`` 6 and gave 1,733 bit errors in 4,000 without noise. The
       model checks the spread and the RTL asserts it.
     - Bench run saturate, bit-exact, with the bound asserted in the RTL
       (passes). Model test of the bound (passes).
   * - R5
     - A tail saturated to -64 gives an energy of 65,536, which wraps to 0 in
       16 bits.
     - medium
     - Tails saturate symmetrically to plus or minus 63, so the energy is at
       most 63,504.
     - Bench run saturate, bit-exact against the model (passes). Model test of
       tail saturation (passes).
   * - R6
     - The next packet's first tap replaced the rate and scaling of the packet
       still draining, and its tail builder could write the tail tables while
       the last symbol still read them.
     - high
     - Ring values travel with each symbol to the release queue. The tail
       builder starts at ``B0 = max(T9 + 1, L + G + 9)`` (``L + 41``), after
       the last symbol has left the lanes, with ``chip_ready`` low through the
       build phase.
     - Bench run backtoback (passes).
   * - R7
     - A core reset alone restarted the update synchronizer at 0, so after an
       even number of updates the core ran on its defaults while the ring read
       back other values. A tap in the first cycle after reset also took the
       defaults.
     - high
     - The core captures the ring's held values when it leaves reset, and
       ``chip_ready`` stays low until a capture is accepted.
     - Bench runs reset_core, reset_ring and reset_both, each domain alone in
       traffic and both together, after odd and even numbers of updates, at the
       minimum length (pass).
   * - R8
     - A traceback at a fixed time after the newest symbol traced only 15 deep
       after a 15-cycle stall, so the bits differed from an untimed model.
       Decision writes could also meet traceback reads on the single port.
     - medium
     - The traceback of symbol ``n`` starts when symbol ``n + 16`` has its best
       state, or at the packet's end. Release at ``L(n) + 1850`` while
       ``L(n + 16) - L(n)`` is at most ``1802 - G`` (1,770), and by the
       release formula beyond it. Writes and reads never meet at the accepted
       pacing, and the RTL asserts it.
     - Bench run pacing, gaps of 13 and 14 cycles with a 15-cycle stall inside
       the window and a 300-cycle stall beyond it (passes).
   * - R9
     - Scan values shifting through a reset synchronizer's flops reset the
       design and cleared the chains in mid-shift.
     - medium
     - In test mode each reset synchronizer passes its reset port straight
       through.
     - Scan shift simulation through all 17 chains of the routed netlist, in
       test mode (passes, commit 1fbc2ce).
   * - R10
     - With the tail macros at the west and the decision macros at the east end
       of the middle band, lanes and bank columns overlapped over only 58% of
       their span.
     - high
     - All macros, six at two lanes, in one macro column on the west side,
       lanes and bank columns sharing the rest of the width (section
       Floorplan).
     - First placement at two lanes: lane-to-bank nets with a median of
       68.6 um, crowded gcell edges only at the pair channels' mouths, later
       cut from 826 to 403 by wider channels under soft blockages
       (run record *Placement at two lanes*).
   * - R11
     - Three 18-bit compare levels in one cycle need about 7.1 ns at the slow
       corner against 6.67 ns.
     - high
     - Two levels a cycle. The best-state search takes cycles ``8 + G`` to
       ``10 + G`` (40 to 42) and ``tent_valid`` is at the port in cycle
       ``12 + G`` (44). Five lanes add a third level across the lanes and one
       cycle.
     - Sign-off timing on the routed design at the slow corner: the only two
       setup misses, of 21 ps and 17 ps, end at a lane's metric register and at
       a decision macro's pins, none in the best-state search (run record *First whole sign-off run*). Bench
       run workload, figure ``recursion_cycles`` of 44 (passes).
   * - R12
     - A middle band 370 um tall holds about 0.65 mm2 of bank cells in
       0.69 mm2, 94% dense.
     - medium
     - At two lanes the bank and lanes are placed by timing east of the macro
       column at 55% overall (section Floorplan).
     - First placement at two lanes: standard-cell density 50 to 61% in every
       region east of the column (run record *Placement at two lanes*).
   * - R13
     - With 10% of flops ungated, idle clock power is already 43% of full load,
       because gated lane flops still clock 16 of every 109 cycles.
     - medium
     - At most about 2% of flops ungated, with a coarse gate per unit high in
       the tree (section Clock tree).
     - ``make power`` on the final netlist: 99.80% of flops behind a clock
       gate, idle at 4.27% and 5.5 Mb/s at 13.50% of the 64.8 mW full load
       (run record *Gate-level power*).
   * - R14
     - A packet cut short, without ``chip_last`` or with ``chip_last`` on an
       incomplete symbol, left ``chip_ready`` low until reset, because the
       tail builder waited for a last symbol that never came.
     - high
     - ``chip_last`` on any chip, or a tap in the chips phase, ends the packet.
       The incomplete symbol is discarded, the final traceback starts from the
       last complete symbol, and late symbols follow the release formula.
     - Bench run short (passes).
   * - R15
     - After a reset the capture of ring values was timed by the reset, not by
       the update flag. An update at the same moment could give a mixed
       setting to a packet whose first tap came right after ``chip_ready``
       rose.
     - medium
     - A shadow capture is accepted only after the synchronized flag and ring
       reset have been stable for three cycles, and ``chip_ready`` stays low
       until then.
     - Bench runs reset_core, reset_ring, reset_both, ring and ring_crossing
       (pass).
   * - R16
     - Status sent to the ring by a toggle without acknowledge was lost when it
       changed twice between ring edges, or captured mixed.
     - medium
     - Request and acknowledge toggles, with the holding register stable while
       a request is open.
     - Bench run ring (passes).
   * - R17
     - ``B0`` and the final traceback start ``S`` use four-lane constants. At
       two lanes (32 groups), with ``chip_last`` in cycle ``L`` and taps in
       ``L + 1`` to ``L + 9``, ``B0 = L + 25``. The tail builder then writes
       tails that groups 25 to 31 still read in cycles 25 to 31, and the start
       state loaded in cycle 25 is overwritten when the last symbol's
       survivors update in cycle 40. At three lanes (22 groups) the same
       update comes in cycle 30. ``S = Llast + 64`` and the window of 1,786
       cycles assume bits ready in cycle 64, which at two lanes is cycle
       80.
     - medium
     - Stated in the number of groups. ``B0 = max(T9 + 1, L + G + 9)``,
       ``S = max(E + 2, Llast + G + 48)``, bits ready in cycle ``G + 48`` and
       a window of ``1802 - G`` cycles, which at two lanes give ``L + 41``,
       ``Llast + 80``, cycle 80 and 1,770 cycles.
     - Bench runs backtoback and short at two lanes (pass). Five lanes is not
       run.
   * - R18
     - The written reason why decision writes and the final traceback never
       meet is wrong in its figure. With ``chip_last`` on the last symbol's
       eighth chip in ``Llast``, taps in ``Llast + 1`` to ``Llast + 9`` and
       chips one a cycle, ``B0 = Llast + G + 9`` (``Llast + 41``), the next
       eighth chip is in ``Llast + G + 96`` (``Llast + 128``) and its first
       decision write in ``Llast + 2G + 105`` (``Llast + 169``). The final
       traceback starts in ``Llast + G + 48`` (``Llast + 80``), 89 cycles
       before, not more than 100. The property holds, because the final
       traceback issues its last read in ``Llast + G + 78`` (``Llast + 110``).
     - low
     - The specification gives the corrected figure in ``G``. The RTL
       assertion stands.
     - Bench run backtoback (passes).
   * - R19
     - ``chip_ready`` is said to rise at the seventh edge after ``rst_n`` is
       released. The flag's synchronizer restarts at 0 with the core, so after
       an odd number of updates the synchronized flag changes two cycles after
       the core leaves reset, the capture is taken again and ``chip_ready``
       rises one or two cycles later than after an even number.
     - low
     - The capture after a core reset is taken once the synchronizers' outputs
       are valid, and changes are compared only from the cycle after, so the
       seventh edge holds after either number of updates.
     - Bench runs reset_core and reset_ring after odd and even numbers of
       updates (pass).
   * - R20
     - The rule that an update reaching ``ring_upd`` 12 core cycles before a
       first tap applies to the packet fails when counted from the port.
       ``ring_upd`` driven 1 ns after a ``clk_ring`` edge is taken 40 ns (six
       core cycles) later, and the capture is accepted up to about eight core
       cycles after that edge, about 14 in all.
     - low
     - The 12 cycles are counted from the ``clk_ring`` edge that takes the
       update, which leaves about four cycles of margin.
     - Bench runs ring and reset_core with updates taken 12 to 17 core cycles
       before a first tap (pass).
   * - R21
     - ``rst_n`` clears the core's status asynchronously. With ``packets`` = 5
       in the holding register and a request open, a reset asserted within the
       setup window of the ``clk_ring`` edge that copies the register can give
       the ring 1 or 4, a value that the core never held.
     - medium
     - Fixed at the cause. The request flag, the acknowledge synchronizer and
       the holding register are cleared by ``rst_ring_n`` through a reset
       synchronizer of their own on ``clk``, and kept through ``rst_n``, so a
       core reset never changes the value that the ring copies. The core
       sends its cleared status by an ordinary handshake after the release.
       The interface states what the ring reads after each reset. A core
       reset within a setup time of the edge that starts a handshake can still
       load a mixed value, as at any register sampling across its reset.
     - Bench runs reset_core, reset_ring, reset_both and ring_crossing put
       each reset, at its minimum length, alone and together, in each cycle
       of a status handshake and of an update's crossing, and check the
       ring's copy as the interface states (pass, commit b70fe78). The RTL
       before the fix fails reset_core with a status of 0 read after a core
       reset in cycle 8 of a handshake.
   * - R22
     - With taps right after ``chip_last``, ``B0 = L + G + 9`` (``L + 41``)
       loads the start state before the last cycle of the best-state search
       (``10 + G``, 42), before the tentative decision is registered
       (``11 + G``, 43) and before the final traceback starts from the best
       state (``G + 48``, 80, or later). If the phase or the best state is read
       back from the survivor registers, the last symbol's ``tent_data`` and
       decided bits come from the start state. The specification did not say
       where they are taken from.
     - medium
     - The best-state search and the tentative decision read the final
       running-best values, not the survivor registers, and the search
       registers the best state and its phase and holds them until the next
       symbol.
     - Bench runs backtoback and short (pass).
   * - R23
     - The plan's four lanes gave 230,658 cells in the flow's first synthesis,
       against a size of about 110,000. Each lane holds about 44,700 cells,
       about 500 for each of its 64 codewords.
     - high
     - ``LANES`` is set to 2, the value from 2 to 5 nearest 110,000, with
       about 140,000 cells estimated and six SRAM macros (section Size). The
       recursion is ``G + 12`` = 44 cycles, within ``64/LANES + 14`` = 46.
       The sign-off limit ``bench_max_recursion_cycles`` is 46 at two lanes,
       and the die area is held to the frozen outline.
     - Bench run workload, figure ``recursion_cycles`` of 44 (passes). The
       flow's synthesis at two lanes, 128,819 cells (commit 1fbc2ce).
   * - R24
     - The first gates behind ``ring_din`` and ``ring_upd`` sat about 870 um
       inside the die, so the Liberty view gave those pins 188 and 170 fF,
       which a chip's driver at the north edge would have to charge.
     - medium
     - Every data port has a buffer placed at its pin and fixed there before
       global placement, so an input presents one cell input and a short
       wire.
     - ``make views`` in the closure run of commit a0e4028, as in that of
       ba5294f: ``ring_din`` and ``ring_upd`` present 4.2 fF at the slow
       corner, every data pin at most 4.5 fF and the largest pin, ``clk`` and
       ``clk_ring`` through their buffers, 5.4 fF at the fast corner. The view
       check passes, and sign-off's port-buffer, constraint and slack checks
       pass (run record *Closure run*).
   * - R25
     - A clock gate held open changes no output, since every register behind
       it has its own enable. The idle and 5.5 Mb/s ratios rest on the gates,
       yet no test at the ports can see one that never closes, and two such
       control mutants survive.
     - medium
     - The specification gives the gated clocks that stop in idle and at
       5.5 Mb/s (section Power measurement).
     - ``make gating`` counts the edges of all 177 gates in both windows
       against that table (pass), and ``make gating-case`` fails on the
       traceback, bank quarter 2 and input gates held open (commit b70fe78).

Release 1.2 change
==================

The change that makes ring bit 6 the switch ``tent_off`` was reviewed before
its patch, against the requirements, the interface and the request, by working
cases through them. E1 to E5 were found on the request and E6 to E9 on the
interface written for it. The bench runs named below are those of the patched
bench on the patched RTL, in the sign-off bench check of the change's
configuration ``cck_rsse_eco``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The locked ring run writes its pattern ``p[1:0]`` into bits 7:6 before
       packet ``p``, so packets 1 and 3 carry bit 6 = 1 and give no pulse on
       the changed RTL. Firmware that writes 1 to bit 6 today also loses its
       tentative decisions.
     - high
     - The locked bench is run once on the changed sources and fails in the
       ring run alone. The changed bench keeps the ring run with the pulses
       that the new rule gives, within twelve runs. The integration notes say
       that bit 6 is no longer free.
     - Locked bench on the patched sources: 11 runs pass, ring fails at
       "tentative event 2 missing" (run record *Release 1.2 change*).
       Patched bench, run ring (passes).
   * - E2
     - A saturating packet count, cleared only by ``rst_n``, reads 127 once
       127 packets have passed, so lost packets no longer show.
     - high
     - The count stays modulo 128, as in release 1.1.
     - The release 1.1 tests of the count, unchanged in runs ring and
       reset_ring (pass).
   * - E3
     - Fill cells are not compared or counted by the frozen check, so an
       exception for fill matches nothing and fails.
     - medium
     - The exceptions name only the six new registers, new sinks of the clock
       trees. No start cell is removed.
     - Frozen check of ``cck_rsse_eco`` (passes: 9 cells added, none
       removed, resized or moved, 39 nets rerouted, the six new sinks the
       only change of the clock trees).
   * - E4
     - Packet P ends in cycle ``L`` and packet Q (``tent_off`` 1) starts in
       ``L + 1``. P's last pulse is due in ``L + 44``, so a design that gates
       ``tent_valid`` with the packet register drops it. Tests with gaps of 44
       cycles or more pass on that design, and the locked reset sweep never
       changes bit 6.
     - medium
     - The value travels with each symbol into the search, as the rate does.
     - Run backtoback, case tent_switch: all eight switches of direction,
       ending and rate with the next first tap in ``L + 1`` (passes, and fails
       on a copy that gates with the packet register). Run reset_core, the
       sweep now changes bit 6 with the other fields (passes).
   * - E5
     - The new held bit on ``clk_ring``, placed among ``clk`` flops, could
       join a ``clk`` chain and shift one stage short in the scan bench.
     - medium
     - Each new register joins the chain of the flop beside it on its own
       clock's leaf net, and the chain description is traced again from the
       ECO's netlist.
     - Scan shift through all 17 chains of the ECO's netlist (``make
       eco-checks``, passes; chain 16 on ``clk_ring`` holds 38 flops).
   * - E6
     - The case files carried only ring bits 5:0, the model had no
       ``tent_off``, and the bench matched tentative event ``i`` to symbol
       ``i``, so a silent packet shifted every later check by its symbols.
     - medium
     - The case record carries bit 6 in its bit 0, the model gives no event
       for a silent packet, and the bench matches events to symbols through
       their packet. The generator asserts that each case with a silent packet
       has the decided records of the same case without it.
     - Model test ``test_tent_off`` and the generator's assertion (pass).
       Runs ring and backtoback (pass). Figures 109, 44 and 1,850 from
       workload and rate55, unchanged.
   * - E7
     - The ``rst_n`` sweep watched each restarted packet only up to its second
       pulse, so a trial on a silent packet showed nothing of the other fields.
     - low
     - A trial on a silent packet runs to its first decided symbol.
     - Run reset_core (passes).
   * - E8
     - An update written with ``tent_off`` 1 and cut by ``rst_ring_n`` four
       cycles later was still accepted by the core, and the reset values came
       six cycles after the assertion. The interface gave no outcome for a
       first tap in between.
     - medium
     - The interface bounds a ring reset like an update: from ``A + 12`` the
       reset values, before that any of the three sets, whole (section
       Crossing between the clocks).
     - Run reset_ring: ``rst_ring_n`` of minimum length with the next first
       tap in the first cycle after it (passes). Run ring_crossing (passes).
   * - E9
     - The port table and the design summary still promised a pulse for every
       complete symbol.
     - low
     - Both sentences name packets with ``tent_off`` at 0.
     - Reading of the interface; the bench's framing check counts pulses of
       such packets only.

Release 1.3 derivative
======================

The plan of the compact derivative (*cck_rsse specification*, section Compact
derivative) and its locked limits were reviewed against the requirements and
the block as built, by working cases through them. F1 was
found on the limits, and F2 to F4 on the project's own checks as they stood
for release 1.x. The checks and runs named below are those of the
derivative's configuration ``cck_rsse_compact`` in its own build.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The limits held the die area alone. A die of 2,699.5 x 1,687.2 um
       (1.6:1, 4,554,553 um2) meets them and is 565 um wider than the slot
       of 2,134.1 um. Sides within 1% of each other at the area limit still
       admit 2,144.8 um.
     - high
     - The locked limits hold ``die_width_um`` and ``die_height_um`` to at
       most 2,134.1 um each, beside ``die_area_um2``, and the specification
       gives the limit of each side.
     - Sign-off goals ``die_width_um``, ``die_height_um`` and
       ``die_area_um2`` in the sign-off run of ``cck_rsse_compact``: pass
       with 2,133.92 x 2,133.02 um and 4,551,694 um2 (closure run of commit
       4523532).
   * - F2
     - The floorplan check read release 1.x's settings and demanded an aspect
       of 1.6, 56% utilization within 2 points and release 1.x's macro
       column. The correct square die (aspect 1.000, 61.9%) failed it, and a
       1.6:1 die passed.
     - medium
     - The check takes its targets from the configuration that it runs on:
       the sides, utilization and macro plan of the derivative, and release
       1.x's own for release 1.x.
     - Floorplan check of the derivative on its placed design, with targets
       from ``cck_rsse_compact``: passes in the closure run of commit
       4523532 (sides, 61.6% and the macro plan). ``make
       check-floorplan-case`` in the derivative's build: the 1.6:1 outline
       fails on ``outline:width`` and ``outline:aspect`` (CI run of commit
       f3cda0a).
   * - F3
     - The floorplan and scan check counted every ``sg13g2_sdfrbpq`` as a
       scan flop that needs ``scan_en`` on SCE and a place on a chain, so
       160 to 200 spare flops with SCE tied low failed its enable and
       coverage rules. The gated-flop figure counted them as ungated, which
       gave 98.6%.
     - medium
     - Scan stitching, the floorplan and scan check and the gated-flop
       figure select the spares by name (``spare_*``), hold them to their
       own rule (SCE and CLK tied low, on no chain) and count them apart.
     - Floorplan and scan check of the derivative with the spare rule:
       passes in the closure run, 90 groups and 180 spare flops apart. Its
       bad input with a spare flop on a chain fails on ``spares:flops``,
       ``spares:inputs``, ``spares:chains`` and the chain (CI run of commit
       f3cda0a). Gated-flop figure of ``make power``: 16,718 of 16,753 flops
       behind a gate, the 180 spare flops apart (closure run).
   * - F4
     - The pending rows of the project's own checks (``clock_tree_buffers``,
       ``clock_tree_mean``, ``clock_power_full``, ``clock_power_idle`` and
       the routed slack) named no configuration and gave release 1.1's
       figures. A worse tree of the derivative would have passed on them,
       and one that met its targets could not have cleared them.
     - low
     - Own checks take their targets from the configuration and their
       pending rows carry its name (``cck_rsse_compact.clock_tree_mean``),
       which make passes to them.
     - Clock-tree check and routed slack check of the derivative, read
       against its own rows in ``tb/pending``: four figures listed under
       ``cck_rsse_compact``, levels and spread met, slack met unlisted
       (closure run). ``make clock-tree-case`` and ``make slack-case``: a
       release 1.1 row does not excuse the derivative (CI run of commit
       f3cda0a).
   * - F5
     - Spare groups are placed and checked against the 150 um rule by
       sampling every third row every 10 um, which gave 149.3 um in the
       trial with the pair on the south edge. Sampled every 1 um along every
       row, that placed design lies up to 154.7 um from a group at
       (275.1, 1,525.2) and (805.1, 1,525.2) um, in lane 1's channel, which
       holds one group, and 91 of the points are further than 150 um. The
       floorplan and scan check samples alike and passes the layout.
     - medium
     - The flow and the check find the stretches of each row out of reach
       exactly, along the bottom, middle and top of every row, and the flow
       adds a group in the middle of the longest one until none is left. That
       adds two groups in lane 1's channel (90 groups, 22,861 um2, 0.97% of
       the cell area, largest distance 149.32 um).
     - Floorplan and scan check of the derivative, ``spares:distance``:
       149.32 um with 90 groups (closure run).
   * - F6
     - The chain list of the scan shift test takes every scan flop of the
       netlist and stops when one is on no chain. On the netlist of the
       trial's placed design it stops with 176 scan flops on no chain, the
       first ``spare_0_0_flop0``, while the same netlist without the spare
       groups gives all 17 chains. ``make scan-shift`` therefore fails on the
       derivative, and with it ``make compact`` and ``make signoff``. CI
       runs no scan shift test on the derivative, so CI does not show it.
     - high
     - The chain list leaves out the flops named ``spare_*``, fails when a
       chain passes through one of them and prints their count apart.
     - ``make scan-shift`` on the derivative's final netlist: all 17
       chains pass, the 180 spare flops on none (closure run).
   * - F7
     - The trial's routed clk tree has 3,724 buffers and inverters against at
       most 3,000, 77 more than release 1.1. Of its 2,693 leaves, 1,477 (55%)
       drive fewer than eight registers, against 49% in release 1.1, because
       the plan keeps the register groups spread. The 292 registers behind
       ``gen_lane[0].u_lane.u_difference_gate`` span 1,898 x 1,452 um and the
       448 behind ``u_acs_bank.gen_register_group[3].u_update_gate`` span
       2,014 x 1,992 um. Full leaves for the 16,715 registers would still
       number 2,090, which with the trial's 1,031 other buffers gives 3,121.
       The plan names no step that gathers a gate's registers, and release
       1.1's tree of 3,647 buffers drew 11.191 mW against the 9.0 mW target.
     - medium
     - None in this release. Four trials on the placement and the tree
       (run record *Release 1.3 derivative*) left the register groups spread,
       and the figures that miss stand in ``tb/pending`` under
       ``cck_rsse_compact``.
     - ``make clock-tree`` and ``make power`` on the derivative: 3,849
       buffers, mean insertion 2.411 ns, clock power 12.233 and 1.058 mW,
       listed (closure run).
   * - F8
     - The table of the placement plan does not describe the trial's placed
       design, from which it is said to be taken. Of the 75 ``config_ring``
       registers, 73 lie below y = 500 um beside the south edge, and none
       lies within 880 um of the ring pins on the north edge. Of the 5,193
       ``acs_bank`` registers, 1,061 (20%) lie north of y = 1,700 um, a
       cluster that the table leaves out. Lane 0's tail-subtract registers
       centre at (416, 1,259) um, about 700 um from the symbol registers at
       (138, 1,907) um, where the table puts both lane heads beside them.
     - low
     - The table is written again from the registers' places by unit in the
       placed design of the closure run, with these figures.
     - Units picture of the closure run (``runs/release_13_units.png``).
   * - F9
     - Of the 40 south pins, 13 lie between x = 134 and 900 um, under the
       decision pair and its halo (x = 130.3 to 994.8 um). They are
       ``test_mode``, ``rst_ring_n`` and ``clk_ring``, placed by the pin
       placer, and ten scan ports, which scan stitching puts under the ends
       of their chains. Their buffers stand beside or above the pair, so in
       the trial the routed nets from the pins of ``scan_in[3]`` and
       ``scan_out[2]`` to their buffers are 1,225 and 1,140 um long, against
       12 to 14 um for ``scan_in[0]``, ``scan_out[0]``, ``scan_en`` and
       ``rst_n``.
     - low
     - The south pin region of the floorplan and the scan port places of
       scan stitching leave out the pair's span, x = 130 to 995 um.
     - Pin places of the closure run: no south pin between x = 130 and
       995 um, and the floorplan and scan check passes.
   * - F10
     - The specification gives a core of 2,113.92 x 2,113.02 um, 4,404 sites
       by 559 rows. The 10 um margin is not a whole number of sites or rows,
       so the flow's rows start at (10.08, 11.34) um and the trial's core is
       4,403 sites by 558 rows, 2,113.44 x 2,109.24 um (4,457,752 um2). A
       559th row would end at 2,124.36 um, above the margin at 2,123.02 um.
       The spare grid's rows are therefore 217.36 um apart, not 217.8 um.
       The decision pair's channel, whose upper macro is snapped to the
       nearest row, is 62.66 um, not 64 um. The trial's cell area grew 6.6%
       from placement to the routed ECO stage, not the 4.7% assumed, so its
       routed block is 65.1% dense, not near 64%.
     - low
     - The specification gives the core that the flow builds and derives the
       utilization, the grid pitch, the channel and the routed density from
       it.
     - Section Compact derivative, with the closure run's rows (4,403 by
       558), grid pitch (217.36 um), channel (62.66 um) and routed density
       (64.3%).

Release 1.4 change
==================

The plan of the late clear as a metal-only change on the derivative
(*cck_rsse specification*, section Late clear) was reviewed against the
requirements and the block as built, by working cases through it. G1 to G4
were found on the first plan, and H1 to H3 on the written specification and
interface before the stage was built. The checks and runs named below are
those of the configuration ``cck_rsse_compact_eco`` in its own build.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - A pulse register on a gated ``clk`` leaf was to clear ``late`` in the
       cycle after the accept. The configuration gate opens only at an
       accept, so the register loads 1 and holds it until the next update.
       As it also opens the traceback's gate, ``unit_clk`` then runs at idle
       and every edge clears ``late`` again, so a late symbol shows for one
       cycle and reaches the ring only if no handshake is open.
     - high
     - No pulse register. The accept and the shadow's bit feed ``late``'s
       next state and the traceback gate's enable for the accept cycle alone,
       so ``late`` clears at the edge at which the other fields take effect,
       and a late release in that cycle still sets it.
     - Bench: clear at idle and a late symbol long after it read as 1, clear
       in traffic, set wins in the accept cycle (runs ``pacing`` and
       ``ring``). Gated-clock check: the traceback's gate gives one edge for
       a clear at idle and none after it (``make gating``).
   * - G2
     - The held gate's ``clk_ring`` leaf carries eight sinks after release
       1.2, the fanout limit, so the held bit as a ninth sink breaks it. The
       held bit also samples ring bit 7 at the edge at which the update
       clears it, a hold path that bits 6:0 never had.
     - medium
     - A new sink joins only a leaf with room. The held bit is loaded in the
       ring's block on a leaf of the ring gate, with a spare multiplexer as
       its load enable, and ring bit 7 moves to that leaf. The hold path is
       timed at the fast corner like any other.
     - Sign-off's electrical check (fanout) and hold at the fast corner on
       the change's layout. Frozen check with the new and moved sinks
       listed.
   * - G3
     - The start was release 1.3 as make rebuilds it, and the mask list came
       from comparing that rebuild with release 1.4. A rebuild after a tool
       update or at another thread count places cells apart from the base
       masks already made, and the comparison would still list only metal.
     - high
     - Per-layer digests of release 1.3's GDS shapes are committed with their
       generator. The stage stops unless the rebuilt start matches them on
       every layer, and the mask list compares release 1.4 with the digests.
     - Digest comparison of the rebuilt start, and its bad input, a start
       with the register ``late`` moved by one site, failing
       (``make digests-case``). Mask list of the hand-off from the change's
       GDS.
   * - G4
     - The settings, the floorplan check, the clock-tree check and make's
       spare cases switch on the name ``cck_rsse_compact`` and stop on any
       other, so ``cck_rsse_compact_eco`` cannot run, and running under the
       derivative's name would file the change's figures under release
       1.3's pending rows.
     - low
     - The new name is admitted beside the derivative's in those switches,
       with pending rows of its own.
     - Own checks of ``cck_rsse_compact_eco`` with their rows. Release 1.3
       rebuilt after the edit matches its digests on every layer.
   * - H1
     - The specification's section on the metal-only implementation was
       empty. Ring bit 7 sits behind the shift-only gate of bits 7:4, and a
       clear at an update needs it clocked then, so its clock pin must move,
       which the frozen table excepts, while the text said that no clock
       gate was added. The spares, leaves, chains, digests and name switches
       were not given.
     - medium
     - The section gives the start and its digests, the spares used by
       group, the leaves and their sinks, the chains and the route.
     - Section Late clear, Metal-only implementation, against the stage's
       list of used spares and the frozen check.
   * - H2
     - The interface said that a later update carries ``late_clr`` at 0
       unless 16 shifts came between. After ``k`` shifts bit 7 holds the
       former bit ``7 + k``, for ``k`` up to 8 a status bit. An update after
       8 shifts that follows a clear which read ``late`` at 1 clears ``late``
       again before any read.
     - low
     - The interface gives bit 7 after ``k`` shifts and asks for a whole
       16-bit word before every update.
     - Interface, section Requests that meet.
   * - H3
     - The firmware sequence was said to lose no report. With ``rst_n``
       between the read and the clear, the reset clears ``late``, a later
       late symbol sets it, and the clear removes it unreported. A read
       within 8 ``clk_ring`` edges of the release can still show the status
       from before the reset.
     - low
     - The interface states the sequence for no core reset between its two
       updates, and starts it again 8 ``clk_ring`` edges after a release.
     - Interface, section Clearing late. Reset runs of the bench put
       ``rst_n`` and ``rst_ring_n`` in a clear's crossing.

The review also recomputed the unreported window by simulation of the ring
alone. The worst case that it found, 41 ``clk`` edges with every synchronizer
at its first edge and 54 with every one late, lies within the stated 45 and 59,
so the stated figure is a bound and not the exact worst case, which is
``8P + 7T``.
