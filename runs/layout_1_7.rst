Release 1.7: development runs
=============================

Release 1.7 changes the RTL of local time, so both levels are laid out again from synthesis with the flow of
release 1.6. These runs were made in the project's own checkout, one build folder per level, at 8 threads, on
the RTL of ``b6d56dc``. The release runs are in ``runs/release_1_7.rst``.

The RTL change
--------------

A local-time load written while the core was held in reset waited for the core's release, because the line
loaded only on the synchronized acknowledge of the core's freeze, which a core reset holds at 0. The bench's
``timeload`` run now writes such a load and reads ``TIME_CTRL``, ``LOCAL_TIME`` and ``LINE_STATUS`` 40 fabric
cycles later. On the old RTL it ended with three failures::

  BENCH FAIL timeload at 3941.1 ns: TIME_CTRL.LOAD still set 40 fabric cycles after a load written with the core in reset
  BENCH FAIL timeload at 4041.1 ns: LOCAL_TIME 0x00000049 after a load of 0x20000000 written with the core in reset
  BENCH FAIL timeload at 4141.1 ns: LINE_STATUS shows no finished load after a load written with the core in reset

The line now loads on its own while its synchronized view of the core's reset shows the core down, and the
core keeps ``dba_time`` frozen after its release until the echo of that view falls, and three cycles more
(:doc:`../doc/design/line`). It adds two two-flop synchronizers. ``make bench`` passed 12 of 12 runs and
``make bench-seeds`` 96 of 96. The sign-off's crossings check found the echo without a ``[[crossing]]``
entry, and passes with it listed among the synchronizers.

Run 1: the flow of release 1.6
------------------------------

The L closed as before: +0.412 ns setup and +0.381 ns hold at slow on the routed wires (the flow's own
extraction). The rectangle missed setup on one MPCP SRAM read path, from ``u_sram_odd`` to
``mpcp_rdata[107]``::

   5.536    7.584 ^ u_mpcp_buffer.u_sram_odd.u_macro/A_DOUT[43] (RM_IHPSG13_1P_64x64_c2_bm_bist)
   0.622    8.205 ^ rebuffer42220/X (sg13g2_buf_1)
   0.164    8.370 v rebuffer42221/Y (sg13g2_inv_16)
   0.108    8.477 ^ rebuffer42222/Y (sg13g2_inv_16)
   0.237    8.714 ^ rebuffer31249/X (sg13g2_buf_8)
           -0.298   slack (VIOLATED)

The output register stood at x = 1,657 um, 225 um west of its pin at 1,882 um, and the buffers ran east of
the pin and back over the macro. The register had been at 1,820 um after the tree. A probe of the global route
stage, which printed its place after each command, found that the hold repair moved it: the repair makes room
for hold buffers at the SRAMs' data inputs, which needed up to 0.84 ns at the fast corner, and moved cells of
the read chains out of the way. The tree stage already holds those chains while it legalizes the port buffers
on the rectangle (``sram_chains_held``). The same procedure now holds them through the global route's hold
repair. The probe with the chains held gave +0.455 ns setup at global route against +0.132 ns.

Run 2: read chains held through the hold repair
-----------------------------------------------

The read path closed, and the global route read +0.487 ns. The routed database missed by -0.067 ns at the
flow's nominal extraction and -0.800 ns at the scaled slow reading that the route repair uses, on an MPCP
SRAM data input::

   0.427    2.708 ^ u_mpcp_buffer.odd_word[47]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   0.532    3.240 ^ rebuffer4029/X (sg13g2_buf_1)
   0.290    3.530 ^ load_slew29289/X (sg13g2_buf_2)
   1.450    4.980 ^ hold39699/X (sg13g2_buf_1)
   2.064    7.044 ^ load_slew40708/X (sg13g2_buf_1)
   0.187    7.231 ^ u_mpcp_buffer.u_sram_odd.u_macro/A_DIN[47] (RM_IHPSG13_1P_64x64_c2_bm_bist)
  -1.881    6.432   library setup time
           -0.800   slack (VIOLATED)

The first route repair had left ``hold39699`` as a ``sg13g2_buf_2`` east of the macro's end, driving the pin in
the channel between the two MPCP SRAMs, and the path met setup (+0.374 ns for the whole design). The second
round's slew repair then added ``load_slew40708`` north of the macro, above the pin, and its hold repair
downsized ``hold39699``. The new buffer was judged on a global route over the SRAM on Metal5, while the
detailed route went around the macro's east end, and the SRAM's setup time grew with the slow slew at its pin.

Run 3: hold repair with the setup margin
----------------------------------------

The routed rounds' hold repair was given the setup repair's margin (``-setup_margin 0.3``). Both levels'
layouts came out identical to run 2's, so the change was taken back.

Run 4: a third round of the route repair
----------------------------------------

A third round (``route_last``) runs the same repair on the second round's extraction, where the detour is seen.
A probe of it on run 2's database, in a folder of its own, gave the same figures as the flow's run 4 below:
its slew repair resized 18 cells and added 26 buffers, its setup repair resized two, and 45 cells changed and
63 nets were routed again in all. The flow now runs it on both levels.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Setup, scaled slow (ns)
     - Setup, nominal (ns)
     - Hold, fast, scaled (ns)
     - Router violations
   * - rectangle, run 1
     - -0.567 (first round)
     - -0.298
     - n/a
     - 0
   * - rectangle, run 2
     - -0.800
     - -0.067
     - +0.134
     - 0
   * - rectangle, run 4
     - +0.376
     - +0.459
     - +0.055
     - 0
   * - L, run 4
     - +0.299
     - +0.412
     - +0.137
     - 74

The L's 74 router violations are the ports on the notch's edges against the outline, which the router counts
as an obstruction, as in every release of the L; the sign-off's DRC holds the GDS. The rectangle's fast hold
of +0.055 ns is a scan input into an SRAM output register's scan data pin in the flow's reading with
``scan_en`` free, a path that the sign-off holds constant in the functional mode. The L's routed slack at the
nominal extraction is the same as run 1's, since its third round changed 25 cells and 50 nets off its worst
paths.

Run 5: the rectangle keeps release 1.6's outline
------------------------------------------------

The rectangle's outline had been derived from the cell area at each build. Run 4's floorplan gave a box of
2,138.40 by 2,139.48 um, 0.48 um wider than release 1.6's, which would have moved the pins that the second
chip top has taken. Its settings now fix release 1.6's box of 2,137.92 by 2,139.48 um, as the L keeps release
1.2's. The cells with scan flops and the macros (1,406,115 and 924,038 um2, 17,005 scan flops) fill 51.98% of
its core, inside the floorplan band.

.. list-table::
   :header-rows: 1

   * - Stage of run 5
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - global route
     - -0.367
     - -0.049
   * - first route repair, scaled
     - +0.315
     - -0.015
   * - second round, scaled
     - +0.309
     - +0.124
   * - third round, scaled
     - +0.309
     - +0.124
   * - routed, nominal
     - +0.367
     - +0.133

The third round changed 16 cells and 31 nets, and the router left no violation. This is the layout of the
release.

Release 1.6's commit (``11f5759``) was built again to the power grid stage for both levels, beside this tree.
In each level the two DEFs of that stage have the same die area, the same ``PINS`` section, signal pins and
supply taps alike, and the same places and orientations of the 12 SRAMs.
