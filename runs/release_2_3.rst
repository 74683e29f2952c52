Release 2.3
===========

Release 2.3 is the 160 MHz grade with release 1.6's two mends, built from synthesis in ``build/release_2.3`` (``make r23-fill``).
Its sources are release 1.6's with the patches of ``eco/release_2.3/`` (``IDCODE`` version 10 and the bench's case folder), its bench runs the cases of ``tests/cases/release_2.3``, its settings are release 2.2's with ``flow/release_2.3.tcl`` after them, and its constraints are ``constraints/release_2.3/``.
``signoff/crumhorn_tmu_r23.toml`` includes the grade's locked limits, keeps release 2.2's goals, holds the outline, ports and pins to the layout after the floorplan and grid, and takes the virus's window of full traffic (1,750 ns to 15,750 ns) as its power and IR case.
The specification gives the reasons (Release 2.3).

The faults in the grade
-----------------------

Release 2.2's RTL is release 1.5's without its ``IDCODE`` patch, so it keeps both faults that release 1.6 mends.
At 6.25 ns the cycles count as at 7.142 ns: ``make r23-bench-bad`` runs release 2.3's ``directed`` case on release 2.2's RTL in release 2.2's own bench and fails first at the burst of four, with one lost edge there and nine in the burst of twelve:

.. code-block:: text

   MISMATCH cycle 991 (segment 1, cycle 91 of it): status_late expected 0x0 seen 0x1
   MISMATCH cycle 993 (segment 1, cycle 93 of it): edge_valid expected 0x1 seen 0x0

The unit benches take ``+clk_period_ns`` and run at 6.25 ns.
``make r23-reset-flags-bad`` fails on release 2.2's flags (``u_mbist.tap_in_reset changed to 1 at 415.635 ns, between rising edges of clk (last at 415.625 ns)``).
``make r23-reset-tap-bad`` fails on a TAP without ``done_previous``, on wires of 8 ns, and on release 2.2's TAP, which takes the core reset at once and so makes no copy at the third ``tck`` edge after ``done`` for a reset 51 ns ahead of that edge.
On release 2.2's TAP the bench fails only there, at its own check of where the copy falls; its assertions on the reported result pass, because a simulation without delays cannot show a flag that changes between clock edges, and the reset-flag bench is the one that catches that fault.

A request left pending over a 150 ns ``rst_n`` has two core periods of 12.5 ns at 6.25 ns, against 14.28 ns at 140 MHz.
With both crossing wires at their bound of 3.0 ns the bench finds 6.600 ns between the request's fall in the core and the edge that samples it, at the worst of its five phases (8.384 ns at 7.142 ns).

Layouts
-------

Run r23-1 built release 2.3 from synthesis to the fill in the main build at commit ``ebbc589`` and ran its sign-off.
Synthesis gave 34,043 cells, and the core started placement at 54.85% utilization against release 2.2's 53%.
The sign-off ended with only TM2.c failing, its pending row not yet written: setup +0.114 ns in func and mbist, +1.075 ns in shift, hold +0.081 ns, IR 1.50% and 0.92% at 141.6 mW.
Two own checks failed.
``check-floorplan`` read the block's planned utilization of 0.53, because the target gave it no release settings; ``R23_VARS`` now names ``flow/release_2.3.tcl``.
The fill's timing bound left +0.046 ns against the goal of +0.05 ns:

.. code-block:: text

   | setup | func | slow | 0.1137 | -0.0680 | 0.0457 | g_domain[0].u_domain.u_head_window.fill[2]$_DFF_PP0_/D | -0.6730 |

By the router's extraction the fill took up to 0.21 ns from the 85 setup endpoints under 0.2 ns and up to 0.10 ns from the 467 between 0.2 ns and 0.3 ns.
Run r23-2 made the fill again with the nets of the setup paths under 0.3 ns kept free of it, as releases 1.5 and 1.6 keep those under 1.0 ns (712 nets, 13,838 keep-out boxes), and ran the sign-off and own checks again.
The pin check then refused every pin for its status, PLACED in the table taken from release 1.2's layout and FIXED in release 2.3's; the check now compares shape and place only.

