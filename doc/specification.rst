=====================================
cck_rsse specification
=====================================

Design
======

``cck_rsse`` is a reduced-state sequence estimator for 802.11b CCK at 11 Mb/s and
5.5 Mb/s. It removes the intersymbol interference of a channel of up to nine
chip-spaced taps by cancelling, for each of 64 survivors, the tail that the
survivor's last codeword leaves in the current symbol, and then correlating the
cleaned symbol with all 64 CCK codewords. It is one flat block in IHP SG13G2 with
a core clock ``clk`` of 150 MHz and a ring clock ``clk_ring`` of 25 MHz.

Chips arrive at 11 Mchip/s, so a symbol of eight chips lasts 109.09 core cycles.
Every 109 cycles the block takes one symbol and streams its 64 survivors through
two correlator lanes in 32 cycles. Counting the cycle of the symbol's last chip
as cycle 0, the survivors are updated at the end of cycle 40 and the tentative
decision reaches the front end's carrier tracker on the west edge in cycle 44.
The decided bits of an older symbol leave on the east edge exactly 1,850 cycles
after that symbol's last chip.

``LANES`` is the sizing parameter, legal from 2 to 5 and set to 2 in this design
by trial synthesis (section Size). Cycle numbers are given as formulas in the
number of survivor groups ``G``, with the two-lane values (``G`` = 32) in
parentheses.

Arithmetic
==========

Rounding and saturation
-----------------------

Every rounding in the block is to nearest with ties away from zero, and every
saturation is symmetric. ``round(x / 2^k)`` for ``k > 0`` adds ``2^(k-1)`` to the
magnitude, shifts the magnitude right by ``k`` and restores the sign.
``sat(x, n)`` limits ``x`` to the range ``-n`` to ``n``.

Input scaling
-------------

A transfer carries a 10-bit two's complement pair (``chip_i``, ``chip_q``). The
ring field ``in_shift`` (0 to 3) sets the scale.

=========  ============================================  ===================
quantity   formula                                       range
=========  ============================================  ===================
chip r     sat(round(x / 2^(in_shift+1)), 127)           8 bits, -127..127
tap h      sat(round(x / 2^in_shift), 255)               9 bits, -255..255
=========  ============================================  ===================

A tap therefore carries one bit more than a chip. With ``in_shift`` at 0 a tap is
not rounded, only clipped to plus or minus 255.

Codewords
---------

The codeword index is ``c = 16 phi3 + 4 phi2 + phi4``, each phase in quarter turns
(0 to 3). With phase 1 at zero the eight chips of codeword ``c`` are, with
``j^n`` the n-th power of j:

======  ==========================
chip k  value
======  ==========================
0       j^(phi2 + phi3 + phi4)
1       j^(phi3 + phi4)
2       j^(phi2 + phi4)
3       -j^(phi4)
4       j^(phi2 + phi3)
5       j^(phi3)
6       -j^(phi2)
7       1
======  ==========================

Chip 0 is sent first. The four codewords of 5.5 Mb/s have ``phi2`` of 1 or 3,
``phi3`` of 0 and ``phi4`` of 0 or 2, so they are 4, 6, 12 and 14. The last eight
chips of the Barker word (+1 -1 +1 +1 +1 -1 -1 -1) are codeword 8 turned by a half
turn.

Tails and energies
------------------

For every codeword ``c`` the tail that it leaves in the following symbol is, in
tap units,

``T(c)[k] = sum over m = k+1 .. 8 of h[m] c[8+k-m]``,  k = 0 .. 7

where each product is a swap or negation of a tap. The stored tail is
``t(c)[k] = sat(round(T(c)[k] / 2), 63)`` for I and Q separately, 7 bits each, in
chip units. The energy ``E(c)`` is the sum over k of ``tI^2 + tQ^2``, at most
63,504, and is stored as a 16-bit unsigned number.

Branch term
-----------

A survivor ``s`` holds a metric ``M(s)`` (18 bits), an absolute phase ``p(s)``
(quarter turns, 2 bits) and a valid bit. Its state, and its last codeword, is its
index ``s``. For the received symbol ``r`` (eight chips) the survivor's rotated
tail is ``u = j^p(s) t(s)``, and

- ``y[k] = r[k] - u[k]``, 9 bits for I and Q,
- ``X(s) = sum over k of (rI[k] uI[k] + rQ[k] uQ[k])``, at most 128,016 in magnitude,
- ``Z(c) = sum over k of y[k] conj(c[k])``, at most 1,520 in each part,
- ``m(c) = max(|Re Z(c)|, |Im Z(c)|)``,
- ``phi1(c)``, the phase whose rotation ``Z(c) j^-phi1`` has the largest real part,
  taken from the order Re Z (0), Im Z (1), -Re Z (2), -Im Z (3), with ties to the
  lower phase.

The branch term is the squared distance from the cleaned symbol to the best
rotation of codeword ``c`` at the main path's nominal amplitude ``2^a``, where
``a`` is the ring field ``amp_exp`` (0 to 7):

``d(s, c) = P + 8 (2^a)^2 + E(s) - 2 X(s) - m(c) 2^(a+1)``

with ``P`` the symbol's power, the sum over k of ``rI[k]^2 + rQ[k]^2`` (at most
258,064, common to all survivors). ``d`` equals ``|y - 2^a j^phi1 c|^2`` exactly,
so it is never negative, and it fits in 21 bits. The branch term is

``b(s, c) = min(d(s, c), 65535)``

a 16-bit unsigned number, and the candidate metric is ``M(s) + b(s, c)`` modulo
2^18. The weight ``2^(a+1)`` is the factor that expanding the squared distance
gives. Because ``d`` is a true distance, the clamp only touches candidates that
are far from the symbol, whatever the amplitude setting. With ``amp_exp`` at 7
the nominal amplitude (128) lies beyond the chip range, so that setting is only
useful with weak chips.

Modulo bound
------------

Metrics wrap modulo 2^18. Candidate ``A`` is better than candidate ``B`` when the
18-bit difference ``A - B``, read as two's complement, is negative. This is exact
while the true values differ by less than 2^17.

The branch term spans 0 to 65,535. Every valid survivor feeds every active
state, so the new metric of each state lies between ``Mmin`` and
``M(best) + 65535 = Mmin + 65535``, and the survivor spread after any symbol is
at most 65,535. The candidates of one symbol then span at most
65,535 + 65,535 = 131,070, which is below 2^17 = 131,072 for every ring setting.
A packet starts with one survivor, so the bound also holds in its first symbol.
The reference model checks the unwrapped spread on every symbol, and the RTL
asserts that every valid new metric lies within 65,535 of the best one.

Decoding performance
--------------------

On the channel h = (32, 2+j, -1+2j, 1-j, 1, -j, 1+j, -1, 8) in chip units, at
``amp_exp`` 5 and ``in_shift`` 1, 400 symbols decode with no error without noise
at either rate, and 2,000 symbols at 11 Mb/s decode with 7 bit errors in 16,000 at
a signal-to-noise ratio of 6 dB
(sum of the tap powers over the complex noise variance a chip, noise seed 2024 of
the model test). The weight ``2^a`` in place of ``2^(a+1)`` gives 61 errors on the
same data.

Compare-select
--------------

For each active state ``c`` the new survivor is the candidate with the lowest
metric over all valid survivors ``s``. Ties go to the lower ``s``. The new
survivor takes metric ``M(s) + b(s, c)``, phase ``phi1(c)`` as found for ``s``,
and is valid. States that are not active at the packet's rate become invalid.
Invalid survivors take part in no compare and in no best-state search.

