=================================
Waialeale-IRC Integration Notes
=================================

1  Block
========

Waialeale-IRC is the interference-rejection GMSK equalizer for six carriers
received on two antennas. The chip carries two instances for its twelve
carriers. Each is a flat hard block in IHP SG13G2, placed below the EDGE
equalizer, with its samples entering from the channel filters on the west
edge and its LLRs leaving toward the channel decoder on the east edge. Each
instance takes its own position on the register ring.

The block comes in two revisions with the same scan-inserted netlist and
the same pins. The base revision serves the first stepping of the EDGE
equalizer. The shrink revision serves the second stepping, whose longer
feedback filter takes a full-width strip from the block's north edge
(section 11).

The figures below come from run ``release-1.3`` (release 1.3, with
release 1.2's RTL of commit 14c0538 and the spare cells of section 12; the
routed ECO of commit 0bd7678, signed off at commit 3a6cd65). That run
reran the routed ECO rounds, fill and GDS of both revisions on the routing
databases of run ``release-1.2``, the shrink as an ECO on the base's scan
database, and the committed views were built from its routed layouts.
Both revisions are signed off in that run under the release bars. Where a
figure is older, its run is named.
``make integration-figures`` prints the figures from a revision's build
folder and sign-off output.

2  Ports and budgets
====================

The ports, their clocks and their budgets are given in the Waialeale-IRC
Interface, section 1. The groups below sit on the edges shown.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Ports
     - Budget (functional mode)
   * - West
     - ``smp_valid``, ``smp_ready``, ``smp_data[47:0]``,
       ``smp_carrier[2:0]``, ``smp_start``
     - 3.3 ns on ``clk``
   * - East
     - ``llr_valid``, ``llr_ready``, ``llr_data[31:0]``,
       ``llr_carrier[2:0]``, ``llr_last``
     - 3.75 ns on ``clk``
   * - South
     - ``clk``, ``rst_n``, ``ts_strobe``
     - ``ts_strobe`` 4.6 ns on ``clk``
   * - South
     - ``ring_clk``, ``ring_rst_n``, ``ring_in[7:0]``, ``ring_in_valid``,
       ``ring_out[7:0]``, ``ring_out_valid``
     - 16 ns on ``ring_clk``
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 3.3 ns, and 16 ns for all ports in shift mode
   * - North
     - none
     -

The budgets are taken from the mean clock arrival at the block's registers,
so the chip's clock tree must balance the block's insertion delay
(section 4) against the registers that drive and receive these ports. In the
block's own constraints each input is driven by sg13g2_buf_4 and each
output sees 20 fF.

``ts_strobe`` comes from the frame timer across the die, hence its larger
budget. It must pulse for one cycle 0 to 443 cycles after a timeslot's final
sample. The block does not stall the west stream outside reset. The decoder
may stall the east stream, and the stall that a timeslot absorbs without loss
is given in the Waialeale-IRC Specification, section 6.4.

3  Pins
=======

The block is a rectangle with its pins on the west, east and south edges and
none on the north edge. Each pin is a rectangle 1.0 um deep and 0.3 um wide
at the die edge, on Metal3 at the west and east edges and on Metal2 at the
south edge. The pins of an edge stand in one row at a fixed pitch, with the
buses in increasing bit order from south to north and from west to east.

