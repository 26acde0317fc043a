=====================================
cck_rsse interface
=====================================

Design
======

``cck_rsse`` takes the channel taps and the chips of each packet on one
valid/ready port at the west edge. It gives a tentative decision at the west
edge for every complete symbol of a packet with ``tent_off`` at 0, and the
decided bits of every complete symbol at the east edge.
Rate, scaling and a switch for the tentative decisions are set through a
daisy-chained register ring at the north edge, which also returns two status fields. Clocks, resets and scan ports are
at the south edge. The ring runs on ``clk_ring`` and everything else on ``clk``,
and the two clocks are asynchronous.

The values carried by the data ports follow the cck_rsse specification, section
Arithmetic. Cycle numbers in this document are for two lanes, the design's
value (cck_rsse specification, section Size).

Cycles
------

A cycle is one period of ``clk``. A signal is high in a cycle when it is high
during that period, and the receiving side samples it at the rising edge that
ends the cycle. A transfer takes place in a cycle in which ``chip_valid`` and
``chip_ready`` are both high. ``L(n)`` is the cycle in which the eighth chip of
symbol ``n`` transfers.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 7 12 9 46

   * - port
     - dir
     - width
     - edge
     - clock
     - reset
     - function
   * - ``clk``
     - in
     - 1
     - south
     -
     -
     - core clock, 150 MHz, 25 MHz in scan shift
   * - ``clk_ring``
     - in
     - 1
     - south
     -
     -
     - ring clock, at most 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     -
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - south
     - asynchronous
     -
     - ring reset, active low
   * - ``chip_valid``
     - in
     - 1
     - west
     - ``clk``
     -
     - the sender offers a transfer
   * - ``chip_ready``
     - out
     - 1
     - west
     - ``clk``
     - 0
     - the block takes a transfer
   * - ``chip_i``, ``chip_q``
     - in
     - 10 each
     - west
     - ``clk``
     -
     - two's complement I and Q of a chip or a tap
   * - ``chip_tap``
     - in
     - 1
     - west
     - ``clk``
     -
     - the transfer is a channel tap
   * - ``chip_last``
     - in
     - 1
     - west
     - ``clk``
     -
     - the transfer is the last chip of its packet
   * - ``tent_valid``
     - out
     - 1
     - west
     - ``clk``
     - 0
     - one cycle for every complete symbol of a packet with ``tent_off`` at 0
   * - ``tent_data``
     - out
     - 8
     - west
     - ``clk``
     - 0
     - best state and its phase
   * - ``dec_valid``
     - out
     - 1
     - east
     - ``clk``
     - 0
     - one cycle for every decided symbol
   * - ``dec_data``
     - out
     - 8
     - east
     - ``clk``
     - 0
     - decided bits, ``dec_data[i]`` is ``d_i``
   * - ``dec_last``
     - out
     - 1
     - east
     - ``clk``
     - 0
     - high with the last symbol of a packet
   * - ``ring_din``
     - in
     - 1
     - north
     - ``clk_ring``
     -
     - serial data into ring bit 15
   * - ``ring_shift``
     - in
     - 1
     - north
     - ``clk_ring``
     -
     - shift the ring by one bit
   * - ``ring_upd``
     - in
     - 1
     - north
     - ``clk_ring``
     -
     - update the held configuration and load the status
   * - ``ring_dout``
     - out
     - 1
     - north
     - ``clk_ring``
     - 0
     - ring bit 0
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     -
     - scan shift, holds the clock gates open
   * - ``scan_in``
     - in
     - 17
     - south
     - ``clk``, bit 16 ``clk_ring``
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 17
     - south
     - ``clk``, bit 16 ``clk_ring``
     - last flop of the chain
     - chain outputs

Output reset values are reached as soon as the reset of the output's clock
domain asserts. ``ring_dout`` takes its value under ``rst_ring_n`` and is not
affected by ``rst_n``.

Chip port
=========

Transfers and packets
---------------------

A packet is nine tap transfers (``chip_tap`` = 1), h0 to h8 in order, followed
by its chip transfers (``chip_tap`` = 0), eight to a symbol with chip 0 first.
The last chip of the packet has ``chip_last`` = 1. ``chip_i`` and ``chip_q``
carry the 10-bit value of the tap or chip, which the block scales as in the
cck_rsse specification, section Arithmetic, Input scaling.

