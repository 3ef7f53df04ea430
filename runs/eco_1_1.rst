Release 1.1 ECO: the GATE run limit in metal
============================================

The GATE run limit (``MPCP_CTRL`` at 0x118) is made as a metal-only ECO on the base layout of commit
bba868d (``runs/base_1_1.rst``). The change is ``eco/gate_run_limit.patch`` on the RTL, bench and register
proof of RTL freeze; ``make eco`` applies it to a copy, synthesizes it, finds and maps the patch, and routes it.
Figures below are from ``make eco`` at commit 38bff42 (about 11 min on 8 threads) unless a line names another
run.

Patch
-----

Simulation of the base netlist against the new one (8,192 patterns, then 16,384 of a fresh seed for the check)
finds seven registers whose next state differs, ``u_builder.gate_run[2:0]``, ``u_builder.mpcp_take_gate`` and
``u_core_regs.local_rdata[2:0]``, and three new registers, the limit. Five nets of the base are driven anew:

::

   _005940_ <= _011464_  (mends 1146 point-patterns of 4 points, cone of 8 cells)
   _029973_ <= _029973_ & (_030535_)  (mends 169 point-patterns of 1 points, cone of 7 cells)
   _009409_ <= _009409_ & (_030536_)  (mends 159 point-patterns of 1 points, cone of 2 cells)
   _009114_ <= _009114_ | (\u_core_regs.gate_run_limit[0] & _030530_)  (mends 123 point-patterns of 1 points, cone of 2 cells)
   _005417_ <= _022603_  (mends 46 point-patterns of 1 points, cone of 1 cells)

The first two are the builder's selection (the comparison with the limit, in place of the test for 4, and the
run count's increment); the other three fold the new register into the read data of bits 2:0. The cone of 36
cells of the new netlist was synthesized again with the spare types alone, to 39 cells: 3 flops, 9 NOR2,
8 NAND2, 7 inverters, 6 A21OI, 4 O21AI and 2 MUX2. The patch's own check, which substitutes the mapped cone
into the base netlist and simulates again with a new seed, passed (``SELF-CHECK PASSED``), and it fails
(exit 1) with one output inverted (``make eco-patch-bad``).

Mapping onto spares
-------------------

Each cell took a free spare of its type, or a stand-in with a pin tied (7 cells), flops first and only those
clocked from ``clk_core`` with the reset of the register block's flops. The limit's flops are
``spare_core_12_flop0``, ``spare_core_12_flop1`` (statistics group) and ``spare_core_04_flop1`` (register block
group). Eight more spares buffer nets that run far: the three limit bits on their 850 to 910 um to the builder,
and five nets of the base. The edits are in ``build/eco/patch/edits.txt``, one line a net or pin, with the choice
of every spare in its header: 192 edits, 47 spares taken, no cell added, removed, moved or resized.

``make eco-stop-bad`` maps a cone of 20 MUX2 in a chain; the mapping stops at the tenth, since no free MUX2 is
left within 1,200 um, and writes no edit:

::

   ECO STOP: m9 needs a free sg13g2_mux2_1 within 1200 um of (303.1, 35.9), and none is left

Route
-----

The stage moved the pins and rerouted the 94 nets that they touched, after taking the metal fill off. The
router's check found no antenna fault, so no spare diode was needed; the repair by spare diode in
``flow/eco.tcl`` was not exercised by this change. The router reports the same 74 markers between the notch's
XGMII pins and the notch as on the base. Fill was drawn again from the routed layout, and the ECO layout equals
the base's fingerprint (``FINGERPRINT EQUAL: 84 lines``): the same instances in the same places and every layer
below Metal1, Activ fill included.

The longest new and rerouted nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Length (um)
     - By layer (um)
   * - limit bit 1, buffered
     - 5
     - 1,179
     - Metal2 3, Metal3 3, Metal4 122, Metal5 1,051
   * - limit bit 2, buffered
     - 5
     - 1,123
     - Metal2 8, Metal3 19, Metal4 87, Metal5 1,009
   * - ``u_core_bridge.held_addr[11]``
     - 7
     - 918
     - Metal2 36, Metal3 13, Metal4 213, Metal5 655
   * - ``u_core_bridge.held_wdata[0]``
     - 5
     - 894
     - Metal2 24, Metal3 52, Metal4 159, Metal5 660
   * - limit bit 0, buffered
     - 4
     - 860
     - Metal2 9, Metal3 14, Metal4 40, Metal5 797

Every touched net, with its length by layer, is in ``build/eco/flow/reports/eco_nets.txt``.

Timing in the stage
-------------------

The stage times the route as the sign-off does, with the nominal extraction's capacitance times 1.12 at the slow
corner and 0.88 at the fast one:

::

   slow  clk_core   setup wns 0.243172 tns 0.000
   fast  clk_core   hold  wns 0.026073 tns 0.000

and no slew or load over its limit outside the SRAMs' output pins, which the sign-off judges by their tables.

What it took
------------

The first ECO ran on an earlier base, commit e999097, with 19 groups of one gate of each kind. The register
block at the west end of the south band had two groups within 200 um, and the 25 gates and 3 flops of the
register field spread over groups 500 to 1,000 um apart.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup, slow (worst path)
     - Cause and fix
   * - nearest free spare for each cell
     - -0.523 ns; crossing bound -2.41 ns
     - cells strung across groups up to 1 mm apart; the mapping then minimized the squared length of the
       patch's wires by annealing
   * - wire length annealed
     - -0.186 ns; crossing bound -1.17 ns
     - an old NOR4 drove a new 500 um branch (2.1 ns); spare buffers beside drivers of long nets
   * - long nets buffered
     - router +0.172 ns; sign-off -0.238 ns and five pins over the slew limit
     - the router's own extraction reads 12% less capacitance than the sign-off at the slow corner, and the
       register block still lacked spares; the stage now times as the sign-off does, and the base was changed
   * - base bba868d: two of each gate a group, each group at its unit's densest spot
     - -0.078 ns; crossing bound -0.306 ns
     - a read-data point took the new register's next-state logic instead of its output, since both fit the
       patterns; the point search now takes the shallowest net among equal candidates
   * - as above, register output in the read point
     - +0.243 ns, no bound missed
     -

Sign-off of the ECO layout
--------------------------

The ECO layout is signed off in the release run (``runs/release_1_1.rst``).
