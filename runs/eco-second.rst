Routed ECO with the changed nets on their global routes
=======================================================

This run (``eco-second``) is the second try of the routed ECO stage
(``flow/eco.tcl``, commit ef5ac45). Like run ``eco-base`` it starts from
the routing stage's database of run ``mac-sum-base`` and was run by hand
outside make, here on four threads, because the build folder holds only
that database. Both runs extract with the flow's own extraction before and
after the stage, so their figures compare directly.

Cause
-----

In run ``eco-base`` every net kept its extracted parasitics, but a net
that the repair changed had none, and the resizer timed it without wire
(``EST-0027``). Its drivers were sized for the pin load alone. Once routed,
those nets left 23 SRAM input pins over their slew limit, where the layout
had had 2.

Fix
---

The stage now starts the incremental global route from the routing
stage's guides, estimates every net from it (``estimate_parasitics
-global_routing``) and reads the extraction over that estimate. The timer
then holds the extracted parasitics of every net, and the resizer's
parasitics come from the global route, so each net that the repair
changes is estimated again from its own incremental route. Read so, the
layout gave the same figures as the extraction alone (-0.590 ns, 35 slew
and 19 capacitance misses), and 975 drivers without parasitics both
before and after the repair, among them the one-pin nets of unread SRAM
outputs. The stage stops if the repair prints ``EST-0027`` or leaves more
drivers without parasitics than before it.

The repair then ran as follows. Slew and capacitance repair inserted 20
buffers where the first try had inserted 58, because it now saw the wire.

.. code-block:: text

   [INFO RSZ-0038] Inserted 20 buffers in 97 nets.
   [INFO RSZ-0040] Inserted 14 buffers.
   [INFO RSZ-0051] Resized 67 instances: 67 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   [INFO FLW-0100] 342 nets changed, 0 routed ones unrouted

Setup repair ended at -0.121 ns on 16 endpoints, where the first try had
reported +0.002 ns on nets without wire. The changed nets' wires were
already gone when the stage came to remove them (the first try removed
236), so the incremental global route removes the wires of the nets that
it routes again.

Before the detailed route, the stage repairs the changed nets' antennas
on their guides. With every other net routed, ``repair_antennas`` judges
by wires. It lays the unrouted nets' guides as wires, found 4 nets over
the ratio at a margin of 30% and inserted 6 diodes. The stage then removes
those 337 temporary wires, so that the router lays the nets itself.

Judged before routing
---------------------

Before the whole stage was run, the repair alone was run on the same
database. Ten of the nets that it changed touch an SRAM pin. The nine at
SRAM inputs (``A_DIN`` of the forward-metric SRAMs and one ``A_MEN`` of
the sample buffer) were estimated at 0.14 to 0.26 ns of slew against the
limit of 0.60 ns, and the one at an output (``u_alpha0`` ``A_DOUT[2]``) at
0.01 pF against 0.06. None missed.

Stage
-----

One detailed route was enough. Its iterations went 1,850, 257, 232, 10 and
0 violations, and no net was over the antenna ratio afterwards, so no
round of repair on the wires ran. Pin access took 13 minutes and routing
15.5 minutes on four threads. The first try needed three detailed routes,
each with about 17 minutes of pin access on three threads. The stage took
2,321 s, of which repair and routing took 2,166 s, against 7,364 s for the
first try.

Results
-------

The table gives the slow-corner figures of the functional mode, all on
the flow's extraction. Hold is over both corners.

===========================  ============  ============  ============
Figure                       Before        First try     Second try
===========================  ============  ============  ============
Setup WNS, ns                -0.590        -0.209        -0.230
Setup TNS, ns                -12.39        -2.876        -1.835
Failing setup endpoints      70            27            21
Hold, ns                     +0.004        +0.053        +0.047
Slew misses                  35            23            3
Slew misses at SRAM pins     2             23            3
Capacitance misses           19            7             15
Capacitance misses at SRAMs  15            7             15
Routing violations           0             0             0
Nets over antenna ratio      0             0             0
Detailed routes              n/a           3             1
Stage time, s                n/a           7,364         2,321
Area, um2                    2,486,605     2,488,056     2,488,162
===========================  ============  ============  ============

The first try's setup figures were reached on nets that it timed without
wire. The second try's slew misses are the two forward-metric inputs that
missed before (``u_alpha2`` ``A_DIN[38]`` and ``A_DIN[22]``, 0.78 ns) and
``u_alpha0`` ``A_DIN[23]`` at 1.41 ns. The legalizer moved that pin's new
hold buffer 189 um from the place where the repair had sized its net, so
the routed net carries 0.160 pF of wire against 0.024 pF in the estimate.

Every capacitance miss is at an SRAM output, up to 0.09 pF against 0.06.
Fourteen of them missed before the stage on nets that it left alone, and
one is new (``u_alpha0`` ``A_DOUT[7]``, 0.07 pF). In the first try the
eight misses at the sample buffer's outputs went away on nets that it
changed without wire. Here those nets stayed as they were. The resizer
made no move on them, and why was not found. ``u_smp.u_ram0``
``A_DOUT[39]``, for one, drives a capture register about 300 um away.

A second round of repair
------------------------

A second round of repair and legalization on the legal places was tried
in a further run of the stage, to catch nets like that of ``A_DIN[23]``.
Its slew repair found 23 misses and changed no cell, and its setup repair
ended at -0.198 ns on 62 endpoints. After routing (again one detailed
route, no antenna nets) it gave -0.164 ns, TNS -2.732 ns on 36 endpoints,
3 slew misses with ``A_DIN[23]`` at 1.43 ns, and 14 capacitance misses, in
2,511 s. It did not mend the pin that it was meant for and left more
failing endpoints, so it is not part of the stage.

Open after this run
-------------------

The layout still misses setup on 21 endpoints, one SRAM input's slew
because of the legalizer's move, two unchanged SRAM inputs' slew and 15
SRAM outputs' capacitance. A legalizer that keeps new cells near the
place where they were sized, and buffers at the SRAM outputs, are the next
steps. The router's pin access was not made incremental: the stage
removes detailed routes, not pin-access passes within one. The fill
stage, the GDS and the sign-off command were not run on this layout, and
``make signoff`` has not yet run the stage.
