Release 1.7.1
=============

Release 1.7.1 is commit ``e1d27ab``. It changes the ECO stage's mapping, so that the rectangle's release 1.7
base takes the larger trial patch again, and corrects three sentences of the documents. No RTL, bench,
constraint or flow stage of the base changed, so both levels keep release 1.7's layouts and ECO bases
(``9fc083d``).

Cause
-----

On the rectangle's base the larger trial (``tests/cases/eco_trial_upper.patch``) synthesizes to three gates.
An inverter and a NOR2 read the skid buffer's head bits 128, 129 and 134 beside the traffic manager's pins (x
30, y 440 to 470). An O21AI combines them with ``_001973_``, the output of a NAND3 at (222, 1,017), and its
output replaces ``net26286``, which the base drove from ``rebuffer26286``, a BUF1 copy of ``head[134]``. That
net's four loads stand 740 um from the head bits: a NOR4 and a NAND4 of the free list's one-cycle update at
(216 to 229, 1,020 to 1,024), and a NAND2B and a length buffer at (273, 1,194).

Release 1.7's trial put the inverter and the NOR2 in the core register block's group near the head bits, and
the O21AI in the dequeue's deep group at (190, 941), 110 um from the NOR4 and the NAND4. The scheduler's groups
held O21AIs 92 and 124 um from the O21AI's target, and the deep group that it took is as close to its critical
loads as they are, so the distance did not cost the time. The O21AI, a spare of drive 1, drove the whole 405 um
net of the buffer that it replaced::

     0.612    3.949 v _036288_/Y (sg13g2_nand3_1)
     1.097    5.045 ^ spare_core_13_oai1/Y (sg13g2_o21ai_1)
     ...
    -0.648   slack (VIOLATED)

The mapping's long-net step had left that net alone for two reasons. It counted only the patch's own pins as
a net's loads, and a patch output's loads are the base's, so an output was never buffered at any length. And a
net of the patch was buffered only past 400 um, which this one (338 um from the gate's place to its farthest
load) was not.

Hand edits
----------

Before the mapping changed, the failing edit list was changed by hand and the ECO stage's route and timing
(``make eco-route`` on a copy of the base database, 4 threads, about 3 minutes each) ran on each version. The
edit lists stood in the build folder and are not kept. The timing is the stage's own at 6.6667 ns, with the
sign-off's capacitance scaling.

