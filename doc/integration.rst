Integration notes
=================

Tikopia-DSF is hardened as one flat block, ``dsf_top``, and placed at the chip
top beside the PCS and FEC encoder, which fills the block's notch. A second
chip top takes the same block on a rectangle (see The rectangle). These notes
give what the chip top must provide and what it receives. The ports and
registers are specified in :doc:`interface`, and the design in :doc:`spec`.

Release 1.7
-----------

Release 1.7 mends the local-time load. A load written while the core is held
in reset now takes effect within 40 cycles, as any other, and after a core
reset ``dba_time`` stays 0 for up to 10 core cycles before it shows the current
count (:doc:`interface`, Local time and Line registers). The interface and
the specification also state more exactly what the design already did at the
AHB-Lite after a fabric reset, at the ports after a core or line reset, and
in register access times. Both levels are laid out again with this RTL,
within release 1.6's outlines, pins, taps and macro places, and with a third
round of the route repair. Its release run is ``make signoff`` at
``9fc083d``. The figures of both levels in these notes come from that run
unless another release is named.

Release 1.6
-----------

Release 1.6 adds a second block for a second chip top, which places the PCS
and FEC encoder against the block's east edge: the same design on a
rectangle, ``dsf_rect`` (see The rectangle below). Its L was built from the
same commit and equalled release 1.5.1's layout in its final DEF and every
GDS layer. Its release run is ``make signoff`` at ``11f5759``. Since then the
two tables of clock insertion and port timing are written from each level's
views by ``make integration-tables`` (``doc/tables``).

Release 1.5.1
-------------

Release 1.5.1 keeps release 1.5's RTL, outline, pins, macro places and
clocks, and is laid out again with deeper spare groups. Its release run is
``make signoff`` at ``84fe565``. The view comparison in the release 1.5
section below remains release 1.5's, since this release's views were
compared with release 1.5's only as summarized here. For the chip top, these
changed:

- The virus stimulus is ``+test=virus +virus_reset_after=985`` (see Hand-off).
  Every clock gate opens in its window, and its power is 94.9 mW against
  95.8 mW, so each rail carries 79.1 mA.
- The layout is new behind the same boundary. ``scripts/view_compare.py`` on
  the two releases' views finds the abstract's 450 pins, shapes, taps and 28
  obstruction lines unchanged but for the antenna properties of 8 pins
  (``ahb_haddr``), and the timing models' 448 pins with the same arcs. 362
  pins at slow and 378 at fast move by more than 0.5 ps somewhere in their
  tables, and ``irq``'s arcs by at most 15.9 ps at slow and 5.1 ps at fast.
  The read-back gives the models within 1 ps of the block's setup and hold
  at every corner.
- The spare groups are deeper, as the base of the next metal-only ECOs (see
  Spare cells and ECOs).

Release 1.5
-----------

Release 1.5 is the 150 MHz grade of release 1.4, laid out again on all
layers within release 1.3's outline, pins and macro places. Its release run
is ``make signoff`` at ``026e9e2``. For the chip top, these changed:

- ``clk_core`` runs at 150 MHz (6.6667 ns) instead of 137.5 MHz. The port
  budgets keep their values in nanoseconds, and the scan and test ports keep
  1.82 ns in the functional mode (25% of the 137.5 MHz period), so a chip top
  at 137.5 MHz keeps every budget.
- ``STATUS`` bit 7 ``FREE_LIST_EMPTY``, ``IRQ_ENABLE`` bit 7 and ``ID``
  0x4453_4602 are now in the RTL of record. Release 1.4 added them as a
  metal-only ECO, and software sees the same registers (see
  :doc:`interface`).
- The timing models come from the new layout, so the clock insertion delays,
  the port timing and the Liberty arcs all move (tables below). ``irq``'s
  clock to output at 10 fF goes from 1.190 to 1.208 ns at slow and from
  0.488 to 0.495 ns at fast.
- The virus power is 95.8 mW against release 1.3's 91.7 mW, so each rail
  carries 79.9 mA instead of 76.4 mA, and the block takes a larger share of
  the IR budget (see Power).
- The spare groups are spread so that every logic cell lies within 300 um of
  one, because this layout is the base of the next metal-only ECOs.

We compared the views with release 1.4's (``scripts/view_compare.py``). The
views of release 1.4's release run were not kept, so release 1.4's side is the
views of its development ECO build at ``f3dc4f4``, whose layout equalled the
release's fingerprint and whose abstract the release 1.4 run found equal to
release 1.3's. The script reports faults, and they come from the new layout
behind the same boundary:

- The abstract keeps its size, all 450 pins with their shapes and layers,
  the supply taps and the obstructions. The script reports it as changed
  because the antenna properties of 421 pins differ. The cells and wires
  behind those pins are new, so a chip top that checks antennas at the
  boundary must read them from the new LEF.
