Release 1.7
===========

Release 1.7 is commit ``9fc083d``. It mends a local-time load that a core reset held back, and lays both
levels out again with that RTL, within release 1.6's outlines, pins and macro places: the rectangle
``dsf_rect`` for the second chip top and the L ``dsf_150`` for the first. The development runs are in
``runs/layout_1_7.rst``. The commit was cloned beside the project into a new folder with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record TABLES_RELEASE=1.7`` ran to the end for both levels in turn,
each in its own folders: the layout flow from synthesis to GDS, the sign-off command with the level's
configuration, our own checks, the dequeue rate with both sinks, the hand-off views with their read-back, the
integration notes' tables and the layout's fingerprint. It started at 23:08 UTC and ended at 01:24 UTC, 2 hours
16 minutes later, with exit 0: every step of both levels passed, the L's sign-off with its verdict OPEN, which
exits 0. It ran beside the rectangle's whole DRC deck, both ECO bases and the L's trial ECO. An earlier start
of the same command at ``0922438`` was stopped after the L's sign-off, when the rectangle's outline was found to
have moved (run 5 of the development record).

The L
-----

The L's final DEF is byte for byte development run 4's. Its sign-off verdict::

  PASS  slack        42 of 42 items passed, 889 s
  PASS  power        5 of 5 items passed, 1062 s
  PASS  ir           2 of 2 items passed, 1413 s
  PASS  lvs          13 of 13 items passed, 1765 s
  PASS  mutants      2 of 2 items passed, 1966 s
  OPEN  drc          3 of 9 items passed, 2388 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF OPEN dsf_150 (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The 22 open markers are the density deck's windows over the notch (AFil.g2 4, M1Fil.h 3, M2Fil.h 3, M3Fil.h 5,
M4Fil.h 3, M5Fil.h 4), which stand in ``tb/pending`` as ``tool:`` rows, tried again here with signoff 1.6d.
``make check-density-windows`` passes them (``DENSITY WINDOWS PASS: 22 markers``), with the lowest coverage
inside the outline at 32.14% on Metal5 against 25%. Our own checks, the rate, the read-back, the tables and
the fingerprint passed::

  four-state check: 0 faults
  floorplan check: 0 faults
  SCAN SHIFT PASS: 8 chains, 5054 shift cycles
  timestamp write to output register: longest 5 line cycles, shortest 5, limit 6
  FILL TIMING PASS
  GATE-OPEN PASS: 115 gates, 115 open, 0 never open (0 listed), unlisted gaps 0, stale entries 0, ...
  POWER SUMMARY PASS: 93.694 mW, classes and units meet the sign-off's figures
  SPARE REACH PASS: every logic cell within 300 um of a spare group (worst 285.7 um), 94 groups, 834 cells, 0.5484% ...
  READBACK PASS: 14 passed, 0 failed
  TABLES WRITTEN: doc/tables/dsf_150_clock_insertion.rst (3 clocks), doc/tables/dsf_150_port_timing.rst (21 rows), build 9fc083d
  fingerprint: 83 lines written to build/flow/fingerprint.txt

The rectangle
-------------

The rectangle's final DEF is byte for byte development run 5's, which the kit's whole deck judged
(``runs/drc_full_deck.rst``)::

  PASS  slack        42 of 42 items passed, 586 s
  PASS  power        5 of 5 items passed, 1249 s
  PASS  ir           2 of 2 items passed, 1708 s
  PASS  lvs          13 of 13 items passed, 1871 s
  PASS  mutants      2 of 2 items passed, 1988 s
  PASS  drc          3 of 3 items passed, 2559 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS dsf_rect: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The density deck flags no window. Our own checks, the rate, the read-back, the tables and the fingerprint
passed::

  four-state check: 0 faults
  floorplan check: 0 faults
  SCAN SHIFT PASS: 8 chains, 5056 shift cycles
  FILL TIMING PASS
  DENSITY WINDOWS PASS: the deck flagged no window
  GATE-OPEN PASS: 115 gates, 115 open, 0 never open (0 listed), unlisted gaps 0, stale entries 0, ...
  POWER SUMMARY PASS: 95.490 mW, classes and units meet the sign-off's figures
  SPARE REACH PASS: every logic cell within 300 um of a spare group (worst 283.6 um), 100 groups, 852 cells, 0.5610% ...
  READBACK PASS: 14 passed, 0 failed
  TABLES WRITTEN: doc/tables/dsf_rect_clock_insertion.rst (3 clocks), doc/tables/dsf_rect_port_timing.rst (21 rows), build 9fc083d
  fingerprint: 84 lines written to build/dsf_rect/flow/fingerprint.txt

