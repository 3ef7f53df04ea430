Release 1.2
===========

Release 1.2 is commit ``28c60e9`` ("Layout attempts of release 1.2 ..."): release 1.1's function with thirteen
clock gates in place of hold multiplexers, laid out again on all layers. It was cloned into a new folder, its
build link pointed at an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran to the end: the layout
flow from synthesis to GDS, the sign-off command, our own checks and the dequeue rate, and the hand-off views
with their read-back. It started at 10:50 and ended at 11:26 UTC, 36 minutes on 8 threads beside other runs,
and exited 0. ``signoff run --release`` then judged the same layout.

The layout equals that of the development run t5 (``runs/layout_1_2.rst``): the same DEF at every stage from
synthesis to the final DEF, and a final GDS equal in every record but the dates in its headers.

Verdicts
--------

``make signoff``::

  PASS  equiv        6 of 6 items passed, 329 s
  PASS  slack        42 of 42 items passed, 339 s
  PASS  power        5 of 5 items passed, 823 s
  PASS  rtl          7 of 7 items passed, 988 s
  PASS  lvs          13 of 13 items passed, 1008 s
  PASS  ir           2 of 2 items passed, 1018 s
  PASS  mutants      2 of 2 items passed, 1210 s
  OPEN  drc          3 of 9 items passed, 1343 s
        fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dsf (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The 21 markers (AFil.g2 4, M1Fil.h 3, M2Fil.h 3, M3Fil.h 5, M4Fil.h 3, M5Fil.h 3) are the density deck's
windows over the notch, as in every release, which stand in ``signoff/pending``; the smaller outline leaves
fewer such windows than release 1.1's 34. Our stand-in check on the same run::

  DENSITY WINDOWS PASS: 21 markers, each a window over the notch that meets its limit inside the outline

with the lowest coverage inside the L at 37.75% (Activ), 48.73%, 38.60%, 32.35%, 39.79% and 30.46% (Metal1 to
Metal5) against 25%. The sign-off command is still version 1.6d, so these rows were tried again on this layout
and stay ``tool:`` rows. The run recorded its figures (``--record``) into ``runs/signoff.csv``.

Our own checks and the rate on the same layout::

  SCAN SHIFT PASS: 8 chains, 5210 shift cycles
  four-state check: 0 faults
  timestamp write to output register: longest 5 line cycles, shortest 5, limit 6
  floorplan check: 0 faults
  FILL TIMING PASS
  DENSITY WINDOWS PASS: 21 markers, each a window over the notch that meets its limit inside the outline
  GATE-OPEN PASS: 118 gates, 105 open, 13 never open (13 listed), unlisted gaps 0, stale entries 0, unmatched patterns 0, faults 0
  POWER SUMMARY PASS: 94.299 mW, classes and units meet the sign-off's figures
  60-byte frames: 1000 words in 1000 cycles, 0 idle, deq_hold high in 0
  1514-byte frames: 950 words in 950 cycles, 0 idle, deq_hold high in 0
  READBACK PASS: 13 passed, 0 failed

``signoff run --release`` on the same layout, 22 minutes::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  FAIL  drc          3 of 9 items passed, 1322 s
        fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF FAIL dsf (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open, so the same 21 density markers fail it. Every other check passed with the
release bars, ``record`` among them against the figures that the first run had just recorded. The extra rules
that the release run leaves out were run on the same layout by hand (``runs/drc_full_deck.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power in the virus window (typical)
     - 119.4 mW
     - 94.3 mW (goal: at most 100)
   * - virus window
     - 3,133.8 to 11,300.3 ns
     - 3,133.8 to 11,300.3 ns (1,123 core cycles)
   * - setup slack, func, slow
     - +0.186 ns
     - +0.227 ns
   * - hold slack, fast
     - +0.034 ns
     - +0.079 ns
   * - scan shift setup, slow
     - +1.273 ns
     - +0.865 ns
   * - bound with fill (setup, hold)
     - +0.085, +0.034 ns
     - +0.171, +0.078 ns
   * - clock skew, largest offset from the mean (``clk_core``, slow)
     - 0.157 ns
     - 0.207 ns
   * - static IR drop, VDD and VSS
     - 0.378%, 0.409%
     - 0.314%, 0.317%
   * - die area
     - 5,905,629 um2
     - 5,688,941 um2 (2,385.12 x 2,385.18 um)
   * - utilization over the L at the floorplan, scan flops
     - 51.97%
     - 51.97%
   * - synthesized cells, registers
     - 64,487, 17,464
     - 53,381, 17,464
   * - placed cells, cell area
     - 89,456, 1,782,443 um2
     - 77,352, 1,690,885 um2
   * - wire length
     - 7.32 m
     - 8.12 m
   * - clock gates
     - 105
     - 118
   * - spare cells
     - 360 (0.30%)
     - 446 (0.39%)
   * - coverage, lines and branches
     - 98.51%, 97.96%
     - 98.51%, 97.93%
   * - mutants, all / control
     - 96.7% / 85%
     - 96.7% / 85%
   * - enqueue rate (virus)
     - 17.6 Gb/s
     - 17.6 Gb/s

The cell count fell by 11,106 at synthesis with the 2,920 FIFO multiplexers and the other groups' hold logic,
and the box shrank by 44.6 um by 45.4 um. Wire length rose by 11%, mostly the clock trees of the new gated
sub-trees and the buffered select tree of the skid buffer at the west pins. Scan shift setup fell by 0.41 ns but
keeps a wide margin at 25 MHz. The worst drop of each rail now lies in the north arm, at the XGMII output buffers
and the line clock tree.

The base for later ECOs
-----------------------

``eco/base_fingerprint.txt`` now holds this layout's fingerprint with commit ``28c60e9``: 216,861 instances
with their masters, places and orientations, and the hash of every layer outside Metal1 to Metal5 and their
vias, Activ fill included. The release build's layout gave ``FINGERPRINT EQUAL: 84 lines`` against it, and the
layout of t2 (the same RTL, placed without the flow's later changes) ``FINGERPRINT DIFFERS``. ``make base`` then
rebuilt the base from ``28c60e9`` out of the repository's history in ``build/base/source`` (10.5 minutes) and
gave ``FINGERPRINT EQUAL: 84 lines``. Its bad case, ``make base-fingerprint-bad`` (the same commit with the hold
margin at global route at 0.14 ns), gave ``FINGERPRINT DIFFERS: 23 lines of the base, 23 of this layout``, and
``make eco-stop-bad`` on the new base stopped as it must: ``ECO STOP: m17 needs a free sg13g2_mux2_1 within 1200
um of (210.2, 139.9), and none is left``. ``make eco-patch-bad`` needs a patch and was not run. The 14 spare
groups are counted by domain and unit in the integration notes.

Still open
----------

- The 21 density windows over the notch (``tool:`` rows in ``signoff/pending``).
- 13 clock gates that the virus never opens (``virus-gaps`` in ``signoff/pending``, reasons in
  ``tb/virus_gaps.txt``): the error counters need error events in the virus, a change to the bench that this
  release holds fixed.
- DRC and LVS take the SRAMs as black boxes.
