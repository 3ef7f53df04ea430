Own checks
==========

The sign-off command judges function, logic, timing, layout and the kit's
decks, but some targets of the block lie outside it. It does not flush the
scan chains, watch the control outputs in four states, count the timestamp
pipeline, measure the TopMetal2 wide spacing over the grid, or hold every
register and macro of a clock to a window around its mean arrival. We check
these with short scripts of our own, one make target each, on the netlist,
DEF and database of the final layout stage. Each check was seen to fail on a
bad input, which is kept in ``tests/cases`` or made from one there, and a
check that cannot read its inputs fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Reads
     - Limit
     - Result
   * - scan shift through every chain
     - ``check-scan``
     - final netlist, chain list of the scan stitch
     - every chain shows its pattern after exactly its length
     - 8 chains, 0 mismatches
   * - control outputs in four states
     - ``check-four-state``
     - RTL, synthesized and final netlists, the bench
     - no X or Z at any edge once every reset has been asserted
     - 30 runs, 0 unknown values
   * - timestamp write to output register
     - ``check-timestamp``
     - final netlist
     - at most 6 line cycles
     - 5 line cycles
   * - TopMetal2 wide spacing (TM2.bR)
     - ``check-final-layout``
     - final DEF
     - 5 um beside a line wider than 5 um over a run of more than 50 um
     - 78 shapes, no fault, closest such pair 12.0 um
   * - clock skew and insertion delay
     - ``check-clocks``
     - final database and its SPEF, slow and fast corner
     - every sink within the sign-off's window of the mean
     - largest offset 0.207 ns of 0.300 ns (release 1.2)
   * - clock-tree slew
     - ``check-clock-slew``
     - constraints
     - only if the SDC limits clock-path slew
     - no such limit, nothing to measure
   * - timing with metal fill
     - ``check-fill-timing``
     - final database, its extraction before and with fill, the sign-off run's endpoint slack
     - every endpoint's sign-off slack, less 1.12 times its loss with fill, above 0
     - +0.171 ns setup, +0.078 ns hold (release 1.2)
   * - density windows over the notch
     - ``check-density-windows``
     - the sign-off run's density deck markers
     - each marker a window that reaches over the notch and meets its limit inside the L
     - 21 markers, lowest coverage 30.46% against 25% (release 1.2)
   * - spare groups within reach
     - ``check-spare-reach``
     - the stage's DEF, cell and SRAM LEFs
     - every logic cell within 300 um of a spare group, spares 0.3% to 0.6% of the placed cell area
     - worst 290.5 um, 0.335% (release 1.5 development layout)

``make checks`` runs all of them, and ``make checks-bad`` runs each on its bad
input, where it must fail with the fault named below. ``CHECK_STAGE`` names
the layout stage (``final`` by default) and ``CHECKS_DIR`` the output folder
(``build/checks``). The checks read the layout flow's folder and write nothing
into it. The simulator runs with 2 threads (``CHECK_THREADS``).

Scan shift
----------

``scripts/scan_shift.py`` reads the chain list that the scan stitch writes,
checks that every chain's first and last flop stands in the netlist, and
writes the run's file list with each chain's length. The bench
``scripts/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and the
resets released, runs all three clocks at 40 ns from their ports, and shifts
into each chain a pattern of its length plus 64 bits: 32 pseudo-random bits,
then alternating bits, then a one walking through fifteen zeros. The prefix
and phase differ between chains. After rising edge k the scan output of a chain
of n flops must show pattern bit k - n, for every bit of the pattern. A chain
one flop shorter or longer shows the pattern a bit early or late, which the
pseudo-random prefix does not let pass, and a stuck flop shows a constant.

The netlist runs with the kit's cell models and their specify blocks off. Those
flop models have no delay then, so a flop behind a clock buffer or gate could
take the new value of the flop before it in the same edge. We put a 50 ps
delay on every flop output in a run-time copy of the models
(``scripts/cell_models.py``). The simulator passed the netlist with the clock
tree without that delay too, and the delay stays so that the result does not
rest on its event order.