The pin table of each revision gives the centre of every signal pin
(``views/REVISION/waialeale_pins.csv``, columns pin, layer, side, x and y in
um, from the die's south-west corner). The rows below summarize the base
table of run ``release-1.3``, which is the same as release 1.0's and
release 1.1's, and the shrink table gives the same rows. West pins have
their centre at x = 0.50 um, east pins at x = 2,819.50 um and south pins
at y = 0.50 um.

====================  =====  ======  ====  ==========  ========================
Ports                 Side   Layer   Pins  Pitch (um)  Centres (um)
====================  =====  ======  ====  ==========  ========================
``smp_data[47:0]``    west   Metal3  48    4.2         y = 37.80 to 235.20
``smp_carrier[2:0]``  west   Metal3  3     4.2         y = 239.40 to 247.80
``smp_start``         west   Metal3  1                 y = 252.00
``smp_valid``         west   Metal3  1                 y = 256.20
``smp_ready``         west   Metal3  1                 y = 260.40
``scan_in[7:0]``      south  Metal2  8     4.8         x = 1,315.20 to 1,348.80
``scan_en``           south  Metal2  1                 x = 1,353.60
``test_mode``         south  Metal2  1                 x = 1,358.40
``rst_n``             south  Metal2  1                 x = 1,363.20
``clk``               south  Metal2  1                 x = 1,368.00
``ts_strobe``         south  Metal2  1                 x = 1,372.80
``ring_clk``          south  Metal2  1                 x = 1,377.60
``ring_rst_n``        south  Metal2  1                 x = 1,382.40
``ring_in_valid``     south  Metal2  1                 x = 1,387.20
``ring_in[7:0]``      south  Metal2  8     4.8         x = 1,392.00 to 1,425.60
``ring_out_valid``    south  Metal2  1                 x = 1,430.40
``ring_out[7:0]``     south  Metal2  8     4.8         x = 1,435.20 to 1,468.80
``scan_out[7:0]``     south  Metal2  8     4.8         x = 1,473.60 to 1,507.20
``llr_data[31:0]``    east   Metal3  32    4.2         y = 71.40 to 201.60
``llr_carrier[2:0]``  east   Metal3  3     4.2         y = 205.80 to 214.20
``llr_last``          east   Metal3  1                 y = 218.40
``llr_valid``         east   Metal3  1                 y = 222.60
``llr_ready``         east   Metal3  1                 y = 226.80
====================  =====  ======  ====  ==========  ========================

The west and east rows are centred on the middle of the south band and the
south row on the middle of the die, so the y coordinates depend only on the
core origin and the south band, and the x coordinates of the south and east
pins follow the die width (2,820.00 um, section 11). The highest pin lies at
y = 260.40 um, far below the shrink's strip. The committed pin tables of
the two revisions were compared line by line and are identical (133 signal
pins, with the same layer, side and centre for each), so the shrink keeps
every pin of the base.

4  Clocks
=========

``clk`` runs at 120 MHz (8.333 ns) and ``ring_clk`` at 25 MHz (40 ns), and
the two are asynchronous. In shift mode both run at 25 MHz. Both clock pins
lead straight into the block's trees, with no buffer at the pin, and the
chip's clock driver sees the input capacitance below (run
``release-1.3``, from the timing models).

==============  ========  ========  ========  ========
Pin             Revision  slow      typ       fast
==============  ========  ========  ========  ========
``clk``         base      210.3 fF  196.2 fF  182.8 fF
``clk``         shrink    196.8 fF  184.2 fF  172.2 fF
``ring_clk``    base      112.4 fF  106.0 fF  100.0 fF
``ring_clk``    shrink    133.2 fF  124.6 fF  116.4 fF
==============  ========  ========  ========  ========

The insertion delay from each clock pin, measured on the routed layout of
run ``release-1.3``, is listed below. Each figure is the rising-edge
arrival in ns, midway between the early and the late path, with the
extracted wires of section 9. The port registers are the registers that
the stream, strobe, ring and scan ports reach, or are reached from.

===============  ============  =====  =====================  =====================  =====================
Sinks            Clock         Pins   slow (min/mean/max)    typ (min/mean/max)     fast (min/mean/max)
===============  ============  =====  =====================  =====================  =====================
All registers    ``clk``       9,490  2.216 / 2.621 / 3.119  1.438 / 1.690 / 1.982  0.995 / 1.169 / 1.334
Port registers   ``clk``       69     2.361 / 2.447 / 2.951  1.523 / 1.578 / 1.883  1.053 / 1.094 / 1.290
SRAM clock pins  ``clk``       10     0.805 / 0.846 / 0.883  0.537 / 0.565 / 0.598  0.382 / 0.401 / 0.429
All registers    ``ring_clk``  67     0.674 / 0.695 / 0.721  0.442 / 0.454 / 0.471  0.307 / 0.319 / 0.329
Port registers   ``ring_clk``  41     0.674 / 0.687 / 0.705  0.442 / 0.448 / 0.455  0.307 / 0.315 / 0.328
===============  ============  =====  =====================  =====================  =====================

