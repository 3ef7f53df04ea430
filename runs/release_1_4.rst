Release 1.4
===========

Release 1.4 is commit ``3b4ea26`` ("Documents for release 1.4 ..."): release 1.3 with ``STATUS`` bit 7
``FREE_LIST_EMPTY``, ``IRQ_ENABLE`` bit 7 and ``ID`` 0x4453_4602, made as a metal-only ECO on release 1.3's
layout. It was cloned into a new folder with no build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran
to the end: release 1.3's layout rebuilt from its own commit (``478ce59``) and held to its fingerprint, the
ECO stage with ``eco/free_list_empty.patch``, the patched copy's lint, register proofs and bad case, the
sign-off command on the ECO layout with ``signoff/dsf_eco.toml``, our own checks and the dequeue rate on the
copy, and the hand-off views with their read-back and their comparison with the base's. It started at
21:22 and ended at 22:25 UTC, 62 minutes on 8 threads, and exited 0. ``signoff run --release`` then judged the
same layout.

The clone lay in ``/var/cache`` for ``make signoff``, where the sign-off finds no locked limits beside the
project, so that run's ``lock`` check was N/A. The clone was then moved beside the project, where ``signoff
lock`` passed (``LOCK PASS``) and the ``--release`` run below checked the lock with every other item.

Base and ECO stage
------------------

::

  FINGERPRINT EQUAL: 84 lines                      (base rebuilt from 478ce59)
  frozen paths equal commit 478ce59f8f992374b25a37b931e28fe08ee8919d: rtl tb formal design.json
  SELF-CHECK PASSED                                (unmapped and mapped patch)
  eco map: 61 cells on spares, 246 edits
  ECO CONSTANTS PASS
  eco route: 132 nets, 74 violations, 0 antenna faults
  FINGERPRINT EQUAL: 84 lines                      (ECO layout)

