Release 1.1
===========

Release 1.1 is release 1.0's design with 96 groups of spare cells in both
revisions (specification, section 11.7; integration notes, section 12).
This run (``release-1.1``) closed the shrink's setup, which run
``spares-middle-build`` had left 0.513 ns short, recorded the figures of
both revisions, and signed both off under the release bars. It was done in
one checkout whose build folder held the stages of run
``spares-middle-build``. The stage stamps hold each stage's inputs by
content, so only the stages whose inputs changed ran again: the two ECO
rounds, fill and GDS of each revision, then the views and the sign-off. A
clean checkout of the release commit then built both revisions from an
empty build folder with one ``make signoff SIGNOFF_FLAGS=--release``,
which passed both revisions again with the same layouts (section "Clean
build").

The shrink's miss
-----------------

In run ``spares-middle-build`` the shrink's first ECO round passed over
the registers that missed, because the rule that delays a register's clock
bounded the delay by the hold at every input of the register. The worst,
``u_chol.h_int[316]``, missed setup by 0.627 ns after the round's setup
repair and kept 0.57 ns of hold at ``D``, but only 0.20 ns at its scan
input ``SCD``, whose setup slack was 7.16 ns; three delay cells would have
needed 0.26 ns there. Its path starts at ``u_chol.f_shift[1]``, whose clock gate delivers
the clock 0.39 ns after that of ``u_chol.h_int[316]``, and runs through
about 40 small gates of the solver's headroom logic from y = 442 um to
y = 945 um.

Commit 109394a leaves an input whose setup slack exceeds 1 ns out of that
bound in the first round, since the hold repair that follows can delay such
an input at no cost that matters. The second round, which repairs no hold,
is unchanged. A trial of the changed first round on the shrink's routed
database, stopped after its repair, read:

=============================  ==================  ==================
Repaired estimate              Run spares-middle   Commit 109394a
=============================  ==================  ==================
Setup WNS, slow corner         -0.627 ns           +0.004 ns
Setup TNS                      -17.314 ns          0
Endpoints missed               33                  0
Registers with a clock delay   12                  45
Hold                           +0.051 ns           +0.051 ns
=============================  ==================  ==================

ECO rounds
----------

Both revisions' ECO rounds ran at commit 109394a, eight threads each, side
by side. Figures are the stage's own, on each round's extraction before and
after it:

=======================  ==================  ==================
Round                    Base                Shrink
=======================  ==================  ==================
Routed, extracted        -0.136 / -0.074     -0.598 / +0.022
First round, after       -0.077 / +0.050     -0.098 / +0.051
Second round, after      +0.031 / +0.050     +0.026 / +0.039
Time, first / second     1,218 s / 579 s     1,262 s / 592 s
=======================  ==================  ==================

Setup / hold in ns. The base's rounds found no register that the old rule
had passed over, and its second round wrote a DEF with the same checksum
as that of run ``spares-middle-build``. The shrink's first round delayed
45 registers of the solver (``s_int``, ``h_int`` and ``f_int``) with 150
delay cells and inserted 23 hold buffers; the second round delayed nine
registers of the trellis's LLR unit, the sample buffer's write enable and
the solver's trace sum, one delay cell each.

Record and sign-off
-------------------

The views of both revisions were rebuilt and copied into ``views/`` (``make
update-views``), and the two record runs (``signoff run CONFIG --record
--only size,placement,timing,bench,power,routing,record``, each with its
own ``--out``) wrote both revisions' figures to ``runs/signoff.csv`` in
about 330 s. Every check that they ran passed, and each run failed only on
the pending rows still in place, under which nothing failed any more. The views, the record and the emptied
``signoff/pending`` went in as commit cf4b9ff. ``make signoff
SIGNOFF_FLAGS=--release`` then ran in the same checkout at that commit,
found every stage current, ran the project's checks of both revisions
(routed floorplan with the spare count and reach, scan shift with its fault
case, the pin fault cases of the shrink, the reset simulation with its
fault case) and the two sign-offs side by side, and ended in 1,413 s:

.. code-block:: text

   SIGNOFF PASS waialeale-shrink: 32 passed; not applicable: levels, faults
   SIGNOFF PASS waialeale-base: 31 passed; not applicable: frozen, levels, faults

Both records compared within their bounds (17 of 17 items each). The
command's lines are kept beside this record. The main figures, from the
command's report and the routed floorplan check, against those of run
``release-1.0``:

==================================  ==============  ==============  ==============  ==============
Figure                              Base 1.0        Base 1.1        Shrink 1.0      Shrink 1.1
==================================  ==============  ==============  ==============  ==============
Setup, func, slow_1p08V_125C        +0.022665 ns    +0.03069 ns     +0.005108 ns    +0.026067 ns
Hold, all corners and modes         +0.019106 ns    +0.03305 ns     +0.02918 ns     +0.03933 ns
Clock-pin slew, typ_1p20V_25C       80.6 ps         76.1 ps         82.4 ps         71.0 ps
Port registers, clk, slow corner    0.447 ns        0.465 ns        0.231 ns        0.496 ns
Routed utilization                  49.6%           50.5%           55.4%           56.5%
Cell area (standard cells)          1,405,440 um2   1,452,780 um2   1,404,960 um2   1,453,990 um2
Wire length                         5,308,682 um    5,338,790 um    5,716,198 um    5,815,840 um
Power, sustained workload           39.61 mW        39.61 mW        39.88 mW        40.42 mW
IR drop, VSS / VDD                  0.134 / 0.123%  0.133 / 0.124%  0.146 / 0.129%  0.182 / 0.137%
ECO clock-delay cells               13              7               166             159
DRC, LVS, antennas                  pass            pass            pass            pass
==================================  ==============  ==============  ==============  ==============

The die areas are unchanged (4,988,693 um2 and 4,466,372 um2), as is the
netlist's function: the bench, the equivalence and gate-level checks and
the mutant proofs passed in both revisions.

What the spares cost
--------------------

Cells by kind in the final DEFs of releases 1.0 (run ``release-1.0``) and
1.1 (this run), counted by ``scripts/cell_kinds.py``:

================================  =======  =======  =======  =======
Kind                              Base     Base     Shrink   Shrink
                                  1.0      1.1      1.0      1.1
================================  =======  =======  =======  =======
spare cells                             0    3,168        0    3,168
scan flops                          9,561    9,561    9,561    9,561
clock gates                           171      171      171      171
clock-tree buffers and inverters    3,515    3,515    3,358    3,432
ECO clock-delay cells                  13        7      166      159
hold delay cells                    1,094    1,164    1,016    1,092
other buffers                      10,617   10,614   10,948   10,910
inverters                           7,447    7,447    7,447    7,447
tie cells                           2,494    2,494    2,417    2,466
antenna diodes                        439      418      583      532
logic gates                        50,479   50,479   50,479   50,479
standard cells, fill left out      85,830   89,038   86,146   89,417
fill cells                        194,186  190,840  157,866  154,224
================================  =======  =======  =======  =======

- The 3,168 spare cells (2,400 gates and flops and 768 ties) add 3.4% of
  cell area in the base and 3.5% in the shrink, and 0.9 and 1.1 points of
  routed utilization; both revisions stay within one point of their
  targets.
- Around them the base's layout changed little: 70 more hold delay cells,
  0.6% more wire and the same power. The shrink needed 74 more tree cells,
  76 more hold cells and 1.7% more wire, and its power rose by 1.4%.
- Timing at sign-off is better than in release 1.0 in both revisions, but
  the shrink's early port register is now 0.496 ns from its clock's mean
  against 0.5 ns (0.231 ns in release 1.0), ``u_out.llr_data[30]``. The
  ECO's own measure of the port registers (69 on ``clk``, where the
  sign-off counts 112) found no clock gate ahead of the mean in the shrink,
  so none was delayed.

