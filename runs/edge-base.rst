SRAM pin cells and exit buffers
===============================

This run (``edge-base``) builds the base revision from a clean build folder
with ``make signoff`` on eight threads, with the RTL of commit 2027f0b (the
solver's sums on the kept carry-tree adder and the trellis LLR register
stage) and the flow changes of commits ce4eff6 to 32988e5. It was stopped
twice at the global route, mended and continued from the stage that changed,
so three global routes belong to it. No sign-off command has run on it.

Changes under test
------------------

The flow changes answer the routed misses of runs ``sram-lead-base`` and
``mac-sum-base``.

- SRAM pin cells. Before global placement, every A_DOUT capture flop (440)
  and a buffer at every SRAM input pin that logic drives (562) are placed on
  the three rows along the macro's pin edge, nearest their pins. Those runs
  left the capture flops to the placer, and the routed A_DOUT wire reached
  86.4 fF against 64, with A_DIN at 0.559 ns against 0.476 at the typical
  corner.
- Shared ties. Tie cells of one kind whose pins lie in one 30 um square
  share one cell, eight pins at most.
- Exit buffers. A signal driven inside a pocket of the SRAM columns leaves
  it through a buffer at its own mouth, and placement and the tree stage
  alternate repair and split until a split inserts nothing. On the
  mac-sum-base netlist, the first version of the pin cells placed at
  -3.895 ns, with a 4.4 ns slew left on the sample buffer's read select by
  five mouth buffers of the last split; with exit buffers and the repair
  rounds it placed at +0.014 ns (four threads).
- Clock leaves. Long clock leaf nets are split until no group spans more
  than 250 um (run record "Clock-pin slew at the typical corner").
- Outline. The core is 2,800.80 x 1,753.92 um, sized from the placed design
  and the growth measured in run ``mac-sum-base``.
- Global-route reserves of 0.65 on Metal2 and 0.15 on Metal4, to shorten
  detailed routing.

First global route
------------------

Placement, scan and the tree stage ran as below (commit e170582).

==============================  ==================  =====================
Stage                           Time, s             WNS / TNS ns
==============================  ==================  =====================
Global placement                599                 -1.053 / -215.1
Placement with repair           473                 +0.004 / 0
Scan                            176                 n/a
Tree                            750                 -0.438 / -1.137
==============================  ==================  =====================

After the tree, hold stood at +0.050 ns, the area at 2,452,583 um2 (49.9%
of the core) and the worst clock-pin slew at the typical corner at
100.5 ps (``make clock-slew``, placement parasitics), against 148.3 ps
routed in run ``mac-sum-base``. 5,823 of 9,950 tie cells were shared away.

The global route then overflowed:

.. code-block:: text

   Metal2          348957        152007           43.56%             0 /  4 / 2105
   Metal3         1133293        435549           38.43%             5 /  0 / 757
   Metal4          863517        151784           17.58%             0 /  3 / 1346
   Metal5         1266675        110142            8.70%             5 /  0 / 197
   Total          3612442        849482           23.52%            10 /  7 / 4405
   [WARNING FLW-0061] global route left an overflow of 4405, see reports/congestion.rpt

Every overflowing edge lay in the east column between y = 400 and 800 um,
around the channel of ``u_alpha0`` and ``u_alpha1``, and 1,986 of them
were vertical edges of no capacity over the two macros. The nets on them
were the SRAMs' tied pins, whose one-pin tie cells stood up to 160 um away
on the far side of the macro (the tie of ``u_alpha0``'s ``A_BIST_REN`` at
y = 391 um, its pin at y = 555 um), mouth buffers feeding tied pins, and
the capture flops' outputs to ``alpha_held``. The capture flops and input
buffers filled about 70% of the channel's pin-edge rows, so legalization
had moved the SRAMs' 1,872 one-pin ties out of the channel, up to 344 um.
The wire also grew to 7.92 m, against 6.68 m for the tree database of run
``mac-sum-base`` at the same reserves.

Second global route
-------------------

With the reserves back at 0.5 on Metal2 and 0.1 on Metal4 (commit 9bdd1cd)
and the same tree database, the global route was still in its congestion
iterations after 18 of 30 and was stopped, since the ties were not yet
mended.