- The timing models hold the same 448 pins, each with the same arcs at every
  corner. Of the 441 ports with a setup, hold or clock-to-output figure, 440
  move at slow and typical and 439 at fast (``readback/model_CORNER.tsv`` of
  both). The script's table-by-table comparison of ``irq`` stops, because
  the router wrote its tables with other sizes (138 values at slow and fast,
  against 140 and 136 in release 1.4), so the ``irq`` figures above are
  those that ``make views-readback`` reads from the models.

Outline
-------

The block is an L: a box of 2,385.12 um by 2,385.18 um less its north-east
corner, a notch of 1,073.28 um by 952.56 um (45% of the width by 40% of the
height) whose inner corner lies at x 1,311.84, y 1,432.62. The L covers
4.67 mm2. The notch is left to the PCS and FEC encoder, which abuts the
notch's east-facing edge at x 1,311.84, where the XGMII pins are.

Releases 1.3 to 1.7 keep release 1.2's outline, pins and macro places, which
the chip top has taken. The cell area of release 1.7 at sign-off is
1,629,776 um2 (release 1.5: 1,646,989 um2), and the utilization over the L
with scan flops is 51.05% at the floorplan, inside the band of 51% to 53%
(release 1.7 run, ``build/signoff/dsf_150`` and
``build/flow/reports/floorplan.txt``). Release 1.2 derived the outline from
its cell area at 52% utilization over the L, as release 1.0 did. The clock gates of release 1.2 removed about
53,000 um2 of hold multiplexers, so the box is 44.6 um narrower and 45.4 um
lower than release 1.1's (2,429.76 um by 2,430.54 um, notch corner at
x 1,336.32, y 1,459.08, 4.84 mm2). Every pin keeps its edge, every signal pin
its order along it, and the pins scale with their edge: the west signal pins moved
down by 8 to 23 um, the XGMII pins by 37 to 46 um with the notch, the south
supply taps west by 8, 24 and 39 um, and the north arm's west taps down by
26 um. The north arm's taps follow its straps, which now put VSS below VDD
(release 1.1 had VDD below VSS there), so the chip top's supply wires to that
pair must follow. The west taps of the lower L stayed where they were.

The abstract's size is the bounding box. Its obstructions and an OVERLAP
shape follow the L, so the notch stays free. The three clock pins are marked
``USE CLOCK``, and VDD and VSS are power and ground pins on the supply taps.
The block uses every routing layer over the L, Metal1 to Metal5 for signals
and Metal5, TopMetal1 and TopMetal2 for its grid, so the chip top routes
nothing across it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um from the south-west corner)
   * - west
     - ``tm_*``, ``clk_core``, ``rst_core_n``, supply taps
     - signals at y 415 to 1,213, taps at y 781 to 837 and 1,886 to 1,938
   * - south
     - ``dba_*``, ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, supply taps
     - the whole edge, taps at x 439 to 479, 1,241 to 1,281 and 2,044 to
       2,084
   * - notch, east-facing
     - ``xgmii_*``, ``clk_line``, ``rst_line_n``
     - y 1,952 to 2,371
   * - notch, north-facing, north and east
     - none
     -

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``clk_core``
     - 150 MHz
     - the chip's core clock, which also clocks the traffic manager and the
       DBA engine
   * - ``clk_line``
     - 156.25 MHz
     - the XGMII transmit clock of the PCS
   * - ``clk_fabric``
     - 100 MHz
     - the clock of the AHB-Lite fabric

The three clocks are asynchronous to each other, and the block assumes no phase
relation between them. In the shift mode the tester drives all three clocks at
25 MHz from their ports.

Every port budget below counts from the mean arrival of its clock at the
block's own port registers, not from the clock pin. The chip top therefore
balances the registers of the traffic manager, the DBA engine, the PCS and
the fabric against that arrival. A register of the top that is clocked at the
mean arrival sees exactly the budget. The timing models carry the insertion
delay as clock tree paths and leave it out of their arcs, so the top must
propagate its clocks through them.

.. include:: tables/dsf_150_clock_insertion.rst

The insertion delays are the router's ``report_clock_latency`` on the final
database with each corner's parasitics view, over every register and SRAM
clock pin, with the 5% derates of the constraints, rising edges (``make
views-readback``, ``readback/block_latency_CORNER.txt``). The means are the
sign-off's, from its clocks check on the same layout, and a top balances to
them. ``make integration-tables`` writes the table from the release's views
and sign-off run (release 1.7, ``build/views`` and ``build/signoff/dsf_150``).
The timing models and the reference pins of the constraints views were
written by the router, whose extraction and timer are not the sign-off's. We
have not compared the two trees' arrivals register by register.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``tm_*``
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
   * - ``dba_*``
     - ``clk_core``
     - 2.9 ns
     - 2.9 ns
   * - ``xgmii_*``
     - ``clk_line``
     - 2.3 ns
     - 2.3 ns
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - ``clk_fabric``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_in[5:0]``, ``scan_out[5:0]``, ``scan_en``, ``test_mode``
     - ``clk_core``
     - 1.82 ns
     - 1.82 ns
   * - ``scan_in[6]``, ``scan_out[6]``, ``scan_en``, ``test_mode``
     - ``clk_line``
     - 1.60 ns
     - 1.60 ns
   * - ``scan_in[7]``, ``scan_out[7]``, ``scan_en``, ``test_mode``
     - ``clk_fabric``
     - 2.50 ns
     - 2.50 ns

