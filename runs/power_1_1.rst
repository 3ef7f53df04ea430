Release 1.1 power in the virus window
=====================================

Release 1.1 takes 119.38 mW in the virus window at the typical corner (1.20 V, 25 C). The figure is the sign-off's
power check on the ECO layout, in the run of ``make signoff`` from a clean clone of commit 1413ebe (record "Release
1.1"), over the window from 3,133.8 to 11,300.3 ns of the ``+test=virus`` bench run. This record sums that run's
per-instance report by cell class and by unit, searches the routed netlist for registers that hold through a
multiplexer of their own output, and budgets a clock gate for each such group before any RTL of release 1.2 is
written. Every saving below is an estimate until the layout of release 1.2 is measured.

Power by cell class
-------------------

``scripts/power_summary.py`` reads the report (``power/instances.tsv``), the routed netlist with its fill cells,
the Liberty views and the window's activity. It traces the clock network from the three clock ports through
buffers, inverters and clock gates, so every flop, SRAM and clock buffer gets its domain and, behind a gate, its
gate. The traced network matches the power check's own clock groups (``power/clocks.log``), and the class sums meet
the run's own power figures to 0.001 mW, or the script fails:

::

   CLOCK GROUPS agree: 17503 registers, 3434 clock tree cells and gates, clk_core 15442, clk_line 1837, clk_fabric 224 sinks
     power_mw                                           119.384   119.384
     sequential_power_mw                                 64.270    64.270
     clock_power_mw                                      26.665    26.665
     macro_power_mw                                      12.252    12.252
     combinational_power_mw                              16.198    16.198

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - Share
     - Cells
   * - Flops behind a clock gate
     - 8.667
     - 7.3%
     - 8,468
   * - Ungated flops
     - 55.603
     - 46.6%
     - 9,023
   * - Clock tree, ``clk_core``
     - 18.757
     - 15.7%
     - 1,150
   * - Clock tree, ``clk_line``
     - 5.444
     - 4.6%
     - 352
   * - Clock tree, ``clk_fabric``
     - 0.706
     - 0.6%
     - 35
   * - Sub-trees behind clock gates (all ``clk_core``)
     - 1.502
     - 1.3%
     - 1,792
   * - Clock gates
     - 0.256
     - 0.2%
     - 105
   * - SRAMs
     - 12.252
     - 10.3%
     - 12
   * - Other buffers and inverters (repair, hold, fanout, multiplexer inverters)
     - 11.054
     - 9.3%
     - 35,142
   * - Other logic
     - 5.144
     - 4.3%
     - 31,042
   * - Fill, tap, tie and diodes
     - 0.000
     - 0.0%
     - 153,914
   * - Total
     - 119.384
     - 100%
     - 241,035

Flops take 64.27 mW, and 55.60 mW of that is in the 9,023 flops that clock every cycle. The gated flops' clock pins
toggle at 4.6% of the core clock's rate on average. The line domain has no clock gate at all.

Power by unit
-------------

A named cell belongs to the unit of its hierarchical name: the top-level instance, or for the queue manager and the
realignment the instance below it. A synthesis or repair cell takes the unit that most of its loads belong to,
level by level from the named cells, so a clock leaf buffer goes with the flops that it drives. The cells that
drive nothing named take the unit of their drivers instead. Of the 69,294 anonymous cells with an output, 69,055
(42.490 mW) were placed by their loads and 239 (0.115 mW) by their drivers, and none stays unattributed. The
151,567 fill cells have no signal pins and no power.

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Cells
     - Of which flops
     - Of which clock tree
   * - ``u_tx_fifo``
     - 26.107
     - 16,391
     - 17.242
     - 7.284
   * - ``u_line_tx``
     - 16.594
     - 5,880
     - 9.991
     - 3.951
   * - ``u_builder.u_realign``
     - 11.776
     - 10,166
     - 7.028
     - 2.189
   * - ``u_mpcp_buffer``
     - 10.908
     - 3,284
     - 2.999
     - 1.158
   * - ``u_queue_manager.u_enqueue``
     - 10.580
     - 7,720
     - 5.925
     - 2.512
   * - ``u_builder``
     - 6.660
     - 12,385
     - 3.705
     - 1.915
   * - ``u_queue_manager.u_bank0`` to ``u_bank3``
     - 17.865
     - 12,254
     - 5.910
     - 1.228
   * - ``u_queue_manager.u_dequeue``
     - 2.917
     - 2,479
     - 1.931
     - 0.794
   * - ``u_queue_manager.u_free_list``
     - 2.687
     - 3,534
     - 1.720
     - 0.911
   * - ``u_stats``
     - 2.547
     - 6,378
     - 1.390
     - 1.082
   * - Other units
     - 10.745
     - 8,997
     - 6.429
     - 3.385
   * - Fill cells
     - 0.000
     - 151,567
     - 0.000
     - 0.000

The transmit FIFO holds 3,323 flops at 17.24 mW: 2,920 storage flops (8 entries of 365 bits, four line words of 91
bits and the start flag) at 14.54 mW, the line-side head register ``read_words`` (364 flops) with ``head_start`` at
2.48 mW, and its pointers and synchronizers. The clock-tree columns include the sub-trees behind gates. The banks'
SRAMs take 6.62 mW and the two MPCP buffer SRAMs 5.11 mW.

Registers that hold through a multiplexer
-----------------------------------------

``scripts/hold_mux_search.py`` takes each flop whose Q reaches its own D through at most three gates (buffers and
inverters not counted) and works out the function of that cone. The flop holds through a multiplexer when Q never
reaches D inverted, some inputs make D independent of Q, and every input pattern that passes Q needs a fixed value
on some input, the hold select. Selects are traced up through buffers and inverters to the net that drives them,
and flops are grouped by that net. Where synthesis merged a data bit into the multiplexer, the data bit also looks
fixed, so only the selects that the most flops share are kept. The duty is one minus the static probability of the
select's holding value, read at every flop's own select pin and averaged over the group. It is raised to the output
toggle rate of the group's most active flop where that is higher, since a flop loads at least as often as its
output changes.

Of 17,491 flops, 8,298 hold through a multiplexer, 1,024 of them behind an existing gate, which leaves 373 groups
of ungated flops (7,274 flops). 102 groups have 8 flops or more, and the rest hold 386 flops at 2.07 mW.

The known cases came out as expected. The FIFO storage is 8 groups of 365 flops, one per entry, with duties of 3.47
to 3.56%, and the line transmitter's fetch register is one group of 365 (``fetch_words`` and ``fetch_valid``) held
by ``read_ready``, with a duty of 25.00%. The largest groups by present power:

.. list-table::
   :header-rows: 1

   * - Group
     - Width
     - Unit
     - Clock
     - Duty
     - mW
     - Registers
   * - 1
     - 354
     - ``u_builder.u_realign``
     - core
     - 35.71%
     - 2.545
     - ``in_data``, ``in_class`` and the other chunk fields
   * - 2
     - 365
     - ``u_tx_fifo``
     - line
     - 24.06%
     - 2.478
     - ``read_words``, ``head_start``
   * - 3
     - 365
     - ``u_line_tx``
     - line
     - 25.00%
     - 2.465
     - ``fetch_words``, ``fetch_valid``
   * - 4
     - 385
     - ``u_builder.u_realign``
     - core
     - 28.05%
     - 2.402
     - ``fifo_entry``, ``out_index``, ``out_octets``, ``out_mpcp``
   * - 5 to 12
     - 365 each
     - ``u_tx_fifo``
     - core
     - 3.47 to 3.56%
     - 1.812 to 1.824
     - ``storage_words[e]``, ``storage_start[e]``
   * - 13
     - 148
     - ``u_queue_manager.u_enqueue``
     - core
     - 99.90%
     - 1.449
     - ``head`` (skid buffer)
   * - 14
     - 136
     - ``u_queue_manager.u_enqueue``
     - core
     - 99.91%
     - 1.306
     - ``bank_write_addr``, ``bank_write_data``
   * - 15
     - 103
     - ``u_queue_manager.u_enqueue``
     - core
     - 0.00%
     - 0.632
     - ``spill`` (skid buffer)
   * - 16, 17, 69
     - 83, 69, 13
     - ``u_mpcp_buffer``
     - core
     - 33.6 to 67.2%
     - 1.156
     - ``skid_data``, ``skid_llid``, ``skid_sof``, ``skid_eof``
   * - 18
     - 64
     - ``u_builder``
     - core
     - 28.23%
     - 0.422
     - ``carry``
   * - 19, 21
     - 64 each
     - ``u_mpcp_buffer``
     - core
     - 33.5%
     - 0.811
     - ``odd_word``, ``even_word``
   * - 20
     - 70
     - ``u_stats``
     - core
     - 1.78%
     - 0.405
     - ``stored_frames``, ``stored_octets``, ``store_slot``
   * - 24 to 30
     - 43 each
     - ``u_builder.u_realign``
     - core
     - 31.9 to 35.6%
     - 1.938
     - ``buffer``, one group per slot

The cell banks' write queues, the builder's row buffers, the queue table and the enqueue's cell bitmap are gated
already. The search lists 105 gates over 8,468 flops with their open fractions: the four banks' write data gates
open 24.9% of cycles, their first write queue entries 1.07% and their second entries never, the queue table's gates
1.81% on average. Twelve gates never open in the window: the second write queue entry of each bank, the statistics'
seven drop and error counter gates (``u_stats.g_event[0..6]``) and the counter gate of index 0
(``u_stats.g_index[0]``).

An idle gated flop
------------------

The queue table's 450 flops take 0.357 mW, but only 400 of them are behind gates, and those take 0.071 mW. The
other 50 (``pop_valid``, ``pop_index``, ``pop_first``, ``pop_drain``, the refresh stages and ``index_empty``) clock
every cycle and take the rest, so 0.357 mW over 450 flops does not give the cost of a gated flop. The gated flops'
internal power is 0.169 uW each with their gates open 1.81% of cycles, against a median of 5.539 uW for the 6,836
ungated ``sg13g2_sdfrbpq_1`` on ``clk_core``. Taking out the open cycles, an idle gated flop costs 0.0127 of one
clocked every cycle, not a tenth. The budget uses 0.0127, and the search also gives the total at one tenth.

Budget
------

Each group of 8 flops or more is costed as one ``sg13g2_slgcp_1`` in place of its multiplexers, at its duty d:

- flops: their internal power times (1 - d) times (1 - 0.0127); the switching power of their outputs stays
- clock leaves: the leaf buffers that drive the group's flops, each shared by its count of sinks, times (1 - d),
  so the sub-tree behind the new gate is taken as the same leaves clocked at the duty
- gate: the mean of the 105 existing gates (2.44 uW on ``clk_core``), scaled by clock rate for the other domains
- multiplexers: the cells between Q and D that serve only that flop, and the buffers and inverters that serve only
  those cells (the select's fanout tree), at their present power

The 20 largest savings (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Duty
     - Flops
     - Saved
     - Leaves
     - Saved
     - Gate
     - Muxes and select
     - Saving
     - Total
   * - 2
     - ``u_tx_fifo.read_words``
     - 24.06%
     - 2.478
     - 1.794
     - 0.776
     - 0.589
     - 0.003
     - 0.412
     - 2.792
     - 2.792
   * - 3
     - ``u_line_tx.fetch_words``
     - 25.00%
     - 2.465
     - 1.768
     - 0.734
     - 0.551
     - 0.003
     - 0.374
     - 2.691
     - 5.483
   * - 5 to 12
     - ``u_tx_fifo.storage_words[0..7]``
     - 3.47 to 3.56%
     - 14.540
     - 13.786
     - 4.737
     - 4.572
     - 0.016
     - 0.524
     - 18.860
     - 24.343
   * - 4
     - ``u_realign.fifo_entry``
     - 28.05%
     - 2.402
     - 1.592
     - 0.632
     - 0.455
     - 0.002
     - 0.217
     - 2.262
     - 26.605
   * - 1
     - ``u_realign.in_data`` and fields
     - 35.71%
     - 2.545
     - 1.414
     - 0.622
     - 0.400
     - 0.002
     - 0.125
     - 1.936
     - 28.541
   * - 15
     - ``u_enqueue.spill``
     - 0.00%
     - 0.632
     - 0.624
     - 0.179
     - 0.179
     - 0.002
     - 0.006
     - 0.807
     - 29.349
   * - 20
     - ``u_stats.stored_octets``
     - 1.78%
     - 0.405
     - 0.393
     - 0.168
     - 0.165
     - 0.002
     - 0.004
     - 0.559
     - 29.908
   * - 17
     - ``u_mpcp_buffer.skid_data[0]``
     - 33.65%
     - 0.482
     - 0.301
     - 0.109
     - 0.072
     - 0.002
     - 0.075
     - 0.446
     - 30.354
   * - 21
     - ``u_mpcp_buffer.even_word``
     - 33.57%
     - 0.405
     - 0.252
     - 0.110
     - 0.073
     - 0.002
     - 0.077
     - 0.399
     - 30.753
   * - 19
     - ``u_mpcp_buffer.odd_word``
     - 33.48%
     - 0.406
     - 0.253
     - 0.110
     - 0.073
     - 0.002
     - 0.057
     - 0.381
     - 31.134
   * - 18
     - ``u_builder.carry``
     - 28.23%
     - 0.422
     - 0.248
     - 0.138
     - 0.099
     - 0.002
     - 0.022
     - 0.367
     - 31.501
   * - 16
     - ``u_mpcp_buffer.skid_data[1]``
     - 67.23%
     - 0.584
     - 0.180
     - 0.129
     - 0.042
     - 0.002
     - 0.129
     - 0.349
     - 31.849
   * - 31
     - ``u_enqueue.spill`` (rest)
     - 0.00%
     - 0.269
     - 0.265
     - 0.079
     - 0.079
     - 0.002
     - 0.001
     - 0.343
     - 32.192

The eight FIFO entries are one row of the table above but eight rows of the script's output, which gives each entry
between 2.344 and 2.366 mW. Over all 102 groups, 101 show a saving, 43.03 mW in all (40.33 mW with an idle gated
flop at a tenth of a clocked one). The known candidates, the FIFO storage and the fetch register, come to 21.55 mW,
more than the first estimate of about 18 mW, because the idle flop costs less and the storage's leaves give 4.57 mW
where 3.4 mW was taken as the most.

Groups to gate
--------------

We recommend the first eleven groups, which reach 24.34 mW and each have one enable that the virus exercises:

.. list-table::
   :header-rows: 1

   * - Groups
     - RTL register (release 1.1)
     - Enable
     - Saving (mW)
   * - 5 to 12
     - ``storage_words[e]`` and ``storage_start[e]`` in ``rtl/dsf_tx_fifo.sv``
     - ``write_enable`` with ``write_binary[2:0] == e``
     - 18.860
   * - 2
     - ``read_words`` and ``head_start`` in ``rtl/dsf_tx_fifo.sv`` (head entry, line side)
     - ``load``
     - 2.792
   * - 3
     - ``fetch_words`` and ``fetch_valid`` in ``rtl/dsf_line_tx.sv``
     - ``read_ready``
     - 2.691

For margin, the realignment's two wide registers add 4.20 mW, to 28.54 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - RTL register (release 1.1)
     - Enable
     - Saving (mW)
   * - 4
     - ``fifo_entry``, ``out_mpcp``, ``out_index``, ``out_octets`` in ``rtl/dsf_realign.sv``
     - ``accept && completes``
     - 2.262
   * - 1
     - ``in_data``, ``in_class``, ``in_start``, ``in_timestamp``, ``in_terminate``, ``in_quads``,
       ``in_fill``, ``in_mpcp``, ``in_index``, ``in_octets`` in ``rtl/dsf_realign.sv``
     - ``chunk_load && chunk_ready``
     - 1.936

Against 119.38 mW, the eleven groups would leave about 95.0 mW and the thirteen about 90.8 mW. The next candidates
are small (0.3 to 0.8 mW each): the MPCP buffer's skid words and ``even_word`` and ``odd_word``, the builder's
``carry``, the statistics' store stage, and the enqueue's ``spill``. The enqueue's ``head`` and ``bank_write_data``
load in 99.9% of cycles and gain nothing from a gate.

Estimates and what was not checked
----------------------------------

- Every saving is an estimate from release 1.1's report. The layout of release 1.2 will have other repair and
  hold buffers, a smaller outline and new sub-trees, and its sign-off power figure is the measure.
- The sub-tree behind a new gate is costed as the present leaves at the gate's duty. The upper levels of the
  tree that lose sinks are not counted as a saving.
- After the multiplexer goes, each data bit drives a flop's D pin in place of a multiplexer input. Its switching
  is left as it is now.
- A duty marked in the script's output with ``+`` was raised to the flops' output toggles because the select
  that the group shares is only part of the hold condition (for example ``fifo_write`` in group 4, and the
  flush-held flops of group 59). Such a group needs a wider enable than the shared select.
- Groups with a duty of 0% (the enqueue's ``spill``, the register bridges' held data, ``u_ahb_slave.scratch``)
  save their whole clock only because the virus never loads them. Their gates would never open in the window.
- The search stops at three gates between Q and D and at ten select and data inputs, so a register with a deeper
  hold path is not found. 781 flops whose Q reaches D are not multiplexers (counters and state).

Commands
--------

The targets ran from a checkout of the current main, pointed at the release build's folders, with the ECO stage's
netlist (which lists the fill cells that the report holds). RELEASE_BUILD stands for the release clone's build
folder:

::

   make check-power-summary POWER_RUN=$RELEASE_BUILD/signoff/dsf POWER_NETLIST=$RELEASE_BUILD/eco/flow/final.v
   make power-hold-search POWER_RUN=$RELEASE_BUILD/signoff/dsf POWER_NETLIST=$RELEASE_BUILD/eco/flow/final.v
   make check-power-summary-bad POWER_RUN=$RELEASE_BUILD/signoff/dsf POWER_NETLIST=$RELEASE_BUILD/eco/flow/final.v

The first wrote the class and unit tables and passed (``POWER SUMMARY PASS: 119.384 mW, classes and units meet the
sign-off's figures``). The second wrote the groups, the gates already in place, the idle flop and the budget. The
third cuts the report's thousandth line short, and the summary failed on it as it must:

::

   POWER SUMMARY FAIL: power report .../power/instances_cut.tsv: unparsed line 1000: FILLER_101_2066  sg13g2_fill_8  0.0  0.0  0.0

By hand, the summary also failed on a missing report, on a report with one instance renamed (``1 instances of the
power report are not in the netlist``), on one flop's power tripled (``total mismatch: power_mw 119.3844 mW in the
report, 119.3937 mW summed``), on a cut activity file and on clock groups with one leaf buffer left out. Each
script takes about 10 s.