At 11 Mb/s all 64 states are active. At 5.5 Mb/s only states 4, 6, 12 and 14 are
active, and candidates are formed only for those four codewords.

The best state of a symbol is the valid state with the lowest new metric, by the
same modulo compare, with ties to the lower state index.

Start of a packet
-----------------

The front end delivers the last header symbol as +Barker, with the main path real
and positive. Its last eight chips are codeword 8 at phase 2, so a packet starts
with one valid survivor, state 8, phase 2, metric 0. All other survivors are
invalid.

Differential decoding
---------------------

Symbols of a packet are numbered from 0. The decision for state ``c`` at symbol
``n`` holds its predecessor ``s`` and the phase step

``delta = phi1(c) - p(s) - 2 q(n)``  modulo 4

where ``q(n)`` is 1 when ``n`` is odd or ``n`` is 0, and 0 otherwise. The odd
symbols carry the standard's extra half turn. Symbol 0 is referred to the phase of
the Barker header symbol, which is the start survivor's phase plus a half turn.

The bits of a symbol follow from its codeword and its step, with ``d0`` first in
time:

=========  ======================================  =============================
rate       bits                                    from
=========  ======================================  =============================
both       d0 d1                                   delta 0: 00, 1: 01, 2: 11, 3: 10
11 Mb/s    d2 d3, d4 d5, d6 d7                     2 d2 + d3 = phi2, 2 d4 + d5 =
                                                   phi3, 2 d6 + d7 = phi4
5.5 Mb/s   d2, d3                                  d2 = 1 when phi2 is 3, d3 = 1
                                                   when phi4 is 2
=========  ======================================  =============================

``dec_data[i]`` carries ``d_i``. At 5.5 Mb/s ``dec_data[7:4]`` is zero.

Packets
=======

Framing
-------

A packet is nine tap transfers (``chip_tap`` = 1, taps h0 to h8 in order)
followed by its chip transfers (``chip_tap`` = 0), eight to a symbol, the last
with ``chip_last`` = 1. The ring values that the core holds at the packet's first
tap transfer apply to the whole packet.

The port is always in one of four phases.

=========  ============================  =====================================
phase      chip_ready                    a transfer
=========  ============================  =====================================
idle       1                             tap: starts a packet as h0.
                                         chip: accepted and discarded.
taps       1                             tap: the next tap, and the ninth
                                         starts the build. chip: discarded.
build      0                             none.
chips      1, except before a            chip: joins the symbol. tap: ends the
           symbol's eighth chip (below)  packet and starts the next as h0.
=========  ============================  =====================================

``chip_last`` on a chip of the chips phase ends the packet, and on a discarded
chip it has no effect. If that chip completes a symbol, the
symbol is the packet's last. Otherwise the incomplete symbol is discarded and
the last complete symbol, if any, is the packet's last. A tap in the chips phase
does the same with its own symbol discarded. ``chip_last`` on a tap has no
effect. A packet that ends with no complete symbol gives no output.

Build phase
-----------

The build phase begins in the cycle after the ninth tap transfer. The tail
builder starts in cycle ``B0 = max(T9 + 1, L + G + 9)`` (``L + 41``, and ``L + 25`` at five lanes), where
``T9`` is the cycle of the ninth tap transfer, ``L`` the cycle of the last chip
of the most recent symbol of any packet and ``G`` the number of survivor groups
(Pipeline and cycle budget). By then the lanes have read their
last tail and the survivors have been updated. At ``B0`` the survivor registers
are set to the start state. The best-state search and the tentative decision of
the previous symbol read the final running-best values, not the survivor
registers, so they are not disturbed.
``chip_ready`` is high again from cycle ``B0 + 80``.

Symbol pacing
-------------

The eighth chip of a symbol is taken no sooner than 104 cycles after the eighth
chip of the previous symbol, of this packet or an earlier one. While seven chips
of a symbol are held, ``chip_ready`` is low until that cycle. At 11 Mchip/s chips
come 13 or 14 cycles apart, so eight chips span at least 104 cycles and the port
never stalls.

Pipeline and cycle budget
=========================

Cycle 0 is the cycle in which a symbol's eighth chip transfers. The 64 survivors
stream through the lanes in ``G = ceil(64/LANES)`` groups. Survivor ``s`` belongs
to lane ``s mod LANES`` and group ``s div LANES``, so ``g`` runs from 0 to
``G - 1`` (31). A group with no valid survivor still takes its cycle, but its
lanes are held still.

==================  ================================================================
cycle               step
==================  ================================================================
g                   tail read of group g issued to each lane's tail table (group 0
                    is read ahead, before cycle 0)
1                   chip rounding, symbol broadcast to the lane heads
2+g                 tail rotated by the survivor phase and subtracted from the chips
3+g                 transform stage 1 (16 complex sums), tail products
4+g                 transform stage 2 (32 complex sums), sum of products
5+g                 transform stage 3 (64 complex sums), phase pick
6+g                 branch terms and candidate metrics into the lane output register
7+g                 compare across the lanes, lowest lane on a tie (one level at
                    two lanes, two at three or four)
8+g                 running compare-select
8+G (40)            survivors and decision word updated
8+G..10+G (40..42)  best-state search, two comparator levels a cycle
11+G (43)           tentative decision registered at the west edge
12+G (44)           ``tent_valid`` high for one cycle with ``tent_data``,
                    ``tent_data`` = {phase[1:0], state[5:0]} of the best state
==================  ================================================================

At five lanes the compare across the lanes takes three levels and one more
cycle, and every later step moves by one. The recursion, from the last chip to
the tentative decision at the port, is therefore ``G + 12`` cycles (44), within
the required ``64/LANES + 14`` (46). At five lanes it is ``G + 13``.

The lane output register holds 64 candidates of 18 bits, each with its phase
``phi1`` and its phase step ``delta`` (22 bits a codeword). The lane forms
``delta`` because it holds the survivor's phase.

Traceback and decided bits
==========================

Decision memory
---------------

The decision word of a symbol is 512 bits, 8 bits a state: the predecessor in
bits 5:0 and the phase step in bits 7:6. It is written as four 128-bit words of
16 states each, word ``w`` holding states ``16w`` to ``16w+15``, at address
``4 (k mod 64) + w``, where ``k`` counts symbols since reset over all packets.
Words 0 to 3 are written in cycles ``9 + G`` to ``12 + G`` (41 to 44). At
5.5 Mb/s only word 0, which holds all four active states, is written, in cycle
``9 + G`` (41).

Traceback
---------

When symbol ``n + 16`` of a packet has its best state (cycle ``11 + G``, 43),
the traceback of symbol ``n`` starts from that state. Each step reads the entry
of the current state at the current symbol, which gives the previous state and
the step of the current symbol, and takes two cycles. Seventeen reads, from
symbol ``n + 16`` down to ``n``, give symbol ``n``'s codeword and step. The
reads are issued in cycles ``G + 13`` to ``G + 45`` in steps of two (45 to
77), and the bits of symbol ``n`` are ready from cycle ``G + 48`` (80, and
``G + 49`` at five lanes) of symbol ``n + 16``.

