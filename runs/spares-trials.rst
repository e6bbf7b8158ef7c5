Spare cells: first builds and trials
====================================

The spare stage of specification section 11.7 was tried on databases of
run ``release-1.0`` and then in three clean builds of ``make signoff``.
The first two stopped in the routing stage. The third routed the base
through its ECO to a sign-off run that failed, and stopped in the
shrink's routing stage, so release 1.1 was not built. This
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

Run spares-head (commit 08cd0e0)
--------------------------------

A clean ``make signoff`` of commit 08cd0e0 built the base to its scan
database and then both revisions side by side. The base repeated trial
``spares-mouth`` to the figure: the repairs' closing routes had no
congestion, and setup and hold after them were -0.658 ns and +0.046 ns.
Its antenna repair on the guides inserted 185 diodes in five rounds, and
the detailed route and both antenna rounds on the wires ended with no
violations.

The shrink's first global route had no overflow after 13 extra
iterations. Its repairs left setup at -1.040 ns (TNS -15.85 ns) and hold
at +0.090 ns, where run ``release-1.0`` had -0.845 ns (TNS -375.9 ns)
and +0.075 ns at the same step. Both closing routes of the repairs ended
congested (GRT-0115): seven horizontal edges at x 2,059 to 2,066 um and
y 554 to 634 um, one track over each, carrying the alpha SRAMs' nets out
of the east column's lower channel. The antenna repair on those guides
inserted 166 diodes in its first round, and the route of the changed nets
that follows had printed nothing 40 minutes later. A stack trace showed
it in the global router's maze routing, called from the antenna repair.
The build was stopped by hand.

The routing stage had judged congestion only on its first global route,
so the repair on the guides ran on a congested one, which its own comment
ruled out. Commit c911141 routes a congested closing route again from the
start and skips the antenna repair on the guides if that stays
congested, leaving the antennas to the repair on the wires after the
detailed route. An uncongested closing route takes the same path as
before.

Run spares-route (commit c911141)
---------------------------------

The same build went on in a clean checkout of commit c911141 with the
build folder of run ``spares-head`` copied in, so that only the routing
stages of both revisions ran again. The base's closing route had no
congestion, so it took the path of before, and its routing database has
the same checksum as that of run ``spares-head``. After extraction the
routing stage read setup -0.202 ns (TNS -0.578 ns) and hold -0.074 ns,
against -0.102 ns and -0.033 ns in run ``release-1.0``. The ECO's two
rounds (1,590 s and 1,443 s) then left, on their own extraction:

==================================  ==================  ==================
After                               Base, spares-route  Base, release-1.0
==================================  ==================  ==================
First ECO round, setup / hold, ns   -0.153 / +0.014     -0.056 / +0.051
Second ECO round, setup / hold, ns  -0.062 / +0.014     +0.023 / +0.021
Setup endpoints missed              10                  0
Pins over the slew limit            64                  0
Drivers over the capacitance limit  2                   0
==================================  ==================  ==================

The floorplan check of the routed DEF (spare counts and reach included),
the scan shift of all eight chains and the reset simulation, with their
fault cases, passed, and the sign-off command then judged the base:

==================================  ==========================================
Check                               Result
==================================  ==========================================
slack                               FAIL: setup -0.062413 ns, 10 of 19,854
                                    endpoints, ``u_trellis.metric[1][30]``
                                    to ``u_trellis.metric[0][61]``; hold met
electrical                          FAIL: slew on 64 pins at the slow corner,
                                    worst ``u_trellis.u_alpha0.u_macro/A_BM[62]``
                                    0.933 ns against 0.595 ns; capacitance on
                                    two drivers, worst ``wire38839/X`` 411.9 fF
                                    against 300 fF
clocks                              FAIL: port registers of ``clk`` 0.514 ns
                                    from the mean (at most 0.5); clock-pin
                                    slew 260.9 ps on two registers
                                    (``u_trellis.alpha_write_word[114]``)
rebuilt                             FAIL: the committed views are release
                                    1.0's, and the spare table is not
                                    committed
