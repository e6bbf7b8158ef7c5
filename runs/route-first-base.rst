First route of the base revision
================================

The placed database of run place-base (seven lanes, placed WNS -4.03 ns) was
taken through the new back-end stages: scan stitching, the clock trees with
timing repair, and routing. Every stage ran on six threads. Global routing
left an overflow of 5,045, so the flow stopped before detailed routing, as
it must. Timing is the functional mode, setup at slow_1p08V_125C and hold
over both corners, with 5% derates and estimated parasitics.

Scan chains
-----------

Of the 8,956 scan flops, 8,889 are clocked by ``clk`` (clock-gated flops
included) and 67 by ``ring_clk``. Chains 0 to 6 take the core flops in
seven vertical strips of equal count, and chain 7 takes the ring clock's
flops, so no chain changes clock and none needs a lockup latch. Inside a
strip the west half is walked northward and the east half southward, in
40 um bands taken in nearest-neighbour order. The stage's summary gives each
chain's length from its scan input:

.. code-block:: text

   chain 0  clk        1270 flops     29825 um from scan_in to the tail
   chain 3  clk        1269 flops     24044 um from scan_in to the tail  tail u_ring_reset_to_core.q$_DFF_P_
   chain 7  ring_clk     67 flops      1339 um from scan_in to the tail

The first stitch ended chain 3 on ``u_ring_reset_to_core.stage1``, the first
stage of a ``sync_2ff``, because the script then matched only wrappers whose
name ends in ``sync``. It now keeps every flop named ``stage1`` (the first
flop of both ``sync_2ff`` and ``reset_sync``) off the end of a chain. The
floorplan check had passed that chain, because it traces D only through
buffers and the first stage's D comes through the reset bypass mux. The check
now also knows the ``stage1`` name, and it fails the old stitch and passes
the new one (``make check-scan``, 0 faults).

``repair_design`` left ``scan_en`` unbuffered at placement, with 9,121 loads,
because the functional constraints hold it constant. The scan stage releases
it and ``test_mode`` while it repairs, which buffered the enable tree and
the long chain links with 1,621 buffers in 14 nets.

Clock trees
-----------

The first tree put buffers 100 um apart on the long branches. On this
2.8 mm die that gave 3,228 clock buffers, a mean latency of 3.64 ns at the
slow corner, and SRAM clock pins 2.38 ns ahead of the registers, which left
only 0.48 ns on the SRAM enable paths and broke the clock slew limit at six
SRAM pins. With 200 um between buffers, the tree builder's clock-gate tree
clustered like the registers, and a buffer at each SRAM's clock pin, the
figures below were reached.

============================  ==========  ==========
Figure                        First tree  Final tree
============================  ==========  ==========
Clock buffers                 3,228       2,667
Register latency, slow (ns)   3.636       2.883
SRAM pins ahead, slow (ns)    2.380       1.392
SRAM read path slack (ns)     3.06        2.15
SRAM enable path slack (ns)   0.48        1.18
SRAM clock pin slew misses    6           0
Setup WNS after repair (ns)   -3.535      -3.391
============================  ==========  ==========

The tree builder left 16 loads on the roots of four small gated trees in
the solver, and the stage now splits such a net between two copies of its
driver. The clock report (``reports/cts_clocks.txt``) gives the arrival at
the port registers and the SRAM clock pins:

.. code-block:: text

   group            clock     corner   pins earliest     mean   latest   spread
   registers        clk       slow    8889    2.608    2.883    3.139    0.532
   port registers   clk       fast      69    1.292    1.432    1.631    0.339
   port registers   clk       slow      69    2.691    2.899    3.139    0.449
   port registers   ring_clk  slow      41    0.811    0.829    0.841    0.030
   SRAM clock pins  clk       fast      10    0.905    0.951    1.024    0.119
   SRAM clock pins  clk       slow      10    1.434    1.494    1.584    0.150

Setup repair works on the worst fifth of the failing endpoints, and took
most of the stage's time. Hold repair with a margin of 0.05 ns inserted 511
buffers, among them the chain links, whose checks at SCD the timer keeps in
functional mode too.

