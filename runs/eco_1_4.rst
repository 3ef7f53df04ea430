Release 1.4 ECO: FREE_LIST_EMPTY and ID in metal
=================================================

``STATUS`` bit 7 (``FREE_LIST_EMPTY``), ``IRQ_ENABLE`` bit 7 and the ``ID``
value 0x4453_4602 are made as a metal-only ECO on release 1.3's layout, rebuilt
from commit 478ce59 and held to ``eco/base_fingerprint.txt``. The change is
``eco/free_list_empty.patch``, on ``rtl/``, ``tb/`` and ``formal/``. Figures
below are from ``make eco`` in the development build of commit f3dc4f4, unless
a line names another run. The release run at 3b4ea26 (``runs/release_1_4.rst``)
wrote the same 246 edits, line for line, and the same stage timing.

Patch
-----

Simulation of the base netlist against the new one finds four observed points
that differ and three new registers (``u_core_regs.status[7]``,
``irq_enable[7]`` and ``empty_armed``). Four nets of the base are driven anew,
and one register takes the whole D cone of the new netlist:

::

   _035342_ <= _035590_                  (next state of core_irq)
   _002286_ <= _002039_                  (ahb_hrdata[0], ID bit 0)
   _004695_ <= _004695_ & (_004440_)     (load enable of local_rdata[7])
   _002311_ <= _002311_ & (_002066_)     (ahb_hrdata[1], ID bit 1)
   u_core_regs.local_rdata[7]/D <= the whole D cone of the new netlist

The first self-check failed: ``IRQ_ENABLE`` bit 7 never changed on 16,384
patterns, since its write enable decodes ten address bits, and the check
fails an unwritten register as unchecked. The check now builds patterns that
write each new register first, trying every row of each cell on the way,
because the enable and its complement meet again in the write multiplexer
and the likely rows conflict there. The unmapped and the mapped patch then
passed (``SELF-CHECK PASSED``, 20,198 of 20,198 observed points on 16,384
patterns of a fresh seed). The cone of 35 cells of the new netlist was
synthesized again with the spare types alone, to 52 cells: 3 flops, 17 NAND2,
12 inverters, 9 NOR2, 6 A21OI and 5 O21AI. The patch holds no constant. The
``ID`` change is a rewire of two existing read multiplexer terms.

Mapping onto spares
-------------------

Every cell took a free spare of its own type or a stand-in with a pin tied.
The edits are in ``build/eco/patch/edits.txt`` with the choice of every spare
in its header, and the map report in ``build/eco/patch/map.txt``. 61 spares
were taken, 52 for the cone and 9 as buffers, and no cell was added, removed,
moved or resized.

