Second mutant run
=================

The first mutant run left eight survivors in the control draw, 12 of 20 caught
against a bar of 14. Each of them was read against the RTL and then simulated,
as the sign-off's mutated netlist of the RTL of commit 11b5b14, beside the
unmutated block in one testbench, with the ports of both compared on every edge
of either clock. The traffic was random within what the interface allows:
packets of 0 to 40 symbols with and without a cut symbol, ended by
``chip_last`` or by a tap, chips offered every cycle or 13 and 14 cycles apart
with stalls of up to 400 cycles, random ring writes and status reads, and core
and ring resets of the minimum length and longer. Half of the resets were
asserted with their own clock stopped, which was restarted before the release.
Six seeds of 20 ms were run for each survivor, each with about 1,250 packets,
18,000 decided symbols, 200 core resets and 400 ring resets. For
``first_valid`` and ``take_tap`` a further 1,000 core resets were placed in a
cycle in which the register is high, half of them with ``clk`` stopped.

No port differed for seven of the survivors. For the status acknowledge the
ring's status read back differed, but only in when the ring's copy follows a
reset. A ring reset asserted while ``clk_ring`` is stopped lets the core finish
one handshake against the old acknowledge flag, which inverts the phase of the
handshake. A later core reset then either brings the cleared status to the ring
inside the reset or leaves the old copy until the first handshake after the
release. The interface allows both, since the ring keeps its copy until a
handshake brings the cleared status, and the unmutated block shows either one,
depending on the phase.

===================================  ================================================
survivor                             why no test at the ports can see it
===================================  ================================================
``u_config_ring.acknowledge`` never  changes only the handshake's phase, so only when
reset                                the ring's copy follows a reset, which the
                                     interface leaves open
traceback ``unit_enable`` stuck at   every register behind the gate holds its value
1                                    in the cycles in which the gate would close, so
                                     only clock power changes
quarter 2 gate enable of             at 11 Mb/s the gate already opens whenever a
``acs_bank`` stuck at 1              register behind it changes. At 5.5 Mb/s it clears
                                     the running valid bits of states 32 to 47, which
                                     the rate's state mask hides and the next first
                                     group reloads
``first_valid``, ``take_tap`` never  the first ``clk`` edge always comes while the
reset                                reset synchronizer still holds the core, and
                                     loads 0. At that edge ``first_valid`` only loads
                                     the second search level's data registers, which
                                     every search reloads before use, and
                                     ``take_tap`` writes tap index 0, which no tap
                                     register takes
queue entry 27 codeword loaded at    its allocation and the packet-end mark both come
every entry clock                    before its fill, which overwrites the codeword
queue entry 27 rate loaded at every  at its fill and at the mark the symbol rate still
entry clock                          belongs to the entry's own packet. An ordinary
                                     fill comes 80 cycles after symbol n + 16 of that
                                     packet, before any later symbol, and the final
                                     traceback's last fill at most 33 cycles after its
                                     start, while the next packet's first symbol comes
                                     at least 48 cycles after that start
``trace_symbol`` next value          the flag toggles on each of the 41 edges between
inverted                             its load and the one cycle that reads it, an odd
                                     number, and the age count keeps the traceback's
                                     clock running in between
===================================  ================================================

The first run record counted ``trace_symbol`` among the queue fields. It is the
traceback's start flag, and the reason is its fixed toggle count.

The survivors over all modules were run in the same way for two seeds of 10 ms,
and none changed a port. Two of them, 22 and 27, shift the clamp compare of one
codeword in lane 1 by a few units, so only a case whose candidates for that
codeword sit at the edge of the clamp could show them. No current case has one.

The sign-off then ran with the bench that adds the idle and 5.5 Mb/s power
windows to the ``rate55`` run.

=============  ========================  ==========================
draw           whole sign-off, 88268c7   bench with power windows
=============  ========================  ==========================
all modules    26 of 30 (bar 26)         26 of 30 (bar 26)
control        12 of 20 (bar 14)         12 of 20 (bar 14)
=============  ========================  ==========================

::

   OPEN  mutants      1 of 2 items passed, 556 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

The control bar stays unmet and remains in ``signoff/pending``. Seven of the
eight survivors change no output under any input that the interface allows, but
the proof that would replace them ends without a verdict on a block of this
size. The eighth changes only behaviour that the interface leaves free.
