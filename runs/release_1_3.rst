Release 1.3
===========

Release 1.3 is commit ``478ce59`` ("Route repair upsizes the clock buffer ..."): release 1.2's function with
the write-queue entries that no traffic can load removed, a power virus in which every clock gate opens, and a
new layout on all layers within release 1.2's outline, pins and macro places. It was cloned into a new folder,
its build link pointed at an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran to the end: the
layout flow from synthesis to GDS, the sign-off command, our own checks and the dequeue rate, and the hand-off
views with their read-back. It started at 16:22 and ended at 17:06 UTC, 43 minutes on 8 threads beside other
runs, and exited 0. ``signoff run --release`` then judged the same layout.

The first attempt
-----------------

The same command on the commit before (``eb51c41``) ran the layout flow and the sign-off to the same verdict
(SIGNOFF OPEN on ``drc`` alone, setup +0.480 ns, hold +0.053 ns, 91.78 mW) and then stopped in our own checks
after 42 minutes::

  CLOCK FAULT: clk_core at slow: u_builder.g_queue_row[8].odd_word[12]$_DFF_P_/CLK arrives 0.355 ns from the mean of 2.403 ns, over the window of 0.300 ns

Its later checks and the views did not run. Gated sub-trees that span a millimetre came out 0.38 ns later on
the routed wires than the tree builder had planned. The route repair now upsizes the buffer with the longest
wire on the path of each sink that arrives over 0.22 ns after the mean (``runs/layout_1_3.rst``, t7), and the
release commit carries that change. The rest of our checks passed on the first attempt's layout when run by
hand, the gate-open check at 115 of 115 among them.

Verdicts
--------

