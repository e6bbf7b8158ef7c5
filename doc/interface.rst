=======================
Waialeale-IRC Interface
=======================

1  Ports
========

The block has the ports listed below. Budgets are the external input and
output delays in functional mode, taken from the mean clock arrival at the
block's registers. In shift mode all ports have 16 ns. Each input is driven
by sg13g2_buf_4 and each output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 13 14 43

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - max 8.333
     - Core reset, active low
   * - ``ts_strobe``
     - in
     - 1
     - ``clk``
     - in 4.6
     - Timeslot strobe, one-cycle pulse
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - in 3.3
     - West stream valid
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - out 3.3
     - West stream ready
   * - ``smp_data``
     - in
     - 48
     - ``clk``
     - in 3.3
     - {ant1 Q, ant1 I, ant0 Q, ant0 I}, 12-bit two's complement each
   * - ``smp_carrier``
     - in
     - 3
     - ``clk``
     - in 3.3
     - Carrier of the beat, 0 to 5
   * - ``smp_start``
     - in
     - 1
     - ``clk``
     - in 3.3
     - The beat is sample 0 of the carrier's burst
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - out 3.75
     - East stream valid
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - in 3.75
     - East stream ready
   * - ``llr_data``
     - out
     - 32
     - ``clk``
     - out 3.75
     - Four LLRs, the first in [7:0]
   * - ``llr_carrier``
     - out
     - 3
     - ``clk``
     - out 3.75
     - Carrier of the burst
   * - ``llr_last``
     - out
     - 1
     - ``clk``
     - out 3.75
     - Last (29th) beat of the burst
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - max 8.333
     - Ring reset, active low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - in 16
     - Ring beat in
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - in 16
     - Ring beat in is valid
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - out 16
     - Ring beat out
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - out 16
     - Ring beat out is valid
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - in 3.3
     - Scan shift enable and clock-gate test enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - in 3.3
     - Bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``, bit 7 ``ring_clk``
     - in 3.3
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, bit 7 ``ring_clk``
     - out 3.3
     - Scan chain outputs

The asynchronous resets reach their synchronizers within one core period.
Their assertion, release and minimum length are given in the Waialeale-IRC
Specification, section 9.

2  West stream
==============

A beat is transferred at a rising edge of ``clk`` at which ``smp_valid`` and
``smp_ready`` are both 1. ``smp_ready`` is 0 while the core is in reset,
including the release cycles of its reset synchronizer, and 1 at all other
times. The block does not stall the west stream. ``smp_ready`` does not
depend on ``smp_valid``. The core's reset ends in the first cycle in which
``smp_ready`` is 1, and a beat offered in that cycle is taken.

The fields of a beat are listed below.

=====================  ===============================================
Field                  Content
=====================  ===============================================
``smp_data[11:0]``     Antenna 0 I
``smp_data[23:12]``    Antenna 0 Q
``smp_data[35:24]``    Antenna 1 I
``smp_data[47:36]``    Antenna 1 Q
``smp_carrier``        Carrier 0 to 5
``smp_start``          First sample of the carrier's burst
=====================  ===============================================

The source sends one beat per carrier per symbol period (443 cycles), with
the carriers interleaved in any order. The samples are not derotated. The
beat with ``smp_start`` is sample 0 of the burst, aligned with its first tail
symbol at the channel's first tap, and the following beats of that carrier
are samples 1 to 159. The equalizer uses samples 0 to 151. The timeslot's
final sample is the last beat that the source sends for the timeslot. The
next timeslot's beats follow it, and their ``smp_start`` beats may arrive
before the strobe of the timeslot they follow.

3  Timeslots and buffer halves
==============================

3.1  Normal operation
---------------------

The sample buffer has two halves, one written while the other is
processed. ``ts_strobe`` must pulse 0 to 443 cycles after the timeslot's
final sample, and strobes come 69,230 or 69,231 cycles apart. Each
``smp_start`` of a timeslot must arrive within 34,615 cycles of the strobe
that closes the previous timeslot. The block then writes all bursts of a
timeslot into one half and processes exactly that half at the timeslot's
strobe, with the carriers in increasing order.

3.2  Write parity and slot timer
--------------------------------

