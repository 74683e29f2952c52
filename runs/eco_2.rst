ECO 2: the block's own fill
===========================

ECO 2 fills release 1.1's routed database, so that the block meets the kit's density rules in its own windows and its timing, IR and sign-off are judged with the fill in.
It changes no RTL, bench, cell or wire.
Release 1.2 is the result.
The runs are eco2-run-1 (sign-off with ``--record`` and the own checks in the project's build) and release-1.2 (``make release`` in a fresh clone, see below).

The low window
--------------

Run density-1 had found the south-centre window, x 800 to 1600 um and y 0 to 800 um, the lowest on every windowed layer, with Activ at 23.58% against the 25% of AFil.g2.
``make window-content`` (``scripts/window_content.py``) takes every window of the deck's grid apart on release 1.1's layout, and its sum of the classes equals the direct measurement of the GDS in every window and layer.

.. list-table:: Lowest and highest Activ window of release 1.1 (% of the window)
   :header-rows: 1

   * - item
     - x 800 to 1600, y 0 to 800
     - x 1600 to 2400, y 800 to 1600
   * - SRAM footprints
     - 2.63
     - 58.65
   * - rows: logic cells
     - 9.37
     - 20.93
   * - rows: ``sg13g2_fill_2``, ``sg13g2_fill_1``
     - 85.57, 0.25
     - 11.54, 0.44
   * - halos, keep-outs and margin without rows
     - 2.13
     - 7.52
   * - Activ from SRAM, logic, fillers
     - 1.04, 4.38, 18.82
     - 24.25, 9.53, 3.09
   * - Activ
     - 23.58
     - 36.24
   * - Metal1, Metal2, Metal3, Metal4, Metal5
     - 14.91, 2.77, 4.12, 5.64, 3.23
     - 32.96, 26.52, 30.79, 29.24, 16.66

.. image:: eco_2_window.png
   :width: 50%

The picture shows the low window: Activ in green, Metal1 hatched, logic cells in yellow, fillers in grey, and the edge of the west SRAM column at the left.

The window lies between the two macro columns and holds only a 33 um sliver of the west SRAMs, so it gets almost none of their dense Activ and metal.
Nearly all of it is rows, and logic fills a tenth of the window in a few clusters and the south port strip.
The rest was ``sg13g2_fill_2``, the widest filler that releases 1.0 and 1.1 offered, whose Activ covers 29.5% of its own area and less once its gaps to the neighbours are counted.
Metal is low for the same reason: with little logic there is little routing, the Metal1 is mostly the row rails, and the Metal5 straps of the grid lie over the macros only.
Fill outside the rows cannot help, because only 11,018 um² of the window lies outside a cell.

Fix
---

The fix follows from that cause, and each part is a scripted stage on release 1.1's database (``flow/eco2_fill.tcl``), or on its stream.

1. The fillers are removed and placed again with ``sg13g2_fill_8``, ``fill_4``, ``fill_2`` and ``fill_1``, widest first. ``make window-content`` estimates 37,216 ``fill_8`` among the window's 39,616 new fillers and an Activ of 29.77% with no cell moved, and the stage gives 30.10% with the Activ fill below. Decap cells were left out, since their Metal1 was never seen by the router.
2. Metal1 to TopMetal1 are filled in the database by ``density_fill``, with the rules of ``scripts/fill_rules.py``. A special net drawn over the keep-outs (clock wires grown to 1.0 um, and the 5 um halo in front of each SRAM pin edge on Metal1 to Metal4) keeps the fill away, and is deleted afterwards.
3. The stream gets Activ and GatPoly fill in its top cell (``scripts/front_fill.py``), at the kit's filler sizes and clearances, outside every cell.

.. list-table:: Fill by layer (eco2-run-1)
   :header-rows: 1

   * - layer
     - shapes
     - area (mm²)
     - where
   * - Metal1
     - 76,645
     - 0.705
     - database
   * - Metal2
     - 102,758
     - 0.832
     - database
   * - Metal3
     - 94,100
     - 0.784
     - database
   * - Metal4
     - 95,324
     - 0.825
     - database
   * - Metal5
     - 160,095
     - 1.445
     - database
   * - TopMetal1
     - 14,895
     - 0.745
     - database
   * - Activ
     - 4,446
     - 0.051
     - GDS top cell
   * - GatPoly
     - 5,899
     - 0.041
     - GDS top cell

The keep-outs took 31,864 boxes over clock wires and 64 over the SRAM pin edges.
The stage's own checks found 0 router violations, 0 wiring faults and 0 antenna faults with the fill in, and the stage took 13 s.
No cell was added, removed, resized or moved: the sign-off's ``frozen`` check kept ports, pins, pin order, outline, placement, clock tree and logic with 0 changes.
It counts one net rerouted, which it does not name; the DEF's wiring of every signal and supply net is the same text as release 1.1's.
The fillers are not cells of the netlist, so the goal ``cells_added`` has a ceiling of 0.

Timing with the fill
--------------------

The sign-off's extraction does not see the fill.
Its parasitics of a filled and of an unfilled copy of the layout were equal net by net (474,783.917 fF in all, no net differing by 1 aF), although the fill was in the database it read.
So the fill's effect is bounded by the project's own run, ``make fill-bound`` (``scripts/fill_bound.tcl``).
It turns every fill shape into a box of ``VSS``, the pessimistic case for floating fill, extracts with the sign-off's rules, cut resistances and corner scaling, and times every mode and endpoint as the sign-off does.
It times release 1.1's layout the same way, and moves each sign-off endpoint slack by the change that the grounded fill makes at that endpoint.
Its extractor reads 3% more capacitance than the sign-off's before any fill, so its own slacks are lower by up to 0.09 ns, and only the change is taken from it.

.. list-table:: Bounded timing (eco2-run-1, ``build/eco2/fill_bound/bound.md``)
   :header-rows: 1

   * - check
     - mode
     - sign-off (ns)
     - fill's change at that endpoint (ns)
     - bounded (ns)
     - ECO target (ns)
   * - setup, slow
     - func, mbist
     - +0.570
     - −0.057
     - +0.513
     - +0.470
   * - setup, slow
     - shift
     - +1.597
     - −0.457
     - +1.143
     - 0
   * - hold, fast
     - every mode
     - +0.081
     - −0.007
     - +0.081
     - +0.050

The grounded fill adds 12.5% to the total capacitance (median net 5.8%).
The worst bounded setup endpoint is the enable of the pending-marker clock gate of domain 0, and the worst in shift is the recovery check of a ``status_clear`` register.
The largest change at any endpoint is −0.781 ns, at ``u_status.status_late[7]``, which keeps 3.549 ns of slack.
The clock trunk nets gain most (``clk_trunk_centre_net`` from 228.7 fF to 289.9 fF), through the fill on the layers above and below them.
The bound is the change with grounded fill in the own extractor, so it holds for the floating fill only as far as that extractor's coupling model holds.
The same extractor with the fill left floating adds 5.2% to the total capacitance, against 12.5% grounded (a trial on an earlier fill, not kept).

Before and after
----------------

Release 1.1 is run release-1.1 and release 1.2 is run release-1.2, whose figures equal those of eco2-run-1.
TNS is 0 in every mode and corner of both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup WNS, func and mbist (ns)
     - +0.570
     - +0.570, bounded +0.513 with the fill grounded
   * - setup WNS, shift (ns)
     - +1.597
     - +1.597, bounded +1.143
   * - hold WNS, every mode (ns)
     - +0.081
     - +0.081, bounded +0.081
   * - IR drop VDD, VSS (mV)
     - 10.29, 8.13
     - 10.29, 8.14
   * - sign-off power of the virus (mW)
     - 121.59
     - 121.59
   * - make power, virus / sustained at typ (mW)
     - 129.19 / 118.39
     - 129.19 / 118.39
   * - clock insertion, skew at slow (ns)
     - 2.187, 0.389
     - 2.187, 0.389
   * - DRC, main rules
     - 0
     - 0, with the density rules: only TM2.c, pending
   * - DRC, extra rules
     - not run
     - 0 (862 rules with the main and density rules, only TM2.c, pending), 29 min at 4 threads
   * - LVS
     - clean
     - clean
   * - sign-off run time
     - 12 min
     - 19 min at 10 threads, as long as its DRC with the density rules (18.9 min), beside which the other checks ran; 37.6 min for the whole of ``make release`` in a fresh clone

The IR and power figures come from extractions that hold no fill, and the fill floats, so its only path to them is the capacitance of its coupling, which static IR does not see.
The IR drop moved from 0.85717% to 0.85733% on ``VDD`` and from 0.67792% to 0.67800% on ``VSS`` (under 0.002 mV), at the same places, because the grid's solver sees the new fillers' supply pins on the rails.

.. list-table:: Density per layer, lowest window and global (%)
   :header-rows: 1

   * - layer
     - release 1.1 lowest window
     - release 1.2 lowest window
     - release 1.1 global
     - release 1.2 global
     - kit's limits
   * - Activ
     - 23.58
     - 30.10
     - 31.35
     - 35.18
     - 25 to 65, global 35 to 55
   * - GatPoly
     - 
     - 
     - 18.98
     - 24.49
     - global at least 15
   * - Metal1
     - 14.91
     - 39.06
     - 26.25
     - 42.66
     - 25 to 75, global 35 to 60
   * - Metal2
     - 2.77
     - 25.86
     - 17.51
     - 36.87
     - 25 to 75, global 35 to 60
   * - Metal3
     - 4.12
     - 28.64
     - 20.42
     - 38.68
     - 25 to 75, global 35 to 60
   * - Metal4
     - 5.64
     - 27.95
     - 20.31
     - 39.53
     - 25 to 75, global 35 to 60
   * - Metal5
     - 3.23
     - 36.22
     - 11.19
     - 44.84
     - 25 to 75, global 35 to 60
   * - TopMetal1
     - 
     - 
     - 17.72
     - 35.06
     - global 25 to 70
   * - TopMetal2
     - 
     - 
     - 0.00
     - 0.00
     - the chip's layer

The release 1.1 figures are ``make density`` on its GDS (``build/eco1/finish/crumhorn_tmu.gds``), and those of release 1.2 ``make density`` on the filled GDS (eco2-run-1).
The lowest window of release 1.2 is still the south centre on Activ, and the north centre (x 800 to 1600 um, y 893 to 1693 um) on Metal2 to Metal5, where dense routing leaves narrow gaps.
No window of any layer is over its maximum.
The sign-off's DRC with the kit's density deck agrees: its only marker is TM2.c.
Two margins are thin: Activ's global 35.18% against 35%, and Metal2's north-centre window 25.86% against 25%.

Sign-off
--------

``signoff run signoff/crumhorn_tmu_eco2.toml --record`` (eco2-run-1) gave::

    OPEN  drc          3 of 4 items passed, 1134 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: TopMetal2 belongs to the chip ...]
    PASS  goals        9 of 9 items passed
    SIGNOFF OPEN crumhorn_tmu_eco2 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

