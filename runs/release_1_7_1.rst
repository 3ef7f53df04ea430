Release 1.7.1
=============

Release 1.7.1 is commit ``583b2a3``. It changes the ECO stage so that the rectangle's release 1.7 base takes
the larger trial patch again, and corrects three sentences of the documents. No RTL, bench, constraint or flow
stage of the base changed, so both levels keep release 1.7's layouts and ECO bases (``9fc083d``). The stage
changed three times, each for a cause that the runs below found.

The first miss
--------------

On the rectangle's base, release 1.7's stage synthesized the larger trial (``tests/cases/eco_trial_upper.patch``)
to three gates. An O21AI replaced ``net26286``, a BUF1 copy of the skid buffer's ``head[134]``, and combined it
with ``head[128]``, ``head[129]`` and ``_001973_``, a NAND3 output beside the free list's one-cycle update. The
O21AI took the dequeue's deep group, 110 um from its critical loads, and the scheduler's groups held O21AIs as
close. With its drive of 1 it drove the replaced buffer's whole 405 um net::

     0.612    3.949 v _036288_/Y (sg13g2_nand3_1)
     1.097    5.045 ^ spare_core_13_oai1/Y (sg13g2_o21ai_1)
     ...
    -0.648   slack (VIOLATED)

The mapping never buffered a patch output, because its long-net step counted only the patch's own pins as
loads, and it buffered a patch net only past 400 um. Hand edits of that edit list (``make eco-route`` on a copy
of the base database, the ECO stage's own timing; the edit lists stood in the build folder and are not kept)
showed where the time went:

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
     - two BUF4 beside the gate, for the near and the far loads
     - +0.065
   * - dequeue's deep group
     - one BUF4 beside the gate drives all four
     - +0.102
   * - scheduler's deep group
     - one BUF4 beside the gate drives all four
     - +0.149

So the mapping now buffers a patch net, an output that takes over a base net's loads included, past 150 um
(``3283837``), and only with a BUF4 within 50 um of its gate, since anything else adds a stage and leaves the
gate's drive on the wire. The trial then gave +0.102 ns.

The patch was wrong
-------------------

The sign-off's equivalence checks on that ECO layout (``signoff run signoff/dsf_eco_rect.toml --only equiv,rtl``)
failed::

  FAIL  equiv        5 of 6 items passed, 272 s
        fail registers: 2 of 17005 registers' next states differ from the synthesised netlist:
        u_queue_manager.u_enqueue.frame_bytes[6], u_queue_manager.u_enqueue.frame_last[2]
  FAIL  rtl          5 of 6 items passed, 544 s

``net26286`` also feeds ``frame_bytes[6]`` and ``frame_last``, which take ``head.bytes`` (``head[138:128]``)
at a frame's first word. The formal check below gives as its counterexample the first word of a 1,085-byte
frame, which the new RTL accepts and the patched netlist would have stored as 1,149 bytes. The patch's
self-check had passed it on 16,384 patterns, because a frame's first word is rare in random states. The L's
trial passed both checks, and both smaller trials passed ``equiv``.

``scripts/eco_patch.py`` now proves every observed point that the patch reaches: the patched and the new
next-state functions of each, over the inputs, register outputs and macro outputs with ``scan_en`` at 0, go
to Z3 as a miter. A difference returns as a counterexample to the search for points, as the random check's do.
On the release 1.7 cone (``make eco-formal-bad``, ``tests/cases/eco_cone_shared_load.v``) it finds exactly the
sign-off's two registers in 4 seconds::

  formal check: 554 observed points reached by the patch, 554 left to the solver (6457 variables, 74229 clauses)
  formal check: 2 points differ
  DIFFERS reg:\u_queue_manager.u_enqueue.frame_bytes[6]$_DFFE_PP0P_: differs in the formal check
  DIFFERS reg:\u_queue_manager.u_enqueue.frame_last[2]$_DFFE_PP0P_: differs in the formal check
  SELF-CHECK FAILED: 2 observed points differ

With the counterexample the second search chose ``_001980_`` instead, the point that the L's patch takes, with
8 gates, and the formal check passed. ``make eco-patch-bad`` inverted the first output, which is now a
constant 0 whose loads the second point masks, so both checks passed it; the target inverts the last output
instead, and fails (``SELF-CHECK FAILED: 540 observed points differ``).

The slow path through the new cone
----------------------------------

The new cone joins the head bits at the traffic manager's pins (x 30, y 440 to 490) to three late nets beside
the free list's update (x 222, y 1,017). Mapped by wire length, it missed setup by 0.249 ns: the O21AI and a
NOR2 that the late path runs through went to the head bits, so the path crossed the block twice::

     0.610    3.946 v _036288_/Y (sg13g2_nand3_1)
     0.210    4.157 ^ spare_core_13_nor23/Y (sg13g2_nor2_1)
     0.305    4.461 ^ spare_core_13_buf0/X (sg13g2_buf_4)
     0.162    4.623 v spare_core_28_oai0/Y (sg13g2_o21ai_1)
     0.164    4.788 ^ spare_core_28_nor29/Y (sg13g2_nor2_1)
     0.298    5.085 ^ spare_core_28_buf2/X (sg13g2_buf_4)
     0.253    5.339 v spare_core_13_aoi0/Y (sg13g2_a21oi_1)

The mapping now weighs each wire by criticality. ``flow/eco_timing.tcl`` reads the base at the slow corner
and writes the arrival time at each cone input (the heads 2.72 to 3.06 ns, ``_001973_`` 3.77 ns, ``_001974_``
4.18 ns) and the required time at each output (``_001980_`` 5.17 ns). Carried through the cone at 0.25 ns a
cell, they give the late chain 0.40 ns of slack and the head bits' nets 1.03 ns and more, and the chain's nets
count up to nine times. A patch net's length past 150 um counts as a BUF4's wire. A variant that counted a
base branch past 150 um the same way gave the rectangle +0.214 ns, but on the L it left two head bits'
branches of 413 and 419 um without a buffer, because the few buffers near the head flops ran out, so a base
branch keeps its driver's weight.

Trials on the release 1.7 bases
-------------------------------

Each trial ran with ``make eco LEVEL=... ECO_PATCH=tests/cases/NAME.patch THREADS=4`` in the development
build, the smaller ones with ``ECO_DIR`` set to a folder of their own, two at a time. Each began by holding
its base to the fingerprint (FINGERPRINT EQUAL), and each passed the random and formal self-check, the
constants check, the route with no antenna fault, and the metal-only comparison with its base (FINGERPRINT
EQUAL). The L's 74 router markers are the base's own, between the XGMII pins and the notch. Timing is the
stage's routed timing at 6.6667 ns with the sign-off's capacitance scaling, the worst of the three clocks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells on spares
     - Setup, hold (ns)
     - Gates from their targets (um)
     - Release 1.6's base
   * - larger, rectangle
     - 8 gates, 7 buffers, 59 edits, 40 nets
     - +0.126, +0.124
     - 107.5, 109.4, 141.5, 163.9, 361.8, 610.0, 631.4, 691.5
     - 12 gates, 6 buffers; +0.090, +0.135; 43.8, 49.3, 71.4, 124.6, and eight 444.2 to 707.3
   * - larger, L
     - 8 gates, 3 buffers, 44 edits, 29 nets
     - +0.299, +0.135
     - 58.0, 78.2, 103.1, 123.3, 156.4, 300.2, 443.5, 456.7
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

On the release 1.7 bases the larger cone is 8 gates, where release 1.6's were 12, because the search for points
finds other points on the new netlists. On the L the weights changed three gates against release 1.7's mapping:
the two NAND2s swapped spares in the queue table's deep group, and the inverter took a NOR2 of its overflow
group, 156.4 um away, as a stand-in (44 edits against 43). The rectangle's worst core path is now the trial's
own, with the late chain beside the free list's update::

     0.614    3.953 v _036288_/Y (sg13g2_nand3_1)
     0.256    4.209 ^ spare_core_13_nor25/Y (sg13g2_nor2_1)
     0.212    4.420 v spare_core_13_oai1/Y (sg13g2_o21ai_1)
     0.292    4.712 ^ spare_core_14_aoi0/Y (sg13g2_a21oi_1)
     0.266    4.978 v spare_core_23_aoi0/Y (sg13g2_a21oi_1)
     ...
     0.126   slack (MET)

A gate's target is the mean place of the base cells that it joins, and these cones join the head bits to logic
400 to 740 um away. On the rectangle the late chain's O21AI, which also takes a head bit, and two gates that
take head bits alone now sit at the late end, 610 to 692 um from their targets, and their head bits ride
buffers. The distance stays open, as in the README, and setup and hold stay positive.

The sign-off's checks on the two larger trials, each with its level's ECO configuration and its own
``--out``::

  dsf_eco_rect: PASS lock 2 of 2, PASS equiv 6 of 6 (118 s), PASS frozen 11 of 11 (233 s)
  dsf_eco:      PASS lock 2 of 2, PASS equiv 6 of 6 (82 s),  PASS frozen 11 of 11 (160 s)

``signoff run signoff/dsf_eco_rect.toml --only timing --out build/signoff/eco3_timing_rect -j 6`` on the
rectangle's larger trial, 12 minutes::

  PASS  parasitics   3 of 3 items passed, 272 s
  PASS  electrical   19 of 19 items passed, 273 s
  PASS  corners      12 of 12 items passed, 274 s
  PASS  slack        42 of 42 items passed, 275 s
  PASS  clocks       22 of 22 items passed, 692 s
  PASS  constrained  19 of 19 items passed, 693 s
  PASS  exceptions   3 of 3 items passed, 693 s
  PASS  sdc          24 of 24 items passed, 694 s
  figures: period_ns=6.6667 setup_slack_ns=0.18724 hold_slack_ns=0.12594 ...
  SIGNOFF PARTIAL dsf-eco-rect (not signed off): 8 passed; not run: lock, design, bench, ...

The smaller trials' edits (``disconnect _036288_ Y`` and the idle inverter's output onto ``_001973_``) are
the same as in the first stage's runs, whose layouts passed ``equiv`` (53 s on the rectangle, 49 s on the L)
with copies of the ECO configurations that pointed at their folders; those copies stood outside the
repository.

