ECO 1: hold at the SRAM data inputs
===================================

Release 1.0 meets hold at the fast corner by only +0.024 ns, at ``A_DIN`` of the domain 7 SRAMs.
The flow repaired hold at global route with a margin of 0.1 ns (``hold_margin``, ``flow/route.tcl``).
This record finds where that margin went between global route and sign-off, on release 1.0's layout.
The ECO that followed is recorded in ``eco_1.rst``.

What was run
------------

``scripts/hold_paths.tcl`` runs in the layout tool as the stages do: it sources ``flow/settings.tcl``, ``flow/procs.tcl`` and ``flow/libraries.tcl`` and reads the constraints with ``read_mode_constraints``.
For the worst hold endpoints of ``clk`` at the fast corner, in ``func`` and in ``shift``, it writes one line per path.
Each line gives the launch clock arrival at the start register's clock pin, the clock to output, the data path after the register split into cell and wire delay, and its number of cells.
It also gives the capture clock arrival at the SRAM's ``A_CLK``, the library hold time, the uncertainty, the CRPR and the slews.
A second file lists each net of the data path and of both clock paths, with the routed length (or the guide length where a net has no wire), the wire capacitance and the wire delay.
Each figure is read from the timer's report of the path and checked against the path object; a figure that cannot be found or does not agree stops the script.
A SPEF that leaves a driver with loads unannotated also stops it.
``mbist`` reads the same constraints as ``func``, so it is not run apart.
Ends launched at a port or checked at an output are listed in the file's notes with their slack, but not taken apart.
The worst of them is +0.073 ns at sign-off.

``make hold-compare`` ran the script on three states, about 40 s with 4 threads:

(a) ``build/route/6_1_global_route.odb`` with ``estimate_parasitics -global_routing``, the state that hold repair saw;

(b) ``build/finish/7_final.odb`` with ``build/route/6_route.spef``, the flow's own extraction;

(c) ``build/finish/7_final.odb`` with the sign-off's ``fast_1p32V_m40C.spef`` (minimum RC).