The packet uses the ring values that the core holds in the cycle of its first
tap, and it keeps them through its traceback and the release of its last
symbol. ``chip_ready`` follows from the port phase, the symbol pacing and the
reset state alone, so it never waits for ``chip_valid``. The block takes
nothing in a cycle with ``chip_ready`` low, and a sender that holds its
transfer until ``chip_ready`` is high loses nothing.

Port phases
-----------

The port is in one of four phases. After ``rst_n`` it is idle.

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - phase
     - ``chip_ready``
     - a tap
     - a chip
   * - idle
     - 1
     - starts a packet as h0
     - taken and discarded
   * - taps
     - 1
     - the next tap, and the ninth starts the build phase
     - taken and discarded
   * - build
     - 0
     - not taken
     - not taken
   * - chips
     - 1, except while the pacing holds the eighth chip of a symbol
     - ends the packet and starts the next as h0
     - joins the current symbol

The taps phase follows a packet's first tap, the build phase its ninth tap,
and the chips phase the build phase from cycle ``B0 + 80``.

A packet ends with ``chip_last`` on a chip in the chips phase or with a tap in
the chips phase, and nothing else ends it. When the ending transfer is the
eighth chip of a symbol, that symbol is the packet's last. Otherwise the chips
of the incomplete symbol are discarded, and the last complete symbol, if any,
is the packet's last. ``chip_last`` on a tap has no effect. After ``chip_last`` the port is idle.

A packet that ends with no complete symbol gives no tentative decision, no
decided bits and no count in the status field ``packets``.

Build phase
-----------

The build phase begins in cycle ``T9 + 1``, where ``T9`` is the cycle of the
ninth tap. The tail builder starts in cycle

``B0 = max(T9 + 1, L + 41)``

where ``L`` is the cycle of the eighth chip of the most recent symbol of any
packet since ``rst_n``. The survivors take the packet's start state in cycle
``B0``. ``chip_ready`` is low from cycle ``T9 + 1`` and high again from cycle
``B0 + 80``. With no symbol since ``rst_n``, or with ``L + 41`` at most
``T9 + 1``, it is low for exactly 80 cycles.

Symbol pacing
-------------

The eighth chip of a symbol transfers no sooner than cycle ``L(n-1) + 104``,
where ``n-1`` is the previous symbol of the same packet or of an earlier one.
Once seven chips of a symbol are held, ``chip_ready`` is low until cycle
``L(n-1) + 104`` and high from that cycle. Chips at 11 Mchip/s come 13 or 14
cycles apart, so eight of them span at least 104 cycles and the port never
holds them back.

After reset
-----------

``chip_ready`` is low while ``rst_n`` is low, while the core's reset
synchronizer holds the core in reset, and until the core has accepted a capture
of the ring's values. With the release of ``rst_n`` at least 1 ns before a
rising edge of ``clk`` and no ring update in flight and ``rst_ring_n`` high
for at least four ``clk_ring`` periods before it, ``chip_ready`` is high
from the seventh rising edge after the release, so the first transfer can take
place in the cycle that ends with the eighth. A ring update or a ring reset during this time restarts
the capture (see Crossing between the clocks), and ``chip_ready`` rises later.

Tentative decisions
===================

For every complete symbol ``n`` of a packet whose ``tent_off`` is 0,
``tent_valid`` is high for exactly one cycle, cycle ``L(n) + 44``. In that cycle ``tent_data[5:0]`` is the best state after
the symbol, which is the codeword that the best survivor took in it, and
``tent_data[7:6]`` is that survivor's absolute phase in quarter turns. The best
state is defined in the cck_rsse specification, section Arithmetic,
Compare-select. At 5.5 Mb/s ``tent_data[5:0]`` is 4, 6, 12 or 14.

``tent_data`` holds its value between pulses. Pulses are at least 104 cycles
apart, and an incomplete symbol gives none.