Third try
---------

Commit 32988e5 places the SRAMs' tied pins with the other pin cells, eight
pins to a shared tie cell (1,872 pins on 248 cells, 1,624 cells fewer), and
the row search now takes the nearest free gap in each row. 2,516 tie cells
were left of 9,950.

==============================  ==================  =====================
Stage                           Time, s             WNS / TNS ns
==============================  ==================  =====================
Global placement                449                 -0.962 / -453.3
Placement with repair           385                 0.000 / 0
Scan                            186                 n/a
Tree                            1,285               -3.545 / -158.7
==============================  ==================  =====================

The tree stage's rounds of repair and split did not converge: each of the
four inserted 14 to 16 mouth buffers, and 417 to 546 endpoints missed
setup. Hold ended at -0.018 ns. The worst path runs from ``u_alpha1``'s
``A_DOUT[63]`` to its own capture flop, which stayed at its pin, through
four pairs of exit and mouth buffers between the channels of ``u_alpha0``
and ``u_alpha2``. The ties of the capture flops' reset pins had been moved
out of the channel, 234 um (to y = 336 um) and 295 um (into the next
channel), by the tree stage's legalization: with the pin cells and the
SRAMs' ties on three rows, the channel's band had no room left for the
tree's buffers. ``make clock-slew`` then stopped the build before routing:

.. code-block:: text

   [INFO FLW-0091] worst clock pin slew 239.1 ps at u_trellis.alpha_word[61]$_DFF_P_/CLK
   [ERROR FLW-0092] 4 clock pins over 150 ps

Fourth try
----------

Commit 89106ed opens a band of four rows (16 um) along each pin edge of a
channel, where three had been, and keeps the pin cells on the three rows
nearest the pins.

==============================  ==================  =====================
Stage                           Time, s             WNS / TNS ns
==============================  ==================  =====================
Global placement                574                 -1.093 / -595.8
Placement with repair           419                 0.000 / 0
Scan                            210                 n/a
Tree                            519                 -0.128 / -0.502
==============================  ==================  =====================

The tree stage's rounds converged in one, hold stood at +0.050 ns, the
area at 2,435,450 um2 (49.6% of the core), and ``make clock-slew`` passed
with 98.3 ps as the worst clock pin at the typical corner. The worst path
left is a MAC lane's product into the lane tree's sum (-0.128 ns).

The global route of the fourth try had no overflow, with 18.51% of the
resources used (6.68 m of wire for run ``mac-sum-base``'s tree database
at the earlier reserves):

.. code-block:: text

   Metal2          498374        179003           35.92%             0 /  0 /  0
   Metal3         1133293        377460           33.31%             0 /  0 /  0
   Metal4          922402         87465            9.48%             0 /  0 /  0
   Metal5         1266675         63355            5.00%             0 /  0 /  0
   Total          3820744        707283           18.51%             0 /  0 /  0

On the global route's parasitics 2,701 endpoints missed setup before its
repair (436 buffers, 621 cells resized), and -0.889 ns, TNS -357.0 ns,
hold +0.028 ns and 2,452,088 um2 (49.9%) after it, against -0.737 ns and
-92.38 ns for run ``mac-sum-base`` at the same point. Detailed routing
began about 20 minutes after the tree stage ended. Its first iterations
left 29,860, 11,116 and 10,185 violations, in 14, 12 and 12 minutes on
eight threads (30,755 and 10,581 for run ``mac-sum-base``), and it was
stopped in its fourth iteration, 65 minutes in, to end the session. No
routed, extracted or signed-off figure exists for this run.

Fifth try
---------

The fifth try reused the fourth's global placement and built the rest
again with the flow of commit f89af3c, whose routing reserves are 0.65 on
Metal2, 0.10 on Metal3, 0.15 on Metal4 and none on Metal5. A global route
of the fourth try's tree database at those reserves, run beside it, had no
overflow and moved a fifth of the Metal2 demand to Metal4 (144,821 against
179,003), so they were taken for the routing stage. The routed ECO and
the fill then ran with commit ccaeb0a, in which fill reads the ECO's
database. The placement and the tree came out as in the fourth try.

