Second pass to GDS
==================

The flow was rebuilt from synthesis at commit ``351779d``, whose constraints bound the reset inputs from the pin and list the clock-domain crossings, and the whole sign-off ran again on the new layout with ``--record``.
The new constraints changed the repairs slightly, so the layout differs from run full-1 in a few hundred cells.

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
     - full-2
   * - instances after routing
     - 42,785
     - 42,771
   * - hold repair cells (clock tree stage)
     - 1,038
     - 1,037
   * - setup WNS after detailed route, flow's own report (ns)
     - +0.793
     - +0.789
   * - hold WNS after detailed route, flow's own report (ns)
     - +0.063
     - +0.065
   * - clk insertion, slow corner (ns)
     - 2.131
     - 2.122
   * - clk skew, slow and fast corner (ns)
     - 0.381 and 0.154
     - 0.372 and 0.161
   * - signal wire (m)
     - 3.12
     - 3.12
   * - power of the virus and of the sustained run, ``make power`` (mW)
     - 84.8 and 77.2
     - 89.4 and 72.4

The two power analyses differ by more than the layouts do.
In full-2 the activity files matched 44,187 of the 44,456 nets of the layout (99.4% of the pins), against every pin in full-1, and the sign-off's own power of the virus run is 85.1 mW in both, so the split between the two workloads carries an uncertainty of a few milliwatts.
The virus stays above the sustained run in both.

The whole sign-off passed: 29 checks, with frozen, rebuilt, levels and faults not applicable and record written for the first time (``signoff_full2.txt``, ``signoff.csv``).

::

   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed, 6777 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS crumhorn_tmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, full-2
   * - setup slack, func and mbist, slow corner (ns)
     - +0.805
   * - setup slack, shift, slow corner (ns)
     - +0.137
   * - hold slack, fast corner, every mode (ns)
     - +0.047
   * - clock latency and skew at the registers on port paths (ns)
     - 1.954 and 0.278
   * - power of the virus run (mW)
     - 85.1
   * - IR drop, VDD and VSS (mV)
     - 9.37 and 9.34 (0.78%)
   * - placed cells, utilization of the core
     - 42,755, 56.1%

The worst setup path moved into shift mode: the reset tree that ``rst_n`` drives through the test-mode bypass now leaves +0.137 ns under its one-period bound, against +0.595 ns on the full-1 layout, because the flow repairs only the func mode and the tree is placed anew.
The own checks ran on the same layout and passed: ``make clock-tree``, ``scan-shift`` and ``scan-shift-bad``, ``xcheck`` and ``xcheck-bad``, ``power`` and ``power-bad``, and ``ir-maps`` with ``ir-maps-bad`` on the voltage files of this run.
The sign-off and the own checks were started one by one on this build, not as one ``make signoff``.

Worst paths
-----------

The tables come from the sign-off's timing reports of this run (``scripts/worst_paths.py``), read again after the run.
The setup paths of ``func`` and ``mbist`` are the same: the period accumulation of a domain (``slice_payload`` to ``start_time``, the 56-bit sum of start time and period) and the match input register (``match_valid`` to ``u_realign.match_named``), which the placer had pulled away from the west pins.
The hold paths end at the SRAM data inputs behind their delay cells, and at a vector input register.

.. list-table:: Five worst setup paths, func, slow corner, run full-2
   :header-rows: 1

   * - mode
     - start
     - end
     - check
     - slack (ns)
   * - func
     - ``g_domain[3].u_domain.u_accumulator.slice_payload[46]$_DFF_PP0_``
     - ``g_domain[3].u_domain.u_accumulator.start_time[37]$_DFF_PP0_``
     - setup
     - +0.805
   * - func
     - ``g_domain[3].u_domain.u_accumulator.slice_payload[46]$_DFF_PP0_``
     - ``g_domain[3].u_domain.u_accumulator.start_time[38]$_DFF_PP0_``
     - setup
     - +0.828
   * - func
     - ``match_valid``
     - ``u_realign.match_named[0]$_DFF_PP0_``
     - setup
     - +0.834
   * - func
     - ``match_valid``
     - ``u_realign.match_named[6]$_DFF_PP0_``
     - setup
     - +0.838
   * - func
     - ``g_domain[3].u_domain.u_accumulator.slice_payload[46]$_DFF_PP0_``
     - ``g_domain[3].u_domain.u_accumulator.start_time[36]$_DFF_PP0_``
     - setup
     - +0.843

.. list-table:: Five worst setup paths, mbist, slow corner, run full-2
   :header-rows: 1

   * - mode
     - start
     - end
     - check
     - slack (ns)
   * - mbist
     - ``g_domain[3].u_domain.u_accumulator.slice_payload[46]$_DFF_PP0_``
     - ``g_domain[3].u_domain.u_accumulator.start_time[37]$_DFF_PP0_``
     - setup
     - +0.805
   * - mbist
     - ``g_domain[3].u_domain.u_accumulator.slice_payload[46]$_DFF_PP0_``
     - ``g_domain[3].u_domain.u_accumulator.start_time[38]$_DFF_PP0_``
     - setup
     - +0.828
   * - mbist
     - ``match_valid``
     - ``u_realign.match_named[0]$_DFF_PP0_``
     - setup
     - +0.834
   * - mbist
     - ``match_valid``
     - ``u_realign.match_named[6]$_DFF_PP0_``
     - setup
     - +0.838
   * - mbist
     - ``g_domain[3].u_domain.u_accumulator.slice_payload[46]$_DFF_PP0_``
     - ``g_domain[3].u_domain.u_accumulator.start_time[36]$_DFF_PP0_``
     - setup
     - +0.843

.. list-table:: Five worst hold paths, func, fast corner, run full-2
   :header-rows: 1

   * - mode
     - start
     - end
     - check
     - slack (ns)
   * - func
     - ``g_domain[3].u_domain.u_queue.write_marker[55]$_DFF_PP0_``
     - ``g_domain[3].u_domain.u_sram_high.u_macro``
     - hold
     - +0.047
   * - func
     - ``g_domain[1].u_domain.u_queue.write_marker[3]$_DFF_PP0_``
     - ``g_domain[1].u_domain.u_sram_low.u_macro``
     - hold
     - +0.055
   * - func
     - ``g_domain[7].u_domain.u_queue.write_marker[33]$_DFF_PP0_``
     - ``g_domain[7].u_domain.u_sram_high.u_macro``
     - hold
     - +0.062
   * - func
     - ``g_domain[3].u_domain.u_queue.write_marker[17]$_DFF_PP0_``
     - ``g_domain[3].u_domain.u_sram_low.u_macro``
     - hold
     - +0.063
   * - func
     - ``vec_data[514]``
     - ``g_domain[6].u_domain.u_vector_in.port_word[34]$_DFF_PP0_``
     - hold
     - +0.064
