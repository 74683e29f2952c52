Release 1.4
===========

Release 1.4 is the block's first metal-only revision: release 1.3's routed, filled layout with one change of function, made with its spare cells and its revision cells (``make r14-layout``).
An accepted match event whose ``match_domains`` is 0 no longer pulses ``match_restart`` and leaves ``match_timestamp`` as it was, and ``IDCODE`` reads 0x5C7A5001.
Its RTL and bench changes are the patches of ``eco/release_1.4/``, applied after release 1.3's to a copy in ``build/release_1.4/source``, its netlist patch is ``eco/release_1.4/netlist_patch.tsv``, its layout stages are ``flow/r14_*.tcl``, and its sign-off configuration ``signoff/crumhorn_tmu_r14.toml`` includes the block's locked limits, sets the density rules and holds release 1.3's ports, pins, pin order, outline, placement and base layers, and Via3 to TopMetal1 (``[frozen]``).
``make release`` builds it from a clean checkout, after releases 1.0, 1.1, 1.2, 2.0 and 1.3 have been rebuilt to their recorded hashes.

Choices
-------

Gate ``stage3_valid``, not the output registers.
  The function's definition gates ``match_restart`` and the enable of the 48 ``match_timestamp`` registers with the OR of ``event_stage3``.
  In release 1.3's layout that enable net and the ``stage3_valid`` output reach Metal5, and a net that gains or loses a pin is routed again whole, which would have changed the held layers.
  ``stage3_valid`` is read only by those two terms, and ``stage3_named`` loads ``event_stage2`` in every cycle, so gating ``stage3_valid``'s next state with the OR of ``event_stage2`` gives the same outputs in every cycle, reset and memory test included.
  The net on its ``D`` pin lies on Metal1 and Metal2, and seven of the eight ``stage2_named`` outputs on Metal1 to Metal3; the eighth reaches Metal5, so the patch taps its scan hold buffer (``hold17176``, a ``sg13g2_buf_1``), whose output stays on Metal1 to Metal3.
  The design review proved the committed RTL equal to the function's definition and to release 1.3 elsewhere, in every reachable state (``doc/design_review.rst``, R30 to R32).

The patch by hand, its check by the netlists.
  No tool computes a functional patch, so the gate-level difference is written as a small netlist of spare kinds (``eco/release_1.4/netlist_patch.tsv``).
  ``scripts/eco_spares.py`` compares the changed registers' fan-in cones of release 1.3's netlist and the resynthesized one, applies the patch to release 1.3's netlist and requires the next state of every one of the 27,482 register, macro and output pins to equal the new netlist's over 65,536 random patterns on the leaves.
  The sign-off's equivalence check then proves the revised layout's netlist equal to the resynthesized netlist (``files.synth``), and its RTL check equal to the patched RTL.

The nearest spares.
  Each gate takes a free spare of its kind so that the sum of the squared half perimeters of its nets is least; squares, not lengths, so that the two repeaters share the way from the centre to the west strip evenly.

Hold the other wires.
  The router moves neighbouring wires and the clock trunks when it routes a few nets on a routed block, whatever their wire type.
  The route stage is therefore a scratch session from the patched DEF, in which every other net is made special with its wires as special wires, and the touched nets are routed there on Metal2 and Metal3 and spliced back into the patched DEF.
  The metal fill of Metal1 to Metal3 is left out of the scratch session, and the finish removes only the fill shapes that the new wires come too close to.

No register.
  The patch needs no spare flip-flop, so no clock leaf changes and the scan chains stay as stitched.

Changes of the bench and its cases
----------------------------------

The bench is release 1.3's with two added patches.
``idcode_bench.patch`` expects 0x5C7A5001.
``empty_event_bench.patch`` checks every empty event driven after reset, without the model's values: ``match_restart`` must be 0 in the event's fourth cycle, and ``match_timestamp`` must keep its value of the third.
It counts the events that it checked and fails a segment flagged as holding empty events when none was checked.
It reads a case from ``tests/cases/release_1.4/`` where one stands there and from ``tests/cases/`` otherwise.
Its memory-test probe now names domain 0, because it waited for the pulse of an empty event to find the end of the test, and release 1.4 gives none; the probe runs while the outputs are masked, so the restart that it causes is not judged.
No check was removed.

The model takes release 1.4's behaviour as an option (``empty_event_restart``), and ``tests/cases/generate_cases.py --release 1.4`` writes every case whose expected outputs change, and the new one:

.. list-table::
   :header-rows: 1

   * - case
     - change
   * - ``directed``
     - its event of cycle 625 names no domain and falls in cycle 2 of the restart of the event of cycle 623 (domains 0, 1, 4 and 5); release 1.3 pulsed in cycle 629 with ``T`` 0x267, release 1.4 keeps 0x265
   * - ``random_light``
     - its last event, cycle 3097, was drawn without a domain during traffic; release 1.3 pulsed in cycle 3101 with ``T`` 0xC29, release 1.4 keeps 0x939
   * - ``empty_events``, new
     - 16 empty events in three segments: first after reset and alone during traffic, one cycle before and one to four cycles after named events, on both sides of one event with half the domains restarted, three during a memory test, one after it with the domains parked, one in a restart and one during traffic; it also reads ``IDCODE``

No other committed case holds an empty event, and release 1.3's cases stay as they are.
``make r14-bench-bad`` runs the release 1.4 bench on release 1.3's RTL and sees the new check fail (``match_restart 1 in cycle 4 of the event of cycle 625, which names no domain``), and ``make r14-empty-events-bad`` a copy of the new case with its empty events removed.

