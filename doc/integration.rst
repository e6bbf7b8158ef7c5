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

The base figures below come from run ``closure-base`` (RTL of commit
1de52b0, flow of commit 37677f0), which is signed off and whose routed
layout the committed base views (commit 49599c1) were built from. The
shrink figures come from run ``release-1.0`` (commit b05c353), which builds
the shrink as an ECO on the base's scan database, and the committed shrink
views were built from the same layout. Its second ECO round also puts one
sg13g2_buf_1 on the clock pin of 23 registers of the solver's factor file
(``u_chol.g_file[*].stored_mant``), which run ``closure-shrink`` had left
alone. That run missed setup there by 0.039 ns on 13 endpoints at the slow
corner. Both revisions are signed off in run ``release-1.0`` under the
release bars, and the base's layout there is bit-identical to that of run
``closure-base``.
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
table of run ``closure-base``, and the shrink table of run
``release-1.0`` gives the same rows. West pins have their centre at
x = 0.50 um, east pins at x = 2,819.50 um and south pins at y = 0.50 um.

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
chip's clock driver sees the input capacitance below (runs
``closure-base`` and ``release-1.0``, from the timing models).

==============  ========  ========  ========  ========
Pin             Revision  slow      typ       fast
==============  ========  ========  ========  ========
``clk``         base      209.3 fF  195.4 fF  182.1 fF
``clk``         shrink    219.5 fF  204.5 fF  190.1 fF
``ring_clk``    base      108.9 fF  102.9 fF  97.3 fF
``ring_clk``    shrink    116.6 fF  109.8 fF  103.4 fF
==============  ========  ========  ========  ========

The insertion delay from each clock pin, measured on the routed layout of
run ``closure-base``, is listed below. Each figure is the rising-edge
arrival in ns, midway between the early and the late path, with the
extracted wires of section 9. The port registers are the registers that
the stream, strobe, ring and scan ports reach, or are reached from.

===============  ============  =====  =====================  =====================  =====================
Sinks            Clock         Pins   slow (min/mean/max)    typ (min/mean/max)     fast (min/mean/max)
===============  ============  =====  =====================  =====================  =====================
All registers    ``clk``       9,494  2.310 / 2.765 / 3.226  1.502 / 1.780 / 2.059  1.047 / 1.233 / 1.392
Port registers   ``clk``       69     2.671 / 2.703 / 2.817  1.747 / 1.761 / 1.823  1.220 / 1.232 / 1.288
SRAM clock pins  ``clk``       10     0.861 / 0.894 / 0.946  0.576 / 0.599 / 0.638  0.410 / 0.426 / 0.460
All registers    ``ring_clk``  67     0.667 / 0.694 / 0.721  0.437 / 0.453 / 0.475  0.303 / 0.317 / 0.341
Port registers   ``ring_clk``  41     0.667 / 0.689 / 0.720  0.437 / 0.448 / 0.474  0.303 / 0.313 / 0.340
===============  ============  =====  =====================  =====================  =====================

The shrink has its own clock tree, and its insertion delay, measured in the
same way on the routed layout of run ``release-1.0``, is listed below.

===============  ============  =====  =====================  =====================  =====================
Sinks            Clock         Pins   slow (min/mean/max)    typ (min/mean/max)     fast (min/mean/max)
===============  ============  =====  =====================  =====================  =====================
All registers    ``clk``       9,494  2.177 / 2.560 / 3.674  1.417 / 1.652 / 2.308  0.986 / 1.144 / 1.527
Port registers   ``clk``       69     2.378 / 2.434 / 2.658  1.543 / 1.578 / 1.710  1.073 / 1.100 / 1.204
SRAM clock pins  ``clk``       10     0.877 / 0.921 / 0.974  0.593 / 0.623 / 0.661  0.422 / 0.444 / 0.474
All registers    ``ring_clk``  67     0.648 / 0.679 / 0.718  0.415 / 0.440 / 0.469  0.291 / 0.306 / 0.323
Port registers   ``ring_clk``  41     0.648 / 0.670 / 0.694  0.415 / 0.434 / 0.453  0.291 / 0.302 / 0.312
===============  ============  =====  =====================  =====================  =====================

The SRAM clock pins have a branch of their own and are clocked ahead of the
registers' mean. The lead is 1.871 ns at the slow corner, 1.181 ns at the
typical and 0.806 ns at the fast corner in the base, and 1.640 ns,
1.030 ns and 0.700 ns in the shrink. Their read paths end inside the block,
so the lead does not reach the ports. The port budgets are referred to the
mean arrival over all the block's registers, which at the slow corner is
2.765 ns in the base and 2.560 ns in the shrink. The chip must clock the
registers that face the block's ports to that arrival, or count the
difference in its own timing. Note that the two revisions differ here by
0.205 ns, so the chip's clock balance for the block must be set for the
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
   domain through two synchronizers, which takes 193.3 ns at worst.
