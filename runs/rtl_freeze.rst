.. ============================================================
.. rtl_freeze.rst
.. RTL freeze of both levels
.. ============================================================

RTL freeze
==========

The RTL of both levels is frozen as of commit c6a8e1e, the last commit that
changed ``rtl/``. From here on an RTL change needs a reason from a report, a
review case or a failing test, and names it in its commit message.

Basis
-----

The runs below were made on that RTL.

- The bench passes all 13 runs (``make sim``), among them rail_credits,
  which covers the last open review case (S4, a rail loss during credit
  collection) without an RTL change.
- The partition's whole sign-off run is OPEN on its size alone (run record
  part_signoff). Its netlist was proved equal to the RTL by output, register
  and macro input.
- The sign-off function checks run in CI on every change: lock, design,
  bench, coverage (at least 90% of lines and branches) and mutants.
- The top reached global routing with its netlist taken from this RTL
  (run record top_route).

Known misses on the frozen RTL
------------------------------

One workload event takes 645 cycles against the specification's 640 for any
cell order, while the mean is 581. The merge waits on the partition with the
most skipped reads. It stands in ``signoff/pending`` as
``event_cycles_longest``, and it is the reason on record should the merge be
changed after the freeze.

The partition's 57,309 logic cells exceed the 51,000 that its size check
allows (1.5 times the planned 34,000). The nearest-mode credit of review case
S2 needs 32 distance units in each partition to keep the event rate at
LANES = 4. It stands in ``signoff/pending`` as ``clu_part:size:cells``.
