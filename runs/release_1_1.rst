Release 1.1
===========

Release 1.1 is commit ``1413ebe`` ("ECO: flop clock and reset pins join no patch net ..."). It was cloned
into a new folder, its build link pointed at an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran to
the end: the base rebuilt from commit ``bba868d`` out of the clone's history and compared with its fingerprint,
the ECO stage on it, the sign-off command on the ECO layout, our own checks and the dequeue rate on the patched
copy, and the hand-off views of the ECO layout with their read-back. It started at 06:40 and ended at 07:40 UTC,
60 minutes on 8 threads, and exited 0. ``signoff run --release`` then judged the same layout.

Verdicts
--------

``make signoff``::

  FINGERPRINT EQUAL: 84 lines                          (the base rebuilt from bba868d)
  eco map: 47 cells on spares, 190 edits
  FINGERPRINT EQUAL: 84 lines                          (the ECO layout below Metal1, Activ fill included)
  PASS  equiv        6 of 6 items passed, 471 s
  PASS  slack        42 of 42 items passed, 477 s
  PASS  frozen       11 of 11 items passed, 601 s
  PASS  lvs          13 of 13 items passed, 1356 s
  PASS  mutants      2 of 2 items passed, 1480 s
  OPEN  drc          3 of 9 items passed
        fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dsf (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The 34 markers are the density deck's windows over the notch, as in release 1.0, which stand in
``signoff/pending``. Our stand-in check on the same run::

  DENSITY WINDOWS PASS: 34 markers, each a window over the notch that meets its limit inside the outline

with the lowest coverage inside the L at 37.0% (Activ), 47.4%, 37.2%, 34.7%, 45.0% and 33.2% (Metal1 to Metal5)
against 25%. The run recorded its figures (``--record``), so ``record`` compared nothing; ``runs/signoff.csv``
holds them, and later runs are compared with them.

``signoff run --release`` on the same layout, 30 minutes::

  PASS  record       20 of 20 items passed, 0 s
  FAIL  drc          3 of 9 items passed, 1820 s
        fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF FAIL dsf (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

The release bars allow nothing open, so the same 34 density markers fail it. Every other check passed with the
release bars, ``record`` among them against the figures that the first run had just recorded.

The ECO
-------

The frozen check compared the ECO layout with the base's final DEF: placement, base layers, clock tree, pins,
pin order, outline and ports unchanged, and TopMetal1, TopMetal2 and their vias untouched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count; the stage touched 92)
     - 97
   * - spares taken
     - 47 (39 cells of the patch, 8 buffers)
   * - worst setup from the GATE run count, whose paths now pass the patch's comparison (func, slow)
     - +0.842 ns, ``u_builder.gate_run[1]`` to ``u_builder.mpcp_run[2]``
   * - crossing bound into the new register (6.4 ns, slow)
     - +1.273 ns, ``u_core_bridge.held_addr[6]`` to ``spare_core_04_flop0``
   * - read data of ``MPCP_CTRL`` (func, slow)
     - +1.467 ns, ``u_core_regs.access_word[5]`` to ``u_core_regs.local_rdata[1]``
   * - antenna faults (router and sign-off)
     - 0 (no spare diode taken)

The new and rerouted nets, with their lengths by layer, are listed by the ECO stage; the longest are the three
buffered limit bits, 0.86 to 1.18 mm, mostly on Metal5 (``runs/eco_1_1.rst``). The edits and the ECO layout
equal those of the development build at the same commit: the same ``edits.txt`` and a final DEF of the same
checksum.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, worst (func, slow)
     - +0.206 ns
     - +0.186 ns
   * - Hold, worst (func and shift, fast)
     - +0.023 ns
     - +0.034 ns
   * - Shift setup (slow)
     - +1.730 ns
     - +1.273 ns
   * - Bound with fill, setup and hold
     - +0.073 ns, +0.023 ns
     - +0.085 ns, +0.034 ns
   * - Enqueue rate (virus, first 1,000 core cycles)
     - 17.6 Gb/s
     - 17.6 Gb/s
   * - Dequeue rate, 60, 61, 64, 65 and 1514 bytes (``make rate``)
     - 1.000 (not in ``make signoff``)
     - 1.000
   * - Power in the virus window (typical)
     - 118.7 mW
     - 119.4 mW
   * - IR drop VDD, VSS at the virus power
     - 0.385%, 0.412%
     - 0.378% (4.53 mV), 0.409% (4.91 mV)
   * - IR drop at 1.25 times the virus power
     - 0.48%, 0.51%
     - 0.47%, 0.51% (limit 2%)
   * - Clock skew, port skew, clock-pin slew
     - 0.291 ns, 0.101 ns, 65 ps
     - 0.303 ns, 0.105 ns, 56 ps
   * - Placed cells, cell area, macro area
     - 89,828, 1,774,764 um2, 924,038 um2
     - 89,456, 1,782,443 um2, 924,038 um2
   * - Synthesized cells, registers
     - 64,173, 17,461
     - 64,487, 17,464
   * - Die area (goal at most 5,906,000 um2)
     - 5,905,629 um2
     - 5,905,629 um2
   * - Router markers, LVS
     - 0, clean
     - 0, clean
   * - Coverage, lines and branches
     - 98.5%, 97.95%
     - 98.51%, 97.96%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The shift-mode setup fell because the new register's write path is a crossing bounded at 6.4 ns in both modes.

Own checks, rate and views
--------------------------

From the same ``make signoff``, on the patched copy and the ECO layout::

  SCAN SHIFT PASS: 8 chains, 5208 shift cycles
  four-state check: 0 faults
  timestamp write to output register: longest 5 line cycles, shortest 5, limit 6
  floorplan check: 0 faults
  FILL TIMING PASS
  DENSITY WINDOWS PASS: 34 markers, each a window over the notch that meets its limit inside the outline
  60-byte frames: 1000 words in 1000 cycles, 0 idle, deq_hold high in 0      (and 61, 64, 65, 1514 bytes)
  BENCH PASS

``build/views/MANIFEST.txt`` names ``1413ebe`` with one changed tracked file, ``runs/signoff.csv``, which the
run's ``--record`` had just written, and the sign-off run's ``report.json`` (verdict OPEN), whose DEF and GDS are
the ones in the views. Every view was read back::

  abstract: 448 of 448 ports have pins, 12 layers obstructed
  timing view: 448 pins, 888 timing edges            (each of slow, typical, fast)
  constraints func: 3 clocks, 596 input and 298 output delays, 0 warnings
  GDS build/views/dsf_top.gds: top dsf_top, outline of 6 corners, 450 pins with 458 shapes checked, 0 faults
  activity: 321633 annotated of 356720 pins and ports
  power: 121.00 mW against the sign-off's 119.38 mW (+1.35%)
  READBACK PASS: 13 passed, 0 failed

Not run
-------

- The kit's whole deck with its extra rules was not run on this layout; it found nothing but the density
  windows on release 1.0's (``runs/drc_full_deck.rst``). The ECO changed only Metal1 to Metal5, their vias and
  their fill.
- Release 1.0 was not rebuilt from ``ff5191f`` in this session; its build uses only its own checkout.
- The antenna repair by spare diode in the ECO stage was not exercised, since the route left no antenna fault.

Still open
----------

- The density windows over the notch (34 markers, ``tool:`` rows).
- The base's own configuration has no recorded figures, so its ``record`` check stays unmet
  (``runs/base_1_1.rst``).
- DRC and LVS take the SRAMs as black boxes.
- The patch's own check is random simulation; the proofs of the ECO netlist are the sign-off's ``equiv`` and
  ``rtl``.