.. list-table::
   :header-rows: 1

   * - Group
     - Where
     - Cone cells (type in the cone)
     - Buffers
     - Distance to the logic joined
   * - ``spare_core_12``
     - core register block (its two-field group)
     - 3 flops, 10 NAND2, 7 inverters, 5 A21OI, 2 NOR2, 2 O21AI
     - 2 BUF4
     - 10 to 510 um
   * - ``spare_core_03``
     - core register block (its ordinary group)
     - 4 NAND2, 3 NOR2, 2 inverters, 1 O21AI
     - 2 BUF4
     - 9 to 274 um
   * - ``spare_core_09``
     - queue manager, beside the free list
     - 4 NOR2, 1 NAND2
     - 2 BUF4, 1 XOR2, 1 MUX2
     - 4 to 537 um
   * - ``spare_core_10``
     - statistics
     - 1 O21AI
     -
     - 231 um
   * - ``spare_fabric_00``
     - AHB slave (56 um from its cells' centre, the nearest group)
     - 2 NAND2, 2 inverters, 1 A21OI, 1 O21AI
     -
     - 44 to 204 um
   * - ``spare_fabric_04``
     - line bridge (fabric side)
     - 1 inverter
     - 1 BUF4
     - 20 to 212 um

- The three flops are ``spare_core_12_flop4`` (``irq_enable[7]``),
  ``spare_core_12_flop3`` (``status[7]``) and ``spare_core_12_flop5``
  (``empty_armed``), all in the core register block's group, clocked from
  ``clk_core``, on the register block's reset and in their chains.
- The ``ID`` terms (``ahb_hrdata[0]`` and ``[1]``) are on ``spare_fabric_00``,
  the group nearest the AHB slave. One inverter and one buffer of the cone
  are on ``spare_fabric_04`` (the line bridge's group).
- The zero and re-arm detects of ``free_cells`` are on ``spare_core_09`` and
  ``spare_core_03``. ``free_cells[2]`` to ``[8]`` lie between y 684 and
  862 um, within about 100 um of ``spare_core_09``. ``free_cells[0]`` and
  ``[1]`` lie at y 1,285 to 1,304 um, and no spare group is within 200 um of
  them (the nearest is ``spare_core_09``, 490 um away), so those two nets run
  537 um to the detect with no buffer. ``free_cells[4]`` to ``[7]`` run 160 to
  255 um, also unbuffered. The free list's own paths keep their slack: the
  routed worst setup slack of ``clk_core`` is +0.368 ns, as on the base.

Long nets and their buffers, from the map report:

::

   net _036_ (638 um): eco_buffer_1 on spare_fabric_04_buf0 (sg13g2_buf_4), 20.0 um from its driver
   net _037_ (461 um): eco_buffer_2 on spare_core_09_buf0 (sg13g2_buf_4), 18.1 um from its driver
   net _034_ (444 um): eco_buffer_3 on spare_core_09_buf1 (sg13g2_buf_4), 3.8 um from its driver
   net _032_ (421 um): eco_buffer_4 on spare_core_03_buf1 (sg13g2_buf_4), 9.0 um from its driver
   net _030_ (419 um): eco_buffer_5 on spare_core_09_xnor20 (sg13g2_xor2_1), 54.7 um from its driver
   net i_004452 (48 um): eco_buffer_6 on spare_core_03_buf0 (sg13g2_buf_4), 38.6 um from its driver
   net i_000048 (303 um): eco_buffer_7 on spare_core_09_mux20 (sg13g2_mux2_1), 178.1 um from its driver
   net _006248_ is at the fanout limit: 1 of its loads move to eco_buffer_8
   net u_core_regs.access_word[1] is at the fanout limit: 1 of its loads move to eco_buffer_9
   net i_u_core_bridge_held_wdata_7 runs 511 um with no free buffer near its driver
   net i_002283 runs 579 um with no free buffer near its driver

The first mapping buffered ``_006248_`` and ``access_word[1]``, whose eight
loads put them at the fanout limit, and the buffer's input became a ninth
load. The stage's own electrical report and the sign-off's ``electrical``
check (development run ``build/signoff/eco_try1``) both showed
``fanout ... 9 (at most 8)`` on the two drivers. The mapping now hands the
base net's load nearest to the buffer over to it, so each net ends with 8.

Route
-----

The stage moved the pins of 246 edits and rerouted the 132 nets that they
touched, after taking the metal fill off. The router reports the same 74
markers between the notch's XGMII pins and the notch as on the base. Fill
was drawn again from the routed layout, and the ECO layout equals the base's
fingerprint (``FINGERPRINT EQUAL: 84 lines``). The stage's own timing of the
routed ECO at the sign-off's scaling:

::

   slow  clk_core   setup wns 0.368058
   fast  clk_core   hold  wns 0.129504

Antennas
--------

The router's check found no antenna fault on the ECO's wires, so no repair
was made, neither by a layer change nor by a spare diode, and the sign-off's
``antenna`` check passes. The spare-diode repair of ``flow/eco.tcl`` has
still never acted. To make it act we routed two trial nets between idle
spares at the two ends of the west column (``tests/cases/eco_antenna_trial.txt``,
``spare_core_03`` to ``spare_line_06`` and back, 2.6 mm each with a 1.9 mm
Metal4 leg). The global route's estimate held one antenna violation, but the
detailed route put the long legs where the driver joins them first, and its
check found none, so the repair had nothing to do. We found no trial edit that
breaks the antenna ratio after detailed routing without changing the stage's
layers, so the spare-diode repair stays unexercised.

Trial patches
-------------

The trial patches exist only to exercise the stage. Each ran as ``make eco
ECO_DIR=build/eco_trial ECO_PATCH=tests/cases/NAME.patch THREADS=4`` on the
same base, outside CI.

.. list-table::
   :header-rows: 1

   * - Patch
     - Patch
     - Constants
     - Route
     - Checks
   * - ``eco_trial.patch`` (shortest frame 64 bytes)
     - ``_001424_ <= 1'b1``, 1 cell, 2 edits
     - constant 1 from ``spare_core_09_inv0``, whose input stays on
       ``spare_core_09_tie3_low``
     - 1 net, no new marker, no antenna fault, setup +0.368 ns
     - mapped check, constants check, ``FINGERPRINT EQUAL``; patch-bad fails
   * - ``eco_trial_upper.patch`` (longest frame 1980 bytes)
     - 10 cells, 46 edits, one output a constant 0 with no cell
     - the load of ``_001427_`` (``_035483_/A1``) moved to
       ``spare_core_09_tie2_low``, 90.6 um away
     - 27 nets, no new marker, no antenna fault, setup +0.113 ns
     - mapped check, constants check, ``FINGERPRINT EQUAL``; patch-bad fails

Before release 1.4 the first stopped in the cone's synthesis and the second in
the mapping, and neither wrote an edit (``doc/checks.rst``). ``make
eco-constants-bad`` fails on the old behaviour, a constant taken from
``scan_en``:

::

   CONSTANT FAULT: spare_core_01_nand20/A is connected to port scan_en
   CONSTANT FAULT: constant 0 at spare_core_01_nor20/A comes from _001343_, which is no spare tie-low net
   ECO CONSTANTS FAIL: 2 faults

Not checked here: the trial layouts were not signed off, and the patch's own
check is random simulation. The sign-off's ``equiv`` and ``rtl`` are the proof
for the release's ECO.
