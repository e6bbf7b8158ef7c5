Release 1.0
===========

This run (``release-1.0``) builds both revisions from a clean checkout of
commit b05c353 with one ``make signoff``, on this machine's 15 cores. Make
built the base to its scan database, and then the two revisions side by
side on eight threads each, so that 16 threads shared the 15 cores for
most of the run. Each revision's own checks passed, and its views were
built equal to the committed ones. That make was given
``SIGNOFF_FLAGS="--release --record"``, and the sign-off command refused
the pair at once for both revisions:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The build kept, the shrink's figures were then recorded by a run of their
own (``--record``, the checks that give figures), and
``make signoff-base`` and ``make signoff-shrink`` ran again in the same
checkout with ``SIGNOFF_FLAGS=--release``. These found every stage current,
ran the project's checks again and then the sign-off command on eight jobs
each.

Trial of the small clock buffer
-------------------------------

The shrink of run ``closure-shrink`` missed setup by 0.0385 ns, because
the ECO's second round passed over 26 registers of the solver's factor
file whose scan inputs keep 0.14 to 0.17 ns of hold. Commit b283adf gives
such a register one ``sg13g2_buf_1`` on its clock pin where it misses by
under 0.05 ns. A scratch session on that run's second-round database put
each candidate cell on ``u_chol.g_file[26].stored_mant[6]`` in turn
(new wire not extracted):

====================  ===========================  ==================
Cell on CLK           Setup slack, slow corner     Delay, fast corner
====================  ===========================  ==================
none                  -0.0385 ns                   n/a
sg13g2_buf_1          +0.047 ns                    0.037 ns
sg13g2_buf_2          +0.051 ns                    0.040 ns
sg13g2_dlygate4sd1_1  +0.149 ns                    0.078 ns
====================  ===========================  ==================

The second round of commit b283adf was then run on the first round's
database of run ``closure-shrink``. The first round run again with that
commit gave a database with the same checksum, so the refactoring of the
script changed nothing there, and the base's rounds, which passed over no
register, are unaffected. The second round delayed 65 clocks (42 delay
cells, 23 small buffers) and its extraction read:

.. code-block:: text

   tns max 0.000
   wns max 0.000
   worst slack max 0.005
   worst slack min 0.027
   setup endpoints violated 0
   hold endpoints violated 0

The sign-off command's timing checks alone (``--only timing``) then read
setup +0.005108 ns and hold +0.02918 ns with every timing check passing.
The views of that layout were committed with commit b05c353.

Stages
------

The stages of the clean make took the times below, in seconds. A run of
``.ci/run`` shared the machine with the placement stages, and each
revision's routing, the longest stage, shared it with the other's.

=================  =====  ======
Stage              Base   Shrink
=================  =====  ======
Synthesis          150    (base)
Floorplan to grid  14     13
Global placement   270    320
Placement          261    274
Scan               126    116
Tree               328    324
Routing            4,392  5,178
ECO, first round   1,169  1,148
ECO, second round  651    712
Fill and GDS       113    122
=================  =====  ======

From the empty checkout to the sign-off step the make took 9,396 s
(2 h 37 min), the shrink's views last.

The base's scan, tree, routing and ECO databases and its final DEF have
the same checksums as those of run ``closure-base``, so its layout is the
one signed off in that run. The shrink's global placement, ECO databases
and final DEF have the same checksums as those of the trial.

Sign-off
--------

The record run wrote the shrink's 15 main figures to ``runs/signoff.csv``
in 404 s. The two release sign-offs then ran side by side, after about six
minutes of the project's checks each (the routed floorplan check, the scan
shift with its fault case, and for the base the reset simulation with its
fault case, for the shrink the two pin fault cases):

.. code-block:: text

   SIGNOFF PASS waialeale-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS waialeale-shrink: 32 passed; not applicable: levels, faults

Both records compared within 2% (17 of 17 items each). The main figures,
from the command's report:

==================================  ====================  ====================
Check                               Base                  Shrink
==================================  ====================  ====================
Setup, func, slow_1p08V_125C        +0.022665 ns          +0.005108 ns
Hold, all corners and modes         +0.019106 ns          +0.02918 ns
Clock-pin slew, typ_1p20V_25C       80.6 ps               82.4 ps
Port registers, clk, slow corner    0.447 ns              0.231 ns
Routed utilization                  49.6%                 55.4%
Die area                            4,988,693 um2         4,466,372 um2
Wire length                         5,308,682 um          5,716,198 um
Power, sustained workload           39.61 mW              39.88 mW
IR drop, VSS / VDD                  0.134% / 0.123%       0.146% / 0.129%
DRC, LVS, antennas                  pass                  pass
Frozen logic and pins               n/a                   pass
Command's time, eight jobs          1,285 s (DRC 1,183)   about 1,230 s (DRC 1,202)
==================================  ====================  ====================

The verdict lines of the three runs are kept beside this record.

Once the records were committed, ``make signoff SIGNOFF_FLAGS=--release``,
the whole target as one command, ran in the same checkout brought to
commit 1e3da4e, whose flow and design are those of b05c353. It found every
stage current, ran both revisions' checks and sign-offs side by side, and
ended in 1,811 s with the same verdicts:

.. code-block:: text

   SIGNOFF PASS waialeale-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS waialeale-shrink: 32 passed; not applicable: levels, faults

Open after this run
-------------------

- Margins are thin: setup +0.005 ns in the shrink and +0.023 ns in the
  base. The shrink takes 166 clock-delay cells on 165 registers, most of
  them in the solver's register file.
- The release took three commands rather than one: the make given
  ``--release --record`` built everything and stopped at the command's
  refusal, and the record run and the two release sign-offs followed in
  the same checkout with the build kept. A release now records first
  (``signoff run CONFIG --record``) and then runs
  ``make signoff SIGNOFF_FLAGS=--release``, which has run as one command
  only with the build kept, not from an empty build folder.
- The base's sign-off figures equal those of run ``closure-base``, as its
  layout is the same.
