Routed ECO with the pocket buffers repaired
===========================================

This run (``eco-pocket``) tried the routed ECO stage on the routing
stage's database of run ``edge-base`` (fifth try), outside make on eight
threads, with one change to ``flow/eco.tcl`` of commit 5acfae5. It
stopped in legalization, and no figure of a repaired layout came out of it.
A corrected version was then run up to legalization.

Cause
-----

In run ``edge-base`` the stage's repair ended at an estimated -0.267 ns,
but the routed and extracted layout read -0.527 ns. The worst path
(``u_trellis.alpha_held[125]`` to ``u_trellis.u_llr.pair_max[1][73]``)
ran through two buffers that the pocket rule (``pockets::keep``) inserted
after the repair, and that no repair had sized or timed.

Change tried
------------

When the pocket rule inserts buffers, the stage repairs slew, capacitance
and setup once more on the incremental global route, legalizes and applies
the pocket rule again, as the routing stage does for its mouth buffers:

.. code-block:: tcl

   set added [pockets::keep signal sg13g2_buf_4]
   if {$added ne "" && $added > 0} {
     repair_design -slew_margin 20 -cap_margin 20
     repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
     detailed_placement
     pockets::keep signal sg13g2_buf_4
   }

The first repair ended as in run ``edge-base`` (-0.267 ns estimated). The
ten pocket buffers took the estimate to -0.356 ns, the second
``repair_design`` mended 2 slew and 8 capacitance misses, and the second
``repair_timing`` inserted 4 buffers and resized 7 cells. The check after
legalization then failed:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (5).
    place37830 (sg13g2_buf_4) overlaps place37343 (sg13g2_buf_1)
    u_mac.count\[4\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_2) overlaps _244698_ (sg13g2_nand2_1)
    u_trellis.u_alpha0.u_macro_9222 (sg13g2_tiehi) overlaps place36014 (sg13g2_buf_4)
   [ERROR DPL-0033] detailed placement checks failed.

The second repair ran while the unchanged cells were still locked for the
legalizer, and it resized some of them in place (``place36014`` from
``sg13g2_buf_2`` to ``sg13g2_buf_4``), which the legalizer could then not
move. The second repair must run after the cells are placed again, and
lock only the cells that are still unchanged.

Corrected try
-------------

Commit 2a8795a places the unchanged cells again before the second repair
and locks, for the second legalization, only the cells that are still
unchanged. Run on the same database up to the legalization check (a copy
of the stage cut after ``check_placement``, eight threads), it legalized
without a fault, and the repair's own estimate (extracted parasitics for
unchanged nets, incremental global routes for changed ones) read as
below.

==================================  ==================  ==================
Estimate after the repair           Stage of ccaeb0a    Commit 2a8795a
==================================  ==================  ==================
Setup WNS, ns                       -0.267              -0.356
Failing endpoints                   2                   1
Pocket buffers timed and sized      no                  yes
Routed and extracted WNS, ns        -0.527              not routed
==================================  ==================  ==================

The estimate of commit 2a8795a is the lower one because it includes the
pocket buffers, which the earlier estimate left out. Its worst endpoint is
``u_mac.tree_sum[30]``.

Open
----

The corrected stage, now in the chain, has not been routed or extracted,
so its effect on the routed slack is unmeasured.
