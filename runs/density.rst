Density of the final GDS
========================

The sign-off runs the kit's DRC deck without its density rules, since
``[decks] density`` is not set. We ran the kit's density deck by itself
(``run_drc.py --density_only``, 17 minutes on four threads) on the final GDS
of whole-4 (``runs/signoff_whole.rst``) to see what the chip top will have to
fill. The GDS holds no fill of any layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's range
     - Result
   * - Activ
     - 25.48%
     - 35% to 55%
     - under
   * - GatPoly
     - 16.30%
     - at least 15%
     - met
   * - Metal1
     - 21.72%
     - 35% to 60%
     - under
   * - Metal2
     - 11.32%
     - 35% to 60%
     - under
   * - Metal3
     - 14.67%
     - 35% to 60%
     - under
   * - Metal4
     - 13.27%
     - 35% to 60%
     - under
   * - Metal5
     - 12.60%
     - 35% to 60%
     - under
   * - TopMetal1
     - 39.73%
     - 25% to 70%
     - met
   * - TopMetal2
     - 37.30%
     - 25% to 70%
     - met

The deck's summary line::

  Violated rules are : {'M4.j', 'M3Fil.h', 'M2.j', 'M1.j', 'M1Fil.h', 'M5.j', 'M4Fil.h', 'M5Fil.h', 'M3.j',
  'M2Fil.h', 'AFil.g2', 'AFil.g'}

Activ and Metal1 to Metal5 need fill before tape-out. We leave it to the chip
top, which fills the whole die at once, so that the windows across the
block's edge and the notch are filled alike. TopMetal1 meets its minimum only
because of the straps added for the IR fixes (``runs/ir_fixes.rst``): with
the first grid's straps alone it would have stood near 20%, under the 25%
minimum. This run is not part of ``make signoff``.
