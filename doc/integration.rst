=====================================
cck_rsse integration notes
=====================================

Design
======

``cck_rsse`` is delivered as one flat hard block of 2,846.72 x 1,777.70 um
(flow of commit 62ff137) in IHP SG13G2. Its signals are routed on Metal1 to
Metal5, and its power grid uses Metal5 and TopMetal1. TopMetal2 is left to the
chip, which routes over the block on that layer alone. What the block does and
what is seen at its ports are given in the cck_rsse specification and in the
cck_rsse interface. This document covers what the chip needs to place, connect,
clock and time the block.

The views are written from the routed database that the ECO stage leaves
(flow of commit 62ff137). On that layout every timing check of sign-off
passes, with a setup slack of 0.166 ns and a hold slack of 0.058 ns (run
record *Second whole sign-off run*). The block is not yet signed
off, and the README lists what remains open. Figures below come from ``make
views`` of commit 0aec2d7 on that layout unless another run is named.

Views
=====

``make views`` writes every view into ``$(BUILD)/views`` (``build/flow/views``
by default) from one routed database, named by the make variable ``VIEWS_DB``
(default ``$(BUILD)/6_eco.odb``). It then checks the views against each
other and against the port table of the cck_rsse interface (``make
check-views``). On the layout of commit 62ff137 it took about 2.3 minutes
with four threads.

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
in the release arcs of the two reset ports, which act on every register in
test mode, and in the minimum period of ``clk_ring``. Their other arcs agree
within 21 ps.

The ``.sdc`` files hold the mode's constraints from ``constraints/``, resolved
into plain commands that read without the project's files. Each port delay refers to the register nearest the mean
clock arrival at that corner (``-reference_pin``), so the slow and fast files
name different registers. With ``cck_rsse.v`` and the SPEF of the same corner
they time the block alone. They keep the ``sg13g2_buf_2`` drivers and the
20 fF loads of the port budgets.

Abstract and layout
===================

The abstract blocks Metal1 to TopMetal1 over the whole die. Signal pins are
rectangles at the die edge, 0.72 to 1.0 um deep, on Metal3 at the west and east
edges and on Metal2 at the north and south edges. They are reached from outside
the outline. Each signal pin carries its antenna values. In the GDS the pin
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

With the supply pins as sources the block's own static drop is 0.13% on
``VDD`` and 0.11% on ``VSS`` (run record *Second whole sign-off run*, layout
of commit 62ff137). The chip's drop down to the pins adds to
these, and the sum must stay within 3% on each rail.

Clocks
======

Both clocks enter at the south edge. The block's port budgets count from the
mean clock arrival at its registers, while the timing models count from the
clock pins and therefore include the insertion delay. The chip's clock tree
must deliver ``clk`` to the block's pin about one mean insertion delay ahead of
the chip registers that exchange data with the block. Otherwise the hold times
of the inputs below, up to 2.6 ns on the chip inputs and 2.7 ns on the scan
inputs at the slow corner, must be met by delay on the chip's side.

=============  =======  ==========================  ==========================
clock          corner   views, min to max (ns)      registers, mean (min, max)
=============  =======  ==========================  ==========================
``clk``        slow     2.831 to 3.740              3.503 (2.986, 3.737)
``clk``        fast     1.165 to 1.519              1.609 (1.392, 1.766)
``clk_ring``   slow     1.003 to 1.054              1.164 (1.158, 1.175)
``clk_ring``   fast     0.422 to 0.447              0.495 (0.490, 0.500)
=============  =======  ==========================  ==========================

The figures of the views are the clock-tree paths of the ``func`` models at a
clock transition of 0.1 ns. Their minimum includes the SRAM clock pins, which
are clocked about 0.6 ns ahead of their read-capture registers (cck_rsse
specification, section Clock tree). The register figures come from the flow
of commit 62ff137 (``reports/port_clock.txt``). They were measured after
the clock tree on placement estimates of the wires, with the ``sg13g2_buf_2``
driver of the constraints, on registers alone. At the slow corner the 80 port
registers on ``clk`` arrive within 0.143 ns of the mean.

