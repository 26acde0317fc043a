=====================================
cck_rsse integration notes
=====================================

Design
======

``cck_rsse`` is delivered as one flat hard block of 2,846.72 x 1,777.70 um
in IHP SG13G2. Its signals are routed on Metal1 to
Metal5, and its power grid uses Metal5 and TopMetal1. TopMetal2 is left to the
chip, which routes over the block on that layer alone. What the block does and
what is seen at its ports are given in the cck_rsse specification and in the
cck_rsse interface. This document covers what the chip needs to place, connect,
clock and time the block.

Release 1.0 is the layout of commit a0e4028. Its views are written from the
routed database that the ECO stage leaves, in the closure run's ``make
signoff`` from a clean checkout of that commit (run record *Closure run*). On
that layout every timing check of sign-off passes, with a setup slack of
0.195 ns and a hold slack of 0.097 ns. The block is not signed off,
because the mutant bar of control logic is open, and the README lists it.
Figures below come from the views of that run unless another run is named.

Views
=====

``make views`` writes every view into ``$(BUILD)/views`` (``build/flow/views``
by default) from one routed database, named by the make variable ``VIEWS_DB``
(default ``$(BUILD)/6_eco.odb``). It then checks the views against each
other and against the port table of the cck_rsse interface (``make
check-views``).

=========================  ====================================================
file                       content
=========================  ====================================================
``cck_rsse.gds``           layout with the kit's cell and SRAM layouts, top
                           cell ``cck_rsse``
``cck_rsse.lef``           abstract with outline, pins, antenna values and
                           obstructions
``cck_rsse.v``             netlist without supply connections, for timing and
                           simulation
``cck_rsse.pg.v``          netlist with ``VDD`` and ``VSS``, for LVS and power
``cck_rsse.def``           routed design, from which the GDS is streamed
``cck_rsse_MODE_CORNER``   timing model (``.lib``) and constraints (``.sdc``)
                           of mode ``func`` or ``shift`` at corner ``slow`` or
                           ``fast``
``cck_rsse_CORNER.spef``   extracted parasitics
=========================  ====================================================

=======  ===================  =================  =========================================
corner   standard cells       SRAMs              parasitics
=======  ===================  =================  =========================================
slow     slow_1p08V_125C      slow_1p08V_125C    the kit's rules, capacitance times 1.12
fast     fast_1p32V_m40C      fast_1p32V_m55C    the kit's rules, capacitance times 0.88
=======  ===================  =================  =========================================

Each corner is written in a session of its own, with only that corner's
libraries loaded. The kit's extraction rules hold one nominal model, so both
SPEF files carry the same extraction. As in the ECO stage and in sign-off, its
capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast
corner through the capacitance unit of each file (``*C_UNIT``), and the
resistance is left nominal.

The timing models are read from the constraints in ``constraints/views/``,
which hold the mode's clocks, case analysis and exceptions. They have no driver
on the inputs, because the model would count a driver into every arc of its
input. The models also carry no port delays or loads, so the chip's own
drivers and budgets apply. Their minimum periods and their setup and hold arcs
include the 5% derating and the setup uncertainty of the block's constraints,
while the clock-to-output and clock-tree arcs are not derated. A chip that
adds its own on-chip variation therefore counts it twice on the input arcs,
which errs on the safe side. Path exceptions given with
``-through`` or ``-to`` are left out of the models, which can only make them
tighter. Every clock-to-output arc comes twice, and the group that carries an
``sdf_cond`` holds the early times. The ``func`` and ``shift`` models differ
in the release arc of ``rst_n``, which acts on every register in test mode,
and in the minimum period of ``clk_ring``. The other figures of the port table
below agree within 14 ps between the two.

The ``.sdc`` files hold the mode's constraints from ``constraints/``, resolved
into plain commands that read without the project's files. Each port delay refers to the register nearest the mean
clock arrival at that corner (``-reference_pin``), so the slow and fast files
name different registers. With ``cck_rsse.v`` and the SPEF of the same corner
they time the block alone. They keep the ``sg13g2_buf_2`` drivers and the
20 fF loads of the port budgets.

Abstract and layout
===================

The abstract blocks Metal1 to TopMetal1 over the whole die. Signal pins are
rectangles at the die edge, 0.72 to 1.0 um deep.

======  ======  ====  =======================================================
edge    layer   pins  ports
======  ======  ====  =======================================================
west    Metal3    33  ``chip_valid``, ``chip_i``, ``chip_q``, ``chip_tap``,
                      ``chip_last``, ``chip_ready``, ``tent_valid``,
                      ``tent_data``
