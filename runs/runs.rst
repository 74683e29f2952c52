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

Overflow and DRC come with global and detailed routing, which these runs did not reach.
The area column gives the synthesized area with macros for the depth trial and the die area for the placements.
