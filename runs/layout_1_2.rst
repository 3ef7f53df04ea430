Release 1.2 layout attempts
===========================

Release 1.2 is the RTL of release 1.1 with clock gates in place of the largest hold multiplexers, laid out
again on all layers. These runs took the new RTL from its first layout to the flow of the release. Each ran the
layout flow from synthesis (or from the named stage of an earlier run) at 8 threads, and its figures come from
the flow's own reports of that run, unless a sign-off run is named. Power is the sign-off's power check
(``signoff run ... --only power``, typical corner, virus window); timing in the flow's routed reports is the
route's own extraction without the sign-off's corner scaling, which reads about 0.2 ns worse at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed setup (flow)
     - Fast hold (flow)
     - Power
   * - t1
     - FIFO entry gates, FIFO head and fetch register gates
     - +0.005 ns (final with fill -0.103)
     - +0.026 ns
     - 98.2 mW
   * - t2
     - t1 with the realignment's input and output registers and the spill register gated
     - -0.211 ns
     - -0.024 ns
     - 93.2 mW
   * - t3
     - skid buffer head held beside its pins through global placement; SRAM output flops moved with inverter pairs
     - -0.315 ns
     - +0.027 ns
     -
   * - t4
     - t3 with a route repair stage on the routed wires
     - +0.355 ns (sign-off scaling: -0.722 before, -0.034 after)
     - +0.126 ns
     -
   * - t5
     - t4 from the placement of t3 with a tree of buffers of drive 4 and up
     - +0.623 ns (sign-off scaling: -0.240 before, +0.222 after)
     - +0.115 ns
     - see below
   * - t6
     - t5's flow without the head registers held at the pins, from synthesis
     - +0.395 ns (sign-off scaling: -0.208 before, +0.120 after)
     - +0.116 ns
     -

Power
-----

The FIFO's storage and head and the fetch register took the virus-window power from 119.4 mW to 98.2 mW (t1).
The realignment's input and output registers and the skid buffer's spill register took it to 93.2 mW (t2), in
line with the budget of ``runs/power_1_1.rst`` (28.5 mW identified for these groups, 26.2 mW found). The window is
the same as release 1.1's, 3,133.8 ns to 11,300.3 ns of the virus run (1,123 core cycles).

Timing
------

t1's worst path ran from ``tm_valid`` into the skid buffer: its registers had been placed up to 2 mm east of
their pins, beside the banks that they feed, and the input's 3.3 ns budget left too little for the wire. t2's
worst was an MPCP SRAM output into ``mpcp_rdata[78]`` (-0.272 ns with fill), whose flop sat 1.1 mm from the
SRAM: the flow moves each SRAM output flop to its pin after global placement, but timing-driven placement had
left an inverter pair on 67 such nets, and the move only followed buffers. It now takes the inverters along
(798 flops and inverters moved, against 621).

The skid buffer's head registers were first moved to their pins after global placement (t3, second run). Their
multiplexer and select logic stayed where the placement had put them, and the paths from ``tm_valid`` read
-0.755 ns. Holding the registers beside their pins through global placement (t3, third run) let the placement
put their multiplexers and select tree there too, and the input paths came to +0.5 ns or better.

t3's clock tree then read 0.555 ns of skew in ``clk_core`` once routed (our clock check fails over 0.300 ns
from the mean), against 0.143 ns that the tree builder had planned. The tree had balanced its branches with 252
``sg13g2_buf_1`` and 207 ``sg13g2_buf_2`` (release 1.1's tree had 31 and 65), and the builder's rows and
realignment, far from the root, came 0.4 ns later on the routed wires than planned. The sign-off's slack check
on t3 failed on 12 setup endpoints, worst -0.644 ns (``u_builder.read_row[1][1]`` to ``u_builder.carry[1]``,
behind two delay cells of hold repair and a NAND3 of 1.4 ns slew), and on 2 hold endpoints by 2 ps at the link
SRAM's data pins::

   fail setup/func/slow_1p08V_125C: -0.64409 ns (at least 0), u_builder.read_row[1][1]$_DFFE_PP0P_/Q to u_builder.carry[1]$_DFFE_PP_/D; 12 of 35886 endpoints miss, by 2.554 ns in all
   fail hold/func/fast_1p32V_m40C: -0.001986 ns (at least 0), u_queue_manager.u_queue_store.link_sram_wdata[1]$_DFFE_PP0P_/Q to u_queue_manager.u_queue_store.u_link_sram.u_macro/A_DIN[1]; 2 of 35561 endpoints miss, by 0.003964 ns in all

Two fixes followed. The route repair stage (``flow/route_repair.tcl``, t4) reads the route's extraction scaled
as the sign-off reads it (1.12 of the capacitance at the slow corner, 0.88 at the fast), repairs slew, setup
(margin 0.1 ns) and hold (0.04 ns) on the routed database, lets only the added and resized cells move, and
routes again each net whose pins or cells changed: 142 cells and 264 nets on t3, taking its slow setup from
-0.722 ns to -0.034 ns. The tree is now built from ``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` alone (t5, on
t3's placement): its routed skew came to 0.330 ns (largest offset from the mean 0.207 ns), and the repair took
-0.240 ns to +0.222 ns with 182 cells and 323 nets.

t6 ran t5's flow without holding the head registers at their pins and reached +0.120 ns after the repair, so the
held registers stay. A whole sign-off run of t5 (``build/signoff/t5``) is summarized in ``runs/release_1_2.rst``
beside the release run.