What was tried and failed
-------------------------

- The first RTL patch gated ``match_restart`` and the timestamp enable directly, as the definition reads. The cone comparison found 35 changed registers, and their common enable net and ``stage3_valid`` reach Metal5, so the mapping refused to touch them. The patch was written again on ``stage3_valid``.
- The first cone comparison, with 4,096 random patterns, missed 14 of the 48 timestamp registers, because an OR of eight bits changes the enable in one pattern of 1,024. The comparison now takes 65,536 patterns, and the proof of the sign-off stands behind it. It also evaluated a tie-high cell as the number 1 rather than all ones; ``scripts/eco_spares.py`` evaluates both constants as full words.
- The first scratch route stopped with no access to ``spare_c045_mux2/X``: the held wires of its neighbours shut the pin in, since an unused spare's output had never been reached. Neighbours with a wire within 0.6 um of a moved pin, and wires on Metal1 to Metal3 alone, are now routed again with the touched nets. Taking the pins of every touched net released 76 neighbours; taking only the moved pins releases 24.
- The scratch database could not be written, because some held wires are odd in width in both directions, which special wiring cannot hold. The scratch session now drops the held wires and writes only DEF, from which the touched nets' wiring is read.
- The first finish cleared fill around every box of every new via, and removed one Metal1 fill shape of 10 um² beside a Via1 that lands on a cell pin, so that the revision needed a Metal1 mask for nothing (design review R32). A Via1 enclosure on Metal1 now clears no fill.

Runs
----

Run r14-1 is the first layout and sign-off in the working build, with the Metal1 fill removal of R32.
Run release-1.4a is ``make release`` in a fresh clone of ``2d20509`` with an empty ``build/``, which rebuilt releases 1.0, 1.1, 1.2, 2.0 and 1.3 to their recorded hashes and built and signed off release 1.4 in 66 min, and failed only in ``handoff-1.4``: the abstract's pin order put ``VDD`` and ``VSS`` first, because the layout read from DEF lists the supply pins first.
The splice now puts them last again, and run release-1.4 is ``make release`` in a fresh clone of ``bfcee43``, which passed every step in 70 min: releases 1.0, 1.1, 1.2, 2.0 and 1.3 to their hashes, SIGNOFF OPEN of release 1.4 with 29 passed and only TM2.c open (``runs/signoff_release14.txt``), every own check, the fill bound, the paths, the clock leaves, the views with the abstract equal to release 1.3's, and the picture.
Both runs wrote the same DEF and GDS (``eco/release_1.4.sha256``, also those of the working build after the fix of R32), since the DEF lists its pins by name either way, and they give the same figures; each figure below is of run release-1.4a unless it names another.

::

   stage     figure
   patch     spares_used 10, pins_moved 31, nets_new 10, nets_touched 29
   route     nets_held 45437, nets_released 24, nets_routed 53, router_violations 0
   finish    router_violations 0, wiring_faults 0, antenna_faults 0, fill_removed_Metal2 165, fill_removed_Metal3 208
   sign-off  SIGNOFF OPEN crumhorn_tmu_r14 (not signed off): 29 passed; open: drc (TM2.c, pending)
   frozen    12 of 12 items passed; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 51

The sign-off's frozen check holds the ports, pins, pin order, outline, placement and base layers to release 1.3's filled DEF, and the wires, vias and fill of Via3 to TopMetal1.
It counts 51 nets rerouted, and the route stage took 53.
``make r14-rerouted`` compares the pins and the wiring of every net, supply nets included, between release 1.3's filled DEF and release 1.4's (``scripts/def_wire_diff.py``), and fails if a net outside the route stage's list has changed.
Only the 53 nets differ, and 50 of them have new wiring: the 10 new nets, 18 nets whose pins changed too, and 22 released neighbours.
Two released neighbours, ``g_domain[2].u_domain.u_accumulator.u_payload_gate._01_`` and ``g_domain[7].u_domain._0279_``, came back with their old wiring and pins.
The remaining net is ``u_tap.g_revision[0].u_revision._1_``, which has no wire in either layout.
Its pins changed, because the patch moved bit 28's net ``u_tap._222_`` from the ``L_LO`` output of ``u_low`` to the ``L_HI`` output of ``u_high``, and the unused output's net went the other way.
It has a single pin, so the router's global route reports 52 nets.
The sign-off's report gives only the count, and 51 is exactly the number of nets whose wiring or pins changed, so the tie net is the one that it counts beyond the rewired nets, and the two unchanged neighbours are the ones that it leaves out.
``make r14-rerouted-bad`` sees the comparison fail on a missing DEF, on a wire end without its second coordinate, and on a route list without ``eco14_valid_named``.
The equivalence check proves the revised netlist equal to the resynthesized one, and the RTL check equal to the patched RTL.

Cone comparison and spares
--------------------------

Two registers' next states differ between release 1.3's netlist and the new one:

.. list-table::
   :header-rows: 1

   * - register input
     - gates in its cone, release 1.3 / resynthesized
     - leaves added
   * - ``u_realign.stage3_valid$_DFF_PP0_/D``
     - 10 / 37
     - ``u_realign.stage2_named[0]`` to ``[7]``
   * - ``u_tap.data_shift[28]$_DFFE_PP0P_/D``
     - 20 / 26
     - none; the bit's leaf is the other tie cell of its pair

