Release 1.3
===========

Release 1.3 is release 1.2's design, RTL of commit 14c0538, with both
revisions' routed ECO rounds run again by the flow of commit 0bd7678. The
shrink of release 1.2 had missed setup in two places, and the ECO's
constraints and rounds were changed to mend both (specification, section
11.5). Run ``release-1.3`` reran the three ECO rounds, fill and GDS of
each revision from run ``release-1.2``'s routing databases, whose stamps
were current, recorded both revisions' figures and signed them off under
the release bars.

Causes
------

Release 1.2's shrink missed in two places:

- In shift mode, ``rst_n`` reached the clock gate of ``u_smp.g_carrier[1]``
  0.427 ns after the one-period bound from the reset pins. In that mode
  the reset synchronizers' bypass carries the port's reset straight to the
  flops and clock gates, through a reset tree of single-strength buffers.
  Every stage of the flow read the functional constraints, which hold
  ``test_mode`` at 0, so the bypass had never been timed or repaired.
- In the functional mode three trellis endpoints missed by up to
  0.053 ns. The third round's resize had closed its estimate to
  +0.022 ns, and the legalizer's moves of resized gates took the rest
  once their nets were routed again.

The ECO now frees ``test_mode`` and makes paths from it false, so that
its repair sees both the synchronized and the bypassed reset. Read with
``test_mode`` free and no false path, the port's 3.3 ns input budget read
the whole reset tree as missed by up to 1.8 ns. The constraints are read
after the extraction, so the register from which the port budgets count
is chosen on routed clock wires: 3.095 ns in the base and 3.524 ns in the
shrink, as in the sign-off, where it had been 3.211 ns in the base with no
wire. The third round's resize aims 0.1 ns past each requirement, and no
round delays the clock at the end of a path from an input port, which
such a delay cannot help.

First try: run eco-bypass
-------------------------

The ECO rounds with these changes (commit 0680eaa) met the base
(+0.048 ns) but left the shrink 0.060 ns short at three endpoints. Its
third round's resize had closed the estimate to +0.086 ns, and the path
that missed, from ``u_trellis.alpha_held[16]`` to
``u_trellis.u_llr.pair_max[1][90]``, spent 1.68 ns in one ``xnor2_1``
(``_167646_``) that drove 0.16 pF at a 2.05 ns slew. The resize cannot
mend it, since the kit has that gate in one size only, and its slew was
under the 2.51 ns limit, so no slew repair touched it.

Commit 0bd7678 gives each gate other than a buffer or an inverter with
over 1 ns of slew on a path within 0.1 ns of a miss a buffer beside it,
in the second and third rounds. The buffers come as early as the second
round because the timer keeps the extracted wire on the gate until the
next extraction, so that a path reads slower than before (-0.769 ns
against -0.727 ns for that gate) until the third round's resize reads
the buffer's routed wire.

Build and ECO rounds
--------------------

The routing databases of run ``release-1.2`` were kept, and the rounds
ran one after the other on eight threads, the two revisions side by side
(base 2,251, 1,323 and 1,268 s; shrink 2,294, 1,351 and 1,268 s; fill
about 160 s each). Figures are the stage's own, on each round's
extraction before and after it (setup / hold, ns):

=======================  ==================  ==================
Round                    Base                Shrink
=======================  ==================  ==================
Routed, extracted        -0.430 / -0.135     -0.938 / +0.032
First round, repaired    +0.000 / +0.043     -0.114 / +0.050
First round, after       -0.251 / +0.015     -0.727 / +0.038
Second round, after      -0.251 / +0.015     -0.827 / +0.038
Third round, repaired    +0.103 / +0.015     +0.103 / +0.037
Third round, after       +0.048 / +0.015     +0.028 / +0.036
=======================  ==================  ==================

The first round delayed the clocks of 1 register in the base and 9 in
the shrink. The second round buffered 2 weak gates in the base and 7 in
the shrink, and delayed the clocks of 37 and 39 registers (38 and 42
cells). The shrink's buffers read slower until they were extracted, as
expected. The third round buffered one gate again in the shrink, resized
11 gates in the base and 21 in the shrink, and delayed no clock.

The shrink's ``_167646_`` was buffered in both rounds. The legalizer,
with every other cell locked, found room for the second round's
``buf_4`` only 212 um south of the gate, so the gate still drove a
212 um wire, at a 1.57 ns slew on the second round's extraction. The
third round put its buffer beside the first and resized the first to a
``buf_8``, which met the path. The rule places a buffer where the
legalizer finds room, not where the wire needs it.