The ``func`` models give a minimum period for ``clk`` of 6.568 ns at the slow
corner and 2.829 ns at the fast corner. With the 5% derating of sign-off the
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
     - setup -0.326, hold 2.569
     - setup -0.142, hold 1.066
   * - ``chip_ready``
     - west
     - out
     - ``clk``
     - 0 to 3.0
     - 4.456 to 5.204
     - 1.784 to 2.053
   * - ``tent_valid``, ``tent_data``
     - west
     - out
     - ``clk``
     - 0 to 3.0
     - 4.432 to 5.193
     - 1.727 to 1.980
   * - ``dec_valid``, ``dec_data``, ``dec_last``
     - east
     - out
     - ``clk``
     - 0 to 3.3
     - 4.735 to 5.429
     - 1.876 to 2.086
   * - ``ring_din``, ``ring_shift``, ``ring_upd``
     - north
     - in
     - ``clk_ring``
     - 0 to 16.0
     - setup 2.487, hold -0.111
     - setup 0.817, hold 0.001
   * - ``ring_dout``
     - north
     - out
     - ``clk_ring``
     - 0 to 16.0
     - 2.763 to 2.977
     - 1.056 to 1.141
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
     - release -2.798, in shift 0.611
     - release -1.146, in shift 0.297
   * - ``rst_ring_n``
     - south
     - in
     - asynchronous
     - none
     - release -0.174, in shift 0.152
     - release -0.078, in shift 0.063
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
     - setup -1.694, hold 2.691
     - setup -0.661, hold 1.026
   * - ``scan_in[16]``
     - south
     - in
     - ``clk_ring``
     - 0 to 2.0
     - setup -0.253, hold 0.538
     - setup -0.123, hold 0.244
   * - ``scan_out[15:0]``
     - south
     - out
     - ``clk``
     - 0 to 2.0
     - 4.186 to 4.814
     - 1.668 to 1.892
   * - ``scan_out[16]``
     - south
     - out
     - ``clk_ring``
     - 0 to 2.0
     - 1.616 to 1.673
     - 0.668 to 0.696

Output figures are clock to output, from the earliest to the latest. The reset
ports carry no input delay. The block's own paths from them are bounded to
6.0 ns with no hold check, and the models give the release of each reset as a
setup arc. ``test_mode`` and ``scan_en`` are held by case analysis in each
mode, so the models give them no arc.

At the slow corner the inputs present 3 to 11 fF, ``clk_ring`` 29 fF, and
``ring_din`` and ``ring_upd`` 188 fF and 170 fF. Timing repair moved the first
buffers of those two about 870 um into the die, and their 16 ns budget covers
the long wire.

Resets and ring
===============

Both resets are active low, assert asynchronously and are released through a
synchronizer inside the block, so the chip needs no synchronizer of its own.
Their minimum lengths, the effect of each reset alone and the clocks that must
run at release are given in the cck_rsse specification, section Clocks, resets
and modes, and in the cck_rsse interface, section Resets. The ring is written
and read as the cck_rsse interface, section Ring registers, describes. Its
values reach the core as its section Crossing between the clocks states.

Scan
====

The block holds 17 scan chains. Chains 0 to 15 run on ``clk`` and hold 1,044 or
1,045 flops each, and chain 16 runs on ``clk_ring`` with 37 flops (chains
traced on ``cck_rsse.v`` from ``make views`` of commit 0aec2d7). Chain ``i``
enters at ``scan_in[i]`` and leaves at ``scan_out[i]``, and no chain mixes the
clocks. In shift both ``test_mode`` and ``scan_en`` are high, ``clk`` runs at
25 MHz and both reset ports stay high. In operation both are held low. The
modes are described in the cck_rsse interface, section Test mode and scan.