record                              FAIL: cell area 1.453e6 um2 against
                                    1.4054e6 recorded, wire length 5.4304e6 um
                                    against 5.3087e6, excepted endpoints 3,212
                                    against 3,222 (release 1.0's record)
lock, design, size, placement,      PASS (DRC in 3,939 s, on a loaded
structure, antenna, bench,          machine)
crossings, equiv, grid,
parasitics, corners, coverage,
constrained, macros, exceptions,
sdc, power, routing, gatesim,
mutants, rtl, ir, lvs, drc, goals
==================================  ==========================================

.. code-block:: text

   SIGNOFF FAIL waialeale-base (not signed off): 26 passed; failed: slack, clocks, electrical, rebuilt, record; not applicable: frozen, levels, faults

Its hold slack was +0.014151 ns and its power 39.60 mW (39.61 mW in
release 1.0).

The 64 slew misses are the byte-mask and BIST pins of the east column's
first SRAM, whose ties legalization had moved (next section). The spares
added 3,168 cells to the base (96 groups of 25 cells and 8 ties), counted
by ``scripts/cell_kinds.py`` on the two final DEFs:

================================  ==================  ==================
Kind                              Base, release-1.0   Base, spares-route
================================  ==================  ==================
spare cells                       0                   3,168
scan flops                        9,561               9,561
clock gates                       171                 171
clock-tree buffers and inverters  3,515               3,514
ECO clock-delay cells             13                  18
hold delay cells                  1,094               1,128
other buffers                     10,617              10,653
inverters                         7,447               7,447
tie cells                         2,494               2,494
antenna diodes                    439                 444
logic gates                       50,479              50,479
standard cells, fill left out     85,830              89,077
================================  ==================  ==================

The shrink's closing route was congested as before (FLW-0065), and the
second global route from the start took 7 min 27 s and left an overflow
of 16 tracks on 15 edges (5 on Metal3, 11 on Metal5), all at the same
mouth (x 2,023 to 2,102 um, y 554 to 641 um), with setup at -1.102 ns
and hold at +0.009 ns on its parasitics. The antenna repair on the
guides was skipped (FLW-0064). The detailed route ended with no
violations after eight iterations. The antenna repair on the wires found
319 nets over the ratio and inserted 553 diodes, and the detailed route
of the changed nets then stopped the stage:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

Commit 568fa12 sends an overflow left by the second route down the
stage's overflow path, which skips the antenna repair and routes in
eight detailed iterations, so that such a layout reaches a GDS and is
judged, though not signed off. The congestion at the east column's lower
channel mouth is not mended, and the shrink with spares has no routed
layout.

Cause: groups on the SRAM pin rows
----------------------------------

The SRAM pin stage (flow/sram_edge.tcl) puts the SRAMs' capture flops,
input buffers and shared tie cells on the three rows beyond the halo
along each pin edge, before global placement. In the east column's lower
channel those rows are y 565.24 to 576.58 um, and the channel's groups
stand at y 567.00 to 578.34 um, on top of them. The groups are fixed, so
legalization moves the pin cells. In the base of run ``spares-route``,
the tie that holds nine of ``u_trellis.u_alpha0.u_macro``'s byte-mask
pins (``A_BM[55]`` to ``A_BM[62]``) stood at (2,747.52, 567.00) um in
run ``release-1.0`` and at (2,800.32, 275.94) um in the final layout,
280 um from its pins, on the far side of the SRAM column, where group
``spare_c11_r02`` (x 2,664.0 to 2,718.7 um) now holds the pin rows. Such
nets have to reach the channel from outside it, which fits the
congestion at the mouth, though their routes were not traced. A count of
the tied SRAM pins whose tie stands over 50 um from the pin, on the
placed databases (``scripts/tie_distance.tcl``; it fails on a database
with no SRAM or no tied SRAM pin, which was seen with the SRAM test
switched off):

=================================  ==========  ===========  ==============
Placed database                    Tied pins   Over 50 um   Farthest, um
=================================  ==========  ===========  ==============
release-1.0, base                  1,872       261          142.2
release-1.0, shrink                1,872       266          154.5
spares-route, base                 1,872       377          164.7
spares-route, shrink               1,872       385          199.0
=================================  ==========  ===========  ==============

Two shrink trials on the global placement of run ``spares-route`` then
moved the channel groups, with the rest of the flow unchanged, through
placement, scan, the tree and the repairs on the global route:

- Trial ``spares-channel-out`` kept groups 250 um from each mouth's
  partial blockage along its row band, on both sides. ``spare_c09_r02``
  left the east lower channel for y 400.68 um, and the repairs' closing
  routes had no congestion, with setup at -0.799 ns (TNS -25.47 ns) and
  hold at +0.070 ns. Its floorplan check failed on reach: a free site
  of the west column's upper channel at (669.8, 1,049.0) um stood
  267.0 um from a group. Ties over 50 um away: 338.
- Trial ``spares-channel-200`` kept groups 200 um from the mouth on the
  channel's side only, which moved four channel groups 70 um deeper into
  their channels and passed the reach check (farthest site 216.6 um).
  Both closing routes of its repairs were congested again, on ten edges
  at the same mouth, with setup at -0.583 ns (TNS -22.18 ns) and hold at
  +0.011 ns. Ties over 50 um away: 393.

A third shrink trial, ``spares-pinrows``, kept every group off the three
rows beyond the halo along each SRAM pin edge. With three-row footprints
only, its floorplan check failed on reach (a site of the east column's
lower channel 443.0 um from a group). Where the nearest three-row place
lay over 100 um from the grid point, the trial then took a two-row or a
one-row footprint of the same cells if that stood nearer: twelve channel
groups became single rows of about 176 um (in the east column's channels
on the rows left free between the two SRAMs' pin rows), and the reach
check passed. After placement, 312 tied SRAM pins had their tie over
50 um away, the farthest 235.9 um (``u_trellis.u_alpha0.u_macro/A_BM[8]``),
against 385 in run ``spares-route`` and 266 in run ``release-1.0``. It
was not taken further than placement.

Neither of the first two rules keeps the groups off the pin rows, so
neither is committed, and the third is not committed either, since it
was not routed.
The trials' figures come from the routing stage's script up to its
closing route, run from scratch folders outside the build.

Trial spares-middle: groups in the channels' middles
----------------------------------------------------

Each channel of an SRAM column holds, from each SRAM's pin edge inward,
the 10 um halo, a 16 um band of rows for the pin cells, and between the
two bands a full placement blockage that keeps logic from sending its
nets through the mouth. The earlier rules closed that middle to the
groups, so the channels' groups had only the bands. Trial
``spares-middle`` kept every group off the 16 um band beyond the halo
along each SRAM pin edge, let groups stand in a channel's blocked middle
(a full blockage clear of every halo), and cut that blockage around the
group's cells row by row. The legalizer does not place a cell inside a
full blockage: without the cut, ``check_placement`` failed on 396 cells
(DPL-0004). The stage ran on the global placements of run
``spares-route`` (base and shrink) and was followed by the placement
stage; all 96 groups kept the three-row footprint.

================================  ==========  ===========  ==============  ============
Placed database                   Tied pins   Over 50 um   Farthest, um    Setup, ns
================================  ==========  ===========  ==============  ============
release-1.0, base                 1,872       261          142.2           +0.006
spares-middle, base               1,872       261          142.2           +0.006
release-1.0, shrink               1,872       266          154.5           +0.010
spares-middle, shrink             1,872       268          143.2           -0.545
================================  ==========  ===========  ==============  ============

In the base every tie stands at the same origin as in run
``release-1.0``; in the shrink 1,160 of the 1,872 do. The floorplan
check's reach was 221.1 um in both revisions (plan 240 um).

The shrink's placement missed setup by 0.545 ns, as in run
``spares-route`` and trial ``spares-pinrows``. The worst path, in the
MAC array (``u_mac.phase_now[1]`` to ``u_mac.g_symbol[5].stored[0]``),
ran through 24 single-drive buffers in a row on fanout-one nets, about
2.5 ns, which the placement stage's last repair loop had inserted and
does not remove; the shrink's placement held 63 rebuffer cells against
5 in release 1.0. Removing chains of four or more (24 cells), repairing
without buffering and legalizing gave -0.244 ns (TNS -10.14 ns) on the
same database, with hold at +0.091 ns. The base's placement has no such
chain. Commit 7fb1f7b takes the spare rule into the stage and commit
188f6fe the chain removal into the loop, inside it rather than after
it; both revisions were then built from their spare stages in run
``spares-middle-build``.

Run spares-middle-build (commits 188f6fe, 0dc27d5 and 497e6f7)
---------------------------------------------------------------

A clean checkout of commit 188f6fe, with the synthesized netlist and the
base's stages up to global placement of run ``spares-route`` copied in
(their inputs were unchanged), ran ``make signoff``. Both revisions were
built again from their spare stages.

The base took the same path as release 1.0 through the tree stage and
the repairs on the global route:

==================================  ==================  ==================  ==================
Step, setup / hold WNS, ns          Base, this run      Base, spares-route  Base, release-1.0
==================================  ==================  ==================  ==================
Placement                           +0.006 / +0.090     +0.006 / +0.090     +0.006 / +0.090
Tree stage                          -0.050 / +0.050     -0.094 / +0.050     -0.034 / +0.050
After the repairs, global route     -0.582 / +0.083     -0.658 / +0.046     -0.586 / +0.022
Extracted route                     -0.136 / -0.074     -0.202 / -0.074     -0.102 / -0.033
First ECO round                     -0.077 / +0.045     -0.153 / +0.014     -0.056 / +0.051
Second ECO round                    +0.030 / +0.045     -0.062 / +0.014     +0.023 / +0.021
==================================  ==================  ==================  ==================

The closing route had no congestion, the detailed route ended with no
violations and no antenna net, and routing took 5,133 s. The sign-off
command then passed slack and electrical (no slew, capacitance or setup
miss) and failed their pending rows, which now have nothing under them.
It failed ``clocks`` on one item:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.56349 ns (at most 0.5),
        u_smp.in_data[18]$_DFF_P_/CLK at 2.521, mean 3.084

The routed ECO's port-clock balance had wanted two delay cells on the
sample input clock gate, and with 0.595 ns of launched slack against the
0.6 ns that two need, it inserted none (FLW-0113). In release 1.0 the
same gate took two. Commit 497e6f7 inserts as many as fit (one here).
``rebuilt`` failed as expected, since the committed views are release
1.0's.

The shrink placed at -0.324 ns with the chain removal of commit 188f6fe
(108 chain cells removed in the loop). Its tree stage then ended at
-2.436 ns (TNS -242.8 ns): the repair loop after the hold repair had
strung 85 rebuffer cells into chains again, one of over 30 single-drive
buffers on the path from ``u_mac.phase_now[1]`` to the MAC symbol
stores. Commit 0dc27d5 removes chains in that loop too. Run on the same
scan database it gave -1.082 ns (TNS -76.6 ns); the base's tree
database holds no chain, and its tree stage at that commit wrote a
byte-identical database. The remaining worst path still crosses the
core, from x 907 to 1,606 um and y 499 to 1,244 um, as the same path
does in release 1.0's shrink, but with a single-drive NAND3 on a
148 fF wire (2.0 ns slew) where the chain had been.

The shrink went on from that tree in a clean checkout of commit
0dc27d5. Its first global route had no overflow, the repairs left
-1.057 ns and +0.052 ns with a closing route free of congestion (release
1.0's shrink: -0.845 ns), the detailed route ended with no violations
after the antenna repair, and the extracted route gave -0.598 ns and
+0.022 ns (release 1.0: -0.283 ns). The congestion at the east
column's lower mouth of runs ``spares-head`` and ``spares-route`` is
gone.

With commit 497e6f7 the base's routed ECO ran again on the same routed
database (the tree stage of commit 0dc27d5 wrote a byte-identical tree
database, so routing was not repeated). The sample input gate took one
delay cell (FLW-0115, launched slack 0.595 ns), the ECO rounds ended at
-0.077 ns and then +0.031 ns with hold at +0.050 ns, and the sign-off
command passed slack, electrical and clocks, with only their pending rows
left to remove. The shrink's routed ECO, at the same commit, ended at
-0.513 ns after both rounds (release 1.0's shrink: -0.053 ns and then
+0.005 ns), and the sign-off command failed slack on 32 endpoints:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.51258 ns (at least 0),
        u_chol.f_shift[1]$_DFF_PN0_/Q to u_chol.h_int[316]$_DFF_PN0_/D;
        32 of 19854 endpoints miss, by 13.55 ns in all

The worst path runs through about forty levels of small gates in the
Cholesky unit's headroom logic, where release 1.0's shrink met timing.
DRC (3,662 s for the base, 3,534 s for the shrink), LVS, electrical,
clocks, IR drop, power (39.61 mW and 40.41 mW), routing, frozen and the
other function and structure checks passed in both revisions.
``rebuilt`` and ``record`` failed in both, since the committed views
and the record are release 1.0's. The verdicts:

.. code-block:: text

   SIGNOFF FAIL waialeale-base (not signed off): 26 passed; failed: slack,
     clocks, electrical; open: rebuilt, record
   SIGNOFF FAIL waialeale-shrink (not signed off): 29 passed; failed: slack,
     rebuilt, record

The base's slack, clocks and electrical failed only on their pending rows
(setup +0.031 ns and hold +0.033 ns by the command's figures), which the
commit that adds this paragraph removes.
``runs/spares-middle-base.png`` and ``runs/spares-middle-shrink.png``
show the two routed layouts.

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

Trial ``spares-middle`` was not routed. No revision with spares is
signed off: the shrink misses setup, and both revisions' views and
record are still release 1.0's: the views, the spare table and
runs/signoff.csv are those of release 1.0.
