SRAM lead at placement and the tap register's routed sign-off
=============================================================

This run (``sram-lead-base``) is the first routed layout of the solver's
tap register (commit e1b7974). It was built by ``make signoff`` on eight
threads in a clean build folder: placement at commit bf7d1fd, and the tree
stage onward at commit 5508d65, whose changes touch only the tree and
routing stages (the content stamps of the placement inputs are the same at
both). Every stage ran afresh, synthesis included.

Flow changes
------------

* SRAM lead at placement. The tree stage clocks the SRAMs from a branch of
  their own, ahead of the registers, but placement times ideal clocks, so
  the SRAM read paths were judged a whole period long and decided the
  placed WNS (-0.535 ns on the tap-register RTL, run ``chol-tap-place``).
  Placement now puts a latency of -0.9 ns on the SRAM clock pins, a little
  under the 0.95 ns by which the tap-register tree clocked them ahead of
  the earliest register at the slow corner. The tree stage propagates the
  clocks, which drops it.
* Clock mouth buffers. A mouth buffer hung on a leaf net of the tree now
  gets a driver of its own, a copy of the leaf's driver beside it. At
  afaab06 one such leaf carried 0.30 pF, 1 mm of it to the mouth, and its
  registers missed the typical corner's clock-pin slew (186 ps against
  150). In this run the rule applied to two mouth buffers.
* Reserve at global route. The global route's design repairs keep a
  quarter of each slew and capacitance limit in reserve, since the
  detailed routes of afaab06 came out up to 27% over their estimates at
  the pins that missed.

Placement
---------

The placed WNS is -0.396 ns (TNS -4.333 ns), against the target of
-0.42 ns. The SRAM read of the sample buffer still decides it, now with
the lead in the clock. Its data leaves through a mouth buffer of the west
column's third pocket and re-enters through another, which costs about
0.8 ns of wire and buffers:

.. code-block:: text

   -0.900   -0.900   clock network delay (ideal)
    6.787    5.887 ^ u_smp.u_ram1.u_macro/A_DOUT[0]
    0.191    6.080 ^ wire39501/X (sg13g2_buf_4)
    0.343    6.433 ^ wire39500/X (sg13g2_buf_4)
    0.430    7.078 ^ pocket_west3_246/X (sg13g2_buf_4)
    0.260    7.380 ^ wire39499/X (sg13g2_buf_4)
    0.209    7.598 ^ wire39498/X (sg13g2_buf_4)
    0.311    7.918 ^ pocket_west3_209/X (sg13g2_buf_4)
             8.046 ^ u_smp.g_capture[1].word[0]$_DFF_P_/D
   -0.396   slack (VIOLATED)

Three more bits of the same capture register follow (-0.299 to
-0.146 ns), and then the solver's multiplier product into its register
file (-0.099 ns), through a 14-bit carry chain of alternating ``nor2``
and ``inv`` cells.

Stages
------

=============================  ========  ========  ========  ==========
Point                          WNS ns    TNS ns    Hold ns   Area um2
=============================  ========  ========  ========  ==========
Placed                         -0.396    -4.333    +0.090    2,311,632
Tree, before repair            -1.003    -242.5    -0.470
Tree, after repair             -0.403    -48.02    +0.050    2,472,280
Global route, after repair     -1.110    -1,065    +0.100    2,495,095
Routed, extracted (sign-off)   -0.695    -206.3
=============================  ========  ========  ========  ==========

The tree stage's repair took the WNS from -1.003 to -0.403 ns, against
-1.504 ns after the tree of run ``corner-rc-base``. The global route had
no overflow (18.99% of the resources used) and read 1.110 ns after its
repair on the scaled estimate, which the extraction then read 0.415 ns
better. The detailed route converged in eight iterations (30,681, 10,913,
9,748, 251, 6, 1, 1, 0 violations). The antenna check on its wires found
110 nets over the ratio, and three rounds of repair (184, 8 and 1 diodes)
left none. The routing stage took 7,416 s and placement 2,026 s.

Sign-off
--------

``make signoff`` ran the routed floorplan check (no fault), the scan shift
through all eight chains (passed; the broken-chain case failed on chain 3
alone, one cycle short), the four-state reset simulation (passed; the
fault case failed on ``llr_valid`` alone), and then the command with every
check, in both modes and at every corner. The lock was not applicable
there, because the build's checkout had no lock beside it; the lock check
run on its own from the main checkout passed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.69505 ns (at least 0),
     u_chol.u_mul.low_product[23]$_DFF_P_/Q to u_chol.u_mul.op_a_mant[13]$_DFF_P_/D;
     1004 of 19426 endpoints miss, by 206.3 ns in all
   fail slew/func/typ_1p20V_25C: 167.51 ps (at most 150),
     u_trellis.alpha_word[29]$_DFF_P_/CLK; 1 of 9347 pins over
   fail slew/func/slow_1p08V_125C: 12 pins over; worst pocket_west3_33/A 2.677 ns
   fail capacitance/func/slow_1p08V_125C: 12 pins over;
     worst u_smp.g_capture[1].word[2]$_DFF_P_/Q 329.6 fF

The failing setup endpoints are 720 in the solver (worst -0.695 ns), 206
in the MAC array (-0.529 ns) and 78 in the trellis (-0.633 ns). The solver
paths run from the multiplier's half products through its 14-bit upper
sum, which synthesis made a ``nor2``/``inv`` ripple chain of about 2.8 ns,
and then through the forwarding multiplexers into the operand registers
and the register file. The tree stage's setup repair had left 48 ns of
TNS, and the global route's repair, on the scaled estimate, read 1,065 ns,
so most of these endpoints were never repaired on a view close to the
extracted one.

Against run ``corner-rc-base``, the WNS improved from -1.233 to -0.695 ns
and the clock-pin slew from 186.0 to 167.5 ps on one pin, the fanout
misses are gone, and the slew and capacitance misses fell from 40 and 40
to 12 and 12, while the failing endpoints grew from 277 to 1,004. The
capacitance misses are capture registers of the sample buffer and SRAM
outputs, whose routed wires came out well over their estimates even with
the quarter held in reserve.

=============  ================================  ================================
Check          corner-rc-base, afaab06           sram-lead-base, 5508d65
=============  ================================  ================================
setup, func    -1.233 ns, 277 endpoints          -0.695 ns, 1,004 endpoints
hold           +0.014 ns                         +0.010 ns
clock slew     186.0 ps on 5 pins                167.5 ps on 1 pin
electrical     40 slew, 40 capacitance,          12 slew, 12 capacitance, SRAM
               2 fanout                          data pins at typ and fast
DRC            no violation                      no violation
power, IR      39.5 mW, 0.085%                   39.1 mW, 0.11%
=============  ================================  ================================

DRC ran the kit's rules on the GDS with the SRAMs as black boxes and found
no violation (density was not checked, as the command notes). LVS,
equivalence, gate simulation, crossings, the grid, IR and the goals (burst
10,382 cycles, least deadline slack 175) passed. The whole command took
about 100 minutes, DRC 6,136 s of it.
