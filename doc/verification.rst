Mutation survivors
==================

The sign-off's mutation check builds one netlist of the RTL in which every mutant sits behind a bit of a select word, and runs the bench on it with one bit set.
A mutant that no bench run catches survives.
Since release 1.0 one control mutant of ``tmu_mbist`` survives, number 104 in release 2.2's run, described by the sign-off as the value after ``if (request_sync && !tap_in_reset)`` stuck at 0 in the logic of ``u_mbist.withdrawn``.
It is an equivalent mutant: the sign-off's own netlist with it selected is proved equal to the same netlist with no mutant selected, at every output of the block.

The change
----------

In release 2.2's mutated netlist the select bit 104 gates one net of the next-state logic of ``withdrawn`` (register ``_1651_``, clock ``clk``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - net
     - function
     - role
   * - ``_1966_``
     - ``_1651_ | _0980_``
     - ``withdrawn``, or set by a request that falls while the test is busy
   * - ``_1906_``
     - ``_0981_ ? 0 : _1966_``
     - the value in IDLE, cleared when a request is accepted (``_0981_``)
   * - ``_2354_``
     - ``_1906_ & ~select[104]``
     - the mutation point
   * - ``_1933_``
     - ``state == IDLE ? _2354_ : _1966_``
     - the next value of ``withdrawn``

With bit 104 set, ``withdrawn`` is cleared in every IDLE cycle, whether a request is accepted or not, and also when a withdrawal would set it in IDLE.
Outside IDLE nothing changes.
The register is read only in DRAIN, and IDLE is left only through an accepted request, which clears ``withdrawn`` in both versions, so the difference can never reach DRAIN.
This is the same function as the RTL variant of ``tests/cases/mbist_withdrawn_idle.patch``.

Proof on the netlist
--------------------

``make mutant-104-proof`` runs ``scripts/mutant_netlist_proof.py`` on the mutants folder of a sign-off run (``MUTANTS_DIR``, by default that of ``make release-2.2``, ``build/signoff/release_r22/mutants``).
The netlist is never kept in the repository, so the target stops when the folder or its ``mutated.v``, ``boxes.v`` or ``mutants.csv`` is missing.
It also stops unless the mutant under ``MUTANT_NUMBER`` (104) still carries the description in ``MUTANT_CHANGE``, so a renumbered run is refused.

Two copies of ``mutated.v`` are written under ``build/mutant_netlist_proof/``, each with ``signoff_select`` replaced by a constant (no bit set, and bit 104 set).
Each copy is read by Yosys and flattened, and the two are compared cell by cell to find the cells that the select changes and the registers that those cells reach through logic alone (the mutated registers, here ``_1651_`` only).
The proof model then holds:

- The copy without a mutant, whole, with the macros and clock gates removed, so that their outputs are free in every step.
- The logic of the mutant copy, which reads the original's inputs, macro and clock gate outputs and registers, except for its own copy of each mutated register.
- One check for every output port, every input pin of every other register (data, clock and clear) and every input pin of every macro and clock gate, that the mutant copy drives the same value as the original.
- The assumption that each mutated register starts equal in both copies, with every other register free.

Every register steps on one common step, enabled by a free tick of its own clock net.
Each clock net gets its own tick (``clk``, ``tck`` and the 141 clock gate outputs, 144 with the falling edge of ``tck``), and the asynchronous clears act within the step.
The checks are proved with abc pdr under SymbiYosys, with a limit of ``MUTANT_NETLIST_SECONDS`` (1800 s), and anything but a pass fails the target.

The proof carries over to the block by induction over the clock edges of any real run that starts with the two copies equal, which includes the state after reset.
Before an edge, every register other than ``withdrawn`` holds the same value in both copies, and the macros have seen the same pins.
The mutant copy's logic then sees the original's values everywhere except at ``withdrawn``, so the checks give equal outputs, equal data, clock and clear at every other register and equal macro pins.
After the edge the registers agree again, and the macros, given the same pins, return the same data.
A real run is one of the model's runs, because the model lets any set of clock nets tick in a step and lets the macros and clock gates return anything, so the proof covers every real run.
The converse does not hold: a difference found in the model may need a tick that no clock gate can give, and must be confirmed in simulation before a bench case is written from it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - command
     - netlist
     - result
   * - ``make mutant-104-proof``
     - release 2.2's ``mutated.v``, mutant 104 against none
     - proved, 2,699 checks, 1 mutated register, 73 s
   * - ``make mutant-104-proof``, run release-1.6
     - release 1.6's ``mutated.v``, the same mutant under the same number
     - proved, 2,798 checks, 1 mutated register, 67 s
   * - ``make mutant-104-proof``, run release-2.3
     - release 2.3's ``mutated.v``, the same mutant under the same number
     - proved, 2,798 checks, 1 mutated register, 75 s
   * - ``make mutant-104-proof-bad``
     - the same netlist, where bit 104 also stops ``withdrawn`` from taking a withdrawal outside IDLE (``tests/cases/drop_withdrawal.py``)
     - refuted in 8 s, the next values of ``_1645_`` (the 3-bit state), ``_1638_`` and ``_1644_`` (16 bits) differ at step 1

Yosys drops every check whose two sides are the same logic, so four checks reach the prover, on the next values of the registers that depend on ``withdrawn`` (``_1645_``, ``_1638_``, ``_1644_`` and ``_1360_``).
As a cross-check, the same script proves mutant 92, which the sign-off settles as equivalent, in 8 s, and refutes mutant 108, which the bench catches, in 9 s.
The machine's equivalence checker did not decide the same pair of netlists (``tools/README.rst``).

RTL variant
-----------

``make mutant-proof`` proves ``tmu_mbist`` equal at every output to a copy patched with ``tests/cases/mbist_withdrawn_idle.patch``, which clears ``withdrawn`` in every IDLE cycle.
The patch is a reading of the sign-off's description, written before the mutated netlist was examined, so it is a proof about that variant and not about the mutant.
``make mutant-proof-bad`` refutes the variant of ``tests/cases/mbist_withdrawn_kept.patch``, in which an accepted request no longer clears ``withdrawn``.
