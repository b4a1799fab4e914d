Antenna run 02: the stricter deck over the release 1.1 GDS
==========================================================

The kit's antenna deck was run by hand, in a copy that counts no protection
diode, over the two GDS files of release 1.1: those of the build folder of
run ``release-1.1``, whose SHA-256 sums equal the ones in the hand-off
``MANIFEST`` of commit ``8092b63`` (``geneva_top.gds`` 4ef9583d...,
``geneva_tile.gds`` 19db5fbd...). The copy is the one of run
``top-05-signoff``: the kit's deck with the diode's area taken as zero
wherever the deck asks whether a gate is protected, so that every gate is
held to the unprotected ratio. It is not part of ``make signoff``, and the
copy is not kept in the repository, since it is a modified copy of a kit
file.

Why: the router repairs the nets into the tile pins against the antenna
figures of the tile's abstract, and the kit's own deck passes a net whose
driver is joined only by a higher metal. Release 1.0 ran the stricter copy
over its top GDS; release 1.1 changed the clock and enable nets of every
tile and of the top, and its release record says that the copy was not run.

Result (KLayout in batch mode, one thread each, both at once):

.. list-table::
   :header-rows: 1

   * - GDS
     - Top cell
     - Rule categories in the report
     - Violations
     - Time
   * - ``geneva_top.gds`` (tiles and SRAMs merged)
     - ``geneva_top``
     - 31
     - 0
     - 375 s
   * - ``geneva_tile.gds``
     - ``geneva_tile``
     - 31
     - 0
     - 158 s

The 31 categories are the deck's rules Ant.a, Ant.c, Ant.g, Ant.h and
Ant.i, its metal ratio rules on Metal1 to TopMetal2 (Ant.b, Ant.e) and its
via rules on Via1 to TopVia2 (Ant.d, Ant.f). Both runs ended with exit
status 0 and logged no warning or error. The reports were counted with a
short script that reads each report's categories and items.

Not checked
-----------

* The copy's change of the deck was not itself seen to fail on a layout
  with a known unprotected violation in this run.
* The density rules, which the DRC runs of both releases leave out, were
  not run.
