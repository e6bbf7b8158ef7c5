===========================
Waialeale-IRC Design Review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Only faults
that could be shown with a failing case were kept. Each row gives the failing
case, its severity, the fix now in the specification, and the testbench run
or flow check that covers it.

1  Review of the plan
=====================

The first review found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The strobe can come 443 cycles after a timeslot's final sample, and
       the next timeslot's starts from about 74 cycles on. With the write
       half switched by the strobe, those beats overwrote sample 0 of up to
       five bursts about to be processed. A repeated strobe switched back
       onto the running timeslot, and a missing ``smp_start`` let a write
       pointer run into the next carrier's words.
     - serious
     - The half is latched per burst at its ``smp_start``, the count stops at
       160 words, and the strobe only starts processing. A strobe during
       processing is ignored and counted.
     - ``late_strobe``, ``errors``
   * - Carrier 0's last beat came at 443 + 10,500 + 119 = 11,062 cycles,
       over its 11,000. Only the six-burst total had been checked, and the
       locked figure measured carrier 5 alone. A failing design would have
       passed.
     - serious
     - One burst is planned at 10,400 cycles at most and the lane count is
       chosen against it. ``deadline_slack_cycles``, the least slack over
       carriers and timeslots, is locked at 0 or more beside
       ``burst_cycles``.
     - ``workload`` prints both figures, and each run with the east stream
       ready checks the deadlines
   * - With each toggle of the ring crossing reset in its own domain only, a
       core reset after an odd number of transfers replayed the last ring
       write into the register it had just cleared, and the ring node waited
       for an acknowledge for ever. A ring reset alone flipped the request,
       and the ring side could miss a core reset of a few cycles, which is
       shorter than a ``ring_clk`` period.
     - serious
     - Either reset clears both ends of the crossing, the ring node refuses
       requests with ERR while the core is in reset, and each reset has a
       minimum length.
     - ``core_reset``, ``ring_reset``, ``reset_sweep``, ``registers``
   * - Carrier c's LLRs are packed from LLR SRAM 1 while carrier c + 1 runs,
       and c + 1's pass 1 writes that SRAM about 4,370 cycles after c ends.
       With ``llr_ready`` low for longer, unsent beats were overwritten and
       sent under c's tag, and packer and trellis could address the
       single-port SRAM in one cycle.
     - serious
     - The sequencer holds carrier c + 1 before the trellis of its pass 1
       until carrier c's ``llr_last`` is accepted. The stall that a timeslot
       absorbs, and what is lost beyond it, are specified.
     - ``stalls``, ``stalls``
   * - Metal1 and Metal5 are both horizontal, and the rails repeat every
       3.78 um. With horizontal Metal5 straps at a 75.6 um pitch, nine rails
       in ten had no via to a strap. A strap on each rail would have taken
       all of Metal5.
     - serious
     - The rails join vertical TopMetal1 straps by via stacks at each
       crossing. Metal5 straps are used only over the SRAMs, crossing their
       Metal4 supply pins, with a VDD strap in the band of the VDD! pins.
     - check_power_grid on both nets in CI after the grid stage, sign-off
       grid and ir
   * - The outline allowed 4% over the 0.626 mm2 scan netlist for the clock
       tree, ties and repair, which take 15 to 20% on this kit. The routed
       design would have sat at 52 to 53% in the base and 58 to 59% in the
       shrink.
     - serious
     - The outline is sized from the scan-netlist area times 1.2 and
       re-sized from the measured areas after the first synthesis and the
       first full pass.
     - Sign-off utilization of both revisions, floorplan check in CI
   * - With all-zero samples, pass 0 gave a zero channel and zero soft
       symbols. Pass 1's normal matrix was then zero and the reciprocal
       square root had no pivot. At low SNR the pivots were a few LSB and the
       residuals overflowed.
     - minor
     - Later passes hold the training and tail symbols at their known
       values, both matrices get diagonal loading with a + 1 term, and a
       pivot that is not positive gives a zero reciprocal.
     - ``zeros_sat`` (all-zero input gives zero LLRs, saturating input
       matches the model)

2  Second review of the plan
============================

