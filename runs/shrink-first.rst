First build of the shrink revision
==================================

This run (``shrink-first``) is the first build of the shrink outline
(core 2,775.36 x 1,549.80 um), from the tap-register RTL of commit e1b7974
with the flow of commit 6e14d95. Its stages were run by hand on four
threads, through the tree stage, and the routing stage was stopped in the
global router's congestion iterations to free the machine for the routing
of the MAC change (run ``mac-sum-base``). No overflow figure, routed layout
or sign-off exists for the shrink revision yet.

The macro columns are the base revision's. Only the top pockets, over the
columns, lose height: they now end at 1,564.92 um.

=============================  ========  ========  ========  ==========
Point                          WNS ns    TNS ns    Hold ns   Area um2
=============================  ========  ========  ========  ==========
Placed                         -0.243    -0.243    +0.091    2,315,141
Tree, before repair            -1.148    -70.67    -0.239
Tree, after repair             -1.097    -2.713    +0.050    2,473,904
=============================  ========  ========  ========  ==========

Placement used 54% of the core (the base revision's placement of the same
RTL used 48%). Its one failing endpoint is an SRAM input, from the
sequencer's ``pack_carrier`` register into the sample buffer's fourth SRAM,
which the SRAM lead modelled at placement (section 11.4 of the
specification) makes 0.9 ns tighter.

After the tree, the worst path is the sample buffer's read select, which
leaves its pocket through a ``nand4_1`` with 2.56 ns of slew and then runs
through five pairs of a mouth buffer of the top west pocket and a repair
buffer inside that pocket, each pair leaving the pocket and coming back
in:

.. code-block:: text

   _216898_/Y (sg13g2_nand4_1)       2.092    8.745 v
   pocket_west4_22/X (sg13g2_buf_4)  0.633    9.493 v   mouth, outside
   wire42856/X (sg13g2_buf_8)        0.219    9.740 v   inside the pocket
   pocket_west4_20/X (sg13g2_buf_4)  0.203    9.966 v   mouth, outside
   wire42153/X (sg13g2_buf_8)        0.188   10.182 v   inside the pocket
   ...

The same pattern decided the tree stage of run ``corner-rc-base``. The
mouth rule adds a buffer only for a pocket that the driver is not in, but
a later repair can put a buffer inside the pocket upstream of the mouth
buffer, which then serves its own driver's pocket. On this tree database,
taking out the nine mouth buffers whose driver sits in their own pocket
and repairing the design again gave -0.867 ns (TNS -3.518), on a scan
output whose register drives 0.28 pF without setup repair.

The removal was added to placement and the tree stage at commit 86d28e4
and taken out again. Rewiring the database by hand left the timer with
stale pins, and a placement of a later RTL, with the solver multiplier's
sums as kept carry trees (not on the main line), crashed in the next
``repair_design`` (signal 11 in ``dbNetwork::findFlatDbNet``) after eight
removals. Done with ``remove_buffers`` after fresh parasitics, the same
placement ran through with a WNS of -0.605 ns (TNS -0.620) on one
sample-buffer read path, and without the removal it gave the same WNS
(TNS -1.613), so the removal did not decide that figure. No tree stage
has compared the two on one RTL, so the flow keeps the mouth buffers as
they are, and the chains stay open for the shrink revision.
