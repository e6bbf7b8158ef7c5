Routed ECO stage on the MAC-sum layout
======================================

This run (``eco-base``) is the first of the routed ECO stage
(``flow/eco.tcl``, commit 0ef2d4b). It started from the routing stage's
database of run ``mac-sum-base``, whose layout missed setup on 70
endpoints, with 35 slew and 19 capacitance misses at the slow corner, all
of them at the mouth buffers and capture registers of the west SRAM column
and at SRAM outputs (``A_DOUT`` up to 86.4 fF against 64). The stage was
run by hand on three threads, outside make, because the build folder held
only that database and not the stages before it.

Stage
-----

The stage sits between routing and fill and reads ``route.odb``, which
carries no fill cells, so no filler is removed and the fill stage fills the
repaired layout once. It extracts that database with the flow's own
extraction, repairs on it, and extracts its own result again, so both
figures below come from the same extraction. The figures before the
repair equal those of the sign-off command on the same layout to the
picosecond.

The repair ran without stopping. The EST-0104 and GRT-0228 stops of earlier
attempts did not occur: this session reads the database fresh, and no
buffer is removed. Nets that the repair changed were timed without wire,
as the tool says:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 58 buffers in 97 nets.
   [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 16 instances.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   [INFO FLW-0100] 338 nets changed, 236 routed ones unrouted

Slew and capacitance repair found 51 slew, 10 fanout and 49 capacitance
misses at its 20% reserve, resized 24 cells and inserted 58 buffers. Setup
repair then started at -0.383 ns on 64 endpoints, because the six sample
buffer endpoints behind the west column's third pocket were already
mended, and sized 28 cells. Hold repair inserted 44 buffers for its
0.05 ns margin. Legalization moved only the 154 new and resized cells.

The detailed router kept every other net's wires. Its iterations went
2,165, 181, 160, 4, 4 and 0 violations. Ten nets were then over the
antenna ratio. 22 diodes and a second route (745, 33, 17, 0) left two,
and 4 more diodes and a third route (369 in its first iteration, 0 in its
eighth) left none. Each detailed route spent
about 17 minutes in pin access on three threads before routing.
The stage took 7,364 s, of which the three routes took most.

Results
-------

The table gives the slow-corner figures of the functional mode before and
after the stage, both on the flow's extraction. Hold is over both corners.

===========================  ============  ============
Figure                       Before        After
===========================  ============  ============
Setup WNS, ns                -0.590        -0.209
Setup TNS, ns                -12.39        -2.876
Failing setup endpoints      70            27
Hold, ns                     +0.004        +0.053
Slew misses                  35            23
Capacitance misses           19            7
Routing violations           0             0
Nets over antenna ratio      0             0
Area, um2                    2,486,605     2,488,056
===========================  ============  ============

The mouth buffers of the west column's third pocket no longer miss. The
slew misses left are all at SRAM inputs (``A_DIN``, ``A_ADDR`` and one
``A_MEN``, limit 0.60 ns), worst 1.70 ns at ``u_trellis.u_alpha0``
``A_DIN[55]``, and the capacitance misses at SRAM outputs, worst
``u_trellis.u_alpha1`` ``A_DOUT[19]`` at 0.16 pF against 0.06. Most of
these pins did not miss before. They sit on nets that the repair changed,
which it timed without wire, so their drivers were sized for a load that
the routed wire then far exceeded.

Open after this run
-------------------

A second round of the stage, or a repair that estimates the changed nets
from the global route before sizing them, is needed for the SRAM pins. The
fill stage, the GDS and the sign-off command were not run on this layout,
and ``make signoff`` has not yet run the stage.

The stage took 7,364 s on three threads, most of it in three detailed
routes of about 17 minutes of pin access each. Because of the SRAM pins
and that time, the fill stage still reads the routing stage's database, and
the ECO is built only by ``make eco``.
