Clock gates in the virus window, release 1.1
=============================================

Most clock gates of the design stand in for a hold multiplexer, so they open when their registers are written,
and no gate is forced open in the virus. We measure how often the virus opens each gate instead.
``scripts/gate_open.py`` reads the activity that the sign-off writes for the virus window
(``virus_start_ns`` to ``virus_full_ns``) and the routed netlist. A gate's open fraction is the toggle rate of
its GCLK pin over that of its CLK pin. The registers behind a gate are found by tracing GCLK through the clock
tree's buffers and inverters to register clock pins. A gate whose GCLK never toggles in the window is a gap of
the virus and must be listed with its reason in ``tb/virus_gaps.txt``. The check fails on a gap that is not
listed, on a listed gate that opens, on a pattern that matches no gate, on a gate without activity, on an
unparsed activity line, on a netlist without clock gates and on a missing file.

Run
---

The run is release 1.1's sign-off run (commit ``1413ebe``), with the final netlist of its ECO layout::

  make check-gate-open SIGNOFF_RUN=/var/cache/dsf/release11b_build/signoff/dsf \
    FLOW_DIR=/var/cache/dsf/release11b_build/eco/flow CHECKS_DIR=/var/cache/dsf/gateopen_work

The window runs from 3133.8 ns to 11300.3 ns, 1,123 core cycles. The report is
``/var/cache/dsf/gateopen_work/gate_open.txt``, and its last line reads::

  GATE-OPEN PASS: 105 gates, 93 open, 12 never open (12 listed), unlisted gaps 0, stale entries 0,
  unmatched patterns 0, faults 0

All 105 gates are in the core domain, and 8,468 flops are behind them. Release 1.1 has no gate in the
transmit FIFO or the line domain.

Open fraction by group
----------------------

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Flops
     - Min %
     - Median %
     - Max %
   * - ``u_mpcp_buffer.u_read_data_gate``
     - 1
     - 128
     - 30.276
     - 30.276
     - 30.276
   * - ``u_queue_manager.u_bank*.u_wdata_gate``
     - 4
     - 512
     - 24.933
     - 24.933
     - 24.978
   * - ``u_queue_manager.u_enqueue.g_context[*].u_bitmap_gate``
     - 3
     - 786
     - 1.069
     - 24.310
     - 24.443
   * - ``u_queue_manager.u_dequeue.u_deq_gate``
     - 1
     - 128
     - 8.905
     - 8.905
     - 8.905
   * - ``u_builder.g_stage[*].u_stage_gate``
     - 4
     - 512
     - 7.569
     - 7.569
     - 7.569
   * - ``u_stats.g_event[*].u_clock_gate``
     - 8
     - 256
     - 0.000
     - 0.000
     - 7.480
   * - ``u_queue_manager.u_queue_store.u_desc_rdata_gate``
     - 1
     - 26
     - 2.315
     - 2.315
     - 2.315
   * - ``u_queue_manager.u_bank*.u_rdata_gate``
     - 4
     - 512
     - 2.226
     - 2.226
     - 2.226
   * - ``u_queue_manager.u_queue_store.u_link_rdata_gate``
     - 1
     - 8
     - 1.781
     - 1.781
     - 1.781
   * - ``u_queue_manager.u_queue_table.g_entry[*].u_entry_gate``
     - 16
     - 400
     - 1.692
     - 1.781
     - 1.959
   * - ``u_queue_manager.u_bank*.u_entry0_gate``
     - 4
     - 544
     - 1.069
     - 1.069
     - 1.069
   * - ``u_builder.g_queue_row[*].u_even_gate`` and ``u_odd_gate``
     - 22
     - 2,816
     - 0.356
     - 0.445
     - 0.445
   * - ``u_core_regs.g_entry[*].u_clock_gate``
     - 16
     - 272
     - 0.178
     - 0.178
     - 0.267
   * - ``u_stats.g_index[*].u_clock_gate``
     - 16
     - 1,024
     - 0.000
     - 0.089
     - 0.178
   * - ``u_queue_manager.u_bank*.u_entry1_gate``
     - 4
     - 544
     - 0.000
     - 0.000
     - 0.000

