Release 1.0
===========

Release 1.0 is commit ``a5565e8``, the commit that holds the figures of run final-1 in ``signoff.csv``.
``make release`` ran in a fresh clone of that commit, beside the lock of the limits, with an empty ``build/``.
It rebuilt the block to GDS, ran every own check and the first grid's IR run, and ran ``signoff run --release``.
The sign-off ended with ``SIGNOFF PASS crumhorn_tmu: 30 passed``, with the lock compared and every recorded figure within the record, and nothing pending (the project has no ``signoff/pending``).
Every own check passed and make exited with 0.
The verdict lines are in ``signoff_release1.txt``.

The layout of the release is the layout of run final-1 to the byte: both DEFs and the one in the project's own build folder, from which ``make drc-extra`` runs the kit's extra DRC rules, have the same hash.
A release of over 10,000 cells leaves those rules out, as the verdict notes, and they run apart.

The commits after the release change documents and records only.

Hashes
------

The layout of release 1.0, as ``make finish`` rebuilds it from the frozen files, has these hashes, which ``eco/release_1.0.sha256`` holds for the ECO and for ``make release-1.0-hashes``:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``crumhorn_tmu.def``
     - ``46b31148643037afb4d3d97a6b7c6fd0498e57d4217872312816d930de72e500``
   * - ``crumhorn_tmu.gds``, dates of writing zeroed
     - ``4fe6dd9863e2ad921a22bf7d9b4fb810f40b8ebf114825290b686b77514a731c``

The GDS stream carries the time at which it was written in its library and structure records, so the GDS is compared with those dates zeroed (``scripts/layout_hash.py``).
The release run's GDS, the project build's and a second clean clone's differ in their plain SHA-256 and agree in this one.
In run release-1.1 the fresh clone rebuilt both to these hashes before the ECO started.