A packet's ``tent_off`` is the value that the core holds in the cycle of its
first tap. It applies to every complete symbol of that packet, whatever the
core holds when the symbol's pulse is due, so the pulse of a symbol in cycle
``L(n) + 44`` follows its own packet even when the next packet's first tap
transfers in the cycle after the transfer that ends the packet, whether that is
a chip with ``chip_last`` or a tap in the chips phase. A packet whose
``tent_off`` is 1 gives no ``tent_valid`` pulse for any of its symbols. Every
other output, the decided bits and their cycles included, is the same as with
``tent_off`` at 0, and the packet is counted in ``packets`` and ``late`` as
usual. ``tent_data`` changes only in a cycle with ``tent_valid`` high, so such a
packet leaves it at the value of the most recent pulse of any packet, or at 0
if no pulse has come since ``rst_n``.

After ``rst_n`` the core takes ``tent_off`` from the ring's held value, with
the other fields, before ``chip_ready`` rises, so a ring that holds 1 silences
the first packet after the reset too. After ``rst_ring_n`` alone the core takes
the reset value 0 by the rule of section Crossing between the clocks, while a
packet already taken keeps its own value.

``tent_off`` belongs to release 1.2. In release 1.1 bit 6 is spare and every
complete symbol gives a pulse.

Decided bits
============

Every complete symbol leaves exactly once, in order, with ``dec_valid`` high for
one cycle. Symbol ``n`` leaves in cycle

``R(n) = max(L(n) + 1850, ready(n), R(n-1) + 1)``

where ``R(n-1)`` is the release of the previous symbol of any packet. In that
cycle ``dec_data[i]`` is bit ``d_i`` of the symbol, ``d0`` being first in time
(cck_rsse specification, section Arithmetic, Differential decoding). At
5.5 Mb/s ``dec_data[7:4]`` is 0. ``dec_last`` is high with ``dec_valid`` for a
packet's last symbol. ``dec_data`` and ``dec_last`` hold their values between
pulses. The east port has no ready signal, so the receiver takes every
pulse.

A symbol is ready after its traceback.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - symbol
     - ``ready(n)``
   * - symbol ``n + 16`` of the same packet exists
     - ``L(n + 16) + 80``
   * - one of the last 16 symbols of a packet, ``k`` places below the last
       (``k`` = 0 for the last)
     - ``S + 2k + 3``, with ``S = max(E + 2, Llast + 80)``

``E`` is the cycle of the transfer that ended the packet and ``Llast`` the
eighth chip of its last complete symbol. ``S`` is the start of the packet's
final traceback, which begins at the best state of the last complete symbol.

A symbol is on time when ``R(n) = L(n) + 1850``. This holds for symbol ``n``
whenever ``L(n + 16) - L(n)`` is at most 1,770, and for the last symbols of a
packet whenever ``S + 2k + 3`` is at most ``L(n) + 1850``. Nominal 11 Mchip/s
pacing leaves about 24 cycles for stalls. A symbol beyond these limits leaves
late, by the same formula, and sets the status bit ``late``. The order of
symbols never changes. The release queue holds 32 symbols and never fills at
the accepted pacing.

Ring registers
==============

Shift and update
----------------

The ring is a 16-bit shift register on ``clk_ring``, with a held copy of its
configuration bits. On each rising edge of ``clk_ring`` outside ring reset it
does one of the following.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``ring_shift``
     - ``ring_upd``
     - action
   * - 1
     - either
     - Shift. Bit 15 takes ``ring_din`` and bit ``i`` takes bit ``i + 1``.
   * - 0
     - 1
     - Update. The held configuration takes bits 7:0 (6:0 in releases 1.2 and
       1.3, 5:0 in release 1.1), bit 7 takes 0 (release 1.4), and bits 15:8
       take the ring's copy of the status.
   * - 0
     - 0
     - None.

``ring_dout`` always shows bit 0. Bits therefore leave in the order 0 to 15, and
after 16 shifts the first bit shifted in sits in bit 0. An update leaves bits
6:0 as they are, so it applies again whatever configuration the register holds.
From release 1.4 it sets bit 7 to 0, so an update repeated without new shifts
clears nothing, and bit 7 reads back 0 after any update. Bits 6:0 shifted out are the bits last
shifted in. They are neither the held configuration nor the values of a packet
in progress, so bit 6 read back shows the core's ``tent_off`` only if an update
followed the last shift.

