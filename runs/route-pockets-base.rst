Routing the base revision through the SRAM pockets
==================================================

The first route of the base revision failed global routing with an
overflow of 5,045, nearly all of it on edges of zero capacity over the SRAMs
(run record "First route of the base revision"). These runs found the
causes and took the design from placement at commit 604a1e9 to a routed,
filled GDS. Every stage ran on eight threads. Timing is the functional
mode, setup at slow_1p08V_125C and hold over both corners, with 5% derates
and estimated parasitics.

Pockets
-------

Metal1 to Metal4 are blocked over a macro and Metal5 runs east and west,
so no wire crosses a column north to south. Each channel, each gap between
back-to-back macros, and the space under and over a column is a pocket that
opens only toward the centre column. A net with pins in two pockets has to
leave one by its mouth and come back in by the other, and FastRoute's maze
search does not go that far round. The placement, scan and clock-tree
stages now find every such net (``flow/pockets.tcl``) and give each pocket
that holds loads but not the driver a buffer 50 um outside its mouth, which
drives those loads. The stages inserted these buffers:

======================  ======  =====
Stage                   Signal  Clock
======================  ======  =====
Global placement        336
After legalization      28
Scan stitching          9
Clock tree                      38
After hold repair       6
======================  ======  =====

The routing stage stops on any net that still joins two pockets, and none
did. The first version placed the buffers 18 um outside the mouth, where
legalization pushed some of them into the pocket, and gave a buffer the
same name as its net, which Yosys and Icarus reject in the written netlist.

Pin edges
---------

The route log of the first full run warned on 308 pins of the two MX
256x64 macros (``DRT-0418 ... has no pins on routing grid``): their pin
edge lay off the Metal3 tracks, and the east column's x offset keeps them
off the Metal2 tracks too. The congestion report also showed that the
overflow gathered over ``u_ram0`` and the forward-metric pairs, whose pins
lay in a router cell (7.2 um) mostly or wholly over the macro:

.. code-block:: text

   u_smp.u_ram0.u_macro  MX  top 482.40 = 67 x 7.2        pin cell 475.2 to 482.4, all macro
   u_smp.u_ram1.u_macro  R0  bottom 563.22                pin cell 561.6 to 568.8, 78% macro

The macro stage now moves each macro up to the first height at which its
pin edge lies on a Metal3 track and 0.5 to 1.5 um beyond a router-cell
boundary. The columns grew by 17 to 36 um and the highest macro ends at
1,255.62 um, below the shrink's core edge at 1,557.36 um. The next route
printed no DRT-0418 warning.

Channel mouths
--------------

A channel's signals leave by its mouth on Metal3 and Metal5 alone. The
global router's reserves were lowered in steps, each judged at global
routing on the same clock-tree database:

=================================================  =========  ===========
Global route                                       Overflow   Nets over
                                                              the macros
=================================================  =========  ===========
route-first-base, no pocket buffers                5,045      187
Pocket buffers, pin edges aligned, M3 0.35 M5 0.15  3,962      185
M3 0.20, M5 0.05                                    1,849      102
M2 0.50, M3 0.10, M4 0.10, M5 0                     1,098      66
=================================================  =========  ===========

The remaining overflow lies at the mouths of the forward-metric channels,
where rows of 7.2 um carry 31 to 35 wires against a capacity of 31 to 34,
and on the paths that the router then takes across ``u_alpha0`` and
``u_alpha1``:

.. code-block:: text

   comment: capacity:31 usage:35 overflow:4    bbox = (2023.2, 604.8) - (2030.4, 612.0)
   Metal2   487085   172907   35.50%   0 / 2 / 602
   Metal3  1105607   358356   32.41%   3 / 1 / 92
   Metal4   901749    98792   10.96%   1 / 2 / 367
   Metal5  1236783    66640    5.39%   3 / 1 / 37
   Total   3731224   696695   18.67%   7 / 6 / 1098