The budgets hold in the functional mode. In the shift mode every port has
10 ns, 25% of the 40 ns period. An input delay is the time that the chip top
takes from the clock edge to a stable value at the block's pin, its own
clock-to-output and wire included. An output delay is what it needs after the
pin, wire and setup included. The minimum delays are 0, and hold at the
boundary is closed against the block's Liberty model. The budgets assume an
``sg13g2_buf_4`` driving each input and 10 fF on each output.

Every output comes straight from a flop, and every input goes straight into a
flop, except ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``, which reach
the ``ahb_hreadyout`` and ``ahb_hresp`` flops through a few gates. The XGMII
budget assumes that the PCS abuts the notch, so that its wires are short.

Port timing
-----------

The table sets the timing models' figures (first) beside the routed block's
own timing (second) for each port group and corner. Setup is how long before
the clock reaches the block's clock pin an input must be stable, and hold how
long after it the input must stay. Clock to output runs from the clock pin to
an output with 10 fF on it. Each figure is the worst of its group, inputs
have no drive, and no clock uncertainty is included. The models are timed by
the router in a top that holds only the block, and the block's own figures
come from the router on the final database with the same corner's parasitics
view and the 5% derates of the constraints. ``make integration-tables``
writes the table from the read-back of the release's views (release 1.7).

.. include:: tables/dsf_150_port_timing.rst

Setup and hold of the models equal the block's own to within 3 ps at every
corner (5 ps on the rectangle). Their clock-to-output delays are 5% shorter at the maximum and 5%
longer at the minimum, because the router keeps the derates of the
constraints in the models' checks but not in their delay arcs. A top that
derates the model's cell delays by 0.95 early and 1.05 late gets the block's
own figures again, within 8 ps at slow, 3 ps at typical and 3 ps at fast
over every port (8, 5 and 4 ps on the rectangle) (``make views-readback``, ``readback/summary.txt``). The hold
figures are large on the ``tm_*`` and ``dba_*`` inputs (1.47 and 1.43 ns at
slow), since their paths are short against the core tree's insertion delay,
and the top's hold margin at these ports comes from its own clock insertion
to the sending registers.

``rst_core_n`` and ``rst_line_n`` have a setup arc only and no budget. Inside
the block they are bounded by a 6.4 ns maximum delay to their synchronizers.
``scan_en`` and ``test_mode`` have no arc in the functional models, and
``ahb_htrans[0]`` has none, because no cell reads it.

Resets
------

The reset lengths and release rules are those of the interface
(:doc:`interface`, Clocks and resets). For the chip top they mean the
following:

- ``rst_core_n`` and ``rst_line_n`` may come from any reset logic of the
  top, because the block synchronizes their release.
- ``rst_fabric_n`` comes from the fabric's own reset logic, released on
  ``clk_fabric``. It has the AHB-Lite budget, and the timing models hold its
  setup and hold arcs.
- In test mode the reset synchronizers are bypassed, so the tester holds all
  three reset ports.

AHB-Lite
--------

The block is an AHB-Lite slave with its own ``ahb_hsel``. It takes the bus's
``ahb_hready`` as an input and drives ``ahb_hreadyout``, which the fabric's
multiplexer returns to the master.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - IDLE or BUSY
     - zero-wait OKAY
   * - word at a fabric register (0x000 to 0x0FF)
     - one wait state, OKAY in the second data-phase cycle
   * - word at a core or line register
     - wait states until the domain has done the access, normally within 12
       fabric cycles
   * - any size other than a word, or an unaligned address
     - ERROR, no effect
   * - a core or line register whose domain is in reset, or whose reset ended
       less than 8 fabric cycles before the address phase
     - ERROR, no effect
   * - a core or line register whose domain enters reset while the transfer
       waits
     - ERROR, and a write may or may not have taken effect
   * - address phase in the first cycles after a fabric reset
     - taken, and waits until the slave is ready; served by a core or line
       domain that the slave sees out of reset about 5 fabric cycles after
       ``rst_fabric_n`` rises, even if its reset ended less than 8 fabric
       cycles before the address phase or was still asserted at it, and ERROR
       from one that it sees in reset

An ERROR follows one wait state and takes two cycles, ``ahb_hresp`` high with
``ahb_hreadyout`` low and then both high. A domain is served again at the
latest 16 fabric cycles after its reset ends. During a fabric reset
``ahb_hreadyout`` is high, ``ahb_hresp`` is low and ``irq`` is low. ``irq`` is
an active-high level, the OR of the core and line interrupts.

PCS and DBA engine
------------------

