Release 1.6 rectangle: development runs
=======================================

Release 1.6 lays the 150 MHz design out a second time, on a rectangle for a second chip top, as the level
``dsf_rect``. This record covers the development runs of the rectangle in the project's own checkout, one build
folder per level, at 8 threads. The L (``dsf_150``) was built from the same tree beside them. The release runs
are in ``runs/release_1_6.rst``.

The L beside the rectangle
--------------------------

The flow now takes the level's settings file from ``LEVEL``, and the stage scripts branch on ``die_shape``
where a rectangle differs. After each change to scripts that both levels use the L was laid out again from synthesis. Its
floorplan, power grid and global placement DEFs, and then its routed and final DEFs, were byte-identical to
release 1.5.1's development build (``cmp`` against that build's DEFs). The last such run followed the clock
tree change below, which the L's settings leave off (``sram_chains_held 0``).

Floorplan
---------

The derived outline is a box of 2,137.92 by 2,139.48 um (4.574 mm2), with a core of 2,117.76 by 2,116.80 um
holding the cells with scan flops and the macros at 51.96%. The width comes from the bank array, 2,137.7 um
with the west strip, which a square core needs too. The floorplan check passes on the stitched placement (151
pins west, 223 south, 74 east, none north, two west and three south taps per rail).

The first run kept the L's bank-array shares, so the array scaled with the die to 720 um, and the gap between
rows 2 and 3 shrank from 127 to 45 um, under two halos, with no rows left in it. The spare stage then stopped::

  FLOW FAULT: no allowed place for a spare group within reach of 1012.3 761.8

The cells there were repair buffers over bank 2's macro, which legalization would have moved into a channel,
where no group may stand. The rectangle keeps the L's array height of 802.5 um (``bank_top_share`` 0.5482), so
the gap keeps its rows, as in the L.

First placement
---------------

The first complete run (run 1 below) placed the units as the plan's table has them: the queue manager in the
west strip and up the north-west, the builder across the band above the array, the FIFO between the builder
and the north-east corner, the line domain in that corner beside the XGMII pins, and the line registers and
bridges at the south band beside the AHB pins, as in the L.

.. image:: placement_rect_first.png
   :width: 480

Global placement, with ideal clocks, held 51.96% utilization at the floorplan (52.15% with the spare groups).
Below 0.3 ns of slack it left nine core endpoints: three statistics counter paths (worst +0.189 ns) and six
``scan_en`` inputs into SRAM output registers (+0.282 ns), which the tree's insertion delay then covers. After
the tree the picture changed: 172 SRAM read paths, from the data outputs to their output registers, fell under
0.3 ns, and the MPCP buffer's went to -0.073 ns (``make endpoints-place_global`` and ``endpoints-cts``,
``ENDPOINT_SLACK=0.3``).

The global route of the placement found 1,217 gcells over capacity, at most 24 tracks over, in two places:
the spine's north mouth, where the read word turns towards the builder, and the strip east of the bank
array's east column. That strip is 30 um of core outside the halos and is the only way north and south on
Metal2 to Metal4 outside the spine and the west strip, so the wires between the line domain in the north-east
corner and the south band pass it. Detailed routing cleared both (0 violations).

.. image:: congestion_rect_first.png
   :width: 240

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (func, slow)
     - Hold (fast)
     - VDD, VSS drop
     - Result
   * - 1
     - first grid, TopMetal2 16 um at 80 um everywhere
     - -0.061 ns
     - +0.132 ns
     - 0.369%, 0.394%
     - slack fails on one bank read path
   * - 2
     - SRAM read chains held while the port buffers are legalized; TopMetal2 20 um at 64 um above 60% of the
       height
     - +0.295 ns
     - +0.120 ns
     - 0.339%, 0.363%
     - every sign-off check passes but the record; our spare reach check fails (311.7 um)
   * - 3
     - reach groups placed for 265 um
     - +0.164 ns
     - +0.106 ns
     - 0.332%, 0.389%
     - every sign-off check and our own checks pass; the release's layout

Run 1's sign-off (all checks but ``record``, which only a ``--record`` run fills) failed ``slack`` alone::

  fail setup/func/slow_1p08V_125C: -0.061204 ns (at least 0), u_queue_manager.u_bank0.u_sram_low.u_macro/A_DOUT[49]
    to u_queue_manager.u_bank0.read_data[49]$_DFF_P_/D; 1 of 34947 endpoints miss, by 0.0612 ns in all

