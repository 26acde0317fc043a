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

Release 1.2 is the layout of release 1.1, commit e9f8c62, with one
functional change made as an ECO on its routed database: ring bit 6 becomes
``tent_off``. Its views are written from the database that the change's ECO
stage leaves (``build/eco``), and the figures below come from those views and
from the change's sign-off run (run record *Release 1.2 change*) unless a run
of release 1.1 is named. The block is not signed off, because the mutant bar
of control logic is open, and the README lists it.

Release 1.2 for the chip
========================

==========================  ==================================================
item                        change from release 1.1
==========================  ==================================================
ring bit 6                  Now ``tent_off``. Firmware that writes 1 to it gets
                            no tentative decisions for the packets that start
                            while the core holds it, so bit 6 is no longer
                            free. Bit 7 stays spare.
pins, outline, abstract     None. The LEF is the same file, byte for byte.
supplies, SRAMs             None.
timing models               Every arc within 10 ps of release 1.1's. The
                            largest changes are the clock-to-output arcs of
                            ``dec_last`` (+9.9 ps at the slow corner, +3.3 ps
                            at the fast) and ``chip_ready`` (+8.8 and +3.0 ps).
constraints of the views    The registers that the port delays refer to
                            (``-reference_pin``) are others, because the mean
                            clock arrival moved by about 1 ps.
scan                        Chains 2, 3 and 8 hold 1,048, 1,045 and 1,045
                            flops and chain 16 holds 38.
==========================  ==================================================

Release 1.3 derivative for the chip
===================================

The compact derivative ``cck_rsse_compact`` is release 1.2's function laid
out again for a square slot: the same ports, pin edges, clocks, resets, ring
and scan chains, on a smaller die with spare cells. ``make compact`` (or
``make signoff``) writes its views into ``build/compact/views`` in the same
form as release 1.2's. The figures below come from those views and from the
derivative's closure run (run record *Release 1.3 derivative*), against
release 1.2's views.

==========================  ==================================================
item                        derivative, against release 1.2
==========================  ==================================================
outline                     2,133.92 x 2,133.02 um (4,551,694 um2), against
                            2,846.72 x 1,777.70 um. Every layer up to Metal5
                            and TopMetal1 stays inside it, and TopMetal2 is
                            free over the whole die.
west pins                   ``chip_`` and ``tent_``, between y = 767.8 and
                            1,362.5 um, level with the middle band.
east pins                   ``dec_``, between y = 767.8 and 813.1 um.
north pins                  ``ring_``, between 40% and 60% of the width.
south pins                  ``clk`` at x = 1,067.0 um, the middle of the edge.
                            The other clock, the resets, ``test_mode`` and
                            ``scan_en`` stand east of x = 995 um, clear of the
                            decision pair. The scan ports stand under the ends
                            of their chains, 34 pins from x = 51.8 um, and
                            none in front of the decision pair.
supplies                    As release 1.2: block pins on TopMetal1 straps.
SRAMs                       Same instances, new places (table below).
spare cells                 New: 90 groups for metal-only fixes (below).
timing models               New arcs (table below).
scan                        17 chains, 1,044 or 1,045 flops on ``clk`` and 38
                            on ``clk_ring``. Spare flops are on no chain.
==========================  ==================================================

===========================================  ==========  ==========  ======
SRAM instance                                x (um)      y (um)      orient
===========================================  ==========  ==========  ======
``u_traceback.u_decision_ram.u_low``         170.34      11.34       FS
``u_traceback.u_decision_ram.u_high``        170.34      192.78      N
``gen_lane[0].u_lane.u_tail_ram.u_low``      170.34      532.98      FS
``gen_lane[0].u_lane.u_tail_ram.u_high``     170.34      661.50      N
``gen_lane[1].u_lane.u_tail_ram.u_low``      170.34      1,409.94    FS
``gen_lane[1].u_lane.u_tail_ram.u_high``     170.34      1,538.46    N
===========================================  ==========  ==========  ======

Places are the lower left corners of the placed macros, in the block's
coordinates. The decision pair stands on the south edge, and the two tail
pairs beside the middle band, all in one column whose pins face the channels
between the pairs.

Spare groups
------------