The shrink has its own clock tree, and its insertion delay, measured in the
same way on the routed layout of run ``release-1.3``, is listed below.

===============  ============  =====  =====================  =====================  =====================
Sinks            Clock         Pins   slow (min/mean/max)    typ (min/mean/max)     fast (min/mean/max)
===============  ============  =====  =====================  =====================  =====================
All registers    ``clk``       9,490  2.426 / 3.045 / 3.679  1.546 / 1.957 / 2.355  1.041 / 1.358 / 1.621
Port registers   ``clk``       69     2.810 / 2.883 / 3.157  1.829 / 1.870 / 2.028  1.280 / 1.310 / 1.423
SRAM clock pins  ``clk``       10     0.898 / 0.932 / 1.004  0.608 / 0.631 / 0.687  0.433 / 0.449 / 0.493
All registers    ``ring_clk``  67     0.668 / 0.687 / 0.704  0.433 / 0.449 / 0.463  0.307 / 0.314 / 0.323
Port registers   ``ring_clk``  41     0.668 / 0.683 / 0.704  0.433 / 0.446 / 0.462  0.307 / 0.312 / 0.320
===============  ============  =====  =====================  =====================  =====================

The SRAM clock pins have a branch of their own and are clocked ahead of the
registers' mean. The lead is 1.774 ns at the slow corner, 1.125 ns at the
typical and 0.768 ns at the fast corner in the base, and 2.113 ns,
1.326 ns and 0.909 ns in the shrink. Their read paths end inside the block,
so the lead does not reach the ports. The port budgets are referred to the
mean arrival over all the block's registers, which at the slow corner is
2.621 ns in the base and 3.045 ns in the shrink. The chip must clock the
registers that face the block's ports to that arrival, or count the
difference in its own timing. Note that the two revisions differ here by
0.424 ns, so the chip's clock balance for the block must be set for the
revision that it carries.

5  Resets
=========

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, asserted asynchronously and released through synchronizers inside the
block, so the chip needs no synchronizer for them. Both clocks must run
whenever either reset is asserted, including at power-up. What each reset
clears is given in the Waialeale-IRC Specification, section 9.1, and the
behaviour of the ports during each reset in the Waialeale-IRC Interface,
section 7.

The power-up sequence is as follows:

1. Start both clocks and hold ``rst_n`` and ``ring_rst_n`` low, with
   ``scan_en`` and ``test_mode`` at 0.
2. Keep both resets low for at least 240 ns (six ``ring_clk`` periods, 29
   core cycles). The reset of one domain clears the crossing in the other
   domain through two synchronizers, which takes 201.7 ns at worst.
3. Release the resets. The core leaves reset at most 33.3 ns after ``rst_n``
   rises, and the ring node two or three ``ring_clk`` edges after
   ``ring_rst_n`` rises.
4. Send the first ring frame after the ring node has left reset. The node
   takes the first valid beat after its reset as the start of a frame.

Either domain can be reset alone while the other runs, with the same
minimum length. A core reset cuts a burst that is being sent on the east
stream, and the decoder must discard a burst that ends without ``llr_last``.
While the core is in reset, the ring node forwards frames and refuses those
for this node with ERR, from at most 128.3 ns after ``rst_n`` falls. It may
still refuse a frame up to 153.3 ns after ``rst_n`` rises, and while a
request held over the reset completes (Waialeale-IRC Interface, section 8). The ring controller must not send frames while any node is
in ring reset.

6  Register ring
================

The ring node of each block serves a frame when it arrives with DONE at 0
and HOP at 0, and decrements HOP in the other frames that are not yet done.
A node at position p, counted from 0 for the first node after the ring
controller, is therefore addressed with HOP = p. The two blocks carry the
same ID (0x57A1) and are told apart only by their positions.

Each node delays the ring by one ``ring_clk`` cycle. A frame returns to the
controller with DONE at 1 when a node served it and with ERR at 1 when that
node refused it. A frame that returns with DONE at 0 found no node at its
position. Frames for one node must start at least 11 ``ring_clk`` cycles
apart, and a register is read with two read frames. The frame format and the
registers are given in the Waialeale-IRC Interface, sections 5 and 6.

7  Scan
=======