The edits equal those of the development build, line for line, and are listed with the choice of every spare
in ``runs/eco_1_4.rst``: the three flops on ``spare_core_12`` (the core register block's group), the ``ID``
terms on ``spare_fabric_00`` (the group nearest the AHB slave), the zero and re-arm detects of
``free_cells`` on ``spare_core_09`` and ``spare_core_03``, and 9 buffers. The 74 router markers are the
base's, between the notch's XGMII pins and the notch. No antenna repair was needed. The stage's own timing
of the routed ECO: setup +0.368 ns (slow, ``clk_core``), hold +0.130 ns (fast).

The patched copy's proofs (``make eco-ci``)::

  [build/formal/core_prove] summary: successful proof by k-induction.
  [build/formal/line_prove] summary: successful proof by k-induction.
  FORMAL PASS
  FORMAL BAD CASE FAILS AS EXPECTED

Verdicts
--------

``make signoff``::

  PASS  bench        17 of 17 items passed, 146 s
  PASS  equiv        6 of 6 items passed, 456 s
  PASS  electrical   19 of 19 items passed, 478 s
  PASS  coverage     3 of 3 items passed, 483 s
  PASS  slack        42 of 42 items passed, 486 s
  PASS  frozen       11 of 11 items passed, 494 s
  PASS  power        5 of 5 items passed, 896 s
  PASS  gatesim      24 of 24 items passed, 1006 s
  PASS  ir           2 of 2 items passed, 1245 s
  PASS  routing      6 of 6 items passed, 1332 s
  PASS  lvs          13 of 13 items passed, 1458 s
  PASS  rtl          7 of 7 items passed, 1542 s
  PASS  mutants      2 of 2 items passed, 1592 s
  OPEN  drc          3 of 9 items passed, 1816 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       35 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dsf-eco (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

The 22 markers (AFil.g2 4, M1Fil.h 3, M2Fil.h 3, M3Fil.h 5, M4Fil.h 3, M5Fil.h 4) are the density deck's
windows over the notch, the same windows as release 1.3's, which stand in ``signoff/pending`` as ``tool:``
rows of the ECO configuration. Our stand-in check gives the lowest coverage inside the L at 37.65% (Activ),
49.22%, 39.95%, 32.01%, 40.55% and 30.65% (Metal1 to Metal5) against 25%, as in release 1.3. The run recorded
its figures (``--record``) into ``runs/signoff.csv``, which was the only tracked file that it changed.

Our own checks and the rate on the copy, on the same layout::

  SCAN SHIFT PASS: 8 chains, 5054 shift cycles
  four-state check: 0 faults
  timestamp write to output register: longest 5 line cycles, shortest 5, limit 6
  floorplan check: 0 faults
  slow   clk_core    14969     12    2.213    2.394    2.619    0.406     0.225     0.144    0.300    0.500
  FILL TIMING PASS
  DENSITY WINDOWS PASS: 22 markers, each a window over the notch that meets its limit inside the outline
  GATE-OPEN PASS: 115 gates, 115 open, 0 never open (0 listed), unlisted gaps 0, stale entries 0, unmatched patterns 0, faults 0
  POWER SUMMARY PASS: 91.711 mW, classes and units meet the sign-off's figures
  WIRE LENGTH: clock 0.840 m, signal 7.071 m, total 7.911 m, clock share 10.6%
  FILL CAPACITANCE: 75926 nets, 1316.1 pF before fill, 1396.3 pF with it, 6.1% more
  60-byte frames: 1000 words in 1000 cycles, 0 idle, deq_hold high in 0
  65-byte frames: 625 words in 625 cycles, 0 idle, deq_hold high in 0
  1514-byte frames: 950 words in 950 cycles, 0 idle, deq_hold high in 0
  READBACK PASS: 13 passed, 0 failed
  abstract: 450 pins, 28 obstruction lines; equal
  slow: 448 pins; irq arcs, 140 table values, largest change 0.0000 ns; over every pin the largest table change is 0.0261 ns or pF (scan_out[5]), 162 pins by more than 0.0005
  fast: 448 pins; irq arcs, 136 table values, largest change 0.0000 ns; over every pin the largest table change is 0.0123 ns or pF (scan_out[5]), 7 pins by more than 0.0005
  VIEWS COMPARED: abstract equal, pins equal

The bound of the fill timing is setup +0.233 ns and hold +0.103 ns. ``make checks-bad`` on the development
build's copy of the same ECO layout saw every one of our checks fail on its bad input, as it must.

``signoff run signoff/dsf_eco.toml -j 8 --release`` on the same layout, in the moved clone, 30 minutes::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       11 of 11 items passed, 544 s
  PASS  ir           2 of 2 items passed, 1076 s
  FAIL  drc          3 of 9 items passed, 1813 s
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF FAIL dsf-eco (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

It fails on the same 22 density markers alone, since the release bars allow no open item, and every figure
of the recorded run repeats (``record`` 37 of 37). The ``frozen`` check gives 0 changes of placement, base
layers, clock tree, pins, pin order and outline against the base, and 138 nets rerouted. Static IR:
0.3105% (3.73 mV, VDD) and 0.3007% (3.61 mV, VSS), both at the XGMII output flops at the top of the north arm.
This run emptied the folder of the ``make signoff`` run, so that run's figures above come from its log, its
recorded figures in ``runs/signoff.csv`` and the checks' own outputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (ECO)
     - Release 1.3
   * - Setup, worst (func, slow)
     - +0.338 ns
     - +0.338 ns
   * - Hold, worst (fast)
     - +0.103 ns
     - +0.103 ns
   * - Shift setup (slow)
     - +1.143 ns
     - +1.147 ns
   * - Bound with fill, setup and hold
     - +0.233, +0.103 ns
     - +0.233, +0.103 ns
   * - Power in the virus window
     - 91.711 mW over 1,145 cycles
     - 91.699 mW over 1,145 cycles
   * - Static IR, VDD and VSS
     - 0.3105% (3.73 mV), 0.3007% (3.61 mV)
     - 0.311%, 0.301%
   * - Enqueue, spill wait, timestamp
     - 17.46 Gb/s, 1 cycle, 5 line cycles
     - same
   * - Clock offset from the mean (skew)
     - 0.225 ns (0.406 ns)
     - 0.225 ns (0.406 ns)
   * - Gates open in the virus
     - 115 of 115
     - 115 of 115
   * - Registers, synthesized cells
     - 17,001, 51,426
     - 16,998, 51,174
   * - Cells added, moved, removed, resized; nets rerouted
     - 0, 0, 0, 0; 138 (``frozen``)
     - (base)
   * - Wire, clock and signal
     - 0.840 m, 7.071 m
     - 0.840 m, 7.063 m
   * - Fill capacitance
     - 1,316.1 to 1,396.3 pF (+6.1%)
     - 1,314.3 to 1,394.6 pF (+6.1%)
   * - Coverage, mutants (control)
     - 99.70%, 99.35%, 96.7% (90%)
     - same
   * - Spares used
     - 61 of 446
     - none

Not run or not checked
----------------------

- ``make bench-faults`` (the planted faults of the bound checkers) was not run on the patched copy, and the
  kit's whole deck with extra rules was not run on the ECO layout (release 1.3's layout passed it).
- The view of the virus stimulus (``dsf_top_virus.txt``) of this run names ``signoff/dsf.toml`` and the tree's
  bench, while the run used ``signoff/dsf_eco.toml`` and the copy's bench. The views step now passes both for
  the ECO, after the release commit.
- DRC and LVS take the SRAMs as black boxes.