When a packet ends, a final traceback starts from the best state of its last
complete symbol and walks down to the oldest symbol of the packet not yet
decided, deciding each symbol on its way. It starts in cycle
``S = max(E + 2, Llast + G + 48)`` (``Llast + 80``, and ``Llast + G + 49`` at
five lanes, while ``E + 2`` is the same at every lane count), where ``E`` is
the cycle of the transfer that ended the packet and ``Llast`` the last chip of its last
complete symbol, so that it follows the ordinary traceback of that symbol. The
symbol ``k`` below the last (0 for the last) is ready from cycle ``S + 2k + 3``.

Decision writes and traceback reads never meet on the memory port, because
symbols are at least 104 cycles apart, an ordinary traceback ends ``G + 48``
cycles (80) after its start symbol, and the next packet's first decision word
comes at least ``2G + 105`` cycles (169) after the packet's last chip. That is
after the last read of the final traceback, which comes in ``Llast + G + 78``
(``Llast + 110``) when the traceback starts at ``Llast + G + 48``. The RTL
asserts this.

Release
-------

Decided symbols wait in a queue of 32 entries. Symbol ``n`` leaves, with
``dec_valid`` high for one cycle, in cycle

``R(n) = max(L(n) + 1850, ready(n), R(n-1) + 1)``

where ``L(n)`` is the cycle of its last chip. ``dec_last`` marks the packet's last
symbol. The offset ``D = 1850`` is the same for every symbol and both rates.

The pacing window
-----------------

A symbol leaves on time, at ``L(n) + 1850``, whenever the sixteen symbols after
it arrive within ``1802 - G`` cycles (``L(n+16) - L(n)`` at most 1,770, and
``1801 - G`` at five lanes), or its
packet ends early enough for the final traceback. Nominal 11 Mchip/s pacing
takes 1,745.5 cycles, which leaves 24 cycles for stalls. Beyond the window the
symbol leaves as soon as it is ready, by the formula above, and the ring's
status bit ``late`` is set. The order of symbols never changes.

With symbols at least 104 cycles apart, at most 18 symbols wait for release at a
time, so 32 entries suffice.

Ring registers
==============

The ring is a 16-bit shift register on ``clk_ring``. With ``ring_shift`` high it
shifts by one bit each rising edge, taking ``ring_din`` into bit 15 and giving
bit 0 on ``ring_dout``. With ``ring_upd`` high and ``ring_shift`` low it copies
bits 7:0 (6:0 in releases 1.2 and 1.3, 5:0 in release 1.1) into the held
configuration, sets bit 7 to 0 (release 1.4) and loads the status into bits
15:8.

=====  ==========  =====  ==================================================
bits   field       reset  function
=====  ==========  =====  ==================================================
0      rate        0      0 for 11 Mb/s, 1 for 5.5 Mb/s
2:1    in_shift    1      input scale (Arithmetic, Input scaling)
5:3    amp_exp     5      main path amplitude exponent ``a``
6      tent_off    0      1: the packet gives no tentative decision (release
                          1.2; spare in release 1.1)
7      late_clr    0      1: clears ``late`` when the core takes the update
                          (release 1.4; spare up to release 1.3)
14:8   packets     0      status: packets ended with at least one symbol,
                          modulo 128
15     late        0      status: a symbol has left after its due cycle
                          since ``rst_n`` or the last clear
=====  ==========  =====  ==================================================

Crossing to the core
--------------------

An update toggles a flag on ``clk_ring``. The flag crosses to ``clk`` through a
two-stage synchronizer. The core captures the held configuration into a shadow
register whenever the synchronized flag changes, the synchronized ring reset
changes, or the core leaves reset. The capture is accepted only if the
synchronized flag and ring reset stay unchanged for three more core cycles, and
otherwise it is taken again. After a core reset the synchronizers leave reset
with the core. The capture is then taken in the first cycle in which their
outputs are valid, and changes are compared from the cycle after, over two
cycles, so the capture does not depend on how many updates came before. The
core takes an update's values at the sixth rising edge of ``clk`` after the ``clk_ring``
edge that takes the update, or at the seventh when the flag's first synchronizer
stage takes the flag one edge late (section Late clear (release 1.4), Clear
timing). A packet whose first tap transfers in the cycle that begins at that
edge or later uses the new values, and one whose first tap transfers earlier
uses the old values.

Status to the ring
------------------

The core copies its status into a holding register and toggles a request flag.
The ring side synchronizes the request, copies the holding register when the
request differs from its acknowledge flag, and then sets the acknowledge flag to
the request. The core synchronizes the acknowledge and changes the holding
register only when the two flags agree. The ring therefore always holds one
consistent status, never older than one handshake. A handshake starts whenever
the status differs from the holding register and no request is open, and once
after each reset. ``packets`` is cleared only by ``rst_n``, and ``late`` by
``rst_n`` or a late clear (section Late clear (release 1.4)).

The request flag, the acknowledge synchronizer and the holding register are
cleared by ``rst_ring_n``, through a reset synchronizer of their own on
``clk``, and not by ``rst_n``. A core reset therefore never changes the value
that the ring may be copying, and a handshake that is open at the assertion
ends with the status that the core held before it. The core starts no
handshake while it is in reset, and sends its cleared status by an ordinary
handshake after the release. The interface document gives what the ring reads
after each reset.

Clocks, resets and modes
========================

=========  ========  ===========================  ===================
clock      port      frequency                    registers
=========  ========  ===========================  ===================
clk        clk       150 MHz, 25 MHz in shift     all but the ring
clk_ring   clk_ring  25 MHz, asynchronous         ring registers
=========  ========  ===========================  ===================

Each domain has an active-low reset that asserts asynchronously and is released
through a two-stage reset synchronizer on its own clock. ``rst_ring_n`` has a
second synchronizer on ``clk`` for the status sender (section Status to the
ring). Both clocks must run while a reset is released.

=============  ====================  ==========================================
reset          minimum length        effect
=============  ====================  ==========================================
rst_n          2 clk cycles          clears the core: packets, survivors,
                                     queue, outputs low, ``chip_ready`` low.
                                     The ring keeps its values.
rst_ring_n     2 clk_ring cycles     restores the ring's reset values. The core
                                     keeps running and recaptures the defaults.
=============  ====================  ==========================================

After ``rst_n`` is released, ``chip_ready`` stays low until the core has
accepted a capture of the ring's values. The *cck_rsse interface*, section
After reset, gives the edge at which it rises. A reset of the ring alone does not
disturb packets in flight, since a packet keeps the values of its first tap.

In test mode (``test_mode`` = 1) each reset synchronizer passes its reset port
straight through, so scan values in its flops never reset the design. In scan
shift (``scan_en`` = 1) every clock gate is held open through its test enable.
Sixteen scan chains run on ``clk`` and one, chain 16, on ``clk_ring``.

Unit boundaries
===============

=============  ================================================================
unit           function
=============  ================================================================
chip_input     port phases, tap and chip rounding, symbol assembly and pacing,
               symbol broadcast with its packet values
config_ring    ring shift register and held values on ``clk_ring``, both
               crossings, core copy of the configuration
tail_builder   64 tails and energies a packet, written to every tail table
lane           tail read and capture, subtract, transform, phase pick,
               candidates
acs_bank       survivor registers, group sequencer, compare across lanes,
               running compare-select, decision word
best_state     best-state search, tentative decision output
traceback      decision memory, traceback, release queue, decided-bit output
=============  ================================================================

Size
====

``LANES`` is chosen from trial synthesis. The figures below come from the flow's
first synthesis, which ran at four lanes. Unit figures are rounded.

