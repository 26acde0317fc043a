Routed ECO
==========

The first whole sign-off run missed setup in the func mode at the slow corner
by 21 ps on two endpoints, a survivor-metric select into lane 0's head
register and ``decision_valid`` into a decision macro. The flow's own timing
after routing had read +0.02 ns on the same layout, because the routing stage
extracted its wires at nominal capacitance while sign-off scales the
extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one.

The ECO stage ``flow/eco.tcl`` now follows detailed routing. It extracts the
routed design with the kit's rules, reads the extraction for each corner with
the same capacitance scaling, reads the func constraints after the extraction
(the port budgets count from the extracted tree's mean arrival), and repairs
setup with a margin of 0.1 ns by sizing cells only. The 119 resized cells are
legalized with every other cell locked, their 325 nets are routed again
incrementally, and the fillers are placed anew. The router then reports no
violation. The stage takes under a minute.

==============================  ===============  ================
figure                          before the ECO   after the ECO
==============================  ===============  ================
flow, func slow setup (ns)      -0.163           +0.098
flow, func hold (ns)            +0.008           +0.006
sign-off, setup (ns)            -0.021           +0.166
sign-off, hold (ns)             +0.061           +0.058
sign-off, electrical            pass             pass
router violations               0                0
==============================  ===============  ================

The sign-off figures after the ECO come from ``signoff run --only
slack,electrical`` on the ECO's output, which judged 40 slack items and passed
all but the pending row that the ECO had made stale. That row has been
removed. The flow now reads up to 0.15 ns below sign-off at the slow corner,
on the safe side, and the CI slack check reads the ECO's reports.