Timing and area
---------------

The stages gave these figures:

=====================  =========  ==========  ========  ==========  ===========
Point                  WNS ns     TNS ns      Hold ns   Area um2    Time
=====================  =========  ==========  ========  ==========  ===========
Placed (place-base)    -4.028     -1,923.9    -0.679    2,272,929
Scan stitched          -4.046     -2,043.4    -0.690    2,284,900   101 s
Tree, before repair    -4.260     -2,637.1    -0.197
Tree, after repair     -3.391     -2,262.1    0.050     2,419,438   9 to 12 min
Global route           -4.681     -6,345.5    -1.138    2,419,438   13 min
=====================  =========  ==========  ========  ==========  ===========

The design area after the tree is 50% of the core. Setup at global routing
reads 1.3 ns worse than after the tree, and hold reaches -1.138 ns. The
worst hold paths are chain links into the sample buffer's capture flops,
whose gated clock leaves were routed straight across the SRAMs (next
section), so these figures carry the congestion and are not a timing
result.

Congestion
----------

Global routing ended with this table:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          343765        134579           39.15%             1 /  3 / 1674
   Metal3          599891        260247           43.38%             3 /  1 / 1154
   Metal4          849870        136908           16.11%             1 /  2 / 1948
   Metal5         1017402        169503           16.66%             6 /  0 / 269
   Total          2810928        701237           24.95%            11 /  6 / 5045
   [ERROR FLW-0061] global route left an overflow of 5045, see reports/congestion.rpt

Usage is low, and the overflow is not spread over the die. A run of 60
iterations still ended at 4,870, and its congestion report puts 4,786
overflow units on edges of zero capacity over the SRAMs, on 187 nets, and
383 elsewhere. Metal1 to Metal4 are blocked there and
Metal5 runs horizontally, so no net can cross a macro north to south. Each
of those nets joins the two channels of one SRAM column, or a channel and
the south band, straight through a back-to-back pair of macros. Two kinds
were found:

.. code-block:: text

   net39044   place39044 (buf_4) X at (312.8, 507.1), in the lower west channel
              u_smp.u_ram1 A_DIN[27] (316.4, 563.2), u_smp.u_ram2 and u_ram3 A_DIN[27] (316.4, 947.1 and 1028.2)
   net37976   _192987_ (o21ai_1) B1 at (209.2, 530.6)  and  place37976 (buf_1) X at (207.2, 968.2)

The first is the write data, which goes to all four sample SRAMs and so to
both west channels. The second is logic that the placer spread along both
channels, 200 to 600 um from their mouths. The only legal path leaves by one
mouth, near x = 800 um, and comes back in by the other, over 1 mm longer
than the straight line. The router never took it, and the CUGR router also
left an overflow of 1,435.

A bounded detailed route (four iterations) was run on the congested guides
to try the rest of the flow. It ended with 3,570 violations, of which 3,524
lie over the SRAMs, mostly Metal4 shorts with their supply pins. Antenna
repair at global routing inserted 146 diodes and 83 jumpers and left no
violation there. Fill, the final database and the GDS were written from it
(201,781 fill cells, 614,026 vias, stream in 11 s), which showed that the
stream keeps its vias and puts pins on the kit's pin datatype 2 with labels
on datatype 25, which the kit's deck reads. That layout is no result and was
not signed off.

Routing needs a floorplan change. Every SRAM pin must be reached from its
own channel's mouth, which means drivers per channel for the shared write
data and address (or registers for each half, since a half is written at a
time) and keeping all other logic out of the channel
interiors, with partial placement blockages like those at the mouths. The
early SRAM clock leaves the read path 2.15 ns, which allows the capture
flops to move toward the mouths too.

Not checked
-----------

No detailed route ran on a routable database, so there are no DRC, antenna,
wire length or final timing figures. Shift mode was not timed with its own
constraints, and no sign-off check was run. The scan chains were traced by
the floorplan check only, and no shift simulation ran. The figures rest on
the kit's slow and fast SRAM Liberty and on estimated parasitics.
