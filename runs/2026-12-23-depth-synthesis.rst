Trial synthesis at other depths
===============================

The partition synthesized to 10,809 cells against the 20,000 planned, so the
counts at depths 255 and 1,023 were measured. Copies of the RTL of commit
7ea41f7, with one SRAM level removed or added and the position fields one bit
narrower or wider, were synthesized with ``tools/synth.tcl`` and the settings
of ``lookup-synth`` (LVT and RVT, the partition's functional SDC). The copies
are not committed and were not simulated. The unmodified copy and the
parameterized copy at 9 levels both gave exactly the committed count.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area with macros (um2)
     - Worst slack, ideal clocks (ps)
   * - 255
     - 9,814
     - 4,001
     - 5,007
     - -12
   * - 511
     - 10,809
     - 4,288
     - 5,497
     - -24
   * - 1,023
     - 11,644
     - 4,585
     - 9,223
     - -25

Level 10 used five ``fakeram_512x8`` side by side and the records four
``fakeram_256x128``, banked by the top position bit. At 255 the records kept
the two ``fakeram_256x128``, half used. The new wrappers of the 1,023 copy
lack the single-access assertions of the committed ones. The move buffer
stays at 1,080 flops at every depth.

Each level moves the count by about 900 cells. Counted by cells alone, 1,023
lies nearest to the first plan; counted over cells and macros (14 a partition
at 1,023 against 7), 511 does. The plan (section Size) keeps 511 and closes the
question.