``make eco-stop-bad`` still stops at ``m8`` on both bases (``ECO STOP: m8 needs a free sg13g2_mux2_1 within
1200 um of (511.2, 340.2), and none is left`` on the rectangle).

Bases and the release run
-------------------------

A clean clone of ``e1d27ab`` with an empty build folder ran ``make base`` for each level in turn, 8 threads,
after the first change. Each extracted ``9fc083d`` from the history, laid it out again and compared it::

  FINGERPRINT EQUAL: 83 lines        (the L, 04:27 to 04:46 UTC)
  FINGERPRINT EQUAL: 84 lines        (the rectangle, 04:47 to 05:04 UTC)

A clean clone of the release commit ``583b2a3`` with an empty build folder then ran ``make base`` for both
levels side by side (8 threads each, 06:30 to 06:49 UTC, FINGERPRINT EQUAL with 83 and 84 lines) and the four
trials side by side at 4 threads (06:49 to 07:12 UTC). Every step ended with exit 0, and each trial's edit
list and final DEF equal those of the development runs in the table above byte for byte, so the sign-off's
checks on those layouts stand for the release's.

Neither level's layout changed, so ``eco/base_fingerprint.txt`` and ``eco/base_fingerprint_rect.txt`` keep
release 1.7's lines, and the figures of ``runs/release_1_7.rst`` stand for both levels.

Not run
-------

- ``make signoff`` and ``signoff run --release``: the release layouts are release 1.7's.
- A whole sign-off of any trial with its level's ECO configuration. The larger trials had ``lock``, ``equiv``
  and ``frozen``, the rectangle's also the timing group; the smaller trials had ``equiv`` alone.
- The first two mappings' trials (+0.102 ns with the wrong patch, -0.249 ns by wire length) ran to the end of
  the stage, and were replaced by the runs above.
