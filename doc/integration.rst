=====================================
cck_rsse integration notes
=====================================

Design
======

``cck_rsse`` is delivered as one flat hard block of 2,846.72 x 1,777.70 um in
IHP SG13G2. Its signals are routed on Metal1 to Metal5, and its power grid uses
Metal5 and TopMetal1. TopMetal2 is left to the chip, which routes over the
block on that layer alone. What the block does and what is seen at its ports
are given in the cck_rsse specification and in the cck_rsse interface. This
document covers what the chip needs to place, connect, clock and time the
block.

The views are written from the routed database of the block, which has not
passed sign-off. At the slow corner in functional mode it misses setup by
0.021 ns on two internal endpoints (run record *First whole sign-off run*).
Figures below come from ``make views`` on the routed design of commit 88268c7
unless another run is named.

Views
=====

``make views`` writes every view into ``$(BUILD)/views`` (``build/flow/views``
by default) from one routed database, named by the make variable ``VIEWS_DB``
(default ``$(BUILD)/5_2_route.odb``). It then checks the views against each
other and against the port table of the cck_rsse interface (``make
check-views``). On the routed design it took about 1.5 minutes with four
threads.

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

=======  ===================  =================  ===========================
corner   standard cells       SRAMs              parasitics
=======  ===================  =================  ===========================
slow     slow_1p08V_125C      slow_1p08V_125C    the kit's extraction rules
fast     fast_1p32V_m40C      fast_1p32V_m55C    the kit's extraction rules
=======  ===================  =================  ===========================

Each corner is written in a session of its own, with only that corner's
libraries loaded. The kit's extraction rules hold one model, so both SPEF files
carry the same nominal parasitics, and no minimum or maximum RC corner is
applied.

The timing models are read from the constraints in ``constraints/views/``,
which hold the mode's clocks, case analysis and exceptions. They have no driver
on the inputs, because the model would count a driver into every arc of its
input. The models also carry no port delays, loads or derates, so the chip's
own drivers, budgets and on-chip variation apply. Path exceptions given with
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
``VDD`` and 0.11% on ``VSS`` (run record *First whole sign-off run*, layout of
commit 1fbc2ce). The chip's drop down to the pins adds to these, and the sum
must stay within 3% on each rail.

Clocks
======

Both clocks enter at the south edge. The block's port budgets count from the
mean clock arrival at its registers, while the timing models count from the
clock pins and therefore include the insertion delay. The chip's clock tree
must deliver ``clk`` to the block's pin about one mean insertion delay ahead of
the chip registers that exchange data with the block. Otherwise the hold times
of the inputs below, up to 2.3 ns at the slow corner, must be met by delay on
the chip's side.

=============  =======  ==========================  ==========================
clock          corner   views, min to max (ns)      registers, mean (min, max)
=============  =======  ==========================  ==========================
``clk``        slow     2.743 to 3.627              3.503 (2.986, 3.737)
``clk``        fast     1.201 to 1.565              1.609 (1.392, 1.766)
``clk_ring``   slow     0.987 to 1.033              1.164 (1.158, 1.175)
``clk_ring``   fast     0.431 to 0.456              0.495 (0.490, 0.500)
=============  =======  ==========================  ==========================

The figures of the views are the clock-tree paths of the ``func`` models at a
clock transition of 0.1 ns. Their minimum includes the SRAM clock pins, which
are clocked about 0.6 ns ahead of their read-capture registers (cck_rsse
specification, section Clock tree). The register figures come from the flow
run of commit 88268c7 (``reports/port_clock.txt``). They were measured after
the clock tree on placement estimates of the wires, with the ``sg13g2_buf_2``
driver of the constraints, on registers alone. At the slow corner the 80 port
registers on ``clk`` arrive within 0.143 ns of the mean.

The ``func`` models give a minimum period for ``clk`` of 6.647 ns at the slow
corner and 2.884 ns at the fast corner. They carry no derate, and with the
5% derating of sign-off the slow corner misses 6.666 ns as stated above.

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
     - setup -0.135, hold 2.328
     - setup -0.110, hold 1.050
   * - ``chip_ready``
     - west
     - out
     - ``clk``
     - 0 to 3.0
     - 4.292 to 5.004
     - 1.857 to 2.136
   * - ``tent_valid``, ``tent_data``
     - west
     - out
     - ``clk``
     - 0 to 3.0
     - 4.257 to 4.950
     - 1.798 to 2.079
   * - ``dec_valid``, ``dec_data``, ``dec_last``
     - east
     - out
     - ``clk``
     - 0 to 3.3
     - 4.547 to 5.156
     - 1.952 to 2.189
   * - ``ring_din``, ``ring_shift``, ``ring_upd``
     - north
     - in
     - ``clk_ring``
     - 0 to 16.0
     - setup 2.275, hold -0.065
     - setup 0.902, hold -0.020
   * - ``ring_dout``
     - north
     - out
     - ``clk_ring``
     - 0 to 16.0
     - 2.639 to 2.832
     - 1.109 to 1.201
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
     - release -2.707, in shift 0.637
     - release -1.183, in shift 0.280
   * - ``rst_ring_n``
     - south
     - in
     - asynchronous
     - none
     - release -0.168, in shift 0.151
     - release -0.081, in shift 0.060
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
     - setup -1.582, hold 2.546
     - setup -0.707, hold 1.083
   * - ``scan_in[16]``
     - south
     - in
     - ``clk_ring``
     - 0 to 2.0
     - setup -0.252, hold 0.534
     - setup -0.123, hold 0.246
   * - ``scan_out[15:0]``
     - south
     - out
     - ``clk``
     - 0 to 2.0
     - 4.038 to 4.603
     - 1.727 to 1.942
   * - ``scan_out[16]``
     - south
     - out
     - ``clk_ring``
     - 0 to 2.0
     - 1.587 to 1.644
     - 0.680 to 0.709

Output figures are clock to output, from the earliest to the latest. The reset
ports carry no input delay. The block's own paths from them are bounded to
6.0 ns with no hold check, and the models give the release of each reset as a
setup arc. ``test_mode`` and ``scan_en`` are held by case analysis in each
mode, so the models give them no arc.

At the slow corner the inputs present 3 to 11 fF, ``clk_ring`` 27 fF, and
``ring_din`` and ``ring_upd`` 169 fF and 152 fF. Timing repair moved the first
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

The block holds 17 scan chains. Chains 0 to 15 run on ``clk`` and hold 1,044
or 1,045 flops each, and chain 16 runs on ``clk_ring`` with 37 flops (chains
traced on ``cck_rsse.v`` of commit 88268c7). Chain ``i`` enters at
``scan_in[i]`` and leaves at ``scan_out[i]``, and no chain mixes the clocks.
In shift both ``test_mode`` and ``scan_en`` are high, ``clk`` runs at 25 MHz
and both reset ports stay high. In operation both are held low. The modes are
described in the cck_rsse interface, section Test mode and scan.