To write a configuration, 16 bits are shifted in with ``rate`` first, then an
update is given. To read the status, an update is given and 16 bits are
shifted out. Bit 0 is on ``ring_dout`` before the first shift and bit ``i``
after the ``i``-th. A read and a write combine as update, 16 shifts, update.
Section Clearing late gives the sequence that clears ``late``.

Fields
------

=====  ============  =====  ==================================================
bits   field         reset  function
=====  ============  =====  ==================================================
0      ``rate``      0      0 for 11 Mb/s, 1 for 5.5 Mb/s
2:1    ``in_shift``  1      input scale
5:3    ``amp_exp``   5      main path amplitude exponent
6      ``tent_off``  0      1: a packet that starts while the core holds 1
                            gives no ``tent_valid`` pulse (release 1.2;
                            spare in release 1.1)
7      ``late_clr``  0      1: the update clears ``late`` when the core takes
                            its values (release 1.4; spare up to release
                            1.3). The update leaves 0 in the ring bit.
14:8   ``packets``   0      status: packets ended with at least one complete
                            symbol since ``rst_n``, modulo 128, counted in
                            the core from cycle ``E + 2``
15     ``late``      0      status: a symbol has left after its due cycle
                            ``L(n) + 1850`` since ``rst_n`` or the last clear
=====  ============  =====  ==================================================

Firmware written for release 1.1 must write 0 to bit 6, since a 1 there now
stops the tentative decisions. Firmware written for an earlier release must
write 0 to bit 7, since a 1 there now clears ``late``. ``rst_ring_n`` sets the
shift register and the held configuration to the reset values, so ring bit 7
and the held ``late_clr`` are 0 after it. Bits 15:8 shifted in have no effect,
because the next update overwrites them. The meaning of ``in_shift`` and
``amp_exp`` is given in the cck_rsse specification, section Arithmetic.

Clearing late
-------------

``late`` is sticky. From release 1.4 the firmware can clear it between
measurement intervals through ``late_clr``, without ``rst_n`` and without
disturbing a packet. The following sequence loses no report.

1. Read. Give an update, then shift 16 bits out while shifting in the current
   configuration in bits 6:0 and 0 in bit 7. ``late`` is bit 15, the last bit
   out.
2. Clear, only when ``late`` read 1. Shift in 16 bits with the current
   configuration in bits 6:0 and 1 in bit 7, then give an update. The
   configuration fields take the values that they already hold, and
   ``late`` is cleared as section Late clear to the core describes.

``late`` stays 1 in the core from the read's copy up to the clear, so every
symbol that leaves late before the clear falls in the interval that the read
reported as late, and every symbol that leaves late at the clear's edge or
after it sets ``late`` again for the next interval. The next read's update must
come at least 10 rising edges of ``clk_ring`` after the clear's update, or it
may still show the ``late`` from before the clear.

Bit 7 must be 0 in the bits that the read shifts in. With a 1 there, the next
read's update would clear ``late`` whatever that read shows, and a symbol that
leaves late in the window given in section Late clear to the core would be
cleared without ever being reported.

Crossing between the clocks
===========================

Configuration to the core
-------------------------

An update toggles a flag on ``clk_ring``, which crosses to ``clk`` through a
two-stage synchronizer. The core captures the held configuration into a shadow
register when the synchronized flag changes, when the synchronized ring reset
changes, and when the core leaves reset. It accepts the capture once the
synchronized flag and ring reset have stayed unchanged for three more cycles,
and otherwise captures again. The core's configuration changes only at an
accepted capture, and then in all fields at once, so a packet never sees a
mixed setting.

Let ``U`` be the rising edge of ``clk_ring`` at which the update is taken. The
core takes the new values at the sixth rising edge of ``clk`` after ``U``, or
at the seventh when the update flag's first synchronizer stage takes the flag
one edge late. A packet whose first tap transfers in the cycle that begins at
that edge or later uses the new values, and one whose first tap transfers
earlier uses the old values, whole.