Record and sign-off
-------------------

The views of both revisions were rebuilt and copied into ``views/``, and
record runs of the sign-off command (``--record --only
size,placement,timing,bench,power,routing,record``) wrote both
revisions' figures to ``runs/signoff.csv`` (commit 3a6cd65). The
shrink's record run found nothing failing under the two pending rows of
release 1.2, and ``signoff/pending`` was emptied.

With the records committed, ``make signoff SIGNOFF_FLAGS=--release`` ran
as one command at commit 3a6cd65 on the same build. It found every stage
current, ran the project's checks of both revisions (routed floorplan,
scan shift of the eight chains with its fault case, the shrink's two pin
fault cases, the reset simulation with its fault case) and the views,
and then the sign-off command for each revision on eight jobs, side by
side, in 2,442 s in all. Every check of the command ran, DRC and LVS
included (``runs/release-1.3-signoff.txt`` has the verdict lines):

.. code-block:: text

   SIGNOFF PASS waialeale-shrink: 32 passed; not applicable: levels, faults
   SIGNOFF PASS waialeale-base: 31 passed; not applicable: frozen, levels, faults

Clean build
-----------

A clean checkout of commit 36f0095 (the flow of commit 0bd7678, with
only documents changed since) then ran ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder, on eight threads
for each revision. Every database of both revisions, from the floorplan
to the third ECO round, and both final DEFs have the same checksums as
this run's. The final GDS files differ only in the creation dates of the
library and of its structures (BGNLIB and BGNSTR records). The base's
final DEF was written 12,692 s after the start and the shrink's after
14,362 s. Routing took 6,380 s in the base and 6,831 s in the shrink, and
the three ECO rounds 1,824, 1,032 and 1,265 s in the base and 1,960,
1,259 and 1,189 s in the shrink.
The base's release sign-off in that build gave the same verdict as
above:

.. code-block:: text

   SIGNOFF PASS waialeale-base: 31 passed; not applicable: frozen, levels, faults

The shrink's project checks passed (routed floorplan, pin fault cases,
scan shift and its fault case), and its views were built. Its sign-off
had started when the build was stopped, to end the session, so no
verdict of the shrink comes from the clean build.

Figures from the command's reports (``report.json``), against run
``release-1.2``:

==================================  ==============  ==============  ==============
Figure                              Base 1.2        Base 1.3        Shrink 1.3
==================================  ==============  ==============  ==============
Setup, func, slow_1p08V_125C        +0.003503 ns    +0.047714 ns    +0.028115 ns
Hold, all corners and modes         +0.01453 ns     +0.015366 ns    +0.038333 ns
Setup, shift, slow_1p08V_125C       +0.137 ns       +0.140498 ns    +0.217411 ns
Clock-pin slew, typ_1p20V_25C       75.6 ps         75.57 ps        73.31 ps
Port registers, clk, slow corner    0.390 ns        0.389 ns        0.335 ns
Static IR drop, worst rail          met             0.127%          0.142%
Cell area (standard cells)          1,453,500 um2   1,453,720 um2   1,460,680 um2
Wire length                         5,300,189 um    5,300,330 um    5,934,210 um
Power, sustained workload           39.23 mW        39.23 mW        40.63 mW
ECO clock-delay cells               28              39              51
Weak-driver buffers                 0               2               8
Hold delay cells                    1,325           1,325           1,109
==================================  ==============  ==============  ==============

Cells are counted in the final DEFs by ``scripts/cell_kinds.py``, where
the weak-driver buffers count among the other buffers. Release 1.2's
shrink has no record to compare with.

Open after this run
-------------------

- Margins stay thin: setup +0.028 ns in the shrink, hold +0.015 ns in the
  base.
- A weak-driver buffer goes where the legalizer finds room, which was
  212 um from its gate in the shrink (above). Neither those buffers nor
  the third round's resize are followed by a hold repair, and both can
  take hold from a register with a late clock (design review, section
  13). The sign-off's hold check passed both revisions.
- The ECO times the reset bypass in its functional view, with paths from
  ``test_mode`` false. No stage before it times the bypass, so the tree
  and routing stages can leave a miss there that only the ECO mends.
- The items of release 1.2's list stay open.
