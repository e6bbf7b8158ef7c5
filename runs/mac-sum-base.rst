MAC lane sum as a kept carry tree, routed
=========================================

This run (``mac-sum-base``) routes the RTL of commit 095750f, whose MAC
lanes add their product to their sum through a Brent-Kung carry tree with
kept nodes (section 13.5 of the specification), with the flow of commit
6e14d95, the same as run ``sram-lead-base``. Its stages were run by hand,
four threads to placement, three for the scan and tree stages and six for
routing, and only the checks that read the routed layout's timing and
electrical state were run on it (``signoff run --only
parasitics,slack,clocks,electrical``). It is not a whole sign-off.

Cause
-----

In run ``corner-rc-base`` 153 MAC endpoints missed setup, worst -0.758 ns
on a lane's sum. The 32-bit addition there came out of synthesis as a
carry chain about 35 gates deep, 7.7 ns of the 8.3 ns period in the
routed layout. Yosys maps the addition to a parallel-prefix tree, but the
ABC pass inside ``synth`` rewrites it for node count, and a hand-written
prefix adder without kept nodes went the same way. With its generate and
propagate nodes kept, the tree reaches the flow's ABC node by node.

Stages
------

A rehearsal of CI on a clean checkout of commit e464e39 placed the same
netlist on eight threads and gave the same figures as the four-thread
placement below (+0.004 ns, TNS 0, 2,306,517 um2); its ``make test``
passed in 1,665 s.

The table sets the two builds side by side. Both placed the same netlist
apart from the lane sum, with the SRAM lead modelled at placement.

=============================  =====================  =====================
Point                          sram-lead-base         mac-sum-base
=============================  =====================  =====================
Placed, WNS / TNS ns           -0.396 / -4.333        +0.004 / 0
Tree before repair, WNS ns     -1.003                 -1.149
Tree after repair, WNS / TNS   -0.403 / -48.02        -0.036 / -0.187
Global route, WNS / TNS        -1.110 / -1,065        -0.737 / -92.38
Routed, WNS / TNS ns           -0.695 / -206.3        -0.590 / -12.39
Failing endpoints, routed      1,004                  70
Hold, routed                   +0.010 ns (fast)       +0.004 ns (fast)
Clock-pin slew, typical        167.5 ps               148.3 ps
Area after global route, um2   2,495,095              2,484,455
=============================  =====================  =====================

The routed figures are the sign-off command's, on its own extraction.
The 70 failing endpoints are 6 in the sample buffer (worst -0.590 ns, the
read select through the west column's pockets), 44 in the trellis
(-0.383 ns) and 20 in the MAC array (-0.281 ns). No solver endpoint
misses, where the tap-register build had 720. The global route had no
overflow (18.71% of the resources used), the detailed route converged in
six iterations, and the antenna check on its wires found 123 nets over
the ratio, which two rounds of repair (211 diodes and 3 jumpers, then 10
diodes) cleared. The routing stage took 8,376 s on six threads.

Electrical misses
-----------------

The reserve at global route did not hold on the SRAM outputs. At the slow
corner 35 pins are over the slew limit (worst 2.917 ns against 2.507, at a
mouth buffer of the west column's third pocket) and 19 over capacitance,
led by the first sample SRAM's ``A_DOUT[39]`` at 86.4 fF against 64. The
routed wire from an SRAM's output pin to its first buffer comes out far
longer than the global route's estimate of it, so a buffer is needed at
each SRAM output pin before routing; this is not yet in the flow.

Not run
-------

DRC, LVS, antennas, power, IR, equivalence, gate simulation and the
function checks were not run on this layout. The clocks check failed only
on the pending row for the clock-pin slew, which this layout no longer
needs.
