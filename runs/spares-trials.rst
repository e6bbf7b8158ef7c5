Spare cells: first builds and trials
====================================

The spare stage of specification section 11.7 was tried on databases of
run ``release-1.0`` and then in two clean builds of ``make signoff``. Both
builds stopped in the routing stage, and release 1.1 was not built. This
record gives what each try showed and what was changed after it. Every
build and trial ran its stages on eight threads, beside at most one other.

Trial on the release 1.0 placement
----------------------------------

The stage placed 96 groups on the base's globally placed database of run
``release-1.0`` and legalized them with the rest. Its floorplan check
passed, with the farthest free site 200.8 um from a group. Three faults
showed on the way through placement, scan and the tree, and
doc/design_review.rst (section 9) lists them with their fixes. The timer
counts the 384 spare flops as unclocked (the flow's constraint check
stopped), the supply connection skips untouchable cells, and the pocket
rule tried to buffer a spare tie net at a pocket mouth (ODB-0370 on an
untouchable gate). After those fixes the tree stage ended at -0.119 ns of
setup on placement parasitics, against -0.034 ns in run ``release-1.0``.

Run spares-first (commit 3eac1a4)
---------------------------------

A clean ``make signoff`` built both revisions to their global routes,
which overflowed:

=========  ========  ===========================================  ==========
Revision   Overflow  Where                                        Setup, ns
=========  ========  ===========================================  ==========
base       2         east channel, x 2,138 to 2,146 um,           -1.080
                     y 569 to 576 and 634 to 641 um
shrink     916       east column, x 2,200 to 2,800 um,            -1.043
                     y 400 to 650 um
=========  ========  ===========================================  ==========

With overflow the routing stage skips its repair, so the setup above is
that of the unrepaired global route. The legalizer had spread the groups
in the east channels to twice their width and pushed the pocket logic
toward the channel mouth. The shrink's grid had its own row pitch, which
put six groups into one east channel, and 255 of the congested edges named
spare tie nets. Both builds were stopped by hand in detailed routing.

Commit 94cacb5 fixed the groups in place (FIRM), on the base's pitch in
both revisions, kept their footprints on the cut rows and outside partial
blockages, and put each tie ahead of the pins that it drives. A trial of
that stage on the placed databases of run spares-first, through the tree
to a global route, gave no overflow in either revision. The worst setup
on the unrepaired global route was -1.146 ns in the base and -1.005 ns in
the shrink, where run ``release-1.0`` had -1.43 ns in the base
(``u_mac.g_word[9]``'s clock gate), before a repair that took it to
-0.586 ns.

Run spares-fixed (commit 94cacb5)
---------------------------------

The second clean build routed both revisions globally with no overflow.
In the base, the repair on the global route inserted 242 buffers and
resized 457 cells for setup, and the hold repair that followed stopped in
its first iteration:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [WARNING EST-0165] Exception during parasitic update: GRT-0232.
   Error: route.tcl, 91 GRT-0232

The repair's incremental routes were started without ``-allow_congestion``,
so the first route of changed nets that crowded an edge stopped the
stage. The base's channels held six groups each, since the second grid
row over each column had gone into the channel that the row below used.
The shrink's repair ran through, but left setup at -1.843 ns, where its
worst paths start in the MAC array's symbol store
(``u_mac.g_symbol[*].stored``, at y 1,251 to 1,349 um among the groups of
grid rows 5 and 6). The shrink was stopped by hand in detailed routing.

The commit that adds this record keeps each group 60 um away from the
others, which leaves three groups to a channel, and starts the repairs'
incremental routes with ``-allow_congestion``, as their closing routes
were already.

Trial with the spacing rule, base
---------------------------------

In run ``spares-spacing`` the stage with a spacing of 100 um (60 um in
the commit, which places the channel groups alike) ran on the base's global placement of run
spares-fixed, followed by placement, scan, the tree and routing. The
hold repair on the global route ran through:

==================================  =================  ==================
Step                                Setup WNS, ns      Hold WNS, ns
==================================  =================  ==================
Tree stage, placement parasitics    -0.094             +0.050
Global route, before repair         -1.28              n/a
After the repairs                   -0.721             +0.054
==================================  =================  ==================

The repairs left the closing global route congested (GRT-0115), with 69
congested edges listed, most at the mouth of the east column's first
channel (x 2,059 to 2,182 um, y 583 to 626 um), where the alpha SRAMs'
nets leave it. The antenna repair on the guides inserted 177 diodes, and
the incremental route after it had not ended some 25 minutes later, when
the trial was stopped. Detailed routing was not reached.

A second base trial kept every group whose centre falls on an SRAM
column 250 um from the column's open edge, which moved the east
channels' western groups 80 um east. The closing route of its repairs was
as congested as before (80 edges, 92 tracks over, at x 2,000 to 2,200 um
and y 500 to 700 um, against 69 edges and 87 tracks), with setup at
-0.657 ns and hold at +0.096 ns after the repairs. The rule was not
committed. The group of the centre column's grid cell beside that mouth,
``spare_c08_r02`` at x 1,957 um and y 540 um, stood in both trials at the
corner of the mouth's partial blockage, where the channel's nets and the
mouth buffers leave the channel.

A third base trial (run ``spares-mouth``) kept every group 60 um away
from the partial blockages at the channel mouths, which moved ``spare_c08_r02`` 57 um
south, away from that corner. The repairs' closing routes then finished
with no congestion, as in run ``release-1.0``:

==================================  =================  =================
Step                                Setup WNS, ns      Hold WNS, ns
==================================  =================  =================
Tree stage, placement parasitics    -0.094             +0.050
After the repairs, global route     -0.658             +0.046
Run release-1.0, after the repairs  -0.586             +0.022
==================================  =================  =================

The margin is in the commit that adds this paragraph. The trial stopped
after the repairs, and neither detailed routing nor the shrink was run
with it.

Trial with global placement around the groups, shrink
-----------------------------------------------------

The groups cut into a finished timing-driven placement, so a variant of
the stage ran global placement again from the present positions
(``-skip_initial_place``) with the groups fixed and the SRAM pin cells
held, before legalizing. It started from the shrink's global placement of
run spares-fixed and went on through placement, scan and the tree:

==================================  =================  =================
Stage                               Stage of commit    Placement again
                                    94cacb5            around the groups
==================================  =================  =================
Tree stage, setup WNS, ns           -0.064             -0.660
Legalization after the spare stage  0%                 4% HPWL
==================================  =================  =================

The second placement lost the first one's timing, and the trial was
stopped at the tree. The variant was not committed.

Not run
-------

No revision with spares has been routed through its ECO, filled or signed
off. The views, the spare table and runs/signoff.csv are still those of
release 1.0.
