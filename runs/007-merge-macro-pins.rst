007 and 008: first routing of the slice
=======================================

The placed slice of run 004 (four banks) went through the clock tree, global and
detailed routing at both corners. Global routing ended without overflow, but detailed
routing stopped after 11 rounds with 1,444 markers, every one of them on M4 along the pin
edges of the four merge macros (x of 180 and 195 um)::

    [WARNING DRT-9910] 1444 violations are left after 11 rounds; this layout does not close.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

    violation type: Short
        srcs: net:_09331_ net:VSS
        bbox = (180.2480, 0.6240) - (180.2650, 0.6480) on Layer M4

.. list-table::
   :header-rows: 1

   * - marker
     - count
     - against a supply bar
   * - metal spacing (M4)
     - 786
     - 341
   * - end-of-line keep-out (M4)
     - 194
     - 192
   * - end-of-line spacing (M4)
     - 189
     - 188
   * - short (M4)
     - 156
     - 156
   * - corner spacing (M4)
     - 92
     - 92
   * - others (M5, V4, V5)
     - 27
     - 0

The kit's LEF of ``fakeregfile_128x64`` starts its M4 supply bars 48 nm from the edge
that carries the signal pins. The bars are 96 nm wide, and the technology asks 72 nm
beside metal wider than 24 nm, so a route that ends on a pin in line with a bar breaks
the spacing rules whatever the router does. 52 of the macro's 210 pins lie in line with
a bar. ``fakeregfile_64x64`` starts its bars 96 nm in and gave no marker.

``scripts/macro_lef.py`` now writes ``build/macros/fakeregfile_128x64.lef``, a copy of
the kit's LEF with each supply bar ending 96 nm from both edges, as in the smaller macro.
Size, signal pins and obstructions are unchanged. The layout of both levels reads the
copy, and both sign-off configurations name it for the macro.

.. list-table::
   :header-rows: 1

   * - figure
     - 007
     - 008
   * - router markers
     - 1,444
     - 0 (from the fourth round)
   * - detailed routing time
     - 56 s
     - 6 s
   * - setup WNS at SS, extracted
     - not timed
     - +79 ps
   * - hold WNS at SS and FF
     - not timed
     - +19.6 and +7.5 ps

The macro's supply bars are shorter than the kit draws them by 48 nm at each end. The
fake macro has no layout behind its LEF, so nothing in the GDS changes. Run 008 was made
with the first hookup of the SRAM clock gates, which run 009 replaced.
