Routed ECO in two rounds, with clock delay for the last misses
=============================================================

This run (``closure-base``) builds the base revision from an empty build
folder with ``make signoff-base`` on eight threads, with the RTL of commit
1de52b0 (the MAC array's carry-save sum across the lanes and the
registered coefficient index), which had no layout before, and the flow of
commit 4b78571. Its routed database was then repaired again by the routed
ECO as commits 191d0ee to 91d4758 changed it, each time from the routing
stage's database, which was kept. The shrink revision was built beside it
from its scan database (run record "Shrink revision from the closure
run").

Placement to routing
--------------------

==============================  ==================  =====================
Stage                           Time, s             WNS / TNS ns
==============================  ==================  =====================
Synthesis                       139                 n/a
Global placement                289                 -0.391 / -34.49
Placement with repair           240                 0.000 / 0
Scan                            114                 n/a
Tree                            269                 -0.034 / -0.050
Global route, after repair      (in routing)        -0.586 / -13.53
Routing                         3,796               -0.102 / -0.311
==============================  ==================  =====================

The figures after the tree and on the global route are on the flow's
estimates, and the routing stage's on its extraction of its own layout.
This machine ran about 1.7 times as fast as the one of run ``edge-base``
(synthesis 139 s against 276 s). After the tree, hold stood at +0.050 ns,
the area at 2,420,488 um2 (49% of the core) and the worst clock pin at
95.7 ps at the typical corner (``make clock-slew``, placement parasitics).
5,824 of 8,326 tie cells were shared away.

The global route had no overflow, with 19.89% of the resources used:

.. code-block:: text

   Metal2          348957        144897           41.52%             0 /  0 /  0
   Metal3         1133293        379396           33.48%             0 /  0 /  0
   Metal4          863517        121917           14.12%             0 /  0 /  0
   Metal5         1266675         72411            5.72%             0 /  0 /  0
   Total          3612442        718621           19.89%             0 /  0 /  0

Its repair took the worst slack from -1.43 ns (a MAC word's clock gate
enable) to -0.586 ns on 1,442 failing endpoints, against -0.849 ns in run
``edge-base`` and -0.650 ns in run ``mac-issue-base``. Detailed routing and
its three antenna rounds left no violation, and the stage took 3,796 s
against 6,775 s in run ``edge-base``. The routed layout read hold at
-0.033 ns on 5 endpoints and 10 pins over the slew limit.

First ECO and sign-off (flow of commit 4b78571)
-----------------------------------------------

The routed ECO of commit 4b78571 inserted 33 buffers for slew,
capacitance and fanout, resized 10 cells for setup and repaired hold, in
1,029 s. Routed and extracted, the layout read -0.175 ns on 6 endpoints,
TNS -0.448 ns, hold +0.051 ns, and 8 pins over the slew limit.

The project's own checks passed on it as ``make signoff`` runs them: the
floorplan check on the routed DEF, the scan shift of all eight chains and
its fault test, the four-state reset simulation and its fault test. The
sign-off command then ran on four jobs in 59 minutes, with the views of
run ``edge-base`` still committed:

.. code-block:: text

   SIGNOFF FAIL waialeale-base (not signed off): 25 passed; failed: clocks,
   rebuilt; open: slack, electrical, record; not applicable: lock, frozen,
   levels, faults

DRC, LVS, equivalence, gate simulation, antennas, routing, grid, macros,
power (39.6 mW) and IR drop passed, and hold was met at every corner
(+0.022 ns). What failed:

- ``slack``: -0.175 ns, ``u_mac.g_lane[0].u_lane.op_y[8]`` to
  ``u_mac.g_lane[0].u_lane.high_product[21]``, 6 of 19,854 endpoints. The
  launch clock passes the MAC operand gate and arrives 0.47 ns after the
  capture clock; the paths that the product registers start have 4.7 ns
  or more of slack, and their hold 0.2 ns or more.
- ``electrical``: 8 pins over the slew limit, worst 3.218 ns against
  2.507 ns at ``pocket_west3_exit_196/A``. Four ``sg13g2_nand4_1`` gates in
  the west column's third pocket, 218 to 308 um from the west edge, drive
  560 to 670 um of wire to their pocket's exit buffers. repair_design
  judges that wire by its own estimate and left it.
- ``clocks``: the registers on port paths must lie within 0.5 ns of their
  clock's mean arrival, and ``u_smp.in_data[18]`` was 0.514 ns ahead
  (2.578 ns against a mean of 3.092 ns), with 52 of 112 over 300 ps. The
  52 sample input registers all lie behind the clock gate
  ``u_smp.u_in_gate``.
- ``rebuilt``: the committed views were those of run ``edge-base``.
- ``record``: no ``runs/signoff.csv`` yet.

Changes to the routed ECO
-------------------------

Each was tried on this run's extracted ECO database in a session of its
own before it was committed.

- Commit 191d0ee. After repair_design, each driver still over the slew
  limit gets a ``sg13g2_buf_4`` beside it that drives its whole net. The
  four nand4 nets cleared. The ECO runs twice, the second round (make's
  ``eco2`` stage) on the first round's extraction; a repair pass on the
  extraction reached -0.052 ns on one endpoint.
- Commit a074e2e. A register whose setup the repair leaves missed gets
  ``sg13g2_dlygate4sd1_1`` cells on its clock pin (about 0.23 ns each at
  the slow corner and 0.11 ns at the fast one), where the paths that it
  starts have 0.5 ns and 0.25 ns a cell to spare and its hold loses no
  more than the hold repair that follows can mend. Two cells took the MAC
  product register from -0.175 to +0.20 ns.
- Commit 1b395e7. Port registers more than 0.1 ns ahead of their clock's
  mean arrival (late arrival at the slow corner) get delay cells on their
  clock gate's clock pin, when every register behind the gate is ahead.
  Two cells on ``u_smp.u_in_gate``'s clock pin moved its 52 registers to
  the mean (2.853 to 3.176 ns for the mean of the 69 clk port registers by
  this measure).
- Commit 4eeb76f. The round's name had been overwritten by the net loops,
  so the first try wrote its database as ``net31544.odb``.
- Commits 971cc7f and 3838e49. The second round's first try stopped in
  repair_design on a net whose global route, read from the first round's
  wires, misses a pin (RSZ-0074, after EST-0026 warnings on nets whose
  cells the first round moved or gave diodes). A full global route before
  the incremental one did not mend it; estimating the changed nets from
  their placement in later rounds did.
- Commit 91d4758. The second round's repair, on placement estimates, read
  every endpoint met, and its routed layout read -0.063 ns on 2 endpoints
  (``u_trellis.u_llr.pair_max[1][77]`` and ``[76]``). A later round was to
  delay the clocks of registers within 0.03 ns of a miss on its extraction
  before its repair. Its try delayed 90 registers by up to four cells for
  misses of up to 0.62 ns that the extraction did not show: the placement
  estimate had replaced the extracted parasitics of every net, not only of
  the changed ones, once repair_design ran. It then stopped on a clock
  gate's enable check (STA-2200, no Q pin).
- Commits bda7e82 and 37677f0. A later round now only delays clocks,
  judged on the extraction alone, with no repair and no estimate: each
  register within 0.03 ns of a miss, where its hold keeps 0.05 ns after
  0.12 ns a cell, and clock gates are passed over.

The first round was run once with commit 1b395e7 (1,264 s) and kept, since
the later commits change only later rounds (the clock-gate test of commit
37677f0 is reached in the first round only by a clock gate among the
endpoints that its repair leaves missed, and there was none): its stamp
was written again for each of them rather than the round run again.

==============================  ==================  =====================
Round                           Time, s             WNS / TNS ns
==============================  ==================  =====================
First, commit 4b78571           1,029               -0.175 / -0.448
First, commit 191d0ee           1,174               -0.175 / -0.361
First, commit 1b395e7           1,264               -0.056 / -0.141
Second, commit 3838e49          660                 -0.063 / -0.087
Second, commit 37677f0          657                 +0.023 / 0
==============================  ==================  =====================

With commit 191d0ee the slew misses were gone (0 pins over), and with
1b395e7 the first round delayed the MAC product register's clock by two
cells and the sample input gate's by two, leaving 5 endpoints. The second
round of commit 37677f0 delayed the clocks of nine registers by one cell
each (the MAC lane 5 products, the LLR pair maximum's bits 76, 77 and 51
of pair 1 and 0, three trellis metrics and a MAC error register), changed
18 nets and routed clean. Its extraction read setup +0.023 ns, hold
+0.021 ns and no slew, capacitance or fanout miss.

Sign-off
--------

With the second round of commit 37677f0, fill (98 s) and the GDS, the
project's own checks passed on the routed layout as ``make signoff`` runs
them: the floorplan check (routed utilization 49.6%, die 2,820.00 x
1,769.04 um), the scan shift of all eight chains and its fault case, the
four-state reset simulation and its fault case. ``make update-views``
then wrote the views of commit 49599c1; their LEF and pin table equal run
``edge-base``'s, and only the timing models changed. The pending rows of
the base were removed (commit b7b42a8), and the sign-off command ran on
eight jobs with ``--record``, beside the shrink's, in 60 minutes (DRC
3,578 s of it). Its verdict lines are in ``closure-base-signoff.txt``:

.. code-block:: text

   SIGNOFF PASS waialeale-base: 30 passed; not applicable: frozen, levels,
   faults, record

==================================  ==========================================
Check                               Result
==================================  ==========================================
Setup, func, slow_1p08V_125C        +0.023 ns, ``u_trellis.metric[0][85]`` to ``metric[1][86]``
Hold, all corners and modes         +0.019 ns
Slew, capacitance, fanout           no pin over a limit, SRAM pins included
Clock-pin slew, typ_1p20V_25C       80.6 ps worst
Port registers, clk                 0.447 ns from the mean at the slow corner (at most 0.5)
DRC, LVS, antennas                  pass (the kit's SRAMs are black boxes to DRC)
Equivalence, gate simulation        pass
Power, IR drop                      39.6 mW; 0.134% (1.61 mV) on VSS, 0.123% on VDD
Bench, coverage, mutants            pass, 28 of 30 mutants caught
Record                              15 figures written to ``runs/signoff.csv``
==================================  ==========================================

``record`` is not applicable in a recording run; the next run compares its
figures with the file.

Open after this run
-------------------

- The margins are thin: setup +0.023 ns, hold +0.019 ns, and the port
  registers of ``clk`` 0.447 ns from their mean against 0.5 ns. In the
  first sign-off the command read hold at +0.022 ns where the flow's
  extraction read +0.051 ns; in the last, +0.019 against +0.021 ns.
- The ECO closes the last misses by delaying registers' clocks, 13 delay
  cells in all: two on the MAC lane 0 product register, two on the sample
  input gate and nine single cells in the second round. The paths that
  those registers start lose that time. The causes stay: the MAC operand
  gate's branch arrives 0.47 ns after the ungated product registers, and
  the held forward metrics sit in the east column's lowest pocket.
- The second round's first two tries and the clock-gate stop above cost
  four more runs of the round; the first round was not run again for the
  commits that change only later rounds.
- ``route.tcl`` and ``eco.tcl`` both write ``reports/eco_after.txt`` for
  the first round; the routing stage's copy is overwritten.
