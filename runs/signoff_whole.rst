Whole sign-off runs on the packed-array RTL
===========================================

Four whole runs of ``signoff run signoff/dsf.toml -j 8 --record`` were
started on the layouts built by ``make gds`` after the last RTL changes, 18 to
21 minutes each. whole-3 was stopped once its electrical group had failed, and
whole-4 passed every check.

RTL changes
-----------

The ``rtl`` check of the first whole run (``runs/signoff_first.rst``) found
46 registers whose next states differed from the RTL, all in the dequeue's
in-flight ring and the queue table's empty flags that read it. The ring's
valid, drain and done flags were one-bit unpacked arrays (``logic
ring_valid [8]``). The sign-off's RTL reader numbers such an array from the
other end, so its ``ring_valid[0]`` is the element that synthesis calls
``ring_valid[7]``, and the registers paired with the wrong elements. Every
one-bit register array became a packed vector. Synthesis had also reported
41 flops of the realignment buffer's slot 7 as read to no effect, because
every chunk that completes an entry writes that slot, and the FIFO entry's
stop flag had no reader. The buffer now holds slots 0 to 6, and the flag is
gone. The bench (10 runs) and the rate test passed before the layout was
rebuilt.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed
   * - whole-1
     - packed-array RTL, first grid
     - FAIL, 27 passed
     - ``rtl`` and ``record`` (their pending rows had nothing left to fail
       under), ``electrical``
   * - whole-2
     - added TopMetal1 straps, design-rule repair after timing repair
     - FAIL, 28 passed
     - ``electrical``
   * - whole-3
     - clock buffer spread, 800 um between repeaters
     - stopped after ``electrical`` failed
     - ``electrical``
   * - whole-4
     - port nets untouched by repair
     - PASS, 29 passed
     -

Failures and fixes
------------------

- whole-1, ``electrical``::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3218/X 348.1 fF (at most 300)

  A ``sg13g2_buf_1`` from setup repair at global route drove 1.5 mm of Metal5
  from the west strip to the east bank column. Design-rule repair now runs
  again after timing repair.
- whole-2, ``electrical``::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer3214/X 324.2 fF (at most 300),
      input35878/X 322.4 fF (at most 300)

  The same kind of net, from the west strip to the high bank column, still
  came out over the limit after extraction at the slow corner, so the 20%
  load margin of design-rule repair does not cover such long nets. Design-rule
  repair now puts a repeater at least every 800 um.
- whole-3, ``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

  Setup repair after the tree had moved the core reset synchronizer onto the
  port net. The nets of the signal ports are now marked untouched once their
  buffers are in.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - whole-1
     - whole-2
     - whole-4
   * - setup slack, worst (ns)
     - +0.240
     - +0.450
     - +0.116
   * - hold slack, worst (ns)
     - +0.055
     - +0.071
     - +0.020
   * - power in the virus window (mW)
     - 118.3
     - 118.4
     - 118.7
   * - IR drop, VDD / VSS
     - 0.475% / 0.534%
     - 0.386% / 0.406%
     - 0.385% / 0.412%
   * - placed cells
     - 88,672
     - 88,709
     - 89,480
   * - wire length (um)
     - 7,273,793
     - 7,277,050
     - 7,299,527
   * - clock skew, port skew (ns)
     - 0.295, 0.110
     - 0.317, 0.129
     - 0.308, 0.109
   * - router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 0

In whole-4 the worst setup path runs inside the builder, from
``u_builder.read_row[0][0]`` to ``u_builder.u_realign.in_data[178]``, and the
worst hold path into the descriptor SRAM's ``A_DIN[3]`` at the fast corner.
Both margins are thin, and setup lost 0.33 ns against whole-2 once the
clock buffers were spread and the long nets repeated.

Sign-off's closing lines of whole-4::

  PASS  ir           2 of 2 items passed, 1030 s
  PASS  rtl          7 of 7 items passed, 1102 s
        note: not a full proof: 33 of 55574 compare points rest on 20000 random cycles
        (u_line_tx.u_crc32.state[20], u_line_tx.u_crc32.state[5], u_line_tx.u_crc32.term_e[0] and 30 more)
  PASS  mutants      2 of 2 items passed, 1134 s
  SIGNOFF PASS dsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked by these runs: the kit's extra DRC rules and density
(``[decks] extra_rules = false``, ``density`` not set), the inside of the
SRAMs, which DRC and LVS take as black boxes, and ``record``, which a run with
``--record`` writes rather than compares. Our own checks (``make checks``)
passed on the whole-4 layout: scan shift through all eight chains, no unknown
control output in the four-state runs, 5 line cycles from timestamp write to
output register, 56.85% placed utilization over the L, TM2.bR on every
TopMetal2 shape, and clock skew within the port windows.