Let ``A`` be the cycle in which ``rst_ring_n`` asserts. A packet whose first
tap transfers in cycle ``A + 12`` or later, and before the first update taken
after the release, uses the reset values. A packet whose first tap transfers
from cycle ``A`` up to ``A + 11`` uses, whole, either the reset values or the
values that the rules for updates give, including those of an update taken in
the 12 cycles before ``A``, which the ring has lost. This rule takes precedence
over the rule for updates.

Status to the ring
------------------

The core copies its status (``late`` and ``packets``) into a holding register
and toggles a request flag. The ring side synchronizes the request, copies the
holding register when the request differs from its acknowledge flag, and then
sets the acknowledge flag to the request. The core synchronizes the acknowledge
and changes the holding register only when the two flags agree. The ring's
copy is therefore always one status that the core held, never older than one
handshake, and an update loads that copy into bits 15:8. When a copy and an
update fall on the same edge of ``clk_ring``, the update loads either the
previous or the new copy, whole.

A handshake starts at a rising edge of ``clk`` at which the request flag
toggles. The ring copies the holding register at the third (fourth) rising
edge of ``clk_ring`` after that edge, and the core sees the acknowledge two
(three) rising edges of ``clk`` after the copy, the later edges applying when
a synchronizer takes its flag one edge late. While ``rst_ring_n`` is low and
until the second rising edge of ``clk_ring`` after its release, the ring's request
synchronizer is held in reset, so a handshake that starts then is copied at
the fifth rising edge after the release. The request flag, the holding register and
the core's acknowledge synchronizer are cleared by ``rst_ring_n`` and kept
through ``rst_n``. The core starts no handshake while it is in reset, and
starts one at the fourth rising edge of ``clk`` after the release of
``rst_n``, or as soon as an open handshake has been acknowledged.

``clk_ring`` may stop between ring accesses. After it restarts, the ring's copy
of the status is current again at most eight ``clk_ring`` periods and four
``clk`` cycles later.

The ring's copy after a reset is as follows, with both clocks running from the
release on.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - ring's copy of the status
   * - ``rst_n`` alone
     - From the assertion until the first handshake after the release, the
       copy holds its value, or takes the holding register's value by a
       handshake that was open at the assertion. That value is a status that
       the core held before the reset. The first handshake after the release
       brings the cleared status (``late`` 0, ``packets`` 0), and the copy
       holds it from the eighth rising edge of ``clk_ring`` after the
       release at the latest.
   * - ``rst_ring_n`` alone
     - 0 from the assertion. A handshake open at the assertion is lost. The
       core sends its status again after the release, and the copy holds the
       core's status from the sixth rising edge of ``clk_ring`` after the
       release at the latest.
   * - both
     - 0 from the first assertion, and 0 after both releases, since the
       cleared status is 0.

A core reset asserted within a setup time of the ``clk`` edge at which a
handshake starts can leave the holding register with bits from before and
after the reset, as at any register that samples a value while its reset
asserts. The ring may then read that value until the first handshake after the
release.

Late clear to the core
----------------------

An update with ``late_clr`` at 1 clears ``late`` at the rising edge of ``clk``
at which the core takes the update's values. With ``U`` the rising edge of
``clk_ring`` at which the update is taken, as in section Configuration to the
core, that is the sixth rising edge of ``clk`` after ``U``, or the seventh when
the update flag's synchronizer takes the flag one edge late. The clear acts
while a packet is in progress and while the block is idle alike. ``packets``,
``tent_off``, the rates, the decided bits and every other output are the same
as without the clear.

A symbol that leaves late sets ``late`` at the rising edge of ``clk`` that
begins its cycle ``R(n)``. When that edge is the clear's edge, the set wins and
``late`` stays 1.

The update that carries ``late_clr`` loads the ring's copy of the status into
bits 15:8 as any update does, so 16 shifts after it show ``late`` as it was
before the clear. A symbol that leaves late after the core sent that copy and
before the clear's edge is cleared without being reported. With ``clk`` at
150 MHz and ``clk_ring`` at 25 MHz, six ``clk`` cycles to a ``clk_ring``
cycle, only a symbol whose cycle ``R(n)`` begins at one of the last 59 rising
edges of ``clk`` before the clear's edge can be lost in this way (cck_rsse
specification, section Late clear (release 1.4)). The sequence of section
Clearing late clears only a ``late`` that already reads 1, so no report is lost,
provided that ``rst_n`` does not assert between the read's update and the
clear's update. A core reset in between clears ``late`` itself, and the clear
would then remove a late symbol of the traffic after the reset. After ``rst_n``
the firmware starts again from step 1, with the read's update at least 8
rising edges of ``clk_ring`` after the release, since an earlier read can
still show the status from before the reset.

