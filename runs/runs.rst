Runs
====

Every run that decided something is listed here, newest last, with the record that explains it.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty, and hold at the fast corner with 0.05 ns, both before the clock tree and before hold repair.
A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - depth trial
     - before ``75dbbc0``
     - synthesis at ``HEAD_DEPTH`` 1, 2, 3
     - 
     - 
     - 
     - 
     - 
     - 2,121,761 / 2,260,214 / 2,447,240
     - ``head_depth.rst``
   * - place-d2
     - before ``75dbbc0``
     - global placement, depth 2
     - +0.116
     - 0
     - -0.267
     - 
     - 
     - die 4,586,767
     - ``place_depth2.rst``
   * - place-d1
     - ``572ad81``
     - global placement, depth 1
     - -0.171
     - -0.171
     - -0.267
     - 
     - 
     - die 4,295,106
     - ``place_depth1.rst``
   * - place-d1-flush
     - ``038d2c1``
     - global placement, depth 1
     - +0.578
     - 0
     - -0.267
     - 
     - 
     - die 4,295,106
     - ``place_depth1.rst``

   * - full-1
     - ``5682aeb``
     - GDS, whole sign-off
     - +0.793
     - 0
     - +0.063
     - 13 edges, 1 track each
     - 0 router violations
     - die 4,295,106
     - ``full_pass_1.rst``
   * - full-1 timing
     - ``351779d``
     - sign-off timing on the full-1 layout, every mode
     - +0.595
     - 0
     - +0.047
     - 
     - 
     - 
     - ``full_pass_1.rst``

   * - full-2
     - ``351779d``
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.137
     - 0
     - +0.047
     - 6 edges, 1 track each
     - 0
     - die 4,295,106
     - ``full_pass_2.rst``

Overflow and DRC come with global and detailed routing, which the placement runs did not reach.
For full-1 the WNS and hold columns are the flow's own report after detailed routing, and the second row gives the sign-off figures. For full-2 they are the sign-off figures.
The area column gives the synthesized area with macros for the depth trial and the die area for the placements.