The XGMII stream starts every frame on lane 0 or lane 4, keeps gaps of 9 to 15
bytes under the deficit idle count, and leaves at least 4 of every 31 line
words all Idle for the FEC parity, counted across frames. Inside a frame the
PCS's backlog grows by 4/31 of a block per word, so the PCS must hold at least
34 blocks for the longest frame (``tm_bytes`` = 1996). The block counts every
all-Idle word as deletable, the first one after /T/ included, and the PCS must
confirm that its idle deletion may delete that word. While the line domain is
in reset the block sends Idle, and a cut frame ends with /E/.

The DBA engine reads local time on ``dba_time``, 2 to 6 core cycles late and in
16 ns quanta. It must send new MPCP messages after a line reset or a
local-time load, because the block discards every message that it has accepted
and not yet begun.

Power
-----

The block has one supply net, VDD at 1.20 V (1.08 V at the slow corner and
1.32 V at the fast corner), and its ground VSS. The SRAMs' array supply is
joined to VDD inside the block. Each rail enters at five TopMetal2 taps, and
the two rails' taps sit side by side. The currents are those of the
sign-off's IR check at the virus power of 93.7 mW (``dsf_top_taps.txt`` of
the views, from ``build/signoff/dsf_150/ir`` of the release 1.7 run).

.. list-table::
   :header-rows: 1

   * - Tap
     - Edge
     - VDD
     - VSS
     - Width
     - VDD current
     - VSS current
   * - W1
     - west
     - y 821 to 837
     - y 781 to 797
     - 16 um
     - 17.1 mA
     - 17.2 mA
   * - W2
     - west, north arm
     - y 1,918 to 1,938
     - y 1,886 to 1,906
     - 20 um
     - 22.3 mA
     - 22.6 mA
   * - S1
     - south
     - x 439 to 455
     - x 463 to 479
     - 16 um
     - 11.6 mA
     - 12.0 mA
   * - S2
     - south
     - x 1,241 to 1,257
     - x 1,265 to 1,281
     - 16 um
     - 12.8 mA
     - 12.4 mA
   * - S3
     - south
     - x 2,044 to 2,060
     - x 2,068 to 2,084
     - 16 um
     - 14.3 mA
     - 13.8 mA

The taps carry 78.1 mA per rail in all, which is the virus power at 1.2 V.
The notch edges have no tap, because the PCS grid owns that boundary, and
neither do the north and east edges. The chip top's TopMetal2 wires that meet
the taps keep 5 um from the block's straps where they run parallel for over
50 um (the kit's TM2.bR).

The specification limits the static drop to 2% per rail at 1.25 times the
virus power. In the release 1.7 run the block itself drops 0.336% on VDD
(4.03 mV) and 0.301% on VSS (3.61 mV) at the virus power, measured from its
taps. The drop is linear in current, so at 1.25 times the virus power (97.6
mA per rail) the block uses 0.42% and 0.38%, about a fifth of the 2%. Since
the drops of the levels add, the chip top's grid from the pads to the taps
may drop at most 1.58% on VDD and 1.62% on VSS at that current, if the chip
keeps the 2% limit for the whole path.

Scan
----

Every flop is a scan flop, and every clock gate is tested through
``scan_en``. The eight chains are balanced within their domains and stitched
by location (``build/flow/reports/scan_chains.txt`` of the scan stitch stage,
release 1.7 run).

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain
   * - 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk_core``
     - 2,495
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_line``
     - 1,842
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_fabric``
     - 222

Shift runs at 25 MHz on all three clocks, with ``test_mode`` and ``scan_en``
at 1 (``dsf_top_shift.sdc``). The release 1.7 run passed shift mode with
+1.618 ns of setup and +0.111 ns of hold. ``test_mode`` is static during a
test and also bypasses the reset synchronizers. ``scan_en`` selects shift (1)
or capture (0). ``test_mode``, ``scan_en`` and ``scan_in`` must be 0 in
functional operation, and their budgets in that mode are those of the table
above.

Fill and density
----------------

The block is delivered filled. Metal1 to Metal5 fill stands in the database
and the DEF as fill shapes, so the GDS streamed from the DEF holds it on each
layer's filler datatype (22). Activ fill is added to the GDS alone, since the
database has no Activ layer. All fill lies in the top cell, at least 1 um
inside the L, and none in the notch. GatPoly, TopMetal1 and TopMetal2 already
lie within their ranges and get no fill. ``runs/fill.rst`` gives the rules
and the run, and ``build/flow/fill/merge.log`` of the release 1.7 run the
densities.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density over the L (release 1.7)
     - Kit's global range
   * - Activ
     - 42.0%
     - 35% to 55%
   * - GatPoly
     - 20.1%
     - at least 15%
   * - Metal1
     - 49.5%
     - 35% to 60%
   * - Metal2
     - 44.7%
     - 35% to 60%
   * - Metal3
     - 41.2%
     - 35% to 60%
   * - Metal4
     - 50.0%
     - 35% to 60%
   * - Metal5
     - 48.0%
     - 35% to 60%
   * - TopMetal1
     - 48.3%
     - 25% to 70%
   * - TopMetal2
     - 45.0%
     - 25% to 70%

The GDS carries the L outline on prBoundary's drawing datatype (189/0), which
the kit's density deck takes as the block's area. The deck still flags the
800 um windows that reach over the notch, because it judges them by their
coverage of the whole window. Its own markers give every such window's
coverage inside the L at 32.14% or more against 25% (release 1.7 run,
``make check-density-windows``). The chip top judges those windows with the
PCS's fill in the notch.

The sign-off times the layout from a DEF read without its fill. The fill adds
6.7% to the total wire capacitance in the router's extraction (1,223.8 pF
before fill, 1,305.2 pF with it, release 1.7 run, ``make fill-capacitance``),
and the timing with fill is bounded from that extraction
(``make check-fill-timing``).