After a clear the ring's copy of the status shows the cleared ``late`` once the
status handshake has carried it, at the latest 59 ``clk`` cycles after ``U``.

The resets act on a clear as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect on ``late`` and ``late_clr``
   * - ``rst_n`` alone
     - ``late`` is 0 from the assertion. Ring bit 7 and the held ``late_clr``
       are kept. The core captures the held values after the release, and a
       held ``late_clr`` at 1 clears ``late`` again at the accept. That has no
       effect, since ``late`` is 0 and no symbol can leave before the accept.
   * - ``rst_ring_n`` alone
     - Ring bit 7 and the held ``late_clr`` are 0 from the assertion, and the
       core recaptures the reset values with ``late_clr`` at 0, so ``late`` is
       kept. The core sends it to the ring again after the release, as section
       Status to the ring gives.
   * - both
     - ``late``, ring bit 7 and the held ``late_clr`` are 0.
   * - ``rst_n`` between ``U`` and the clear's edge
     - The reset clears ``late``, and the capture after the release repeats
       the clear with no effect.
   * - ``rst_ring_n`` between ``U`` and the clear's edge
     - The clear acts at its edge or is cancelled, and the outcome is free. A
       ring reset asserted after the clear's edge leaves it done.

Resets
======

Each reset asserts asynchronously and is released through a two-stage reset
synchronizer on its own clock, and ``rst_ring_n`` also through one on ``clk``
for the core's side of the status handshake. Both clocks must run while either
reset is released.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum length
     - effect alone
   * - ``rst_n``
     - 2 ``clk`` cycles
     - Clears the core. Open packets, survivors, tracebacks, the release queue
       and the status are cleared, the outputs go low, ``chip_ready`` goes low
       and the port becomes idle. The ring keeps its shift register, its held
       configuration and its copy of the status.
   * - ``rst_ring_n``
     - 2 ``clk_ring`` cycles
     - Restores the ring's reset values. The core keeps running and recaptures
       the reset values. Packets in flight are not disturbed, because each
       keeps the values of its first tap. No shift or update is taken while
       the reset is low or at the first two rising edges of ``clk_ring`` after
       its release.

