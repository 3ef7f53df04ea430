Release 1.5.1
=============

Release 1.5.1 is commit ``84fe565``. It keeps release 1.5's RTL, outline, pins, macro places and 150 MHz clock,
names the virus run with its retuned line reset (``+test=virus +virus_reset_after=985``) as the power
workload, and lays the block out again with deeper spare groups (``runs/layout_1_5_1.rst``). The commit was
cloned beside the project into a new folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran to the end: the layout flow from synthesis to GDS, the sign-off command with
``signoff/dsf_150.toml``, our own checks, the dequeue rate with both sinks, the hand-off views with their
read-back, and the layout's fingerprint. It started at 05:49 UTC and ended 51 minutes 52 seconds later with
exit 0, every step passing. ``signoff run --release`` then judged the same layout with a folder of its own.

The route's final DEF is byte for byte the development run's (``runs/layout_1_5_1.rst``), so both give the
same figures.

Verdicts
--------

``make signoff``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  equiv        6 of 6 items passed, 142 s
  PASS  bench        17 of 17 items passed, 689 s
  PASS  coverage     3 of 3 items passed, 772 s
  PASS  power        5 of 5 items passed, 850 s
  PASS  slack        42 of 42 items passed, 905 s
  PASS  ir           2 of 2 items passed, 1216 s
  PASS  gatesim      24 of 24 items passed, 1330 s
  PASS  lvs          13 of 13 items passed, 1376 s
  PASS  routing      6 of 6 items passed, 1432 s
  PASS  rtl          7 of 7 items passed, 1668 s
  PASS  mutants      2 of 2 items passed, 1711 s
  PASS  clocks       22 of 22 items passed, 1823 s
  OPEN  drc          3 of 9 items passed, 1826 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       35 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dsf_150 (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The 22 markers (AFil.g2 4, M1Fil.h 3, M2Fil.h 3, M3Fil.h 5, M4Fil.h 3, M5Fil.h 4) are the density deck's
windows over the notch, the same count as release 1.5, which stand in ``tb/pending`` as ``tool:`` rows of
``dsf_150``. Our stand-in check gives the lowest coverage inside the L at 37.28% (Activ), 49.40%, 43.56%,
32.13%, 45.64% and 30.78% (Metal1 to Metal5) against 25%. The run recorded its figures (``--record``) into
``runs/signoff.csv``.

Our own checks and the rate, on the same layout::

  SCAN SHIFT PASS: 8 chains, 5056 shift cycles
  four-state check: 0 faults
  timestamp write to output register: longest 5 line cycles, shortest 5, limit 6
  floorplan check: 0 faults
  slow   clk_core    14969     12    2.045    2.437    2.572    0.527     0.136     0.391    0.300    0.500
  fast   clk_core    14969     12    0.923    1.083    1.167    0.245     0.084     0.161    0.300    0.500
  func   slow   setup      40839     0.322      -0.386    0.205  u_builder.u_realign.in_data[185]$_DFF_P_/D
  func   fast   hold       40510     0.113      -0.022    0.113  u_builder.g_queue_row[2].even_word[5]$_DFF_P_/D
  FILL TIMING PASS
  DENSITY WINDOWS PASS: 22 markers, each a window over the notch that meets its limit inside the outline
  GATE-OPEN PASS: 115 gates, 115 open, 0 never open (0 listed), unlisted gaps 0, stale entries 0, ...
  POWER SUMMARY PASS: 94.939 mW, classes and units meet the sign-off's figures
  WIRE LENGTH: clock 0.773 m, signal 6.783 m, total 7.556 m, clock share 10.2%
  FILL CAPACITANCE: 75764 nets, 1250.7 pF before fill, 1331.5 pF with it, 6.5% more
  SPARE REACH PASS: every logic cell within 300 um of a spare group (worst 285.2 um), 91 groups, 825 cells, ...
  60-byte frames, free sink: 250 frames, 1000 words in 1000 cycles, 0 idle, deq_hold high in 0, queue peak 3 words
  65: 125 frames, 625 words in 1375 cycles, 750 idle, deq_hold high in 763, queue peak 20 words
  1514: 10 frames, 950 words in 2026 cycles, 1076 idle, deq_hold high in 1076, queue peak 20 words
  BENCH PASS
  READBACK PASS: 14 passed, 0 failed
  fingerprint: 84 lines written to build/flow/fingerprint.txt

The read-back now holds the virus note's repeat command to the power run's command line
(``build/virus/bench/dsf_tb +verilator+seed+1 +test=virus +virus_reset_after=985 +period_ns=6.6667``), and
``make views-readback-bad`` saw it fail on a note without ``+virus_reset_after`` (development views, same
layout).

``signoff run signoff/dsf_150.toml -j 8 --release --out build/signoff/release`` on the same layout, 32
minutes beside the trial runs::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        17 of 17 items passed, 135 s
  PASS  slack        42 of 42 items passed, 667 s
  PASS  power        5 of 5 items passed, 853 s
  PASS  clocks       22 of 22 items passed, 1035 s
  PASS  lvs          13 of 13 items passed, 1393 s
  PASS  ir           2 of 2 items passed, 1444 s
  PASS  mutants      2 of 2 items passed, 1724 s
  FAIL  drc          3 of 9 items passed, 1916 s
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF FAIL dsf_150 (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open, so the same 22 density markers fail ``drc`` there. Every figure matched
the record of the first run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1
     - Release 1.5
   * - Setup, func slow (worst path)
     - +0.322 ns (row select into the realignment)
     - +0.288 ns
   * - Hold, fast
     - +0.113 ns
     - +0.118 ns
   * - Shift, setup and hold
     - +0.971, +0.113 ns
     - +0.773, +0.118 ns
   * - Bound with fill, setup and hold
     - +0.205, +0.113 ns
     - +0.183, +0.118 ns
   * - Power in the virus window, typical corner (goal 108 mW)
     - 94.94 mW, 2,859.6 to 10,385.5 ns (1,129 core cycles)
     - 95.85 mW, 2,859.6 to 10,438.8 ns (1,137 core cycles)
   * - Static IR drop at the virus power, VDD and VSS (limit 1.6%)
     - 0.332% (3.98 mV), 0.323% (3.88 mV)
     - 0.342% (4.11 mV), 0.309%
   * - Clock gates open in the virus window
     - 115 of 115
     - 114 of 115
   * - Virus: enqueue, commit waits, line-reset drops
     - 19.05 Gb/s (992 words), 0, 1
     - 19.05 Gb/s, 0, 1
   * - Virus line reset (``make virus-probe``, seed 1)
     - 9,867.5 ns, cuts index 0's frame; index 15 first counted at 9,184.6 ns
     - 9,099.5 ns, cuts index 14's frame; index 15 first counted at 14,284.1 ns
   * - Clock offset from the mean, flops and SRAMs (windows 0.300, 0.500 ns)
     - 0.136, 0.391 ns
     - 0.195, 0.392 ns
   * - Scan
     - 8 chains, 5,056 shift cycles
     - 8 chains, 5,052
   * - Timestamp, dequeue rate
     - 5 line cycles, both sinks pass (queue peak 20 of 22)
     - same
   * - Die area, utilization over the L at the floorplan
     - 5,688,941 um2, 51.02%
     - same
   * - Wire, clock and signal
     - 0.773, 6.783 m
     - 0.801, 6.903 m
   * - Spare groups, cells, share on the final layout, worst reach
     - 91, 825, 0.540%, 285.2 um
     - 79, 469, 0.335%, 290.5 um
   * - Coverage, mutants (control)
     - 99.70%, 99.35%, 96.7% (90%)
     - same

Next base
---------

``eco/base_fingerprint.txt`` was written from the release build with commit ``84fe565`` (84 lines, the same
lines as the build's own ``make fingerprint``). ``make base`` then rebuilt the layout from that commit out of
the history in the project's checkout and compared it::

  FINGERPRINT EQUAL: 84 lines                      (base rebuilt from 84fe565, 17 minutes)

Both trial patches were then made on it with ``make eco ECO_PATCH=tests/cases/NAME.patch
ECO_DIR=build/NAME THREADS=4``. Each gate's distance is from the mapping's target, the mean of the pins that
it connects (``build/NAME/patch/map.txt``). Release 1.5's figures, on its own base, stand beside them:

.. list-table::
   :header-rows: 1

   * - Patch
     - Mapping
     - Route and checks
     - Core-clock setup, hold after the stage
   * - ``eco_trial_upper.patch`` (longest frame 1980 bytes)
     - 12 gates and 2 buffers, 59 edits; 11 gates 38.6 to 158.0 um from their targets on the scheduler's deep
       and overflow groups (``spare_core_23``, ``_24``) and the dequeue's overflow group (``_14``); the
       output A21OI 193.9 um from its target. Release 1.5: 57 edits, 7 gates 361 to 413 um away on the
       core register block's group
     - 31 nets, 0 antenna faults; SELF-CHECK PASSED, ECO CONSTANTS PASS, FINGERPRINT EQUAL
     - +0.203, +0.134 ns (release 1.5: -0.348, +0.120 ns)
   * - ``eco_trial.patch`` (shortest frame 64 bytes, a constant 1)
     - 1 cell, the idle spare inverter ``spare_core_23_inv0`` for the constant 1, 131.4 um from its
       target, 2 edits. Release 1.5: ``spare_core_07_inv0``
     - 1 net, 0 antenna faults; SELF-CHECK PASSED, ECO CONSTANTS PASS, FINGERPRINT EQUAL
     - +0.321, +0.134 ns, the base's (release 1.5: +0.314, +0.120 ns, its base's)

The larger trial's path through the cone is now the layout's worst core-clock path (+0.203 ns against the
base's +0.321 ns), and its longest patch net is the output, 200.1 um (release 1.5: 408 um). The output gate's
target (202.1, 696.8 um) lies between the scheduler's groups and the queue table's deep group (166.6, 916.7
um), so the plan's "every gate within about 150 um" holds for 11 of the 12 gates, and the twelfth stays
listed. ``make eco-stop-bad`` still stops (``ECO STOP: m8 needs a free sg13g2_mux2_1 within 1200 um of (138.2,
194.7), and none is left``), and ``make eco-patch-bad`` still fails (``SELF-CHECK FAILED: 542 observed points
differ``). The trial layouts were not signed off: their timing is the stage's own, with the sign-off's corner
scaling.

Other runs on this layout
-------------------------

- ``make checks-bad`` on the development layout, whose route DEF is the release's: every check failed on its
  bad input as it must (the gate-open check's bad case: ``GATE-OPEN FAIL: 115 gates, 114 open, 1 never open``
  with a FIFO gate held; the spare reach check's: ``SPARE REACH FAIL: 70593 logic cells lie more than 300 um
  from a spare group``). ``make views-readback-bad`` failed each read-back on its bad input, the virus note
  without ``+virus_reset_after`` among them.
- ``make bench-faults`` in two shards side by side (98 minutes beside the other runs): 18 of 19 planted
  faults caught. ``desc_depth`` is again missed by its ``mixed`` run at 150 MHz (``MISSED desc_depth by
  +test=mixed``), and ``desc_depth_virus`` catches the same fault in the ``virus`` run. The RTL is release
  1.5's, so this repeats release 1.5's result.
- The kit's whole deck with its extra rules (``signoff run signoff/dsf_150.toml -D decks=full --only drc
  --out build/signoff/fulldeck -j 4``) on the release layout: only the 22 density markers, the same windows as
  the routine deck (AFil.g2 4, M1Fil.h 3, M2Fil.h 3, M3Fil.h 5, M4Fil.h 3, M5Fil.h 4), 61 minutes beside the
  other runs.

Not run or not checked
----------------------

- The larger trial's output gate lies 193.9 um from its target, more than the plan's "about 150 um".
- The trial layouts were not signed off, and no ECO has yet exercised the stage's antenna repair by spare
  diode.
- The registers of the row select and realignment, and of the queue table and free list, are not gathered by
  the placement (``runs/layout_1_5.rst``).
- DRC and LVS take the SRAMs as black boxes.
- The integration notes' port timing and clock insertion tables were not regenerated from this release's
  views; the views were compared with release 1.5's in summary only.