Spare cells and ECOs
--------------------

Release 1.7's layout is the base for the next metal-only ECOs. Its spare
groups are spread for reach and deep where a datapath change is likeliest.
Every logic cell must lie within 300 um of a group, measured as a wire runs,
with all groups together at 0.3% to 0.6% of the placed cell area (``make
check-spare-reach``). The groups are placed in this order:

- Each unit of the queue manager (enqueue, free list, queue table,
  scheduler, dequeue and queue store), the builder, the realignment, the
  transmit FIFO, the line transmitter and local time gets a deep group at its
  densest spot. It is sized from the larger trial change (``tests/cases/eco_trial_upper.patch``,
  12 gates at the enqueue as synthesized: 4 NAND2, 5 NOR2 and one each of
  A21OI, O21AI and inverter) with one more of each type and two buffers: a
  scan flop, 5 NAND2, 6 NOR2, two each of A21OI, O21AI, inverter and
  ``sg13g2_buf_4``, a delay cell and a diode. The mapping sends a gate up to
  1,200 um for a spare of its own type before it takes a stand-in, so a group
  with too few of one type scatters a change. An overflow group of one each
  of those kinds, without the flop, stands 40 to 130 um from the deep group,
  at the unit's densest spot there.
- The core and line register blocks each hold one group sized for two new
  register fields (release 1.1's one field took 25 gates and 6 buffers at the
  core register block): six scan flops, ten each of NAND2 and NOR2, six each
  of A21OI and O21AI, four MUX2, one XNOR2, one XOR2, four inverters, twelve
  ``sg13g2_buf_4``, two delay cells and two diodes.
- Every other unit of 100 cells or more gets an ordinary group of one scan
  flop with reset, one each of NAND2, NOR2, A21OI, O21AI, inverter,
  ``sg13g2_buf_4`` and ``sg13g2_dlygate4sd3_1``, and one diode.
- Reach groups then go wherever a logic cell or a stretch of row lies more
  than 275 um from every group, which leaves room for the moves of detailed
  placement. Each keeps a buffer, a diode and a tie cell, and takes more of a
  list that goes on with a buffer, an inverter and the small gates only as
  far as the share leaves room.

The share follows from these groups. At release 1.5's placement (1,516,915
um2 of cells) the 11 deep groups take 277.6 um2 each with their ties and
their overflow groups 88.9 um2, the six ordinary groups 152.4 um2 each and
the two register groups 1,124.8 um2 each, 7,195.9 um2 in all. The 61 reach
groups at 27.2 um2 add 1,660.2 um2, so the groups need 0.584% of the placed
cell area, and ``spare_share`` is 0.59%. The spare stage stops when the share
leaves less than a buffer, a diode and a tie for each reach group. The
sign-off's cell area also holds the later stages' buffers, so the final
layout reads about 7% less. Every input is tied low, at most 8 to a tie cell.
The flops are clocked by the domain of the logic around them and sit in that
domain's chains. Cell names begin ``spare_core_``, ``spare_line_`` or
``spare_fabric_`` and the group number.

