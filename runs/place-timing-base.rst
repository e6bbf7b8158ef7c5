Placement after the RTL timing work
===================================

The first placements at seven lanes missed setup by 4.03 ns (run record
"Placement of the base revision at seven lanes"). The worst paths were RTL
paths without a register: the solver's accumulator index into the MAC bank,
the solver's operand selection, the MAC operand decode and the sample read
path. The RTL was then pipelined so that every output of the solver, MAC
and sample buffer comes from a flop (commit 991cc56), and the runs below
judged the result at placement. Timing is the functional mode at
slow_1p08V_125C with placement parasitics, ideal clocks, scan flops, the
RTL's clock gates, 5% derates and 0.25 ns of setup uncertainty. Every run
passed ``scripts/check_floorplan.py``, the early sign-off's stage checks and
the floorplan fault test.

Runs
----

The table gives the runs in order, each with the change that it judged.

=========  ========================================================  ========  =======  =======
Commit     Change                                                    WNS ns    TNS ns   Hold ns
=========  ========================================================  ========  =======  =======
0407bb6    before the RTL timing work                                -4.028    -1,924   -0.679
991cc56    RTL pipelined, placement with repair_design only          -0.929    -64.9    -0.681
991cc56    setup repair added to the placement stage                 -0.177    -4.0     -0.681
991cc56    macros 20 um apart back to back (was 5 um)                -1.741    -31.7    -0.675
06af2be    conversion sources looked up a cycle ahead                -0.457    -5.3     -0.677
a938121    issue flag registered                                     -0.645    -6.3     -0.681
09a4417    setup repair again after legalization                     -0.514    -4.9     -0.681
604a1e9    conversion-done flag registered                           -0.021    -0.03    -0.675
=========  ========================================================  ========  =======  =======

Setup repair at placement was needed because repair_design buffers long
nets with chains of ``sg13g2_buf_1``, which cost the solver's select nets up
to a nanosecond:

.. code-block:: text

   [INFO RSZ-0094] Found 182 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   wns max -0.177

Moving the back-to-back macros 20 um apart (the design review's gap rule and
the floorplan check's row rule) changed the placement enough to expose the
solver's job flop on the accumulator index (-1.741 ns). Looking the
conversion sources up a cycle ahead took that off the path, and registering
the issue flag took the table sizes off the operand path. The last two runs
differ by 0.19 ns with the same worst path, which is about the spread that
placement alone gives on this block.

Last miss and its fix
---------------------

The target is a placed WNS of -0.42 ns or better. Legalization after the
setup repair had given back part of the gain (the repair ended at -0.516 ns
and the legal placement read -0.645 ns), so the placement stage now repairs
once more on the legal placement. That run missed the target by 0.09 ns on
a path from the solver's conversion control into the multiplier's operand
register:

.. code-block:: text

   Startpoint: u_chol.wide_valid$_DFF_PN0_
   Endpoint: u_chol.u_mul.op_a_mant[12]$_DFF_P_
   u_chol.wide_valid$_DFF_PN0_/Q         0.329
   _127767_/Y (sg13g2_nor4_2)            0.717    conversions done
   place30556/X (sg13g2_buf_16)          1.738    tap multiplexer select
   ...
                                        -0.514   slack (VIOLATED)

The four-input NOR is the solver's flag that every conversion of the job
has been written. It selects the tap multiplexer, which feeds the
multiplier operand, so its fanout tree of about 0.9 ns sat at the head of
the path. The flag is now a register loaded with the same function of the
next state of its four terms, so the select starts at a flop and no cycle
count changes. An assertion in the solver compares the register with the
four terms in every cycle out of reset. With the register's next-state term
for the conversion release left out, every bench run stopped on that
assertion, and with the fix every run passed bit-exactly, burst_cycles
10,382 as before.

.. code-block:: text

   u_mac.g_lane[5].u_lane.error_pick[1]$_DFF_P_
   u_mac.g_lane[5].u_lane.g_error[0].stored[10]$_DFF_P_     -0.021  slack (VIOLATED)
   tns max -0.030

The worst path is now the MAC lanes' residual capture, with the trellis and
the solver multiplier within 0.03 ns. Hold at the fast corner (-0.68 ns at
SRAM data inputs) is left to repair after the clock tree.

The last run took 429 s of placement on eight threads and placed its cells
and 10 SRAMs in 2,287,248 um2, 47% of the core.
