Gate-level power
================

``make power`` ran on the final netlist and extracted wires of the layout of
commit 62ff137, with the bench of commit 55770cc. Each workload's activity
comes from the routed netlist in the testbench, without cell delays, over the
window that the specification gives (section Power measurement). The powers
are the standard cells' at the typical corner, and the SRAMs are not counted.
The whole target took 19 minutes with four threads, 12 of them in compiling the
gate-level simulation.

::

    workload  window       cycles  sequential  combinational    clock    cells  annotated
                                           mW             mW       mW       mW
    full      workload      11441      31.652         19.008   14.164   64.824     100.0%
    half      workload55    11441       2.438          1.697    4.613    8.749     100.0%
    idle      idle           3000       0.212          0.128    2.426    2.766     100.0%

    check             measured     limit  result
    idle / full          4.27%   <=  15%  PASS
    half / full         13.50%   <=  40%  PASS
    gated flops         99.80%   >=  90%  PASS

Of the 16,745 flops, 16,712 are clocked through one of the 179 clock gates.
The 33 others are the synchronizers and handshake registers of the ring
crossing, 11 registers of the traceback's release queue and the two reset
synchronizers. At idle 2.37 of the 2.77 mW go to the 132 buffers of the
ungated clock trunk, which runs from ``clk`` to the 14 coarse gates, the
ungated flops and the six SRAM clock pins. The gates themselves take 0.03 mW.
In the idle activity exactly the 33 ungated flops see clock edges.

The same measurement on the layout before the ECO gave the same ratios to
0.01 points. A zero-delay simulation leaves out glitch power, which is largest
at full load, so both ratios err on the safe side. Only the typical corner was
measured.