The release 1.7 run placed 94 groups of 834 cells in 8,937.7 um2, 0.589%
of the placed cell area at the spare stage (``build/flow/reports/spares.txt``):
11 deep groups of 28 cells and their overflow groups of 10, six ordinary
groups of 11 (AHB slave, core bridge, line bridge, MPCP buffer, the queue
manager's banks and statistics), the two register groups of 79 cells and 64
reach groups of 3. On the final layout the spares take 0.548% of the
cell area, and the farthest logic cell lies 285.7 um from a group (``make
check-spare-reach``).

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - NAND2
     - NOR2
     - XNOR2 / XOR2
     - MUX2
     - A21OI
     - O21AI
     - INV
     - BUF4
     - DLY
     - Diodes
     - Tie-low
   * - core
     - 18
     - 67
     - 76
     - 1 / 1
     - 4
     - 36
     - 36
     - 34
     - 99
     - 23
     - 80
     - 150
   * - line
     - 9
     - 23
     - 25
     - 1 / 1
     - 4
     - 13
     - 13
     - 11
     - 26
     - 7
     - 14
     - 40
   * - fabric
     - 2
     - 2
     - 2
     - 0 / 0
     - 0
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 4

Release 1.3's layout held 14 groups of 446 cells, an ordinary group of 24
cells at the densest spot of each unit of 100 cells or more and the two
register groups. Release 1.4, the ECO on that layout, took 61 of them, 52
cells of the patch cone and 9 buffers (``runs/eco_1_4.rst``). No group lay
within 200 um of the free list's north end, so ``free_cells[0]`` and ``[1]``
ran 537 um unbuffered to the new zero detect, which is why release 1.5 spread
its groups for reach. Release 1.5's unit groups held one gate of each kind,
so the larger trial change took 7 of its 12 gates from the core register
block's group 361 to 413 um away and missed setup by 0.348 ns, which is why
release 1.5.1 deepens them.

``make signoff`` writes the release layout's fingerprint to
``build/flow/fingerprint.txt``. ``eco/base_fingerprint.txt`` holds the same
lines with release 1.7's commit (``9fc083d``), written from the release
run's build, and ``make base`` rebuilds that layout from the commit and
compares it (``runs/release_1_7.rst``). Both trial changes map onto each
level's base and keep its fingerprint: the larger one
(``tests/cases/eco_trial_upper.patch``) with +0.299 ns of setup and +0.135 ns
of hold on the L and +0.126 ns and +0.124 ns on the rectangle, in the ECO
stage's own timing, and the smaller one (``tests/cases/eco_trial.patch``) on
one idle spare inverter (``runs/release_1_7_1.rst``). An ECO is run as
follows.

1. ``eco/base_fingerprint.txt`` names the base's commit and holds its fingerprint. The change is written as a
   patch in ``eco/`` on that commit's ``rtl/``, ``tb/``, ``formal/`` and ``design.json``, and on nothing else.
   ``make eco-source`` copies the tree to ``build/eco/source``, checks that those four paths equal the base
   commit's, and applies the patch there. The copy's lint, register proofs and their bad case run with
   ``make eco-ci``, and its bench with the ECO's sign-off configuration.
2. ``make eco`` rebuilds the base from its commit and holds it to its fingerprint, synthesizes the patched RTL,
   and finds the patch: nets of the base whose new drive makes every register's next state and every output
   equal the new netlist's on random patterns, and the cone of new logic behind them (``scripts/eco_patch.py``,
   which checks the patch by simulation with a fresh seed, and proves every register and output that the patch
   reaches equal to the new netlist's with a SAT solver; a counterexample goes back to the search for points,
   up to twice). The cone is synthesized again with the spare types alone, and each cell is mapped onto a free
   spare of its type (a NAND2, NOR2 or inverter can also take an A21OI, O21AI or another gate with tied pins),
   flops first by clock and reset source, then by wire length. Each wire is weighed by its criticality: the
   base's arrival times at the cone's inputs and required times at its outputs (slow corner,
   ``flow/eco_timing.tcl``), carried through the cone at 0.25 ns a cell, give every net a slack, and the nets
   within 0.5 ns of the cone's worst count up to nine times, so the cells of the critical path gather beside
   the base logic that they join. A branch of a base net that runs over 150 um gets a spare buffer within 200
   um of its driver where one is free. A new net that runs over 150 um, the net of a base driver that the patch
   replaces included, gets a free ``sg13g2_buf_4`` within 50 um of its spare gate, whose drive is 1. The
   longest nets take their buffers first. Where no spare of a type is free within 1,200 um, the mapping stops
   and writes nothing. A constant 0 is a pin left on, or moved to, a spare group's tie-low net with room under
   8 loads, and a constant 1 is an idle spare inverter. The stage times its route as the sign-off does, so a
   miss shows before the sign-off runs.
3. ``flow/eco.tcl`` applies the edits (``build/eco/patch/edits.txt``), reroutes only the touched nets,
   connects a spare diode to any net that still breaks an antenna rule, and writes the routed database. Metal
   fill is drawn again from the routed layout, Activ fill is kept, and the GDS is merged as in the flow. The
   ECO layout must still equal the base's fingerprint.
4. The level's ECO configuration judges it (``make eco-signoff``): ``signoff/dsf_eco.toml`` for the L and
   ``signoff/dsf_eco_rect.toml`` for the rectangle, each with its level's limits, ``[frozen]`` holding
   placement, base layers, clock tree, pins and outline to its base, and equivalence against the new RTL's
   synthesis. Since release 1.5, ``make signoff`` builds and judges the release layout alone and runs no
   ECO.

The rectangle
-------------

A second chip top places the PCS and FEC encoder against the block's east
edge. For it the same netlist, constraints, clocks, port budgets and virus
are laid out on a rectangle, the level ``dsf_rect`` (``make gds
LEVEL=dsf_rect``, views in ``build/dsf_rect/views``). Everything above holds
for it but the outline, the pin places, the taps, the IR share, the fill
figures, the spare groups and the two tables below, which come from the
rectangle's run in the release 1.7 ``make signoff``
(``build/signoff/dsf_rect``).

