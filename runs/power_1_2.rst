Release 1.2 power in the virus window
=====================================

Release 1.2 takes 94.30 mW in the virus window at the typical corner (1.20 V, 25 C), against 119.38 mW for
release 1.1 and the goal of 100 mW. Both figures are the sign-off's power check on the final layout, with the
same bench run (``+test=virus``) and the same window, 3,133.8 to 11,300.3 ns of the run (1,123 core cycles):
release 1.1 from its release run at commit 1413ebe (``runs/power_1_1.rst``), release 1.2 from the release run
of ``make signoff`` (``runs/release_1_2.rst``). The tables below come from ``make check-power-summary`` on each
run's report, which meets the sign-off's own figures to 0.001 mW in both.

What changed
------------

Thirteen clock gates took the place of hold multiplexers, ranked by the budget of ``runs/power_1_1.rst``:

.. list-table::
   :header-rows: 1

   * - Register
     - Gates
     - Flops
     - Open in the window
     - Budget (mW)
     - Unit's change (mW)
   * - transmit FIFO storage, one gate per entry
     - 8
     - 2,920
     - 3.5% each
     - 18.86
     - -20.43 (FIFO)
   * - transmit FIFO head register (line)
     - 1
     - 365
     - 24.1%
     - 2.79
     - (in the FIFO's)
   * - line transmitter's fetch register
     - 1
     - 364
     - 25.0%
     - 2.69
     - -1.84
   * - realignment's input and output registers
     - 2
     - 356, 384
     - 35.7%, 28.1%
     - 4.20
     - -3.74
   * - enqueue's spill register
     - 1
     - 147
     - never (a listed gap)
     - 1.15
     - -1.12

The budget came to 29.7 mW for these groups, and the units fell by 27.1 mW. The builder and the banks rose by 0.7
and 1.3 mW, mostly their share of a clock tree rebuilt on a new placement.

By cell class
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Cells, 1.1
     - Cells, 1.2
   * - flops behind a clock gate
     - 8.667
     - 16.446
     - 8,468
     - 13,004
   * - ungated flops
     - 55.603
     - 30.863
     - 9,023
     - 4,496
   * - clock-tree buffers, ``clk_core``
     - 18.757
     - 10.965
     - 1,150
     - 614
   * - clock-tree buffers, ``clk_line``
     - 5.444
     - 4.511
     - 352
     - 186
   * - clock-tree buffers, ``clk_fabric``
     - 0.706
     - 0.759
     - 35
     - 35
   * - sub-trees behind clock gates, ``clk_core``
     - 1.502
     - 2.524
     - 1,792
     - 2,495
   * - sub-trees behind clock gates, ``clk_line``
     - 0
     - 0.778
     - 0
     - 112
   * - clock gates
     - 0.256
     - 0.303
     - 105
     - 118
   * - SRAMs
     - 12.252
     - 12.252
     - 12
     - 12
   * - other buffers and inverters
     - 11.054
     - 10.003
     - 35,142
     - 27,123
   * - other logic
     - 5.144
     - 4.894
     - 31,042
     - 26,811
   * - total
     - 119.384
     - 94.299
     -
     -

The flops behind gates take more than before because there are more of them: 4,536 flops moved from the
ungated class, at a mean clock rate of 5.9% of the core clock for the core's gated flops and 24.5% for the
line's. The free clock tree of the core domain lost 536 buffers and 7.8 mW with the 3,807 core flops that now
hang behind gates, and the gated sub-trees gained 703 buffers and 1.0 mW. The line domain's free tree lost
0.9 mW, and its two new sub-trees take 0.8 mW. The SRAMs' figure did not move, since their enables already
follow their accesses.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Change
   * - ``u_tx_fifo``
     - 26.107
     - 5.679
     - -20.428
   * - ``u_line_tx``
     - 16.594
     - 14.758
     - -1.836
   * - ``u_builder.u_realign``
     - 11.776
     - 8.035
     - -3.741
   * - ``u_mpcp_buffer``
     - 10.908
     - 10.839
     - -0.069
   * - ``u_queue_manager.u_enqueue``
     - 10.580
     - 9.465
     - -1.115
   * - ``u_builder``
     - 6.660
     - 7.401
     - +0.741
   * - banks 0 to 3
     - 17.865
     - 19.169
     - +1.304
   * - ``u_queue_manager.u_dequeue``
     - 2.917
     - 3.060
     - +0.143
   * - other units
     - 15.977
     - 15.893
     - -0.084

Clock gates in the virus
------------------------

``make check-gate-open`` on the release run: ``GATE-OPEN PASS: 118 gates, 105 open, 13 never open (13
listed)``. The twelve gaps of release 1.1 stay, and the spill register's gate joins them, since the buffer has
room all through the window. Every other gate opens at its write or load rate::

   group                                                  gates  gaps   flops     min %  median %     max %
   u_builder.u_realign.u_in_gate                              1     0     356    35.708    35.708    35.708
   u_builder.u_realign.u_out_gate                             1     0     384    28.050    28.050    28.050
   u_line_tx.u_fetch_gate                                     1     0     364    25.000    25.000    25.000
   u_queue_manager.u_bank*.u_entry1_gate                      4     4     544     0.000     0.000     0.000
   u_queue_manager.u_enqueue.u_spill_gate                     1     1     147     0.000     0.000     0.000
   u_stats.g_event[*].u_clock_gate                            8     7     256     0.000     0.000     7.480
   u_stats.g_index[*].u_clock_gate                           16     1    1024     0.000     0.089     0.178
   u_tx_fifo.g_entry[*].u_entry_gate                          8     0    2920     3.473     3.473     3.562
   u_tx_fifo.u_head_gate                                      1     0     365    24.060    24.060    24.060

The figures of the gates that release 1.1 already had are the same as in its run (``runs/gate_open_1_1.rst``),
as the bench and the window are.

Where the rest goes
-------------------

The largest consumers left are the line transmitter's ungated flops (7.6 mW: the pipeline from the unpack to
the output register clocks every line cycle and loads every cycle, so it holds nothing through a multiplexer),
the SRAMs (12.3 mW), and the MPCP buffer (10.8 mW, most of it its two SRAMs and its read path). ``make
power-hold-search`` lists what still holds through a multiplexer. In release 1.1's budget the largest group
left is the statistics' stored counts (0.56 mW), and every other one is under 0.45 mW.

All savings above were estimates until this layout was measured. The activity comes from a run without cell
delays, so glitch power is left out, as the sign-off notes.