The block is full scan with eight chains, chain i from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold the ``clk`` flops and shift on ``clk``,
and chain 7 holds the ``ring_clk`` flops and shifts on ``ring_clk``. The
chains of run ``release-1.3`` are listed below. The order of each chain
is that of the delivered netlist, and the scan stage writes it out. The
shrink shares the base's scan-inserted netlist and its chain file. The
netlist of release 1.2, which release 1.3 keeps, has 9,557 flops, four
fewer than release 1.1's, so the longest chain is one flop shorter than
in release 1.1. The stitching follows the placement, so the order within
the chains differs as well.

=========  ============  =====================
Chains     Clock         Flops in each chain
=========  ============  =====================
0 to 6     ``clk``       1,355 or 1,356
7          ``ring_clk``  67
=========  ============  =====================

A test runs as follows:

1. Hold ``rst_n`` and ``ring_rst_n`` high and set ``test_mode`` to 1.
   ``test_mode`` bypasses both reset synchronizers, so that the internal
   resets follow the reset pins.
2. Set ``scan_en`` to 1, which opens every clock gate, and run both clocks
   at 25 MHz.
3. Shift for the length of the longest chain (1,356 cycles, 54.24 us).
4. Set ``scan_en`` to 0 for the capture cycles, then shift the response out
   while the next pattern shifts in.
5. Return ``scan_en`` and ``test_mode`` to 0 and apply the power-up reset of
   section 5 before functional operation.

The shift mode is timed in sign-off with its own constraints. Capture has
no constraint mode of its own. Its paths are the functional ones, timed at
120 MHz, and the reset bypass, timed in shift mode.

8  Supply
=========

The supply pins VDD and VSS are the block's vertical TopMetal1 straps,
2.2 um wide. Each 75.6 um of the core holds a VSS and a VDD strap, 37.8 um
apart, and the straps run over the whole core height. The base LEF of run
``release-1.3`` (the same as release 1.0's and release 1.1's) carries 37
VDD and 37 VSS straps and one short VSS strap piece. The shrink LEF
carries the same straps and piece at the same x positions, with the top
of the straps at y = 1,576.89 um instead of 1,762.11 um. The block uses no
TopMetal2, which is left entirely to the chip.

The chip's TopMetal2 straps must cross the block with both nets at a pitch
of 302.4 um or less. The block's static drop is analysed with each net fed
only where its straps cross horizontal TopMetal2 straps at that pitch, the
first 151.2 um above the south core edge, which gives 222 feed points a net
in the base and 185 in the shrink. The drop that the sign-offs of run
``release-1.3`` measured at the typical corner, with the power of the
sustained workload (39.23 mW in all in the base and 40.63 mW in the
shrink), is listed below.

========  ======  =========  ========  ======
Revision  Net     Drop (mV)  Drop      Limit
========  ======  =========  ========  ======
base      VDD     1.27       0.106%    3%
base      VSS     1.52       0.127%    3%
shrink    VDD     1.32       0.110%    3%
shrink    VSS     1.70       0.142%    3%
========  ======  =========  ========  ======

The chip's drop down to the block's pins adds to the block's own drop, and
the two together must stay within the specification's limit of 3% per rail.

9  Timing models
================

Each revision has a Liberty timing model at three corners. The models use
the kit's standard-cell and SRAM Liberty files of their corner and the
routed layout's extracted wires, as listed below. Supply and temperature
are those of the standard cells.

======  =======  ======  ===============================  ==================
Corner  Supply   Temp.   SRAM Liberty                     Wire capacitance
======  =======  ======  ===============================  ==================
slow    1.08 V   125 C   slow, 1.08 V, 125 C              extracted x 1.12
typ     1.20 V   25 C    typical, 1.20 V, 25 C            extracted
fast    1.32 V   -40 C   fast, 1.32 V, -55 C              extracted x 0.88
======  =======  ======  ===============================  ==================

The layout is extracted once with the kit's OpenRCX rules. The slow and
fast corners scale all its capacitance by 1.12 and 0.88, as the flow and
the sign-off command do, and the resistance is left unscaled.