The fixes above changed the architecture, and the changed plan was reviewed
again. That review found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The strobe processed the half that all carriers had left, with a
       half bit per carrier flipped by its ``smp_start``. With the strobe 100
       cycles after the final sample, no carrier had left half A yet, and the
       wrong half was processed.
     - serious
     - One write parity P serves all carriers. The slot timer toggles it
       midway between strobes, and the strobe processes the half that P does
       not name.
     - ``late_strobe``
   * - The per-carrier half bits lost their alignment for good after one
       skipped burst (an 8PSK burst goes to the EDGE equalizer and has no
       ``smp_start``) or after a reset between two carriers' starts.
     - serious
     - Each ``smp_start`` takes its half from P. Present flags per carrier
       and half record which bursts arrived, and carriers without a burst
       are skipped.
     - ``errors``, ``core_reset``
   * - No unit removed the GMSK rotation, while the estimator assumes real
       symbols. At one sample per symbol GMSK is close to j\ :sup:`k`
       a\ :sub:`k`. For a one-tap noiseless channel the training
       correlation of a branch summed 13 terms of alternating sign instead
       of 26 of one sign.
     - serious
     - ``smp_data`` stays as received on the port, and the sample buffer
       multiplies sample n by (-j)\ :sup:`n`: first at its read port, and
       now as it writes the sample (specification, section 3). The test
       stimuli come from a GMSK modulator.
     - ``workload`` and the other runs, checked bit-exactly against the
       model
   * - An asynchronous reset of one domain changed the crossing's toggles
       and held data while the running domain was capturing them. That
       domain could then act on a request that was never made.
     - serious
     - The toggles and held data are not reset asynchronously. The other
       side is blocked first and each side clears its toggles in its own
       clock (Specification, section 9.2). The minimum reset length rises
       to 240 ns.
     - ``core_reset``, ``ring_reset``, ``reset_sweep``, at the minimum length
       and in each cycle of a ring transfer

3  Review of the specification
==============================