3. Release the resets. The core leaves reset at most 25 ns after ``rst_n``
   rises, and the ring node two or three ``ring_clk`` edges after
   ``ring_rst_n`` rises.
4. Send the first ring frame after the ring node has left reset. The node
   takes the first valid beat after its reset as the start of a frame.

Either domain can be reset alone while the other runs, with the same
minimum length. A core reset cuts a burst that is being sent on the east
stream, and the decoder must discard a burst that ends without ``llr_last``.
While the core is in reset, the ring node forwards frames and refuses those
for this node with ERR, and it may still refuse a frame up to 120 ns after
``rst_n`` rises. The ring controller must not send frames while any node is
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
chains of run ``closure-base`` are listed below. The order of each chain
is that of the delivered netlist, and the scan stage writes it out. The
shrink shares the base's scan-inserted netlist, and the chain file of run
``release-1.0`` is identical to that of run ``closure-base``.

=========  ============  =====================
Chains     Clock         Flops in each chain
=========  ============  =====================
0 to 6     ``clk``       1,356 or 1,357
7          ``ring_clk``  67
=========  ============  =====================

A test runs as follows:

1. Hold ``rst_n`` and ``ring_rst_n`` high and set ``test_mode`` to 1.
   ``test_mode`` bypasses both reset synchronizers, so that the internal
   resets follow the reset pins.
2. Set ``scan_en`` to 1, which opens every clock gate, and run both clocks
   at 25 MHz.
3. Shift for the length of the longest chain (1,357 cycles, 54.28 us).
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
``closure-base`` carries 37 VDD and 37 VSS straps and one short VSS strap
piece. The shrink LEF of run ``release-1.0`` carries the same straps and
piece at the same x positions, with the top of the straps at
y = 1,576.89 um instead of 1,762.11 um. The block uses no TopMetal2, which
is left entirely to the chip.

The chip's TopMetal2 straps must cross the block with both nets at a pitch
of 302.4 um or less. The block's static drop is analysed with each net fed
only where its straps cross horizontal TopMetal2 straps at that pitch, the
first 151.2 um above the south core edge, which gives 222 feed points a net
in the base and 185 in the shrink. The drop that the sign-offs of runs
``closure-base`` and ``release-1.0`` measured at the typical corner,
with the power of the sustained workload (39.61 mW in all in the base and
39.88 mW in the shrink), is listed below.

========  ======  =========  ========  ======
Revision  Net     Drop (mV)  Drop      Limit
========  ======  =========  ========  ======
base      VDD     1.47       0.123%    3%
base      VSS     1.61       0.134%    3%
shrink    VDD     1.54       0.129%    3%
shrink    VSS     1.76       0.146%    3%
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

The arcs of the base models of run ``closure-base`` are summarized below,
in ns against the rising edge at the clock pin. Each figure is the worst
over the group, setup and hold as the largest constraint and
clock-to-output at a load of 20 fF.

==================================  ===============  ===============  ===============
Group and arc                       slow             typ              fast
==================================  ===============  ===============  ===============
West inputs, setup / hold           -0.765 / 1.783   -0.591 / 1.192   -0.476 / 0.841
``llr_ready``, setup / hold         0.034 / 1.579    -0.071 / 1.056   -0.125 / 0.782
``ts_strobe``, setup / hold         -1.566 / 1.676   -1.044 / 1.111   -0.770 / 0.807
Ring inputs, setup / hold           2.945 / 0.165    1.729 / 0.135    1.038 / 0.112
``scan_in[6:0]``, setup / hold      -1.418 / 1.893   -0.980 / 1.231   -0.710 / 0.868
``scan_in[7]``, setup / hold        0.349 / -0.238   0.209 / -0.143   0.122 / -0.080
``rst_n``, setup                    -2.463           -1.595           -1.124
``ring_rst_n``, setup               -0.372           -0.246           -0.177
``smp_ready``, clock to output      3.697 to 3.756   2.342 to 2.385   1.613 to 1.634
East outputs, clock to output       3.013 to 3.914   1.931 to 2.484   1.323 to 1.700
Ring outputs, clock to output       1.221 to 1.731   0.772 to 1.077   0.525 to 0.715
``scan_out[6:0]``, clock to output  3.356 to 4.122   2.151 to 2.584   1.478 to 1.726
``scan_out[7]``, clock to output    1.544 to 1.637   0.962 to 1.025   0.650 to 0.686
==================================  ===============  ===============  ===============