The derivative holds 90 groups of spare cells for fixes after tape-out that
change metal alone. Each group stands in one row, 67.2 um long, and holds two
``sg13g2_sdfrbpq_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_inv_1``, a ``sg13g2_buf_1``, a ``sg13g2_mux2_1``, a
``sg13g2_xor2_1``, a ``sg13g2_a21oi_1`` and a ``sg13g2_o21ai_1``, with three
tie-low and one tie-high cell of its own. Every input is tied through those
tie cells and every output is open, so the groups draw only leakage, and no
spare sits on a scan chain or a clock tree. No point of the standard-cell area
lies more than 150 um from a group. ``cck_rsse_spares.txt`` in the views lists
every group with its place, row orientation and cells, and instance names
follow ``spare_<column>_<row>_<cell>`` (cells ``flop0``, ``flop1``,
``nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv0``, ``inv1``, ``buf``,
``mux``, ``xor``, ``a21oi``, ``o21ai``, ``tielo0`` to ``tielo2``,
``tiehi0``).

A fix cuts a spare input from its tie net and a logic net from its old load,
and joins them on Metal1 to Metal5. A spare flop used as a register must also
get a clock from a leaf net of the tree nearby and a reset from a reset net,
and its new clock load, its hold and the timing of the changed paths must be
checked again on the extracted layout. A spare flop that joins the logic stays
off the scan chains unless the chains are stitched again. The tie cells' nets
must keep a tie cell on every input that stays unused.

Timing models
-------------

The arcs of the ``func`` models against release 1.2's, from ``make
check-views`` on both sets of views. Figures are in ns, the clock-to-output
range and the worst setup and hold over the bits of each group.

=========================  =========================  =========================
arc, slow corner           release 1.2                derivative
=========================  =========================  =========================
``clk`` insertion          1.613 to 2.422             0.872 to 2.699
``clk_ring`` insertion     1.466 to 1.515             0.862 to 0.937
``chip_`` in               setup 0.554, hold 1.588    setup 0.555, hold 1.768
``chip_ready`` out         3.154 to 3.624             3.276 to 3.875
``tent_`` out              3.276 to 3.666             3.500 to 3.906
``dec_`` out               3.440 to 3.943             3.345 to 3.731
``ring_`` in               setup 1.015, hold 0.592    setup 2.346, hold -0.875
``ring_dout`` out          2.555 to 2.666             2.140 to 2.222
=========================  =========================  =========================

=========================  =========================  =========================
arc, fast corner           release 1.2                derivative
=========================  =========================  =========================
``clk`` insertion          0.674 to 1.019             0.397 to 1.119
``clk_ring`` insertion     0.614 to 0.643             0.373 to 0.407
``chip_`` in               setup 0.194, hold 0.656    setup 0.215, hold 0.724
``chip_ready`` out         1.258 to 1.437             1.331 to 1.573
``tent_`` out              1.281 to 1.421             1.430 to 1.579
``dec_`` out               1.418 to 1.587             1.368 to 1.516
``ring_`` in               setup 0.342, hold 0.281    setup 0.827, hold -0.265
``ring_dout`` out          1.025 to 1.071             0.906 to 0.942
=========================  =========================  =========================

The ``clk`` insertion of the models spans every clocked pin, SRAM clocks
included, whose branches start early. Mean register insertion at the slow
corner is 2.411 ns on the derivative's routed tree, against 2.211 ns in release
1.2. The ring's registers stand near the south edge, where ``clk_ring``
enters, so its tree is shorter and the ring's data ports on the north edge
take longer wires: the ``ring_`` setup grows by 1.3 ns at the slow corner,
well inside the 16 ns budget. Port budgets count from the mean clock arrival
as in release 1.2, and every budget is met in the derivative's sign-off run.
A chip that moves from release 1.2 to the derivative must time its paths to
``tent_``, ``chip_ready`` and the ring again with these models.

Release 1.4 change for the chip
===============================

Release 1.4 is the derivative of release 1.3 with one change made in metal
alone on its routed layout, so that the second chip's firmware can clear the
sticky status bit ``late`` without ``rst_n``. The base masks of release 1.3
stay as they are. ``make compact-eco`` (or ``make signoff``) writes its views
into ``build/compact_eco/views`` from the change's database, in the same form
as release 1.3's. The figures below come from the change's stage and its
sign-off run (run record *Release 1.4 change*).

