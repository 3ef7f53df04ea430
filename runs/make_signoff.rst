End-to-end sign-off from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit ``6a38df1`` with an empty
build folder: synthesis and the layout flow to GDS (``make -B``), the whole
sign-off at 8 threads, our own checks and the hand-off views, in 25.5 minutes
on 15 cores. The sign-off compared its figures with ``runs/signoff.csv`` of
the whole-4 run (``runs/signoff_whole.rst``) and found all 20 within 2%, and
its final DEF is byte for byte the one that whole-4 judged, so the flow
rebuilds the same layout from committed files.

Sign-off's last lines::

  PASS  mutants      2 of 2 items passed, 1202 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  figures: ... power_mw=118.67 period_ns=7.2727 setup_slack_ns=0.11572 hold_slack_ns=0.019794 ...
  SIGNOFF PASS dsf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks on the same layout::

  SCAN SHIFT PASS: 8 chains, 5202 shift cycles
  four-state check: 0 faults
  timestamp write to output register: longest 5 line cycles, shortest 5, limit 6
  utilization over the L (placed): 0.5685 of 4739746 um2
  supply grid: 78 TopMetal2 shapes checked for TM2.bR
  floorplan check: 0 faults
  clock-tree slew: the constraints set no set_max_transition -clock_path, nothing to measure

``make views`` then wrote the GDS, the LEF abstract with the L outline, the
constraints of both modes, the slow, typical and fast timing views, the
netlist and the parasitics.

A run with ``--release`` on the same layout, which applies the release bars
and allows nothing open, also ended in SIGNOFF PASS with 30 checks passed, in
20 minutes.

Not covered by this run: the kit's extra DRC rules and its density rules
(``[decks] extra_rules = false``, ``density`` not set), and the inside of the
SRAMs, which DRC and LVS take as black boxes.
