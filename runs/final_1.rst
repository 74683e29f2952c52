Run final-1: the final grid, signed off from a clean checkout
=============================================================

Run final-1 is ``make signoff`` in a fresh clone of commit ``b8fbe1c`` with an empty ``build/``.
It synthesized the RTL, laid the block out with the final grid to GDS, ran every own check, laid out the first grid again for the map before the grid work, and ran the sign-off with ``--record``.
The sign-off ended with ``SIGNOFF PASS crumhorn_tmu: 28 passed`` and every own check passed, and make exited with 0.
The verdict lines are in ``signoff_final1.txt``, and the recorded figures in ``signoff.csv``.
The clone lay outside the project's usual folder, so the lock check had nothing to compare and was not applicable (its line is left out of ``signoff_final1.txt``); ``signoff lock`` in the project's folder passes, and the release run compared it.
The kit's extra DRC rules were left out, as ``decks.extra_rules = false`` says, and run once on the same layout by ``make drc-extra`` (see below).

Changes since run full-2
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - effect
   * - ``A_WEN`` and ``B_REN`` tied high in the SRAM wrapper (``e6e90cd``)
     - each SRAM access counted at its full energy; the sign-off's virus power rose from 85.1 mW to 121.6 mW (record "SRAM access power")
   * - fixed outline of RTL freeze (``e8dc839``)
     - die 2536.32 um by 1693.44 um; 53.01% utilization at the start of placement
   * - constraint reader (``6b0bc87``)
     - fails where it cannot capture the timer's messages; in OpenROAD it had read nothing
   * - scan stitch (``cbe39c6``)
     - cells of the hold loops that stitching leaves without a load are removed, and the stage checks fail on any cell that drives nothing; synchronizer stages stay together on a chain
   * - final power grid (``2c33163``, ``657c760``)
     - 30 um trunks, 4 um macro straps, half the regular stripes in the centre, narrow rail stacks under the trunks (record ``grid.rst``)
   * - test-mode reset tree (``0c0ed40``)
     - the repairs see the shift mode and keep 1.0 ns in hand; removal is checked behind the bypasses; shift setup slack +0.137 ns in full-2, +1.597 ns here
   * - port registers in regions (``b96e74a``)
     - largest pin-to-register distance 162 um (match), 92 um (edge), 234 um (vector), 352 um (status)
   * - power of both workloads (``1e08f61``)
     - every pin annotated, SRAM accesses checked, three corners (record ``power.rst``)
   * - hand-off views (``e775434``, ``fed03cc``)
     - every view read back in its consumer

Worst paths
-----------

The five worst setup paths of ``func`` and of ``mbist`` are the same, at the slow corner.
Each starts at a bit of ``start_time``, the start time of the domain's current vector (56 bits of cycle and fraction).
The marker times, start time plus offset, are subtracted from the time of the last marker written, and the sign of each difference decides whether that marker goes to the queue.
The decision drives the enables of the queue's write and pending-marker clock gates (``u_write_gate``, ``u_pending_gate``, whose setup includes the gate's latch) and selects the next ``last_time``.
The path to ``start_time[38]`` is the carry chain of the period accumulation itself.

.. list-table:: Five worst setup paths, func, slow corner
   :header-rows: 1

   * - mode
     - start
     - end
     - check
     - slack (ns)
   * - func
     - ``g_domain[0].u_domain.u_accumulator.start_time[1]$_DFF_PP0_``
     - ``g_domain[0].u_domain.u_queue.u_pending_gate.u_cell``
     - setup
     - +0.570
   * - func
     - ``g_domain[7].u_domain.u_accumulator.start_time[0]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_queue.u_write_gate.u_cell``
     - setup
     - +0.593
   * - func
     - ``g_domain[0].u_domain.u_accumulator.start_time[0]$_DFF_PP0_``
     - ``g_domain[0].u_domain.u_accumulator.start_time[38]$_DFF_PP0_``
     - setup
     - +0.596
   * - func
     - ``g_domain[7].u_domain.u_accumulator.start_time[0]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_queue.write_address[7]$_DFFE_PP1P_``
     - setup
     - +0.610
   * - func
     - ``g_domain[0].u_domain.u_accumulator.start_time[12]$_DFF_PP0_``
     - ``g_domain[0].u_domain.u_accumulator.last_time[16]$_DFFE_PP0P_``
     - setup
     - +0.617