==============================  ==================  =====================
Stage                           Time, s             WNS / TNS ns
==============================  ==================  =====================
Placement with repair           421                 0.000 / 0
Scan                            168                 n/a
Tree                            522                 -0.128 / -0.502
Routing                         6,775               -0.584 / -18.03
Routed ECO                      2,666               -0.527 / -7.849
==============================  ==================  =====================

The routing stage's figures are on the flow's extraction of its own
layout, and the ECO's are on the extraction of the ECO's layout. Before
its repair, the global route read -1.327 ns and TNS -1,182 ns on 2,720
endpoints, with ``u_mac.count`` through the MAC array's issue control into
``u_mac.group_k`` worst (8.9 ns of logic in 29 cells). After the repair it
read -0.849 ns and TNS -346.8 ns, hold +0.016 ns. The first detailed route
took 39 minutes on eight threads and converged in eight iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26010.
   [INFO DRT-0199]   Number of violations = 6839.
   [INFO DRT-0199]   Number of violations = 5983.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

In the fourth try at reserves of 0.5 and 0.1 the first three iterations
alone took 38 minutes and left 10,185 violations. The two antenna rounds
on the wires then each repeated pin access and a detailed route, and with
the extraction they took about 45 minutes of the stage's 6,775 s.

The routed ECO (second try of the stage, run record "Routed ECO with the
changed nets on their global routes") inserted 22 buffers for slew,
capacitance and fanout, 14 for setup, resized 28 cells and ended its
repair at an estimated -0.267 ns. Routed and extracted, the layout read
-0.527 ns on 32 endpoints. The worst path runs from
``u_trellis.alpha_held[125]`` in the east column's lowest pocket through
two buffers that the stage's pocket rule inserted after the repair
(``pocket_east0_exit_5``, ``pocket_east2_8``), which the repair never
sized or timed, and two ``sg13g2_buf_2`` placement buffers in the third
pocket driving 226 and 207 fF, into the LLR pair maximum
(``u_trellis.u_llr.pair_max``). Wire and buffers take 3.0 ns of it.

Sign-off without DRC
--------------------

The sign-off command ran on the filled layout with every check but DRC
(``--only`` without ``drc``, four jobs), because DRC takes about 100
minutes and the rest did not pass. The project's own checks ran ahead of
it as ``make signoff`` runs them: the floorplan check (routed
utilization 50.0%, die 2,820.00 x 1,769.04 um), the scan shift of all
eight chains and its fault test, the four-state reset simulation and its
fault test. The hand-off views were rebuilt by ``make update-views`` and
the ``rebuilt`` check passed on them.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Setup, func, slow_1p08V_125C        -0.527 ns, 32 of 19,812 endpoints, TNS -7.849 ns
Setup, shift, slow_1p08V_125C       +0.550 ns
Hold, all corners                   +0.013 ns (fast_1p32V_m40C)
Slew, slow_1p08V_125C               2 pins, worst 2.516 ns against 2.507
Capacitance, slow_1p08V_125C        1 pin, 315.9 fF against 300
SRAM pins, typ and fast corners     no miss
Clock-pin slew, typ_1p20V_25C       no miss (``clocks`` asks to remove its pending row)
LVS, equivalence, gate simulation   pass
Routing, antennas, grid            pass
Power, IR drop                      39.5 mW, 0.13% (1.55 mV) on VSS
Bench, coverage, mutants            pass, 28 of 30 mutants caught
DRC                                 not run
==================================  ==========================================

The command's verdict, in 39 minutes:

.. code-block:: text

   SIGNOFF FAIL waialeale-base (not signed off): 25 passed; failed: clocks;
   open: slack, electrical; not applicable: lock, frozen, levels, faults;
   not run: drc, record

``clocks`` failed only on its pending row, which no longer matched a miss,
and the row was removed. ``lock`` was not applicable because the run's
working copy lay outside the checkout that holds the locked limits.

Open after this run
-------------------

- The LLR pair maximum's wire from the east pockets (above), and the ECO's
  pocket buffers, which are inserted after its repair and never sized.
  Commit 2a8795a repairs them, judged so far only at the repair's
  estimate (run record "Routed ECO with the pocket buffers repaired").
- The command's DRC of this layout was started after the other checks and
  did not finish in the session, so no DRC figure exists for it.
