Release 1.1 ECO: the GATE run limit in metal
============================================

The GATE run limit (``MPCP_CTRL`` at 0x118) is made as a metal-only ECO on the base layout of commit
bba868d (``runs/base_1_1.rst``). The change is ``eco/gate_run_limit.patch`` on the RTL, bench and register
proof of RTL freeze; ``make eco`` applies it to a copy, synthesizes it, finds and maps the patch, and routes it.
Figures below are from ``make eco`` at commit 1413ebe, in the release build (about 8 min on 8 threads),
unless a line names another run.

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

Each cell took a free spare of its type, or a stand-in with a pin tied (5 cells), flops first and only those
clocked from ``clk_core`` with the reset of the register block's flops. The limit's flops are
``spare_core_04_flop1`` and ``spare_core_04_flop0`` (register block group) and ``spare_core_12_flop1``
(statistics group). Eight more spares buffer nets that run far: the three limit bits on their 835 to 931 um to
the builder, and five nets of the base whose drivers would otherwise carry the new branches. The edits are in
``build/eco/patch/edits.txt``, one line a net or pin, with the choice of every spare in its header: 190 edits,
47 spares taken, no cell added, removed, moved or resized. An earlier mapping connected a buffer to the reset
net of the new flops, whose pins the spares do not take; the buffer drove nothing and put a ninth load on a net
that the fanout limit holds to eight, and the sign-off's electrical check caught it. Flop clock and reset pins
now join no net of the patch, and a base net that the patch's pins would take past eight loads is buffered, or
the mapping stops.

``make eco-stop-bad`` maps a cone of 20 MUX2 in a chain; the mapping stops at the tenth, since no free MUX2 is
left within 1,200 um, and writes no edit:

::

   ECO STOP: m9 needs a free sg13g2_mux2_1 within 1200 um of (303.1, 35.9), and none is left

Route
-----

The stage moved the pins and rerouted the 92 nets that they touched, after taking the metal fill off. The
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
   * - limit bit 2, buffered
     - 6
     - 1,148
     - Metal2 9, Metal3 21, Metal4 89, Metal5 1,030
   * - ``u_core_bridge.held_wdata[0]``
     - 5
     - 920
     - Metal2 9, Metal3 42, Metal4 195, Metal5 675
   * - ``u_core_bridge.held_addr[11]``
     - 6
     - 915
     - Metal2 26, Metal3 18, Metal4 216, Metal5 655
   * - limit bit 0, buffered
     - 4
     - 908
     - Metal2 13, Metal3 4, Metal4 17, Metal5 875
   * - limit bit 1, buffered
     - 5
     - 857
     - Metal2 13, Metal3 21, Metal4 50, Metal5 774

Every net that the release build's ECO touched (``build/eco/flow/reports/eco_nets.txt``, from
``scripts/eco_nets.py`` on the routed DEF of commit 1413ebe; a tie net that lost all its inputs is gone and
shows no wire):