The block is a box of 2,137.92 um by 2,139.48 um (4.574 mm2), whose core
holds the cells with scan flops and the macros at 51.98% at the floorplan.
Release 1.7 keeps release 1.6's box, pins and macro places.
The abstract's OVERLAP and its obstructions are the box, and the block uses
every routing layer over it, as the L does over the L.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um from the south-west corner)
   * - west
     - ``tm_*``, ``clk_core``, ``rst_core_n``, supply taps
     - signals at y 373 to 1,170, taps at y 701 to 757 and 1,673 to 1,725
   * - south
     - ``dba_*``, ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, supply taps
     - x 15 to 2,123, taps at x 391 to 431, 1,110 to 1,150 and 1,830 to
       1,870
   * - east
     - ``xgmii_*``, ``clk_line``, ``rst_line_n``
     - y 1,751 to 2,126, beside the line domain in the north-east corner
   * - north
     - none
     -

The XGMII pins stand on Metal3 at the east edge, and the PCS's flops should
stand close to them, since the budget of 2.3 ns assumes short wires.

Each rail enters at five TopMetal2 taps on the west and south edges, at the
same shares of the edges as the L's, and none on the east and north edges,
since the PCS grid owns the east boundary. The currents are those of the
sign-off's IR check at the virus power of 95.5 mW (``dsf_top_taps.txt`` of
the rectangle's views, release 1.7 run).

.. list-table::
   :header-rows: 1

   * - Tap
     - Edge
     - VDD
     - VSS
     - Width
     - VDD current
     - VSS current
   * - W1
     - west
     - y 741 to 757
     - y 701 to 717
     - 16 um
     - 17.3 mA
     - 18.4 mA
   * - W2
     - west
     - y 1,673 to 1,693
     - y 1,705 to 1,725
     - 20 um
     - 23.6 mA
     - 24.6 mA
   * - S1
     - south
     - x 391 to 407
     - x 415 to 431
     - 16 um
     - 11.0 mA
     - 11.9 mA
   * - S2
     - south
     - x 1,110 to 1,126
     - x 1,134 to 1,150
     - 16 um
     - 13.2 mA
     - 12.1 mA
   * - S3
     - south
     - x 1,830 to 1,846
     - x 1,854 to 1,870
     - 16 um
     - 14.6 mA
     - 12.7 mA

The taps carry 79.6 mA per rail in all.

