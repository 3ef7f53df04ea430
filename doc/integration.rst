Integration notes
=================

Tikopia-DSF is hardened as one flat block, ``dsf_top``, and placed at the chip
top beside the PCS and FEC encoder, which fills the block's notch. These notes
give what the chip top must provide and what it receives. The ports and
registers are specified in :doc:`interface`, and the design in :doc:`spec`.

Outline
-------

The block is an L: a box of 2,429.76 um by 2,430.54 um less its north-east
corner, a notch of 1,093.44 um by 971.46 um (45% of the width by 40% of the
height) whose inner corner lies at x 1,336.32, y 1,459.08. The L covers
4.84 mm2. The notch is left to the PCS and FEC encoder, which abuts the
notch's east-facing edge at x 1,336.32, where the XGMII pins are.

The abstract's size is the bounding box. Its obstructions and an OVERLAP
shape follow the L, so the notch stays free. The block uses every routing
layer over the L, Metal1 to Metal5 for signals and Metal5, TopMetal1 and
TopMetal2 for its grid, so the chip top routes nothing across it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um from the south-west corner)
   * - west
     - ``tm_*``, ``clk_core``, ``rst_core_n``, supply taps
     - signals at y 423 to 1,236, taps at y 781 to 837 and 1,912 to 1,964
   * - south
     - ``dba_*``, ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, supply taps
     - the whole edge, taps at x 447 to 487, 1,265 to 1,305 and 2,083 to
       2,123
   * - notch, east-facing
     - ``xgmii_*``, ``clk_line``, ``rst_line_n``
     - y 1,989 to 2,417
   * - notch, north-facing, north and east
     - none
     -

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``clk_core``
     - 137.5 MHz
     - the chip's core clock, which also clocks the traffic manager and the
       DBA engine
   * - ``clk_line``
     - 156.25 MHz
     - the XGMII transmit clock of the PCS
   * - ``clk_fabric``
     - 100 MHz
     - the clock of the AHB-Lite fabric

The three clocks are asynchronous to each other, and the block assumes no phase
relation between them. Every port budget below counts from the clock as it
reaches the block's own port registers. The block's Liberty model gives the
insertion delay of each clock, and the chip top balances the registers of the
traffic manager, the DBA engine, the PCS and the fabric against it. In the
shift mode the tester drives all three clocks at 25 MHz from their ports.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``tm_*``
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
   * - ``dba_*``
     - ``clk_core``
     - 2.9 ns
     - 2.9 ns
   * - ``xgmii_*``
     - ``clk_line``
     - 2.3 ns
     - 2.3 ns
   * - ``ahb_*``, ``irq``, ``rst_fabric_n``
     - ``clk_fabric``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_in[5:0]``, ``scan_out[5:0]``, ``scan_en``, ``test_mode``
     - ``clk_core``
     - 1.82 ns
     - 1.82 ns
   * - ``scan_in[6]``, ``scan_out[6]``, ``scan_en``, ``test_mode``
     - ``clk_line``
     - 1.60 ns
     - 1.60 ns
   * - ``scan_in[7]``, ``scan_out[7]``, ``scan_en``, ``test_mode``
     - ``clk_fabric``
     - 2.50 ns
     - 2.50 ns

The budgets hold in the functional mode. In the shift mode every port has
10 ns, 25% of the 40 ns period. An input delay is the time that the chip top
takes from the clock edge to a stable value at the block's pin, its own
clock-to-output and wire included. An output delay is what it needs after the
pin, wire and setup included. The minimum delays are 0, and hold at the
boundary is closed against the block's Liberty model. The budgets assume an
``sg13g2_buf_4`` driving each input and 10 fF on each output.

Every output comes straight from a flop, and every input goes straight into a
flop, except ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``, which reach
the ``ahb_hreadyout`` and ``ahb_hresp`` flops through a few gates. The XGMII
budget assumes that the PCS abuts the notch, so that its wires are short.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Asserted
     - Released
     - Minimum length
   * - ``rst_core_n``
     - asynchronously
     - at any time, synchronized inside
     - 160 ns
   * - ``rst_line_n``
     - asynchronously
     - at any time, synchronized inside
     - 160 ns
   * - ``rst_fabric_n``
     - asynchronously
     - synchronously to ``clk_fabric``, within the AHB-Lite budget
     - 160 ns

The resets are active low and independent, and each clears its own domain as
the interface describes. ``rst_fabric_n`` is released by the fabric's own reset
logic, because the AHB-Lite interface flops are reset directly from the port,
and its recovery and removal are timed at the 5.0 ns budget. While the core or
the line domain is in reset, ``tm_ready`` and ``dba_ready`` are low and
registers of that domain answer ERROR. ``tm_ready`` rises within 8 core cycles
after a core reset. In test mode the reset synchronizers are bypassed and the
reset ports drive the flops, so the tester holds them.

AHB-Lite
--------

The block is an AHB-Lite slave with its own ``ahb_hsel``. It takes the bus's
``ahb_hready`` as an input and drives ``ahb_hreadyout``, which the fabric's
multiplexer returns to the master.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - IDLE or BUSY
     - zero-wait OKAY
   * - word at a fabric register (0x000 to 0x0FF)
     - one wait state, OKAY in the second data-phase cycle
   * - word at a core or line register
     - wait states until the domain has done the access, normally within 12
       fabric cycles
   * - any size other than a word, or an unaligned address
     - ERROR, no effect
   * - a core or line register whose domain is in reset, or whose reset ended
       less than 8 fabric cycles before the address phase
     - ERROR, no effect
   * - a core or line register whose domain enters reset while the transfer
       waits
     - ERROR, and a write may or may not have taken effect
   * - address phase in the first cycles after a fabric reset
     - taken, and waits until the slave is ready

