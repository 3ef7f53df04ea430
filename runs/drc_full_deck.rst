The kit's whole DRC deck
========================

The routine sign-off runs the kit's main deck and its density rules, and
leaves out the extra rules, which take close to an hour on this die. They
were run twice, on the filled layout, by ``signoff run signoff/dsf.toml
-D decks=full --only drc --out build/signoff/fulldeck -j 4``, which takes
``signoff/dsf_decks_full.toml`` (``extra_rules = true``) in place of the
routine deck settings.

First run: the first fill
-------------------------

On the fill of whole-6 (``runs/signoff_fill.rst``) the extra rules found the
filler width and space rules broken on Metal2 to Metal5, which the main deck
does not hold:

.. list-table::
   :header-rows: 1

   * - Rule
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - MFil.a1 (filler width at least 1 um)
     - 1,544
     - 751
     - 348
     - 46
   * - MFil.b (filler space at least 0.42 um)
     - 615
     - 364
     - 118
     - 26

Cause: the fill is the free area opened by a 1 um square and cut by a mesh.
Where opening cut a narrow neck, it left two pieces closer than 0.42 um, and
where the free area had an oblique edge (from the kit's cell and SRAM
layouts) it left pieces that were not rectilinear, whose width the deck
measures below 1 um. Fix: the fill script drops every piece that breaks the
width, space or angle rule and fails if any is left (``runs/fill.rst``).

Second run: release 1.0
-----------------------

On the layout of release 1.0 (the layout in ``build/flow`` had a final DEF
byte-identical to the release build's, and a GDS equal in content)::

  pass gds/wires 0 shapes of the database are missing from the GDS
  pass gds/cells 0 cells differ between the GDS and the database
  pass deck ran 862 KLayout rules, density; markers in build/signoff/fulldeck
  OPEN  drc          3 of 9 items passed, 2962 s

The six parts of the extra rules each ended with ``Number of DRC errors for
maximum rule set: 0``, in 8 to 40 minutes each, side by side. The only
markers left are the density deck's 34 windows over the notch (AFil.g2 7,
M1Fil.h 5, M2Fil.h 6, M3Fil.h 6, M4Fil.h 5, M5Fil.h 5), the same as in every
routine run, which ``signoff/pending`` lists and ``make check-density-windows``
holds to their limits inside the L.

.. list-table::
   :header-rows: 1

   * - Markers
     - First fill
     - Release 1.0
   * - Filler width and space (MFil.a1, MFil.b)
     - 3,812
     - 0
   * - Other rules of the main and extra decks
     - 0
     - 0
   * - Density windows over the notch
     - 33
     - 34

Not checked: the inside of the SRAMs, which the decks take as black boxes.
The run took 49 minutes on four threads beside other runs.

Third run: release 1.2
----------------------

Release 1.2 is laid out again on all layers, so its fill and routing are new. The same command ran on the
layout of the development run t5 (``--out build/signoff/fulldeck_t5``), whose final DEF is byte-identical to
the release build's at commit ``28c60e9`` and whose GDS equals it in every record but the dates in its
headers (``runs/release_1_2.rst``)::

  pass gds/wires 0 shapes of the database are missing from the GDS
  pass gds/cells 0 cells differ between the GDS and the database
  pass deck ran 862 KLayout rules, density; markers in build/signoff/fulldeck_t5/drc
  OPEN  drc          3 of 9 items passed, 2960 s

The six parts of the extra rules each ended with ``Number of DRC errors for maximum rule set: 0``. The only
markers are the density deck's 21 windows over the notch (AFil.g2 4, M1Fil.h 3, M2Fil.h 3, M3Fil.h 5, M4Fil.h
3, M5Fil.h 3), the same as in the release run, which ``signoff/pending`` lists and ``make
check-density-windows`` holds to their limits inside the L. The run took 49 minutes on four threads beside
other runs. The inside of the SRAMs is not checked.

Fourth run: release 1.3
-----------------------

Release 1.3 is laid out again on all layers. The same command ran on the release build of commit ``478ce59``
itself (``build/signoff/fulldeck`` of the clean checkout, after its ``make signoff`` and ``--release`` runs)::

  pass gds/wires 0 shapes of the database are missing from the GDS
  pass gds/cells 0 cells differ between the GDS and the database
  pass deck ran 862 KLayout rules, density; markers in build/signoff/fulldeck/drc
  OPEN  drc          3 of 9 items passed, 3100 s

The six parts of the extra rules each ended with ``Number of DRC errors for maximum rule set: 0``, in 9 to 44
minutes each, side by side. The only markers are the density deck's 22 windows over the notch (AFil.g2 4,
M1Fil.h 3, M2Fil.h 3, M3Fil.h 5, M4Fil.h 3, M5Fil.h 4), the same as in the release run, which
``signoff/pending`` lists and ``make check-density-windows`` holds to their limits inside the L. The run took 52
minutes on four threads beside other runs. The inside of the SRAMs is not checked.

Fifth run: release 1.7's rectangle
----------------------------------

Release 1.6 judged the rectangle with the routine deck alone. For release 1.7 the whole deck ran on the
rectangle, ``signoff run signoff/dsf_rect.toml -D decks=full --only drc --out build/signoff/fulldeck_rect
-j 4``, on the layout of development run 5 (``runs/layout_1_7.rst``), whose final DEF is byte-identical to
the release build's at commit ``9fc083d``::

  pass gds/wires 0 shapes of the database are missing from the GDS
  pass gds/cells 0 cells differ between the GDS and the database
  pass deck ran 862 KLayout rules, density; markers in build/signoff/fulldeck_rect/drc
  PASS  drc          3 of 3 items passed, 5312 s

The six parts of the extra rules each ended with ``Number of DRC errors for maximum rule set: 0``, and no
part of the main, extra or density decks holds a marker, the filler rules MFil.a1 and MFil.b on Metal1 to
Metal5 among them. As the plan expected of a rectangle, no density window reaches past its edges. The run
took 89 minutes on four threads beside the release run. The inside of the SRAMs is not checked.
