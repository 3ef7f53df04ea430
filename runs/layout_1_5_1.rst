Release 1.5.1 virus and spare groups
====================================

Release 1.5.1 keeps release 1.5's RTL, outline, pins, macro places and 150 MHz clock. Two things change: the
virus run's line reset moves so that every clock gate opens in the power window, and the spare groups are
deepened so that the larger trial change maps close to its logic. This record covers the development runs in
the project's own checkout (build folder empty before the flow). The release runs are in
``runs/release_1_5_1.rst``.

Virus line reset
----------------

Release 1.5's virus left index 15's statistics gate closed (114 of 115 gates open). ``make virus-probe``
binds a probe into the bench and prints the line reset's time, the frames on XGMII before it, and each
statistics index's first and last count. On the RTL at 6.6667 ns, with the sign-off's simulator seed
(``make virus-probe VIRUS_RUN='+verilator+seed+1 +test=virus +virus_reset_after=N'``):

.. list-table::
   :header-rows: 1

   * - ``+virus_reset_after``
     - Line reset (ns)
     - Frame that the reset cuts
     - Index 15's first count (ns)
     - Window (ns)
   * - 900 (bench default)
     - 9,099.5
     - index 14 (LLID 0x1E0E), /S/ 20 line cycles before
     - 14,284.1, after the window
     - 2,859.6 to 10,438.8
   * - 940
     - 9,483.5
     - index 15 (LLID 0x1F0F), already counted at 9,184.6 ns
     - 9,184.6
     - 2,859.6 to 10,412.2
   * - 985 and 1,030
     - 9,867.5
     - index 0 (LLID 0x1000)
     - 9,184.6
     - 2,859.6 to 10,385.5
   * - 1,040
     - 10,251.5
     - index 2 (LLID 0x1202)
     - 9,184.6
     - 2,859.6 to 10,385.5

Without the seed the same runs move by a few nanoseconds (985: reset at 9,868.3 ns, window 2,853.4 to
10,432.7 ns). The reset waits for the next data frame's /S/ once the cycle count has passed, so it moves in
steps of one data frame slot (384 ns). We took 985, which lies between the step at 900 to 940 and the one at
1,030 to 1,040. Every value from 940 to 1,040 passes the bench with 19.05 Gb/s, no commit wait and one
line-reset drop. The latency checker passes at each, so the first five frames are still read 12 or 13 cycles
after their first bank write. ``design.json`` gives the virus run ``+test=virus +virus_reset_after=985``, and
both sign-off configurations name that run as the power workload. The sign-off's gate-level run counts power
over the same window as the RTL run, 2,859.6 to 10,385.5 ns (1,129 core cycles), and the gate-open check finds
115 of 115 gates open there::

  GATE-OPEN PASS: 115 gates, 115 open, 0 never open (0 listed), unlisted gaps 0, stale entries 0, ...

Spare groups
------------

The larger trial (``tests/cases/eco_trial_upper.patch``) resynthesizes to 4 NAND2, 5 NOR2 and one each of
A21OI, O21AI and inverter, plus two buffers. Release 1.5's unit groups held one of each kind, so its mapping
took 7 gates from the core register block's group 361 to 413 um away. The spare stage now gives each unit of
the queue manager, the builder, the realignment, the transmit FIFO, the line transmitter and local time a
deep group of 28 cells and an overflow group of 10 cells 40 to 130 um from it. Before the full flow, the stage
was tried on release 1.5's global placement and the trial's release 1.5 cone was mapped onto it with the
mapping script alone (no route): 11 of 12 gates landed within 158 um of their targets, against 7 of 12 over
361 um before.

The spare stage of the development run (``build/flow/reports/spares.txt``)::

  unit and register groups 7195.9 um2, 61 reach groups at least 1660.2 um2, share at least 0.584%
  groups 91: 30 by unit and register block, 61 for reach of 2 roles
  spare cells 825, area 8856.1 um2 (0.584% of the placed cell area)

The deep groups near the enqueue's length check are the scheduler's (144.9, 554.1 um) and the dequeue's
(159.3, 475.0 um). The enqueue's own deep group stands at its densest spot, near its north end (329.9,
1,785.6 um), since the unit runs 1,240 um along the west strip.

Development layout
------------------

The flow from synthesis to GDS took 13 minutes (``make -j 7 build/flow/final.gds``, 8 threads), and ``signoff
run signoff/dsf_150.toml -j 8`` 30 minutes. Against release 1.5's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1 development
     - Release 1.5
   * - Setup, func slow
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
   * - Power in the virus window
     - 94.94 mW over 1,129 cycles
     - 95.85 mW over 1,137 cycles
   * - IR drop, worst rail
     - 0.332% (3.98 mV)
     - 0.342% (4.11 mV)
   * - Gates open in the virus window
     - 115 of 115
     - 114 of 115
   * - Clock offset from the mean, flops and SRAMs
     - 0.136, 0.391 ns
     - 0.195, 0.392 ns
   * - Spares on the final layout, worst reach
     - 91 groups, 825 cells, 0.540%, 285.2 um
     - 79 groups, 469 cells, 0.335%, 290.5 um

The sign-off ended SIGNOFF FAIL on ``record`` (the figures recorded by release 1.5 differ, for example
``bench_virus_mpcp_discards`` 9 against 10, since the reset now falls elsewhere) with ``drc`` open on the 22
density windows over the notch. ``make checks`` passed.

Trial patches on the development layout
---------------------------------------

The development layout's commit (``3d03bee``) was extracted as an ECO base beside its build, fingerprinted,
and both trial patches were made on it with ``make eco`` at 4 threads:

.. list-table::
   :header-rows: 1

   * - Patch
     - Gates and distances
     - Checks
     - Setup, hold after the stage
   * - ``eco_trial_upper.patch``
     - 12 gates and 2 buffers, 59 edits, 31 nets; 11 gates 38.6 to 158.0 um from their targets (spare_core_23,
       _24 and _14), the output A21OI 193.9 um from its target at (202.1, 696.8 um)
     - SELF-CHECK PASSED, ECO CONSTANTS PASS, FINGERPRINT EQUAL
     - +0.203 ns, +0.134 ns (release 1.5: -0.348, +0.120 ns)
   * - ``eco_trial.patch``
     - one idle spare inverter for a constant 1, 131.4 um from its target, 2 edits, 1 net
     - SELF-CHECK PASSED, ECO CONSTANTS PASS, FINGERPRINT EQUAL
     - +0.321 ns, +0.134 ns (unchanged)

The longest patch net fell from 408 to 199 um. The output gate's target lies between the scheduler's groups
and the queue table's (166.6, 916.7 um), 194 um from the nearest free A21OI, so the "about 150 um" of the plan
is met for 11 of the 12 gates. ``make eco-stop-bad`` still stops (``ECO STOP: m8 needs a free sg13g2_mux2_1
within 1200 um of (138.2, 194.7), and none is left``), since only the register groups hold MUX2 cells, and
``make eco-patch-bad`` still fails (``SELF-CHECK FAILED: 542 observed points differ``).
