Power of both workloads at three corners
========================================

``make power`` simulates the virus run (``+test=virus``) and the sustained run (``+test=sustained``) on the final netlist, over the window of full traffic from cycle 280 to cycle 2520 (2 us to 18 us), and reads both activity files into one run of the timer on the routed block.
The parasitics are extracted once and read for the typical corner, and with every capacitance scaled by 1.12 and 0.88 for the slow and fast corners.
Run power-corners was that command on the routed layout of commit ``e8dc839``, whose SRAM wrapper ties ``A_WEN`` and ``B_REN`` high (run record "SRAM access power"), and the checks below were seen to fail on it.
The results are those of run final-1, ``make signoff`` from a clean checkout of commit ``b8fbe1c`` with the final grid.

Annotation in run full-2
------------------------

In run full-2 the power script found 44,187 of the 44,456 nets of the layout in the activity files (99.4% of the pins), against every net in full-1, and the difference between the virus and the sustained run grew from 7.6 mW to 17.0 mW.
The activity files that full-2 used had been simulated on the netlist of full-1.
They match every one of the 44,471 nets of the full-1 layout, while 269 nets of the full-2 layout, with 975 pins, are absent from them and 284 simulated nets are absent from the layout.
The absent nets are those that repair and remapping numbered afresh (190 ``netN``, the rest ``_N_`` nets of remapped logic).

The 99.4% also hid the larger fault.
Repair and the clock tree number their nets in the order of each run, so 6,221 of the 44,187 names found belong to nets whose connections differ between the two layouts, and those pins took the activity of another net.
The enables of the SRAMs are among them: in full-2 ``net17344`` drives ``A_MEN`` of ``g_domain[0].u_domain.u_sram_high.u_macro``, a different net in full-1.
The SRAM power of the virus moved from 34.7 mW to 39.6 mW with no change to the design, while the sign-off's own power check gave 85.1 mW in both runs.
The names themselves were read correctly: the layout escapes the brackets of the flattened names and the simulator escapes the brackets and the dots, and both are compared without the escapes.

The script now requires that the activity of each run and the layout hold exactly the same nets.
Otherwise it lists every net that is missing on either side, with its pin count and the reason, in ``RUN.unmatched.tsv``, and fails before the timer starts.
The timer lists every pin that it leaves without activity, and the script fails on any such pin.
In run final-1 both runs annotate all 154,502 pins from 45,380 nets, so no pin is left without activity.

Checks
------

The script fails (exit 1) when a pin has no activity, when an SRAM draws less internal power than its writes and reads at the Liberty's access energy, or when the virus does not draw more than the sustained run at each corner.
Each of these was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - activity files swapped (``make power-bad``)
     - ``FAIL virus draws 117.247 mW at typ_1p20V_25C, not more than sustained at 127.763 mW``, and likewise at the slow and fast corners
   * - virus activity with the nets ending in 1, 4 or 7 of ``netN`` renamed (``make power-bad``)
     - ``FAIL virus: 3275 layout nets with 14029 pins have no activity and 3275 simulated nets are not in the layout``
   * - virus activity with ``A_WEN`` and ``B_REN`` of ``g_domain[0].u_domain.u_sram_high.u_macro`` following the enables, as in the old wrapper (run once by hand)
     - ``FAIL virus typ_1p20V_25C g_domain[0].u_domain.u_sram_high.u_macro: 2.235 mW internal power against 4.162 mW of writes and reads at the Liberty's energy``, and likewise at the slow and fast corners
   * - the timer given pin activity without one SRAM and its tie cells (run once by hand)
     - 584 pins listed as unannotated

Results
-------

``make power`` wrote ``build/power/power.tsv``, ``power.rst`` and ``macros.tsv``, and ended with ``PASS every pin annotated, every SRAM access at its full energy, virus draws more than sustained at typ_1p20V_25C, slow_1p08V_125C, fast_1p32V_m40C``.
The groups are the timer's: the registers include their clock pins, and the clock network holds the clock buffers and gates.
Each group gives internal and switching power, and leakage is shown apart.

.. list-table:: Run final-1, final routed block (mW)
   :header-rows: 1

   * - corner
     - run
     - SRAMs
     - clock network
     - registers
     - other logic
     - leakage
     - total
   * - typical (1.20 V, 25 C)
     - ``+test=virus``
     - 70.2
     - 18.9
     - 32.9
     - 7.2
     - 0.014
     - 129.2
   * - typical (1.20 V, 25 C)
     - ``+test=sustained``
     - 69.7
     - 18.9
     - 26.3
     - 3.6
     - 0.014
     - 118.4
   * - slow (1.08 V, 125 C)
     - ``+test=virus``
     - 59.3
     - 15.0
     - 27.7
     - 6.0
     - 0.045
     - 108.1
   * - slow (1.08 V, 125 C)
     - ``+test=sustained``
     - 59.0
     - 15.0
     - 21.5
     - 3.0
     - 0.046
     - 98.5
   * - fast (1.32 V, −40 C)
     - ``+test=virus``
     - 89.9
     - 23.5
     - 39.7
     - 8.6
     - 0.024
     - 161.6
   * - fast (1.32 V, −40 C)
     - ``+test=sustained``
     - 88.9
     - 23.5
     - 31.7
     - 4.2
     - 0.024
     - 148.3

Each SRAM counts 70.0 million writes and 70.0 million reads per second in both runs, which is 4.162 mW at the typical Liberty's energy, 3.497 mW at the slow and 5.270 mW at the fast corner.
The analysis gives 4.34 mW to 4.43 mW per macro under the virus at the typical corner.
The virus draws 10.8 mW more than the sustained run at the typical corner, 6.6 mW of it in the registers, 3.7 mW in the other logic and 0.5 mW in the SRAMs' data pins, while the clock network is the same in both.

The earlier script used the extracted parasitics in memory, and on the layout of run power-corners it gave the virus 120.2 mW with 7.3 mW of switching power and 15.3 mW in the clock network.
Read back from the written SPEF, the parasitics gave 14.8 mW of switching power and 18.1 mW in the clock network there, near the 14.0 mW and 17.6 mW of the sign-off's own check, which also reads a SPEF.

Not checked
-----------

The SRAM figures rest on the kit's Liberty, which gives one scalar energy per access with no dependence on data, address or load, so they are estimates.
At the fast corner the SRAM's view is characterized at −55 C and stands in for −40 C.
The slow and fast parasitics are the typical extraction with its capacitance scaled, not extractions of their own.
Glitch power is not counted, because the activity comes from a simulation without cell delays.
