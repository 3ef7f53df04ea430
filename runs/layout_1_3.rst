Release 1.3 layout attempts
===========================

Release 1.3 removes the write-queue entries that no traffic can load (three of the banks' second entries, 408
flops and three clock gates, and the link and descriptor queues' second entries, 58 flops) and is laid out
again on all layers within release 1.2's outline, pins and macro places. These runs took the new RTL from its
first layout to the flow of the release. Each ran the layout flow at 8 threads from synthesis, or from the named
stage of an earlier run. Timing is the flow's own route repair report at the sign-off's corner scaling (slow
1.12, fast 0.88 of the nominal capacitance) unless a sign-off run is named. Wire length is ``make wire-length``
on the final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, before and after the route repair
     - Fast hold
     - Wire, clock and signal
   * - t1
     - banks 1 to 3 with one entry, outline derived at 52% (2,367.84 x 2,370.06 um)
     - -0.337, +0.097 ns
     - +0.110 ns
     - 0.794, 7.080 m
   * - t2
     - t1 on release 1.2's outline (51.21% over the L)
     - -0.323, +0.099 ns
     - +0.114 ns
     - 0.749, 6.968 m
   * - t3
     - t2 with each clock gate moved to the centre of its registers after global placement
     - -0.051, +0.128 ns; sign-off +0.066 ns
     - +0.104 ns; sign-off +0.101 ns
     - 0.749, 6.886 m
   * - t4
     - t3 with one-entry link and descriptor queues (51.02%), route repair at 0.2 ns setup margin
     - +0.029, +0.503 ns
     - +0.042 ns
     - 0.839, 7.067 m
   * - t5
     - t4 from the route repair with a hold margin of 0.08 ns
     - +0.029, +0.519 ns; sign-off +0.478 ns
     - +0.055 ns; sign-off +0.043 ns
     - 0.839, 7.067 m
   * - t6
     - t5 with a second round of the repair on its own wires (``route_hold``)
     - +0.518 ns after the second round
     - +0.130 ns
     - 0.839, 7.067 m
   * - t7
     - t6 with the late clock branches upsized in both rounds of the repair
     - +0.029, +0.367 ns; +0.368 ns after the second round
     - +0.130 ns
     - 0.840, 7.063 m

Outline
-------

The first run let the floorplan derive the outline from the new cell area at 52%, which shrank the box by 17.3
um by 15.1 um. The chip top has taken release 1.2's outline, pins and macro places, so ``flow/settings.tcl`` now
names that outline, and the floorplan derives one only when the setting is empty. Over the L the utilization
with scan flops is 51.21% for t2 and t3 and 51.02% from t4 on, inside the floorplan check's band of 0.51 to 0.53
(1,404,854 um2 of cells and 924,038 um2 of macros over 4,564,854 um2). The pins and the macro places of t3 equal
release 1.2's, compared on the DEF's pin section and macro rows.

Clock gates
-----------

Release 1.2's wire rose by 11% over release 1.1's, the clock's part by 19% (0.698 to 0.828 m; 9.6% to 10.2% of
the wire). After global placement the gates stood 596 um from the centre of their registers on average and 1.5
mm at most (t1): the placer weighs a gate's enable cone against its one clock net. Moving each gate to the centre
of its registers (t3) left them 4 um from it after the move and 61 um after legalization and the tree's own
placement, against 58 um in t2. The moved gates no longer pull their enable logic away, so the signal wire fell
by 1.2% and the repair started from -0.051 ns instead of -0.323 ns.

The clock wire did not follow. It was 0.749 m in t2 and t3, and 0.839 m from t4 on, where the tree builder put
3,467 buffers (345 of drive 16) against t3's 3,121 (193) for 58 fewer sinks. Nothing in the tree's settings
changed between t3 and t4, so the tree builder's answer moves by about 12% with small changes of the placement.
Release 1.3's clock wire is 1.3% over release 1.2's and its signal wire 3.1% under it; the clock's share is
10.6%.

Timing
------