``make signoff``::

  PASS  bench        17 of 17 items passed, 112 s
  PASS  coverage     3 of 3 items passed, 269 s
  PASS  equiv        6 of 6 items passed, 423 s
  PASS  slack        42 of 42 items passed, 604 s
  PASS  power        5 of 5 items passed, 973 s
  PASS  ir           2 of 2 items passed, 1164 s
  PASS  lvs          13 of 13 items passed, 1233 s
  PASS  rtl          7 of 7 items passed, 1355 s
  PASS  mutants      2 of 2 items passed, 1393 s
  OPEN  drc          3 of 9 items passed, 1586 s
        fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       35 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dsf (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The 22 markers (AFil.g2 4, M1Fil.h 3, M2Fil.h 3, M3Fil.h 5, M4Fil.h 3, M5Fil.h 4) are the density deck's
windows over the notch, as in every release, which stand in ``signoff/pending``. Our stand-in check on the same
run::

  DENSITY WINDOWS PASS: 22 markers, each a window over the notch that meets its limit inside the outline

with the lowest coverage inside the L at 37.65% (Activ), 49.22%, 39.95%, 32.01%, 40.55% and 30.65% (Metal1 to
Metal5) against 25%. The sign-off command is still version 1.6d, so these rows were tried again on this layout
and stay ``tool:`` rows. The run recorded its figures (``--record``) into ``runs/signoff.csv``. That file is
the only tracked file that the run changed, so the views' manifest names the build commit with a changed tree.

Our own checks and the rate on the same layout::

  SCAN SHIFT PASS: 8 chains, 5054 shift cycles
  four-state check: 0 faults
  timestamp write to output register: longest 5 line cycles, shortest 5, limit 6
  floorplan check: 0 faults
  slow   clk_core    14969     12    2.213    2.394    2.619    0.406     0.225     0.144    0.300    0.500
  FILL TIMING PASS
  DENSITY WINDOWS PASS: 22 markers, each a window over the notch that meets its limit inside the outline
  GATE-OPEN PASS: 115 gates, 115 open, 0 never open (0 listed), unlisted gaps 0, stale entries 0, unmatched patterns 0, faults 0
  POWER SUMMARY PASS: 91.699 mW, classes and units meet the sign-off's figures
  WIRE LENGTH: clock 0.840 m, signal 7.063 m, total 7.903 m, clock share 10.6%
  FILL CAPACITANCE: 75876 nets, 1314.3 pF before fill, 1394.6 pF with it, 6.1% more
  60-byte frames: 1000 words in 1000 cycles, 0 idle, deq_hold high in 0
  65-byte frames: 625 words in 625 cycles, 0 idle, deq_hold high in 0
  1514-byte frames: 950 words in 950 cycles, 0 idle, deq_hold high in 0
  READBACK PASS: 13 passed, 0 failed

``make checks-bad`` on the same layout afterwards saw every one of our checks fail on its bad input, as it
must (2 minutes).

``signoff run --release`` on the same layout, 26 minutes::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       37 of 37 items passed, 0 s
  FAIL  drc          3 of 9 items passed, 1531 s
        fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF FAIL dsf (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open, so the same 22 density markers fail it. Every other check passed with the
release bars, ``record`` among them against the figures that the first run had just recorded. The extra rules
that the release run leaves out were run on the same layout by hand (``runs/drc_full_deck.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - power in the virus window (typical)
     - 94.3 mW (valid frames and messages)
     - 91.7 mW, every gate open (goal: at most 100)
   * - virus window
     - 3,133.8 to 11,300.3 ns (1,123 core cycles)
     - 3,133.8 to 11,460.2 ns (1,145 core cycles)
   * - clock gates open in the window
     - 105 of 118
     - 115 of 115
   * - enqueue rate (virus, first 1,000 core cycles)
     - 17.6 Gb/s (every word at the port)
     - 17.46 Gb/s (992 words of queued frames, without 7 words of frames dropped at the port)
   * - setup slack, func, slow
     - +0.227 ns
     - +0.338 ns
   * - hold slack, fast
     - +0.079 ns
     - +0.103 ns
   * - scan shift setup, slow
     - +0.865 ns
     - +1.147 ns
   * - bound with fill (setup, hold)
     - +0.171, +0.078 ns
     - +0.233, +0.103 ns
   * - clock skew, largest offset from the mean (``clk_core``, slow)
     - 0.207 ns
     - 0.225 ns
   * - static IR drop, VDD and VSS
     - 0.314%, 0.317%
     - 0.311%, 0.301%
   * - die area
     - 5,688,941 um2
     - 5,688,941 um2 (2,385.12 x 2,385.18 um)
   * - utilization over the L at the floorplan, scan flops
     - 51.97%
     - 51.02%
   * - synthesized cells, registers
     - 53,381, 17,464
     - 51,174, 16,998
   * - cell area at sign-off
     - 1,690,885 um2
     - 1,656,886 um2
   * - wire length, clock and signal
     - 0.828 m, 7.290 m
     - 0.840 m, 7.063 m
   * - clock gates
     - 118
     - 115
   * - spare cells
     - 446 (0.39%)
     - 446 (0.40% of the placed cell area, 0.37% of the final)
   * - coverage, lines and branches
     - 98.51%, 97.93%
     - 99.70%, 99.35%
   * - mutants, all / control
     - 96.7% / 85%
     - 96.7% / 90%

The 448 signal pins, the 12 macro places and the die area of the final DEF equal those that release 1.2's
floorplan stage writes, rebuilt from ``28c60e9`` through its floorplan for this comparison, so the chip top's
view of the outline, pins and macros is unchanged. The supply taps come from the same grid script and
settings as release 1.2's.

The synthesized cells fell by 2,207 and the registers by 466 (the three banks' second entries and the link and
descriptor queues' second entries), and the cell area at sign-off by 2.0%. The floorplan's utilization fell
from 51.97% to 51.02%, inside the floorplan check's band of 0.51 to 0.53, so the outline stays. The wire
length fell by 2.6%, the signal wire by 3.1%, while the clock wire rose by 1.4% and its share from 10.2% to
10.6%.

The testbench
-------------

``git diff --stat 28c60e9 478ce59 -- tb/`` gives 8 files changed, 643 insertions and 49 deletions. Every case
of release 1.2 keeps its stimulus and its checks. The deletions are these:

- Release 1.2's virus task is renamed ``test_virus_valid`` and runs as ``+test=virus_valid``, unchanged,
  beside the new ``+test=virus``. The list of test names grows from 11 to 12.
- The link write queue's check of two held writes becomes a check of one entry (a write may not meet a held
  entry that does not issue) for the link and the descriptor queue, since their second entries are gone.
- The instance of the write-queue checker is written again with the two new signals, and the resets run's
  starter line also calls the rare-path cases (``tb/dsf_tb_holes.svh``) at its end.
- The comment of the queue proofs in ``tb/tb.mk`` names the three new proofs.
- ``tb/virus_gaps.txt`` (18 lines) is deleted, since no gate is a gap.

The base for later ECOs
-----------------------

``eco/base_fingerprint.txt`` now holds this layout's fingerprint with commit ``478ce59``: 215,482 instances
with their masters, places and orientations, and the hash of every layer outside Metal1 to Metal5 and their
vias, Activ fill included. ``make base`` then rebuilt the base from ``478ce59`` out of the repository's history
in ``build/base/source`` (13 minutes beside other runs) and gave ``FINGERPRINT EQUAL: 84 lines``. ``make
eco-stop-bad`` on the new base stopped as it must: ``ECO STOP: m17 needs a free sg13g2_mux2_1 within 1200 um of
(236.9, 234.4), and none is left``.

``make eco-patch`` with the trial patch ``tests/cases/eco_trial.patch`` (the shortest frame taken as 64 bytes)
stopped in the cone's synthesis, because the new value of the point it chose is a constant 1 and the spare
types hold no tie-high cell. With a second trial patch, ``tests/cases/eco_trial_upper.patch`` (the longest
frame taken as 1980 bytes), the patch finder chose two points and a cone of 6 cells, and its own check passed
(``SELF-CHECK PASSED``). Its second point's new value is a constant 0, which it took from ``scan_en``, a port
that it holds at 0, and the mapping onto spares then stopped with a Python ``KeyError`` on that cone output,
which has no cell. Neither run wrote an edit. ``make eco-patch-bad`` on the second patch's cone failed as it
must: ``SELF-CHECK FAILED: 542 observed points differ``. The two faults stand as open items of the ECO stage
(``doc/checks.rst``).

The 14 spare groups hold 446 cells of 6,110.9 um2, 0.403% of the placed cell area at the spare stage and 0.37%
of the cell area at sign-off, with a two-field group at each register block (``u_core_regs``, ``u_line_regs``).

Still open
----------

- The 22 density windows over the notch (``tool:`` rows in ``signoff/pending``).
- DRC and LVS take the SRAMs as black boxes.
- The ECO stage cannot map a cone that holds a constant: a constant 1 stops the cone's synthesis, and a
  constant 0 is drawn from the held ``scan_en`` and stops the mapping (above).
- The proof of the queue table's grant rests on a rule (no index holds 256 frames) that has no dropped-rule
  case (``doc/verification.rst``).
