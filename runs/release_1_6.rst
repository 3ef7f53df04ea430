Release 1.6
===========

Release 1.6 is commit ``11f5759``. It lays the 150 MHz design out on two floorplans from one flow: the
rectangle ``dsf_rect`` for a second chip top, with XGMII on the east edge (``runs/layout_1_6.rst``), and
release 1.5.1's L ``dsf_150``, which must come out unchanged. The commit was cloned beside the project into a
new folder with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record TABLES_RELEASE=1.6`` ran to
the end for both levels in turn, each in its own folders: the layout flow from synthesis to GDS, the sign-off
command with the level's configuration, our own checks, the dequeue rate with both sinks, the hand-off views
with their read-back, the integration notes' tables and the layout's fingerprint, and for the L the
comparison with release 1.5.1's layout as ``make base`` rebuilds it. It started at 11:12 UTC and ended
1 hour 45 minutes later with exit 0, every step of both levels passing.

The L
-----

The L's sign-off verdict is release 1.5.1's::

  PASS  slack        42 of 42 items passed, 625 s
  PASS  ir           2 of 2 items passed, 1358 s
  PASS  mutants      2 of 2 items passed, 1456 s
  OPEN  drc          3 of 9 items passed, 1555 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       35 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dsf_150 (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The 22 open markers are the density deck's windows over the notch, which stand in ``tb/pending`` as
``tool:`` rows, and ``make check-density-windows`` passes them (``DENSITY WINDOWS PASS: 22 markers``). Every
figure equals release 1.5.1's: setup +0.322 ns, hold +0.113 ns, power 94.94 mW, IR 0.332% on VDD and 0.323%
on VSS. Our own checks, the rate, the read-back (``READBACK PASS: 14 passed, 0 failed``), the tables and the
fingerprint passed as in release 1.5.1, and the comparison found the L unchanged::

  FINGERPRINT EQUAL: 84 lines          (release 1.5.1 rebuilt from 84fe565 against eco/base_fingerprint.txt)
  FINGERPRINT EQUAL: 84 lines          (this L against the same file)
  LAYOUT EQUAL: final DEF identical (150249147 bytes), 43 of 43 GDS layers equal (41259349 shapes)

The final DEF is also byte for byte release 1.5.1's release build. ``make layout-unchanged-bad`` ran on the
development checkout: the base commit built with the route's hold margin at 0.14 instead of 0.15 gave
``FINGERPRINT DIFFERS`` and ``LAYOUT DIFFERS: DEF differs in 1230977 lines; 24 of 43 GDS layers differ``
(16 minutes, most of it the changed build).

The rectangle
-------------

The rectangle's layout is byte for byte run 3 of the development runs (its final DEF), so the figures in
``runs/layout_1_6.rst`` are the release's::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 672 s
  PASS  power        5 of 5 items passed, 807 s
  PASS  clocks       22 of 22 items passed, 1169 s
  PASS  lvs          13 of 13 items passed, 1210 s
  PASS  ir           2 of 2 items passed, 1424 s
  PASS  mutants      2 of 2 items passed, 1554 s
  PASS  drc          3 of 3 items passed, 1579 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       35 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dsf_rect: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The density deck flags no window, as the plan expected of a rectangle. Our own checks, the rate and the
read-back on the same layout::

  SCAN SHIFT PASS: 8 chains, 5054 shift cycles
  four-state check: 0 faults
  timestamp write to output register: longest 5 line cycles, shortest 5, limit 6
  floorplan check: 0 faults
  slow   clk_core    14970     12    1.801    2.197    2.455    0.654     0.258     0.396    0.300    0.500
  fast   clk_core    14970     12    0.795    0.981    1.070    0.275     0.094     0.185    0.300    0.500
  func   slow   setup      40840     0.164      -0.473    0.036  u_queue_manager.u_bank3.sram_wdata[107]$_DFF_P_/D
  func   fast   hold       40511     0.106      -0.014    0.106  u_mpcp_buffer.u_sram_even.u_macro/A_DIN[44]
  FILL TIMING PASS
  DENSITY WINDOWS PASS: the deck flagged no window
  GATE-OPEN PASS: 115 gates, 115 open, 0 never open (0 listed), unlisted gaps 0, stale entries 0, ...
  POWER SUMMARY PASS: 95.658 mW, classes and units meet the sign-off's figures
  WIRE LENGTH: clock 0.686 m, signal 6.707 m, total 7.393 m, clock share 9.3%
  FILL CAPACITANCE: 74860 nets, 1216.9 pF before fill, 1299.0 pF with it, 6.7% more
  SPARE REACH PASS: every logic cell within 300 um of a spare group (worst 289.1 um), 104 groups, 864 cells, ...
  BENCH PASS
  READBACK PASS: 14 passed, 0 failed
  TABLES WRITTEN: doc/tables/dsf_rect_clock_insertion.rst (3 clocks), doc/tables/dsf_rect_port_timing.rst (21 rows)
  fingerprint: 84 lines written to build/dsf_rect/flow/fingerprint.txt

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsf_rect``
     - ``dsf_150`` (L)
   * - setup, func, slow
     - +0.164 ns
     - +0.322 ns
   * - hold, fast
     - +0.106 ns
     - +0.113 ns
   * - shift mode, setup and hold
     - +1.296, +0.106 ns
     - +0.971, +0.113 ns
   * - bound with fill, setup and hold
     - +0.036, +0.106 ns
     - +0.205, +0.113 ns
   * - virus power (1,129 core cycles)
     - 95.66 mW
     - 94.94 mW
   * - IR drop, VDD and VSS
     - 0.332%, 0.389%
     - 0.332%, 0.323%
   * - taps, each rail
     - 79.7 mA
     - 79.1 mA
   * - die area
     - 4,574,037 um2
     - 5,688,941 um2
   * - utilization at the floorplan
     - 51.96%
     - 51.02%
   * - cell area at sign-off
     - 1,635,077 um2
     - 1,641,415 um2
   * - clock offsets, flops and SRAMs (slow)
     - 0.258, 0.396 ns
     - 0.136, 0.391 ns
   * - spare groups, cells, share, worst reach
     - 104, 864, 0.563%, 289.1 um
     - 91, 825, 0.540%, 285.2 um
   * - wire, clock and signal
     - 0.686, 6.707 m
     - 0.773, 6.783 m
   * - fill capacitance
     - +6.7%
     - +6.5%

Enqueue (19.05 Gb/s, 992 words, commit waits 0, one line-reset drop), the gate openings (115 of 115), the
coverage (99.70% of lines, 99.35% of branches) and the mutants (96.7%, control 90%) are the RTL's and
repeat exactly at both levels.

.. image:: layout_rect.png
   :width: 480

The rectangle's ECO base
------------------------

``eco/base_fingerprint_rect.txt`` was written from the release build of the rectangle with the release commit
(84 lines). ``make base LEVEL=dsf_rect`` then extracted ``11f5759`` from the history into
``build/dsf_rect/base``, laid the rectangle out again at 8 threads and compared it::

  FINGERPRINT EQUAL: 84 lines        (13 minutes)

The larger trial patch on that base (``make eco LEVEL=dsf_rect ECO_PATCH=tests/cases/eco_trial_upper.patch``,
4 threads, 17 minutes) passed every check of the ECO stage: SELF-CHECK PASSED, ECO CONSTANTS PASS, 18 cells on
spares (12 gates and 6 buffers) with 69 edits, 37 nets routed again with no router or antenna fault, and
FINGERPRINT EQUAL (84 lines). The stage's routed timing at 6.6667 ns gave +0.090 ns setup and +0.135 ns hold.
The gates landed 43.8, 49.3, 71.4 and 124.6 um from their targets, and eight of them 444.2 to 707.3 um: the
cone lies at the skid buffer's head registers beside the traffic manager's pins (x 30, y 440 to 600), and ten
of its cells took the enqueue's deep group, which stands at the unit's densest spot 500 um further north (x
186, y 995). That distance stays open. Setup and hold stay positive, since the six buffers carry the long wires.

Release bars
------------

``signoff run signoff/dsf_rect.toml -j 8 --release --out build/signoff/release_rect`` on the rectangle's
release layout, 32 minutes::

  PASS  drc          3 of 3 items passed, 1896 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS dsf_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/dsf_150.toml -j 8 --release --out build/signoff/release_l`` on the L's release layout,
32 minutes, after the rectangle's::

  FAIL  drc          3 of 9 items passed, 1878 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF FAIL dsf_150 (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the L's density windows fail there, as in release 1.5.1.

Not run
-------

- The smaller trial patch on the rectangle's base (it passed on the development base). On that base ``make
  eco-stop-bad LEVEL=dsf_rect`` still stops at ``m8`` (``ECO STOP: m8 needs a free sg13g2_mux2_1 within 1200 um
  of (286.1, 347.8), and none is left``), and ``make eco-patch-bad`` fails the larger trial's self-check with
  one output inverted (``SELF-CHECK FAILED: 542 observed points differ``).
- The kit's whole deck with its extra rules on the rectangle (the sign-off's routine deck passed).
- ``make bench-faults`` (RTL only, unchanged since release 1.5.1).


