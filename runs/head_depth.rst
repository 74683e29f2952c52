Depth trial
===========

``HEAD_DEPTH`` sets how many markers of each domain the merge tree sees per cycle, and so the width of the compare matrix.
The first synthesis of the whole block was run at depths 1, 2 and 3 (``make synth-depths``), with registers kept, the slow Liberty of the cells and the SRAM, and no wire-load model.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - cells without buffers and ties
     - flip-flops
     - area with macros (um2)
     - cell area (um2)
   * - 1
     - 31,731
     - 30,303
     - 7,393
     - 2,121,761
     - 581,495
   * - 2
     - 42,121
     - 39,996
     - 8,385
     - 2,260,214
     - 719,948
   * - 3
     - 58,166
     - 56,382
     - 9,401
     - 2,447,240
     - 906,974

The plan asks for the depth whose count lies nearest 32,000 cells, hold delay cells included once hold repair has run.
Hold repair has not run yet, and the placed fast-corner hold report shows the SRAM data and address inputs as the only large misses, about 2,000 delay cells by the plan's estimate.
That adds to every depth alike, so depth 1 (31,731, or about 33,700 with the delay cells) stays nearest, against 42,121 at depth 2.
``HEAD_DEPTH`` is therefore 1, and the specification states what a depth of one releases per cycle.

The RTL changed slightly after the trial: the synthesis of commit ``038d2c1`` at depth 1 gives 31,498 cells, 7,377 flip-flops and 2,119,334 um2 (``build/synth/counts.tsv``).
The count with hold delay cells is still open until the first hold repair.
