Release 1.5
===========

Release 1.5 is commit ``026e9e2``, the 150 MHz speed grade of release 1.4: ``clk_core`` at 6.6667 ns, release
1.4's registers in the RTL of record, and a new layout on release 1.3's outline, pins and macro places
(``runs/layout_1_5.rst``). It was cloned beside the project into a new folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` ran to the end: the layout flow from synthesis to GDS, the sign-off
command with ``signoff/dsf_150.toml``, our own checks, the dequeue rate with both sinks, the hand-off views with
their read-back, and the layout's fingerprint. It started at 01:45 UTC and ended 50 minutes later with ``make
signoff: failed: checks`` (exit 2), the gate-open check below being the failed step; every other step passed.
``signoff run --release`` then judged the same layout with a folder of its own.

The layout is bit for bit the development run a5's: the route's DEF after the second repair round compared
equal, so the development sign-off of a5 and this run give the same figures.

Verdicts
--------

``make signoff``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 493 s
  PASS  equiv        6 of 6 items passed, 274 s
  PASS  electrical   19 of 19 items passed, 655 s
  PASS  slack        42 of 42 items passed, 697 s
  PASS  coverage     3 of 3 items passed, 700 s
  PASS  routing      6 of 6 items passed, 821 s
  PASS  clocks       22 of 22 items passed, 1177 s
  PASS  gatesim      24 of 24 items passed, 1268 s
  PASS  power        5 of 5 items passed, 1394 s
  PASS  lvs          13 of 13 items passed, 1428 s
  PASS  ir           2 of 2 items passed, 1620 s
  PASS  rtl          7 of 7 items passed, 1673 s
  PASS  mutants      2 of 2 items passed, 1697 s
  OPEN  drc          3 of 9 items passed, 1777 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       35 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dsf_150 (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The 22 markers (AFil.g2 4, M1Fil.h 3, M2Fil.h 3, M3Fil.h 5, M4Fil.h 3, M5Fil.h 4) are the density deck's
windows over the notch, which stand in ``tb/pending`` as ``tool:`` rows of ``dsf_150``. Our stand-in check
gives the lowest coverage inside the L at 37.22% (Activ), 49.15%, 42.42%, 32.04%, 42.51% and 31.08% (Metal1 to
Metal5) against 25%. The run recorded its figures (``--record``) into ``runs/signoff.csv``.

Our own checks and the rate, on the same layout::

  SCAN SHIFT PASS: 8 chains, 5052 shift cycles
  four-state check: 0 faults
  timestamp write to output register: longest 5 line cycles, shortest 5, limit 6
  floorplan check: 0 faults
  slow   clk_core    14962     12    2.041    2.433    2.628    0.587     0.195     0.392    0.300    0.500
  fast   clk_core    14962     12    0.924    1.088    1.175    0.251     0.087     0.164    0.300    0.500
  FILL TIMING PASS
  DENSITY WINDOWS PASS: 22 markers, each a window over the notch that meets its limit inside the outline
  GATE-OPEN FAIL: 115 gates, 114 open, 1 never open (0 listed), unlisted gaps 1, stale entries 0, ...
  FAIL unlisted gap: u_stats.g_index[15].u_clock_gate never opens (64 flops: ...frame_count, ...octet_count)
  POWER SUMMARY PASS: 95.845 mW, classes and units meet the sign-off's figures
  WIRE LENGTH: clock 0.801 m, signal 6.903 m, total 7.704 m, clock share 10.4%
  FILL CAPACITANCE: 75633 nets, 1267.5 pF before fill, 1346.2 pF with it, 6.2% more
  SPARE REACH PASS: every logic cell within 300 um of a spare group (worst 290.5 um), 79 groups, 469 cells, 0.3350% ...
  60-byte frames, free sink: 250 frames, 1000 words in 1000 cycles, 0 idle, deq_hold high in 0, queue peak 3 words
  1514-byte frames, free sink: 10 frames, 950 words in 950 cycles, 0 idle, deq_hold high in 0, queue peak 9 words
  65: 125 frames, 625 words in 1375 cycles, 750 idle, deq_hold high in 763, queue peak 20 words
  mixed_random: 22 frames, 985 words in 4354 cycles, 3369 idle, deq_hold high in 3378, queue peak 20 words
  BENCH PASS

The bound of the fill timing is setup +0.183 ns (``u_bank0.entry0_data[120]``) and hold +0.118 ns. The
gate-open check fails on the statistics gate of index 15, whose cause ``runs/layout_1_5.rst`` gives (the line
reset cuts index 15's only frame of the window at 150 MHz, and the locked power workload leaves no plusarg to
retune it). It stands in ``tb/pending`` as ``gate-open``. The views were written and read back::

  READBACK PASS: 13 passed, 0 failed
  fingerprint: 83 lines written to build/flow/fingerprint.txt

``signoff run signoff/dsf_150.toml -j 8 --release --out build/signoff/release`` on the same layout, 39
minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 647 s
  PASS  power        5 of 5 items passed, 1136 s
  PASS  ir           2 of 2 items passed, 1871 s
  FAIL  drc          3 of 9 items passed, 2300 s
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF FAIL dsf_150 (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

It fails on the same 22 density markers alone, since the release bars allow no open item, and every figure of
the recorded run repeats (``record`` 37 of 37).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (150 MHz)
     - Release 1.4 (137.5 MHz)
   * - Setup, worst (func, slow)
     - +0.288 ns (row select into the realignment)
     - +0.338 ns
   * - Hold, worst (fast)
     - +0.118 ns
     - +0.103 ns
   * - Shift setup and hold (slow, fast)
     - +0.773, +0.118 ns
     - +1.143, +0.103 ns
   * - Bound with fill, setup and hold
     - +0.183, +0.118 ns
     - +0.233, +0.103 ns
   * - Power in the virus window (goal)
     - 95.845 mW over 1,137 cycles (108 mW)
     - 91.711 mW over 1,145 cycles (100 mW)
   * - Static IR, VDD and VSS
     - 0.342% (4.11 mV), 0.309% (3.71 mV)
     - 0.3105% (3.73 mV), 0.3007% (3.61 mV)
   * - Enqueue (goal), spill wait, timestamp
     - 19.05 Gb/s (18.98), 1 cycle, 5 line cycles
     - 17.46 Gb/s (17.4), 1 cycle, 5 line cycles
   * - Dequeue, free sink; stalling sink
     - 1.000 word per cycle; every line slot filled, queue peak 20 of 22 words
     - 1.000; no stalling sink
   * - Clock offset from the mean, flops and SRAMs (skew)
     - 0.195 and 0.392 ns (0.587 ns)
     - 0.225 and 0.144 ns (0.406 ns)
   * - Gates open in the virus
     - 114 of 115
     - 115 of 115
   * - Registers, synthesized cells, placed cells
     - 17,001, 51,292, 74,990
     - 17,001, 51,426, (ECO of release 1.3)
   * - Cell area, utilization over the L at the floorplan
     - 1,646,989 um2, 51.02%
     - (release 1.3's), 51.02%
   * - Wire, clock and signal
     - 0.801 m, 6.903 m
     - 0.840 m, 7.071 m
   * - Fill capacitance
     - 1,267.5 to 1,346.2 pF (+6.2%)
     - 1,316.1 to 1,396.3 pF (+6.1%)
   * - Spare groups, cells, share, worst reach
     - 79, 469, 0.335%, 290.5 um
     - 14, 446 (release 1.3's groups; release 1.3's spare stage on this release's placement gave 0.401% and 1,831.6 um)
   * - Coverage, mutants (control)
     - 99.70%, 99.35%, 96.7% (90%)
     - same

Next base
---------

``eco/base_fingerprint.txt`` was written from the release build with commit ``026e9e2`` (83 lines, the same
lines as the build's own ``make fingerprint``). ``make base`` then rebuilt the layout from that commit out of
the history and compared it::

  FINGERPRINT EQUAL: 83 lines                      (base rebuilt from 026e9e2, 23 minutes)

Both trial patches were then made on it with ``make eco ECO_PATCH=tests/cases/NAME.patch``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Mapping
     - Route
     - Checks
     - Setup, hold after the stage
   * - ``eco_trial.patch`` (a constant 1)
     - 1 cell on ``spare_core_07_inv0``, 2 edits, the 1 from an idle spare inverter
     - 1 net, 0 antenna faults
     - SELF-CHECK PASSED, ECO CONSTANTS PASS, FINGERPRINT EQUAL
     - +0.314, +0.120 ns (unchanged)
   * - ``eco_trial_upper.patch`` (longest frame 1980 bytes)
     - 12 gates and 2 buffers, 57 edits; 7 gates on ``spare_core_10``, 361 to 413 um from their targets
     - 32 nets, 0 antenna faults
     - SELF-CHECK PASSED, ECO CONSTANTS PASS, FINGERPRINT EQUAL
     - -0.348, +0.120 ns

The first trial first failed its constants check: the mapping's wire-length pass had moved its inverter onto
an A21OI stand-in whose inputs all sit on the tie-low net, which also gives 1, and the check holds a constant
1 to an inverter (``CONSTANT FAULT: constant 1 from spare_core_07_aoi0, which is no spare inverter``). The
mapping now gives such an inverter no stand-in (``scripts/eco_map.py``), and the trial passes.

The second trial maps and passes its checks, but its cone misses timing by 0.348 ns at the slow corner
(``u_enqueue.head[130]`` to ``u_free_list.free_cells[8]``). The nearest group, ``spare_core_07``, holds one
gate of each kind, so 7 of the 12 gates went to the core register block's group 361 to 413 um away; on release
1.3's base, whose groups held two of each and whose large units had extra groups, the same patch kept +0.113
ns. The spread groups of this release reach every logic cell within 300 um at 0.335% of the cell area, but
hold fewer gates near the large units, so a change of this size at the enqueue would need its cone rebalanced
or a layout change. ``make eco-stop-bad`` (``ECO STOP: m8 needs a free sg13g2_mux2_1``) and ``make
eco-patch-bad`` (``SELF-CHECK FAILED: 542 observed points differ``) still fail as they must on the new base.

Other runs on this commit
-------------------------

- The kit's whole deck with its extra rules (``signoff run signoff/dsf_150.toml -D decks=full --only drc
  --out build/signoff/fulldeck -j 4``) on the release layout: only the 22 density markers, the same windows
  as the routine deck, 68 minutes beside the other runs.
- ``make checks-bad`` on the release layout: every check failed on its bad input but the gate-open check's
  bad case, which expected exactly one gap and found two, since the real virus already leaves index 15's
  gate closed. The bad case now counts from the activity as it is (1 gap as it is, 2 with a FIFO gate held)
  and passes; ``wire-length-bad`` and ``check-spare-reach-bad``, which stopped behind it, were run after and
  failed as they must.
- ``make bench-faults``: the planted faults of the bound checkers, in four shards side by side. All but one
  were caught. ``desc_depth`` (the descriptor write queue's held entry removed) is missed by its ``mixed``
  run at 150 MHz, which no longer fills that queue while its entry is held; at 7.2727 ns the same build
  catches it in ``mixed``, and at 6.6667 ns the ``virus``, ``mpcp``, ``queue``, ``traffic``, ``disable``,
  ``resets``, ``virus_valid`` and ``timeload`` runs each catch it. The miss stays in the list, and a second
  entry, ``desc_depth_virus``, plants the same fault for the ``virus`` run.
- ``make model``: the three Murphi models pass (cell ownership 228 s, queue pipeline 241 s, queue pipeline
  with drops 153 s), and ``make model-test`` passes 51 tests. The queue manager's RTL is release 1.4's.
- ``make formal formal-bad queue-proofs``: the register proofs pass and their bad case fails on
  ``a_status_set_wins``; the queue manager proofs pass, 20 of 20 with their dropped-rule cases.
- CI (``bash .ci/run`` with an empty home) on a clean clone of ``026e9e2``: 9 passed, 0 failed, 10 minutes 49.

Not run or not checked
----------------------

- The virus leaves one clock gate closed at 150 MHz (114 of 115), as above.
- The registers of the row select and realignment, and of the queue table and free list, are not gathered by
  the placement (``runs/layout_1_5.rst``).
- The ECO stage's repair of antennas by spare diode has not acted on any edit.
- DRC and LVS take the SRAMs as black boxes.