=============  ============
unit           cells
=============  ============
lane           44,700 each
acs_bank       24,500
tail_builder   7,800
best_state     6,800
traceback      4,900
whole block    230,658
=============  ============

A lane holds about 500 cells for each of its 64 codewords, and the rest of the
block comes to about 50,000 cells. ``LANES`` is set to the value from 2 to 5
whose cell count comes nearest 110,000. Two lanes give about 140,000 cells
(2 x 44,700 + 50,000) and every further lane adds about 44,700, so ``LANES``
is 2. The block then holds six SRAM macros: two 64x64 macros for each lane's
tail table and the two 256x64 decision macros.

The RTL at two lanes synthesizes to 128,819 cells with 16,745 registers and
1.896 mm2 of standard cells (the flow's synthesis of commit 1fbc2ce).

RTL freeze
==========

The RTL is frozen at commit 11b5b14, which the first whole sign-off run read.
A later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit and in a run record. The outline is frozen
with the RTL at the size given under Floorplan, and the bench's coverage runs
in CI from the freeze on. Timing is closed on the frozen RTL by the routed ECO
stage, which sizes cells on the extracted layout. Release 1.2 changes the RTL
only through the patch of its functional ECO (section Release 1.2 change), so
the frozen RTL still builds release 1.1.

Release 1.2 change
==================

Release 1.2 makes ring bit 6 the switch ``tent_off``. A packet whose first tap
transfers while the core holds ``tent_off`` at 1 gives no tentative decision
for any of its symbols, and every other output stays as in release 1.1. The
bit is held on ``clk_ring``, crosses with the other fields through the shadow
capture, and travels with each symbol as the rate does, so that a symbol's
pulse follows its own packet when the next packet starts in the cycle after.
The interface gives the outcome at packet boundaries and across each reset.

The change is an ECO on the routed layout of release 1.1. The RTL of release
1.1 stays frozen, and the changes to the RTL, the reference model, the case
generator and the bench are a patch that make applies to a copy of the
sources. Six registers are added, each a scan flop behind the clock gate of
the register named as its neighbour.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 30

   * - register
     - clock
     - loads
     - clock gate of
   * - ``u_config_ring.held[6]``
     - clk_ring
     - ring bit 6, at an update
     - ``u_config_ring.held[5]``
   * - ``u_config_ring.shadow[6]``
     - clk
     - held bit, at a capture
     - ``u_config_ring.shadow[5]``
   * - ``u_config_ring.cfg_tent_off``
     - clk
     - shadow bit, at an accepted capture
     - ``u_config_ring.cfg_rate``
   * - ``u_chip_input.packet_tent_off``
     - clk
     - configuration, at the first tap
     - ``u_chip_input.packet_rate``
   * - ``u_chip_input.sym_tent_off``
     - clk
     - packet value, at each symbol's load
     - ``u_chip_input.sym_rate``
   * - ``u_best_state.search_tent_off``
     - clk
     - symbol value, at the start of the search
     - ``u_best_state.first_entry``

The tentative-decision register and the clock gate of ``tent_data`` take
``best_valid`` gated by the inverse of ``search_tent_off`` in place of
``best_valid`` alone. These two
are the only registers of release 1.1 whose next state changes. The search
register is loaded with the symbol's value when the search starts, ``8 + G``
cycles (40) after the symbol's last chip. The next packet's first symbol is loaded at
least 80 cycles later, after its taps and its tail build, so the value of the
symbol in flight cannot change before its pulse.

The ECO stage starts from the routed database of release 1.1. It removes the
fill, adds the six flops and three gates, and finds each object by query: a
register by its source name, the rate's multiplexer select through the
inverter and the a22oi that drive ``packet_rate``, and the clock leaf of each
new flop as the leaf net below its neighbour's gate that is nearest and has
fewer than eight sinks. A new flop sits beside the nearest flop of that leaf
and joins its scan chain just ahead of it, so no chain mixes the clocks. Every
start cell is locked while the new cells are legalized. The nets of the new
cells are then routed incrementally, and the fill placed again. A script
compares the registers of the patched copy's synthesis with those of release
1.1, checks that every added register is in the layout, and lists the
registers that read them. Equivalence with the patched RTL is proved on the
ECO's netlist.

Floorplan
=========

The die is a rectangle 1.6 times as wide as it is tall, sized for 56%
utilization, counted as standard cells and macros over the core. With 2.35 mm2
of placed cells, scan flops and port buffers included, and 0.388 mm2 of macros,
the core is 2,826.72 x 1,757.70 um inside a 10 um margin, and the die is
2,846.72 x 1,777.70 um (5,060,614 um2). The rows fill 2,826.24 x 1,753.92 um
of the core, since they stand on the grid of whole sites and rows. The outline is fixed from the RTL
freeze on (below), and the flow no longer sizes it from the netlist.

=====================  ======================================================
region                 content
=====================  ======================================================
macro column           x from 170 um, the six macros as three facing pairs:
                       lane 0's tail table at the bottom, the decision pair in
                       the middle, lane 1's tail table at the top. The lower
                       macro of each pair is mirrored so that both face a
                       64 um channel, with a 40 um halo round each macro
channels               a soft blockage keeps other logic out, so the read
                       wires leave the channel at its ends without crowding
east of the column     lanes, bank, best-state search and traceback, placed
                       by timing, each lane above or below the bank columns
                       it feeds
=====================  ======================================================

Pins: ``chip_`` and ``tent_`` on the west edge, ``dec_`` on the east edge,
``ring_`` on the north edge, clocks, resets, ``test_mode`` and ``scan_`` on the
south edge. Every signal port has a buffer fixed on the free site nearest its
pin before placement, so that an input presents one cell input and a short
wire. Signals route on Metal1 to Metal5. The grid has Metal5 horizontal
and TopMetal1 vertical straps, Metal5 straps across each macro's Metal4 supply
pins, and the block's supply pins on TopMetal1. TopMetal2 is left to the chip.

Clock tree
==========

The ``clk`` tree enters at the middle of the south edge through a buffer placed
at the pin, with at most eight loads on any cell and a skew bound of 0.25 ns.
Each unit has a clock gate of its own, and finer gates under it clock each
register group. Figures in this section are at the slow corner and come from
``make clock-tree``, which walks the routed tree from the pin and times it
with the flow's extracted wires. The SRAM branches are counted apart.

Release 1.0
-----------

The tree of release 1.0 (closure run of commit a0e4028) has 5,147 buffers and
inverters and 173 gates in 26 levels for 16,710 registers. Its levels 1 to 5
are a chain of single cells from the pin and levels 6 to 8 hold three to five
cells each, because the flow asked the tree builder for a cell at least every
300 um. The ten unit gates that have finer gates under them sit at levels 9
to 14 and are reached at 0.88 to 1.47 ns. The 163 other gates sit at levels
13 to 21. Register insertion is 2.653 to
3.218 ns, mean 2.758 ns. Of it, 1.114 ns on average lies ahead of the first
gate and 0.979 ns behind the last one, so the gates and the branches between
them take the remaining 0.67 ns.

The cause lies in where the registers of one gate stand. The registers behind
each lane's finer gates spread over up to 1.9 by 1.6 mm, because the lanes
interleave east of the macro column, and the 28 registers of each of the 64
compare-select units over up to 2.6 by 1.0 mm. Such a gate needs a branch
that crosses the die, and its leaves drive fewer than eight registers: a
compare-select gate takes 14 to 36 buffers where four leaves would do. The
leaves alone are 2,755 of the 5,147 buffers, against 2,089 for full ones.

Plan
----

The trunk follows from the wire and the buffers. The flow's wire values for
Metal4 are 0.63 ohm and 0.17 fF a micron, about 0.7 ohm and 0.18 fF with the
slow corner's extraction, which lies 11% above nominal. ``sg13g2_buf_16`` has 0.13 ns
of intrinsic delay, 0.27 kohm of drive resistance and 16 fF of input. The
repeater distance that gives the least delay a millimetre is then

    L = sqrt(2 (t0 + Rd Cin) / (r c)) = sqrt(2 x 0.131 ns / 1.26e-4 ps/um2), about 1.4 mm

so on a die of 2.85 by 1.78 mm the wire itself needs at most one repeater on
any way from the pin, and a millimetre of Metal4 costs about 0.1 ns. Cells
are placed where the tree branches. A non-default rule of double width would
halve the resistance and add about a third to the capacitance, which saves
about 0.02 ns a millimetre, so the trunk has none. Each level costs about
0.17 ns at the slow corner, in the buffers and in the gates, whose weak output
(4.3 kohm) drives one buffer.

Each gate is placed at the middle of the box around what it clocks, the finer
gates first and each unit gate then among its finer gates, and the tree builder
moves them from there where the branch gains. The leaves aim at 120 ps at the
register pins at the slow corner, about 85 ps at typical, so a leaf takes its
eight registers over a wider area. The SRAM branches hang on ungated nets, one
SRAM a net, each through a buffer placed beside the net's driver. That buffer
drives the long wire to the macro, so the net's other loads keep their
arrival. Of the eight nets that suit best, the one that brings the SRAM's
clock pin nearest 0.3 ns ahead of its read-capture registers is kept. The read
data appear 5.15 to 5.3 ns after the SRAM's clock, so the early clock gives
the capture registers the margin that the read path needs.

Keeping each lane's registers in its band, above or below the bank columns, and
the bank's quarters side by side in the middle band was tried as region
constraints on the first placement. The lanes in full-width bands missed setup
by 4.0 ns at placement, because the symbol broadcast from the chip input then
crosses the whole band. The bank's quarters alone, in a compact middle block,
met setup at placement and cut the tree to 3,255 buffers, but its insertion
rose to 2.59 ns. Copies of the spread gates at each group of eight registers
raised the tree to 4,063 buffers, because the tree builder gave each copy a
branch of its own.
The placement of release 1.0 therefore stays, and the register groups keep
their spread.

Release 1.1
-----------

The tree of release 1.1 (closure run of commit e9f8c62) keeps the placement
and the 173 gates of release 1.0.

==========================================  ===========  ===========  ===========
figure, slow corner, SRAM branches aside    release 1.0  release 1.1  target
==========================================  ===========  ===========  ===========
buffers and inverters                       5,147        3,647        3,000
levels from the clock pin to any register   26           14           16
mean register insertion (ns)                2.758        2.210        2.2
latest minus earliest insertion (ns)        0.564        0.269        0.6
mean arrival at the first gate (ns)         1.114        0.652
mean insertion behind the last gate (ns)    0.979        0.945
buffers ahead of the first gates            94           49
clock power at full load, typical (mW)      12.017       11.191
clock power at idle, typical (mW)           1.304        0.968
==========================================  ===========  ===========  ===========

The gates' branches now dominate the insertion, since half of it lies behind
the last gate. The six SRAM clock pins lead their read-capture registers by
0.21 to 0.53 ns on the estimate after the tree.

Power measurement
=================

Standard-cell power is found from the activity of the routed netlist in the
testbench, with its extracted wires, at the typical corner. Registers, logic and
the clock tree count, and the SRAMs do not. Three workloads are measured, each
over a window in which the block is in a steady state.

==========  ==========  ===================================================
workload    test        window
==========  ==========  ===================================================
full load   workload    11 Mb/s, from the last chip of symbol 16 to the
                        last chip of symbol 119
5.5 Mb/s    workload55  5.5 Mb/s, the same symbols of its own case
idle        idle        3,000 cycles, starting 64 cycles after the first
                        ready cycle that follows both resets
==========  ==========  ===================================================

Both traffic cases send three packets of 40 symbols with eight chips every 109
cycles, so a window spans 103 symbol periods and the two builds between the
packets. Symbol 16 is the first whose traceback starts, so every unit works in
the window. In the idle workload both resets have been released, the ring holds
the values of 5.5 Mb/s, both clocks run and no chip is offered.

The ratios rest on the clock gates. The table gives the gated clocks of each
unit in the two reduced workloads, over the windows above. A gated clock that
stops has no rising edge in the window. A gate held open where the table stops
it changes no output, so only these edge counts and the power show it.

=============================  ===============  ================================
gated clocks                   idle             5.5 Mb/s
=============================  ===============  ================================
every gate of every unit, in   stop             as below
the core and in the ring
``acs_bank`` quarter 0         stop             run in the survivor stream
``acs_bank`` quarters 1 to 3   stop             one edge at each survivor update
                                                and one at each packet start,
                                                none in the stream
``traceback`` unit gate        stop             run
other unit gates               stop             run while their unit works
=============================  ===============  ================================

In idle only the registers outside every gate clock: the cycle counter
``now``, the synchronizers and the registers of the two crossings. At
5.5 Mb/s the coarse gate of lane 1 runs through the survivor stream, since
the stream passes both lanes, while its finer gates stay shut because none of
its survivors is valid at that rate. The gates of the ring open only for a ring access or a status
handshake, and neither comes in the idle window.

The idle power must be at most 15% of the full-load power and the 5.5 Mb/s
power at most 40%. At least 90% of the flops must be behind a clock gate, which
means that the clock pin of the flop is reached from the output of a clock gate
cell through buffers and inverters only.

The testbench takes at most twelve runs in sign-off, so its ``rate55`` run
runs the idle test before its own case and the case ``workload55`` after it.
The power measurement runs the ``idle`` and ``workload55`` tests alone.

Compact derivative
==================

The compact derivative is release 1.2's design laid out again from synthesis on
a square die for the slot of a second chip, with spare cells. It is built from
the frozen RTL with the release 1.2 patch applied by make, in the sign-off
configuration ``cck_rsse_compact`` and the folder ``build/compact``. Clocks,
modes, port budgets, corners, uncertainty, power ratios, the IR-drop limit, the
routing layers Metal1 to Metal5 and the pin edges are those of release 1.x.
Release 1.1 and release 1.2 stay as they are.

Outline
-------

The slot takes at most 2,134.1 um a side, and the die must have at most 90% of
the area of release 1.x, 4,554,553 um2 of 5,060,614 um2. The die is the largest
square of whole sites (0.48 um) and rows (3.78 um) that keeps the 10 um core
margin inside the slot: a core of 2,113.92 x 2,113.02 um in a die of
2,133.92 x 2,133.02 um. The margin is no whole number of sites or rows, so the
rows start at (10.08, 11.34) um and fill 4,403 sites by 558 rows of the core,
2,113.44 x 2,109.24 um (4,457,752 um2), over which utilization is counted.

==========================  ===================  ========================
figure                      release 1.x          derivative
==========================  ===================  ========================
die (um)                    2,846.72 x 1,777.70  2,133.92 x 2,133.02
die area (um2)              5,060,614            4,551,694 (89.9%)
rows (um)                   2,826.24 x 1,753.92  2,113.44 x 2,109.24
utilization target          56%                  62%
placement density target    0.62                 0.70
utilization, placed         55.2%                61.6%
utilization, routed         57.5%                64.3%
==========================  ===================  ========================

Release 1.x placed 2.355 mm2 of cells, scan flops and port buffers included,
and 0.388 mm2 of macros, 2.743 mm2 in all. Counted as release 1.x counts
utilization (cells as placed and macros, over the rows, at placement), they
fill 61.5% of the derivative's 4.458 mm2. The spare groups add 0.023 mm2, half
a point, so the derivative is near 62% used at placement. From placement to
the routed ECO stage the tree, hold repair and the ECO stage add about 5% of
cell area, so the routed block is near 64% dense.

Macros
------

The six macros stand in three facing pairs in a west column at x = 170.34 um,
which leaves a 160 um west strip for the chip input's port logic and the tail
builder. The lower macro of each pair is mirrored so that both face a channel
of 64 um (62.66 um for the decision pair, whose upper macro is snapped to a
row), and every macro has a 40 um halo. The macros stay unrotated as in
release 1.x, with their supply pins upright on Metal4. They are 784.48 um
wide, 37% of the die's width, and the three pairs with their channels take
only about 690 um of the column's height, so the column is not filled.

The middle band is 600 um tall and centred on the die (y from 766.5 to
1,366.5 um) as in release 1.x, and the west and east pins stand level with it.
Lane 0's tail pair stands directly below the middle band, its top 40 um below
it, and lane 1's directly above it. Both tail pairs then lie within about
450 um of the middle band's west end, where the chip input's pins are, so the
chip input's symbol registers can sit near both lane heads.

The decision pair stands on the core's south edge. The bank writes its decision
words into the decision pair and the traceback reads them, so the traceback
and most of the bank follow the pair to the south, beside the clock's entry at
the middle of the south edge. The decided bits still cross from the
traceback's queue to the east edge through registers. The south pins other
than the scan ports stand east of the pair, and scan stitching moves a scan
port that would stand in front of the pair to its east end, so no pin wire has
to go round a macro. Trial layouts judged the north edge against the south
(run record *Release 1.3 derivative*). With the pair on the north edge the
bank and the traceback settled in the north, and setup at placement, with the
spare groups and pins as built, missed by 0.64 ns; on the south edge it was
met with +0.124 ns.

Placement plan
--------------

No unit has a region. The macros, the pins, the port buffers and the spare
groups are fixed first, and global placement by timing then arranges the
standard cells. The table gives where the registers of each unit stand in the
placed design of the closure run, as centres and the span of the middle 80%
of each unit's registers, and the units picture shows the same.

=====================  ========================================================
unit                   place of its registers
=====================  ========================================================
chip_input             north-west, above lane 1's tail pair: centre (255, 1,664)
                       um, the symbol registers at (288, 1,699) um
lane 1                 head (tail subtract) at (668, 1,687) um, beside the
                       symbol registers; read capture in its pair's channel;
                       the rest spread east over x = 567 to 1,969 um
lane 0                 head at (542, 1,243) um, in the middle band's west part,
                       about 470 um from the symbol registers; read capture in
                       its pair's channel; the rest spread east and
                       interleaved with lane 1
acs_bank               along the east edge from north to south and along the
                       south band east of the decision pair, centre
                       (1,497, 904) um: 52% of its registers south of
                       y = 700 um, beside the traceback, and 19% north of
                       y = 1,700 um
best_state             east, centre (1,835, 923) um
traceback              along the south edge, y = 34 to 212 um, east of the
                       decision pair
tail_builder           the west strip, x = 32 to 439 um, between the lower
                       tail pair and the middle band
config_ring            near the south edge's middle, centre (993, 220) um,
                       where ``clk_ring`` and the resets enter; its data ports
                       are on the north edge with a 16 ns budget
=====================  ========================================================

Release 1.1's band trial held each lane in a full-width band above or below
the middle band and missed setup by 4.0 ns at placement, because the chip
input's symbol registers feed both lanes and their wires then cross each
lane's band. Here nothing holds a lane away from the other lane's head, and
both heads stand within 500 um of the symbol registers. A region that held
the bank's registers and gates in the middle band was tried on the derivative.
It spread them thinly over the region, and the tree grew to 3,548 buffers with
a mean insertion of 3.15 ns at the tree stage, so the region was dropped.

Setup at placement, the flow's estimate at the slow corner on functional
paths, is +0.124 ns in the closure run.

Power grid
----------

The grid is that of release 1.x, and the static drop may be at most 3% on
each rail.

==========  ======================================  =======  =======
layer       straps                                  width    pitch
==========  ======================================  =======  =======
Metal1      rails along the rows
Metal5      across, midway between rails            1.2 um   37.8 um
TopMetal1   up and down, with the supply pins       2.2 um   75.6 um
Metal5      across each SRAM's Metal4 supply pins   1.8 um   10 um
==========  ======================================  =======  =======

======  =======================  =======
rail    static drop, closure     limit
======  =======================  =======
VDD     0.053%                   3%
VSS     0.056%                   3%
======  =======================  =======

Clock tree
----------

The ``clk`` tree keeps release 1.1's structure and targets. It enters at the
middle of the south edge through a buffer at the pin, with at most eight loads
a cell and a skew bound of 0.25 ns. Each clock gate is placed at the middle of
what it clocks before the tree is built, and the leaves aim at 120 ps at the
slow corner. The SRAM branches hang on ungated nets, each through a buffer of
its own beside the net's driver, 0.3 ns ahead of their read-capture registers.
Tree figures are taken at the slow corner on the routed layout, and power
figures at the typical corner from ``make power``. The two trials are the
routed layouts with the decision pair on the north and on the south edge,
before the review's fixes (run record *Release 1.3 derivative*).

==============================  ===========  ===========  ========  ======
figure                          trial,       trial,       closure   target
                                pair north   pair south   run
==============================  ===========  ===========  ========  ======
buffers and inverters           3,440        3,724        3,849     3,000
levels from the clock pin       13           15           14        16
mean register insertion (ns)    2.460        2.185        2.411     2.2
latest minus earliest (ns)      0.373        0.288        0.334     0.6
clock power, full load (mW)                               12.233    9.0
clock power, idle (mW)                                    1.058     0.9
==============================  ===========  ===========  ========  ======

The register groups stay spread. The registers behind a lane's finer gates
spread over up to about 1.9 mm and the 28 registers of each compare-select
unit over up to 2 mm, so over half of the leaves drive fewer than eight
registers, and the buffer count and the clock power follow from that. The
closure run misses the buffer count, the mean insertion and both clock powers,
which stand in ``tb/pending`` under ``cck_rsse_compact``, and meets the levels
and the spread. The trials that tried to gather the groups (a region for the
bank, a smaller leaf diameter, a wider skew bound, the pair on the north edge)
are in the run record.

Spare cells
-----------

Spare groups are kept for metal-only fixes after tape-out. A group stands in
one row, 67.2 um long and 254 um2, and holds these cells. Every input is tied
through the group's own tie cells, each driving at most eight inputs, the
library's fanout limit.

================  ================  =========================================
cell              type              inputs
================  ================  =========================================
flop0, flop1      sg13g2_sdfrbpq_1  RESET_B high (reset inactive), CLK, D,
                                    SCD and SCE low
nand0, nand1      sg13g2_nand2_1    high
nor0, nor1        sg13g2_nor2_1     low
inv0, inv1        sg13g2_inv_1      low
buf               sg13g2_buf_1      low
mux               sg13g2_mux2_1     low
xor               sg13g2_xor2_1     high
a21oi             sg13g2_a21oi_1    low
o21ai             sg13g2_o21ai_1    low
tielo0 to tielo2  sg13g2_tielo      drive the low inputs
tiehi0            sg13g2_tiehi      drives the high inputs
================  ================  =========================================

Every output is open, so no spare cell switches, joins a scan chain or sits on
a clock tree. An instance is named ``spare_<column>_<row>_<cell>`` with a cell
name from the table, and each tie net carries the name of its tie cell with
``_net`` added.

The groups are placed and fixed before global placement, on a hexagonal grid
of radius 153 um. Its ten rows are 217.36 um apart, the rows' height less one
radius over nine, and every other row is shifted by half the pitch of 265 um.
The first row lies half a radius above the lowest row's bottom and the first
column on the west edge of the rows. A grid point on a macro or its halo moves
to the nearest free place in the rows. The flow then finds the stretches of
the standard-cell area further than 150 um from every group, exactly along the
bottom, the middle and the top of each row and outside the hard blockages,
and adds a group in the middle of the longest one, numbered as the next column
of the nearest grid row, until none is left. The floorplan and scan check
measures the largest distance in the same way, to 0.05 um.

=====================================  ==========  ============
spare groups                           trial       closure run
=====================================  ==========  ============
groups                                 88          90
on the grid, added                     85, 3       85, 5
largest distance to a group (um)       149.3       149.32
area (um2)                             22,350      22,861
=====================================  ==========  ============

The trial sampled every 10 um along every third row and found the largest
distance 149.3 um, but two stretches of lane 1's channel lay 154.7 um from a
group. The closure run judges the rows exactly and adds five groups in the
tail pairs' channels. The groups take 0.97% of the cell area, and they count in utilization and in the
cell ceiling. They are marked don't-touch, so repairs leave them alone. The
flops are not marked, since the tree builder would refuse a don't-touch flop,
and they have no timing path to repair. Scan stitching, the floorplan and scan
check and the gated-flop figure select the spares by name and count them apart.
A list of the groups with their places is generated with the views
(``build/compact/views/cck_rsse_spares.txt``). A fix connects a group's cells
to the logic by changes of metal alone. The *cck_rsse integration notes*,
section Release 1.3 derivative for the chip, give what the chip team must keep
in mind for such a fix.

Sign-off
--------

The derivative signs off in ``signoff/cck_rsse_compact.toml`` under the name
``cck_rsse_compact``. It includes the derivative's locked limits, which are
release 1.x's limits with ``die_area_um2``, ``die_width_um`` and
``die_height_um`` held to the outline's limits above. It reads the design file
of the patched copy (``eco/design.json``), builds in ``build/compact`` and has
no frozen table, since nothing of release 1.x's layout is kept. The project's
own checks take their targets from the configuration that they run on, and
their pending rows carry its name (``cck_rsse_compact.<key>``), so a figure
of one layout never stands for another.

``make compact`` builds and signs off the derivative alone, and ``make
signoff`` builds release 1.1, the release 1.2 ECO and the derivative. The
layout tool's results follow its thread count, so the flow runs at six
threads for the derivative and at eight for release 1.1, and CI runs both
layouts side by side.

Late clear (release 1.4)
========================

Release 1.4 lets the second chip's firmware clear the sticky status bit
``late`` between measurement intervals. Before it only ``rst_n`` cleared the
bit, and that drops the packet in progress. Ring bit 7 becomes ``late_clr``. An
update takes it into the held configuration with bits 6:0 and leaves 0 in ring
bit 7, so an update repeated without new shifts clears nothing and bit 7 reads
back 0 after any update. The core takes the bit into its shadow register with
the other fields at a capture. The edge that ends the cycle in which the core
accepts a capture with ``late_clr`` at 1 clears ``late``, and that is the edge
at which the other fields take effect. A symbol that leaves late in the same
cycle sets ``late`` at that edge, and the set wins. ``packets``, ``tent_off``,
the rates and every other output are those of release 1.2. The *cck_rsse
interface*, sections Clearing late and Late clear to the core, gives the
outcome at the ports and the firmware sequence.

The change is made on the derivative's routed layout in metal alone, so its
logic is two flops and a few gates, which spare cells provide. The frozen RTL
and release 1.2's patch, from which release 1.3 is built, stay as they are.
The change is a second patch, which make applies after release 1.2's patch.

RTL change
----------

Two registers are added. The held copy of ``late_clr`` is loaded in the
ring's own block, on the ring gate's clock, at an update, beside the bit that
it copies, because the held gate's clock leaf already carries its fanout limit
of eight sinks. The shadow register grows by one bit. Each takes the
asynchronous reset of its neighbours. The held copy is a qualified crossing of
its own, with the same scheme as ``u_config_ring.held``. No port, clock gate or
pulse register is added.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 14 16

   * - register
     - clock
     - loads
     - reset
     - neighbour
   * - ``u_config_ring.held_late_clr``
     - clk_ring
     - ring bit 7, at an update
     - ``rst_ring_n``
     - ``u_config_ring.ring[7]``
   * - ``u_config_ring.shadow[7]``
     - clk
     - ``held_late_clr``, at a capture
     - ``rst_n``
     - ``u_config_ring.shadow[6]``

The next states that change are these, with ``accept`` the existing accept of
a capture in ``config_ring`` and ``late_clear`` a new internal signal that
``cck_rsse`` carries from ``config_ring`` to ``traceback``.

::

    config_ring, clk_ring, at a shift or an update
        ring[7]     <= ring_shift ? ring[8] : 0
    config_ring, clk_ring, at an update
        held_late_clr <= ring[7]
    config_ring, clk, at a capture
        shadow[7]   <= held_late_clr
    config_ring
        late_clear   = accept & shadow[7]
    traceback, unit_clk
        late        <= (late & !late_clear) | (release_head & head_late)
        unit_enable  = (the terms of release 1.3) | late_clear

``accept`` is high for exactly one cycle at each accepted capture, so
``late_clear`` is high in that cycle alone and needs no register of its own.
It also opens the traceback's unit gate ``u_unit_gate`` for that cycle, so the
clear reaches ``late`` while the traceback's clock is stopped at idle. Every
other register behind that gate keeps its value at an edge on which its unit
has nothing to do, so the extra edge changes nothing else, and the gate gives
no further edge after it. A capture without ``late_clr`` leaves the gate as in
release 1.3.

``held_late_clr`` samples ring bit 7 at the same edge at which the update
returns that bit to 0. That is a hold path on ``clk_ring`` that bits 6:0 do not have.

Clear timing
------------

Let ``U`` be the rising edge of ``clk_ring`` at which the update is taken, and
``c1``, ``c2`` and so on the rising edges of ``clk`` after it. The update
flag toggles at ``U``. The first stage of its synchronizer takes it at ``c1``
and the second at ``c2``, so the flag is seen changed in the cycle from ``c2``
to ``c3``, and the shadow register takes the held values at ``c3``. The
capture is accepted when the synchronized flag and ring reset then stay
unchanged for three cycles. ``accept`` is high in the third of them, from
``c5`` to ``c6``, and the configuration loads and ``late`` clears at ``c6``.
When the first stage takes the flag one edge late, every step moves by one and
the clear comes at ``c7``.

A late symbol sets ``late`` at the edge that begins its release cycle ``R(n)``,
the edge at which ``dec_valid`` rises. The release that sets it is decided in
the cycle before, so a release in the accept cycle sets ``late`` at the clear's
edge and wins. The reference model's timing part gives ``late`` in any cycle
from the releases and the edges at which clears act, with the same rule.

The unreported window
---------------------

The update that carries ``late_clr`` loads the ring's copy of the status into
bits 15:8 at ``U``, as any update does. A symbol that leaves late after the
core sent that copy and before the clear's edge ``C`` is cleared without being
reported by it. Let ``s`` be the edge that sets ``late``, ``T`` the ``clk``
period and ``P`` the ``clk_ring`` period. In the worst case a handshake that
carries the old status starts at ``s``, and the new status waits for it. The
table gives each step with the synchronizers at their first edge and, as the
bound, one edge late.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - first edge
     - bound
   * - The ring copies the open handshake's holding register at the third
       (fourth) ``clk_ring`` edge after ``s``, the core sees the acknowledge
       two (three) ``clk`` edges later and toggles the request at the next edge.
     - 3P + 3T
     - 4P + 4T
   * - The ring copies the new status at the third (fourth) ``clk_ring`` edge
       after that toggle.
     - 3P
     - 4P
   * - From ``U`` to ``C``, the sixth (seventh) ``clk`` edge after ``U``.
     - 6T
     - 7T
   * - Window
     - 6P + 9T
     - 8P + 11T

An update on the same ``clk_ring`` edge as a copy loads the previous copy. A
status set more than ``8P + 4T`` before ``U`` is therefore in the copy that
``U`` loads, and one set at ``C`` or later survives the clear, so only a set
edge from ``C - (8P + 11T)`` to ``C - T`` can be lost. With ``clk`` at 150 MHz
and ``clk_ring`` at 25 MHz, ``P = 6T``, and the window holds at most 59 rising
edges of ``clk`` (393 ns), or 45 with every synchronizer at its first edge.
Eight of the window's ring periods come from the handshakes, so a slower ring
clock widens it eight times as much as its period grows. Without a handshake open
at ``s`` the first step is a single cycle, and the window is at most
``4P + 8T``, 32 edges.

The firmware sequence of the interface clears ``late`` only after a read has
shown it at 1. ``late`` is then 1 from before that read's copy until ``C``, so
a symbol in the window adds nothing that the read did not report. The same
steps bound the time after the clear until the ring's copy holds the cleared
status. A handshake open at ``C`` and the one that follows it end at most
``8P + 4T`` after ``C``, which is 59 cycles after ``U``, so the next read's
update must come at least ten ``clk_ring`` edges after the clear's update.

Resets
------

``rst_ring_n`` clears ring bit 7 and ``held_late_clr`` with the rest of the ring, so
the capture that the ring reset causes in the core takes ``late_clr`` at 0 and
clears nothing, and ``late`` returns to the ring with the status that the core
sends again after the release. ``rst_n`` clears ``late`` and ``shadow[7]`` and
keeps the ring. The capture after its release takes ``held_late_clr`` as it stands,
and with a 1 the accept clears ``late`` once more. That has no effect, since
``late`` is already 0 and the release queue stays empty until the accept,
because ``chip_ready`` is low until then. With both resets every one of these
bits is 0.

A core reset between ``U`` and ``C`` takes the place of the clear. A ring reset
between ``U`` and ``C`` cancels the clear when the synchronized ring reset
reaches the capture logic before the accept, since the core then captures the
reset values again, and otherwise comes too late to stop it. The clear adds no
register to a reset's path, so the minimum reset lengths of section Clocks,
resets and modes stay as they are.

Metal-only implementation
-------------------------

The change is made on release 1.3's routed database as make rebuilds it. The
base masks of release 1.3 are made, so the start must be exactly that layout.
Release 1.3's hand-off carries a digest of the shapes of each GDS layer, and
the stage stops unless the rebuilt start matches the digests on every layer.
The digest of a layer covers the top cell's own shapes on it and every
instance whose cell draws on it, by cell name and placement, so a cell moved by
one site changes every layer that the cell draws. Release 1.4's GDS is
compared with the same digests, and the layers that differ are the hand-off's
mask list.

No cell is added, removed, resized or moved, and the fillers stay in place.
Sixteen spare cells in five groups, found by query from the registers and
gates that they join, take the new logic and keep their names. The stage
writes the list of the spares that it used, and the checks that hold spares
to their rule read it, so the used cells are judged as logic and the other
1,514 of release 1.3's 1,530 spare cells as spares.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - group
     - cells
     - function
   * - ``spare_4_1``, beside the ring's bit 7
     - flop0, mux, nor0, inv0, nand0, inv1, buf
     - ``held_late_clr`` and its load enable, ring bit 7's load at an update,
       the clear's second buffer
   * - ``spare_3_2``, beside the shadow register
     - flop0
     - ``shadow[7]``
   * - ``spare_3_1``, beside accept's driver
     - nand0, buf
     - the clear, inverted, and its first buffer
   * - ``spare_5_1``, near the traceback's gate
     - inv0, nand0, buf
     - the gate's test enable, and the clear toward ``late``
   * - ``spare_6_0``, beside ``late``
     - a21oi, inv1, nor0
     - ``late``'s next state

Ring bit 7 stood with bits 6:4 behind the shift-only clock gate that
synthesis inferred. It moves to a leaf of the ring gate, which opens at shifts
and updates, with three sinks then, and loads 0 at an update through its scan
input: its scan enable becomes ``scan_en`` or the update, and its scan data is
held at 0 outside scan. Its data input and the wire of bit 8, which runs on
Metal5, stay as they were. ``held_late_clr`` takes the same leaf, four sinks,
with a spare multiplexer as its load enable from ``ring_shift`` inverted, the
input of the held gate's enable. ``shadow[7]`` takes the shadow gate's leaf,
which then carries its limit of eight sinks. Both new flops take the reset net
of their neighbours. ``held_late_clr`` joins chain 16 on ``clk_ring`` just
ahead of ring bit 7, and ``shadow[7]`` a ``clk`` chain just ahead of
``shadow[2]``, so there are still seventeen chains.

``accept`` arrives late in the cycle and about 0.7 mm from the traceback. The
clear is formed beside its driver, carried by two spare buffers, and enters
the traceback's unit gate through its test enable, which becomes ``scan_en``
or the clear. With ``scan_en`` at 0 that opens the gate exactly in the accept
cycle of a clear, as the RTL's enable does. A third buffer takes the clear on
to ``late``'s next state, which becomes ``(set | late) & (set | !clear)`` from
the output and the set inputs of the a21o that built ``set | late``, so the
wire of ``late`` itself, which runs on Metal5 to the ring, is kept.

Only the changed nets are routed. Every other signal net is made special for
the route, so that the router neither moves nor crosses its wires, and the
nets whose wires lie over a used pin on Metal1 or Metal2 are routed again with
the changed ones. A changed net whose wire stays below Metal5 keeps its new
wire on Metal2 to Metal4, and the stage stops if a changed net's wire above
Metal4 differs from the start's. Taps on nets that reach Metal5 were avoided
where another net carries the same value, because a new branch may join such
a net on its upper layers.