The table gives what a reset does to work in flight. With both resets low the
block is cleared in both domains, the core captures the reset values, and the
order of the two releases is free.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - in flight
     - ``rst_n``
     - ``rst_ring_n``
   * - transfer on the chip port
     - Not taken. The packet is lost and none of its symbols gives output, even
       when the sender saw ``chip_ready`` high in the cycle of the assertion.
     - Taken as usual.
   * - symbols in the lanes, the traceback or the release queue
     - Lost, with no ``tent_`` or ``dec_`` output.
     - Completed with the values of their packet.
   * - ring shift
     - Completed.
     - Lost. The register holds the reset values.
   * - ring update
     - Taken by the ring. The core captures the held values after it leaves
       reset.
     - Lost or taken, and the held configuration ends at the reset values
       either way.
   * - capture in the core
     - Restarted after the release, ``chip_ready`` low until accepted.
     - Restarted, and the reset values are accepted.
   * - status handshake
     - Completed with the value that the core held. The core's status is
       cleared, and the first handshake after the release brings it.
     - Lost. The ring's copy is cleared to 0, and the core's status returns
       with the first handshake after the release.
   * - late clear between ``U`` and its edge
     - Replaced by the reset, which clears ``late``.
     - Done or cancelled, and the outcome is free.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a tap or chip offered in the build phase, while the tail builder runs
     - Not taken until ``chip_ready`` rises in cycle ``B0 + 80``.
   * - the eighth chip of a symbol offered before ``L(n-1) + 104``
     - Not taken until that cycle.
   * - a tap offered while seven chips are held and the pacing holds
       ``chip_ready`` low
     - Not taken until ``L(n-1) + 104``. It then ends the packet and the seven
       chips are discarded.
   * - a tap while a packet is open
     - In the taps phase it is the next tap. In the chips phase it ends the
       packet, discards any incomplete symbol and starts the next packet as h0.
   * - ``chip_last`` and a tap in one transfer
     - ``chip_last`` has no effect, and the tap acts as its phase says.
   * - ``chip_last`` on a chip that does not complete a symbol
     - The packet ends, the incomplete symbol is discarded, and the final
       traceback starts from the last complete symbol.
   * - a packet with no complete symbol
     - No output and no count. The next packet starts as usual.
   * - decision memory writes and traceback reads
     - They never meet in one cycle at the accepted pacing, and the RTL asserts
       this. No priority applies.
   * - tail builder writes and the lanes' tail reads
     - They never meet, because ``B0`` comes after the previous packet's last
       symbol has left the lanes.
   * - a ring update and a packet's first tap
     - New values from the cycle that begins at the sixth (seventh) rising
       edge of ``clk`` after ``U``, old values before it, whole.
   * - ``ring_shift`` and ``ring_upd`` on one edge
     - Shift only. No update is taken.
   * - two updates before one first tap
     - The core ends with the later values. A first tap from the cycle that
       begins at the sixth (seventh) rising edge of ``clk`` after the later
       update's ``U`` uses them, and an earlier tap gets the old or the first
       values, whole.
   * - ``rst_ring_n`` and a packet's first tap
     - Either the previous values or the reset values, whole, for a first tap
       before ``A + 12``. The order is free.
   * - an update and then ``rst_ring_n`` within 12 core cycles, and a packet's
       first tap
     - Before ``A + 12`` the old, the new or the reset values, whole. From
       ``A + 12`` the reset values.
   * - a status change while a handshake is open
     - The holding register waits for the acknowledge. The ring receives the
       newest status with the next handshake.
   * - a status copy and a ring update on one edge
     - The update loads either the previous or the new copy, whole.
   * - a late symbol and a late clear on one ``clk`` edge
     - The set wins, and ``late`` stays 1.
   * - an update with ``late_clr`` at 1 and a later update
     - The clear acts at its own edge. The later update carries ``late_clr``
       at 0 when no shift came between. After ``k`` shifts bit 7 holds the
       former bit ``7 + k``, which for ``k`` up to 8 is a bit of the status
       that the first update loaded, so the firmware shifts in a whole 16-bit
       word before every update.

Test mode and scan
==================

=========  =============  ===========  ============================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  ============================================
func       0              0            ``clk`` 150 MHz, ``clk_ring`` 25 MHz
shift      1              1            ``clk`` 25 MHz, ``clk_ring`` 25 MHz
=========  =============  ===========  ============================================

There are 17 scan chains. Chains 0 to 15 run on ``clk`` and chain 16 on
``clk_ring``, and no chain mixes the clocks. Chain ``i`` enters at
``scan_in[i]`` and leaves at ``scan_out[i]``. With ``scan_en`` high every clock
gate is held open through its test enable, so every scan flop shifts on each
edge of its clock.

With ``test_mode`` high each reset synchronizer passes its reset port straight
through, so ``rst_n`` and ``rst_ring_n`` act directly on their domains and a
value shifting through a synchronizer's flops never resets the design. Both
reset ports must therefore stay high while the chains shift. The functional
outputs are not defined in shift mode.

Releases
========

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - release
     - behaviour at the ports
   * - 1.0, 1.1
     - As this document describes, with ring bits 7:6 spare, so every complete
       symbol gives a tentative decision.
   * - 1.2, 1.3
     - Ring bit 6 is ``tent_off``. A packet whose first tap transfers while the
       core holds ``tent_off`` at 1 gives no ``tent_valid`` pulse, and all other outputs are those of release 1.1. The
       pins, the other fields and every cycle number are unchanged. Ring bit 7
       is spare.
   * - 1.4
     - Ring bit 7 is ``late_clr``. An update with bit 7 at 1 clears ``late``
       when the core takes its values, and every update leaves 0 in bit 7. The
       pins, the other fields, every other output and every cycle number are
       those of release 1.2.
