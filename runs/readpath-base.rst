Sample buffer read path and the ECO stage
=========================================

The routed layout of commit bb3fa6e (run record "Channel blockages, chain
removal and pocket clock roots") missed setup by 1.084 ns, and every one of
its worst listed paths ran from the sample buffer's read select into its output
register. Its antennas were repaired only on the global route's guides,
29 data ports met logic with no buffer, and SRAM outputs drove up to
215.6 fF. This run (``readpath-base``) carries an RTL change of the sample buffer
and four flow changes, and was built from a clean synthesis at commit 4861d36 on
eight threads.

Sample buffer read path
-----------------------

In the failing cycle, a two-bit select picked one of four capture registers
that stand in two SRAM channels about 500 um apart, and the word was then
derotated. The select net alone took 3.7 ns through its buffers, one of
them a pocket buffer:

.. code-block:: text

   0.394    3.240 v u_smp.rd_macro_q2[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.956    5.592 v place36258/X (sg13g2_buf_2)
   0.465    6.530 v pocket_west3_29/X (sg13g2_buf_4)
   ...
   0.224   11.104 v place30981/X (sg13g2_buf_4)
                  -1.084   slack (VIOLATED)

A one-bit select flag beside each capture register, with an OR of the four
gated words (commit 3ae38b9), shortened the select to 1.1 ns, but the
placement stage still missed by 0.543 ns in the derotation's carry chain,
twelve NOR and inverter stages behind the OR. The derotation therefore moved
to the write port (commit ea8dd09): sample n of a carrier is written to and
read from row base + n, so its phase n mod 4 is known at both ports. The
SRAM words hold the four 13-bit branches, and the read cycle holds only the
gated captures and the OR. The input register now loads accepted beats
only, so that the derotation stays still between beats. A review of the
changed specification found four minor faults, all fixed (design review,
section 5). The bench, coverage and mutants passed unchanged (burst
10,382 cycles, deadline slack 318, mutants 28 of 30 and 19 of 20).

Flow changes
------------

* Port buffers. The flow inserted none, and 29 data ports met logic
  directly. ``buffer_ports`` now runs after global placement. The scan
  ports get their own buffers when the chains are stitched.
* Rebuffer chains after the tree. With the new netlist, the tree's setup
  repair strung 41 rebuffer cells (5 ns) on a MAC lane's error path and
  stopped at -0.853 ns. The chains are now removed after that repair, as in
  the placement stage, and a repair without buffering follows.
* Routed ECO. Extraction with the kit's OpenRCX rules, its capacitance
  scaled by 1.12 for the slow corner and 0.88 for the fast one as in the
  sign-off's own parasitics, reproduced the sign-off's figures of the
  bb3fa6e layout exactly (setup WNS -1.084 ns, TNS -36.942 ns, hold
  +0.009 ns); unscaled it read -0.587 ns. A repair on these parasitics,
  with the router still loaded, was added to the routing stage.
* Antennas on the detailed wires are checked and repaired, each round
  followed by an incremental detailed route.

Two first attempts at the ECO failed. A detailed route started afresh on
the routed database stopped with DRT-1010 (unsupported non-orthogonal
wire) on 34 nets at SRAM pins and ports, whose off-grid pin accesses the
router wrote but cannot read back. With those nets' wires destroyed, it
routed every net again over the old wires and reached 918,776 violations,
912,964 after the next iteration, and was stopped. The ECO was therefore moved into the
routing stage, whose router takes changes incrementally, as its antenna
rounds showed (below), with the extraction in a process of its own, because
extraction rewrites the database's wires. Removing rebuffer chains inside
an incremental global route stopped the first build of the stage with
GRT-0228 (an edge usage of 65535), so the global-route and ECO repairs keep
their chains. In this run the ECO then stopped at its first repair:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: route.tcl, 249 EST-0104

The layout judged below is the routing stage's database from just before
the ECO, written after the antenna rounds, with fill added by the fill
stage. The ECO is now switched off in the flow, so that the flow builds this
layout, until the parasitics can be handed to the repair.

Stages
------

=============================  ========  ========  ========  ==========
Point                          WNS ns    TNS ns    Hold ns   Area um2
=============================  ========  ========  ========  ==========
Placed                         -0.149    -0.879    -0.682    2,304,719
Tree, after repair             -0.252    -2.399    +0.047    2,461,815
Global route, before repair    -0.945    -567.0
Global route, after repair     -0.889    -91.74    +0.093    2,474,652
Routed, extracted (sign-off)   -0.863    -59.12    -0.047    2,476,704
=============================  ========  ========  ========  ==========

The tree's setup repair removed 44 rebuffer cells from chains. The
registers' clock arrivals spread over 0.561 ns at the slow corner (0.682
before), with a mean of 3.180 ns, and the SRAM clock pins lead that mean by
1.673 ns. The global route had no overflow (18.61% of the resources used).
The detailed route converged without a violation in eight iterations:

.. code-block:: text

   iteration   0      1      2     3    4  5  6  7
   violations  29319  10155  9585  116  3  1  1  0

The antenna check on its wires found 127 nets over the ratio. The first
repair inserted 206 diodes and one jumper, and its incremental route took
seven iterations (4,653 violations in the first, 0 in the last); 9 nets
were left, and the second round left none (383, 21, 10, 0).

Sign-off of the routed layout
-----------------------------

The command judged the layout in parts, each in its own output folder and
from a copy of the checkout at 4861d36 holding this layout, so its lock
check had no lock to compare. Of the sample buffer's read path one
endpoint still misses, by 0.361 ns, from a select flag into the output
register, against 11 endpoints and 1.084 ns before. Of the 273 failing
endpoints, 140 lie in the trellis, 69 in the solver, 61 in the MAC lanes
and 3 in the sample buffer. The worst runs from the solver's conversion
flag into its multiplier's operand register:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.8632 ns (at least 0),
     u_chol.convert_done$_DFF_PN0_/Q to u_chol.u_mul.op_a_mant[14]$_DFF_P_/D;
     273 of 19393 endpoints miss, by 59.12 ns in all
   fail hold/func/fast_1p32V_m40C: -0.04652 ns (at least 0),
     u_trellis.alpha_word[158]$_DFF_P_/Q to u_chol.s_int[14]$_DFF_PN0_/SCD;
     5 of 19348 endpoints miss, by 0.1086 ns in all

=============  ================================  ================================
Check          closure-channels-base, bb3fa6e    readpath-base, 4861d36
=============  ================================  ================================
setup, func    -1.084 ns, 183 endpoints          -0.863 ns, 273 endpoints,
slow                                             -59.12 ns in all
hold           met at every corner (+0.009 ns)   -0.047 ns at the fast corner,
                                                 5 scan links
clocks         passed                            passed
electrical     36 over slew, 50 over             82 over slew (3.667 ns at a
               capacitance (A_DOUT up to         mouth buffer), 87 over
               215.6 fF), 29 unbuffered ports    capacitance (A_DOUT up to
                                                 97.5 fF), every port buffered
antenna        138 nets                          passed (a stale pending row
                                                 remained)
parasitics,    passed                            passed
corners
placement,     passed                            passed
grid
equivalence,   not run                           passed
crossings,
size,
structure
=============  ================================  ================================

Routing (no violation), LVS, the macros, equivalence with the RTL and with
the synthesized netlist, crossings, power (38.47 mW), IR drop (0.098%, or
1.17 mV), the SDC checks, gate simulation, size and structure passed as
well. The goals check, which reads the bench's figures, ran in a part
without the bench and ended in an error; the bench, coverage and mutants
passed on this RTL in runs of their own. DRC was started in a part of its
own.

The project's own checks ran on this layout too. The scan shift passed
through all eight chains, and its broken-chain case failed on chain 3
alone, one cycle short. The four-state reset simulation passed, and its
fault case failed on ``llr_valid``. The routed floorplan check found 51.4%
of the core used and one fault: chain 4 ends on
``u_seq.request_write``, which takes the ring request's write flag straight
from the ring clock's register. The scan stage's test for a first stage
knew only the synchronizers' ``stage1`` flops; it now also refuses a flop
fed from the other clock's register or a tie cell (commit 1d6792b), and
the scan stage rerun on this placement ends every chain on a plain
register. This layout keeps the fault.

Open after this run
-------------------

The routed setup misses lie in the solver, the MAC lanes and the trellis,
and the hold misses on five scan links at the fast corner; both are for
the routed ECO once its repair can read the extracted parasitics. The slew
misses sit at pocket-mouth buffers and the capacitance misses at long
logic nets and SRAM outputs, also repairs for the ECO. DRC was started on
this layout but had not ended when this record was written.