.. list-table:: Five worst setup paths, mbist, slow corner
   :header-rows: 1

   * - mode
     - start
     - end
     - check
     - slack (ns)
   * - mbist
     - ``g_domain[0].u_domain.u_accumulator.start_time[1]$_DFF_PP0_``
     - ``g_domain[0].u_domain.u_queue.u_pending_gate.u_cell``
     - setup
     - +0.570
   * - mbist
     - ``g_domain[7].u_domain.u_accumulator.start_time[0]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_queue.u_write_gate.u_cell``
     - setup
     - +0.593
   * - mbist
     - ``g_domain[0].u_domain.u_accumulator.start_time[0]$_DFF_PP0_``
     - ``g_domain[0].u_domain.u_accumulator.start_time[38]$_DFF_PP0_``
     - setup
     - +0.596
   * - mbist
     - ``g_domain[7].u_domain.u_accumulator.start_time[0]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_queue.write_address[7]$_DFFE_PP1P_``
     - setup
     - +0.610
   * - mbist
     - ``g_domain[0].u_domain.u_accumulator.start_time[12]$_DFF_PP0_``
     - ``g_domain[0].u_domain.u_accumulator.last_time[16]$_DFFE_PP0P_``
     - setup
     - +0.617

The five worst hold paths, at the fast corner and the same in every mode, run from the queue's write register of a marker bit to the data input ``A_DIN`` of its SRAM.
The macro asks 0.31 ns to 0.42 ns of hold there, and the delay cells in front of the pin leave +0.024 ns to +0.042 ns.

.. list-table:: Five worst hold paths, func, fast corner
   :header-rows: 1

   * - mode
     - start
     - end
     - check
     - slack (ns)
   * - func
     - ``g_domain[7].u_domain.u_queue.write_marker[32]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_sram_high.u_macro``
     - hold
     - +0.024
   * - func
     - ``g_domain[7].u_domain.u_queue.write_marker[1]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_sram_low.u_macro``
     - hold
     - +0.025
   * - func
     - ``g_domain[7].u_domain.u_queue.write_marker[37]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_sram_high.u_macro``
     - hold
     - +0.029
   * - func
     - ``g_domain[7].u_domain.u_queue.write_marker[60]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_sram_high.u_macro``
     - hold
     - +0.042
   * - func
     - ``g_domain[3].u_domain.u_queue.write_marker[60]$_DFF_PP0_``
     - ``g_domain[3].u_domain.u_sram_high.u_macro``
     - hold
     - +0.042

Violations brought by the changes
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - class
     - cause and fix
     - before and after
   * - global-route overflow
     - the rail stacks under the new 30 um trunks were as wide as the trunks and blocked Metal2 to Metal4 at every row; the stacks now keep 5 cuts
     - 236 edges (trial grid-E1), 6 edges here
   * - IR drop above the specification's target of the grid
     - the corrected SRAM power put the first grid at 1.45% (trial) against the 1.6% limit; the final grid carries the outer columns
     - 14.56 mV on the first grid, 10.29 mV on the final one, same netlist
   * - scan stitch stopped (a first synchronizer stage at a chain's end)
     - the swap that moved a second stage behind its first stage could displace another stage on a new placement; the second stages are now taken out and put back behind their first stages
     - stitch failed in the first trials of the final grid, passes here
   * - hand-off port comparison stopped
     - the reset exception now names the synchronizer stages, which a view placed alone in a wrapper does not have; such commands are left out of the comparison's constraints
     - ``make handoff`` failed in run clean-1, passes here
   * - one loose patch on TopMetal1 and 291 antenna faults
     - seen once, in a trial layout of the stitch change before the final grid; the router did not close one patch near (2045, 307) um and skipped its antenna step; not seen on any later layout, and the finish stage fails on any such fault, so it cannot pass unseen
     - 1 and 291 in that trial, 0 here

DRC with the kit's extra rules
------------------------------

``make drc-extra`` ran the sign-off's DRC check with the kit's extra rules on the layout of this run, built again from the same commit in the project's folder with the same DEF to the byte.
It passed with 0 violations in 7,371 s, most of it the latch-up rules on one core (``signoff_drc_extra.txt``).

Not checked
-----------

The SRAMs are black boxes to DRC and LVS, as the kit delivers them.
The density rules were not run.
Equivalence and the RTL check compare with ``scan_en`` and ``test_mode`` at 0; the scan chains are covered by ``make scan-shift``.
