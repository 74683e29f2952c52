Density of release 1.0's GDS
============================

Run density-1 measured the density of every layer that the kit's density rules bound.
It ran on release 1.0's layout, before any fill.
That layout is ``build/finish/crumhorn_tmu.gds``, which equals the released GDS apart from its timestamps (sha256 ``a5b2de4f…49f3`` for this copy).
The integration notes (section Density and fill) draw the rules for the chip's fill from this run.

Command and time
----------------

``make density TOOL_THREADS=4`` runs ``scripts/metal_density.py`` with ``--top crumhorn_tmu --macro-cells RM_IHPSG13_2P_256x32_c2_bm_bist --macros 16 --threads 4``.
It writes ``build/density/density.tsv``, ``density.rst`` and ``density.log``.
The whole target took 75.7 s of wall time, with a largest resident size of 706 MB.
Of that, Metal1 took 25.4 s, Activ 15.8 s, Metal2 14.7 s, GatPoly 9.6 s and the other layers 6 s.

The script does the following:

- It reads the limits, the window size and the step from the rule values file that the kit's density deck reads (``sg13g2_tech_default.json``, with ``sg13g2_tech_mod.json`` over it).
- It takes the outline from the prBoundary of the top cell.
- It takes the macro footprints from each SRAM instance's prBoundary.
- It measures on merged shapes in tiles of 200 um on 4 threads. Drawing (0) and filler (22) are counted apart. The density is the deck's material: drawing and filler joined, less the slit datatype (24), with the mask datatype (20) added for Activ.

The "room" column is the share of the outline outside the macros where a filler could go on that layer.
That is everywhere at least the filler's keep-out (MFil.c, or TM1Fil.c) from the layer's shapes, and at least the filler's minimum width (MFil.a1 1 um, TM1Fil.a 5 um).

.. list-table:: Run density-1 (``build/density/density.tsv``; densities in %)
   :header-rows: 1

   * - layer
     - outline
     - filler
     - over the macros
     - outside the macros
     - room
     - windows (24), lowest to highest
     - under / over the window limits
     - global
   * - Activ
     - 31.35
     - 0.00
     - 41.19
     - 25.84
     - 
     - 23.58 to 36.24
     - 1 / 0
     - under AFil.g
   * - GatPoly
     - 18.98
     - 0.00
     - 19.43
     - 18.72
     - 
     - no window rule
     - 
     - within
   * - Metal1
     - 26.25
     - 0.00
     - 38.11
     - 19.62
     - 48.22
     - 14.90 to 32.96
     - 4 / 0
     - under M1.j
   * - Metal2
     - 17.51
     - 0.00
     - 40.25
     - 4.79
     - 71.34
     - 2.76 to 26.52
     - 21 / 0
     - under M2.j
   * - Metal3
     - 20.42
     - 0.00
     - 44.80
     - 6.79
     - 67.36
     - 4.10 to 30.86
     - 12 / 0
     - under M3.j
   * - Metal4
     - 20.31
     - 0.00
     - 45.71
     - 6.11
     - 68.59
     - 5.63 to 29.71
     - 12 / 0
     - under M4.j
   * - Metal5
     - 11.19
     - 0.00
     - 21.04
     - 5.68
     - 73.10
     - 3.23 to 17.75
     - 24 / 0
     - under M5.j
   * - TopMetal1
     - 17.74
     - 0.00
     - 25.44
     - 13.43
     - 62.34
     - no window rule
     - 
     - under TM1.c
   * - TopMetal2
     - 0.00, no shape
     - 
     - 
     - 
     - 
     - no window rule
     - 
     - 

The outline is 2536.32 um by 1693.44 um, and the 16 SRAM footprints cover 35.86% of it.
The SRAM layouts are merged into the GDS and measured with the block.
The lowest window of every windowed layer is x 800 to 1600 um, y 0 to 800 um.

Checks of the figures
---------------------

