Third mutant run
================

The second mutant run left eight control survivors, 12 of 20 caught against a
bar of 14. Three changes answered them with tests. The specification now gives
the gated clocks that stop in idle and at 5.5 Mb/s, and the project's
gated-clock check counts every gate's edges in those windows. The status
sender follows the ring's reset and not the core's (review R21), and the
interface states what the ring reads after each reset. The bench then puts
each reset, at its minimum length, alone and together, in each cycle of a
status handshake and of an update's crossing, and resets with either clock or
both stopped (commit b70fe78).

The sign-off check was run with that bench and the same draw. The verdicts are
those of the second run, mutant for mutant.

::

   PASS  bench        16 of 16 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 54 s
   OPEN  mutants      1 of 2 items passed, 590 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   figures: ... lines_percent=99.744 branches_percent=99.248 mutants_percent=86.667 control_mutants_percent=60

=============  ==============================  =============================
draw           second run, bench of 1ffe060    third run, bench of b70fe78
=============  ==============================  =============================
all modules    26 of 30 (bar 26)               26 of 30 (bar 26)
control        12 of 20 (bar 14)               12 of 20 (bar 14)
coverage       99.74% lines, 99.24% branches   99.74% lines, 99.25% branches
=============  ==============================  =============================

The two clock gate enables held at 1 (mutants 96 and 101) are real power
faults, but every register behind either gate has its own enable, so no output
changes. ``make gating`` counts 0 edges on all 177 gates in the idle window,
and at 5.5 Mb/s 105 edges on each of bank quarters 1 to 3, one at each of the
103 survivor updates and the two packet starts. With the traceback's enable
held at 1 it reports ``u_traceback.u_unit_gate has 3000 rising edges in 3000
cycles, expected none``, and with quarter 2's enable held at 1 it reports 3,000
edges in idle and 11,441 against 105 at 5.5 Mb/s. Sign-off counts only its own
bench, which may not reach inside the block, so the two stay survivors there.

The acknowledge that is never reset (mutant 94) is now cleared along with the
rest of the handshake by every ring reset, except where ``clk_ring`` is stopped
through the reset. The core then sees a false acknowledge for three cycles
until the first ring edge clears it, and the ring copies at the same edge as
without the fault. A status change inside those three cycles is followed by
the handshake that the ring's restart forces, so the copy ends the same. No
output differs within what the interface states.

The reasons for the other five are those of the second run. ``first_valid``
and ``take_tap`` (98, 99) load 0 at the first ``clk`` edge, which comes inside
the synchronized reset even when ``rst_n`` asserts with ``clk`` stopped, and
the new runs check the outputs before that edge. Queue entry 27's codeword and
rate (104, 109) and the traceback's start flag (108) load values that equal,
or are overwritten before, the ones used.

The control bar stays open at 12 of 20 and remains in ``signoff/pending``.
Seven of the survivors change no output under any input that the interface
allows, and the proof that would set them aside ends without a verdict at this
size.
