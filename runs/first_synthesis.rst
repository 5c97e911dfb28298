First synthesis and the choice of RAYS
======================================

The slice was synthesized at the planned ``RAYS = 32`` and then at 24, 26,
27 and 28, with the committed synthesis script, the RVT and LVT library set
at SS and the functional constraints (runs ``synth-rays-24`` to
``synth-rays-32``, all from commit ``ffa2d00`` with only ``RAYS`` changed).
The plan asks for the ``RAYS`` that brings a slice nearest 26,000 cells.

.. list-table::
   :header-rows: 1

   * - RAYS
     - Cells
     - Registers
     - Area (um2, cells and macros)
     - Estimated setup slack (ps)
   * - 24
     - 24,028
     - 7,141
     - 8,548.5
     - 6
   * - 26
     - 24,922
     - 7,540
     - 8,745.7
     - 1
   * - 27
     - 25,452
     - 7,741
     - 8,838.5
     - 3
   * - 28
     - 26,651
     - 7,943
     - 8,984.8
     - 4
   * - 32
     - 28,517
     - 8,748
     - 9,361 (about)
     - 0

Each ray costs about 600 cells and 200 registers (the level-0 stack entry,
the closest-hit primitive, the node word, the dispatch number and its row of
the age matrix). ``RAYS = 27`` is 548 cells short of 26,000 and 28 is 651
over, so ``RAYS`` is 27. The architects accept 24 to 40.

Two consequences followed. The page banks' depth table was indexed as if
``RAYS`` were a multiple of four per lane, which 27 is not, so it is now
indexed by ``slice * 7 + slot div 4``. At 7,741 registers a slice no longer
fits ten chains of 800, and the top's 5,263 registers no longer fit five, so
the slice has eleven chains and the top seven on ``clk`` and one on
``ring_clk`` (52 in all).

The slack figures are the synthesis tool's own estimate of the layout, with
no on-chip variation and before scan flops. They were not taken as timing
results.