An ERROR follows one wait state and takes two cycles, ``ahb_hresp`` high with
``ahb_hreadyout`` low and then both high. A domain is served again at the
latest 16 fabric cycles after its reset ends. During a fabric reset
``ahb_hreadyout`` is high, ``ahb_hresp`` is low and ``irq`` is low. ``irq`` is
an active-high level, the OR of the core and line interrupts.

PCS and DBA engine
------------------

The XGMII stream starts every frame on lane 0 or lane 4, keeps gaps of 9 to 15
bytes under the deficit idle count, and leaves at least 4 of every 31 line
words all Idle for the FEC parity, counted across frames. Inside a frame the
PCS's backlog grows by 4/31 of a block per word, so the PCS must hold at least
34 blocks for the longest frame (``tm_bytes`` = 1996). The block counts every
all-Idle word as deletable, the first one after /T/ included, and the PCS must
confirm that its idle deletion may delete that word. While the line domain is
in reset the block sends Idle, and a cut frame ends with /E/.

The DBA engine reads local time on ``dba_time``, 2 to 6 core cycles late and in
16 ns quanta. It must issue new MPCP messages after a line reset or a
local-time load, because the block discards every message that it has accepted
and not yet begun.

Power
-----

The block has one supply net, VDD at 1.20 V (1.08 V at the slow corner and
1.32 V at the fast corner), and its ground VSS. The SRAMs' array supply is
joined to VDD inside the block. Each rail enters at five TopMetal2 taps, and
the two rails' taps sit side by side:

.. list-table::
   :header-rows: 1

   * - Tap
     - Edge
     - VDD
     - VSS
     - Width
   * - W1
     - west
     - y 821 to 837
     - y 781 to 797
     - 16 um
   * - W2
     - west, north arm
     - y 1,912 to 1,932
     - y 1,944 to 1,964
     - 20 um
   * - S1, S2, S3
     - south
     - x 447, 1,265, 2,083 (16 um from there)
     - x 471, 1,289, 2,107 (16 um from there)
     - 16 um

The notch edges have no tap, because the PCS grid owns that boundary, and
neither do the north and east edges. The chip top's TopMetal2 wires that meet
the taps keep 5 um from the block's straps where they run parallel for over
50 um (the kit's TM2.bR).

The block's static drop is at most 1.6% of the supply at the virus power, 2%
at 1.25 times that power, measured from its taps. The sign-off measures it at
about 0.4% per rail with the virus at 118 mW (``runs/ir_fixes.rst``). In a
hierarchy the IR-drop limit is divided between the levels, since their drops
add. The chip top's grid from the supply pads to the taps therefore gets the
chip's limit less 2% at 1.25 times the virus power, at the block's current of
about 99 mA per rail (123 mA at 1.25 times).

Hand-off
--------

The block is handed over at ``LLID_COUNT`` 16 with these views of the final
database. ``make views`` writes them to ``build/views``. Each timing view is
written in a router session of its own, since with several corners loaded the
fast view would take the slow corner's clock-to-output delays. The timing
views leave out the block's own input drivers, which the chip top's cells
replace, and they leave out exceptions that name a ``-through`` or ``-to``
point, so they can read slightly tighter than the block's own timing.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``dsf_top.gds``
     - the merged layout, with the cells' and SRAMs' own layouts
   * - LEF
     - ``dsf_top.lef``
     - abstract with the L outline, pins, supply taps and obstructions
   * - Liberty
     - ``dsf_top_slow.lib``, ``dsf_top_typ.lib``, ``dsf_top_fast.lib``
     - timing model of the ports: slow (1.08 V, 125 C), typical (1.20 V,
       25 C) and fast (1.32 V, with the cells at -40 C and the SRAMs at
       -55 C, as the kit characterizes them)
   * - netlist
     - ``dsf_top.v``
     - final netlist with the scan chains
   * - SPEF
     - ``dsf_top.spef``
     - parasitics extracted with the kit's nominal rules; the sign-off scales
       their capacitance by 1.12 and 0.88 at the slow and fast corners
   * - SDC
     - ``dsf_top_func.sdc``, ``dsf_top_shift.sdc``
     - constraints of the functional and shift modes, with the port budgets
       resolved against the block's clock tree
   * - power
     - ``tb/dsf_tb.sv`` (``+test=virus``), ``runs/ir_fixes.rst``
     - the virus stimulus and the IR maps before and after the fixes

The GDS holds no fill. Activ and Metal1 to Metal5 stand under the kit's
minimum densities (from 11% on Metal2 to 26% on Activ, against 35%), so the
chip top fills them with the rest of the die. TopMetal1 and TopMetal2 meet
their limits with the block's grid (``runs/density.rst``).

Scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: chains 0 to
5 on ``clk_core`` with 2,568 or 2,569 flops each, chain 6 on ``clk_line``
with 1,831 and chain 7 on ``clk_fabric`` with 220. ``test_mode`` is
static, and ``test_mode``, ``scan_en`` and ``scan_in`` must be 0 in
functional operation.