east    Metal3    10  ``dec_valid``, ``dec_data``, ``dec_last``
north   Metal2     4  ``ring_din``, ``ring_shift``, ``ring_upd``, ``ring_dout``
south   Metal2    40  ``clk``, ``clk_ring``, ``rst_n``, ``rst_ring_n``,
                      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
======  ======  ====  =======================================================

The pins are reached from outside the outline. Each signal pin carries its antenna values. In the GDS the pin
shapes lie on datatype 2 and their labels on datatype 25 of Metal2, Metal3 and
TopMetal1.

Supplies
========

``VDD`` and ``VSS`` are vertical TopMetal1 straps 2.2 um wide, 37 for each
net, at a pitch of 75.6 um, with the two nets alternating every 37.8 um. They
run from y = 11 um to y = 1,766 um. Below them, pairs of horizontal Metal5
straps of 1.2 um, one for each net, repeat every 37.8 um, and over the SRAMs
Metal5 straps of 1.8 um at a pitch of 10 um cross their Metal4 supply pins. The
block has no ring. The chip's TopMetal2 grid connects to the TopMetal1 straps
through vias wherever they cross.

With the supply pins as sources the block's own static drop is 0.073% on
``VDD`` and 0.051% on ``VSS`` (run record *Closure run*). The chip's drop down
to the pins adds to these, and the sum must stay within 3% on each rail.

Clocks
======

Both clocks enter at the south edge. The block's port budgets count from the
mean clock arrival at its registers, while the timing models count from the
clock pins and therefore include the insertion delay. The chip's clock tree
must deliver ``clk`` to the block's pin about one mean insertion delay ahead of
the chip registers that exchange data with the block. Otherwise the hold times
of the inputs below, up to 2.0 ns on the chip inputs and 2.1 ns on the scan
inputs at the slow corner, must be met by delay on the chip's side.

=============  =======  ==========================  ==========================
clock          corner   views, min to max (ns)      registers, mean (min, max)
=============  =======  ==========================  ==========================
``clk``        slow     2.291 to 3.297              2.929 (2.291, 3.240)
``clk``        fast     0.915 to 1.291              1.399 (1.130, 1.552)
``clk_ring``   slow     2.057 to 2.327              2.278 (2.259, 2.291)
``clk_ring``   fast     0.782 to 0.888              0.968 (0.964, 0.973)
=============  =======  ==========================  ==========================

The figures of the views are the clock-tree paths of the ``func`` models at a
clock transition of 0.1 ns. Their minimum includes the SRAM clock pins, which
are clocked 0.29 to 0.43 ns ahead of their read-capture registers (cck_rsse
specification, section Clock tree). The register figures come from the flow
of commit a0e4028 (``reports/port_clock.txt``). They were measured after
the clock tree on placement estimates of the wires, with the ``sg13g2_buf_2``
driver of the constraints, on registers alone. At the slow corner the 80 port
registers on ``clk`` arrive within 0.106 ns of the mean. Each clock port
drives its tree through a buffer at its pin, and ``clk_ring`` reaches the ring
near the middle of the west half through about ten levels of buffers, which
gives its larger insertion delay.

The ``func`` models give a minimum period for ``clk`` of 6.561 ns at the slow
corner and 2.791 ns at the fast corner. With the 5% derating of sign-off the
slow corner meets 6.666 ns with the setup slack stated above.

Ports
=====