The block keeps a write parity P (one bit) and a slot timer T (0 to 69,230).
P and T are both 0 in the last cycle of the core's reset, so T is 1 in the
first cycle in which ``smp_ready`` is 1. T advances each cycle and wraps from
69,230 to 0. P toggles in the cycle in which T is 34,615. An accepted strobe
sets T to 0 in the next cycle, so the toggle comes 34,616 cycles after the
strobe, midway between strobes. In the cycle of an accepted strobe P does not
toggle, even when T is 34,615. An ignored strobe leaves T alone.

3.3  Bursts
-----------

An ``smp_start`` beat of carrier c (c below 6) sets the carrier's write half
to P and its count to 0, clears the carrier's present flag in that half, and
the beat is written as sample 0. Each later beat
of carrier c is written as sample n equal to the count, which then
increments. When the count has reached 160, further beats are accepted and
discarded. Writing sample 151 sets the present flag of carrier c in that
half, so a burst is present only once it is complete. A burst with fewer than
152 samples is never processed. A repeated ``smp_start``
restarts the burst at sample 0 in the half that P names then.

From an accepted strobe until processing ends, the half L = not P (P as it
is at the strobe) is locked. An ``smp_start`` that would write into the
locked half is refused. The carrier's burst is then dropped, and the beat and
all later beats of the carrier are discarded until its next ``smp_start``.
A beat of a carrier whose write half is locked is discarded as well.

A refused ``smp_start`` increments BURSTS_DROPPED. Every accepted beat that
is not written to the buffer, the refused ``smp_start`` beat included,
increments SAMPLES_DROPPED.

3.4  Strobe
-----------

The strobe takes effect in the cycle after the one in which ``ts_strobe`` is
1, and the cycles named in this section count from that cycle. Each cycle in
which ``ts_strobe`` is 1 counts as one strobe. If the sequencer is idle, the
strobe is accepted, and in that cycle:

* L is set to not P, and T restarts (section 3.2).
* The snapshot S is set to the present flags of half L, masked by
  CARRIER_EN, and the present flags of half L are cleared.
* TSC_A, TSC_B and SCALE are copied to the sequencer's shadow, which holds
  them until the next accepted strobe.

The carriers c with S[c] set are then processed in increasing c. The
sequencer is idle again from the cycle after the one in which the last of
them has its ``llr_last`` transferred, or in the next cycle when S is 0. A
strobe that arrives while the sequencer is busy is ignored and increments
STROBES_IGNORED. It also clears the present flags of half not P. After the
toggle of P that half holds a timeslot that is then lost. Before the toggle
it is the half in process, which goes on from its snapshot. A strobe whose
pin is 1 during the core's reset is ignored and not counted, except in the
reset's last cycle, from which it acts in the first cycle out of reset.

4  East stream
==============

4.1  Beats
----------

A beat is transferred at a rising edge of ``clk`` at which ``llr_valid`` and
``llr_ready`` are both 1. Once ``llr_valid`` is 1, it stays 1, and
``llr_data``, ``llr_carrier`` and ``llr_last`` hold their values until the
beat is transferred. Only a core reset ends a beat early. ``llr_valid`` does
not depend on ``llr_ready``, and it is 0 while the core is in reset.

Each processed burst leaves as 29 beats. Its LLRs, numbered 0 to 115, are
those of symbols 3 to 60 and then 87 to 144, in that order. They are 8-bit
two's complement values from -127 to 127, and a positive value means bit 0.
The beats are laid out as below.

======================  ===============================================
Field                   Content
======================  ===============================================
``llr_data[7:0]``       LLR 4j of the burst, for beat j = 0 to 28
``llr_data[15:8]``      LLR 4j + 1
``llr_data[23:16]``     LLR 4j + 2
``llr_data[31:24]``     LLR 4j + 3
``llr_carrier``         Carrier of the burst
``llr_last``            1 on beat 28, 0 on the others
======================  ===============================================

The bursts of a timeslot leave in increasing carrier order.
Carriers without a burst, or masked by CARRIER_EN, send nothing. Each
accepted ``llr_last`` increments BURSTS_DONE.

4.2  Latency
------------

With ``llr_ready`` held at 1, carrier c's ``llr_last`` is accepted within
(c + 1) x 11,000 cycles of the timeslot's final sample. A stall of the east
stream delays the output by up to the length of the stall. The stall that a
timeslot can absorb is derived in the Waialeale-IRC Specification, section
6.4, and section 8 below gives what happens beyond it.

The testbench measures two figures in each run in which ``llr_ready`` is
always 1:

* ``burst_cycles`` is the largest interval, over the processed carriers of a
  timeslot, between consecutive ``llr_last`` acceptances. For the first
  carrier of a timeslot it is counted from the ``ts_strobe`` pulse of the
  accepted strobe. It must not exceed 11,000.
* ``deadline_slack_cycles`` is the least, over carriers c and timeslots, of
  (c + 1) x 11,000 minus the cycles from the timeslot's final sample to the
  acceptance of carrier c's ``llr_last``. It must not be negative.

5  Register ring
================

5.1  Beats and frames
---------------------

The register ring is a daisy chain of nodes on ``ring_clk``. A beat is
``ring_in`` in a cycle in which ``ring_in_valid`` is 1. Each beat goes out
on ``ring_out`` with ``ring_out_valid`` one ``ring_clk`` cycle later, changed
only as described below.

A frame is four consecutive valid beats, H, A, D1 and D0, and
``ring_in_valid`` must be 0 for at least one cycle between frames. The node
counts the beats of a frame from the first valid beat after a cycle with
``ring_in_valid`` at 0, or after the ring reset. The beats carry the fields
below.

====  ======  ==================================================
Beat  Bits    Content
====  ======  ==================================================
H     [7]     W, 1 for a write and 0 for a read
H     [6]     DONE, the frame has been served
H     [5]     ERR, the serving node refused the request
H     [4:0]   HOP, the number of nodes still to pass
A     [7:0]   Register address
D1    [7:0]   Data bits [15:8]
D0    [7:0]   Data bits [7:0]
====  ======  ==================================================

``ring_clk`` may stop between frames, from 8 cycles after the last D0 beat,
while neither reset is asserted and no request is held over a core reset
(section 8).

5.2  Addressing
---------------

A frame is addressed by the position of the node on the ring. Each node
passes a frame on or serves it according to H, as below.

=====  ======  =======================================================
DONE   HOP     Action
=====  ======  =======================================================
1      any     Forwarded unchanged
0      not 0   Forwarded with HOP decremented, all else unchanged
0      0       Served by this node
=====  ======  =======================================================

5.3  Served frames
------------------

A served frame leaves with DONE set to 1. ERR is set to 1 when the request
is refused and to 0 otherwise. The request is refused when the ring side
sees the core in reset, when the node's previous request is still in the
crossing, or when the frame breaks the spacing given below. A refused frame
has no other effect, and its A, D1 and D0 beats pass unchanged.

A write that is not refused sets register A to {D1, D0} through the
crossing, and D1 and D0 pass unchanged. A read that is not refused leaves
with D1 and D0 replaced by RDATA[15:8] and RDATA[7:0]. RDATA holds the result
of the node's most recent completed read, and it is 0 after a ring reset. The
read of register A is launched and loads RDATA when it completes. A register
is therefore read with two read frames, the second of which returns the
value read by the first.

A request is launched on its D0 beat and completes within 8 ``ring_clk``
cycles of that beat. The H beat of the next frame that this node serves must
come at least 8 ``ring_clk`` cycles after the D0 beat of the previous one, so
that frames for one node start at least 11 cycles apart. A frame that comes
sooner is refused. The spacing counts from the D0 beat of any complete frame
that this node served, refused ones included.

6  Registers
============

The registers are 16 bits wide, sit in the core domain and are reset by
``rst_n`` only. They are listed below. Access RO is read-only, RW is read and
write, and WC is a count that any write clears.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x57A1
     - [15:0] block identifier
   * - 0x01
     - CARRIER_EN
     - RW
     - 0x003F
     - [5:0] carrier c is processed when bit c is 1
   * - 0x02
     - TSC_A
     - RW
     - 0x0000
     - Training sequence codes, [2:0] carrier 0, [5:3] carrier 1,
       [8:6] carrier 2, [11:9] carrier 3
   * - 0x03
     - TSC_B
     - RW
     - 0x0000
     - Training sequence codes, [2:0] carrier 4, [5:3] carrier 5
   * - 0x04
     - SCALE
     - RW
     - 0x0660
     - [1:0] LLR_SHIFT, [7:4] COV_LOAD_SHIFT, [11:8] CHAN_LOAD_SHIFT
   * - 0x08
     - STROBES_IGNORED
     - WC
     - 0x0000
     - [15:0] strobes that arrived while the sequencer was busy
   * - 0x09
     - SAMPLES_DROPPED
     - WC
     - 0x0000
     - [15:0] accepted beats that were not written to the buffer, refused
       start beats included
   * - 0x0A
     - BURSTS_DROPPED
     - WC
     - 0x0000
     - [15:0] ``smp_start`` beats refused by the locked half
   * - 0x0B
     - BURSTS_DONE
     - WC
     - 0x0000
     - [15:0] accepted ``llr_last`` beats
   * - 0x0C
     - STATUS
     - RO
     - 0x0000
     - [0] busy, [1] P, [4:2] carrier in process, or the last one
       processed