.. list-table::
   :header-rows: 1

   * - O21AI
     - Its output
     - Setup (ns)
   * - dequeue's deep group
     - the whole net (release 1.7's mapping)
     - -0.648
   * - dequeue's deep group
     - a BUF4 beside the loads, 110 um away, drives all four
     - -0.227
   * - dequeue's deep group
     - the two near loads, and a BUF4 beside them drives the far two
     - -0.069
   * - scheduler's deep group
     - the two near loads, and a BUF4 beside the gate drives the far two
     - +0.022
   * - dequeue's deep group
     - two BUF4 beside the gate, one for the near and one for the far loads
     - +0.065
   * - dequeue's deep group
     - one BUF4 beside the gate drives all four
     - +0.102
   * - scheduler's deep group
     - one BUF4 beside the gate drives all four
     - +0.149

A spare gate's drive of 1 was the cause. With a BUF4 within a few microns, the O21AI took 0.28 ns and the
BUF4 0.30 ns. A buffer near the loads left the gate driving the 110 um between them, and splitting the loads
between two buffers doubled the gate's load.

Fix
---

``scripts/eco_map.py`` now counts a patch output's base loads in its long-net step, buffers a net of the
patch past 150 um (the reach that already held for a branch of a base net), and takes for it only a BUF4
within 50 um of the spare gate, since a buffer further off or an XOR2, MUX2 or delay cell in its place adds a
stage and leaves the gate's drive on the wire. The longest nets take their buffers first, measured as the
decision measures them. With only the first two changes the L's trial gave its two patch nets of 331 and 284
um delay cells 113 to 127 um away and left two head bits' branches of 443 and 454 um without a buffer, so the
third change and the order came with them. On the L's base the new mapping writes the same 43 edits as
release 1.7's, since its two long patch nets find no free BUF4 beside their gates.

Trials on the release 1.7 bases
-------------------------------

Each trial ran with ``make eco LEVEL=... ECO_PATCH=tests/cases/NAME.patch THREADS=4`` at ``3283837`` in the
development build, the smaller ones with ``ECO_DIR`` set to a folder of their own, two at a time, 17 to 19
minutes each. Each began by holding its base to the fingerprint (FINGERPRINT EQUAL), and each passed the
patch's self-check (SELF-CHECK PASSED), the constants check (ECO CONSTANTS PASS), the route with no antenna
fault, and the metal-only comparison with its base (FINGERPRINT EQUAL). The L's 74 router markers are the
base's own, between the XGMII pins and the notch. Timing is the stage's routed timing at 6.6667 ns, the worst
of the three clocks (the L's hold is the line clock's, and its core clock keeps the +0.137 ns of release 1.7's
record).

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells on spares
     - Setup, hold (ns)
     - Gates from their targets (um)
     - Release 1.6's base
   * - larger, rectangle
     - 3 gates, 6 buffers, 33 edits, 22 nets
     - +0.102, +0.124
     - 152.5, 174.3, 202.3
     - 12 gates, 6 buffers; +0.090, +0.135; 43.8, 49.3, 71.4, 124.6, and eight 444.2 to 707.3
   * - larger, L
     - 8 gates, 3 buffers, 43 edits, 28 nets
     - +0.299, +0.135
     - 58.0, 78.2, 111.2, 115.2, 152.7, 300.2, 443.5, 456.7
     - 12 gates, 2 buffers; +0.203, +0.134; 11 gates 38.6 to 158.0, the output A21OI 193.9
   * - smaller, rectangle
     - one idle spare inverter, 2 edits, 1 net
     - +0.309, +0.124
     - 105.4
     - not run on that base
   * - smaller, L
     - one idle spare inverter, 2 edits, 1 net
     - +0.299, +0.135
     - 84.8
     - 131.4

The L's release 1.6 base is release 1.5.1's, whose cone as synthesized held 12 gates. On the release 1.7 bases
the cone is smaller because the patch finder takes other points on the new netlists. The rectangle's
worst core path is now the trial's own, through the O21AI and its BUF4::

     0.614    3.947 v _036288_/Y (sg13g2_nand3_1)
     0.282    4.229 ^ spare_core_13_oai1/Y (sg13g2_o21ai_1)
     0.296    4.525 ^ spare_core_13_buf0/X (sg13g2_buf_4)
     ...
     0.102   slack (MET)

The gates stay 150 to 460 um from their targets on both bases. A target is the mean place of the base cells
that a gate joins, and these cones join the head bits to logic 400 to 740 um away, so a gate near one end is
far from the mean. The farthest distance stays open, as in the README.

The sign-off's timing group judged the rectangle's larger trial with its ECO configuration (``signoff run
signoff/dsf_eco_rect.toml --only timing --out build/signoff/eco_timing_rect -j 8``, 12 minutes)::

  PASS  parasitics   3 of 3 items passed, 313 s
  PASS  electrical   19 of 19 items passed, 314 s
  PASS  corners      12 of 12 items passed, 315 s
  PASS  slack        42 of 42 items passed, 316 s
  PASS  exceptions   3 of 3 items passed, 718 s
  PASS  clocks       22 of 22 items passed, 719 s
  PASS  constrained  19 of 19 items passed, 719 s
  PASS  sdc          24 of 24 items passed, 720 s
  figures: period_ns=6.6667 setup_slack_ns=0.13845 hold_slack_ns=0.12594 ...
  SIGNOFF PARTIAL dsf-eco-rect (not signed off): 8 passed; not run: lock, design, bench, ...

``signoff run signoff/dsf_eco_rect.toml --only lock,frozen`` and ``signoff run signoff/dsf_eco.toml --only
lock,frozen`` on the two larger trials' layouts passed (frozen 11 of 11 each). ``make eco-stop-bad`` still
stops at ``m8`` on both bases (``ECO STOP: m8 needs a free sg13g2_mux2_1 within 1200 um of (511.2, 340.2),
and none is left`` on the rectangle).

Bases
-----

A clean clone of ``e1d27ab`` with an empty build folder ran ``make base`` for each level in turn, 8 threads.
Each extracted ``9fc083d`` from the history, laid it out again and compared it::

  FINGERPRINT EQUAL: 83 lines        (the L, 04:27 to 04:46 UTC)
  FINGERPRINT EQUAL: 84 lines        (the rectangle, 04:47 to 05:04 UTC)

Neither level's layout changed, so ``eco/base_fingerprint.txt`` and ``eco/base_fingerprint_rect.txt`` keep
release 1.7's lines, and the figures of ``runs/release_1_7.rst`` stand for both levels.

Not run
-------

- ``make signoff`` and ``signoff run --release``: the release layouts are release 1.7's.
- A whole sign-off of any trial with its level's ECO configuration. The rectangle's larger trial had the
  timing group and the frozen check; the L's had the frozen check; the smaller trials had the ECO stage's own
  checks alone.
- ``make eco-patch-bad``; ``scripts/eco_patch.py`` did not change.
