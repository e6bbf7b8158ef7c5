Channel blockages, chain removal and pocket clock roots
=======================================================

The first routed pass of the base revision (run record "Routing the base
revision through the SRAM pockets") left a global-route overflow of 1,098,
a setup WNS of -1.795 ns after the tree and a register clock spread of
1.825 ns. Three causes were read from its reports, and commit bb3fa6e
carries the fixes for all three. Every figure below is from a stage run on
eight threads at that commit, except the two marked as trials, which ran
on six and four threads in a copy of the checkout.

Rebuffer chains
---------------

The worst placed path ran from a MAC lane's error select into its residual
store through 50 single-fanout ``rebuffer`` cells that setup repair had
strung on it, 6 ns of delay on a path of a few gates:

.. code-block:: text

   0.130    4.005 ^ rebuffer35408/A (sg13g2_buf_2)
   0.088    4.210 ^ rebuffer35407/A (sg13g2_buf_1)
   ...
   0.039    9.669 ^ rebuffer35360/A (sg13g2_buf_1)

After each setup repair of the placement stage, every chain of four or more
such cells is now removed (``remove_rebuffer_chains`` in ``flow/open.tcl``),
and the last repair on the legal placement runs without buffering. The
first repair left 18 such cells, and the placed WNS went from -0.987 to
-0.467 ns in the first trial.

Cells inside the channels
-------------------------

Nearly all of the overflow (1,050 of 1,098) lay on router edges of zero
capacity over ``u_alpha0`` and ``u_alpha1``, on nets that could not get
into the forward-metric channel between them because its mouth was full.
The placer had filled that channel with 1,349 cells, and 451 nets crossed
its mouth, where the two SRAMs need about 280. The macro stage now makes
each channel a hard placement blockage apart from a 12 um band of rows along
each pin edge, and blocks the back-to-back gaps whole. The placement stage
also repairs the wires of the last mouth buffers, which no repair had seen.
The pocket buffers at placement fell from 336 to 177.

=====================  ===============  ===============
Forward-metric         Cells inside     Nets across
channel (east)         before / after   the mouth
=====================  ===============  ===============
``u_alpha0/1``         1,349 / 739      451 / 314
``u_alpha2`` / ``mf``  1,175 / 669      295 / 202
=====================  ===============  ===============

Clock roots in the pockets
--------------------------

The register with the latest clock, ``u_trellis.alpha_word[190]``, was
reached through three mouth buffers, because the tree builder had placed
intermediate buffers of the gated forward-metric tree in one pocket to feed
another, and the pocket split after the tree then routed each of them out
and back in:

.. code-block:: text

   0.311   10.792 ^ pocket_east4_29/X (sg13g2_buf_8)
   0.388   11.180 ^ clkbuf_4_15_0_u_trellis.alpha_clk/X (sg13g2_buf_16)
   0.389   11.569 ^ pocket_east2_31/X (sg13g2_buf_8)
   0.285   11.855 ^ clkbuf_5_31__f_u_trellis.alpha_clk/X (sg13g2_buf_16)
   0.390   12.245 ^ pocket_east4_3/X (sg13g2_buf_8)

The clock sinks inside a channel or gap now hang below a mouth buffer
before the tree is built, and the tree builder balances the levels below
the clock gates and these buffers. A trial that also moved the sinks of the
open pockets over and under the columns behind mouth buffers reached a WNS
of -0.544 ns, with a delay chain of 24 buffers on the main branch and a mean
register arrival of 4.17 ns, so those pockets keep their sinks on the main
tree.

=================================  ========  ========  ========
Tree, slow corner                  Before    Trial     bb3fa6e
=================================  ========  ========  ========
Register arrival, mean (ns)        2.771     4.165     2.858
Register arrival, spread (ns)      1.825     0.819     0.682
Port registers, spread (ns)        0.322     0.409     0.535
SRAM clock pins against mean (ns)  -1.262    -2.643    -1.333
WNS after repair (ns)              -1.795    -0.544    -0.304
Hold after repair (ns)             +0.044    +0.049    +0.050
=================================  ========  ========  ========

Global route
------------

The global route at commit bb3fa6e ended without overflow, against 1,098 in
the run before, at the same reserves:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3731224        689991           18.49%             0 /  0 /  0

Setup read 0.8 ns worse on the global route's parasitics than after the
tree, so a routable global route is now repaired once more, with the
changed nets routed again incrementally:

===========================  ========  =========  ========  ==========
Point                        WNS ns    TNS ns     Hold ns   Area um2
===========================  ========  =========  ========  ==========
Placed                       -0.011    -0.014     -0.682    2,294,402
Tree, after repair           -0.304    -4.5       +0.050    2,449,343
Global route, before repair  -1.111    -1,178
Global route, after repair   -0.736    -120.7     +0.100    2,461,403
===========================  ========  =========  ========  ==========

The setup repair stopped with 716 endpoints still failing, the worst at a
MAC lane's sum register, and hold repair at a margin of 0.1 ns added 433
buffers. Antenna repair then left no violation. These setup misses are the
next closure work, and they are measured on estimated parasitics only.

Detailed route
--------------

The detailed route converged without a violation, and the routing stage
took 5,147 s in all:

.. code-block:: text

   iteration   0      1      2      3     4    5    6    7
   violations  29556  10540  9605   159   8    1    1    0

The antenna check after it found 138 nets (147 pins) over the limit,
where the check after the repair at global routing, on the global route's
guides, had found none. The cause was not read in this run. A repair after
the detailed route, followed by another route of the changed nets, is for
the next run. Fill and the GDS followed, and the floorplan check on
the routed DEF passed, with 51.1% of the core used.

Sign-off of the routed layout
-----------------------------

The command judged this layout in parts, each with its own output folder:
timing (slack, clocks, electrical, parasitics, corners), layout (routing,
antenna, placement, macros, grid) and LVS. DRC, which took about two hours
on the previous layout, and the function and logic checks on this
netlist were not run on it. The project's own checks passed: the floorplan
check on the routed DEF (51.1% utilization) and the scan shift of all eight
chains through the routed netlist, whose broken-chain case failed on chain 3
alone, one cycle short.

==============  ==================================  ==================================
Check           route-pockets-base, ea2756f         closure-channels-base, bb3fa6e
==============  ==================================  ==================================
setup, func     -2.352 ns, 842 endpoints            -1.084 ns, 183 endpoints,
slow                                                -36.94 ns in all
hold            -0.141 ns slow, -0.099 typical,     met at every corner (+0.009 ns)
                -0.101 fast
clocks          2 pins over the slew limit          passed
electrical      75 pins over slew, 28 over          36 over slew (2.794 ns at a
                capacitance, 56 unbuffered ports    mouth buffer), 50 over
                                                    capacitance (SRAM A_DOUT up to
                                                    215.6 fF), 29 unbuffered ports
routing         960 violations, 106 shorts          passed
antenna         282 nets, no repair                 138 nets, no repair after the
                                                    detailed route
LVS             2 shorts                            passed (the SRAMs as black
                                                    boxes)
==============  ==================================  ==================================

The worst setup paths listed all start at the sample buffer's read select,
``u_smp.rd_macro_q2``, and end at ``u_smp.rd_branches``. In one cycle, the
select picks one of the four SRAMs' capture registers, which stand in two
channels about 500 um apart, and the result is derotated. Splitting that
cycle with a register is an RTL change ahead of the freeze, and its extra
latency must fit the 18 cycles left in the planned burst budget. The SRAM output pins drive wires of up to
215.6 fF, where the capture flops should stand in the 12 um band beside
the pins; why placement left them farther away was not read in this run.