Unused bits read 0 and ignore writes. Other addresses read 0 and ignore
writes, and writes to RO registers are ignored. The counts saturate at
0xFFFF. STATUS bit 0 is 1 from an accepted strobe until the sequencer is
idle again (section 3.4).

CARRIER_EN, TSC_A, TSC_B and SCALE are used only as copied at an accepted
strobe. A write to them takes effect at the next accepted strobe. The
shift and loading values act on the whole timeslot.

7  Ports in reset
=================

No port accepts a transfer while the logic behind it is in reset. The
behaviour at the ports during each reset is listed below. What each reset
clears is given in the Waialeale-IRC Specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - During ``rst_n``
     - During ``ring_rst_n``
   * - West stream
     - ``smp_ready`` is 0
     - Unaffected
   * - ``ts_strobe``
     - Ignored, not counted, except in the last cycle (section 3.4)
     - Unaffected
   * - East stream
     - ``llr_valid`` is 0, a burst being sent is cut
     - Unaffected
   * - Ring
     - Frames are forwarded. Frames for this node are refused with ERR
       from at most 128.3 ns after ``rst_n`` falls (section 8)
     - ``ring_out_valid`` and ``ring_out`` are 0 and input beats are dropped

After ``rst_n`` rises, the ring side sees the release within 153.3 ns
(8.333 ns to the core's reset synchronizer, 25 ns to leave reset and three
``ring_clk`` edges) and then serves frames again. A frame whose H beat comes
earlier may still be refused, and so may one that comes while a request
held over the reset is still in the crossing (section 8).
The ring node leaves reset two or three ``ring_clk`` edges after
``ring_rst_n`` rises, and takes the first valid beat after that as an H beat.
The ring controller must therefore not send frames while a node is in ring
reset.

8  Special cases
================

