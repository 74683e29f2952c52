ECO 1 and release 1.1
=====================

ECO 1 changes two things on the routed database of release 1.0 (``a5565e8``).
The version field of ``IDCODE`` (bits 31 to 28) goes from 1 to 2, so the register reads 0x2C7A5001 and a test program can tell the layouts apart.
Every hold endpoint gets at least +0.050 ns of slack at the fast corner, in every mode, where release 1.0 had +0.024 ns at the domain 7 SRAM data inputs.
The frozen RTL, bench and scripts are unchanged, and ``make`` still rebuilds release 1.0 to its recorded hashes (``release_1.rst``).
The RTL change and the bench's expected value are the patches ``eco/idcode_revision_rtl.patch`` and ``eco/idcode_revision_bench.patch``.

Release 1.1 is commit ``5ad1a11``.
``make release`` ran in a fresh clone of it, beside the lock, with an empty ``build/`` (run release-1.1, 19 min 24 s).
It rebuilt release 1.0 and checked its DEF and GDS against the recorded hashes, built the ECO, ran the own checks on the ECO layout and ran the ECO's sign-off with ``--release``.
The sign-off ended with ``SIGNOFF PASS crumhorn_tmu_eco1: 31 passed``, lock and record included, with nothing pending, and make exited with 0.
The verdict lines are in ``signoff_release11.txt``.

The stages
----------

Each stage is a script of its own with its database saved, and reruns when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it did in run release-1.1
   * - patched copy
     - ``scripts/eco_source.py``
     - copied ``rtl/`` and ``tb/`` to ``build/eco1/source``, applied both patches, wrote the copy's design description
   * - synthesis
     - ``tools/synth.tcl``
     - the release's script and settings on the copy: 31,768 cells (31,769 in release 1.0)
   * - start
     - ``scripts/layout_hash.py``
     - the DEF of the release build equals the recorded hash, or the ECO stops
   * - start parasitics
     - the sign-off command, ``--only parasitics``
     - the sign-off's extraction of the start at the three corners, for the hold repair
   * - changed registers
     - ``scripts/eco_cones.py``
     - 4,096 random patterns on every register, macro and port input of both netlists: only ``u_tap.data_shift[28]/D`` and ``[29]/D`` differ; their new cones hold 26 gates with 11 leaf nets
   * - patch
     - ``flow/eco_patch.tcl``
     - fillers out, 26 cone cells in beside their registers, the 4 gates of the old cones swept, new cells placed with every other cell locked
   * - hold
     - ``flow/eco_hold.tcl``
     - fanout repair of the cones' leaf nets (2 violations, 8 buffers, 2 cells resized in their footprint); hold repair to +0.08 ns against the start's sign-off parasitics (50 endpoints, 57 cells, 3 resized); 0 start cells moved
   * - route
     - ``flow/eco_route.tcl``
     - incremental global route and detailed route of the 163 nets left without wires, 0 violations; the router bridged 3 antenna violations on them
   * - finish
     - ``flow/eco_finish.tcl``
     - fillers back, checks, DEF, netlist; GDS by the same stream as the release

The hold repair's margin of 0.08 ns keeps 0.03 ns over the target for the new cells' wires, which the repair could only estimate.
The repair runs with ``-hold_missed_only``, resizes only within a cell's footprint and moves no cell.

Cells and nets
--------------

