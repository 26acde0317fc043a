Branch-term clamp at high amplitude
===================================

The first specification clamped the branch term
``E - 2X - m 2^(a+1)`` to -32,768..32,767. The model's first cases showed that
the true candidate's term is near ``-16 4^a`` minus eight times the echo power,
so at ``amp_exp`` 6 it sat on the lower clamp together with wrong candidates.

=====================================  ==============================
run (model, noiseless review channel)  bit errors at 11 Mb/s
=====================================  ==============================
first form, ``amp_exp`` 6              1,733 in 4,000
distance form, ``amp_exp`` 6           0 in 2,400
distance form, ``amp_exp`` 3 to 5      0
=====================================  ==============================

The branch term now carries the symbol power and the amplitude term, so it is
the squared distance itself, never negative, and is clamped to 0..65,535. The
modulo bound is unchanged: survivor spread and branch spread each at most
65,535, candidates within 131,070. The lane adds two terms to its per-survivor
sum, and the input unit forms the symbol power in cycles 2 and 3. With
``amp_exp`` 7 the nominal amplitude of 128 lies beyond the chip range, and the
model still shows errors there (141 in 2,400 at ``in_shift`` 2). The bench's
backtoback run, whose third packet runs at ``amp_exp`` 6, passes on the RTL
after the change.
