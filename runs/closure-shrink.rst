Shrink revision from the closure run
====================================

This run (``closure-shrink``) builds the shrink revision beside run
``closure-base``, on eight threads, as an ECO on that run's scan database
(section 11.6 of the specification). The base's synthesis and its stages
up to scan were copied into the shrink's own build folder, whose stamps
were written again for it, so that its make took them as current. It
then ran the shrink's floorplan (the outline cut to 2,820.00 x 1,583.82
um, pins kept), macros, grid, global placement, placement, scan (the
base's chains kept, the scan enable buffered again), the tree and routing
with the flow of commit 1c97b45, and the routed ECO's rounds as run
``closure-base`` ran them (first round with commit 1b395e7, second with
37677f0, the first round's stamp written again in between).

==============================  ==================  =====================
Stage                           Time, s             WNS / TNS ns
==============================  ==================  =====================
Global placement                292                 -0.505 / -24.15
Placement with repair           198                 0.000 / 0
Scan                            99                  n/a
Tree                            283                 -0.210 / -6.149
Global route, after repair      (in routing)        -0.845 / -375.9
Routing                         4,677               -0.283 / -5.509
ECO, first round                1,267               -0.053 / -0.683
ECO, second round               679                 -0.039 / -0.271
==============================  ==================  =====================

After the tree the core was 55% used (2,416,785 um2) and the worst clock
pin 107.6 ps at the typical corner. 5,901 of 8,318 tie cells were shared
away. The global route had no overflow, with 24.69% of the resources
used, against 19.89% in the base:

.. code-block:: text

   Metal2          301701        141814           47.00%             0 /  0 /  0
   Metal3          983043        410526           41.76%             0 /  0 /  0
   Metal4          746756        113770           15.24%             0 /  0 /  0
   Metal5         1098459        106780            9.72%             0 /  0 /  0
   Total          3129959        772890           24.69%             0 /  0 /  0

Detailed routing took 4,677 s, against 3,796 s for the base, and its
layout read hold at -0.211 ns, which the first ECO round's hold repair
took to +0.017 ns. The first round left 36 endpoints missed by up to
0.053 ns. A second round with commit 3838e49 (repair on placement
estimates, run record "Routed ECO in two rounds, with clock delay for the
last misses") read -0.065 ns on 28 endpoints. The second round of commit
37677f0 delayed the clocks of 39 registers by one cell and passed over 26
others whose hold would have kept less than 0.05 ns, most of them
``u_chol.g_file[*].stored_mant`` bits with 0.146 to 0.167 ns of hold. Its
extraction read -0.039 ns on 13 endpoints (TNS -0.271 ns), hold
+0.027 ns, and no slew, capacitance or fanout miss.

Sign-off
--------

The project's own checks passed on the routed layout as ``make signoff``
runs them: the floorplan check (outline 2,820.00 x 1,583.82 um, routed
utilization 55.4%, no pin in the strip, every signal pin equal to the
base's scan database, with its moved-pin fault case), the shrink-strip
fault case, and the scan shift of all eight chains with its fault case.
``make views`` built the shrink's views, committed under ``views/shrink``
with ``[[rebuilt]]`` entries in its configuration (commit 68739ec), and
``make signoff-shrink`` ran the sign-off command on eight jobs, beside the
base's, in about 60 minutes:

.. code-block:: text

   SIGNOFF FAIL waialeale-shrink (not signed off): 30 passed; failed: slack,
   record; not applicable: levels, faults

==================================  ==========================================
Check                               Result
==================================  ==========================================
Setup, func, slow_1p08V_125C        -0.0385 ns, 13 of 19,854 endpoints, TNS -0.271 ns
Hold, all corners and modes         +0.029 ns
Slew, capacitance, fanout           no pin over a limit
Clock-pin slew, typ_1p20V_25C       82.4 ps worst
Port registers, clk                 0.230 ns from the mean at the slow corner
Frozen logic and pins               pass, against the base's scan database
Outline goal                        4,466,372 um2, at most 4,466,373
DRC, LVS, antennas                  pass
Power, IR drop                      39.9 mW; 0.146% (1.76 mV) on VSS, 185 feed points
Record                              fail: no row for the shrink in ``runs/signoff.csv``
==================================  ==========================================

The worst path runs from ``u_chol.wide_value[42]`` into the solver's
register file (``u_chol.g_file[26].stored_mant[6]``). Both failures are
rows of ``signoff/pending``.

Open after this run
-------------------

- Setup, 0.039 ns on 13 endpoints. The second ECO round's clock delay
  reserves 0.12 ns of hold a cell and 0.05 ns after it; a smaller cell for
  small misses (``sg13g2_buf_1``, about 0.12 ns at the slow corner and
  0.065 ns at the fast one) would fit those registers. The change touches
  the ECO script that the signed-off base also runs, so it needs the
  base's ECO rounds and sign-off again.
- The shrink was built from copies of the base's stages in a build folder
  of its own; ``make signoff`` builds it after the base in one folder, and
  has not been run so in one piece.