==========================  ==================================================
item                        change from release 1.3
==========================  ==================================================
ring bit 7                  Now ``late_clr``. An update with bit 7 at 1 clears
                            ``late`` at the edge at which the core takes the
                            other fields, and every update leaves 0 in bit 7,
                            so bit 7 reads back 0. A late symbol at the
                            clear's edge sets ``late`` again.
masks                       Metal1, Via1, Metal2, Via2, Metal3, Via3 and
                            Metal4 are made again. Every other layer,
                            Metal5, Via4, TopVia1 and TopMetal1 among them,
                            equals release 1.3's on its digest.
pins, outline, abstract     None. The pins, the outline and the cells are
                            release 1.3's.
supplies, SRAMs             None.
spare cells                 16 cells of five groups used, listed below; the
                            other 1,514 stay spare.
scan                        17 chains. Chain 16 on ``clk_ring`` gains the held
                            ``late_clr`` and a ``clk`` chain gains the core's
                            copy.
==========================  ==================================================

Firmware
--------

The firmware keeps reading the status as before: an update, then 16 shifts,
with bit 7 at 0 in the bits shifted in. Only when ``late`` read 1 does it clear
it: 16 shifts that carry the configuration in bits 6:0 and 1 in bit 7, then an
update. The clear acts 6 or 7 ``clk`` cycles after that update's
``clk_ring`` edge. A symbol that leaves late after the read's copy and before
the clear is not reported by itself, at most 59 ``clk`` cycles, but the
sequence clears only a ``late`` that already read 1, so no report is lost. The
next read's update must come at least 10 ``clk_ring`` edges after the clear's
update, and after ``rst_n`` the sequence starts again with a read at least 8
``clk_ring`` edges after the release. The cck_rsse interface, sections
Clearing late and Late clear to the core, gives the cycles and each reset.

Spares used and left
--------------------

===================  =============================  ========================================
group                cells used                     function
===================  =============================  ========================================
``spare_4_1``        flop0, mux, nor0, inv0,        held ``late_clr`` and its load, ring
                     nand0, inv1, buf               bit 7's load at an update, the clear's
                                                    second buffer
``spare_3_2``        flop0                          the core's copy of ``late_clr``
``spare_3_1``        nand0, buf                     the clear and its first buffer
``spare_5_1``        inv0, nand0, buf               the traceback gate's test enable, the
                                                    clear toward ``late``
``spare_6_0``        a21oi, inv1, nor0              ``late``'s next state
===================  =============================  ========================================

Each used cell keeps its name and place, and the stage lists them in
``build/compact_eco/reports/eco_spares.txt``. The other 85 groups are whole,
and the five used ones keep their remaining cells, so 1,514 spare cells stay
for later fixes, with their inputs tied and their outputs open.

Views
=====

``make views`` writes every view into ``$(BUILD)/views`` (``build/flow/views``
by default) from one routed database, named by the make variable ``VIEWS_DB``
(default ``$(BUILD)/6_eco.odb``). The same command writes the views of release
1.2 into ``build/eco/views`` from the change's database, and those are the
views handed over. It then checks the views against each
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
below are equal in the two.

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

With the supply pins as sources the block's own static drop is 0.082% on
``VDD`` and 0.074% on ``VSS`` (run record *Release 1.1 runs*). The chip's drop down
to the pins adds to these, and the sum must stay within 3% on each rail.

Clocks
======

Both clocks enter at the south edge. The block's port budgets count from the
mean clock arrival at its registers, while the timing models count from the
clock pins and therefore include the insertion delay. The chip's clock tree
must deliver ``clk`` to the block's pin about one mean insertion delay ahead of
the chip registers that exchange data with the block. Otherwise the hold times
of the inputs below, up to 1.6 ns on the chip inputs and 1.5 ns on the scan
inputs at the slow corner, must be met by delay on the chip's side.

=============  =======  ==========================  ==========================
clock          corner   views, min to max (ns)      registers, mean (ns)
=============  =======  ==========================  ==========================
``clk``        slow     1.613 to 2.422              2.266
``clk``        fast     0.674 to 1.019              0.966
``clk_ring``   slow     1.464 to 1.510              1.484
``clk_ring``   fast     0.613 to 0.641              0.622
=============  =======  ==========================  ==========================

