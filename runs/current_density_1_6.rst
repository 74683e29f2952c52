Run current-density-1.6: the rails of release 1.6 judged apart from the current file
=====================================================================================

Run release-1.6 ended with one own check failing: ``make r16-current-density`` read 0.265 mA, 1.06 of the kit's 1 mA per um, in a 0.25 um Metal1 segment of VSS at (1628.01, 548.31), in the channel of domain 6's pair.
The check judged every segment of the sign-off's current file (``ir/VSS.current.csv``) at the width of the layout's narrowest shape that holds both of its ends.
This run read the same sign-off files of run release-1.6 again, with the layout and the sign-off untouched.

The place, side by side
-----------------------

The layout has an unbroken VSS follow-pin rail there, and a buffer whose VSS pin has a finger on it.

.. code-block:: text

   DEF, special net VSS       NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 548100 ) ( 2297760 548100 )
                              rail 0.44 um wide at y = 548.10 um, from x = 10.08 to 2297.76 um
   DEF, components            - rebuffer12243 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1627200 548100 ) N ;
   cell LEF, sg13g2_buf_1     PIN VSS  RECT 0 -0.22 1.92 0.22  (its own rail)
                                       RECT 0.765 -0.22 1.015 1.07  (finger: x 1627.965 to 1628.215, y 547.88 to 549.17)

The current file has no rail segment from x = 1627.965 to 1628.290 um.
It takes the rail's current into a node in the middle of the finger, and almost nothing leaves that node (currents in mA at the virus's own power, before the factor of 1.25):

.. code-block:: text

   Metal1 (1626.430, 548.100) - (1627.965, 548.100)   0.2117   rail
   Metal1 (1627.965, 548.100) - (1628.055, 548.525)   0.2117   into the finger, judged at 0.25 um
   Metal1 (1628.055, 548.525) - (1628.215, 547.605)   0.0016
   Metal1 (1628.215, 547.605) - (1628.290, 548.100)   0.0016
   Metal1 (1628.290, 548.100) - (1629.975, 548.100)   0.0016   rail

No other segment of the file touches the node at (1628.055, 548.525), and the buffer draws 0.1 nW, so 0.21 mA enters that node and does not leave it in the file.
The voltage file shows a step of 0.235 mV over 1.4 um of rail there (5.123 mV at the filler at x = 1626.72 um, 4.888 mV at the buffer and at every cell to x = 1637.22 um), where 0.21 mA in 0.44 um of Metal1 would drop 0.09 mV.

The file as a whole
-------------------

``scripts/current_density.py`` now sums the file's currents at every node, with whichever directions bring them closest to zero, since the file gives no direction.
At the virus's power times 1.25, 40,275 nodes of VDD and 40,628 of VSS on Metal1 stay more than 0.02 mA off balance, the worst by 0.268 mA and 0.351 mA; a cell injects at most a few microamperes.
On the rail at y = 548.10 um the file's currents jump from segment to segment with no via between them (0.008, 0.289, 0.023 and 0.251 mA on four neighbouring pieces near x = 1592 um).
Metal4's unbalanced nodes (608 and 460) are macro pins, and TopMetal1's (9 and 18) are the six feed points, where current enters from outside the file.
The via arrays balance: at the trunk's stack at (1136.38, 1379.70) the Via1 array's 0.2134 mA equals the rail's 0.1922 mA and 0.0212 mA on its two sides.
So the file leaves out connections on Metal1, most likely those by which the analysis joins each cell's pin to its rail, and its Metal1 currents are not a flow that can be judged segment by segment.
The sign-off's IR drop rests on the same analysis; the rail model's own drop along the rails stays under its worst figure (below).

The fix
-------

The follow-pin rails are now judged by ``scripts/rail_current.py``, a model of each Metal1 rail of the DEF between its Via1 stacks.
Each rail is a resistor line of 0.135 ohm per square (the technology LEF's value), each stack is held at the voltage of the nearest cell on its rail in the sign-off's voltage file, and each cell's power from the sign-off's power analysis enters the rail at the cell's middle.
Every rail with cells has a stack within 10 um of a cell, the rails take every cell's current, and the model also gives the voltage along each rail.
``current_density.py --by-rail-model Metal1`` still reports the file's Metal1 figure but no longer judges it, and judges every other layer and every via array from the file as before.
``make rail-current-bad`` runs the model at three times the virus's power and requires a failure.

.. list-table:: Release 1.6's supply grid at 1.25 times the virus's own power (124.5 mW), run current-density-1.6
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - before (run release-1.6)
     - after
   * - Metal1, VDD
     - 0.832 of the limit in a 0.26 um cell pin (file)
     - 0.471, 0.207 mA in the 0.44 um rail at (1422.28, 740.88) (rail model)
   * - Metal1, VSS
     - 1.058 in a 0.25 um cell pin at (1628.01, 548.31) (file)
     - 0.270, 0.119 mA at (1233.28, 563.22) (rail model)
   * - Metal4, Metal5, TopMetal1
     - at most 0.232 (Metal5 stripe)
     - the same
   * - vias
     - at most 0.144 per cut (Via1 to Via4 under the VDD trunk)
     - the same
   * - largest drop along a rail
     - not measured
     - VDD 16.32 mV (1.36%) at (1549.66, 672.84), VSS 11.33 mV (0.94%), both under the sign-off's worst of 14.05 mV times 1.25

The model's rail currents are lower than the file's rail segments (VSS up to 0.36 mA in the file), whose values are not a consistent flow.
The model leaves out two things: a cell draws its current along its own width rather than at its middle, and the stacks take the voltages of the nearest cells, up to 10 um away, instead of their own.
Neither was measured.
The row ``release_1.6_current_density`` is taken out of ``signoff/pending``.
