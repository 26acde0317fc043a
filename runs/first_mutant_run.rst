Mutant runs
===========

The first mutant run, on the RTL of commit 9fa34ab with eleven bench runs,
caught 21 of 30 mutants over all modules (bar 26) and 12 of 20 in control
logic (bar 14), in 5.5 minutes.

Most survivors over all modules changed a metric by a few units: a tail
rounding bit, a stored transform bit, a clamp compare bit. The cases of that
bench decoded cleanly, so no output moved. The ``margins`` case (commit
32b6873) runs at low signal-to-noise ratio with small amplitudes, where
survivors end a few units apart, and with strong echoes, where tails saturate
and 83 to 94% of candidates reach the 65,535 clamp. It caught the tail
rounding, stored-transform and first-candidate survivors. The scan-enable
survivor was set aside once ``scan_en`` was held at 0 under ``[[inserted]]``.

=============  ==================  ==================
draw           first run           with margins
=============  ==================  ==================
all modules    21 of 30            26 of 30 (bar 26)
control        12 of 20            12 of 20 (bar 14)
=============  ==================  ==================

The control survivors were each rebuilt by hand in a copy of the RTL and run
against the new reset runs, which assert ``rst_n`` in the cycle after a ninth
tap, inside a best-state search, and ``rst_ring_n`` at both levels of the status
acknowledge. None failed, and reading each one gives the reason.

=======================================  ==========================================
survivor                                 why no output changes
=======================================  ==========================================
traceback and bank clock-gate enables    the gate only opens more often (power)
stuck at 1
``take_tap``, ``first_valid``,           the register loads its reset value at the
``acknowledge`` never reset              next edge inside the two-cycle reset
queue entry 27 fill, allocate and        the field is written again before it is
symbol-index mutants                     used, in every order that the pacing allows
=======================================  ==========================================

The control bar stays unmet and is listed in ``signoff/pending``.