The sign-off's ``frozen`` check compared the ECO layout with release 1.0's DEF and kept ports, pins, pin order, outline, placement and the clock tree.
Its only exception is the four removed gates of the old capture logic (``u_tap._425_``, ``_460_``, ``_461_``, ``_462_``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 91 (26 cones, 8 fanout buffers, 57 hold cells)
   * - cells removed
     - 4
   * - cells resized
     - 5
   * - cells moved
     - 0
   * - nets rerouted
     - 189 (163 routed by the ECO, the rest moved by the router beside them)

The ceiling of the goal ``cells_added`` is 137: the 26 cone cells, two delay cells for each of the 50 hold endpoints under the repair's margin at the start, and one buffer for each of the 11 leaf nets that the cones load.

Before and after
----------------

Release 1.0 is run release-1 and release 1.1 is run release-1.1, both fresh clones under the release bars.
Setup is at the slow corner and hold at the fast corner.
TNS is 0 in every mode and corner of both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS, func and mbist (ns)
     - +0.570
     - +0.570
   * - setup WNS, shift (ns)
     - +1.597
     - +1.597
   * - hold WNS, func and mbist (ns)
     - +0.024
     - +0.081
   * - hold WNS, shift (ns)
     - +0.024
     - +0.081
   * - hold WNS at the typical corner (ns)
     - +0.131
     - +0.153
   * - IR drop VDD, VSS (mV)
     - 10.29, 8.13
     - 10.29, 8.13
   * - sign-off power of the virus (mW)
     - 121.59
     - 121.59
   * - make power, virus / sustained at typ (mW)
     - 129.18 / 118.39
     - 129.19 / 118.39
   * - clock insertion, skew at slow (ns)
     - 2.187, 0.389
     - 2.187, 0.389
   * - logic cells, placed cells
     - 30,233, 43,677
     - 30,258, 43,764
   * - DRC (main rules), LVS
     - 0, clean
     - 0, clean

The worst hold endpoint of release 1.1 is the output check of ``status_error[2]`` at +0.081 ns.
The five worst endpoints of release 1.0, timed on the ECO layout with its sign-off parasitics (``make hold-paths``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.0 (ns)
     - release 1.1 (ns)
   * - domain 7 high ``A_DIN[3]``
     - +0.024
     - +0.138
   * - domain 7 low ``A_DIN[4]``
     - +0.025
     - +0.141
   * - domain 7 high ``A_DIN[8]``
     - +0.029
     - +0.143
   * - domain 7 high ``A_DIN[31]``
     - +0.042
     - +0.126
   * - domain 3 high ``A_DIN[31]``
     - +0.042
     - +0.119

The record ``eco_1_hold.rst`` takes those paths apart and finds where release 1.0 lost its margin.

Own checks on the ECO layout
----------------------------

``make release`` ran these on the ECO layout, in a copy of the build folder whose finish is the ECO's, and each passed:
clock insertion and skew at every corner (2.187, 1.413 and 0.954 ns, skew 0.389, 0.257 and 0.172 ns), the scan shift through all 16 chains on the ECO's final netlist and its failing runs, the four-state reset run on the patched RTL and on the final netlist and its failing run, the power of both workloads at three corners with every pin annotated, and the hand-off views with their read-back (13 of 13) and their failing views.
The ECO's own failing inputs ran too: ``make eco-start-bad`` refused a start with one register moved, and ``make eco-cones-bad`` refused two equal netlists.
The IR maps of the ECO were drawn from its sign-off run.

What failed on the way
----------------------

* In the first trials the hold repair padded ends that already met the margin: 1,834 buffers and 484 resized cells for 50 endpoints, and 19 start cells moved. With ``-hold_missed_only``, resizing within the footprint and no cell moves it took 57 cells and moved none.
* Run eco1-trial-1 failed ``electrical``: the new cones loaded ``u_tap.state[0]`` and ``state[1]`` with 9 pins against the fanout limit of 8. The hold stage now repairs fanout first. The same run failed ``frozen`` only because its exception for fillers matched nothing, since the refilled fillers count as unchanged; the exception was removed.
* The first run of the own checks on the ECO layout started to rebuild the clock tree in the copied build folder, because the stage stamps held paths under the build folder. It was stopped, the stamps now count paths from the build folder, and release 1.0 was rebuilt once to the same DEF hash.

Not run
-------

The kit's extra DRC rules were not run on the ECO layout; they passed on release 1.0 (``signoff_drc_extra.txt``).
The ECO's sign-off notes that density was not checked; ``density.rst`` measures release 1.0's GDS.
The hand-off views of release 1.1 have not been used by a chip-level run.