- A flat merge of each layer in one thread, without tiles, gave the same densities for the whole outline, and the same areas for the windows compared.
- The kit's own deck, ``density.drc`` run in batch with 4 threads in 8 min 52 s, flagged exactly the same windows.
  - It found 1 under AFil.g2, 4 under M1Fil.h, 21 under M2Fil.h, 12 under M3Fil.h, 12 under M4Fil.h and 24 under M5Fil.h, and nothing over a maximum.
  - Its lowest windows match to the figures shown: 23.577%, 14.904%, 2.761%, 4.098%, 5.631% and 3.229%.
  - It flagged the global minima of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and no Slt.i marker on any metal.
  - Its global figures for Activ and Metal1 are 31.37% and 26.27%, against 31.35% and 26.25% here. The deck's hierarchical area counts twice the overlaps between cells, such as the abutting filler cells, and the flat merge gives the lower figures.
- ``make density-bad`` passed in 15 s. The script refused a copy of the GDS without Metal3 (30/0) with ``metal_density: FAIL Metal3 (30/0): no shape in crumhorn_tmu; the layer is missing from the GDS``. It refused a copy whose SRAM cells are empty with ``metal_density: FAIL macro RM_IHPSG13_2P_256x32_c2_bm_bist has no Metal1 in the GDS: its layout is not merged in, so it cannot be measured``. Both exited with status 1.
- By hand, the script also failed, with status 1 and a FAIL line, in each of these cases: a missing GDS (also through ``DENSITY_GDS``), a wrong top cell, a macro pattern that matches no instance, and no ``PDK_ROOT``.

Fill estimate, by hand
----------------------

A Python run of ``klayout.db``, not kept in the tree, emulated the kit's metal filler (``sg13g2_filler_Metal.lym``) on the block alone.
It is an estimate, not a run of the kit's filler.

- The region to fill was the outline less the layer's drawing grown by 0.42 um. On Metal1 to Metal4 the macro footprints were always taken out. On Metal5 the run was made both with and without the macros.
- The region was filled first with the filler's large square, two 1 um squares with one spacing between them (3.5 um at 1.5 um, 4 um at 2 um). The squares were set at that spacing.
- What was left was filled with 1 um squares at the same spacing.
- Each result was measured over the 24 windows.

.. list-table:: Lowest window with the estimated fill (%), windows still under MnFil.h in brackets
   :header-rows: 1

   * - layer
     - default spacing (1.5 um on Metal1 and Metal2, 2 um above)
     - 1 um
     - 0.42 um, the kit's smallest
   * - Metal1
     - 18.5 (3)
     - 20.0 (2)
     - 39.9 (0)
   * - Metal2
     - 19.7 (2)
     - 22.6 (1)
     - 27.3 (0)
   * - Metal3
     - 20.4 (2)
     - 25.2 (0)
     - 
   * - Metal4
     - 20.9 (3)
     - 24.5 (1)
     - 28.2 (0)
   * - Metal5, outside the macros
     - 22.6 (13)
     - 25.2 (0)
     - 
   * - Metal5, over the macros too
     - 24.9 (1)
     - 34.8 (0)
     - 

With the smallest spacing, the whole outline comes to these figures, all within Mn.j and Mn.k:

- Metal1: 44.6%
- Metal2: 45.3%
- Metal4: 47.1%

For Activ, the same kind of estimate followed ``sg13g2_filler_ActGatP.lym``:

- It took the outline less the macros and the filler's clearances: 1.1 um from GatPoly and Cont, 0.42 um from Activ, and 1 um either side of the NWell edges. For GatPoly filler it also kept 1.1 um from Activ, GatPoly, Cont, pSD and the NWell edges.
- That left 5.15% of the outline.
- It filled that with the filler's 3.4 um squares at 5 um pitch.
- The fill came to 1.94% of the outline. The global Activ came to 33.3%, and the south-centre window went from 23.58% only to 24.23%, still under AFil.g2.

Not measured
------------

- The chip's windows. The block's windows lie on its own grid from its lower left corner, and the chip's fall where the chip places them.
- The kit's fill itself, and its effect on the block's timing, since the parasitics and views hold no fill.
- LBE (LBE.i). The block has no LBE shape, and the kit's deck gives 0.00%.
- Metal slits (Slt.i) by the script. The block has no slit shape, and the kit's deck flagged no wide plate.
- TopMetal2 beyond its emptiness. It is the chip's layer.