Besides the 270 SRAM signals of a forward-metric channel, the trellis logic
that the placer puts inside the channel sends its own nets through the same
mouth. A placement density limit inside the channels, or a wider
forward-metric channel, is the next step. An attempt to lower the reserve
inside the channels alone (set_global_routing_region_adjustment) reported
five times the Metal5 capacity and an overflow of 13,174, and was dropped.

The routing stage now goes on from a global route with overflow to a
detailed route of eight iterations, without antenna repair, so that the
first pass reaches a GDS and every check can judge it. Such a layout keeps
routing violations and is not signed off. One round of antenna repair on
the congested route ran for over 30 minutes without ending and was
stopped. At commit ea2756f the routing stage took 4,323 s and ended as
below:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 960.
   [WARNING FLW-0062] detailed route left 960 violations, see reports/route_drc.rpt
   [INFO ANT-0002] Found 282 net violations.
   [INFO ANT-0001] Found 311 pin violations.

Timing
------

The pocket buffers lengthen the SRAM paths and the clock branches into the
channels:

=====================  ========  ========  ========  ==========
Point                  WNS ns    TNS ns    Hold ns   Area um2
=====================  ========  ========  ========  ==========
Placed, no pockets     -0.021    -0.03     -0.675    2,287,248
Placed                 -0.987    -8.9      -0.682    2,291,876
Scan stitched          -0.985    -12.4     -0.696    2,304,581
Tree, before repair    -1.707    -192.8    -0.759
Tree, after repair     -1.795    -27.0     +0.044    2,451,602
Global route           -2.595    -672.9
=====================  ========  ========  ========  ==========

The clock report shows the cost of the pocket branches: the registers'
arrivals at the slow corner spread over 1.825 ns (2.419 to 4.244 ns), where
the port registers spread over 0.322 ns. The sinks deep in a channel hang
below a mouth buffer and a wire of up to 800 um that the tree builder did
not balance. The worst setup path runs from a MAC lane's error select into
its residual store, through a chain of ``rebuffer`` cells that setup repair
strung on it. Both are for the closure work.

First sign-off
--------------

The whole sign-off ran on this layout (``signoff run signoff/waialeale.toml
-j 5``, from a copy of commit ea2756f outside the checkout, so the lock was
not compared). Its main misses:

==============  ===============================================================
Check           Result
==============  ===============================================================
slack           setup -2.352 ns in func at slow_1p08V_125C, from
                ``u_smp.rd_macro_q2[0]`` to ``u_smp.rd_branches[4]``, 842 of
                19,344 endpoints; hold -0.141 ns (slow), -0.099 ns (typical),
                -0.101 ns (fast, a scan link); LLR outputs -0.049 ns
electrical      75 pins over the slew limit (worst 5.20 ns at a mouth
                buffer), 28 over capacitance, among them SRAM A_DOUT pins at
                up to 209 fF against 64 fF, and 56 ports that meet logic
                with no buffer between
clocks          2 register clock pins at 153 ps slew against 150 ps, at the
                typical corner
antenna         282 nets, no repair having run
routing         960 violations left by the detailed router, 106 shorts among
                them; those that the check lists lie in the east channels
lvs             2 shorts, one joining VDD, VSS and a signal net near
                (833.28, 330.75) um, one joining three signal nets in the
                east forward-metric channel
DRC             52 violations (M4.b 27, M5.b 11, M4.e 9, M2.b 3, V4.b 2);
                those that the check lists lie at the east channels, except
                one M2.b at the south pins, at (1305.79, 1.08) um
==============  ===============================================================

The run took 7,266 s, most of it in DRC. Every other check passed: design,
size, bench, coverage, mutants, structure, crossings, equiv, rtl, gatesim,
placement, macros, grid, power, ir, parasitics, corners, constrained,
exceptions, goals and sdc. The misses come from the congested route and
the unbalanced tree, which the next runs address, and from hold after
routing, which no stage repaired.
