Register path
=============

Software reaches the block through one AHB-Lite slave in the fabric domain.
The slave (``dsf_ahb_slave``) serves the fabric registers itself and passes
every core or line access to a register bridge (``dsf_reg_bridge``), one for
each of those domains. A bridge carries one access at a time with a
four-phase request and acknowledge. In the core domain the access is served
by ``dsf_core_regs``, which reads the counters of ``dsf_stats`` through a
read port. The line block ``dsf_line_regs`` has the same bridge interface.

The address map, the registers and the bus behaviour seen at the ports are
given in Tikopia-DSF interface (sections AHB-Lite and Registers).

Connections
-----------

The slave and each bridge meet in the fabric domain. The write flag,
address and write data come from the slave's bus flops and feed both
bridges.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (bridge)
     - Meaning
   * - ``start``
     - in
     - load ``write``, ``addr`` and ``wdata`` and raise the request, given
       from a flop and only while ``idle``
   * - ``cancel``
     - in
     - drop the request, the target domain is in reset
   * - ``write``, ``addr[11:0]``, ``wdata[31:0]``
     - in
     - the access, stable in the cycle of ``start``
   * - ``idle``
     - out
     - no request, and the acknowledge seen low
   * - ``done``
     - out
     - the acknowledge seen while the request is up
   * - ``rdata[31:0]``
     - out
     - held read data of the target domain, stable while ``done`` is high

The target half gives the register-block interface of the specification
(section Register blocks). The bridge is clocked by ``fabric_clk`` and
``target_clk`` and reset by ``fabric_rst_n`` and ``target_rst_n``, the
synchronized resets of the two domains. The slave takes both ``rst_fabric_n``
from the port and the synchronized fabric reset.

``dsf_core_regs`` reads the counters and learns when they count through
these signals of ``dsf_stats``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (counters)
     - Meaning
   * - ``read``
     - in
     - load ``read_data`` at the next edge
   * - ``read_addr[7:0]``
     - in
     - word address from 0x400: 2i for ``TX_FRAMES[i]``, 2i + 1 for
       ``TX_OCTETS[i]``, 0x80 + k for the event counter at 0x600 + 4k
   * - ``read_data[31:0]``
     - out
     - the counter, 0 for any other address
   * - ``counting[6:0]``
     - out
     - event counter k counts at the coming edge, and ``STATUS`` bit k is
       set at the same edge

AHB-Lite slave
--------------

Bus interface
~~~~~~~~~~~~~