- Bad input: ``tests/cases/scan_chain_break.txt`` has the first flop of chain
  3 take its scan data from its own output, in a copy of the netlist. The run
  printed ``chain 3: after edge 2569 scan_out is x, pattern bit 0 is 1`` and
  ``SCAN SHIFT FAIL: 1 of 8 chains``.
- On the final netlist every chain passed:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Bits checked
     - Mismatches
   * - 0 to 5
     - ``clk_core``
     - 2569, 2568, 2569, 2569, 2568, 2569
     - length plus 64
     - 0
   * - 6
     - ``clk_line``
     - 1831
     - 1895
     - 0
   * - 7
     - ``clk_fabric``
     - 220
     - 284
     - 0

The shift takes 5,210 cycles and about 11 s (release 1.2).

Four-state outputs
------------------

``scripts/four_state_tb.sv`` places the self-checking bench (``dsf_tb``) under
a watch that reads ``tm_ready`` and ``dba_ready`` at every rising edge of
``clk_core``, ``xgmii_txc`` and ``xgmii_txd`` at every edge of ``clk_line``,
and ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` at every edge of
``clk_fabric``. The watch starts once each of the three resets has been
asserted, so edges inside the first reset count too, and so do the resets
that the bench applies in mid-traffic. A run must cover at least 2,000 edges
of each clock. Every bench run of ``design.json`` is simulated in four states
from an unknown start, with no register given a start value, on the RTL, the
synthesized netlist and the final netlist. ``scripts/four_state.py`` collects
the 30 results. The bench's own verdict is printed beside them but not judged
here, since sign-off runs the bench.

- Bad input: ``tests/cases/four_state_bad.patch`` takes the reset value off
  the ``ahb_hreadyout`` flop in a copy of the RTL. Every run failed, with
  ``FAIL at 5.3 ns: ahb_hreadyout is x`` at the first fabric edge and 119,961
  unknown values, the bench itself stalling on the unknown ready.
- On the current design no control output was unknown at any edge. The runs
  cover 5,068 to 22,350 core edges each (51,373 in ``+test=queue``).

Timestamp to output register
----------------------------

``scripts/timestamp_stages.py`` parses the flat netlist, takes pin directions
from the cells' LEF and the functional data pins of each flop from Liberty
(scan data and scan enable left out), and traces register to register through
logic alone. The registers of the corrected local time are found by name
(``u_line_tx.stamp_time``). The registers whose data inputs they reach are the
timestamp write, and the registers that drive ``xgmii_txd`` are the output
register. The check counts the register stages on every path from the write
to the output and fails where the longest is over 6 line cycles. Edges inside
a loop are dropped, so the CRC-32 state counts as one stage.

- Bad input: ``tests/cases/timestamp_extra_stages.txt`` puts two registers in
  series behind ``u_line_tx.word_e[58]`` in a copy of the netlist. The check
  printed ``TIMESTAMP FAULT: 7 line cycles from the timestamp write to
  xgmii_txd, over the limit of 6``.
- On the final netlist the timestamp is taken by the 64 ``word_d`` data flops
  and reaches the 64 ``xgmii_txd`` flops through ``word_e`` to ``word_h``. The
  longest and shortest paths are both 5 line cycles, as :doc:`design/line`,
  section Line pipeline, gives them. The 536 registers on these paths hold one
  loop, the CRC-32 state.

TopMetal2 wide spacing
----------------------

The floorplan check (``scripts/check_floorplan.py``) already tests TM2.bR on
the supply wires of a DEF: two TopMetal2 lines, one of them wider than 5 um,
that face each other over a run of more than 50 um must be 5 um apart. Our
final-layout target runs the whole floorplan check on the final DEF, with the
chains, so the straps, rings and arms are judged as they were routed. No cell
or SRAM view holds TopMetal2, so the DEF's special wires are all the
TopMetal2 of the block.

- Bad input: ``tests/cases/floorplan_bad.def`` (``make
  check-floorplan-bad``), on which it printed ``TopMetal2 lines at 0.0,292.0
  and 0.0,311.0 are closer than 5.0 um over a run of more than 50.0 um
  (TM2.bR)`` among its other faults.
- On the final DEF all 78 TopMetal2 wires (16 um and 20 um wide) were read and
  none is too close. The closest pair that runs side by side over 50 um is a
  VDD and a VSS strap, 20 um wide, 12.0 um apart over 1,336 um. The
  check found no other fault in the final DEF.

Clock skew and insertion delay
------------------------------

``scripts/clock_skew.tcl`` loads the stage's database with both corners,
reads the constraints with the tree built, reads the stage's SPEF (or extracts
one for a routed stage without it, and estimates before routing), and sets
every clock propagated. For every rising-edge register and SRAM clock pin of
each clock it takes the arrival at each corner midway between early and late,
as the sign-off does. Clock gates are no sinks and are left out. It reports
the least, mean and greatest insertion delay and the skew, and holds each
sink to the window that the sign-off applies to registers on port paths:
within 2% of the period or 300 ps of the mean for flops, whichever is larger,
and within 3% or 500 ps for macros. We apply it to every sink.

- Bad input: a window of 10 ps (``CLOCK_WINDOW_PS=10``). The check failed on
  every clock and corner, for example ``clk_core at slow:
  u_queue_manager.u_dequeue.deq_data[81]$_DFF_P_/CLK arrives 0.218 ns from
  the mean of 2.047 ns, over the window of 0.010 ns``.
- On the final database of release 1.3 with its extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Least (ns)
     - Mean (ns)
     - Greatest (ns)
     - Skew (ns)
     - Largest offset, flop and SRAM (ns)
   * - slow
     - ``clk_core``
     - 14,969 and 12 SRAMs
     - 2.213
     - 2.394
     - 2.619
     - 0.406
     - 0.225, 0.144
   * - fast
     - ``clk_core``
     - 14,969 and 12 SRAMs
     - 1.010
     - 1.091
     - 1.253
     - 0.244
     - 0.162, 0.124
   * - slow
     - ``clk_line``
     - 1,841
     - 1.456
     - 1.515
     - 1.560
     - 0.104
     - 0.059
   * - fast
     - ``clk_line``
     - 1,841
     - 0.643
     - 0.666
     - 0.678
     - 0.035
     - 0.023
   * - slow
     - ``clk_fabric``
     - 224
     - 0.662
     - 0.671
     - 0.680
     - 0.018
     - 0.009
   * - fast
     - ``clk_fabric``
     - 224
     - 0.296
     - 0.299
     - 0.304
     - 0.008
     - 0.005

The core tree uses 75% of its window at the slow corner. The first release run of release 1.3 failed this
check with a flop 0.355 ns after the mean, on gated sub-trees whose routed wires came out later than the tree
builder had planned, and the route repair now upsizes the late branches (``runs/layout_1_3.rst``).
router's own skew report reads more, because it counts the clock pins of the
clock gates as endpoints.

Clock-tree slew
---------------

The constraints set no ``set_max_transition -clock_path``, so the project has
no clock-path slew limit of its own to measure, and the sign-off judges the
clock pins against Liberty's limits. ``check-clock-slew`` fails if such a
limit is ever set, until a check measures it at every pin of the tree.

Timing with metal fill
----------------------

The sign-off extracts the layout from a DEF read without its fill, so its
slack is that of the layout without fill, while the router's extraction sees
the fill shapes of the database. ``check-fill-timing`` times every endpoint of
the final database in each mode at the slow and fast corner, once with the
extraction before fill (``routed.spef``) and once with it (``final.spef``).
Each endpoint's loss, taken 1.12 times for the sign-off's capacitance corner,
comes off the slack that the sign-off run gave the same endpoint
(``timing/MODE/CORNER/sta.tsv``), and the check fails if any result is not
positive. An endpoint that the router does not time takes the largest loss of
any. Its bad input is the same run with every endpoint's slack cut to 1 ps,
which must fail with ``NEGATIVE``. The run record is ``runs/signoff_fill.rst``.

Density windows over the notch
------------------------------

The kit's density deck judges each 800 um window by its coverage of the whole
window, and so flags the windows that reach over the notch, whose area
belongs to the PCS. With each marker it writes the coverage inside the
outline. ``check-density-windows`` reads those markers from the sign-off run
and passes only when each is a window that reaches outside the L and meets
its rule's limit inside it. Its bad input, ``tests/cases/density_window_low.lyrdb``,
holds a window under its minimum and one that lies wholly inside the L, and
must fail on both.

A rectangle has no notch, and the deck's edge windows end on its edges, so on
the rectangle (``LEVEL=dsf_rect``) every marker fails and the check passes only
when the deck flags none. Its bad input there,
``tests/cases/density_window_rect.lyrdb``, holds one marker that the L would
accept.

Checks on the rectangle
-----------------------

Every check reads the level's settings (``DSF_SETTINGS``), and the ones that
assume an outline take its kind from ``die_shape``. On the rectangle the
floorplan check wants a box of four corners, the line pins on the east edge,
no pin on the north edge and the supply taps on the west and south edges
alone, and it measures utilization over the box's core. The abstract takes the
box as its OVERLAP, and the abstract and GDS read-backs hold the layout to
the box. Each check with a bad case has a rectangular one:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad case on the rectangle
     - Must report
   * - ``check-floorplan-bad``
     - ``tests/cases/floorplan_rect_bad.def``, an L-shaped die given to the
       rectangle, with a line pin on the notch edge and one on the north edge,
       a VSS tap on the east edge, a macro in R90, halo and pin-facing faults
       and a TM2.bR pair
     - not a rectangle of four corners, each of those faults
   * - ``check-density-windows-bad``
     - ``tests/cases/density_window_rect.lyrdb``
     - ``DENSITY WINDOWS FAIL: 1 of 1 markers``
   * - ``views-readback-bad``
     - the case ``draw_outside`` of ``tests/cases/readback_bad.txt``, a shape
       drawn outside the abstract's box (the L keeps its case drawn in the
       notch)
     - reaches outside the abstract's box

The L against its base
----------------------

A release that must leave the L as it is compares it with the L's ECO base.
``make layout-unchanged`` rebuilds the base with ``make base`` from its
commit, holds the L of this tree to the base's fingerprint, and then compares
the two layouts with ``scripts/layout_compare.py``: the final DEFs byte for
byte, and each GDS layer by a digest of its shapes. The digest is taken per
cell, leaf cells first, over the cell's own sorted shapes and its sorted child
placements, so that equal digests mean equal flattened shapes without
flattening 41 million shapes, and the write order of either file does not
matter. The GDS files themselves differ in their date fields, so they are not
compared byte for byte. The fingerprint alone skips Metal1 to Metal5 and their
vias: a metal-only ECO of the base passes it but fails the comparison on nine
layers. ``make layout-unchanged-bad`` compares the base with the base commit
built with the route's hold margin at 0.14 instead of 0.15, and must report
``LAYOUT DIFFERS`` (24 of 43 layers differed on release 1.5.1's base). Release
1.6 ran the comparison in ``make signoff`` against release 1.5.1. Release 1.7
lays the L out again, so ``make signoff`` no longer runs it.

Integration tables
------------------

``make integration-tables`` writes each level's clock insertion and port
timing tables for the integration notes (``doc/tables``) from the read-back
of its views and its sign-off run. It stops without writing either table on a
missing file, corner, clock or figure. ``make integration-tables-bad`` runs it
on three spoiled copies of the read-back (one corner's latency report gone,
one clock cut from another, a latency line without its earliest figure), and
each must stop with ``TABLES CANNOT RUN``.

Base fingerprint and ECO checks
-------------------------------

The ECO flow has six checks of its own, each with its bad case. Release 1.1
added the first three, and release 1.4 the frozen sources and the constants.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Passes when
     - Bad case, which must fail
   * - the rebuilt base equals its committed fingerprint, and so does the ECO layout
     - ``base``, ``eco-check`` (both in ``make eco``)
     - instances with master, place and orientation, and the hash of every layer outside Metal1 to Metal5 and
       their vias, Activ fill included, equal ``eco/base_fingerprint.txt``
     - ``base-fingerprint-bad``: the base's commit built with the hold margin at global route at 0.14 ns
   * - the copy's ``rtl/``, ``tb/``, ``formal/`` and ``design.json`` equal the base commit's before the
       patch is applied, and the patch touches nothing else
     - ``eco-source`` (in ``make eco`` and CI)
     - ``diff -r`` of the four paths against ``git archive`` of the base commit finds nothing, the open-item list ``tb/pending`` left out
     - ``eco-frozen-bad``: a copy with ``SETTLE_CYCLES`` changed in ``rtl/dsf_ahb_slave.sv`` (in CI)
   * - the patch, mapped onto spare types, gives the new netlist's next states and outputs
     - ``eco-patch``
     - every register and output equal on 16,384 patterns of a fresh seed, with every point and new register
       seen to act
     - ``eco-patch-bad``: the last output of the mapped cone inverted
   * - every register and output that the patch reaches has the new netlist's next state
     - ``eco-patch``
     - the SAT solver finds no input, register or macro output values on which the patched and the new
       next-state function differ, with ``scan_en`` at 0
     - ``eco-formal-bad``: release 1.7's cone of the larger trial on the rectangle's base
       (``tests/cases/eco_cone_shared_load.v``), which random patterns pass
   * - the mapping never places a cell
     - ``eco-patch``
     - every cone cell finds a free spare of its type (or a stand-in) in reach, else the mapping stops
       with ``ECO STOP`` and writes no edit
     - ``eco-stop-bad``: a cone of 20 MUX2 in a chain (``tests/cases/eco_cone_no_spare.v``)
   * - every constant comes from a spare group's tie-low net, and no edit draws on a port or a held net
     - ``eco-patch`` (``scripts/eco_constants.py``)
     - each constant that the edit list names is a pin on a spare tie-low net or an idle spare inverter whose
       input stays on one, no edit connects a pin to a port or to a net that ``set_case_analysis`` holds
       (through buffers and inverters), and no tie-low net ends with more than 8 loads
     - ``eco-constants-bad``: ``tests/cases/eco_constants_old_way.txt``, a constant 0 drawn from ``scan_en``
       as the mapping did before release 1.4, and one declared from a functional net

The random check covers every register and output, and the formal check proves those that the patch reaches.
A register that the patch does not reach keeps the old netlist's logic, which the search for points found
equal to the new one on random patterns alone, so the sign-off's ``equiv`` and ``rtl`` remain the full
comparison of the ECO netlist with the new RTL's synthesis and with the new RTL. Each new register is written on patterns that
the check builds for it, because a decoded write enable (``IRQ_ENABLE``) was never 1 on 16,384 random
patterns, and an unwritten register fails the check as unchecked.

A constant in the patch cone enters as one tie-low input, so a 1 is an inverter on it. The mapping keeps a
constant 0 pin on the tie-low net of its own spare, or moves a load to the nearest tie-low net with room under
the fanout limit, and makes a 1 from an idle spare inverter, whose input is already tied low. A cone output
that synthesis leaves as a wire to an input or to the constant is made as net connections. The patch finder
takes a constant only from the constant nets. A net that is constant on every pattern, such as a held port or
its fanout, is matched by its own name alone, so a port that a mode holds never stands in for a constant
(``scan_en`` is 1 in shift).

The two trial patches exist only to exercise the stage, with ``make eco ECO_DIR=build/eco_trial
ECO_PATCH=tests/cases/NAME.patch``. On release 1.3's base, before release 1.4, neither wrote an edit: the
constant 1 of ``eco_trial.patch`` stopped the cone's synthesis (no tie-high among the spare types), and
``eco_trial_upper.patch`` took a constant 0 from ``scan_en`` and then stopped the mapping on a cone output with
no cell. With the stage of release 1.4 both map, route and pass their checks (``runs/eco_1_4.rst``):

- ``eco_trial.patch`` (the shortest frame taken as 64 bytes instead of 60) becomes one point driven by a
  constant 1, an idle spare inverter of ``spare_core_09`` whose input stays on that group's tie-low net. The
  old driver lets go of the net: 2 edits, 1 net rerouted.
- ``eco_trial_upper.patch`` (the longest frame taken as 1980 bytes instead of 1996) becomes a cone of 10
  spare cells and one output that is the constant 0, made by moving that net's load to the nearest tie-low net
  with room (90.6 um away): 46 edits, 27 nets rerouted.

Each passed its mapped check, the constants check, the route with no new router marker and no antenna fault,
and ``eco-check`` (``FINGERPRINT EQUAL``). ``make eco-patch-bad`` on each cone failed as it must
(``SELF-CHECK FAILED: 542 observed points differ``), and ``make eco-stop-bad`` still stops.

On release 1.5.1's base, with its deep spare groups, the larger trial maps 12 gates and 2 buffers within 200
um of their targets and keeps +0.203 ns of setup at the slow corner (``runs/release_1_5_1.rst``). Its cone
needs no MUX2, and only the register groups hold MUX2 cells (8 in all), so ``make eco-stop-bad``, whose cone
asks for 20, still stops at the ninth.

Clock gates and power
---------------------

Release 1.2 adds two checks that read the sign-off run's power and activity
(``SIGNOFF_RUN``) and the final netlist. Both are in ``make checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Passes when
     - Bad case, which must fail
   * - every clock gate opens in the virus window
     - ``check-gate-open``
     - each gate's open fraction (GCLK toggles over CLK toggles in the window) is above 0. A file of known
       gaps (``GATE_GAPS``, none since release 1.3) may list a gate with its reason; then no listed gate may
       open and every pattern must match a gate
     - ``check-gate-open-bad``: the first opening gate of the transmit FIFO held closed in a copy of the
       activity, which must name that gate and give one gap more than the activity as it is (release 1.5's
       virus leaves index 15's statistics gate closed, so 2 against 1)
   * - the power report summed by unit and cell class
     - ``check-power-summary``
     - every instance of the report is in the netlist and parsed, and the sums by class meet the sign-off's
       own total, flop, clock, SRAM and logic figures to 0.001 mW
     - ``check-power-summary-bad``: the report with its thousandth line cut short

``scripts/gate_open.py`` traces each gate's output through the clock tree to
the registers behind it and prints each gate with its open fraction and its
registers. ``scripts/power_summary.py`` gives a unit to each cell by its name,
or by the cells that it drives, and a class by its function in the clock
network (``runs/power_1_1.rst``). ``scripts/hold_mux_search.py``
(``make power-hold-search``) lists the registers that still hold through a
multiplexer of their own output, with the budget of gating each group; it
informs the design and judges nothing.

Wire length and fill capacitance
--------------------------------

Two measurements in ``make checks`` give figures of the final layout that the
sign-off does not report by class. Each fails on input that it cannot read.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Target
     - Gives
     - Bad case, which must fail
   * - routed wire length by net class
     - ``wire-length``
     - clock and signal wire by layer from the final DEF's nets, every routing statement parsed
     - ``wire-length-bad``: the DEF cut inside its nets
   * - the fill's share of the wire capacitance
     - ``fill-capacitance``
     - the total of every net's capacitance in the route's extraction before fill and with it, which must
       hold the same nets in picofarads
     - a missing extraction stops it

Spare reach
-----------

A metal-only ECO can only use the spares that lie near the logic it changes,
and release 1.4's ECO ran two wires 537 um unbuffered because no group lay
near the free list's north end. ``scripts/spare_reach.py`` reads a placed DEF
with the cell and SRAM LEFs and finds the spare cells by the names that the
spare stage gives them (``spare_core_14_buf0``, tie cells included), with
the domains taken from the flow's settings. A group stands at the mean of its
cells' centres. Every logic cell is measured to its nearest group as a wire
runs (Manhattan distance between centres). Spares, macros, fill, decap and
antenna diodes are not logic cells. The check fails when a logic cell lies
more than 300 um from every group, or when the spares take less than 0.3% or
more than 0.6% of the placed cell area (logic cells and spares). The band was
0.3 to 0.4% until release 1.5.1, whose deep groups raise the share to about
0.55% of the final cell area (the derivation stands in the flow's settings). It prints
the worst cell with its distance, the group count, the spare cells and their
share, and it writes a table of the groups, with each one's place, spread
and farthest cell served, to ``spare_reach.txt``. It reads any stage's DEF
(``CHECK_STAGE=spares`` for the spare stage's own).

- Bad input: ``make check-spare-reach-bad`` moves every spare cell onto the
  place of the first one in a copy of the DEF, and cuts another copy inside
  its components. On the detailed placement of release 1.5 the first printed
  ``SPARE REACH FAIL: 61270 logic cells lie more than 300 um from a spare
  group, the worst rebuffer33593 at 2804.4 um`` and the second ``SPARE REACH
  CANNOT RUN: ... no complete COMPONENTS section``. On the final DEF the
  first gave 69,233 cells beyond 300 um.
- The spare stage of release 1.3 failed it on the first placement of release
  1.5, and the stage with reach groups passes:

.. list-table::
   :header-rows: 1

   * - DEF
     - Groups
     - Spare cells
     - Share
     - Worst logic cell
     - Distance (um)
   * - spare stage, release 1.3's groups
     - 14
     - 446
     - 0.401%
     - ``_061802_``, east edge below the notch
     - 1,831.6 (42,554 cells beyond 300 um)
   * - spare stage
     - 79
     - 469
     - 0.362%
     - ``u_queue_manager.u_free_list.bitmap[110]``
     - 274.8
   * - detailed placement
     - 79
     - 469
     - 0.361%
     - an SRAM tie cell in the channel of bank 1
     - 290.5
   * - final, with fill
     - 79
     - 469
     - 0.335%
     - the same tie cell
     - 290.5

The cells that come closest to the limit lie in the bank and MPCP channels,
where no spare may go. The spare stage plans for 275 um because the
legalization after it moves the groups. The worst cell lay 258.4 um from
``spare_core_46`` at the spare stage, and that group moved 35 um away in
detailed placement (``spare_core_40`` moved 50 um). The check takes about
4 s on the final DEF.

Left unchecked
--------------

- The scan check proves shift alone. Capture and the test coverage of the
  patterns are not checked.
- The four-state watch covers the control outputs and ``xgmii_txd``.
  ``dba_time``, ``ahb_hrdata`` and ``scan_out`` are not judged.
- The timestamp count rests on register names. A renamed ``stamp_time`` makes
  the check fail as unable to run, never pass.
- The gate-open check reads toggles, not the gate's enable: a gate that
  opens for glitches alone would count as open. The activity comes from a run
  without cell delays, where no glitch is seen.
- The spare check measures reach and area alone. Whether the nearest group
  holds free cells of the types that a change needs is left to the ECO's
  mapping.
- The TopMetal2 check reads the DEF's two-point special wires. Every
  TopMetal2 wire of the current DEF is one, but a ring written as a path of
  more points, or shapes added to the GDS after the DEF, would not be read.