The outcome of each case in which requests meet on one resource, or in
which the traffic breaks the rules of sections 2 to 5, is given below. The
counter named is incremented once per event.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Case
     - Outcome
     - Counted in
   * - A beat and a strobe in one cycle
     - Independent. The beat is handled as if the strobe came a cycle
       later. It takes P as it is in that cycle, which the strobe does not
       change, so a start in that cycle cannot fall into the half that the
       strobe locks.
     -
   * - An ``smp_start`` in the cycle in which P toggles
     - The burst takes P as it was before the toggle.
     -
   * - A strobe in the cycle in which T is 34,615
     - If accepted, P does not toggle in that cycle, and T is 0 in the next.
       The next toggle comes 34,616 cycles later, as after any accepted
       strobe.
     -
   * - A strobe while the sequencer is busy
     - Ignored, T unchanged. The present flags of half not P are cleared.
       After the toggle of P the timeslot in that half is lost, so an older
       burst is never processed in a later timeslot. Before the toggle that
       half is the one in process, which goes on from its snapshot.
     - STROBES_IGNORED
   * - A strobe held high for several cycles
     - Each cycle is a strobe. The first is accepted. The others are
       ignored and counted, except that a strobe in the cycle after one with
       an empty snapshot is accepted again.
     - STROBES_IGNORED
   * - An extra strobe while idle
     - Accepted. It processes the present bursts of half not P and moves the
       toggle of P. Until the next timeslot has passed, bursts can be lost or
       processed from incomplete samples, as given by section 3. The
       timeslots after that are handled.
     -
   * - A missing ``smp_start`` (for example an 8PSK burst)
     - The carrier's beats go on into its old half at the next sample
       numbers until the count reaches 160, and beats into a locked half are
       discarded. The carrier has no present flag in the new half and is
       skipped.
     - SAMPLES_DROPPED for each discarded beat
   * - A repeated ``smp_start``
     - The burst restarts at sample 0 in the half that P names. A present
       flag that a complete earlier burst set in the other half stays set.
     -
   * - More than 160 samples of a carrier
     - Beats from the 161st on are accepted and discarded. Processing uses
       samples 0 to 151 only.
     - SAMPLES_DROPPED
   * - A beat with carrier 6 or 7
     - Accepted and discarded. ``smp_start`` on it has no effect.
     - SAMPLES_DROPPED
   * - A beat of a carrier with no ``smp_start`` since reset
     - Accepted and discarded.
     - SAMPLES_DROPPED
   * - An ``smp_start`` into the locked half
     - Refused. The beat and the carrier's later beats up to its next
       ``smp_start`` are discarded.
     - BURSTS_DROPPED for the start, SAMPLES_DROPPED for the start beat and
       each later beat
   * - A beat of a carrier whose write half is locked
     - Discarded, and the carrier's count does not advance. Writes thus do
       not meet processing reads on one SRAM.
     - SAMPLES_DROPPED
   * - A repeated ``smp_start`` in the half of a complete earlier burst
     - The start clears the present flag, and the new burst overwrites the
       earlier one from sample 0. It is present again once its sample 151 is
       written.
     -
   * - A beat accepted in the cycle of an accepted strobe, into the half
       that the strobe locks
     - Written. The first sample read of processing comes at least 4 cycles
       after the strobe, after the write, so the single-port SRAM never sees
       both.
     -
   * - Sample 151 written in the cycle of a strobe
     - The beat is handled first. An accepted strobe then includes the
       burst, and an ignored strobe clears its present flag.
     -
   * - A strobe that comes before a burst has 152 samples
     - The burst is not present and is not processed. It stays in the
       buffer and becomes present if its sample 151 is written before the
       half is next processed.
     -
   * - An east stall within the budget of the Specification, section 6.4
     - Nothing is lost. The LLRs leave later by up to the stall.
     -
   * - An east stall beyond that budget
     - The next strobe can find the sequencer busy and is then ignored, and
       that timeslot is lost. A burst start of the following timeslot that
       comes while processing still runs is refused. No LLR is overwritten or
       sent under another carrier.
     - STROBES_IGNORED, BURSTS_DROPPED, SAMPLES_DROPPED
   * - The first timeslot after a core reset
     - T is 1 in the first cycle in which ``smp_ready`` is 1. If the
       timeslot's ``smp_start`` beats all come less than 34,615 cycles after
       that cycle and its strobe comes later than 34,615 cycles after it, the
       timeslot is processed normally. Otherwise it can be lost, or bursts of
       it are processed from incomplete samples. Its strobe aligns T, and all
       later timeslots are handled.
     -
   * - A ring frame during the ring reset
     - Its beats are dropped, and frames passing the node are cut.
     -
   * - A ring frame for this node during the core reset
     - Refused with ERR from at most 128.3 ns after ``rst_n`` falls
       (8.333 ns to the core's reset synchronizer and three ``ring_clk``
       edges). A frame whose H beat comes earlier is served, as in the next
       row.
     -
   * - A request in the crossing when ``rst_n`` is asserted
     - A request already launched is lost. A write then leaves no trace,
       because the register is reset anyway, and a read either loads RDATA
       with the value read before the reset or leaves it unchanged. A frame
       whose H beat was served before the ring side saw the reset, and whose
       D0 beat comes after, is launched within 2 ``ring_clk`` cycles after
       the ring side sees the release, and completes within 8 more. Until
       then ``ring_clk`` must run, and frames for this node are refused. Its
       frame carries no ERR in either case.
     -
   * - A request in the crossing when ``ring_rst_n`` is asserted
     - A write either takes effect or does not. RDATA is cleared to 0.
     -
   * - A ring write to CARRIER_EN, TSC_A, TSC_B or SCALE in mid-timeslot
     - Takes effect at the next accepted strobe. A write in the cycle of an
       accepted strobe also waits for the strobe after it.
     -
   * - A ring write to a count in the cycle of an increment
     - The write wins and the count is 0.
     -
   * - A ring read of a count in the cycle of an increment
     - Returns the value before the increment.
     -
   * - Two frames for this node closer than section 5.3 allows
     - The second is refused with ERR.
     -
   * - A frame cut short before its D0 beat
     - Its beats are forwarded as for a full frame. A served H beat has
       already left with DONE set, but no request is launched. The ring
       controller must treat such a frame as failed.
     -
   * - A frame longer than four beats
     - The beats after D0 are forwarded unchanged and ignored until
       ``ring_in_valid`` returns to 0.
     -