Budgets are the input and output delays of the constraints, counted from the
mean clock arrival at the block's registers. Every input is driven by
``sg13g2_buf_2`` and every output loaded with 20 fF. The scan budgets are the
project's own, for a tester at 25 MHz. The figures are the worst over the bits
and edges of each group in the ``func`` models, read at 0.1 ns transitions and
a 20 fF load. Setup and hold count from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 10 10 22 22

   * - ports
     - edge
     - dir
     - clock
     - budget (ns)
     - slow view (ns)
     - fast view (ns)
   * - ``chip_valid``, ``chip_i``, ``chip_q``, ``chip_tap``, ``chip_last``
     - west
     - in
     - ``clk``
     - 0 to 3.0
     - setup 0.263, hold 2.009
     - setup 0.147, hold 0.781
   * - ``chip_ready``
     - west
     - out
     - ``clk``
     - 0 to 3.0
     - 3.858 to 4.492
     - 1.514 to 1.755
   * - ``tent_valid``, ``tent_data``
     - west
     - out
     - ``clk``
     - 0 to 3.0
     - 3.824 to 4.181
     - 1.493 to 1.639
   * - ``dec_valid``, ``dec_data``, ``dec_last``
     - east
     - out
     - ``clk``
     - 0 to 3.3
     - 3.983 to 4.456
     - 1.634 to 1.818
   * - ``ring_din``, ``ring_shift``, ``ring_upd``
     - north
     - in
     - ``clk_ring``
     - 0 to 16.0
     - setup 0.326, hold 1.454
     - setup 0.121, hold 0.546
   * - ``ring_dout``
     - north
     - out
     - ``clk_ring``
     - 0 to 16.0
     - 3.442 to 3.570
     - 1.295 to 1.351
   * - ``clk``, ``clk_ring``
     - south
     - in
     -
     -
     -
     -
   * - ``rst_n``
     - south
     - in
     - asynchronous
     - none
     - release -1.916, in shift 1.467
     - release -0.759, in shift 0.626
   * - ``rst_ring_n``
     - south
     - in
     - asynchronous
     - none
     - release 0.839, in shift 0.839
     - release 0.400, in shift 0.400
   * - ``test_mode``, ``scan_en``
     - south
     - in
     - static
     - 0 to 2.0
     - no arc
     - no arc
   * - ``scan_in[15:0]``
     - south
     - in
     - ``clk``
     - 0 to 2.0
     - setup -1.229, hold 2.068
     - setup -0.476, hold 0.823
   * - ``scan_in[16]``
     - south
     - in
     - ``clk_ring``
     - 0 to 2.0
     - setup -0.095, hold 0.774
     - setup -0.089, hold 0.346
   * - ``scan_out[15:0]``
     - south
     - out
     - ``clk``
     - 0 to 2.0
     - 3.443 to 4.210
     - 1.351 to 1.709
   * - ``scan_out[16]``
     - south
     - out
     - ``clk_ring``
     - 0 to 2.0
     - 3.371 to 3.444
     - 1.330 to 1.367

Output figures are clock to output, from the earliest to the latest. The reset
ports carry no input delay. The block's own paths from them are bounded to
6.0 ns with no hold check, and the models give the release of each reset as a
setup arc. ``test_mode`` and ``scan_en`` are held by case analysis in each
mode, so the models give them no arc.

Every signal port has a buffer of its own on the free site nearest its pin,
so each input presents one cell input and a short wire. At the slow corner the
data inputs present 4.1 to 4.4 fF and the clock inputs 5.2 fF. The largest pin
capacitance of the views is 5.4 fF, on ``clk`` and ``clk_ring`` at the fast
corner, where the data inputs present at most 4.5 fF. The outputs present 1.2
to 1.5 fF of their own.

Resets and ring
===============

Both resets are active low, assert asynchronously and are released through a
synchronizer inside the block, so the chip needs no synchronizer of its own.
``rst_n`` must stay low for at least 2 ``clk`` cycles and ``rst_ring_n`` for
at least 2 ``clk_ring`` cycles, and both clocks must run while either reset is
released. The effect of each reset alone and of both is given in the cck_rsse
interface, section Resets. The ring is written
and read as the cck_rsse interface, section Ring registers, describes. Its
values reach the core as its section Crossing between the clocks states.

Scan
====

The block holds 17 scan chains. Chains 0 to 15 run on ``clk`` and hold 1,044 or
1,045 flops each, and chain 16 runs on ``clk_ring`` with 37 flops (chains
traced on the final netlist of the closure run, commit a0e4028). Chain ``i``
enters at ``scan_in[i]`` and leaves at ``scan_out[i]``, and no chain mixes the
clocks. In shift both ``test_mode`` and ``scan_en`` are high, ``clk`` runs at
25 MHz and both reset ports stay high. ``test_mode`` also bypasses the reset
synchronizers, so that the reset ports reach the registers directly. In
operation both are held low. The modes are described in the cck_rsse
interface, section Test mode and scan.

SRAM macros
===========

The block holds six single-port SRAMs of the kit, in a column at the west
edge. Their supply pins are joined to the block's grid inside the block, and
the chip makes no connection to them.

.. list-table::
   :header-rows: 1
   :widths: 50 38 12

   * - instances
     - macro
     - words x bits
   * - ``gen_lane[0].u_lane.u_tail_ram.u_low``, ``u_high``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 64 x 64
   * - ``gen_lane[1].u_lane.u_tail_ram.u_low``, ``u_high``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 64 x 64
   * - ``u_traceback.u_decision_ram.u_low``, ``u_high``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 x 64

Their built-in test ports are tied off inside the block, and no chip port
reaches them. Several figures rest on the kit's SRAM models alone. Timing of
the paths into and out of the macros uses their Liberty views (slow at 125 C,
fast at -55 C). DRC and LVS treat the macros as the kit's black boxes and check
only their edges. The standard-cell power of ``make power`` leaves the SRAMs
out, while sign-off's power figure counts them from their Liberty power tables
at the typical corner, 7.8 of its 60.4 mW (run record *Closure run*).
