Release 1.3 power in the virus window
=====================================

Release 1.3 takes 91.70 mW in the virus window at the typical corner (1.20 V, 25 C), against the goal of 100
mW. The figure is the sign-off's power check in the release run of ``make signoff`` (``runs/release_1_3.rst``),
with the activity of the bench's ``+test=virus`` from 3,133.8 to 11,460.2 ns (1,145 core cycles). Release
1.2 took 94.30 mW in its own window of 1,123 cycles, with a virus of valid frames and messages alone
(``runs/power_1_2.rst``). The tables below come from ``make check-power-summary`` on the release run's report,
which meets the sign-off's own figures to 0.001 mW.

What changed
------------

Two things moved the figure, and this release measures only their sum:

- The virus now holds every counted error event, the disable of an index, a line reset and three 65-byte
  frames inside its window, and its window ends at the first cycle without a free cell. Every clock gate opens
  in it (below).
- Three of the banks' second write-queue entries (408 flops, three gates) and the link and descriptor queues'
  second entries (58 flops) are gone.

The flop counts by class show the second change: 12,596 gated and 4,438 ungated flops against 13,004 and 4,496.

By cell class
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (mW)
     - Release 1.3 (mW)
     - Cells, 1.2
     - Cells, 1.3
   * - flops behind a clock gate
     - 16.446
     - 15.235
     - 13,004
     - 12,596
   * - ungated flops
     - 30.863
     - 30.278
     - 4,496
     - 4,438
   * - clock-tree buffers, ``clk_core``
     - 10.965
     - 10.658
     - 614
     - 703
   * - clock-tree buffers, ``clk_line``
     - 4.511
     - 3.579
     - 186
     - 206
   * - clock-tree buffers, ``clk_fabric``
     - 0.759
     - 0.609
     - 35
     - 39
   * - sub-trees behind clock gates, ``clk_core``
     - 2.524
     - 2.561
     - 2,495
     - 2,403
   * - sub-trees behind clock gates, ``clk_line``
     - 0.778
     - 0.783
     - 112
     - 116
   * - clock gates
     - 0.303
     - 0.297
     - 118
     - 115
   * - SRAMs
     - 12.252
     - 12.567
     - 12
     - 12
   * - other buffers and inverters
     - 10.003
     - 10.496
     - 27,123
     - 26,376
   * - other logic
     - 4.894
     - 4.636
     - 26,811
     - 25,875
   * - total
     - 94.299
     - 91.699
     -
     -

The gated core flops clock at 6.0% of the core clock on average, and the gated line flops at 23.9%. The SRAMs
take 0.3 mW more in the new window.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (mW)
     - Release 1.3 (mW)
     - Change
   * - ``u_line_tx``
     - 14.758
     - 13.709
     - -1.049
   * - ``u_mpcp_buffer``
     - 10.839
     - 11.507
     - +0.668
   * - ``u_queue_manager.u_enqueue``
     - 9.465
     - 8.796
     - -0.669
   * - ``u_builder.u_realign``
     - 8.035
     - 8.150
     - +0.115
   * - ``u_builder``
     - 7.401
     - 7.314
     - -0.087
   * - ``u_tx_fifo``
     - 5.679
     - 5.670
     - -0.009
   * - banks 0 to 3
     - 19.169
     - 18.295
     - -0.874
   * - ``u_queue_manager.u_dequeue``
     - 3.060
     - 2.938
     - -0.122
   * - other units
     - 15.893
     - 15.320
     - -0.573

The banks, which lost three second entries and their gates, take 0.9 mW less. The other changes mix the new
events with the new placement and tree, and this release does not separate them.

The line reset
--------------

The line reset of 160 ns (25 line cycles, 22 core cycles) is the only event besides the one-cycle wait after
the spill that stops traffic at the ports. The bench without it (``+virus_line_reset=0``, a Verilator run of
this RTL) fills the buffer after 1,137 core cycles, 8 fewer than with it, so the reset keeps the enqueue from
taking words for 0.7% of the window. By these cycles its cost is at most 0.7% of the window's power, about 0.6
mW. The power of a window without the reset was not measured, because the sign-off's power check reads the
bench run of ``+test=virus`` as it stands.

Clock gates in the virus
------------------------

``make check-gate-open`` on the release run: ``GATE-OPEN PASS: 115 gates, 115 open, 0 never open (0 listed)``.
No gate is listed as a gap, and ``tb/virus_gaps.txt`` is gone::

   group                                                  gates  gaps   flops     min %  median %     max %
   u_builder.g_queue_row[*].u_even_gate                      11     0    1408     0.437     0.437     0.524
   u_builder.g_queue_row[*].u_odd_gate                       11     0    1408     0.437     0.437     0.437
   u_builder.g_stage[*].u_stage_gate                          4     0     512     7.162     7.162     7.249
   u_builder.u_realign.u_in_gate                              1     0     356    35.022    35.022    35.022
   u_builder.u_realign.u_out_gate                             1     0     384    27.598    27.598    27.598
   u_core_regs.g_entry[*].u_clock_gate                       16     0     272     0.087     0.175     0.175
   u_line_tx.u_fetch_gate                                     1     0     364    24.443    24.443    24.443
   u_mpcp_buffer.u_read_data_gate                             1     0     128    28.821    28.821    28.821
   u_queue_manager.u_bank*.g_two_entries.u_entry1_gate        1     0     136     0.087     0.087     0.087
   u_queue_manager.u_bank*.u_entry0_gate                      4     0     544     0.873     0.873     1.223
   u_queue_manager.u_bank*.u_rdata_gate                       4     0     512     2.358     2.358     2.620
   u_queue_manager.u_bank*.u_wdata_gate                       4     0     512    24.672    24.716    25.066
   u_queue_manager.u_dequeue.u_deq_gate                       1     0     128     9.694     9.694     9.694
   u_queue_manager.u_enqueue.g_context[*].u_bitmap_gate       3     0     786     1.223    24.017    24.541
   u_queue_manager.u_enqueue.u_spill_gate                     1     0     147     0.087     0.087     0.087
   u_queue_manager.u_queue_store.u_desc_rdata_gate            1     0      26     2.533     2.533     2.533
   u_queue_manager.u_queue_store.u_link_rdata_gate            1     0       8     2.009     2.009     2.009
   u_queue_manager.u_queue_table.g_entry[*].u_entry_gate     16     0     400     0.611     1.921     2.009
   u_stats.g_event[*].u_clock_gate                            8     0     256     0.087     0.087     7.074
   u_stats.g_index[*].u_clock_gate                           16     0    1024     0.087     0.087     0.175
   u_tx_fifo.g_entry[*].u_entry_gate                          8     0    2920     3.406     3.406     3.537
   u_tx_fifo.u_head_gate                                      1     0     365    23.290    23.290    23.290

A rate of 0.087% is one opening in the window (1 of 1,145 cycles). Bank 0's second entry, the spill register
and most error counters open once, as their events come once. The thirteen gaps of release 1.2 are closed as
follows: the seven error counters by the new events, the counters of index 0 by the order of indices, bank 0's
second entry by the three 65-byte frames, the spill register by the cut frame, and the three second entries of
banks 1 to 3 by their removal.

The activity comes from a run without cell delays, so glitch power is left out, as the sign-off notes.
