Placement at depth 1
====================

At ``HEAD_DEPTH`` 1 the outline shrank to a die of 2536.32 by 1693.44 um and a core of 2516.16 by 1670.76 um (4.204 mm2), 53.0% utilized at the start of placement with 7,314 scan flip-flops and 16 macros.

The first run (commit ``572ad81``) missed setup at the slow corner by 0.171 ns on one path:

::

   -0.171  20 cells  1699 um  u_mbist.flush -> g_domain[6].u_domain.u_queue.domain_idle
    0.252  18 cells  1978 um  u_mbist.flush -> g_domain[6].u_domain.u_queue.unread[8]
    0.438  42 cells  1753 um  g_domain[3].u_domain.u_accumulator.start_time[0] -> g_domain[3].u_domain.u_queue.write_address[3]

The memory-test sequencer sits in the centre and its flush pulse fanned out unregistered to every slice, where it cleared the queue and fed ``domain_idle`` through the queue's next-state logic, 1.7 to 2 mm away.
The flush cycle is not visible at the ports, since the request crosses from ``tck``, so each slice now registers the pulse (``slice_mbist_flush``), and the sequencer waits one cycle more before it reads ``domain_idle``.
Event cancellation in the realignment unit still takes the pulse as it leaves the sequencer.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
     - instances
   * - place-d1, ``572ad81``
     - -0.171
     - -0.171
     - -0.267
     - -91.4
     - 39,516
   * - place-d1-flush, ``038d2c1``
     - +0.578
     - 0
     - -0.267
     - -87.9
     - 39,848

All ten bench runs passed on the changed RTL, in the sign-off bench check and in the simulator.
The target of this stage, placed setup within 5% of the period (no worse than -0.36 ns), is met with margin.
The clocks are ideal here, and the tree, hold repair and routing have not run, so these figures say nothing yet about the routed block.
