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

Every check of the sign-off that had finished when this record was written passed, slack in every mode and corner and crossings included (``signoff_full2.txt``).