Each model is written by OpenROAD's ``write_timing_model`` in a session that
holds only its own corner, because with several corners loaded the tool
gives every model the slow corner's clock-to-output, which would hide hold
misses at the chip.
The models are written in functional mode (``scan_en`` and ``test_mode`` at
0, which therefore have no arcs) from the functional constraints without
their ``set_driving_cell`` line, because the tool counts that driver into
every arc and the chip applies its own drivers. The models carry no
on-chip variation: a typical model written without the block's 5% derate
was identical to the one written with it (run ``mac-sum-base``), so the
chip applies its own derate to the arcs. ``rst_n`` and ``ring_rst_n`` have
a setup arc and no hold arc, because the block's constraints do not time the
hold side of their paths. Shift mode has no model, and the chip times it from the
netlist, the SPEF and the shift constraints.

The arcs of the base models of run ``release-1.3`` are summarized below,
in ns against the rising edge at the clock pin. Each figure is the worst
over the group, setup and hold as the largest constraint and
clock-to-output at a load of 20 fF.

==================================  ===============  ===============  ===============
Group and arc                       slow             typ              fast
==================================  ===============  ===============  ===============
West inputs, setup / hold           -0.694 / 1.517   -0.528 / 1.049   -0.452 / 0.793
``llr_ready``, setup / hold         -0.023 / 1.510   -0.107 / 0.998   -0.147 / 0.729
``ts_strobe``, setup / hold         -1.483 / 1.605   -0.981 / 1.056   -0.720 / 0.757
Ring inputs, setup / hold           2.724 / 0.153    1.616 / 0.129    0.988 / 0.109
``scan_in[6:0]``, setup / hold      -1.154 / 1.850   -0.776 / 1.232   -0.565 / 0.885
``scan_in[7]``, setup / hold        0.325 / -0.215   0.191 / -0.126   0.110 / -0.066
``rst_n``, setup                    -2.313           -1.494           -1.050
``ring_rst_n``, setup               -0.382           -0.256           -0.187
``smp_ready``, clock to output      3.364 to 3.417   2.118 to 2.157   1.451 to 1.470
East outputs, clock to output       2.971 to 3.822   1.930 to 2.409   1.335 to 1.621
Ring outputs, clock to output       1.531 to 1.753   0.945 to 1.083   0.633 to 0.714
``scan_out[6:0]``, clock to output  3.508 to 4.238   2.229 to 2.651   1.517 to 1.768
``scan_out[7]``, clock to output    1.581 to 1.689   0.974 to 1.047   0.653 to 0.694
==================================  ===============  ===============  ===============

The arcs of the shrink models of run ``release-1.3`` are summarized in
the same way below.

==================================  ===============  ===============  ===============
Group and arc                       slow             typ              fast
==================================  ===============  ===============  ===============
West inputs, setup / hold           -0.805 / 1.925   -0.622 / 1.276   -0.510 / 0.902
``llr_ready``, setup / hold         -0.235 / 1.929   -0.245 / 1.263   -0.263 / 0.918
``ts_strobe``, setup / hold         -1.859 / 1.969   -1.235 / 1.298   -0.906 / 0.945
Ring inputs, setup / hold           3.711 / 0.202    2.180 / 0.157    1.327 / 0.127
``scan_in[6:0]``, setup / hold      -1.454 / 2.332   -0.981 / 1.537   -0.720 / 1.095
``scan_in[7]``, setup / hold        0.346 / -0.235   0.202 / -0.137   0.115 / -0.072
``rst_n``, setup                    -2.784           -1.789           -1.256
``ring_rst_n``, setup               -0.365           -0.248           -0.182
``smp_ready``, clock to output      3.962 to 4.011   2.497 to 2.532   1.713 to 1.731
East outputs, clock to output       3.245 to 4.469   2.106 to 2.813   1.470 to 1.900
Ring outputs, clock to output       1.539 to 1.742   0.949 to 1.074   0.634 to 0.704
``scan_out[6:0]``, clock to output  3.669 to 4.130   2.369 to 2.628   1.645 to 1.792
``scan_out[7]``, clock to output    1.770 to 1.897   1.086 to 1.169   0.722 to 0.766
==================================  ===============  ===============  ===============

The large hold figures of the ``clk`` inputs, and their setup figures near
or below zero, come from the clock's insertion delay, which the arcs
include. They are met when the chip's registers are clocked to the block's
port registers as in section 4. The models give the insertion delay on the
clock pins as clock tree paths (``clk`` 0.805 to 3.119 ns in the base and
0.898 to 3.799 ns in the shrink, at the slow corner).

