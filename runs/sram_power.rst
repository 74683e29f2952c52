SRAM access power
=================

In run full-2 the sign-off's power check gave each SRAM about 1.8 mW under the virus run, less than half of what its accesses draw.
The wrapper drove ``A_WEN`` from the same register as ``A_MEN``, and ``B_REN`` from the same register as ``B_MEN``.
Power analysis evaluates the Liberty's ``when`` conditions from the static probabilities of the pins as if they were independent, so the write state ``A_MEN & A_WEN & !A_REN`` on ``A_CLK`` was weighted by P², not P, and the read state ``B_MEN & !B_WEN & B_REN`` on ``B_CLK`` likewise.
With P close to one half, each access counted at about half its energy.

Commit ``e6e90cd`` ties ``A_WEN``, ``A_BIST_WEN``, ``B_REN`` and ``B_BIST_REN`` high, so the memory enable alone selects an access.
The sign-off's power check ran alone on the routed layout of commit ``e8dc839``, which carries that change, as run sram-tie:

::

   signoff run signoff/crumhorn_tmu.toml --only power --out build/signoff/power -j 4
   PASS  power        4 of 4 items passed, 145 s
   figures: power_mw=120.2

Check
-----

The access count comes from the enable registers of ``g_domain[0].u_domain.u_sram_high.u_macro`` in the sign-off's activity of the virus run.
Both runs have the same workload, over 19,883 ns with the reset and the drain included.

.. list-table::
   :header-rows: 1

   * - pin, activity file of the sign-off
     - full-2
     - sram-tie
   * - ``A_MEN`` (``u_queue.write_enable``), transitions per second and probability
     - 6.44e7, 0.4598
     - 6.44e7, 0.4598
   * - ``A_WEN``
     - 6.44e7, 0.4598
     - 0, 1
   * - ``B_MEN`` (``u_queue.read_enable``)
     - 1.29e8, 0.4598
     - 1.29e8, 0.4598
   * - ``B_REN``
     - 1.29e8, 0.4598
     - 0, 1

At 140 MHz a probability of 0.4598 is 64.37 million writes and 64.37 million reads per second.
At the typical Liberty's 33.45 pJ per write and 26.01 pJ per read, these draw 2.153 mW and 1.674 mW, or 3.827 mW per macro.
Counted at P², which is 0.2114, they gave 0.990 mW and 0.770 mW, or 1.760 mW.

.. list-table:: One macro, virus run, typical corner (mW)
   :header-rows: 1

   * - figure
     - full-2
     - sram-tie
   * - writes and reads at the Liberty's energy, from the enables
     - 3.827
     - 3.827
   * - writes and reads as counted with the enables independent
     - 1.760
     - 3.827
   * - clock energy of idle cycles, address and data pins
     - 0.040
     - 0.185
   * - ``power/instances.tsv``, internal power
     - 1.7997
     - 4.0124
   * - ``power/instances.tsv``, total
     - 1.7999
     - 4.0126

The lines of ``power/instances.tsv``, in W:

::

   full-2    g_domain[0].u_domain.u_sram_high.u_macro  RM_IHPSG13_2P_256x32_c2_bm_bist  0.0017997497925534844  0.0  1.594503942214942e-7  0.0017999092815443873
   sram-tie  g_domain[0].u_domain.u_sram_high.u_macro  RM_IHPSG13_2P_256x32_c2_bm_bist  0.004012423567473888   0.0  1.594503942214942e-7  0.004012582823634148

The idle and pin share grew because the address and data pins' ``when`` conditions (``(A_WEN | A_REN) & A_MEN`` and ``A_WEN & A_MEN``) are no longer squared either.
The other 15 macros give 4.0126 mW (``u_sram_high``) and 4.0965 mW to 4.1057 mW (``u_sram_low``, which also drives the read data).

Whole block
-----------

.. list-table:: Sign-off power check, virus run, typical corner (mW)
   :header-rows: 1

   * - figure
     - full-2
     - sram-tie
   * - 16 SRAMs
     - 29.48
     - 64.89
   * - clock network
     - 17.77
     - 17.59
   * - registers
     - 31.37
     - 31.22
   * - other logic
     - 6.52
     - 6.50
   * - total
     - 85.13
     - 120.20

Only the SRAMs moved, by 35.4 mW, which is 16 × (4.06 − 1.84) mW.
The sign-off's check runs the virus only.
``make power`` on the same layout (run power-corners, run record "Power of both workloads at three corners") gives both workloads over the window of full traffic (cycles 280 to 2520), where each enable is high in half of the cycles.
There each macro counts 70.0 million writes and reads per second, 4.162 mW at the Liberty's energy, and the analysis gives 4.34 mW to 4.43 mW under the virus and 4.34 mW to 4.37 mW under the sustained run.
The 16 SRAMs draw 70.2 mW and 69.7 mW at the typical corner, against 66.6 mW estimated in the specification for one write and one read every two cycles.

Not checked
-----------

The access energies are the kit's Liberty values, one scalar per operation with no dependence on data, address or load, so the SRAM figures are estimates.
The IR check and the rest of the sign-off did not run on this layout in this run.