The specification gets the same review as the plan. The faults it found,
and those found while the model was written from it, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The ISI terms were scaled 2\ :sup:`7` below the matched-filter output,
       because h_int is already in sample units. In a worked case with taps
       of a few hundred LSB, 11 of 20 f_int values saturated and every branch
       metric sat at the clamp of 127, so the trellis only sliced the sign
       of z. The model showed bit errors in noise-free bursts.
     - serious
     - s[l] is the accumulated sum with no shift (Specification, section 5.6).
       A ratio of 127/128 between the two scales remains, from the symbol
       value of 127, and is left as it is because it moves the metrics by
       under 1%.
     - ``workload`` and every run, bit-exact against the model; BER table of section 5.11
   * - With a weak channel (taps of about 30 LSB) f grows while E follows the
       whitened channel energy, so f_int still reached 2\ :sup:`15` and
       saturated.
     - serious
     - A filter shift F = clamp(-2 - E - emax, 0, 16) keeps every f_int under
       2\ :sup:`15`, and the matched filter shifts by F (sections 5.6 and
       5.7).
     - ``dense`` and ``pair`` cases carry a weak carrier (F = 15)
   * - The known-symbol penalty of 512 stacked over the tail and training
       steps pushed the spread of the 12-bit forward metrics past 2,047, so
       the LLR at k = 3 and k = 87 could wrap. About a fifth of the trellis
       runs at the workload's operating point went out of range.
     - serious
     - The penalty is 128. The forward spread is then at most 1,528, the
       compared candidates differ by at most 1,912 and the backward spread is
       at most 1,016, all under 2,048.
     - the model asserts the bounds in every trellis run; trellis unit test with full-scale inputs
   * - Back-to-back macros of the planned columns touched. The kit's Metal2
       shapes lie 0.025 um from the macro edge, so two touching macros broke
       the 0.21 um spacing rule, and the 256x16 macros' Metal4 supply pins
       met the VSS pins of the 256x64 macro beside them.
     - serious
     - Back-to-back macros keep 20 um (two halos) apart, and face-to-face pairs
       an 80 um channel (Specification, section 11.2). The columns still end
       below the shrink's core edge.
     - floorplan check in CI, sign-off ``drc`` and ``lvs``
   * - After an ignored strobe the dropped timeslot's present flags stayed
       set, so two timeslots later a carrier without a new burst was
       processed from the old samples.
     - minor
     - An ignored strobe clears the present flags of half not P.
     - ``errors``
   * - A burst was present from its ``smp_start``, so a strobe that came
       before sample 152, or a restart in the same half, processed words
       that were stale or never written.
     - minor
     - The present flag is set when sample 151 is written and cleared by
       every accepted ``smp_start`` of the carrier in that half.
     - ``errors``; ``slot_edges`` (a restart over a complete burst)
   * - A strobe accepted in the cycle in which T is 34,615 toggled P as well,
       so the half it locked became the write half and the next timeslot
       was lost.
     - minor
     - An accepted strobe suppresses the toggle of its own cycle.
     - model self-test of the slot timer; control-unit bench
       ``tb_pass_seq``; no top-level bench run places a strobe on that cycle
   * - At LLR_SHIFT = 2 the soft symbols were too weak, so the re-estimated
       covariance took in the wanted signal and passes 1 to 3 raised the
       error rate (2.8% to 5.5% at C/I of 3 dB).
     - minor
     - The reset value of LLR_SHIFT is 0. Passes 1 to 3 then lower the error
       rate at moderate interference (section 5.11). At C/I of -3 dB they
       still raise it, which is listed as a weakness.
     - BER table of section 5.11
   * - The solver's planned cycles (200 and 150) were below the operation
       count of the specified algorithm, so the lane table overstated the
       margin.
     - minor
     - The schedule takes the solver's cycles as measured on the RTL (314 and
       335 cycles), and the lane count is chosen from the schedule measured on
       the RTL (section 6).
     - ``workload`` prints ``burst_cycles``
   * - The stall that costs nothing was given as about 4,000 cycles. With
       pass 0 over 22 equations the hold point comes about 3,200 cycles
       after the next carrier starts.
     - minor
     - The figure is derived again from the measured schedule in section 6.4
       (4,145 cycles for each carrier).
     - ``stalls``
   * - A beat accepted in the strobe's cycle is written a cycle or two later,
       and could meet the first processing read on the same single-port
       SRAM.
     - minor
     - Processing reads the buffer no earlier than 4 cycles after the
       strobe.
     - ``late_strobe``; ``slot_edges`` (sample 151 and a beat into the
       locked half in the strobe's cycle)
   * - The specification stated that the kit's SRAM Liberty files carry no
       internal power and took the SRAM power from the datasheets. The slow
       Liberty files give 55.9, 42.1 and 11.9 pJ per read on A_CLK for the
       512x64, 256x64 and 256x16 macros, so the datasheet figures would have
       counted the SRAM power in the power and IR analyses twice.
     - minor
     - Section 12 gives the Liberty's per-access energies and leakage, and
       the analyses take the SRAM power from the Liberty files alone.
     - sign-off ``power`` and ``ir``

4  Faults found by the first layout runs
========================================

The first routes of the base revision found the floorplan faults below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The shared sample write data and address reached the SRAMs of both
       west channels, and placed logic joined cells in two channels. No wire
       crosses a column north to south, so 187 such nets overflowed over
       the macros and global routing failed with an overflow of 5,045.
     - serious
     - Every net with pins in two pockets of a column gets a buffer outside
       the mouth of each pocket that its driver is not in (Specification,
       section 11.2). The routing stage stops on any net that still joins
       two pockets.
     - routing stage entry check; global route overflow
   * - Pins of four SRAMs lay in a global-router cell mostly over their
       macro, which has no capacity out of it, and the pins of the MX
       256x64 macros were off the Metal3 tracks (DRT-0418 on 308 pins).
     - serious
     - Each macro's pin edge lies on a Metal3 track, 0.5 to 1.5 um beyond a
       router-cell boundary (Specification, section 11.2).
     - route log without DRT-0418; global route overflow
   * - At the planned global-routing reserves (0.5 on Metal3, 0.15 on
       Metal5) a channel's mouth has about 260 tracks for about 270
       signals and the nets of the cells placed inside it.
     - serious
     - The reserve is 0.1 on Metal3 and none on Metal5, which took the
       overflow from 3,962 to 1,098. The cells that the placer put inside
       the channels sent another 170 nets through the busiest mouth, so
       each channel is now a hard placement blockage apart from a 12 um
       band of rows along each pin edge, and the back-to-back gaps are
       blocked whole (Specification, section 11.2). The overflow then fell
       to 0.
     - global route overflow (run records "Routing the base revision
       through the SRAM pockets" and "Channel blockages, chain removal and
       pocket clock roots")
   * - The tree builder clustered sinks across the SRAM columns, and the
       buffers added afterwards at the pocket mouths were not balanced. One
       gated tree passed three mouths on its way to a register, and the
       registers' clock arrivals spread over 1.825 ns at the slow corner.
     - serious
     - Sinks in a channel or gap are moved behind a buffer at its mouth
       before the tree is built, and the tree builder balances the levels
       below the gates and these buffers (Specification, section 11.4).
       The spread fell to 0.682 ns.
     - clock report of the tree stage; sign-off ``clocks``
   * - The flow buffered no data port, so 56 and then 29 ports met logic
       directly in the routed layouts.
     - moderate
     - Every data port gets a buffer after global placement; the scan ports
       get theirs when the chains are stitched (Specification, section
       11.3).
     - sign-off ``electrical`` (port buffers, run record "Sample buffer
       read path and the ECO stage")
   * - A scan chain ended on ``u_seq.request_write``, which captures the
       ring request's write flag straight from the ring clock's register,
       because the scan stage took only flops named ``stage1`` for first
       stages.
     - moderate
     - A flop fed from the other clock's register or from a tie cell never
       ends a chain either.
     - routed floorplan check (scan chain ends); the layout of that run
       keeps the fault

5  Review of derotation on write
================================

The sample buffer's derotation moved from its read port to its write port,
and its read port lost the shared select. A fresh review of the changed
specification worked the start, refusal, overflow, lock and reset cases and
the value -2048 at every phase through the new word layout, and found the
faults below. No case gave a different phase at the write than at the read.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The select flag was specified as the SRAM's read enable one cycle
       late. Carrier 3's samples 31 and 32 lie in SRAM 0 row 511 and SRAM 1
       row 0; read in cycles t and t+1, a flag built that way would select
       SRAM 1 in cycle t+2 and return stale data for sample 31.
     - minor
     - The specification now says that the flag loads at the same edge as
       its capture register, from the registered read enable, as the RTL
       does (section 7.1).
     - ``workload`` and every run that reads a carrier across the SRAM 0 to
       SRAM 1 boundary, checked bit-exactly
   * - The sample buffer's banner still named a derotating read port.
     - minor
     - Banner corrected.
     - reading
   * - The sample channels' signal count assumed 48-bit read and write
       buses; with 52-bit words each carries about 12 to 16 more.
     - minor
     - Count derived again in section 13.2, about 236 signals, below the
       busiest channel's 270.
     - global route overflow
   * - The input register loaded on every cycle, and the derotation now sits
       behind it, so a source that changes ``smp_data`` between its beats
       (437 of every 443 cycles) would switch the derotation logic on nearly
       every cycle.
     - minor
     - The input register loads only accepted beats, through its own clock
       gate.
     - ``power`` on the bench's activity; bench runs bit-exact

6  Faults found by the routed sign-off runs
===========================================

The whole sign-off of the tap register's layout (run record "SRAM lead at
placement and the tap register's routed sign-off") and the routed timing of
the MAC change (run record "MAC lane sum as a kept carry tree, routed")
showed the faults of the plan below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The outline was sized on a growth of 20% from the scan netlist to the
       routed design. The routed base came out at 51.9% of its core, and the
       floorplan check's routed window of 2.5 points would have passed up to
       52.5%.
     - moderate
     - The core is sized from the placed design plus the growth measured
       from placement to routing (15.1% of the scan netlist's logic), and
       the routed utilization is held to within one point of the target
       (Specification, section 13.1).
     - routed floorplan check, 50.0% of the core (run ``edge-base``,
       fifth try)
   * - The rule that each A_DOUT bus goes straight into a flop at the
       macro's pin edge was left to the global placer, which put the sample
       buffer's capture flops outside their channel. The routed A_DOUT wire
       reached 86.4 fF against the pin's 64 fF, the capture flops drove
       330 fF, and the read select missed setup by 0.590 ns.
     - serious
     - The capture flops, and a buffer at each SRAM input pin that logic
       drives, are placed along the pin edge before global placement
       (Specification, section 11.2).
     - sign-off ``electrical`` and ``slack``, no SRAM pin over its limit
       at any corner and no read-select path among the misses (run
       ``edge-base``, fifth try)
   * - SRAM data inputs were driven straight from registers that also fed
       other SRAMs, across pockets, and A_DIN slew at the typical corner was
       0.559 ns against the pin's 0.476 ns.
     - moderate
     - Each such input pin has its own buffer beside it (same fix as the
       row above).
     - sign-off ``electrical`` at the typical corner, no miss (run
       ``edge-base``, fifth try)
   * - A net driven from inside one pocket to loads in another was buffered
       only at the loads' mouth, so its wire, and every repair buffer on it,
       ran straight across the SRAM column. Each repair then made new
       crossing nets, and the last split left a 4.4 ns slew on the sample
       buffer's read select (-3.9 ns placed).
     - serious
     - Such a net also gets a buffer at its driver's own mouth, and repair
       and split alternate until a split inserts nothing (Specification,
       section 11.2).
     - placement report (+0.004 ns placed, run ``edge-base``); the tree
       stage's rounds did not converge once the channel bands were full
       (run record "SRAM pin cells and exit buffers")
   * - The channel band of 12 um (three rows) was sized for the registers
       and ties that serve the pins, but the capture flops, the input
       buffers and the SRAMs' tie cells filled about 70% of it before the
       tree. The tree stage's legalization then moved ties and buffers into
       the next pocket, and its repairs did not converge (-3.545 ns, four
       clock pins over 150 ps at the typical corner).
     - serious
     - The band holds four rows (16 um), the pin cells the three nearest
       the pins (Specification, section 11.2).
     - tree-stage report and ``make clock-slew``; run ``edge-base``, fourth
       try
   * - The SRAMs' tied pins (BIST, byte masks, delay select), 1,872 in all,
       each had a tie cell of its own, which legalization moved out of the
       full band and across the macro. The global route overflowed by
       4,405 on edges over the macros.
     - serious
     - Tied SRAM pins share tie cells, eight pins a cell, placed with the
       other pin cells (Specification, section 11.2).
     - global route overflow; run ``edge-base``, fourth try
   * - The trellis LLR path's register stage (``alpha_held``) was meant to
       give the wire from the east column's forward-metric registers its
       own cycle, but the placer put the held registers in the column's
       lowest pocket beside the metrics. The 3.0 ns of wire and buffers
       from that pocket to the LLR pair maximum stayed in one cycle, the
       worst routed path (-0.527 ns).
     - moderate
     - Open in the placement: the held registers must sit at the pocket's
       mouth or beside the LLR logic, so that the register stage splits
       the wire. In run ``closure-base`` the routed ECO's second round
       delays the clock of the three pair-maximum registers still short
       (bits 76 and 77 of pair 1, bit 51 of pair 0) by one cell each.
     - sign-off ``slack`` (run ``edge-base``, fifth try); sign-off
       ``slack`` passed in run ``closure-base`` by the clock delay

7  Faults found by the shrink's trial runs
==========================================

The shrink's first builds as an ECO showed the faults below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The plan built the shrink as a second flow from the floorplan, which
       swaps the flops and stitches the chains again on the shrink's own
       placement. Its chains then differ from the base's scan-inserted
       netlist, which the late change freezes.
     - serious
     - The shrink is an ECO on the base's scan database, which keeps the
       netlist, the chains and the signal pins (Specification, section
       11.6).
     - sign-off ``frozen`` (``logic``, ``pins``) of ``waialeale-shrink``,
       floorplan check against the base's pins, run ``shrink-eco``
   * - The chains keep the order stitched for the base's placement. In the
       shrink's placement they measure 523 mm from pin to pin, against
       190 mm in the base, about 333 mm more wire on the flops' outputs.
     - moderate
     - None: the netlist is frozen, so the chains cannot be stitched again.
       The shrink's routing must carry the extra wire, and its hold repair
       covers the links.
     - run ``shrink-eco`` (tree stage); in run ``closure-shrink`` the
       routed layout read hold at -0.211 ns before the ECO and +0.027 ns
       after it

8  Faults found by the closure run
==================================

The first sign-off of run ``closure-base`` (run record "Routed ECO in two
rounds, with clock delay for the last misses") showed the first three
faults below, and the sign-off of run ``closure-shrink`` (run record
"Shrink revision from the closure run") the last.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The plan's clock tree balances all registers together, and the port
       budgets count from the mean arrival of the registers on port paths.
       The 52 sample input registers, all behind one clock gate on the west
       edge, came out early, and ``u_smp.in_data[18]`` was 0.514 ns ahead
       of the port registers' mean against the 0.5 ns that the sign-off
       allows with macros.
     - moderate
     - The routed ECO delays a clock gate's clock pin when every register
       behind it is more than 0.1 ns ahead of its clock's port-register
       mean (two cells for the sample input gate).
     - sign-off ``clocks`` (run ``closure-base``)
   * - The pocket rule buffers a signal that leaves a pocket at the
       pocket's mouth, but leaves the wire from the driver to the mouth to
       repair_design, which judges it by its own estimate. Four nand4_1
       gates in the west column's third pocket, 560 to 670 um of wire from
       their exit buffers, drove them at up to 3.22 ns against the 2.51 ns
       slew limit.
     - moderate
     - The routed ECO puts a buffer beside each driver still over the slew
       limit on the extraction, which then drives the whole net.
     - sign-off ``electrical`` (run ``closure-base``)
   * - The MAC operand registers are clocked through the operand gate,
       0.47 ns after the ungated product registers that they feed, and
       the product's 7 ns of logic missed by 0.175 ns routed.
     - moderate
     - The routed ECO delays the capture register's clock (two cells)
       where the paths that it starts have over 4 ns to spare. Balancing
       the gated branch in the tree stage would remove the cause.
     - sign-off ``slack`` (run ``closure-base``)
   * - The shrink's routed layout left setup misses of up to 0.042 ns on
       26 registers of the solver's factor file, whose scan inputs keep
       only 0.14 to 0.17 ns of hold from the previous flop of their chain.
       The second ECO round's delay cell, about 0.11 ns at the fast corner,
       would have left less than its 0.05 ns hold reserve, so the round
       passed over them and run ``closure-shrink`` missed by 0.0385 ns.
     - moderate
     - The second round gives such a register one sg13g2_buf_1 on its
       clock pin where it misses by under 0.05 ns (about 0.085 ns later at
       the slow corner, 0.04 ns at the fast one).
     - sign-off ``slack`` of the shrink (run ``release-1.0``)

9  Faults found by the spare-cell trial
=======================================

The spare groups of section 11.7 of the specification were placed on the
base's globally placed database of run ``release-1.0`` and carried through
placement, scan, the tree and the shrink's stages up to its own spare
stage, and then built in runs ``spares-first`` and ``spares-fixed`` (run
record "Spare cells: first builds and trials"). These showed the faults
below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The plan ties the spare flops' clock pins and leaves them
       touchable. OpenSTA counts the 384 flops as unclocked registers
       (check_setup), and the flow's own constraint check stopped the
       placement stage (FLW-0003). The sign-off's ``constrained`` check
       passed the same database in an early run.
     - minor
     - The flow's constraint check accepts unclocked register pins only
       when every one listed is a spare flop's clock pin.
     - placement stage log (FLW-0005)
   * - The supply connection skips untouchable cells (ODB-0383), so
       spares marked untouchable before it were left off VDD and VSS.
     - major
     - The spare stage connects the supplies first and marks the gates
       and ties untouchable after.
     - sign-off ``grid`` and ``lvs``
   * - The shrink's outline stage removes every buffer of the base's
       placement, and the spares' two buffers per group would have gone
       with them, together with the tie cells' untouchable marks that
       block its tie repair.
     - major
     - The outline stage keeps the spares and clears their marks, and the
       spare stage of the shrink places, ties and marks them again.
     - floorplan check of the shrink (``spare cells``)
   * - The plan places each group at the free place nearest its grid
       cell's centre and lets the legalizer move it. In the east column's
       channels the groups spread to twice their width and pushed the
       pocket logic toward the channel mouths, and the base's global route
       overflowed on two edges there. The shrink's grid had its own row
       pitch, which put six groups into one east channel, and its global
       route overflowed on 916 edges.
     - major
     - The groups are fixed in place, on the base's pitch in both
       revisions.
     - global route of the routing stage (run ``spares-first``)
   * - Where a grid row's centres fall on the SRAM columns, the nearest
       free place is the channel that the row below already uses, so the
       base's channels held six groups each. The global-route repair of
       the base then stopped on GRT-0232 when the incremental routes of
       its changed nets crowded a few edges.
     - major
     - No group stands within 60 um of another, which keeps three groups
       to a channel, and the incremental routes of the repairs allow
       congestion, as their closing routes did.
     - routing stage log (runs ``spares-fixed`` and ``spares-spacing``)
   * - The plan lets a group stand anywhere outside the blockages. The
       centre column's group beside the east column's first channel stood
       at the corner of the channel mouth's partial blockage, where the
       channel's nets and mouth buffers leave, and the closing route of
       the base's global-route repair was congested there (69 edges).
     - major
     - Groups keep 60 um from the partial blockages at the channel mouths.
       The repair's closing route then had no congestion.
     - routing stage log (run ``spares-mouth``)
   * - The routing stage judged congestion on its first global route only.
       In the shrink, the closing route of the repairs ended with seven
       horizontal edges at the mouth of the east column's lower channel
       one track over (GRT-0115), and the antenna repair on those guides
       had not finished its first round after 40 minutes.
     - major
     - A congested closing route is routed again from the start. In the
       shrink that left 16 tracks over at the same mouth; the detailed
       route ended clean, but the antenna repair on the wires then stopped
       the stage on DRT-0352 (the detailed router refuses congested guides).
       An overflow on the second route now takes the stage's overflow path
       (no antenna repair, layout judged but not signed off). The
       congestion itself is not mended: the shrink with spares has no
       routed layout.
     - routing stage log, FLW-0065, FLW-0064 and FLW-0061 (runs
       ``spares-head`` and ``spares-route``)

10  Review of the spare groups in the channels' middles
=======================================================

The spare groups moved off the SRAM pin bands and into the blocked middles
of the SRAM channels (specification, section 11.7; integration notes,
section 12). The changed sections were reviewed against the requirements
alone, with worked cases for a group in each channel, the shrink, reach at
the farthest sites, a metal-only change that uses a spare in a channel, and
the legalizer beside a cut blockage. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The specification's macro table put the east column and the LLR
       SRAMs 25.44 um west of the macro stage's places (x 2,000.48 to
       2,784.96 for the forward-metric SRAMs), which contradicts its own
       "flush with the east core edge". Worked from that table, a 15.44 um
       strip of rows east of the column lay 261 um from the nearest group,
       over the 240 um reach.
     - major
     - The table gives the macro stage's places (x 2,025.92 to 2,810.40),
       which are flush. The floorplan check on the placed design found
       the farthest site 221.1 um from a group in both revisions (trial
       ``spares-middle``).
     - floorplan check, spare reach
   * - The plan did not say in which order the grid cells claim places,
       nor where a group goes when its centre falls on a column and the
       channels beside it are taken. On row 3 of both columns the text
       allowed more than one outcome, so "the shrink's groups stand where
       the base's do" was not determined by it.
     - minor
     - The stage's order (rows from the south, west to east) and its ring
       search are stated. Every group's origin is in each revision's
       spare table.
     - spare table in the views
   * - A used spare flop needs a clock leaf and a reset buffer with a load
       free. Leaf clusters hold up to eight sinks, Liberty's fanout limit,
       and the plan kept no load free, so a change that joins a full leaf
       would fail the sign-off's fanout limit.
     - minor
     - The integration notes tell the user to find a leaf with fewer than
       eight sinks or to split one. No load is reserved; this stays open.
     - open
   * - The reach is counted straight across the SRAMs, but a net of a
       group in a channel can leave only through the mouth. The group in
       the west column's lowest channel is about 650 um by route from the
       nearest logic outside the column. Every such site is at present in
       reach of another group, but the metric does not show it.
     - minor
     - The specification states the limit of the metric, and the
       integration notes say that a channel group serves the channel's
       own pin logic best. The check is not changed; this stays open.
     - open

11  Review of the routed ECO's clock-delay rule
===============================================

The first ECO round's clock delay no longer counts the hold of an input
whose setup slack exceeds 1 ns (specification, section 11.5). The changed
section and the stage script were reviewed against the requirements alone.
Small netlists of the kit's cells, timed and repaired in OpenROAD at the
slow and fast corners, worked these cases: a scan input whose driver also
feeds functional logic, a register whose data input has little hold, shift
mode, and reset and excepted inputs. In each the hold repair buffered only
the failing pin, and no path lost slack that it needed. The faults found
are below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A register on a port path is delayed like any other. With the scan
       input no longer bounding it, a register that misses by 0.5 ns with
       0.57 ns of hold at its data input gets three cells, about 0.6 ns at
       the slow corner, which takes it past the 0.5 ns allowed between a
       port register's clock and its clock's mean. The port-clock balance
       that follows then counts it as not ahead and leaves its clock gate
       alone. In run ``release-1.1`` the sign-off found every port
       register within the bound (0.465 ns and 0.496 ns at worst).
     - moderate
     - Both rounds leave out every register that the budgeted ports
       reach through logic or that reaches them (145 in the synthesized
       netlist of the release-1.2 RTL, against the 69 that the port-clock
       balance measures).
     - sign-off ``clocks``
   * - The bound takes each cell as 0.12 ns of hold, its delay at the fast
       corner. At the slow corner a cell costs about 0.19 to 0.23 ns, so an
       input with 0.30 ns of hold at the fast corner and 0.33 ns at the
       slow one, given three cells, ends about 0.25 ns below zero at the
       slow corner, where the text said at most 0.1 ns.
     - minor
     - The specification now says that the bound counts the fast corner's
       delay and that the hold repair mends the rest at either corner.
     - sign-off ``slack``
   * - Nothing in the stage fails when the hold repair leaves a miss, and
       the later repairs of the round and the second round do not repair
       hold. The rule now relies on that repair for any depth of miss at a
       free input.
     - minor
     - The round's summary reports the hold misses left. No stop was
       added: the stage times the repair on its own estimate, and the
       sign-off's hold check on the extracted layout judges every corner,
       so a stop would end the build before the reports that show the
       miss. This stays open.
     - sign-off ``slack``, ``eco_repaired`` report

12  Review of the timeslot and crossing mends
=============================================

The RTL of release 1.2 clears a carrier's present flag at every accepted
``smp_start``, decides each beat against P, the lock and the strobe as
they stand in the cycle of its transfer, and launches a ring request whose
D0 beat met a core reset once the crossing unblocks. The changed sections
of the Waialeale-IRC Interface (3, 5, 7 and 8) and of this specification
(6.1 to 6.4 and 9), with the sample buffer, sequencer and ring node, were
reviewed against the requirements alone. Cases were simulated cycle by
cycle on the top level in Verilator, also with synchronizers that resolve
in two or three edges at random. These showed no fault: the first beats and
starts after a core reset; starts from 3 cycles before to 3 after each
toggle of P; sample 151 and starts around accepted and ignored strobes;
strobes held 1 to 4 cycles; a strobe in the cycle in which T is 34,615;
repeated starts in the same and in the other half; strobes around the last
``llr_last``; the schedule and the east stall budget of section 6.4 (a
stall of 7,104 cycles keeps the next timeslot's first start, one of 7,105
loses it); ring writes and reads cut by a core reset from 380 ns before to
320 ns after the H beat in 3 ns steps, and by a ring reset; frames 7 and 8
cycles apart. Not simulated: gate-level netlists, an extra strobe while
idle, several ignored strobes in a row, rings of more than one node, and
scan. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A write frame whose H beat comes 80 ns after ``rst_n`` falls is
       served without ERR and takes effect after the reset, where the
       Interface said that frames for this node are refused during the
       core reset. The ring side learns of the reset only through its
       synchronizer, so up to 128.3 ns pass before it refuses.
     - moderate
     - The Interface (sections 7 and 8) and the integration notes give
       the 128.3 ns, and an earlier frame is handled as one cut by the
       reset.
     - ``reset_sweep``
   * - A request held over a core reset launches only once the crossing
       unblocks. With ``ring_clk`` stopped 8 cycles after its D0 beat, as
       section 5.1 allowed, the write waited for the clock's return, and
       frames were refused up to 300 ns after ``rst_n`` rose, past the
       145 ns then given.
     - moderate
     - The Interface gives the bound (launch within 2 ``ring_clk`` cycles
       after the ring side sees the release, completion within 8 more),
       requires ``ring_clk`` to run until then, and says that frames are
       refused meanwhile.
     - ``reset_sweep`` and ``tb_ring_crossing`` (the launch); no run
       stops ``ring_clk``
   * - A ``ts_strobe`` pin at 1 in the last cycle of the core's reset, one
       cycle before ``smp_ready`` rises, is accepted and moves the first
       toggle of P by two cycles, where the Interface said that a strobe
       during the reset is ignored.
     - minor
     - The Interface (sections 3.4 and 7) states that a pin in the reset's
       last cycle acts in the first cycle out of reset. The design's
       timeline starts in that cycle, in which T is 0.
     - not run
   * - The release times counted from the reset synchronizers, not from
       the pins. The path from each reset pin may take 8.333 ns (section 1
       of the Interface), so the core leaves reset up to 33.3 ns after
       ``rst_n`` rises, the ring side sees it within 153.3 ns, and the
       crossing's sequence takes 201.7 ns.
     - minor
     - Section 9.2 and 9.3, the Interface and the integration notes count
       the pin's path. The 240 ns minimum keeps 38.3 ns of margin.
     - ``reset_sweep`` (without the pin's path)
   * - A strobe ignored before the toggle of P, such as the second cycle
       of a held strobe, clears the present flags of the half in process.
       The text said that the timeslot in that half is not processed, but
       it is, from its snapshot.
     - minor
     - The Interface (section 3.4 and the row on a busy strobe) says that
       the timeslot in half not P is lost only after the toggle.
     - not run

13  Review of the routed ECO's constraints and weak drivers
===========================================================

The routed ECO of section 11.5 of the specification, as changed for
release 1.3, and its script were reviewed against the requirements: the
constraints read after the extraction, the freed ``test_mode`` with its
false path, the weak-driver buffers of the second and third rounds, the
third round's resize with its 0.1 ns margin, and the rule that keeps clock
delays off paths from input ports. Four cases were timed in OpenROAD: a
port load set after the SPEF is read, a weak ``xnor2_1`` buffered beside a
register with a late clock, a ``nand2_1`` upsized to ``nand2_2`` in the
same place (the last two on small netlists of the kit's cells at the slow
and fast corners), and the shrink's second round of run ``release-1.3`` in
the ECO's own view, on that round's extractions before and after it. The
placement of that round's buffers was measured in its database. The other
cases were worked by reasoning only and showed no fault: ``test_mode``
reaches only the two reset synchronizers' muxes, the ECO's view contains
every bypass endpoint of the shift mode, a register fed from a port
register is not on a port path, and the reference register can change
between rounds but is chosen nearest the mean each time.

None of the faults below showed in run ``release-1.3``, whose sign-off
passed hold at every corner in both modes (+0.015 ns in the base,
+0.038 ns in the shrink). They were not mended in that release, since a
change to the rounds would have to be judged by new runs of both
revisions, and they stay open.

.. list-table::
   :header-rows: 1
   :widths: 40 9 33 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The weak-driver buffer is placed where the legalizer finds room,
       not beside its gate, because every other cell is locked. In the
       shrink's second round the ``buf_4`` of ``_167646_`` (``xnor2_1``)
       was placed 211.68 um from the gate, which still drove that wire at
       a slew of 1.568 ns, so the third round buffered it again. A buffer
       that the third round places so far away is found by no later
       round.
     - moderate
     - None yet. A bound on the buffer's distance from its driver, with
       a second legalization around the gate or the buffer's removal
       beyond it, is proposed. The specification states the placement as
       it is.
     - sign-off ``slack``
   * - A weak-driver buffer makes every load on the net faster, and the
       second and third rounds repair no hold. An ``xnor2_1`` drove
       0.15 pF to a far register and to a near one whose clock arrived
       0.326 ns late (four delay cells). A ``buf_4`` beside the gate took
       the near register's hold at the fast corner from +0.159 ns to
       -0.081 ns. In the shrink's second round the buffer on
       ``u_trellis.alpha_held[61]`` also drives the scan input of
       ``u_trellis.alpha_word[62]``, whose hold fell from 0.368 ns to
       0.224 ns.
     - major
     - None yet. Timing the net's loads with the buffer in place, or a
       hold repair with a 0.05 ns margin after the buffers, is proposed.
       The specification states that no hold repair follows them.
     - sign-off ``slack`` (hold, fast corner, both modes)
   * - The third round's resize speeds the fanout of each gate that it
       upsizes, and no hold repair follows it. A ``nand2_1`` on a setup
       path also drove a register whose clock was late by two delay cells
       and one ``buf_1``, as the second round may place. Upsized to
       ``nand2_2``, it took that register's hold from +0.025 ns to
       -0.028 ns at the fast corner. The 0.1 ns margin widens the resize
       to paths already met (11 gates in the base and 21 in the shrink in
       run ``release-1.3``).
     - major
     - None yet. Restoring a size where the hold at its fanout falls
       below 0.05 ns, or a hold repair after the resize, is proposed.
     - sign-off ``slack`` (hold, fast corner, both modes)
   * - The specification limited weak drivers to gates that come in one
       size only, but the script takes any output that is not a buffer or
       an inverter. In the shrink's second round it buffered the ``Q`` of
       ``u_trellis.alpha_held[61]`` (``sdfrbpq_1``, 1.104 ns), although
       the kit has ``sdfrbpq_2``. The buffer goes to the driver's origin,
       which for an SRAM output is the macro's lower left corner, not its
       pin edge.
     - minor
     - The specification now describes the script's rule, flops
       included. Leaving sequential cells and macros to the resize and
       the slew repair is proposed.
     - sign-off ``slack``