10  Views
=========

``make views`` builds the hand-off views of a revision from its routed and
filled database. ``make update-views`` copies the LEF, the timing models,
the pin table and the spare table into ``views/REVISION``, and the sign-off command checks that
these equal what ``make views`` builds (Liberty figures within 1%). The
other views are built under ``build/REVISION/views`` and are not kept in the
repository. The views are listed below.

=============  =============================  ==================================================
View           File                           Content
=============  =============================  ==================================================
GDS            ``waialeale.gds``              Full layout, the flow's own stream
LEF            ``waialeale.lef``              Outline, signal and supply pins, every layer up
                                              to TopMetal1 blocked from the south edge to
                                              the top of the supply straps
Liberty        ``waialeale_CORNER.lib``       Timing model at the slow, typ and fast corners
Netlist        ``waialeale.v``                Final Verilog netlist with scan, without fill
SPEF           ``waialeale_CORNER.spef``      Extracted parasitics of each corner
SDC            ``func.sdc``, ``shift.sdc``    Constraints of the functional and shift modes
Pin table      ``waialeale_pins.csv``         Pin, layer, side and centre of every signal pin
Spare table    ``waialeale_spares.csv``       Group, name, cell, origin and orientation of every
                                              spare cell and spare tie
=============  =============================  ==================================================

The SDC files refer their port budgets to the registers' mean clock
arrival through the sign-off command's ``at_mean_arrival`` procedure, which
they source from its installation.

The committed views of both revisions come from the layouts of run
``release-1.3``, which are signed off. The base LEF blocks every layer up
to y = 1,762.11 um, the top of the supply straps, and leaves the 6.93 um
below the north die edge open. The shrink LEF blocks every layer up to
y = 1,576.89 um and likewise leaves 6.93 um below the north die edge open.

11  Revisions
=============

Both revisions share the scan-inserted netlist of the base, which is frozen,
and the shrink's sign-off holds its logic equal to that netlist. The west, east and south pins
keep their exact positions, and no pin or macro lies in the strip in either
revision. The macros stand at the same positions in both, as the final
layouts of run ``release-1.3`` show. The shrink's
placement, clock tree and routing are built afresh inside its own outline.
The outlines of the specification (section 11.1) are listed below.

=========  ======================  ======================  ====  ===========
Revision   Core (um)               Die (um)                Rows  Utilization
=========  ======================  ======================  ====  ===========
base       2,800.80 x 1,753.92     2,820.00 x 1,769.04     464   50%
shrink     2,800.80 x 1,568.70     2,820.00 x 1,583.82     415   56%
=========  ======================  ======================  ====  ===========

The shrink's core is the base's height times 50/56, rounded up to whole
rows, with the same width and the same south-west origin. The strip of
49 rows (185.22 um) is removed at the north edge. The core sits 9.60 um
inside the west and east die edges and 7.56 um inside the south and north
edges in both revisions.

For the chip, the shrink differs from the base only in its height, its
north edge, the number of supply feed points (185 a net instead of 222) and
its own insertion delay, timing models and SPEF, which come from its own
clock tree and routing. At the slow corner its clock pins load the chip's
clock driver with 13.5 fF less on ``clk`` and 20.8 fF more on ``ring_clk``
(section 4), its registers' mean ``clk`` arrival is 0.424 ns later, and
its arcs differ as section 9 shows. Its signal pins are the base's. The
two pin tables are identical, and the sign-off of run ``release-1.3``
found no pin changed against the base's frozen database.

The shrink is signed off in run ``release-1.3`` with setup +0.028 ns and
hold +0.038 ns (release 1.1: +0.026 ns and +0.039 ns).

12  Spare cells
===============

The flow places 96 groups of spare cells in both revisions for
metal-only changes, one group to each cell of a grid of 12 columns by 8
rows over the core (specification, section 11.7). The groups stand where
they stood in release 1.1. Both revisions were signed off as release 1.3
in run ``release-1.3``, and the views in ``views/`` are theirs, the spare
tables (``views/REVISION/waialeale_spares.csv``) included. A group in an
SRAM column's channel stands in the channel's middle, off the bands of rows along the SRAMs' pin edges. Every group
holds the cells below, and its own tie cells hold every input low. The
outputs are open.

