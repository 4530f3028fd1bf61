Macro pin access at detailed route
==================================

The first routes closed global routing with a small overflow (59 gcell edges,
mostly M6 over the macro row) but detailed routing stopped with 953 markers,
nearly all on M4 at the pin edges of a few macros:

::

   Violations left: 474 Metal Spacing on M4, 132 Lef58SpacingEndOfLine on M4,
   106 Lef58EolKeepOut on M4, 96 Short on M4, 44 Corner Spacing on M4, ...
     31 at ( 42.50 25.92 ) - ( 42.71 27.38 ): pins or wires hemmed in by
     obstructions or supply wires

Each marker lay within 50 nm of one macro's pin edge, between a signal wire at
a pin and the end of the macro's own M4 supply rail.

What was tried, and what it showed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Markers
     - Where
   * - r1
     - 10 um channels
     - 953
     - pin edges at x 42.6, 52.6 and 80.8
   * - r2
     - 11 um channels, soft placement blockage over each channel, row keep-out
       1.5 um
     - 853
     - 25.4, 72.8 and 83.8
   * - r3
     - the low half's pin edge moved to another track phase
     - 659
     - 72.8 and 83.9
   * - (trial)
     - row keep-out 3 um
     - 647
     - 72.8 and 83.9
   * - (trial)
     - whole row moved east by 2.7 um
     - 666
     - 17.1 and 28.1: the faults moved with the macros, not with the die
   * - r4
     - every pin edge at a fixed phase of the track grid
     - 0
     -

Moving the whole row by 2.7 um moved the faults from pair 2 to pair 0, and
the two positions differ by 55.728 um, a whole multiple of 144 nm, where the
M3 tracks (36 nm pitch) and the M5 tracks (48 nm pitch) line up again. So the
faults follow the phase of the pin edge against those tracks. Over all runs
the pin edges of unmirrored macros were clean at phases of 18, 90 and 126 nm
and faulty at 0, 36 and 54 nm; mirrored ones were clean at 44, 80 and 98 nm.
``flow/macros.tcl`` now puts every unmirrored pin edge at phase 18 nm and
every mirrored one at 98 nm, which are also multiples of the 54 nm site.

Result (r4): detailed routing ended with no marker, the global router's
tightest area at 103 % of what detailed routing can fill, and the flow reached
GDS. The soft blockages and the wider channel stay, because they keep the
channel for the 424 pin connections of each pair.