Clean build
-----------

A clean checkout of commit cf4b9ff then ran ``make signoff
SIGNOFF_FLAGS=--release`` as one command from an empty build folder, on
this machine's 15 cores. Make built the base to its scan database, and
then the two revisions side by side on eight threads each. For its first
40 minutes the release sign-off above and, later, one run of ``.ci/run``
shared the machine with it. It ended after 8,951 s (2 h 29 min) with the
same verdicts:

.. code-block:: text

   SIGNOFF PASS waialeale-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS waialeale-shrink: 32 passed; not applicable: levels, faults

Every stage's database written on the way matched the build above: the
global placements, spare, placement and scan DEFs, the chain file and the
tree database had the same checksums, the routing stage's extraction
differed only in its date line, and both revisions' ECO and final DEFs
had the same checksums. The GDS files differ in bytes and were not
compared further; the sign-off's DRC, LVS and GDS checks passed on both. The stages took the times below, in seconds.

=================  =====  ======
Stage              Base   Shrink
=================  =====  ======
Synthesis          130    (base)
Floorplan to grid  11     12
Global placement   251    283
Spares             4      4
Placement          209    865
Scan               110    98
Tree               286    490
Routing            3,319  3,812
ECO, first round   1,011  985
ECO, second round  502    537
Fill and GDS       82     92
=================  =====  ======

Release 1.0's clean build and sign-off, run the same way from a clean
checkout of commit 83ba98b, took 11,976 s.

Open after this run
-------------------

- Margins stay thin: setup +0.031 ns and +0.026 ns, hold +0.033 ns and
  +0.039 ns, and the shrink's port registers 0.004 ns inside their bound.
- The shrink's clock-delay cells (159) stand in for a tree that balances
  the gated branches; in run ``spares-middle-build`` the solver's headroom
  registers were clocked 0.39 ns after the ``h_int`` registers that their
  paths end at.
- The routed ECO's clock delay does not leave out port registers, and the
  stage does not stop on a hold miss left by its hold repair (design
  review, section 11).
- A spare group's flops are at a median of 181 um (base) and 210 um
  (shrink) from the nearest ungated clock leaf with a load free, and the
  worst group about 1 mm (integration notes, section 12).
- The flow's duplications remain: two ``proc summary`` (routing and ECO),
  four sites that remove rebuffer chains and repair again, and the tie
  reconnect in both the global placement and the SRAM-edge scripts. Each edit to a stage script makes
  every later stage run again, so they wait for the next rebuild.
