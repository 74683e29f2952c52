First placement at depth 2
==========================

The first full-size placement ran at the RTL's first default depth of 2, before the depth trial had set it, on the floorplan of the plan: a 3:2 outline at 53% core utilization with macros, two macro columns of four SRAM pairs, 120 um strips west and east, and pins by side.

The die came to 2620.80 by 1750.14 um with the core at 2600.64 by 1727.46 um.
After timing-driven global placement and electrical repair, setup at the slow corner closed with 0.116 ns to spare.

::

   0.116  37 cells  1952 um  g_domain[7].u_domain.u_accumulator.start_time[4] -> g_domain[7].u_domain.u_queue.write_address[7]
   0.426  35 cells  2030 um  g_domain[3].u_domain.u_accumulator.slice_payload[41] -> g_domain[3].u_domain.u_queue.write_address[7]
   0.448   3 cells   432 um  g_domain[1].u_domain.u_sram_low.u_macro/B_DOUT[8] -> g_domain[1].u_domain.u_queue.capture[8]

The worst paths run from the accumulator, which the placer pulled toward the north pins, to the write address register at the macro pins of the far channel.
The SRAM read path (clock to ``B_DOUT`` into the capture register) came third with 0.45 ns.
Fast-corner hold before repair was -0.267 ns (TNS -94.8 ns), all on the flop-driven SRAM inputs, as the plan expects.

Two more placement seeds gave +0.168 and +0.309 ns.
The depth trial then set the depth to 1, so this layout was not kept.