The resynthesized cones are larger because synthesis rebuilt the logic around them, and the patch adds only the difference: ten spares before ``stage3_valid``'s old ``D`` net, and the move of bit 28's net from ``u_tap.g_revision[0].u_revision.u_low`` to ``u_high``.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - cluster
     - its output net
     - routed length (um)
   * - ``none_0_1``
     - ``spare_c072_nor2``
     - 72
     - ``eco14_none_0_1``
     - 137.9
   * - ``none_2_3``
     - ``spare_c074_nor2``
     - 74
     - ``eco14_none_2_3``
     - 53.7
   * - ``none_4_7``
     - ``spare_c082_nor2``
     - 82
     - ``eco14_none_4_7``
     - 107.0
   * - ``none_5_6``
     - ``spare_c075_nor2``
     - 75
     - ``eco14_none_5_6``
     - 5.5
   * - ``any_0_3``
     - ``spare_c073_nand2``
     - 73
     - ``eco14_any_0_3``
     - 7.1
   * - ``any_4_7``
     - ``spare_c075_nand2``
     - 75
     - ``eco14_any_4_7``
     - 241.1
   * - ``none_named``
     - ``spare_c073_nor2``
     - 73
     - ``eco14_none_named``
     - 294.9
   * - ``any_named``
     - ``spare_c060_inv``
     - 60
     - ``eco14_any_named``
     - 396.6
   * - ``none_named_west``
     - ``spare_c046_inv``
     - 46
     - ``eco14_none_named_west``
     - 247.2
   * - ``valid_named``
     - ``spare_c045_mux2``
     - 45
     - ``eco14_valid_named``
     - 122.4

The existing nets that gained a spare input were routed again whole: ``stage2_named[1]`` to ``[7]`` (``_0082_`` to ``_0088_``, 88.8 um to 198.5 um), the scan hold buffer's output ``net17067`` (226.3 um) and the old ``D`` net ``u_realign._0485_`` (121.9 um), with bit 28's net ``u_tap._222_`` (11.4 um).
Eight nets run longer than the 150 um on which the spare spread was planned, because the OR gathers registers that stand beside the slices in the centre's north and ends at ``stage3_valid`` in the west strip's channel, about 1 mm away; the two repeaters cut that way into three parts of 250 um to 400 um.

Paths through the patch
-----------------------

Every path through a used spare, with the sign-off's parasitics (``make r14-paths``):

.. list-table::
   :header-rows: 1

   * - spare
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - ``spare_c072_nor2``
     - +3.156
     - +0.598
   * - ``spare_c074_nor2``
     - +3.723
     - +0.561
   * - ``spare_c082_nor2``
     - +2.987
     - +0.673
   * - ``spare_c075_nor2``
     - +3.250
     - +0.680
   * - ``spare_c073_nand2``
     - +3.156
     - +0.561
   * - ``spare_c075_nand2``
     - +2.987
     - +0.673
   * - ``spare_c073_nor2``
     - +2.987
     - +0.561
   * - ``spare_c060_inv``
     - +2.987
     - +0.561
   * - ``spare_c046_inv``
     - +2.987
     - +0.561
   * - ``spare_c045_mux2``
     - +2.987
     - +0.403 (from ``stage2_valid``)

The worst path through the patch starts at ``stage2_named[4]`` and arrives at ``stage3_valid`` at 5.458 ns, 2.987 ns before its required time, so the ten gates and their 1.6 mm of wire leave the path far above the block's worst (+0.658 ns).
The loads that the spares add to the ``stage2_named`` nets did not move the block's worst setup or hold path.

Worst paths
-----------

The worst paths are release 1.3's, untouched by the revision: setup +0.658 ns in ``func`` and ``mbist`` at the slow corner (+0.613 ns with the fill grounded, at ``g_domain[1].u_domain.u_head_window.fill[2]``), +1.645 ns in ``shift``, and hold +0.081 ns at the fast corner (+0.087 ns bounded, at ``g_domain[1].u_domain.u_sram_high.u_macro/B_ADDR[1]``).

Masks
-----

``make r14-mask-report`` compares release 1.4's GDS with release 1.3's, both flattened, mask by mask (drawing and fill datatypes together), in 103 s at 4 threads:

.. list-table::
   :header-rows: 1

   * - mask
     - release 1.3 (um²)
     - release 1.4 (um²)
     - changed (um²)
     - changed regions
   * - Via1
     - 59,505.760
     - 59,506.121
     - 1.206
     - 49
   * - Metal2
     - 1,586,382.555
     - 1,585,491.318
     - 1,183.958
     - 327
   * - Via2
     - 39,866.674
     - 39,868.262
     - 10.824
     - 310
   * - Metal3
     - 1,661,748.710
     - 1,660,768.489
     - 1,803.368
     - 209
   * - Activ, GatPoly, Cont, NWell, pSD, Metal1, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
     - as release 1.4
     - as release 1.3
     - 0
     - 0

The revision needs four new masks, Via1, Metal2, Via2 and Metal3; the plan allowed five, with Metal1.
Metal2 and Metal3 lose area because the fill taken out of the new wires' way is larger than the wires.
The pin, label and marker layers are unchanged too.

.. image:: release_1_4_changed_wires.png

The picture shows the changed shapes of Via1 to Metal3 over release 1.3's layout (``make r14-picture``): the OR tree among the ``stage2_named`` registers north of the centre, the way west along domain 1's pin channel to ``stage3_valid``, and bit 28's short net at the TAP.

Clock leaves of the spare flip-flops
------------------------------------