::

   net                                              pins  length um  by layer
   _005035_                                            5      185.9  Metal2 4.2, Metal3 7.7, Metal4 77.7, Metal5 96.3
   _005417_                                            2      172.1  Metal2 2.5, Metal3 0.9, Metal4 89.5, Metal5 79.2
   _005940_                                            3      322.1  Metal2 8.0, Metal3 22.1, Metal4 67.2, Metal5 224.9
   _008709_                                            3      103.2  Metal2 2.1, Metal3 66.2, Metal4 34.9
   _008710_                                            3      187.5  Metal2 17.6, Metal3 122.4, Metal4 47.5
   _008841_                                            8      140.3  Metal2 17.2, Metal3 53.7, Metal4 11.3, Metal5 58.1
   _008843_                                            5      118.6  Metal2 16.0, Metal3 1.4, Metal4 20.2, Metal5 81.0
   _008847_                                            6      118.3  Metal2 13.6, Metal3 29.3, Metal4 5.0, Metal5 70.4
   _009004_                                            8      274.5  Metal2 150.4, Metal3 88.3, Metal4 21.0, Metal5 14.9
   _009114_                                            2       64.3  Metal2 5.5, Metal3 24.4, Metal4 34.4
   _009140_                                            7      174.5  Metal2 10.8, Metal3 97.4, Metal4 33.2, Metal5 33.1
   _009281_                                            5      253.4  Metal2 162.2, Metal3 41.2, Metal4 50.0
   _009409_                                            2      296.2  Metal2 15.1, Metal3 3.3, Metal4 162.6, Metal5 115.2
   _017345_                                            4      335.3  Metal2 27.0, Metal3 54.2, Metal4 150.9, Metal5 103.2
   _029973_                                            3      141.0  Metal2 1.9, Metal3 30.2, Metal4 108.9
   eco__001_                                           2       41.0  Metal2 0.5, Metal3 26.8, Metal4 1.7, Metal5 12.0
   eco__002_                                           3       11.1  Metal2 7.2, Metal3 3.8
   eco__003_                                           3       23.7  Metal2 1.2, Metal3 22.6
   eco__004_                                           2       11.4  Metal2 5.2, Metal3 6.2
   eco__005_                                           2       33.4  Metal2 0.4, Metal4 10.9, Metal5 22.1
   eco__006_                                           2       39.6  Metal2 2.2, Metal3 2.8, Metal4 10.1, Metal5 24.5
   eco__007_                                           2       12.7  Metal2 10.3, Metal3 2.4
   eco__008_                                           2       11.0  Metal2 11.0
   eco__009_                                           3      314.5  Metal2 8.6, Metal3 5.3, Metal4 22.7, Metal5 278.0
   eco__010_                                           2       27.5  Metal2 0.7, Metal3 26.9
   eco__011_                                           2      326.5  Metal2 5.0, Metal3 4.3, Metal4 88.6, Metal5 228.5
   eco__012_                                           4      343.6  Metal2 1.6, Metal3 22.4, Metal4 104.2, Metal5 215.5
   eco__013_                                           2       16.7  Metal2 14.4, Metal3 2.3
   eco__014_                                           2       10.6  Metal2 2.5, Metal3 8.1
   eco__015_                                           2      103.5  Metal2 3.9, Metal3 25.4, Metal4 25.6, Metal5 48.5
   eco__016_                                           3       24.4  Metal2 4.7, Metal3 19.7
   eco__017_                                           2       22.6  Metal2 10.1, Metal3 12.5
   eco__018_                                           2       10.4  Metal2 4.6, Metal3 5.8
   eco__019_                                           2        9.1  Metal2 9.1
   eco__020_                                           2       26.2  Metal2 22.3, Metal3 3.8
   eco__021_                                           2      132.3  Metal2 23.3, Metal3 68.2, Metal4 5.9, Metal5 35.0
   eco__022_                                           2      290.8  Metal2 6.7, Metal3 73.9, Metal4 10.1, Metal5 200.1
   eco__023_                                           2       13.0  Metal2 7.2, Metal3 5.8
   eco__024_                                           2      109.9  Metal2 2.9, Metal3 52.3, Metal4 10.9, Metal5 43.7
   eco__025_                                           2      349.6  Metal2 5.9, Metal3 45.3, Metal4 80.6, Metal5 217.8
   eco__026_                                           2      202.5  Metal2 1.7, Metal3 0.5, Metal4 66.0, Metal5 134.3
   eco__027_                                           5      371.8  Metal2 25.3, Metal3 59.0, Metal4 80.3, Metal5 207.3
   eco__028_                                           2      195.9  Metal2 3.0, Metal3 70.5, Metal4 60.5, Metal5 61.9
   eco__029_                                           2       25.0  Metal2 2.6, Metal3 22.4
   eco__030_                                           2       11.6  Metal2 2.9, Metal3 8.6
   eco__031_                                           2       24.4  Metal2 3.8, Metal3 20.6
   eco_i_005035_buffered                               3       22.2  Metal2 9.2, Metal3 13.0
   eco_i_008841_buffered                               2      354.9  Metal2 0.4, Metal3 3.7, Metal4 97.4, Metal5 253.3
   eco_i_009140_buffered                               3      205.0  Metal2 3.0, Metal3 92.6, Metal4 63.8, Metal5 45.6
   eco_i_u_builder_gate_run_2_buffered                 3       30.2  Metal2 24.4, Metal3 5.8
   eco_i_u_mpcp_buffer_gate_waiting_buffered           2        1.9  Metal2 1.9
   eco_o_009114                                        8      242.2  Metal2 52.7, Metal3 24.9, Metal4 43.3, Metal5 121.3
   eco_o_009409                                        2      187.1  Metal2 3.2, Metal3 23.5, Metal4 62.2, Metal5 98.3
   eco_o_029973                                        2      136.4  Metal2 4.4, Metal3 1.4, Metal4 34.6, Metal5 96.0
   eco_r_u_core_regs_gate_run_limit_0_DFFE_PP0P_buffered    4      908.2  Metal2 12.7, Metal3 4.2, Metal4 16.8, Metal5 874.5
   eco_r_u_core_regs_gate_run_limit_1_DFFE_PP0P_buffered    5      857.2  Metal2 12.7, Metal3 20.5, Metal4 49.6, Metal5 774.4
   eco_r_u_core_regs_gate_run_limit_2_DFFE_PP1P_buffered    6     1147.8  Metal2 8.5, Metal3 21.1, Metal4 88.6, Metal5 1029.6
   spare_core_04_flop0_scan                            3       23.5  Metal2 6.8, Metal3 16.7
   spare_core_04_flop1_scan                            3       39.6  Metal2 4.6, Metal3 24.5, Metal4 10.5
   spare_core_04_tie0_low                              1        0.0  
   spare_core_04_tie1_low                              3       34.8  Metal2 5.7, Metal3 29.1
   spare_core_04_tie2_low                              1        0.0  
   spare_core_04_tie3_low                              2       30.5  Metal2 5.0, Metal3 25.4
   spare_core_09_tie3_low                              5       46.6  Metal2 17.8, Metal3 28.8
   spare_core_10_tie0_low                              7       44.8  Metal2 15.2, Metal3 29.6
   spare_core_10_tie1_low                              6       36.1  Metal2 10.3, Metal3 25.9
   spare_core_10_tie2_low                              1        0.0  
   spare_core_10_tie3_low                              7       48.0  Metal2 7.9, Metal3 35.0, Metal4 5.0
   spare_core_12_flop1_scan                            3       28.0  Metal2 19.3, Metal3 8.7
   spare_core_12_tie0_low                              2       25.7  Metal2 10.4, Metal3 15.4
   spare_core_12_tie1_low                              3       37.4  Metal2 3.8, Metal3 23.5, Metal4 10.1
   spare_core_12_tie2_low                              4       36.2  Metal2 9.4, Metal3 26.9
   spare_core_12_tie3_low                              2       37.7  Metal2 0.4, Metal3 36.4, Metal4 0.8
   spare_line_08_tie0_low                              5       30.0  Metal2 4.6, Metal3 14.9, Metal4 10.5
   spare_line_08_tie1_low                              8       43.2  Metal2 8.7, Metal3 9.6, Metal4 0.4, Metal5 24.5
   spare_line_08_tie2_low                              1        0.0  
   spare_line_08_tie3_low                              2       46.2  Metal2 13.6, Metal3 32.6
   u_builder.gate_run[0]                               9      214.2  Metal2 13.0, Metal3 27.4, Metal4 103.7, Metal5 70.1
   u_builder.gate_run[2]                               7      190.6  Metal2 21.1, Metal3 47.0, Metal4 75.6, Metal5 47.0
   u_core_bridge.held_addr[10]                         6      327.1  Metal2 34.6, Metal3 43.7, Metal4 170.1, Metal5 78.7
   u_core_bridge.held_addr[11]                         6      914.7  Metal2 26.4, Metal3 18.2, Metal4 215.6, Metal5 654.5
   u_core_bridge.held_addr[2]                          5      284.6  Metal2 35.0, Metal3 41.7, Metal4 199.2, Metal5 8.6
   u_core_bridge.held_addr[3]                          9      337.4  Metal2 54.6, Metal3 55.7, Metal4 211.3, Metal5 15.8
   u_core_bridge.held_addr[4]                          8      275.8  Metal2 20.7, Metal3 22.4, Metal4 224.5, Metal5 8.2
   u_core_bridge.held_addr[5]                          5      257.5  Metal2 45.5, Metal3 26.4, Metal4 175.7, Metal5 9.8
   u_core_bridge.held_wdata[0]                         5      919.5  Metal2 8.5, Metal3 41.8, Metal4 194.5, Metal5 674.8
   u_core_bridge.held_wdata[1]                         5      320.2  Metal2 32.4, Metal3 36.4, Metal4 145.4, Metal5 106.0
   u_core_bridge.held_wdata[2]                         5      246.5  Metal2 15.6, Metal3 9.7, Metal4 216.4, Metal5 4.8
   u_core_regs.access_word[6]                          7      332.8  Metal2 14.7, Metal3 27.4, Metal4 176.0, Metal5 114.7
   u_core_regs.access_word[7]                          7      242.1  Metal2 21.5, Metal3 17.3, Metal4 135.7, Metal5 67.7
   u_mpcp_buffer.gate_waiting                          4      259.3  Metal2 45.1, Metal3 120.4, Metal4 18.5, Metal5 75.3
   u_mpcp_buffer.other_waiting                         6      225.1  Metal2 10.1, Metal3 95.5, Metal4 101.2, Metal5 18.2

Timing in the stage
-------------------

The stage times the route as the sign-off does, with the nominal extraction's capacitance times 1.12 at the slow
corner and 0.88 at the fast one:

::

   slow  clk_core   setup wns 0.24216 tns 0.000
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
     - the sign-off then found a ninth load on a reset net (see above); fixed, +0.242 ns
   * - release 1.1 (commit 1413ebe), sign-off
     - +0.186 ns worst of the block, +0.842 ns from the GATE run count through the patch
     - 

Sign-off of the ECO layout
--------------------------

The ECO layout is signed off in the release run (``runs/release_1_1.rst``): ``frozen`` 11 of 11 with 0 cells
added, removed, moved or resized and 97 nets rerouted, ``equiv`` and ``rtl`` against the new RTL, ``slack``,
``electrical``, ``antenna`` and ``crossings`` all passed.