By unit, the builder's 26 gates open 0.356% to 7.569% (median 0.445%), the core registers' 16 gates 0.178% to
0.267%, the MPCP buffer's one gate 30.276%, the queue manager's 38 gates 0% to 24.978% (median 1.781%) and the
statistics' 24 gates 0% to 7.480% (median 0.089%).

Gaps
----

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Registers
     - Why the virus never opens it
   * - ``u_stats.g_event[0]`` to ``[6]``, ``u_clock_gate``
     - 7 x 32
     - ``count[0..31]`` of each
     - Error counters (length, index, format and disabled-index drops, line-reset drops, MPCP discards and
       MPCP format errors). The virus sends only valid frames and messages.
   * - ``u_queue_manager.u_bank0`` to ``u_bank3``, ``u_entry1_gate``
     - 4 x 136
     - ``entry1_addr[0..7]``, ``entry1_data[0..127]``
     - The second write-queue entry loads only when a bank is read in two consecutive cycles. That needs
       frames whose length is not a multiple of four words, and the virus sends 60-byte frames of four words.
   * - ``u_stats.g_index[0].u_clock_gate``
     - 64
     - ``frame_count[0..31]``, ``octet_count[0..31]``
     - The builder finishes 20 data frames in the window (and 84 MPCP messages), one or two on each index from
       1 to 15 and none on index 0.

The error-counter gates are the gaps that we expected. Closing them needs error events in the virus, a bench
change that waits until the bench is next unlocked. The other five gaps were found by this run. Both kinds come from
the traffic that the virus defines (minimum frames, and a window of 1,123 cycles that holds about one frame per
index), not from a fault of the design, so they are listed too. The count of 20 frames is read from the
activity (the open counts of the per-index gates), and the reason for the second write-queue entry from its RTL
and the write-queue section of the specification. Neither was simulated apart.

What the figures mean
---------------------

- Gates that replace a hold multiplexer open at the write rate of their registers. Each bank's write data is
  loaded once in four cycles (25%), the two busy enqueue bitmap contexts about as often, and the MPCP read
  data register in 30% of the cycles. The dequeue output (8.9%, 100 words) and the builder stages (7.6%)
  follow the traffic that leaves toward the line, which is slower than the enqueue, so the buffer fills and
  the window ends.
- Per-entry and per-index gates open only when their entry is written, and one entry is written at a time.
  A queue-table entry opens in 1.7% to 2.0% of the cycles, a builder queue row in 0.36% to 0.45%, an LLID
  table entry in 0.18% to 0.27% (two or three rewrites by software) and a per-index counter in 0.09% to
  0.18% (one or two frames).
- The per-index figures rest on a few events each in this short window, so they say whether a gate opens
  rather than how often it would open over a longer run.

Bad input
---------

``make check-gate-open-bad`` with the same variables copies the activity and sets the GCLK toggle rate of the
first builder gate that opens to 0 (release 1.1 has no transmit FIFO gate). The check must fail on that gate
alone::

  FAIL unlisted gap: u_builder.g_queue_row[0].u_even_gate never opens (128 flops: u_builder.g_queue_row[0].even_word[0..127])
  GATE-OPEN FAIL: 105 gates, 92 open, 13 never open (12 listed), unlisted gaps 1, stale entries 0,
  unmatched patterns 0, faults 0

The other failures were each seen once on hand-made inputs: a listed gate that opens, a pattern without a match
and a gaps line without a reason, a gate's GCLK line removed from the activity, an entry cut short, a file
without its closing loader block, a netlist with no clock gate, a missing activity file, and a register data
pin wired to a gated clock.

Not covered
-----------

Release 1.2 has not been run. Nothing changes at its ports and its bench is the same, so we expect the same
twelve gaps there, with the new transmit FIFO and line transmitter gates added to the table.