Sign-off read t3's worst path (``u_builder.read_row[0][1]`` to ``u_builder.u_realign.in_data[143]``, long wires
on two single-drive gates) at +0.066 ns, 0.06 ns under the repair's own figure with its margin of 0.1 ns.
The repair's setup margin is now 0.2 ns, and t4 ended at +0.503 ns. Its fast hold fell to +0.042 ns, the
repair's margin of 0.04 ns: the setup repair had shortened some paths into the SRAMs' data pins. With a hold
margin of 0.08 ns (t5) the repair planned +0.12 ns, but the wires laid for its hold buffers read the worst SRAM
data pin at +0.055 ns once routed, and the sign-off at +0.043 ns:

::

    0.0432 u_queue_manager.u_bank1.sram_wdata[79]$_DFF_P_ u_queue_manager.u_bank1.u_sram_high.u_macro
    0.0529 dba_valid u_mpcp_buffer.skid_write_ptr$_DFFE_PP0P_
    0.0630 dba_llid[9] u_mpcp_buffer.skid_llid[0][9]$_DFFE_PP_

A second round of the same repair, on the extraction of the first round's wires (``flow/route_hold.tcl``),
changed 50 cells and routed 94 nets again, and took the fast hold to +0.130 ns with setup at +0.518 ns (t6).

Clock skew
----------

The first release run of t6's flow stopped in our own checks: ``make check-clocks`` read a ``clk_core`` flop
0.355 ns after the mean arrival of 2.403 ns at the slow corner, over the window of 0.300 ns, with a skew of
0.542 ns (release 1.2: 0.207 and 0.330 ns)::

    slow   clk_core    14969     12    2.216    2.403    2.758    0.542     0.355     0.132    0.300    0.500
    CLOCK FAULT: clk_core at slow: u_builder.g_queue_row[8].odd_word[12]$_DFF_P_/CLK arrives 0.355 ns from the mean of 2.403 ns, over the window of 0.300 ns

The late sinks were all behind clock gates, most of them the builder's queue rows. Each row's registers spread
over more than a millimetre, so the gated sub-tree below the gate has five levels, and the tree builder had
driven some of its longest nets with ``sg13g2_buf_8`` (``clknet_4_4__f__001307_``: 1,406 um of routed wire to
five leaf buffers from 991 to 2,003 um in x). The builder planned a latency of 2.241 to 2.377 ns on placement
estimates, and the routed wires added 0.38 ns on such branches against about 0.1 ns elsewhere.

The route repair now reads each sink's arrival at the slow corner on the routed wires, scaled as the sign-off
scales them, and for each sink more than 0.22 ns after its clock's mean upsizes the buffer with the longest
output wire on its path by one step (``sg13g2_buf_4`` to ``buf_8``, ``buf_8`` to ``buf_16``), in up to four
rounds, ahead of its timing repair (t7). The first round upsized 25, 23 and 9 buffers and left no sink over the
target; the second, on the first round's wires, 22, 10 and 2, and left 80 sinks over 0.22 ns whose paths hold
only ``buf_16``. ``make check-clocks`` on t7's final database::

    slow   clk_core    14969     12    2.213    2.394    2.619    0.406     0.225     0.144    0.300    0.500

The faster branches took the first round's setup figure from +0.519 ns to +0.367 ns, above the repair's margin
of 0.2 ns. t7 is the flow of the release; ``runs/release_1_3.rst`` gives its sign-off figures.

The router's 74 violations after each repair are the same shorts against the notch's obstruction at the XGMII
pins as in release 1.2's runs. The sign-off's routing and DRC checks do not see them.

Sign-off runs
-------------

t3 and t5 each went through a whole sign-off with release 1.2's virus (``signoff run signoff/dsf.toml -j 8``,
25 and 24 minutes). Both ended in SIGNOFF FAIL on ``record`` alone, since the recorded figures were release
1.2's, with ``drc`` open on the density windows over the notch and every other check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - t3
     - t5
   * - setup, hold
     - +0.066, +0.101 ns
     - +0.478, +0.043 ns
   * - power (release 1.2's virus window)
     - 90.8 mW
     - 91.8 mW
   * - synthesized cells
     - 51,695
     - 51,174
   * - cell area
     - 1.640 mm2
     - 1.657 mm2