.. list-table:: Runs r23-1 and r23-2, the main build
   :header-rows: 1

   * - figure
     - r23-1
     - r23-2
   * - setup with the fill grounded, func and mbist
     - +0.046 ns
     - +0.064 ns
   * - setup with the fill grounded, shift
     - +0.869 ns
     - +1.029 ns
   * - hold with the fill grounded
     - +0.087 ns
     - +0.087 ns
   * - sign-off setup and hold, IR drop
     - +0.114 ns, +0.081 ns, 1.50% and 0.92%
     - the same (the sign-off's extraction does not see the fill)

Run release-2.3
---------------

``make release`` in a fresh clone of ``fcf793b`` with an empty build built release 1.6 and then release 2.3 in 86.4 min and exited 0.
Release 1.6's DEF and GDS equal ``eco/release_1.6.sha256``, and its current density passed with the rail model (rails at most 0.471), as in run current-density-1.6.
Release 2.3 ended SIGNOFF OPEN with 29 checks passed and only TM2.c open (``signoff_release23.txt``), every own check passed, and its DEF and GDS equal those of run r23-2 (``eco/release_2.3.sha256``).
``make drc-extra-2.3`` on the main build's equal layout ran the kit's extra rules in 33.1 min at 4 threads and found nothing but TM2.c (``signoff_drc_extra_r23.txt``).

.. image:: release_2_3_routed.png
   :alt: routed block of release 2.3

The routed block keeps release 2.2's floorplan: the two macro columns, the logic in the centre, and the three TopMetal1 feed trunks.

.. image:: release_2_3_ir_vdd.png
   :alt: VDD drop of release 2.3 at the virus's own power

Release 2.3 against release 2.2
-------------------------------

.. list-table:: Release 2.2 (run release-2.2) and release 2.3 (run release-2.3)
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - synthesized cells (sign-off), placed cells
     - 32,097, 45,041
     - 34,027, 48,432
   * - starting utilization
     - 53.0%
     - 54.9%
   * - setup func and mbist, with the fill grounded
     - +0.180 ns, +0.076 ns
     - +0.114 ns, +0.064 ns
   * - hold
     - +0.082 ns
     - +0.081 ns
   * - skew and insertion, slow corner, the sign-off's parasitics
     - 0.368 ns, 2.210 ns
     - 0.438 ns, 2.201 ns
   * - first global route, overflowing edges
     - 6
     - 12
   * - power, sustained and virus, typical corner
     - 126.7 mW, 139.5 mW
     - 127.4 mW, 141.1 mW
   * - IR drop, VDD and VSS
     - 11.27 mV and 8.88 mV at the whole virus run's 130.1 mW
     - 18.04 mV and 11.07 mV at the virus's window of 141.6 mW
   * - current density at 1.25 times the IR case
     - at most 0.72 (Metal1 read from the current file)
     - follow-pin rails at most 0.634 by the rail model, other layers at most 0.351, vias at most 0.151
   * - spares, decap
     - 666 in 111 clusters, 26,776 decap cells (0.923 nF)
     - 684 in 114 clusters, 25,152 decap cells (0.863 nF)

The IR drop rose by 6.8 mV on VDD: the IR case of release 2.3 is the virus's window of full traffic, 11.5 mW above release 2.2's whole run, and the larger head buffers draw more.
It stays under the limit of 19.2 mV by 1.16 mV.
The worst VDD point lies at (1698.0, 756.0) um in the east half of the centre, between the feed trunks at 1285.66 um and 2131.10 um.
The rail model's own drop along the rails is at most 18.78 mV on VDD at 1.25 times the power, under the sign-off's worst of 22.55 mV at that power.

Not checked
-----------

- The SRAM places were compared once with release 1.2's, on run r23-2's layout, by ``scripts/check_floorplan.py --macros-from``; ``make release`` builds no earlier layout to compare with.
- No sequential proof ties release 2.3's RTL to release 2.2's; release 2.3's RTL is release 1.6's but for the ``IDCODE`` version.
