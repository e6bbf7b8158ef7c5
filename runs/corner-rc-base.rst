Corner wire capacitance and the whole sign-off
==============================================

This run (``corner-rc-base``) is the first whole sign-off since the
layout of commit ea2756f. It was built by ``make signoff`` at commit afaab06
on eight threads, from the synthesized netlist of the frozen RTL, which the
build's content stamps kept from the earlier builds of the same RTL, and
every later stage was run afresh.

Flow changes
------------

* Wire capacitance per corner. The flow's parasitic estimates used the
  platform's typical wire and layer values at both corners, while the
  sign-off's extraction scales capacitance by 1.12 at the slow corner and
  0.88 at the fast one. Read with typical values, the extracted layout of
  commit bb3fa6e missed setup by 0.587 ns where the sign-off measured
  1.084. Every stage now scales the platform's values the same way.
* Mouth nets. A signal mouth buffer was inserted after the last repair of
  its stage, so the net into it was never repaired (a slew of 3.667 ns
  against 2.507 at a mouth buffer's input in the 4861d36 layout). The tree
  stage and the global-route repair now run ``repair_design`` once more
  after the mouth buffers go in.

The same placement of commit 4861d36, timed both ways, shows what the
estimate alone changes:

===============================  ==================  ==================
Placement timed with             4861d36 placement   afaab06 placement
===============================  ==================  ==================
typical wires, WNS / TNS ns      -0.149 / -0.879     -0.551 / -6.227
scaled wires, WNS / TNS ns       -0.521 / -47.50     -0.933 / -11.99
===============================  ==================  ==================

The scaled estimate costs the worst path about 0.38 ns on either
placement. Placed afresh with the scaled values, the design's TNS fell
from -47.50 to -11.99 ns, but the solver's tap path, which decides the WNS,
came out 0.40 ns longer; the placement alone swings that path by that much.

Stages
------

=============================  ========  ========  ========  ==========
Point                          WNS ns    TNS ns    Hold ns   Area um2
=============================  ========  ========  ========  ==========
Placed                         -0.933    -11.99    -0.667    2,314,248
Tree, before repair            -1.167    -127.4    -0.172
Tree, after repair             -1.504    -29.27    +0.050    2,476,399
Global route, before repair    -1.665    -974.6
Global route, after repair     -1.813    -588.7    +0.100    2,494,558
Routed, extracted (sign-off)   -1.233    -75.60    +0.014    2,496,305
=============================  ========  ========  ========  ==========

The tree stage's setup repair took the tap path from -1.167 to -1.170 ns
and then left it; the hold repair added 672 buffers at the fast corner.
After the repairs, the sample buffer's read select came out worst at
-1.504 ns, through a nand4_1 that drives a 141 fF wire to a mouth buffer
(2.54 ns of slew) and a string of alternating mouth and wire buffers
into the west column's top pocket. The global route had no overflow
(18.81% of the resources used). Its repair took the WNS only from -1.665
to -1.640 ns, on the tap path again, and the nets repaired after the new
mouth buffers left the summary at -1.813. On this run the scaled
global-route estimate read 0.58 ns worse than the extraction; with typical
values it had read 0.03 ns worse (run ``readpath-base``).

The detailed route converged in eight iterations (29,729, 10,663, 9,412,
83, 7, 4, 4, 0 violations). The antenna check on its wires found 111 nets
over the ratio; the first round inserted 168 diodes and two jumpers and
left 3, and the second round left none. The routing stage took 7,239 s.

Routed ECO
----------

The routed ECO stays switched off. A test in a session of its own, on the
routed database of run ``readpath-base``, read the scaled extraction and
reproduced the sign-off's figures (-0.863 ns, TNS -59.14), but the first
``repair_design`` put the global route's estimate back on the nets it
timed (WNS -1.212 ns), and the next ``repair_timing`` inside an
incremental global route stopped with GRT-0228 (edge usage 65,533 against
3,400) after GRT-0304 on two nets whose routes it could not restore from
their guides. The EST-0104 stop of the routing session did not occur in
this test. The repair at global route therefore remains the last timing
repair.

Sign-off
--------

``make signoff`` ran the routed floorplan check (no fault, 51.8% of the
core used), the scan shift through all eight chains (passed; the
broken-chain case failed on chain 3 alone, one cycle short), the four-state
reset simulation (passed; the fault case failed on ``llr_valid`` alone), and
then the command with every check, in both modes and at every corner.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2332 ns (at least 0),
     u_chol.convert_done$_DFF_PN0_/Q to u_chol.u_mul.op_a_mant[7]$_DFF_P_/D;
     277 of 19394 endpoints miss, by 75.6 ns in all
   fail slew/func/typ_1p20V_25C: 186.01 ps (at most 150),
     u_trellis.alpha_word[57]$_DFF_P_/CLK; 5 of 9331 pins over
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst
     clknet_0_u_trellis.table_clk_half0/X 16 (at most 8)

The failing setup endpoints, timed again from the command's own slow
parasitics (which gave the same WNS and TNS), are 51 in the solver (worst
-1.233 ns), 153 in the MAC lanes (-0.758, a lane sum), 71 in the trellis
(-0.597, the LLR unit's pair maximum) and 2 in the sample buffer (-0.591).

DRC ran the kit's 862 KLayout rules on the GDS and found no violation;
the check failed only on the stale pending row from the ea2756f layout,
which asked for the row's removal (density was not checked, as the
command notes). The goals check read the bench's figures (burst 10,382
cycles against 11,000, least deadline slack 175 cycles) and passed.

