Long clock leaves and the typical corner's clock-pin slew
=========================================================

This run (``clock-slew-base``) builds the tree of the base revision afresh
on the scan database of run ``mac-sum-base`` (RTL of commit 095750f), with
the tree stage of this commit run by hand on three threads. It stops at the
tree stage. The clock-pin slews below were read at the slow and typical
corners on placement parasitics and, in a session of their own, on a global
route of the tree stage's database (the routing stage's layers and
adjustments, without pin access).

Cause
-----

The routed layout of run ``mac-sum-base`` read 148.3 ps of clock-pin slew
at the typical corner against the limit of 150 ps, on
``u_chol.tap_value[11]``. Its leaf, ``clkbuf_3_6_0_u_chol.arrived_clk``,
drives seven solver registers spread over 1.9 mm (the registers sit with
the logic that reads them). The tree builder ends the branches of such a
small gated tree a few levels below the gate and wires the registers to the
last buffer wherever they lie, and ``repair_design`` does not touch clock
nets: with ``set_max_transition 0.2 -clock_path`` set on the tree of run
``mac-sum-base``, it left the worst pin at 330.6 ps at the slow corner. The
other long leaves are alike: a buffer 600 um away from four trellis
registers that lie together (``u_trellis.alpha_clk_regs``), and sample
capture words, ``u_out.rd_sel_q2`` and the MAC array's ``mf_clk`` with
loads 700 to 1,300 um apart.

Fix
---

The tree stage now splits every clock net with a register clock pin over
130 ps at the slow corner (placement parasitics) at the widest gaps
between its loads, until no group spans more than 250 um. Every group away
from the driver gets a copy of the driver at its centre on the same input,
and a driver far from its nearest group moves to it. On this netlist 13
nets were split, with 18 copies and 5 moved drivers, in one round. The
target and the slow to typical ratio (1.13 at the lowest, against 1.54 for
the buffer alone) are derived in section 13.7 of the specification.

The clock report (``scripts/clock_report.tcl``) now lists the worst clock
pins with their leaf's driver, loads and span. Run alone, it reads the tree
at the typical corner and fails on a pin over 150 ps. On the tree of run
``mac-sum-base`` it fails as it should::

    [INFO FLW-0091] worst clock pin slew 266.3 ps at u_chol.tap_value[11]$_DFF_P_/CLK
    [ERROR FLW-0092] 40 clock pins over 150 ps

On the extracted layout of run ``mac-sum-base`` it reads 148.3 ps on
``u_chol.tap_value[11]``, the sign-off command's figure. ``make
clock-slew-fault`` gives it a limit of 100 ps on the new tree, where it
fails on 4 pins.

Results
-------

The table compares the tree of run ``mac-sum-base`` with this one, on the
same scan database.

====================================  ====================  ====================
Item                                  mac-sum-base          clock-slew-base
====================================  ====================  ====================
Worst pin, slow, placement            330.6 ps              128.1 ps
Worst pin, typical, placement         266.3 ps              102.1 ps
Pins over 150 ps, typical, placement  40                    0
Worst pin, slow, global route         256.8 ps              132.2 ps
Worst pin, typical, global route      219.4 ps              103.9 ps
Pins over 150 ps, typ., global route  24                    0
Worst pin, typical, routed            148.3 ps              not routed
Setup after the tree, WNS / TNS ns    -0.036 / -0.187       -0.083 / -0.247
Hold after the tree, ns               +0.050                +0.050
Buffers on clock nets                 2,692                 2,710
Cell area, um2                        2,465,525             2,466,347
Register arrival spread, slow         0.582 ns              0.664 ns
Port register spread, slow            0.256 ns              0.337 ns
Tree stage, three threads             530 s                 589 s
====================================  ====================  ====================

The worst pins after the split are ``u_trellis.z[10]`` and
``u_chol.tap_value[4]`` at 102 ps and 100 ps at the typical corner. The
latest register arrives 82 ps later at the slow corner, behind a moved
driver whose input net is now longer, which widens the spread. The port
registers stay within 145 ps of their mean. The setup figure after repair
lost 47 ps, with the same WNS before repair (-1.149 ns).

The baseline's tree was built again from the same scan database with the
flow of commit fa19f17, on the same machine, and gave the same figures as
run ``mac-sum-base``. Other jobs shared the machine, so the stage times
vary by about a minute between runs. The split and its legalization took
about 20 s in a test session on the same database.

Not run
-------

The tree was not routed, so no extracted figure or sign-off check stands
behind it. The shrink revision was not built.