TopMetal2 belongs to the chip (requirements, Layers), so the block draws nothing on it, and the kit's density deck judges its global minimum on the block alone.
That one item stands in ``signoff/pending``.
The release bars allow nothing open, so release 1.2's sign-off runs without ``--release`` and ends in SIGNOFF OPEN with that item.
Every other check passed, the goals included: setup +0.570 ns in func and mbist, hold +0.081 ns, 0 cells moved and 0 added.

Release 1.2
-----------

``make release`` ran in a fresh clone of ``df86575`` with an empty ``build/`` (run release-1.2, 37 min 38 s at 8 threads, 8.6 GB at most).
It rebuilt release 1.0 and release 1.1 to their recorded DEF and GDS hashes, built ECO 2, ran every own check below and the fill bound, and ran the sign-off without ``--release``.
The sign-off gave SIGNOFF OPEN crumhorn_tmu_eco2 with 30 checks passed, the lock and the record of eco2-run-1's figures included, and only TM2.c open (``signoff_release12.txt``).
Its DEF and GDS equal those of eco2-run-1 byte for byte, the GDS with its dates of writing zeroed, and their hashes are kept in ``eco/release_1.2.sha256`` for the next ECO's start.
The fill bound gave the same figures as in eco2-run-1.

``make drc-extra`` ran the sign-off's DRC with the kit's extra rules as well as the main and density rules on the same filled GDS, in the project's build (run drc-extra-1.2, ``signoff_drc_extra_eco2.txt``).
It ran 862 rules in 29 min 15 s with 4 threads, and its only marker was TM2.c.

