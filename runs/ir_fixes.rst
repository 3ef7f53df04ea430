IR drop under the virus, before and after the fixes
===================================================

The sign-off's ``ir`` check solves the static drop of each rail from the
power of the ``+test=virus`` bench run, counted from 3,133.8 to 11,300.3 ns
(from the first traffic until the buffer first fills), with the five
TopMetal2 taps of each rail held at the supply. The maps are drawn by
``make ir-maps`` (``scripts/plot_map.py``) from the check's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, one point for each cell
supply pin, with red at 6.5 mV in all four maps so that they compare. SRAMs
are drawn grey.

Before
------

The first grid, in the whole-1 run of ``runs/signoff_whole.rst`` at 118.3 mW:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - VDD
     - 0.475% (5.7 mV)
     - ``clkbuf_8_22__f_clk_line`` at (980.7, 2267.6) um
   * - VSS
     - 0.534% (6.41 mV)
     - ``hold41030`` at (1323.3, 2271.6) um, at the notch edge

.. image:: ir_before_vdd.png
   :width: 240

.. image:: ir_before_vss.png
   :width: 240

Both rails are worst in the north arm and rise from its west tap towards the
notch. The arm is fed by one west tap per rail and, through the vertical
TopMetal1 straps, from the three south taps 1,500 um and more away. The
vertical path was the weaker one: 10 um straps every 80 um per rail against
16 um of TopMetal2 every 80 um (20 um every 64 um in the arm). Around the
VDD worst point, 15 ``clk_line`` inverters (three ``sg13g2_inv_16`` and
twelve ``sg13g2_inv_8``) stood within 60 um, in tiles of 100 um that held
10 to 12 line-clock buffers against 2 to 8 elsewhere in the arm.

Fixes
-----

- One more TopMetal1 strap lies midway between each pair of grid straps, of
  the east one's rail, 59 in all. The added straps join only TopMetal2, so
  they take no Metal2 to Metal5 tracks, and TopMetal1 density rises from 25%
  to 50%.
- Every clock buffer keeps 10 free sites (4.8 um) on either side when it is
  legalized after the tree.

After
-----

The fixed grid, in the whole-4 run at 118.7 mW:

.. list-table::
   :header-rows: 1

   * - Rail
     - Before
     - Straps added (whole-2)
     - Straps and buffer spread (whole-4)
   * - VDD
     - 0.475% (5.7 mV)
     - 0.386% (4.64 mV)
     - 0.385% (4.62 mV), at ``clkbuf_7_12_0_clk_line`` (1121.7, 2275.1)
   * - VSS
     - 0.534% (6.41 mV)
     - 0.406% (4.88 mV)
     - 0.412% (4.94 mV), at ``output36013`` (1324.4, 2271.6)

.. image:: ir_after_vdd.png
   :width: 240

.. image:: ir_after_vss.png
   :width: 240

The added straps took 19% and 24% off the worst drops. Spreading the clock
buffers moved the VDD worst point to the next line-clock inverter and changed
neither figure by more than 0.01 point, because the padding moves each
buffer only a few microns and the line domain's flops stay where they are.
Every rail stays under a quarter of the 1.6% limit. The same run passed
setup and hold in both modes at every corner (+0.116 ns and +0.020 ns worst).
