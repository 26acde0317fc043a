Release 1.0 runs
================

Release 1.0 hands over the layout of commit a0e4028. Two runs were made on it
after ``runs/signoff.csv`` was renewed, both from clean checkouts of commit
c3e4b07, whose changes after a0e4028 touch no layout input.

Repeated make signoff
---------------------

``make signoff THREADS=8`` in a fresh clone, with ``build/`` a link to an empty
folder under ``/var/cache``, took 58 minutes beside the release run. Every own
check passed, and the whole sign-off run ended SIGNOFF OPEN with the control
mutant bar as its only open item. The record check now passes, so the layout,
the timing and the power repeat the closure run's figures within its bands.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN cck_rsse (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

=================================  ==============================  ================
figure                             README (closure run, a0e4028)   repeated run
=================================  ==============================  ================
setup, func, slow (ns)             +0.195                          +0.195
setup, shift, slow (ns)            +1.914                          +1.914
hold, fast (ns)                    +0.097                          +0.097
IR drop VDD, VSS                   0.073%, 0.051%                  0.073%, 0.051%
DRC markers, LVS items             0, 11 of 11                     0, 11 of 11
synthesized cells                  127,950                         127,950
recursion, offset (cycles)         44, 1,850                       44, 1,850
coverage, lines and branches       99.74%, 99.25%                  99.74%, 99.25%
mutants, all and control           26 of 30, 12 of 20              26 of 30, 12 of 20
power, full, 5.5 Mb/s, idle (mW)   52.317, 6.438, 1.555            52.317, 6.438, 1.555
=================================  ==============================  ================

Release sign-off run
--------------------

``signoff run signoff/cck_rsse.toml --release -D build=build/flow`` read the
closure run's build in a clean checkout of commit c3e4b07 and took 40
minutes. It ends SIGNOFF FAIL, because at a release the open control mutant
bar fails: 29 checks pass, the record among them. A first try beside the
repeated make signoff was stopped when the machine ran out of memory, and was
run again alone.

::

    FAIL  mutants      1 of 2 items passed, 2312 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cck_rsse (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is therefore not signed off.

Power reports
-------------

The idle and 5.5 Mb/s power reports come from ``make power`` on the final
netlist with extracted wires, at the typical corner, the SRAMs left out. The
table gives the release layout's figures, the same in the closure run and the
repeated run.

=========  ==========  =============  ======  ======  ======  ==============
workload   sequential  combinational  clock   cells   share   limit
=========  ==========  =============  ======  ======  ======  ==============
full load  22.465      17.835         12.017  52.317  100%    none
5.5 Mb/s   1.502       1.522          3.414   6.438   12.31%  at most 40%
idle       0.137       0.115          1.304   1.555   2.97%   at most 15%
=========  ==========  =============  ======  ======  ======  ==============

Figures are in mW. Of the 16,747 flops, 16,712 (99.79%) are behind a clock
gate. The reports stand in ``power/`` of the build folder and are not
committed.