The patch uses no spare flip-flop, so no leaf of the tree changes.
For a later fix, ``make spare-leaves`` finds for each cluster the nearest leaf net of the ``clk`` tree that is not behind a clock gate and drives fewer than eight loads (integration notes, Spare cells), and times the change at the slow corner (``func`` mode) with the sign-off's parasitics of release 1.4.
Of the 1,031 leaf nets, 599 stand behind one of the 64 ``sg13g2_slgcp_1`` clock gates and 134 of the others already drive eight loads, which leaves 298.
The distance runs from the spare's ``CLK`` pin to the nearest pin of the leaf, where a fix would tap it.
For the arrival after the change, the spare's ``CLK`` is moved onto the leaf in the session, and the leaf's net is read again from the sign-off parasitics with the new wire added as a T (the platform's clock wire values over the Manhattan distance); the pin then goes back to its tie net, and the run fails if any sink does not return to its arrival.
The skew change is that of the leaf's largest offset from the tree's mean arrival (1.997 ns over 7,346 clock pins), negative where the leaf moves toward the mean.

::

   leaf nets: 1031, behind a clock gate 599, with eight or more sinks 134, eligible 298
   spare_leaves: 104 clusters, 97 within 150 um of their leaf, farthest 288.5 um, largest change on an existing sink 74.68 ps, largest fanout after 8

Seven clusters lie beyond 150 um from their leaf (``spare_c061``, ``c062``, ``c081``, ``c096``, ``c097``, ``c098`` and ``c103``), and their wire delays the leaf by 13.7 ps to 74.7 ps; a spare buffer on a leaf net, the other fix that R27 names, was not evaluated for them.
Each cluster is timed alone: the 104 clusters share 76 leaves, and on six of them two fixes together would exceed eight loads.
In the table, the arrival is the latest at the leaf's sinks before the change, the change the largest at an existing sink, and the new sink the spare's ``CLK``.

==========  ===========================================  =====  =============  ============  ===========  =============  ================
cluster     leaf net                                     sinks  distance (um)  arrival (ns)  change (ps)  new sink (ns)  skew change (ps)
==========  ===========================================  =====  =============  ============  ===========  =============  ================
spare_c000  ``clknet_leaf_8_clk_tap_centre3_west_net``   4      104.5          1.8652        12.97        1.8809         -12.22
spare_c001  ``clknet_leaf_14_clk_tap_centre3_west_net``  7      6.6            1.8703        1.59         1.8712         -1.34
spare_c002  ``clknet_leaf_14_clk_tap_centre3_west_net``  7      7.2            1.8703        1.82         1.8720         -1.33
spare_c003  ``clknet_leaf_1_clk_tap_channel3_net``       4      4.2            2.0755        5.03         2.0805         5.05
spare_c004  ``clknet_leaf_19_clk_tap_channel3_net``      6      12.1           2.0933        6.70         2.1000         6.63
spare_c005  ``clknet_leaf_14_clk_tap_channel7_net``      5      8.4            2.0564        10.44        2.0658         10.43
spare_c006  ``clknet_leaf_37_clk_tap_channel7_net``      5      6.2            2.0600        9.66         2.0696         9.56
spare_c007  ``clknet_leaf_5_clk_tap_channel3_net``       7      8.6            2.0891        5.62         2.0926         5.60
spare_c008  ``clknet_leaf_7_clk_tap_channel3_net``       6      32.1           2.0914        10.78        2.0991         10.76
spare_c009  ``clknet_leaf_9_clk_tap_channel3_net``       7      42.7           2.0933        13.30        2.1072         13.88
spare_c010  ``clknet_leaf_12_clk_tap_channel3_net``      7      24.2           2.0920        9.50         2.1012         9.19
spare_c011  ``clknet_leaf_5_clk_tap_channel7_net``       6      4.3            2.0588        8.85         2.0674         8.76
spare_c012  ``clknet_leaf_24_clk_tap_channel7_net``      7      8.5            2.0555        5.59         2.0598         5.58
spare_c013  ``clknet_leaf_29_clk_tap_channel7_net``      6      21.7           2.0549        16.06        2.0712         16.28
spare_c014  ``clknet_leaf_32_clk_tap_channel7_net``      3      11.4           2.0542        6.25         2.0579         6.24
spare_c015  ``clknet_leaf_2_clk_tap_centre3_west_net``   6      50.0           1.8696        7.52         1.8778         -6.80
spare_c016  ``clknet_leaf_11_clk_tap_centre3_west_net``  7      32.4           1.8742        3.51         1.8780         -2.51
spare_c017  ``clknet_leaf_40_clk_tap_centre2_east_net``  7      8.6            1.9875        5.62         1.9914         -3.95
spare_c018  ``clknet_leaf_1_clk_tap_channel2_net``       5      90.8           2.0797        24.45        2.1065         26.77
spare_c019  ``clknet_leaf_0_clk_tap_centre2_west_net``   5      29.1           1.8928        2.95         1.8952         -2.96
spare_c020  ``clknet_leaf_7_clk_tap_centre2_west_net``   5      8.1            1.8961        1.96         1.8963         -1.69
spare_c021  ``clknet_leaf_3_clk_tap_channel6_net``       7      9.1            2.0414        5.83         2.0468         5.71
spare_c022  ``clknet_leaf_6_clk_tap_channel6_net``       7      19.6           2.0385        8.29         2.0470         8.50
spare_c023  ``clknet_leaf_20_clk_tap_channel6_net``      7      9.0            2.0320        6.05         2.0382         6.12
spare_c024  ``clknet_leaf_18_clk_tap_channel6_net``      7      24.4           2.0371        9.69         2.0466         9.39
spare_c025  ``clknet_leaf_32_clk_tap_channel6_net``      6      4.8            2.0466        5.05         2.0516         5.01
spare_c026  ``clknet_leaf_1_clk_tap_channel2_net``       5      112.9          2.0797        29.11        2.1123         32.52
spare_c027  ``clknet_leaf_5_clk_tap_channel2_net``       7      39.2           2.0841        13.05        2.0976         13.46
spare_c028  ``clknet_leaf_16_clk_tap_channel2_net``      7      90.0           2.0664        24.09        2.0918         25.38
spare_c029  ``clknet_leaf_16_clk_tap_channel2_net``      7      66.4           2.0664        19.11        2.0855         19.10
spare_c030  ``clknet_leaf_0_clk_tap_centre2_west_net``   5      26.2           1.8928        3.08         1.8959         -2.32
spare_c031  ``clknet_leaf_7_clk_tap_centre2_west_net``   5      8.2            1.8961        2.09         1.8981         -1.31
spare_c032  ``clknet_leaf_3_clk_tap_centre2_east_net``   3      8.5            1.9828        10.68        1.9934         -10.49
spare_c033  ``clknet_leaf_8_clk_tap_centre2_east_net``   4      34.4           1.9880        11.57        2.0001         -6.01
spare_c034  ``clknet_leaf_17_clk_tap_channel6_net``      7      7.7            2.0348        5.60         2.0400         5.36
spare_c035  ``clknet_leaf_35_clk_tap_channel6_net``      7      58.8           2.0543        16.96        2.0723         17.97
spare_c036  ``clknet_leaf_10_clk_tap_east_strip_net``    7      112.1          1.9070        9.63         1.9198         -5.82
spare_c037  ``clknet_leaf_12_clk_tap_centre2_east_net``  4      71.4           1.9801        36.06        2.0178         4.07
spare_c038  ``clknet_leaf_19_clk_tap_centre2_east_net``  5      10.4           1.9881        6.25         1.9944         -5.94
spare_c039  ``clknet_leaf_5_clk_tap_centre1_west_net``   7      7.2            2.0071        2.78         2.0099         2.84
spare_c040  ``clknet_leaf_9_clk_tap_centre1_west_net``   5      58.1           2.0062        8.98         2.0162         9.99
spare_c041  ``clknet_leaf_13_clk_tap_centre1_west_net``  5      65.3           1.9927        10.24        2.0042         2.50
spare_c042  ``clknet_leaf_14_clk_tap_centre1_east_net``  7      55.9           1.9567        8.98         1.9623         -8.05
spare_c043  ``clknet_leaf_14_clk_tap_centre1_east_net``  7      72.7           1.9567        11.38        1.9692         -7.85
spare_c044  ``clknet_leaf_13_clk_tap_channel1_net``      6      12.5           2.0282        6.86         2.0352         6.97
spare_c045  ``clknet_leaf_20_clk_tap_channel1_net``      5      9.0            2.0290        6.07         2.0350         5.94
spare_c046  ``clknet_leaf_36_clk_tap_channel1_net``      5      7.2            2.0200        5.53         2.0254         5.44
spare_c047  ``clknet_leaf_10_clk_tap_centre1_west_net``  4      14.2           2.0021        3.97         2.0043         3.19
spare_c048  ``clknet_leaf_13_clk_tap_centre1_west_net``  5      71.1           1.9927        9.30         1.9968         0.27
spare_c049  ``clknet_leaf_14_clk_tap_centre1_east_net``  7      116.2          1.9567        16.05        1.9720         -13.43
spare_c050  ``clknet_leaf_14_clk_tap_centre1_east_net``  7      77.8           1.9567        11.73        1.9659         -10.05
spare_c051  ``clknet_leaf_14_clk_tap_centre1_east_net``  7      78.2           1.9567        12.33        1.9708         -8.10
spare_c052  ``clknet_leaf_4_clk_tap_channel5_net``       6      53.7           1.9921        15.69        2.0086         6.15
spare_c053  ``clknet_leaf_19_clk_tap_channel5_net``      5      7.6            1.9953        5.61         2.0010         2.11
spare_c054  ``clknet_leaf_43_clk_tap_channel5_net``      5      26.4           2.0138        9.75         2.0238         9.97
spare_c055  ``clknet_leaf_3_clk_tap_west_strip_net``     6      28.0           1.8956        3.70         1.8997         -2.44
spare_c056  ``clknet_leaf_6_clk_tap_channel1_net``       6      6.7            2.0246        5.43         2.0301         5.48
spare_c057  ``clknet_leaf_26_clk_tap_channel1_net``      6      10.0           2.0214        6.13         2.0273         5.84
spare_c058  ``clknet_leaf_40_clk_tap_channel1_net``      6      6.6            1.9891        5.34         1.9940         -5.16
spare_c059  ``clknet_leaf_10_clk_tap_centre1_west_net``  4      18.6           2.0021        3.84         1.9995         3.83
spare_c060  ``clknet_leaf_10_clk_tap_centre1_west_net``  4      68.9           2.0021        11.00        2.0146         12.43
spare_c061  ``clknet_leaf_13_clk_tap_centre1_west_net``  5      166.0          1.9927        17.96        2.0108         9.06
spare_c062  ``clknet_leaf_8_clk_tap_centre0_east_net``   5      173.1          1.9039        74.68        1.9857         -73.25
spare_c063  ``clknet_leaf_19_clk_tap_centre1_east_net``  3      33.6           1.9275        12.15        1.9402         -10.48
spare_c064  ``clknet_leaf_10_clk_tap_channel5_net``      7      3.4            1.9877        4.62         1.9923         -4.39
spare_c065  ``clknet_leaf_9_clk_tap_channel5_net``       6      12.0           1.9878        6.60         1.9945         -6.25
spare_c066  ``clknet_leaf_29_clk_tap_channel5_net``      7      5.3            1.9991        5.04         2.0037         4.86
spare_c067  ``clknet_leaf_38_clk_tap_channel5_net``      6      9.5            2.0059        6.10         2.0120         6.16
spare_c068  ``clknet_leaf_19_clk_tap_centre1_east_net``  3      138.0          1.9275        34.09        1.9657         -32.05
spare_c069  ``clknet_leaf_6_clk_tap_centre0_east_net``   3      115.1          1.8972        52.89        1.9518         -52.87
spare_c070  ``clknet_leaf_19_clk_tap_centre1_east_net``  3      82.0           1.9275        22.70        1.9517         -20.88
spare_c071  ``clknet_leaf_10_clk_tap_centre1_west_net``  4      137.6          2.0021        17.41        2.0233         21.20
spare_c072  ``clknet_leaf_7_clk_tap_centre0_west_net``   7      132.3          1.9137        31.96        1.9501         -30.25
spare_c073  ``clknet_leaf_7_clk_tap_centre0_west_net``   7      9.1            1.9137        5.89         1.9194         -5.60
spare_c074  ``clknet_leaf_7_clk_tap_centre0_west_net``   7      19.1           1.9137        8.12         1.9218         -7.71
spare_c075  ``clknet_leaf_8_clk_tap_centre0_east_net``   5      34.8           1.9039        21.57        1.9259         -20.77
spare_c076  ``clknet_leaf_6_clk_tap_centre0_east_net``   3      5.2            1.8972        9.40         1.9067         -9.04
spare_c077  ``clknet_leaf_3_clk_tap_channel0_net``       5      23.4           2.0613        8.88         2.0681         8.86
spare_c078  ``clknet_leaf_6_clk_tap_channel0_net``       6      19.8           2.0688        8.52         2.0773         8.47
spare_c079  ``clknet_leaf_15_clk_tap_channel0_net``      7      10.0           2.0731        6.27         2.0795         6.35
spare_c080  ``clknet_leaf_26_clk_tap_channel0_net``      6      40.6           2.0702        13.08        2.0834         13.18
spare_c081  ``clknet_leaf_7_clk_tap_centre0_west_net``   7      186.9          1.9137        42.30        1.9644         -39.96
spare_c082  ``clknet_leaf_9_clk_tap_centre0_east_net``   2      22.7           1.8838        16.19        1.8996         -16.05
spare_c083  ``clknet_leaf_19_clk_tap_centre0_east_net``  7      29.2           1.8884        2.51         1.8839         3.05
spare_c084  ``clknet_leaf_7_clk_tap_channel4_net``       5      23.9           2.1098        9.52         2.1189         9.05
spare_c085  ``clknet_leaf_19_clk_tap_channel4_net``      6      3.8            2.1285        4.62         2.1327         4.53
spare_c086  ``clknet_leaf_22_clk_tap_channel4_net``      6      8.5            2.1314        5.92         2.1373         5.89
spare_c087  ``clknet_leaf_32_clk_tap_channel4_net``      7      20.9           2.1255        8.55         2.1339         8.41
spare_c088  ``clknet_leaf_2_clk_tap_channel0_net``       7      28.5           2.0678        10.29        2.0785         10.64
spare_c089  ``clknet_leaf_22_clk_tap_channel0_net``      5      18.5           2.0755        8.31         2.0840         8.48
spare_c090  ``clknet_leaf_28_clk_tap_channel0_net``      6      66.0           2.0649        18.15        2.0826         17.82
spare_c091  ``clknet_leaf_5_clk_tap_centre0_east_net``   7      101.0          1.9026        26.21        1.9317         -24.29
spare_c092  ``clknet_leaf_12_clk_tap_centre0_east_net``  4      19.4           1.9060        8.30         1.9141         -7.84
spare_c093  ``clknet_leaf_8_clk_tap_channel4_net``       7      42.7           2.1171        13.89        2.1315         14.37
spare_c094  ``clknet_leaf_20_clk_tap_channel4_net``      5      15.6           2.1224        13.68        2.1362         13.81
spare_c095  ``clknet_leaf_37_clk_tap_channel4_net``      5      39.8           2.1233        23.61        2.1476         24.19
spare_c096  ``clknet_leaf_28_clk_tap_channel0_net``      6      288.5          2.0649        59.74        2.1432         78.24
spare_c097  ``clknet_leaf_7_clk_tap_centre0_west_net``   7      250.6          1.9137        53.15        1.9812         -50.05
spare_c098  ``clknet_leaf_5_clk_tap_centre0_east_net``   7      208.0          1.9026        45.08        1.9562         -45.04
spare_c099  ``clknet_leaf_5_clk_tap_centre0_east_net``   7      13.2           1.9026        6.64         1.9073         -5.15
spare_c100  ``clknet_leaf_15_clk_tap_centre0_east_net``  4      37.9           1.9053        12.43        1.9182         -11.77
spare_c101  ``clknet_leaf_19_clk_tap_centre0_east_net``  7      52.0           1.8884        5.17         1.8941         -3.36
spare_c102  ``clknet_leaf_12_clk_tap_centre0_east_net``  4      113.5          1.9060        28.83        1.9383         -26.22
spare_c103  ``clknet_leaf_19_clk_tap_centre0_east_net``  7      188.6          1.8884        13.65        1.9094         -8.37
==========  ===========================================  =====  =============  ============  ===========  =============  ================

IR drop on VDD
--------------

Release 1.3's VDD drop rose 2.0 mV over release 1.2's, to 12.33 mV at (1697 um, 711 um), and release 1.4 keeps it unchanged (12.33 mV VDD, 7.36 mV VSS).
``make ir-compare`` sets release 1.3's current, drop and cells around that point against release 1.2's, from both sign-offs.
The current did not grow there: 0.577 mA in the 100 um square against 0.619 mA, 47.6 mA between the trunks against 48.6 mA, and the VDD grid is the same in both layouts.
The point is the open east end of one Metal1 VDD rail (y = 710.64 um), fed only from its via stack at x = 1573.48 um, about 125 um away, because the next stripe lies over domain 6's SRAM.
That rail carries 16 decap cells, and along it the drop climbs 4.50 mV, against 0.65 mV on release 1.2's rail.
With the 26,626 decap cells taken out of release 1.3's layout and the same power (121.23 mW), the sign-off's IR check gave 9.32 mV at that point and 9.42 mV worst on the block, below release 1.2's 10.29 mV, and VSS rose from 7.36 mV to 7.61 mV.

The IR step of the sign-off reads the routed database, the power of each instance from the power step, the sheet resistance of each layer (Metal1 0.135 ohm per square) and the six supply taps, and writes the voltage at every instance's supply pin and the current in every resistor of its network.
It gives the decap cells no current.
They are spacer cells in the LEF, and the step's power list leaves out all 26,626 of them, although the power step gives each ``sg13g2_decap_8`` 0.79 nW of leakage (20.4 uW in all, the difference between the 121.25 mW of the power step and the 121.23 mW that the IR step sums).
The rail is 0.44 um wide, which gives 0.307 ohm/um and 38.3 ohm from the via stack to the open end.
The 53 logic cells on it from the via stack to the end draw 90.34 uA, and a plain rail with those currents at their pins rises 2.15 mV from the first pin to the end.
The decap's leakage would add less than 1 uV to that.

The analysis puts 2.61 mV of its 4.50 mV in one step at x = 1616.8 um, between ``decap_232`` and ``decap_233``, where a plain rail rises 0.07 mV.
There the last VDD finger of the flip-flop ``u_merge_tree.ranked_fraction[30]`` in the row above (x = 1616.57 um to 1616.83 um) and the first finger of ``decap_233`` in the row below (x = 1616.825 um to 1617.085 um) overlap by 5 nm on the rail.
The analysis's network has no rail resistor across that spot.
It carries the 67.35 uA that feeds every cell further east through one resistor from the centre of the flip-flop's finger to the centre of the decap's finger, and 2.61 mV at 67.35 uA is 38.7 ohm.
A strip of Metal1 5 nm wide and 1.42 um long, the distance between the two centres, has 38.3 ohm.
The rise therefore comes from the way the analysis models the cells' Metal1 pin shapes on the rail, which breaks the rail under the pins and joins its pieces through the overlaps of the pins, and not from any current of the decap.
The same model lowers the drop elsewhere, since spans under wide pins do not rise at all (from 1602 um to 1616 um, under the flip-flop and three decap cells), and other steps of 0.1 mV to 0.35 mV lie where the pins of neighbouring cells meet.
Release 1.4's sign-off gives the same figures to within 1 uV.

.. list-table::
   :header-rows: 1

   * - rail at y = 710.64 um, via stack to open end
     - IR analysis
     - by hand, plain rail
   * - current of the cells east of the via (uA)
     - 90.34, none on the decap
     - 90.34, with the decap's leakage 90.35
   * - rise from the first pin to the end (mV)
     - 4.50
     - 2.15
   * - step between ``decap_232`` and ``decap_233`` (mV)
     - 2.61
     - 0.07

The placement adds the remainder, because release 1.3 put 90 uA on that rail against release 1.2's 61 uA, further out.
The decap is in the base layers, so a metal-only revision cannot take it out.
Metal2 straps with Via1 near x = 1690 um could tie the one-ended rails to the rail at y = 695.52 um, which is fed at both ends, and lower the reported figure, but every Metal2 track there already carries wires between y = 695 um and 726 um, and this was not tried; the drop is within its limit either way.

Port budgets of the 160 MHz grade
---------------------------------

Release 2.0's synthesis could not read the port budgets: the grade's modes source them from ``constraints/``, outside the folder that its synthesis was allowed to read, and the tool only warned.
The logic of 847 port bits was therefore built for area: 656 on the vector streams, 101 on the edge outputs, 32 on the status outputs and 58 on the match interface.
The layout and the sign-off read the budgets and met them, so the released grade holds its targets.
Synthesis now reads ``constraints/`` and fails on any constraint file that it cannot read, as do the layout's and the project's own readers (``make sdc-read-bad``).
The rebuild of release 2.0 keeps its recorded netlist by exception (``GRADE_AS_RELEASED``) and says so in its log.
The grade's next release will build that port logic for its budgets: synthesis then gives 32,595 cells instead of 32,405 (101 logic cells and 89 buffers more, 1,908 um² or 0.09% more area), spread over the accumulator, queue, vector input and realignment logic; its layout and timing with that netlist have not been run.

Release 1.3 against release 1.4
-------------------------------

Release 1.3 is run release-1.3 and release 1.4 run release-1.4a, whose figures run release-1.4 repeated.
TNS is 0 in every mode and corner of both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup WNS, func and mbist, sign-off / fill grounded (ns)
     - +0.658 / +0.615
     - +0.658 / +0.613
   * - setup WNS, shift, sign-off / fill grounded (ns)
     - +1.645 / +1.503
     - +1.645 / +1.503
   * - hold WNS, every mode, sign-off / fill grounded (ns)
     - +0.081 / +0.087
     - +0.081 / +0.087
   * - clock insertion, slow / typical / fast, flow's extraction (ns)
     - 2.051 / 1.323 / 0.902
     - 2.054 / 1.325 / 0.904
   * - clock insertion, slow / typical / fast, sign-off's parasitics (ns)
     - 2.150 / 1.383 / 0.951
     - 2.150 / 1.383 / 0.951
   * - clock skew, slow / typical / fast, flow's extraction (ns)
     - 0.401 / 0.264 / 0.184
     - 0.398 / 0.262 / 0.183
   * - clock skew, slow / typical / fast, sign-off's parasitics (ns)
     - 0.419 / 0.282 / 0.199
     - 0.419 / 0.282 / 0.199
   * - power of the virus, typical / slow / fast (mW)
     - 128.9 / 107.8 / 161.3
     - 128.9 / 107.8 / 161.3
   * - power of the sustained run, typical / slow / fast (mW)
     - 118.2 / 98.3 / 148.1
     - 118.2 / 98.3 / 148.1
   * - sign-off power of the whole virus run (mW)
     - 121.3
     - 121.3
   * - static IR drop at the virus's power, VDD / VSS (mV)
     - 12.33 / 7.36
     - 12.33 / 7.36
   * - cells synthesized / logic (sign-off, ``files.synth``)
     - 31,822 / 30,332
     - 31,788 / 30,226, the resynthesized netlist; the layout keeps release 1.3's cells
   * - cells placed (without fill and decap) / spares used / spares left
     - 44,399 / 0 / 624
     - 44,399 / 10 / 614
   * - largest register distance to an unused spare flip-flop
     - 140.2 um
     - 140.2 um
   * - lowest window / global, Activ (%)
     - 31.14 / 36.21
     - 31.14 / 36.21
   * - global, GatPoly (%)
     - 24.70
     - 24.70
   * - lowest window / global, Metal1 (%)
     - 38.54 / 41.92
     - 38.54 / 41.92
   * - lowest window / global, Metal2 (%)
     - 25.90 / 36.93
     - 25.79 / 36.91
   * - lowest window / global, Metal3 (%)
     - 28.72 / 38.69
     - 28.60 / 38.67
   * - lowest window / global, Metal4 (%)
     - 27.60 / 38.39
     - 27.60 / 38.39
   * - lowest window / global, Metal5 (%)
     - 35.21 / 44.22
     - 35.21 / 44.22
   * - global, TopMetal1 (%)
     - 30.97
     - 30.97
   * - DRC, main and density rules
     - 0 but TM2.c
     - 0 but TM2.c
   * - DRC, extra rules
     - 0 but TM2.c
     - 0 but TM2.c (``make drc-extra-1.4``, 29 min at 4 threads, ``runs/signoff_drc_extra_r14.txt``)
   * - LVS
     - clean
     - clean
   * - coverage, lines / branches
     - 99.65% / 99.13%
     - 99.65% / 99.13%
   * - mutants, all / control
     - 100% / 95% (19 of 20)
     - 100% / 95% (19 of 20); the survivor is control mutant 104 of ``tmu_mbist``, which ``make mutant-proof`` proves equal to the RTL
   * - bench runs
     - 11
     - 12, with ``empty_events``
   * - ``IDCODE``
     - 0x4C7A5001
     - 0x5C7A5001
   * - sign-off run time
     - 20 min at 8 threads
     - 23 to 24 min at 8 threads; ``make release`` 66 min and 70 min in a fresh clone

The revision moved no figure of the block beyond the last digit: the patch's paths lie far from the worst, its nets add about 1.6 mm of wire to 3.23 m, and its fill removal moves no density window by more than 0.17 points.

Not checked
-----------

- The patch was drawn by hand from the cone comparison; the random patterns, the sign-off's equivalence proof and the bench stand behind it, but no tool searched for a smaller patch.
- Antennas on the new wires rest on the router's check (0 faults) and the sign-off's antenna check; the kit's stricter antenna deck was not run on the revision.
- No dynamic IR analysis was run, and the Metal2 straps that could lower the reported VDD drop were not tried.
- The IR analysis writes no resistor values, so the 38.7 ohm of the 5 nm joint is derived from its pin voltages and currents. The network of the run without decap was not kept, so how much of its 3.01 mV lower drop that joint accounts for was not measured.
- The clock leaves are timed one cluster at a time at the slow corner in ``func`` mode with an estimated wire; hold at the fast corner and the other modes were not timed with a spare flip-flop connected.
- The grade's netlist with the port budgets has been synthesized but not laid out or timed.
- The survivor of the mutation check, control mutant 104 of ``tmu_mbist``, is taken above for the variant that ``make mutant-proof`` proves equal; release 2.1's record shows that this was not established.
- The SRAMs are black boxes to DRC and LVS.