Both levels against release 1.6
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rectangle, 1.6
     - Rectangle, 1.7
     - L, 1.6
     - L, 1.7
   * - Setup, func slow (ns)
     - +0.164
     - +0.281
     - +0.322
     - +0.255
   * - Hold, fast (ns)
     - +0.106
     - +0.126
     - +0.113
     - +0.111
   * - Setup and hold with fill, bound (ns)
     - +0.036, +0.106
     - +0.126, +0.126
     - +0.205, +0.113
     - +0.121, +0.111
   * - Shift setup (ns)
     - +1.296
     - +1.415
     - +0.971
     - +1.618
   * - Virus power (mW)
     - 95.66
     - 95.49
     - 94.94
     - 93.69
   * - IR, VDD and VSS (%)
     - 0.332, 0.389
     - 0.333, 0.372
     - 0.332, 0.323
     - 0.336, 0.301
   * - Clock offsets, flop and SRAM (ns)
     - 0.258, 0.396
     - 0.132, 0.431
     - 0.136, 0.391
     - 0.171, 0.385
   * - Spare groups, cells, share, worst reach
     - 104, 864, 0.563%, 289.1 um
     - 100, 852, 0.561%, 283.6 um
     - 91, 825, 0.540%, 285.2 um
     - 94, 834, 0.548%, 285.7 um
   * - Wire, clock and signal (m)
     - 0.686, 6.707
     - 0.679, 6.591
     - 0.773, 6.783
     - 0.751, 6.668
   * - Scan shift cycles
     - 5,054
     - 5,056
     - 5,056
     - 5,054

Both levels hold 51,443 synthesized cells with 17,005 registers (51,292 and 17,001 in release 1.6). The
enqueue rate (19.05 Gb/s), the virus window (1,129 cycles), the gate openings (115 of 115), coverage (99.70%
and 99.35%) and mutants (96.7%, control 90%) are release 1.6's.

ECO bases and the larger trial
------------------------------

``eco/base_fingerprint.txt`` and ``eco/base_fingerprint_rect.txt`` were written from the release build with
the release commit (83 and 84 lines, equal to the release build's own fingerprints). ``make base`` for each
level then extracted ``9fc083d`` from the history into the level's base folder, laid it out again at 8
threads and compared it::

  FINGERPRINT EQUAL: 83 lines        (the L, 16 minutes)
  FINGERPRINT EQUAL: 84 lines        (the rectangle, 19 minutes)

The larger trial patch on each base (``make eco LEVEL=... ECO_PATCH=tests/cases/eco_trial_upper.patch
THREADS=4``) passed every check of the ECO stage: SELF-CHECK PASSED, ECO CONSTANTS PASS, no router or antenna
fault, and FINGERPRINT EQUAL. Against the new bases its cone is smaller than on release 1.6's:

- The L: 8 gates and 3 buffers with 43 edits, 28 nets routed again. The stage's routed timing at 6.6667 ns
  gave +0.299 ns setup and +0.137 ns hold. The gates landed 58.0, 78.2, 111.2 and 115.2 um from their targets,
  and 152.7, 300.2, 443.5 and 456.7 um.
- The rectangle: 3 gates and 5 buffers with 30 edits, 21 nets routed again, and -0.648 ns setup (5 endpoints,
  -5.41 ns in all) and +0.124 ns hold. The gates landed 152.5 and 174.3 um away in the core register block's
  group, as stand-ins (an inverter on a NAND2, a NOR2 on an A21OI), and the O21AI 202.3 um away in the
  dequeue's deep group. The worst path runs from the skid buffer's head into the free list's one-cycle update,
  and the spare O21AI drives it in 1.10 ns::

     0.515    2.752 ^ u_queue_manager.u_enqueue.head[133]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
     0.585    3.337 ^ rebuffer4900/X (sg13g2_buf_2)
     0.612    3.949 v _036288_/Y (sg13g2_nand3_1)
     1.097    5.045 ^ spare_core_13_oai1/Y (sg13g2_o21ai_1)
     ...
     0.176    8.922 ^ _040671_/Y (sg13g2_xnor2_1)
    -0.648   slack (VIOLATED)

  The enqueue's deep group stands 800 um north of the skid buffer's head (x 345, y 1,250), at the unit's
  densest spot, so the mapping reached for other groups. The miss stands in ``tb/pending``
  (``eco-trial-rect``).

Each level's ECO configuration took its trial's layout: ``signoff run signoff/dsf_eco.toml --only
lock,frozen`` and ``signoff run signoff/dsf_eco_rect.toml --only lock,frozen`` both passed, with no change to
placement, base layers, clock tree, pins, pin order, outline, ports or the grid's top layers against their
bases' final DEFs.

Release bars
------------

``signoff run signoff/dsf_150.toml -j 8 --release --out build/signoff/release_l`` on the L's release layout, 47
minutes beside the end of the rectangle's ``make signoff`` steps::

  FAIL  drc          3 of 9 items passed, 2809 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF FAIL dsf_150 (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the L's density windows fail there, as in releases 1.5.1 and 1.6.

``signoff run signoff/dsf_rect.toml -j 8 --release --out build/signoff/release_rect`` on the rectangle's
release layout, 35 minutes, after the L's::

  PASS  drc          3 of 3 items passed, 2094 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS dsf_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run
-------

- The smaller trial patch on either new base, and a whole sign-off of either trial ECO with its level's ECO
  configuration (only ``lock`` and ``frozen`` ran).
- ``make checks-bad``, ``make views-readback-bad``, ``make eco-stop-bad`` and ``make eco-patch-bad`` on the new
  layouts; their scripts did not change.
- ``make bench-faults``; its open item ``desc_depth`` stands as before.
- The latency checker's per-run frame figures for the ``timeload`` run (the verification notes say so).