=============  ================================  ================================
Check          readpath-base, 4861d36            corner-rc-base, afaab06
=============  ================================  ================================
setup, func    -0.863 ns, 273 endpoints,         -1.233 ns, 277 endpoints,
slow           -59.12 ns in all                  -75.60 ns in all
hold           -0.047 ns at the fast corner,     met at every corner
               5 scan links
clocks         passed                            5 register clock pins at
                                                 186 ps against 150 at the
                                                 typical corner
electrical     82 over slew, 87 over             40 over slew (3.193 ns at
               capacitance (A_DOUT up to         a mouth buffer), 40 over
               97.5 fF)                          capacitance, A_DOUT up to
                                                 76.2 fF; 2 clock nets with
                                                 a fanout of 16
DRC            not judged                        no violation (862 rules)
goals          not judged                        passed
=============  ================================  ================================

Routing, antennas, LVS, parasitics, corners, placement, the grid, the
macros, equivalence with the RTL and the synthesized netlist, crossings,
power (39.5 mW on the workload at the typical corner), IR drop (0.085% on
VSS, 1.03 mV), the SDC checks, gate simulation, size, structure, the bench,
coverage and mutants passed. Hold is met at every corner with 0.014 ns
to spare, and the ring clock's least setup slack is 20.19 ns, from
``ring_in_valid``. The record check stays open until a run signs off.

Diagnosis
---------

The worst path is the solver's tap path in both routed layouts: from
``convert_done`` through the tap index select, the 32-way select of the
channel taps, the short-to-float conversion and the multiplier operand
select, about 8 ns of logic in one cycle, which sizing cannot shorten.

The fanout misses come from the tree stage's own split of an overfull
clock net, which halved a net once: the trellis table clock's root carried
32 loads, and each half kept 16.

The clock-pin slew misses are on trellis registers in the east column's
pocket, behind the pocket's clock mouth buffer. The slew and capacitance
misses at slow are again the nets into the west column's third pocket,
driven by single logic cells.

After this run: the solver's tap register
-----------------------------------------

The tap select is now registered a cycle ahead (commit e1b7974, merged at
6153dd5). A conversion takes its tap in the cycle after its read, before
``convert_done`` rises, and a sum term takes its index from the issuing
stream's address register once it has risen; the channel taps are written
only at the end of the channel job, so they hold still while the whitening
job reads them. The bench stayed bit-exact with the same figures (burst
10,382 cycles, deadline slack 318), coverage and mutants gave the same
results (28 of 30 and 19 of 20), and a temporary assertion, not kept,
compared the registered tap with the old select at every use in the twelve
bench runs and the solver's unit bench without a mismatch.

Its build (run ``chol-tap-place``, on six threads; a placement on eight
threads in a clean checkout of commit a4cd3c8 gave the same figures):

==============================  ========  ========  ========  ==========
Point                           WNS ns    TNS ns    Hold ns   Area um2
==============================  ========  ========  ========  ==========
Placed                          -0.535    -32.24    -0.669    2,311,996
Tree, before repair             -0.865    -346.9    -0.191
Tree, after repair              -0.803    -153.3    +0.050    2,473,042
Global route, before repair     -1.609    -1,609
Global route, after repair      -1.272    -1,131    +0.100    2,490,272
==============================  ========  ========  ========  ==========

At placement the worst path moved to the sample buffer's SRAM read (6.78 ns
from the clock to A_DOUT, then three buffers); the solver's worst path was
-0.355 ns, from the multiplier's product into the register file. After the
tree, that path into the file was the worst at -0.803 ns, and at the global
route the multiplier operand was worst again, now through the result
forwarding. The global route's setup repair then stopped at its first
move:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
     (189, 130) usage=65535 limit=3400

This is the third such stop, after the chain removal inside an incremental
global route at commit 3d41da0 and the routed ECO test above; each came
from a repair inside an incremental global route, and the afaab06 build's
own global-route repair ran through (573 buffers inserted, 50 removed).
The stage was run again with buffer removal switched off in that repair
(``-skip_buffer_removal``), and the repair ran through: the WNS went from
-1.609 to -1.103 ns with 423 buffers inserted and 529 cells resized, the
hold repair met its 0.1 ns margin, and the summary after the mouth-net
repair read -1.272 ns (against -1.813 for afaab06), with a MAC lane sum
now the worst. The routing stage keeps buffer removal off in this repair
from now on. That build was stopped before its detailed route, which
could not have ended in this session.

Not run or not checked
----------------------

The routed ECO was not run. No routed layout of the tap register exists
yet, and the clock split of commit 4b791bc was tried only on this run's
tree database. The density rules of the DRC deck were not
checked, as the command notes.
