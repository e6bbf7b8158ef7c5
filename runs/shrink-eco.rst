Shrink revision as an ECO on the base's scan database
=====================================================

This run (``shrink-eco``) is the first build of the shrink revision as an
ECO (section 11.6 of the specification). It starts from a base scan
database at the present outline (die 2,820.00 x 1,769.04 um), built with
the flow of commit ce4eff6, and its stages ran by hand on three threads
through the tree stage. No route, sign-off or GDS exists for it yet.

The ECO cut the die to 2,820.00 x 1,583.82 um (415 rows) with all 133
signal pins unchanged, removed 11,196 placement buffers of the base and gave
each tied pin its own tie again (9,942 ties, 5,844 of them later removed by
sharing). The macro stage placed the SRAMs where the base has them. The
figures below set the shrink beside the base database that it started from,
whose tree stage ran with a later tree script of its own branch.

=============================  =====================  =====================  ==========
Point                          Shrink WNS / TNS ns    Base WNS / TNS ns      Shrink um2
=============================  =====================  =====================  ==========
Global placement               -0.615 / -93.13        -1.053 / -215.1        2,270,564
Placed (hold +0.090 in both)   +0.007 / 0             +0.004 / 0             2,281,021
Scan stage                     -1.960 / -5.077        -0.567 / -3.391        2,293,939
Tree, before repair            -3.231 / -192.8        -1.290 / -76.41
Tree, after repair             -0.108 / -2.756        -0.438 / -1.137        2,454,051
=============================  =====================  =====================  ==========

After the tree, hold is +0.051 ns (base +0.050 ns) and the design uses 55.9%
of the shrink core (``report_design_area``), against the target of 56%. The
registers' clock arrivals at the slow corner spread over 0.737 ns (base
0.941 ns), and the SRAM clock pins lead the registers' mean by 1.580 ns.

The shrink's scan stage lost 1.97 ns. Its worst path is the sample
buffer's read select, which runs through four pairs of mouth buffers
between the west column's pockets, the same pattern as in run
``shrink-first``:

.. code-block:: text

   place77845/X (sg13g2_buf_1)           1.205    2.683 ^
   pocket_west1_exit_19/X (sg13g2_buf_4) 0.185    3.432 ^
   pocket_west0_20/X (sg13g2_buf_4)      0.272    3.850 ^
   _217378_/Y (sg13g2_nand2_1)           2.009    5.745 v
   ...
   u_smp.rd_branches[3]$_DFF_P_/D                 9.566 ^   slack -1.960

The tree stage first stopped in the split after its hold repair, with
``invalid command name "NULL"`` from ``$buffer setLocation``: the mouth
buffers' serial count starts again in every stage, and the name
``pocket_west1_exit_19`` that an exit buffer was to get had been taken in
the placement stage. ``odb::dbInst_create`` returns no instance for a
taken name. The split now skips a name (instance or net) that exists, and
the rerun above inserted 404 signal mouth buffers after its hold repair
(829 hold buffers).

The chains keep the base's order. Summed from pin to pin in that order, the
eight chains measure 190 mm in the base placement and 523 mm in the
shrink's, so the shrink carries about 333 mm more wire on the flops'
outputs than a chain stitched for its placement.

The command's ``frozen`` check compared the shrink's tree database with the
base scan database that it started from: ``logic`` and ``pins`` passed with
no change (20,187 cells added, 15,213 removed, 157 resized). Its early run
on the shrink's global placement passed ``sdc``, ``constrained`` and
``exceptions``. The floorplan check passed on the placed and scan DEFs
with every signal pin equal to the base's, and failed as it must on
``smp_valid`` moved along the west edge. The ECO stopped as it must on a
base database with ``smp_valid`` moved into the strip (FLW-0094).

Not run: routing, fill, GDS and the whole sign-off of the shrink, and a
build through ``make``, which would first rebuild the base from synthesis
here, since the base database was copied in without its stamps.