The arcs of the shrink models of run ``release-1.0`` are summarized in
the same way below.

==================================  ===============  ===============  ===============
Group and arc                       slow             typ              fast
==================================  ===============  ===============  ===============
West inputs, setup / hold           -0.499 / 1.492   -0.401 / 0.990   -0.337 / 0.694
``llr_ready``, setup / hold         0.085 / 1.460    -0.052 / 0.968   -0.118 / 0.710
``ts_strobe``, setup / hold         -1.215 / 1.323   -0.827 / 0.890   -0.620 / 0.660
Ring inputs, setup / hold           2.998 / 0.184    1.756 / 0.144    1.051 / 0.118
``scan_in[6:0]``, setup / hold      -0.992 / 2.158   -0.712 / 1.396   -0.539 / 0.979
``scan_in[7]``, setup / hold        0.385 / -0.274   0.230 / -0.163   0.135 / -0.093
``rst_n``, setup                    -1.987           -1.316           -0.953
``ring_rst_n``, setup               -0.304           -0.208           -0.154
``smp_ready``, clock to output      3.448 to 3.493   2.183 to 2.212   1.500 to 1.514
East outputs, clock to output       2.851 to 3.563   1.851 to 2.257   1.284 to 1.543
Ring outputs, clock to output       1.166 to 1.488   0.739 to 0.922   0.506 to 0.612
``scan_out[6:0]``, clock to output  3.336 to 3.547   2.134 to 2.260   1.461 to 1.547
``scan_out[7]``, clock to output    1.414 to 1.466   0.891 to 0.923   0.602 to 0.623
==================================  ===============  ===============  ===============

The large hold figures of the ``clk`` inputs, and their setup figures near
or below zero, come from the clock's insertion delay, which the arcs
include. They are met when the chip's registers are clocked to the block's
port registers as in section 4. The models give the insertion delay on the
clock pins as clock tree paths (``clk`` 0.861 to 3.320 ns in the base and
0.876 to 3.674 ns in the shrink, at the slow corner).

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

The committed base views come from run ``closure-base``, which is signed
off. Their LEF blocks every layer up to y = 1,762.11 um, the top of the
supply straps, and leaves the 6.93 um below the north die edge open. The
committed shrink views come from the layout of run ``release-1.0``, which
is signed off. Their LEF blocks every layer up to y = 1,576.89 um and
likewise leaves 6.93 um below the north die edge open.

11  Revisions
=============

Both revisions share the scan-inserted netlist of the base, which is frozen,
and the shrink's sign-off holds its logic equal to that netlist. The west, east and south pins
keep their exact positions, and no pin or macro lies in the strip in either
revision. The macros stand at the same positions in both, as the final
layouts of runs ``closure-base`` and ``release-1.0`` show. The shrink's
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
clock driver with 10.2 fF more on ``clk`` and 7.7 fF more on ``ring_clk``
(section 4), its registers' mean ``clk`` arrival is 0.205 ns earlier, and
its arcs differ as section 9 shows. Its signal pins are the base's. The
two pin tables are identical, and the sign-off of run ``release-1.0``
found no pin changed against the base's frozen database.

The shrink is signed off in run ``release-1.0`` with setup +0.005 ns and
hold +0.029 ns. Run ``closure-shrink`` had missed setup by 0.271 ns in all
on 13 endpoints at the slow corner, and the clock buffers of section 1
were added for that miss.

12  Spare cells
===============

The flow places 96 groups of spare cells in both revisions for
metal-only changes, one group to each cell of a grid of 12 columns by 8
rows over the core (specification, section 11.7). The views of release
1.0 in ``views/`` come from layouts without spares, and no layout with
spares is signed off. In run ``spares-middle-build`` the base with spares
met every timing, electrical and physical limit (its views and record
are still release 1.0's), and the shrink with spares missed setup by
0.513 ns. A group in an SRAM column's channel stands in the channel's
middle, off the bands of rows along the SRAMs' pin edges. Every group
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
buffers. A group in the middle of an SRAM channel reaches the logic
outside the column only through the channel's mouth, so it serves changes
to the channel's own pin logic best. It is then outside the scan chains, which the test program must
allow for. The gates and ties are marked untouchable in the database, and
the mark must be cleared before their pins can be reconnected. A change of
this kind needs only new metal and vias, so the base layers stay.

The specification plans every free site within 240 um of a group, which a
fix net of the smallest drive crosses and returns within about 0.58 ns at
the slow corner. Longer fixes should use a spare buffer halfway.
