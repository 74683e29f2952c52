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