The address phase is decoded as ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` all high. This decode is the only input logic that reaches flops
through gates. It drives the D inputs of the ``ahb_hreadyout`` flop and of
the flag that marks a data phase as pending, and it is the load enable of the
address, write and size flops. The write data is sampled into a flop in every
cycle, which is correct because the master holds ``ahb_hwdata`` for the whole
data phase. All outputs come from flops.

These bus flops are reset from the ``rst_fabric_n`` port itself, whose
release is synchronous to ``clk_fabric``. The rest of the slave is reset
through the reset synchronizer. A transfer whose address phase falls at the
first edge after the release is therefore taken, and ``ahb_hreadyout`` goes
low for it, while the engine that serves it is still in reset.

Note that ``ahb_hreadyout`` resets high and the library has no asynchronous
set flop outside the scan cells, so synthesis stores its complement and the
port is driven through an inverter.

Engine and wait states
~~~~~~~~~~~~~~~~~~~~~~

The engine decides on a pending transfer in its first data-phase cycle. It
looks at the captured size and address, the domain and, for a bridge
transfer, whether the domain is ready and the bridge is idle. The size and
address decode is not on the D input of the ``ahb_hresp`` flop, so an ERROR
response starts in the second data-phase cycle, after one OKAY wait state.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Data-phase cycles
     - ``ahb_hreadyout``, ``ahb_hresp`` in each cycle
   * - IDLE or BUSY with ``ahb_hsel``
     - 1
     - 1 0
   * - fabric register
     - 2
     - 0 0, 1 0
   * - not a word, not word-aligned, or to a domain not ready
     - 3
     - 0 0, 0 1, 1 1
   * - core register
     - 8 or 9
     - 0 0 until the last cycle, then 1 0
   * - line register, ``reg_done`` after 1 to 4 line cycles
     - 7 to 10
     - as for a core register
   * - core or line register, domain enters reset while waiting
     - at least 3
     - 0 0 until the reset is seen, then 0 1, 1 1

The read data of a fabric register is loaded into ``ahb_hrdata`` at the end
of the first cycle. A write to ``SCRATCH`` takes effect one cycle later, at
the end of the transfer, so the next transfer already reads the new value.
``DOMAIN_STATUS`` shows the synchronized inputs ``core_down_fabric``,
``line_down_fabric``, ``core_irq_fabric`` and ``line_irq_fabric`` as they are
in the decision cycle. ``irq`` is their OR, registered once more.

``ahb_htrans[0]`` is not used. SEQ is served as NONSEQ, and BUSY gets the
zero-wait OKAY of IDLE.

Domain readiness
~~~~~~~~~~~~~~~~

The slave serves a core or line transfer only when the domain's
synchronized status has been low in each of the last 8 fabric cycles and is
low in the decision cycle. Otherwise the transfer gets ERROR and the bridge is
not started. The decision is made in the first data-phase cycle, or later if
the bridge is still finishing the previous handshake, so the rule counts from
that cycle and not from the address phase. The status reaches the fabric
through a two-flop synchronizer, so a domain is served at the earliest 10 to
12 fabric cycles after its own reset synchronizer has released it.

While the engine waits for a bridge, it watches the domain's status. When the
domain's status rises it cancels the request and ends the transfer with
ERROR. When the status rises in the same cycle as the bridge reports done,
the transfer ends with OKAY, because the read data is already held.

Startup after a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine waits three cycles after its synchronized reset is released
before it decides anything. In the first two the peer status synchronizers
and the bridges' acknowledge synchronizers still show their reset value, so
the readiness counters are not updated then and no bridge is started. A
transfer taken at the first edge after the release therefore ends after 6
data-phase cycles for a fabric register and after 12 or 13 for a core or
line register.

Register bridge
---------------

The fabric half holds the access in flops without reset and owns
``request``. The target half owns ``acknowledge`` and the held read data,
also without reset. The request and the acknowledge each go through a
``dsf_sync`` in the receiving domain, and the data is read on the other side
only while the synchronized handshake says it is stable.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - What happens
   * - 1
     - fabric
     - The engine sets its start flop in the first data-phase cycle. At the
       next edge the fabric half loads the write flag, address and data and
       raises ``request``.
   * - 2
     - target
     - ``request`` passes the synchronizer, one to two target cycles plus one.
   * - 3
     - target
     - ``reg_request`` is high for one cycle with the held access on
       ``reg_write``, ``reg_addr`` and ``reg_wdata``.
   * - 4
     - target
     - ``reg_done`` comes 1 to 4 cycles later (2 for the core block). At the
       end of that cycle ``reg_rdata`` is loaded into the held read data and
       ``acknowledge`` rises.
   * - 5
     - fabric
     - ``acknowledge`` passes the synchronizer. In the first cycle in which it
       is seen while ``request`` is high, ``ahb_hrdata`` takes the held read
       data, ``ahb_hreadyout`` is set and ``request`` falls.
   * - 6
     - fabric
     - ``ahb_hreadyout`` is high for one cycle and the transfer ends.
   * - 7
     - target
     - ``request`` is seen low and ``acknowledge`` falls.
   * - 8
     - fabric
     - ``acknowledge`` is seen low and the bridge is idle again.

A register block must take all it needs from ``reg_write``, ``reg_addr`` and
``reg_wdata`` in the cycle of ``reg_request``. The held access stays stable
until step 8, but a fabric reset can start a new handshake earlier, as
described below. ``reg_done`` must come exactly once for each ``reg_request``.

The core read above takes 4 to 5 core cycles from ``request`` to
``acknowledge``, and the whole transfer 8 or 9 fabric cycles, depending on
the phase of the two clocks. Steps 7 and 8 overlap the next address phase.
A transfer whose address phase comes in the last cycle of another to the same
domain waits two more cycles for step 8 before its own step 1, and one whose
address phase comes one cycle after that transfer's end waits one more.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Data-phase cycles, alone
     - One idle cycle after another
     - Back to back
   * - core register
     - 8 or 9
     - 9 or 10
     - 10 or 11
   * - line register, ``reg_done`` after 1 line cycle
     - 7 or 8
     - 8 or 9
     - 9 or 10
   * - line register, ``reg_done`` after 4 line cycles
     - 9 or 10
     - 10 or 11
     - 11 or 12

Resets and transfers in flight
------------------------------

Fabric reset
~~~~~~~~~~~~

A fabric reset clears the bus flops, the engine, ``SCRATCH``, ``ahb_hrdata``,
``irq`` and the request of both fabric halves. It leaves the held access,
the target halves and every core and line register as they are.

When the reset cuts a bridge transfer, the target half is in one of these
states:

- It has not seen the request. The synchronizer can still show it high for
  one cycle, and the target then performs the access.
- It is performing the access.
- It has raised ``acknowledge``.

The held access has no reset, so an access that is performed uses the whole
address and data. A write therefore takes effect whole or not at all. The
target finishes the access in every case and raises ``acknowledge``, which
falls again as soon as the target sees the request low. For an access whose
request fell before ``reg_done`` this acknowledge lasts one target cycle.

Out of reset, a fabric half raises a new request only once its synchronized
acknowledge is low. The engine decides nothing for three cycles after its own
release, which covers the two cycles in which that synchronizer still shows
its reset value, so the earliest new request rises seven fabric edges after
the release of the port. By then the cut access has been finished and its
acknowledge has fallen, if the reset is as long as the table below asks. The fabric therefore never takes the
completion or read data of the cut access for a new one.

Core or line reset
~~~~~~~~~~~~~~~~~~

A core reset clears the core target half (``request`` synchronizer, busy,
acknowledge), the core registers and the counters. The line reset does the
same in the line domain. The held read data has no reset.

The fabric sees the reset through ``core_down_fabric`` (or
``line_down_fabric``) within three fabric edges. A transfer waiting for the
bridge then ends with ERROR and its request is cancelled. A write that the
target performed before the reset is undone by the reset itself. The
target's request synchronizer is held in reset, so a request that is
cancelled before the target leaves reset is never served after it.

A torn read cannot reach the bus. The read data and ``acknowledge`` are
loaded at the same edge, and the fabric takes the data only while its
synchronized acknowledge and its request are both high. A reset that arrives
after that edge clears ``acknowledge`` but not the data. A reset that arrives
before it holds ``acknowledge`` low, so a capture disturbed by the reset is
never taken.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Tikopia-DSF interface (section Clocks and resets) asks for 160 ns for every
reset. The register path needs far less.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needs
     - Because
   * - fabric
     - 20 ns
     - A cut access is finished and acknowledged for one target cycle, which
       ends at the latest seven target cycles plus 12.8 ns after the reset is
       asserted (50.9 ns plus 12.8 ns for the core). A synchronizer edge that
       could show it to a new request comes at the earliest six fabric edges
       after the release, the reset plus 50 ns. The reset must therefore be
       longer than 13.7 ns.
   * - core
     - 35 ns
     - The request must be cancelled before the target's request
       synchronizer can sample it again. Cancelling takes up to 42.8 ns
       (synchronizer capture within 16.4 ns, two more fabric edges, and the
       6.4 ns crossing bound back). The target samples at the earliest at its
       third edge after the release of the port, that is the reset plus
       13.3 ns at 150 MHz, so the reset must be longer than 29.5 ns.
   * - line
     - 35 ns
     - As for the core, with 6.4 ns cycles. The target samples at the reset
       plus 12.8 ns, so the reset must be longer than 30 ns.

Core registers
--------------

A write takes effect at the end of the ``reg_request`` cycle. A read takes
its address at that edge, selects the value in the next cycle and registers
it, and ``reg_done`` follows one cycle later, two cycles after
``reg_request``. Every access, a write too, gets ``reg_done``. Reads have no
side effects.

The LLID table has one clock gate per index, enabled by a write to that
index, so an entry clocks only when it is written. Its flops drive
``index_enable`` and ``index_llid`` directly. Every clock gate of the core
registers and the counters is also open during reset. A synchronized reset
can start low in simulation and never fall, and the flops behind a closed
gate would then keep their start state.

``QUEUE_EMPTY0`` and ``QUEUE_EMPTY1`` read 1 in every bit above
``LLID_COUNT - 1``, since an index that does not exist holds no frame. This
also gives their reset value of all ones at every size.

STATUS against hardware set
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``STATUS`` bit is set by the strobe that makes its counter count, at the
same edge as the counter. A write clears the bits given as ones at the end
of its ``reg_request`` cycle. The next value of each bit is the set strobe
OR the old bit with the clear removed, so when both fall on the same edge the
bit stays set. A count that follows the clearing edge sets the bit again. A
count that comes before it is cleared with the rest.

``core_irq`` is ``STATUS`` AND ``IRQ_ENABLE``, ORed over the bits and
registered. It rises one core cycle after the bit.

Counters
--------

Every counter is 32 bits wide, wraps, and clocks through its own clock gate
only when it counts. The per-index counters use one incrementer and one
adder between them, so their update is pipelined over four core cycles, and the sums are
registered before they fan out to every index.

.. list-table::
   :header-rows: 1

   * - Edge
     - Per-index counters
     - Event counters
   * - 1
     - ``tx_frame``, ``tx_index`` and ``tx_octets`` are registered
     - the event pulses and ``mpcp_discard_count`` are registered
   * - 2
     - the ``TX_FRAMES`` and ``TX_OCTETS`` of the index are selected and
       registered
     - each counter adds 1 (``MPCP_DISCARD_COUNT`` adds the count) and
       ``STATUS`` is set
   * - 3
     - both sums are registered, with the index decoded to one hot
     -
   * - 4
     - the sums are written through the index's clock gate
     -

A frame for an index that the add or store stage still holds is selected
before that index's counters are written. The select stage then takes the
newer stage's sums instead of the counters, so frames on consecutive cycles
all count. Different sources have their own counters, so events that come
together all count, and a read never stalls an update.

A counter read returns the count of every event that entered the block at
least two core cycles (event counters) or four (per-index counters) before
the cycle in which the read selects its value.

An ``mpcp_discard`` pulse with a count of zero counts nothing and leaves
``STATUS`` bit 5 clear. A ``tx_frame`` for an index at or above
``LLID_COUNT`` is ignored.