The output register of bit 49 stood 524 um from its pin, driven through an ``sg13g2_buf_1`` with 140 fF of
wire. The placement stage had put it beside the pin (x 945). Legalization in the placement stage moved it to
x 800, and the first legalization of the tree stage, after the port buffers go in, to x 420. That legalization
moved 2,061 cells in the rectangle (455,669 um in all, at most 375 um), nearly all of them SRAM output
registers and the buffers on the SRAM data outputs, where the L's moved 2 (9,542 um). The router's legalizer
reports these as moves of kept buffers towards the pins of blocks. Holding those chains in place through that
one legalization gave 10,900 um in all in a trial on run 1's database, and in run 2 one SRAM read path was
left under 0.3 ns after the tree, against 172 in run 1. The rectangle's settings turn the hold on
(``sram_chains_held``), and the L's leave it off.

The first grid dropped 4.43 mV on VDD and 4.73 mV on VSS at 93.7 mW, both in the north-east corner beside the
XGMII pins (``runs/ir_before_rect_vdd.png`` and ``_vss.png``, the views' maps before the fixes). Run 2 draws
the wider straps there. Their first version failed the power grid stage: with the band's bottom at 60% of
2,139.48 um, the straps stood off the 5 nm manufacturing grid, the grid generator removed their TopVia2
arrays (``PDN-0195``, 1,001 warnings), and 13 straps per rail were cut off (``PSM-0069``). The band's bottom is
now snapped to whole microns.

Run 2 passed every sign-off check but ``record``. Our spare reach check failed on 19 repair buffers in bank
channel A, up to 311.7 um from the nearest group as a wire runs, since no group may stand in a channel and the
buffers came after the spare stage. Run 3 places reach groups for 265 um instead of 275 (74 reach groups
instead of 60, 104 groups and 864 cells in all, 0.608% of the placed cell area at the stage), and its worst
logic cell lies 289.1 um from a group.

Run 3 passed every sign-off check but ``record``, and every check of our own (``make checks
LEVEL=dsf_rect``)::

  SPARE REACH PASS: every logic cell within 300 um of a spare group (worst 289.1 um), 104 groups, 864 cells, ...
  slow   clk_core    14970     12    1.801    2.197    2.455    0.654     0.258     0.396    0.300    0.500
  func   slow   setup      40840     0.164      -0.473    0.036  u_queue_manager.u_bank3.sram_wdata[107]$_DFF_P_/D
  GATE-OPEN PASS: 115 gates, 115 open, 0 never open (0 listed), unlisted gaps 0, stale entries 0, ...
  DENSITY WINDOWS PASS: the deck flagged no window

Its setup slack is 0.13 ns below run 2's, in the statistics octet adder and the bank write data, and the bound
with fill keeps only +0.036 ns, at a bank 3 write data register (``make check-fill-timing``, which takes each
endpoint's loss with fill, scaled by 1.12, off its sign-off slack). We accepted run 3 for the release, since every figure meets its target,
and list the thin fill margin as open. ``make checks-bad LEVEL=dsf_rect`` on run 2's layout saw every check fail
on its bad input, the rectangular cases among them, and ``make views-readback-bad LEVEL=dsf_rect`` on run 2's
views saw each view's bad case fail, the GDS with a shape drawn outside the box.

Trials on a development base
----------------------------

Before the release we built a base from run 2 with its commit (``dfde9ed``), wrote its fingerprint to a scratch
file and ran both trial patches on it at 4 threads (``make eco LEVEL=dsf_rect``). Both passed: the larger one
mapped 18 cells (12 gates and 6 buffers, 68 edits) with SELF-CHECK PASSED, ECO CONSTANTS PASS, no antenna
fault, FINGERPRINT EQUAL and +0.123 ns setup, +0.132 ns hold on the routed wires. But eight of its gates
landed 444 to 692 um from their targets. The cone sits at the skid buffer's head registers beside the traffic
manager's pins (x 30, y 440 to 600), and the enqueue's deep group stands at the unit's densest spot, about 500
um further north (x 186, y 995), since the rectangle's west strip runs the enqueue up past the array. Run 3's
reach groups add buffers and diodes, not gates of these kinds, so we expect the same there. The smaller trial
took one idle spare inverter 43.0 um from its target (2 edits, FINGERPRINT EQUAL, setup unchanged at +0.309 ns
in the ECO stage's routed timing).