State (c) reproduces the sign-off's figures: +0.0236 ns worst hold in ``func`` and ``shift``, and the same five worst paths as ``hold.rpt``.
It picked the endpoints, which were the 5 worst and every other under +0.08 ns (43 in all).
States (a) and (b) were then timed at the same endpoints, each on the edge of its sign-off path.
``scripts/hold_compare.py`` gives each component's share of the slack change, and the shares add up to the change.
A fourth run, (b'), reads ``6_route.spef`` with its capacitance scaled by 0.88, as the sign-off's fast corner scales it (``*C_UNIT 0.88 PF``), and splits step (b) to (c).
The tables are in ``build/hold_paths/compare.txt`` and ``compare_c088.txt``.
``make hold-paths-bad`` shows the script refusing three broken copies of the sign-off SPEF:

* a copy cut inside a net, which ``read_spef`` refuses;
* a copy cut after 20,000 of its 44,868 nets, which leaves 24,868 drivers unannotated;
* a copy whose nets all bear other names, which leaves 44,868 drivers unannotated.

Five worst paths
----------------

``func``, fast corner, in ns; the uncertainty is 0.050 in every state.
The start of each path is the ``write_marker`` register of its queue, behind one rebuffer and one delay cell (domain 7 ``A_DIN[31]``: two rebuffers).

.. list-table::
   :header-rows: 1

   * - endpoint (edge)
     - state
     - slack
     - launch clock
     - clock to Q
     - data cells
     - data wires
     - capture clock
     - library hold
     - CRPR
   * - d7 high ``A_DIN[3]`` (rise)
     - a / b / c
     - +0.143 / +0.063 / +0.024
     - 0.769 / 0.778 / 0.816
     - 0.328 / 0.289 / 0.266
     - 0.233 / 0.212 / 0.202
     - 0.054 / 0.017 / 0.023
     - 0.836 / 0.827 / 0.874
     - 0.375 / 0.377 / 0.378
     - -0.020 / -0.020 / -0.019
   * - d7 low ``A_DIN[4]`` (rise)
     - a / b / c
     - +0.125 / +0.059 / +0.025
     - 0.766 / 0.776 / 0.811
     - 0.290 / 0.238 / 0.224
     - 0.290 / 0.270 / 0.258
     - 0.023 / 0.011 / 0.016
     - 0.836 / 0.827 / 0.874
     - 0.378 / 0.379 / 0.379
     - -0.020 / -0.020 / -0.019
   * - d7 high ``A_DIN[8]`` (rise)
     - a / b / c
     - +0.139 / +0.061 / +0.029
     - 0.765 / 0.775 / 0.812
     - 0.304 / 0.279 / 0.261
     - 0.245 / 0.228 / 0.216
     - 0.068 / 0.015 / 0.025
     - 0.836 / 0.827 / 0.874
     - 0.378 / 0.379 / 0.380
     - -0.020 / -0.020 / -0.019
   * - d7 high ``A_DIN[31]`` (fall)
     - a / b / c
     - +0.129 / +0.067 / +0.042
     - 0.765 / 0.775 / 0.811
     - 0.167 / 0.176 / 0.171
     - 0.238 / 0.269 / 0.234
     - 0.156 / 0.050 / 0.076
     - 0.836 / 0.827 / 0.874
     - 0.331 / 0.346 / 0.347
     - -0.020 / -0.020 / -0.019
   * - d3 high ``A_DIN[31]`` (rise)
     - a / b / c
     - +0.141 / +0.057 / +0.042
     - 0.820 / 0.810 / 0.860
     - 0.264 / 0.240 / 0.226
     - 0.218 / 0.197 / 0.190
     - 0.054 / 0.014 / 0.017
     - 0.810 / 0.797 / 0.842
     - 0.376 / 0.378 / 0.378
     - -0.020 / -0.020 / -0.019

Mean shares over the 43 endpoints (ns; + helps hold):

.. list-table::
   :header-rows: 1

   * - component
     - a to b
     - b to b'
     - b' to c
   * - slack
     - -0.046
     - -0.026
     - -0.001
   * - launch clock
     - -0.004
     - -0.023
     - +0.064
   * - clock to output
     - -0.008
     - -0.011
     - -0.003
   * - data cells
     - -0.010
     - -0.011
     - -0.004
   * - data wires
     - -0.029
     - -0.002
     - +0.010
   * - capture clock
     - +0.012
     - +0.024
     - -0.070
   * - library hold and CRPR
     - -0.007
     - -0.003
     - +0.002

Cause
-----

The router took no detours.
The data nets of the 43 paths are 36,440 um routed against 36,547 um of global-route guides, and their clock nets 31,235 um against 30,622 um.
For example, net ``g_domain[7].u_domain._0129_`` (``write_marker[32]/Q`` to ``rebuffer7803``) is 822.9 um routed against 813.6 um of guides.
The leaf net ``clknet_leaf_0_clk_tap_channel7_net`` at the domain 7 SRAMs' ``A_CLK`` is 177.2 um routed against 187.2 um of guides.

The margin was lost to parasitics, in two steps:

* **Global route to the flow's extraction (a to b): 0.080 ns on the worst path, 0.046 ns on average.**
  The estimate from ``setRC.tcl`` made the long data nets slower than their extracted wires.
  On ``_0129_`` it gave 131 fF and 0.051 ns of wire delay, against 98 fF and 0.016 ns extracted.
  Over all 115 data nets it gave 0.139 fF/um, against 0.123 fF/um extracted.
  After routing, the data of ``A_DIN[3]`` arrives 0.097 ns earlier: 0.039 ns less clock to output, 0.021 ns less in the cells and 0.037 ns less on the wires.
  The clocks gave 0.019 ns of that back.
  Hold repair therefore padded to a margin that the extracted wires did not keep.
  The sign-off's worst endpoints were not even the worst at global route: they had +0.125 ns to +0.143 ns, against the +0.098 ns worst there.
* **The flow's extraction to the sign-off's (b to c): 0.039 ns on the worst path, 0.026 ns on average.**
  Nearly all of it comes from the fast corner's minimum capacitance.
  The sign-off scales every capacitance by 0.88 at the fast corner, but the flow times its fast corner on the typical ``6_route.spef``.
  Scaling only the flow's file by 0.88 (b') reproduces the sign-off's mean slack to 0.001 ns.
  On ``A_DIN[3]`` that scaling costs 0.031 ns: faster ``write_marker`` clock to output (0.019 ns) and faster cells (0.009 ns), while both clocks speed up alike.
  The rest of that path's loss, 0.008 ns, is the sign-off's higher wire resistance.
  Its SPEF holds the tech LEF's 20 ohm per via cut, where the flow's file has about 2 ohm at the same via (``setRC.tcl``'s value).
  For example, ``_0129_`` has 582 ohm against 383, and ``clk_trunk_centre_net`` 1,450 against 893.
  That doubles the clock wire delays: 0.075 to 0.142 ns on the capture path and 0.059 to 0.135 ns on the launch path of ``A_DIN[3]``.
  The capture branch to the SRAMs (``clk_trunk_centre_net`` to ``clk_trunk_level3``, then the ``clk_tap_channel7`` delay chain to ``clknet_leaf_0_clk_tap_channel7_net``) has more wire after the common point.
  The launch branch (``clk_trunk_level1``, ``clk_tap_centre1_east``, the queue's clock gate) has less.
  Against (b'), the SRAM clock arrives 0.071 ns later and the register clock 0.062 ns later, and the 0.010 ns of skew outweighs the slower data wires (+0.008 ns).

The delay cells see almost the same slews in every state (0.032 ns to 0.038 ns at ``A_DIN``), and the library hold time moves by 0.002 ns at most on the five paths when the edge is held fixed.
The one exception is domain 7 ``A_DIN[31]``: at global route its 1,158 um ``net7858`` gave a slow slew at the pin, and so a 0.014 ns smaller hold time.
At global route the worst path to ``A_DIN[3]`` is a fall; it is compared here on the rise, the edge of its sign-off path.

What the ECO needed
-------------------

Six endpoints are under +0.050 ns at sign-off, in ``func`` and ``shift`` alike.
Each needs at least the delay shown; adding delay at the pin does not change the clocks.
The flow's own extraction is 0.015 ns to 0.040 ns optimistic on these six, so the ECO must be judged with the sign-off's extraction, or with an extraction at 0.88 capacitance and the LEF's via resistance.
Their setup slack at the slow corner is over 5.9 ns, and still 5.79 ns after the changes below, with the sign-off's slow SPEF (the worst setup path, +0.570 ns, lies elsewhere), so the extra delay costs nothing there.

The free sites are counted in ``7_final.odb`` within a square of 20 um around the pin: sites in rows, outside hard blockages, with no cell but a filler on them.
Every free site near these pins holds a filler, so the fillers would be removed first.
A ``dlygate4sd1_1`` or ``sd2_1`` takes 8 sites (3.84 um), and a ``dlygate4sd3_1`` takes 9.

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ns)
     - delay needed for +0.050 (ns)
     - free (filler) sites within 20 um, longest run
     - change tried, with the result
   * - d7 high ``A_DIN[3]``
     - +0.024
     - 0.026
     - 63, run of 29
     - ``hold17804`` ``dlygate4sd1_1`` to ``dlygate4sd2_1`` in place: +0.061
   * - d7 low ``A_DIN[4]``
     - +0.025
     - 0.025
     - 67, run of 20
     - ``hold16632`` ``dlygate4sd2_1`` to ``dlygate4sd3_1`` (one more site): +0.155
   * - d7 high ``A_DIN[8]``
     - +0.029
     - 0.021
     - 181, run of 84
     - ``hold17796`` ``dlygate4sd1_1`` to ``dlygate4sd2_1`` in place: +0.067
   * - d7 high ``A_DIN[31]``
     - +0.042
     - 0.008
     - 223, run of 79
     - ``rebuffer7857`` ``buf_4`` to ``buf_1``: +0.079, or a delay cell in the fillers at the pin
   * - d3 high ``A_DIN[31]``
     - +0.042
     - 0.008
     - 185, run of 38
     - ``hold17801`` ``dlygate4sd1_1`` to ``dlygate4sd2_1`` in place: +0.080
   * - d7 high ``A_DIN[14]``
     - +0.045
     - 0.005
     - 62, run of 27
     - ``rebuffer11612`` ``buf_2`` to ``buf_1``: +0.080

The results in the last column are a what-if: the cells were swapped with ``replace_cell`` on ``7_final.odb``, timed with the sign-off's fast SPEF, and not re-extracted.
With all six swapped, the worst hold becomes +0.0535 ns, at domain 7 low ``A_DIN[11]``.
Domain 7 low ``A_DIN[11]``, domain 3 low ``A_DIN[28]`` and domain 7 high ``A_DIN[7]`` (+0.054 ns to +0.057 ns, with 87, 57 and 170 free sites) are worth a cell too.
That would keep the +0.050 ns line clear of the re-extraction after the ECO.
Only the ``dlygate4sd3_1`` swap needs one more site than the cell it replaces; the two downsized buffers free sites.
A downsized buffer should also be checked for slew at the slow corner before it is chosen over a new delay cell.
After the ECO, ``make hold-paths HOLD_DB=<eco database> HOLD_SPEF=<its fast SPEF>`` gives the same table for the new layout.

For the flow rather than the ECO: the global-route margin of 0.1 ns covered neither the estimate's pessimism nor the missing minimum-RC corner.
The flow's post-route timing should read its extraction at the fast corner with the 0.88 capacitance and the LEF's via resistance.
Only then does its hold figure match the sign-off's.

The ECO itself did not use these swaps.
It ran the hold repair against the sign-off's parasitics of the start with a margin of 0.08 ns, which put 57 cells on 50 endpoints and left +0.081 ns at sign-off (``eco_1.rst``).
The flow's post-route timing of release 1.0 was left as it is, because its scripts are frozen.
