First synthesis and the skid depth
==================================

The first full synthesis ran on the restricted slow-corner libraries (RVT and
LVT, registers kept by name) with the functional constraints, once with the
planned ``SKID_DEPTH`` of 4 and once with 8. The synthesis estimate met the
909 ps clock within 2 ps in both, with the latest path from a channel's launch
register to its ``chN_tx_kind`` pin (the 500 ps output budget).

.. list-table::
   :header-rows: 1

   * - SKID_DEPTH
     - Cells
     - Registers
     - Standard-cell area (um2)
     - With macros (um2)
   * - 4
     - 23,728
     - 7,305
     - 3,896
     - 6,097
   * - 8
     - 27,330
     - 9,414
     - 4,708
     - 6,909

Both counts lie far below the planned 50,000 instances, so the depth is set to
the top of its range, 8, which comes nearest. After layout the depth-8 design
holds 37,930 logic instances (scan flops, clock tree, repair and hold buffers
included) and 32,267 physical-only cells (taps, fill and decap), from run r4.
The remaining gap to the estimate is real: the block's logic is mostly
registers and wide multiplexers, and no logic is added to reach a size.

The die follows from the depth-8 area: 4,708 um2 of cells and 2,247 um2 of
macros (eight 8.36 x 33.6 um macros) at 56 % give a 158.76 x 78.30 um core in
a 160.92 x 80.46 um die (``scripts/outline.py``, written to
``flow/outline.mk``). The plan's first estimate was about 180 x 90 um.