==================  =====  ======  ==========================================
Cell                Group  Block   Inputs
==================  =====  ======  ==========================================
``sg13g2_dfrbp_1``  4      384     ``CLK``, ``D`` and ``RESET_B`` tied low
``sg13g2_mux2_1``   4      384     ``A0``, ``A1``, ``S``
``sg13g2_nand2_1``  3      288     ``A``, ``B``
``sg13g2_nor2_1``   3      288     ``A``, ``B``
``sg13g2_inv_1``    3      288     ``A``
``sg13g2_xnor2_1``  2      192     ``A``, ``B``
``sg13g2_a21oi_1``  2      192     ``A1``, ``A2``, ``B1``
``sg13g2_o21ai_1``  2      192     ``A1``, ``A2``, ``B1``
``sg13g2_buf_1``    2      192     ``A``
``sg13g2_tielo``    8      768     Ties of the group, up to eight inputs each
==================  =====  ======  ==========================================

A spare is named by its grid cell and kind, ``spare_cCC_rRR_KIND_N``, where
CC is the column from the west (00 to 11), RR the row from the south (00 to
07), KIND the cell name without the kit prefix and drive (``dfrbp``,
``mux2``, ``nand2``, ``nor2``, ``inv``, ``xnor2``, ``a21oi``, ``o21ai``,
``buf``) and N its index in the group. The ties are
``spare_cCC_rRR_tie_N`` on nets ``spare_cCC_rRR_low_N``. The spare table
of each revision lists every spare with its origin, and
``spare_c05_r03`` is a group near the middle of the core. A group is three
rows of about 59 um, fixed in place. Where its grid cell's centre falls on an SRAM column,
it stands in the middle of the nearest channel or in a pocket beside the SRAMs.

To use a spare, its input pins are taken off the group's tie nets and
joined to the logic that the change needs, and its output pin is joined to
the loads. A tie net that is left with no load can stay. The spare flops
have no clock and no scan, so a flop that is used needs its ``CLK`` joined
to a leaf of the clock tree near it, and its ``RESET_B`` to the domain's
reset. The tree's leaf buffers drive up to eight sinks, Liberty's fanout
limit, and the flow keeps no load free on them for spares, so the change must find a leaf
with fewer than eight sinks or split one. The same holds for the reset
buffers. ``scripts/spare_clock_leaves.py`` reads a routed DEF and measures,
for each group, the Manhattan distance from its flops to the nearest leaf
of the ungated ``clk`` register tree and to the nearest core reset buffer
that has a load free. On the layouts of run ``release-1.1`` it read the
figures below. It stops on the layouts of run ``release-1.3``, whose
``ring_clk`` register tree has no net named as a leaf, so these figures
have not been measured on the clock trees of release 1.3.

=======================================  ===============  ===============
Figure                                   Base             Shrink
=======================================  ===============  ===============
``clk`` leaves, with a load free         246, 150         247, 156
Core reset buffers, with a load free     242, 116         250, 146
Clock leaf distance, median / maximum    181 / 986 um     210 / 1,128 um
Reset buffer distance, median / maximum  292 / 1,590 um   319 / 1,157 um
=======================================  ===============  ===============

In run ``release-1.1`` the farthest groups stood in the west column's
upper rows. The worst, ``spare_c00_r07``, was 986 um from the nearest leaf
of the ungated tree in the base, whether that leaf was full or not. A used spare flop there needs a long clock wire or a spare
buffer on the way, and its timing must be checked as a new clock branch. A group in the middle of an SRAM channel reaches the logic
outside the column only through the channel's mouth, so it serves changes
to the channel's own pin logic best. It is then outside the scan chains, which the test program must
allow for. The gates and ties are marked untouchable in the database, and
the mark must be cleared before their pins can be reconnected. A change of
this kind needs only new metal and vias, so the base layers stay.

The specification plans every free site within 240 um of a group, which a
fix net of the smallest drive crosses and returns within about 0.58 ns at
the slow corner. Longer fixes should use a spare buffer halfway.