Own checks
----------

``make eco2-checks`` passed on the filled layout: clock insertion and skew at every corner, the scan shift through all 16 chains of the final netlist and its failing runs, the four-state reset run on the patched RTL and the final netlist and its failing run, the power of both workloads at three corners with every pin annotated, density and its failing inputs, and the hand-off views with their read-back (13 of 13) and failing views.
The ECO's own failing inputs ran too: ``eco2-start-bad`` refused a start with one register moved (``FAIL def_sha256``), ``eco2-rules-bad`` refused a platform file without Metal3, ``eco2-front-fill-bad`` refused a GDS without its outline and rule values without ``AFil_space``, ``window-content-bad`` refused a cell library without ``sg13g2_fill_8``, and ``fill-bound-bad`` refused a missing layout, a mode without constraints and a setup target of 1.0 ns.

What failed on the way
----------------------

* A first fill with the platform's rules as they are (2 um shapes, 1.0 um from other metal) left Metal1 to Metal4 under the window minimum in 3, 6, 3 and 3 windows, and under the global minimum. The kit's 0.42 um (MFil.c) and narrow 1 um shapes (MFil.a1) filled the gaps between routed tracks.
* With 0.42 um but only the 2 um shapes, Metal2 kept one window under, at 23.86%, in the north centre. A trial with 0.6 um between fills and one with the platform's 1.2 um, both with the 1 by 5 and 1 by 2 shapes, gave 30.27% and 27.00% there. The 1.2 um one was taken, as it adds less coupling, and the keep-outs then left 25.86%.
* ``density_fill`` ignores block obstructions: 3,130 fill shapes fell inside a Metal2 obstruction in a trial. A special net over the keep-outs worked, with no fill inside it.
* The platform's rules also fill TopMetal2, which the block must leave to the chip. The rules of ``scripts/fill_rules.py`` name only Metal1 to TopMetal1, and the stage fails on fill on any other layer.
* The first sign-off run (eco2-trial-1, on the metal fill alone) failed AFil.g, M2Fil.h and TM2.c, which the wider fill rules and the Activ fill closed apart from TM2.c. Its DRC with the density rules took 21.5 min at 6 threads.
* The hand-off's logical netlist first held the 112,907 new ``fill_8`` and ``fill_4`` instances, because ``flow/handoff.tcl`` left out only the fillers of release 1.0. It now leaves out every filler of ECO 2 too, which changes nothing for releases 1.0 and 1.1.

Not run
-------

No chip-level density check has run with the block in it, and the hand-off views of release 1.2 have not been used by a chip-level run.
The bound on the fill's timing rests on the own extractor's coupling to grounded fill, not on a field solver.
