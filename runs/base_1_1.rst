Release 1.1 base: RTL freeze with spare cells
=============================================

The base of release 1.1 is the RTL of release 1.0 laid out with spare groups, so that a change after the
masks can be made in metal. It is commit bba868db8881a48342263cdde4fccdfb9d41869e, built by ``make base``
from the repository's history into an empty folder (10 min on 8 threads) and signed off from that build with
``signoff/dsf_base.toml`` (``make base-signoff``). ``eco/base_fingerprint.txt`` holds its fingerprint,
written by ``scripts/base_fingerprint.py``. An earlier base, commit e999097, is described at the end: the first
ECO on it could not meet timing, and its spare groups were changed.

Spare groups
------------

The spare stage (``flow/spares.tcl``) runs after global placement. It gives every unit of 100 cells or more
one group, spreads the rest of the budget by the units' cell counts, cuts each unit's cells into as many parts
as it has groups, and places each group at the densest spot of its part, outside the macro halos, the blockages
of the spine and channels, and the notch. A group takes the clock of most of its unit's 16 nearest registers
and the reset of the nearest of them; its flops hang on that clock's root net and are stitched into that
domain's chains.

Each group holds two ``sg13g2_sdfrbpq_1``, two each of NAND2, NOR2, A21OI, O21AI, inverter and
``sg13g2_buf_4``, an XNOR2 or XOR2 (in turn), a MUX2, a ``sg13g2_dlygate4sd3_1`` and two antenna diodes, with
every input on one of five tie cells (8 inputs a tie at most).

.. list-table::
   :header-rows: 1

   * - Domain
     - Groups
     - Flops
     - NAND2, NOR2, A21OI, O21AI, INV, BUF4, diodes each
     - XNOR2 / XOR2
     - MUX2, DLY each
   * - core
     - 10
     - 20
     - 20
     - 5 / 5
     - 10
   * - line
     - 3
     - 6
     - 6
     - 2 / 1
     - 3
   * - fabric
     - 2
     - 4
     - 4
     - 1 / 1
     - 2

Groups by unit: builder, queue manager and transmit FIFO two each, and one each for the statistics, the MPCP
buffer, the line transmitter, local time (line domain), the line registers, the core registers, the AHB slave
and both register bridges (the line bridge's densest logic is fabric-clocked).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - spare cells (with 75 ties)
     - 360, 4,926 um2, 0.298% of the placed cell area (1,650,924 um2 after global placement)
   * - utilization over the L at the floorplan
     - 51.97% without spares, 52.08% with them
   * - chains
     - six core chains of 2,571 or 2,572 flops, line 1,837, fabric 224
   * - outline
     - that of RTL freeze, 5,905,629 um2

Sign-off
--------

``signoff run signoff/dsf_base.toml`` on the base, built from its commit (1,904 s):

::

   PASS  equiv        6 of 6 items passed, 353 s
   PASS  slack        42 of 42 items passed, 364 s
   PASS  lvs          13 of 13 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1542 s
   FAIL  drc          3 of 9 items passed, 1904 s
           fail rule/AFil.g2: 7 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dsf-base: run once with --record, and commit it
   SIGNOFF FAIL dsf-base (not signed off): 28 passed; failed: drc, record

Every other check passed. ``drc`` failed on the 34 density windows over the notch alone, the same markers as
release 1.0's, which ``signoff/pending`` lists as ``tool:`` rows for the release configuration; the base's
configuration had no rows of its own then, and has them now (``dsf-base:drc:...``). ``record`` has no recorded
figures for the base's configuration, since the base is not a release; that check stays unmet for the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Base
   * - setup slack, slow
     - +0.206 ns
     - +0.185 ns
   * - hold slack, fast
     - +0.023 ns
     - +0.034 ns
   * - scan shift setup, slow
     - +1.730 ns
     - +1.863 ns
   * - placed cells
     - 89,828
     - 89,456
   * - cell area
     - 1,774,764 um2
     - 1,782,443 um2
   * - power (virus window)
     - 118.7 mW
     - 119.4 mW
   * - IR drop, worst rail
     - 0.412%
     - 0.409%
   * - clock skew, port skew
     - 0.291 ns, 0.101 ns
     - 0.303 ns, 0.106 ns
   * - coverage, lines and branches
     - 98.5%, 97.95%
     - 98.5%, 97.95%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20

Our own checks (``make checks`` on the base build and this run) passed: scan shift through all eight chains with
the spare flops (5,208 shift cycles, 0 mismatches), four-state (0 faults), timestamp stages (5 line cycles),
floorplan of the final layout (0 faults), clock skew and slew, the density windows (34 markers, each over the
notch and within its limit inside the L), and timing with fill, whose bound is setup +0.085 ns and hold
+0.034 ns:

::

   func   slow   setup      41800     0.185      -0.379    0.085  u_queue_manager.u_enqueue.head[75]$_DFFE_PP_/D
   func   fast   hold       41471     0.034      -0.012    0.034  u_queue_manager.u_queue_store.u_desc_sram.u_macro/A_DIN[13]
   FILL TIMING PASS

Fingerprint
-----------

``make base`` rebuilds the base from its commit and compares it with the committed fingerprint: the
instances with master, place and orientation (one hash and a count per master), and one hash per GDS layer
outside Metal1 to Metal5 and their vias, Activ fill included. The fingerprint was written from the build above,
which then compared equal to it (``FINGERPRINT EQUAL: 84 lines``); the clean rebuild of release 1.1 compares a
second build from the same commit (``runs/release_1_1.rst``). ``make base-fingerprint-bad`` builds the base's
commit with the hold margin at global route at 0.14 ns instead of 0.15 ns, and the comparison fails:

::

   FINGERPRINT DIFFERS: 18 lines of the base, 18 of this layout

The differing lines are the instance hash (240,529 instances against 241,035), the counts of 11 masters
(buffers, delay cells and fillers), and the hashes of Activ, GatPoly, Cont, pSD, NWell and the cells'
boundaries. Activ fill hashed equal in both. On the first base the same case gave 21 differing lines.

First base
----------

Commit e999097 had 19 groups of one gate of each kind (two flops, NAND2, NOR2, XNOR2 or XOR2, MUX2, A21OI,
O21AI, two inverters, one buffer, one delay cell, two diodes; 323 cells, 0.307%), each at the cell nearest its
part's centre. Its sign-off passed 28 checks, with ``drc`` open on the density rows and ``record`` failed on
figures that had moved from release 1.0 (setup slack +0.340 ns against +0.116 recorded, 32 more excepted
endpoints from the spare flops). Our own checks passed on it. The first ECO on it needed 25 gates, 6 buffers and
3 flops at the register block, where two groups lay within 200 um; the rest landed 500 to 1,000 um away, and the
best mapping still missed setup by 0.238 ns at the sign-off with five pins over the slew limit
(``runs/eco_1_1.rst``). Two of each simple gate and two buffers a group, in 15 groups at the same budget, and a
group at its unit's densest spot rather than its centre, gave the register block three groups within 300 um.