The figures of the views are the clock-tree paths of the ``func`` models at a
clock transition of 0.1 ns. Their minimum includes the SRAM clock pins, which
are clocked ahead of their read-capture registers (cck_rsse specification,
section Clock tree). The register figures are sign-off's mean arrival at the
registers of each clock. At the slow corner ``make clock-tree`` finds the
registers of ``clk`` between 2.104 and 2.373 ns (mean 2.210 ns) on the flow's
extraction. The registers on port paths lie within 0.133 ns of the mean
at every corner (sign-off's clocks check). Release 1.0 had 2.653 to 3.218 ns
there, so a chip balanced to release 1.0 must take about 0.55 ns out of its
branch to ``clk``. Each clock port drives its tree through a buffer at its
pin. ``clk`` reaches its registers through at most 14 cells and ``clk_ring``
reaches the ring, near the middle of the west half, through eight.

The ``func`` models give a minimum period for ``clk`` of 6.568 ns at the slow
corner and 2.793 ns at the fast corner. With the 5% derating of sign-off the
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
     - setup 0.551, hold 1.588
     - setup 0.194, hold 0.656
   * - ``chip_ready``
     - west
     - out
     - ``clk``
     - 0 to 3.0
     - 3.154 to 3.615
     - 1.258 to 1.434
   * - ``tent_valid``, ``tent_data``
     - west
     - out
     - ``clk``
     - 0 to 3.0
     - 3.276 to 3.666
     - 1.281 to 1.421
   * - ``dec_valid``, ``dec_data``, ``dec_last``
     - east
     - out
     - ``clk``
     - 0 to 3.3
     - 3.439 to 3.943
     - 1.418 to 1.587
   * - ``ring_din``, ``ring_shift``, ``ring_upd``
     - north
     - in
     - ``clk_ring``
     - 0 to 16.0
     - setup 1.017, hold 0.591
     - setup 0.342, hold 0.280
   * - ``ring_dout``
     - north
     - out
     - ``clk_ring``
     - 0 to 16.0
     - 2.552 to 2.663
     - 1.024 to 1.070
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
     - release -1.500, in shift 1.839
     - release -0.629, in shift 0.724
   * - ``rst_ring_n``
     - south
     - in
     - asynchronous
     - none
     - release 1.161, in shift 1.358
     - release 0.431, in shift 0.535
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
     - setup -0.892, hold 1.474
     - setup -0.366, hold 0.612
   * - ``scan_in[16]``
     - south
     - in
     - ``clk_ring``
     - 0 to 2.0
     - setup 0.811, hold -0.176
     - setup 0.197, hold 0.045
   * - ``scan_out[15:0]``
     - south
     - out
     - ``clk``
     - 0 to 2.0
     - 2.934 to 3.601
     - 1.212 to 1.420
   * - ``scan_out[16]``
     - south
     - out
     - ``clk_ring``
     - 0 to 2.0
     - 3.100 to 3.309
     - 1.223 to 1.300

Output figures are clock to output, from the earliest to the latest. The reset
ports carry no input delay. The block's own paths from them are bounded to
6.0 ns with no hold check, and the models give the release of each reset as a
setup arc. ``rst_ring_n`` also resets the status sender through a synchronizer on
``clk``, so it has arcs to both clocks, and the table gives the one to
``clk_ring``. ``test_mode`` and ``scan_en`` are held by case analysis in each
mode, so the models give them no arc.

Every signal port has a buffer of its own on the free site nearest its pin,
so each input presents one cell input and a short wire. At the slow corner the
data inputs present 4.1 to 4.4 fF and the clock inputs 5.2 fF. The largest pin
capacitance of the views is 5.4 fF, on ``clk`` and ``clk_ring`` at the fast
corner, where the data inputs present at most 4.5 fF. The outputs present 1.0
to 1.7 fF of their own.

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

The block holds 17 scan chains. Chains 0 to 15 run on ``clk`` and hold 1,044 to
1,048 flops each, and chain 16 runs on ``clk_ring`` with 38 flops (chains
traced on the netlist of the release 1.2 ECO stage; release 1.1 had 1,044 or
1,045 and 37). Chain ``i``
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
at the typical corner, 7.8 of its 59.57 mW (run record *Release 1.1 runs*).