The rectangle's TopMetal2 straps above 60% of the height are 20 um wide at
64 um instead of 16 um at 80 um, because the north-east corner lies farthest
from every tap, about 2.4 mm along the grid from the nearest. The first grid,
without them, dropped 0.369% on VDD and 0.394% on VSS at 93.7 mW, worst in
that corner (the views' ``ir_before`` maps). In the release 1.7 run the rectangle
drops 0.333% on VDD (4.00 mV) and 0.372% on VSS (4.47 mV) at the virus power
of 95.5 mW, measured from its taps. At 1.25 times the virus power that is
0.42% and 0.47%, so the chip top's grid from the pads to the taps may drop at
most 1.58% on VDD and 1.53% on VSS at that current, if the chip keeps the 2%
limit for the whole path. The worst VSS point lies at the XGMII output
buffers on the east edge, the far end of the straps from the west taps.

.. include:: tables/dsf_rect_clock_insertion.rst

.. include:: tables/dsf_rect_port_timing.rst

The rectangle is delivered filled as the L is. The sign-off's density deck
flags no window on it, because no window reaches past a rectangle's edges.
The fill adds 7.0% to the total wire capacitance in the router's extraction
(1,188.3 pF before fill, 1,271.1 pF with it, ``make fill-capacitance``), and
the timing with fill keeps +0.126 ns of setup and +0.126 ns of hold at its
bound (``make check-fill-timing``), at a bank 3 write data register and an
MPCP SRAM data input.

The rectangle's layout is the base of its own metal-only ECOs
(``make base LEVEL=dsf_rect``). Its spare groups follow the L's rules, with
the reach groups placed for 265 um instead of 275 um, because repair buffers
in bank channel A came to lie 311.7 um from the nearest group at 275 um:
100 groups (30 unit and register groups, 70 reach groups of a buffer and a
diode) with 852 cells, 0.561% of the placed cell area, and every logic cell
within 283.6 um of a group (``make check-spare-reach``, release 1.7 run).

What the chip top provides
--------------------------

- The three clocks at the frequencies above, propagated through the timing
  models and balanced to the mean arrivals of the clock table.
- Drivers and loads as the budgets assume them (an ``sg13g2_buf_4`` on each
  input, 10 fF on each output), and input paths long enough to cover the hold
  figures of the port timing table.
- A 5% OCV derate on the timing models' delay arcs, early and late.
- The resets as the interface gives them, and ``test_mode``, ``scan_en`` and
  ``scan_in`` at 0 in functional operation.
- VDD and VSS on all ten TopMetal2 taps, with a grid that stays within the
  rest of the IR budget at the tap currents above.
- The PCS and FEC encoder in the notch, abutting the XGMII pins, and no wire
  of its own across the L.
- Metal and Activ fill around the block and in the notch, kept at least 1 um
  clear of the L (the block's own fill keeps 1 um inside it).

Hand-off
--------

The block is handed over at ``LLID_COUNT`` 16 with these views of the final
database. ``make views`` writes them to ``build/views`` (``VIEWS_DIR``) from
the layout in ``FLOW_DIR`` (``build/flow``), and ``MANIFEST.txt`` there lists
each file with its size, the build's commit and the sign-off run that judged
the layout (``VIEWS_RUN``, by default ``build/signoff/dsf_150``). With
``LEVEL=dsf_rect`` the rectangle's views go to ``build/dsf_rect/views`` from
``build/dsf_rect/flow``, judged by ``build/signoff/dsf_rect``, and its abstract
takes the box as its outline. Each view
that the router writes comes from a session of its own, since with several
corners loaded the fast timing view would take the slow corner's
clock-to-output delays. The timing views leave out the block's own input drivers, which the chip top's
cells replace, and they leave out exceptions that name a ``-through`` or
``-to`` point, so they can read slightly tighter than the block's own timing.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``dsf_top.gds``
     - the merged layout, with the cells' and SRAMs' own layouts
   * - LEF
     - ``dsf_top.lef``
     - abstract with the L outline, pins, supply taps and obstructions
   * - netlist
     - ``dsf_top.v``, ``dsf_top_pg.v``
     - final netlist with the scan chains, without supply pins and fill cells
       for simulation and timing, and with both for LVS at the top
   * - SPEF
     - ``dsf_top_slow.spef``, ``dsf_top_typ.spef``, ``dsf_top_fast.spef``
     - parasitics of the flow's extraction with the kit's rules
   * - Liberty
     - ``dsf_top_slow.lib``, ``dsf_top_typ.lib``, ``dsf_top_fast.lib``
     - timing model of the ports: slow (1.08 V, 125 C), typical (1.20 V,
       25 C) and fast (1.32 V, with the cells at -40 C and the SRAMs at
       -55 C, as the kit characterizes them), each written with its own
       corner's parasitics
   * - SDC
     - ``dsf_top_func.sdc``, ``dsf_top_shift.sdc``
     - constraints of the functional and shift modes, with the port budgets
       resolved against the block's clock tree
   * - power
     - ``dsf_top_virus.txt``, ``dsf_top_virus.saif.gz``, ``dsf_top_taps.txt``,
       ``ir_before_*.png``, ``ir_after_*.png``
     - the virus stimulus and its power window, the activity of that window,
       the tap currents, and the IR maps before and after the fixes

The kit's extraction rules hold one nominal corner. The typical SPEF is the
flow's extraction itself. The slow and fast ones take its capacitance times
1.12 and 0.88 and keep its resistance, as the sign-off derives its maximum
and minimum RC from the same rules.

The activity is the sign-off's power workload, the testbench run
``+test=virus +virus_reset_after=985`` with simulator seed 1 and ``clk_core``
at 6.6667 ns, counted on the final netlist from 2,859.6 to 10,385.5 ns
(release 1.7 run). The plusarg places the virus's line reset at 9,867.5 ns,
after index 15 has counted its frame, so every one of the 115 clock gates
opens in the window. The chip top must repeat the run with that plusarg, as
``dsf_top_virus.txt`` gives it, since the bench's default of 900 cycles leaves
index 15's gate closed. Read by OpenSTA with the netlist, typical SPEF and
functional constraints views, the activity gives 95.10 mW against the
sign-off's 93.69 mW (``readback/summary.txt`` of the release 1.7 run). The maps before
the fixes are those of the first grid (whole-1), and the maps after them are
drawn from the sign-off run of this layout.

``make views-readback`` reads every view back once, each in a session of its
own, and writes ``readback/summary.txt``:

- The abstract and each timing model, by the router in a top that holds only
  the block. Every port must have its pin with the netlist's direction, on an
  edge of the L and on that edge's layer, the taps must be on TopMetal2, the
  obstructions must cover the L and leave the notch free, and every port must
  have exactly the arcs that the netlist and the constraints give it.
- The block's own port timing at each corner, for the table above.
- Each mode's constraints, by the router's timer on the netlist view. Any
  warning, or a name that matches nothing, fails.
- The GDS, by KLayout against the abstract. The top cell's outline must be
  the L, nothing may be drawn in the notch or outside the box, and every pin
  shape of the abstract must be on its layer's pin datatype with its label.
- The activity, by OpenSTA. It must annotate every pin that the sign-off
  counted and give the sign-off's power within 2%.
- The virus note, against the command line of the sign-off's power run. Its
  repeat command must hold every plusarg of that run but the sign-off's own
  (``+so_*``), in the run's order, and no other.

``make views-readback-bad`` spoils one view of each kind as
``tests/cases/readback_bad.txt`` says (a pin taken out of the LEF, a port's
arcs out of the Liberty, a constraint on a port that does not exist, a label
taken out of the GDS, a fill square drawn into its notch and
``+virus_reset_after`` taken out of the note's command), and every read-back
must fail with the fault that the case names.
