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
changed after the freeze. It was met after the freeze (see below).

The partition's 57,309 logic cells exceed the 51,000 that its size check
allows (1.5 times the planned 34,000). The nearest-mode credit of review case
S2 needs 32 distance units in each partition to keep the event rate at
LANES = 4. It stands in ``signoff/pending`` as ``clu_part:size:cells``.

Changes after the freeze
------------------------

Histogram read in two stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: the top's worst setup paths in runs T7 and T12 are the histogram's
reads. One cycle carried a beat's one-hot select from the binner to all 48
entries, through a 48-way AND-OR tree of 36 bits, and through the forwarding
compare into the read registers, across x = 700 to 2,200 um of the spine.
The routed estimate of run T12's database, routed afresh without its antenna
diodes, reads (slow corner)::

  u_coarse_hist/g_coarse[13].write_second -> u_coarse_hist/read_peak[9]   -0.125 ns
  u_binner/bin_coarse_hit[85]             -> u_coarse_hist/read_peak[17]  -0.008 ns

and the diodes' incremental routing takes the first to -0.979 ns.

Change: ``coarse_hist`` reads in a group stage, in which each of the four
groups of 12 entries registers its own AND-OR result, and a merge stage that
combines the four groups. The forwarding compares are made a cycle early and
registered. The merge stage takes an entry written in its own cycle from the
write stage's data, as before, and one written in the cycle before from a
copy of that data held for one cycle, which the group read missed. A group
read in the cycle that empties the bank is dropped. The histogram's update
takes one cycle more, so a seed bank is loaded one cycle later, and the
histogram grows by about 550 flip-flops.

Result: every bench run passes. The workload's longest event took 646
cycles against 645 before (mean 581 both), since an event's histogram ends
one cycle later.

Event pipeline
~~~~~~~~~~~~~~

The goal on the longest workload event (at most 640 cycles for any cell order)
failed at 645 cycles, so the top's event pipeline was changed. Probes in a
scratch copy of the frozen RTL showed that the partitions were busy for 615
cycles of that interval, within the old budget, while the partition that the
merge waited on skipped 115 reads for port B writes. For the other 30 cycles
they stood idle before the next event could start. That event had begun
loading only when the event two before gave ``ev_done``, and its seeds came 33
cycles after its last beat, so after a short event its load and seed selection
were no longer hidden.

The event controller now frees a half once every partition has begun its
credit records, which follow the last read of the sweep, 18 cycles before
``ev_done`` (commit 4298aea). Seed selection sorts every slice's four highest
sums in one turn of the histogram ring instead of two, so that an event can
start 22 cycles after its last beat instead of 34 (commits eb9a199 and
6db041c). The results and the partition RTL are unchanged. The partition
protocol in the interface document (section 6.1) and the event budget in the
specification (section 5.3) follow the change. The budget now covers the
whole interval and totals 640 cycles at worst, with no margin. The
backpressure run also stops the link for 80 cycles once an event's second-last
cluster record is next (commit 02d0587), because with the new timing its
random stalls no longer made the sort's end record wait for the transmitter.

The figures of the workload run (``make sim``) are given in the following
table.

=======================  ================  ==================  ==================
Figure                   Frozen RTL        Half freed early    Both changes
=======================  ================  ==================  ==================
event_cycles             581               571                 570
event_cycles_longest     645               633                 625
full_load_start_ns       28,420            not taken           27,904
full_load_end_ns         30,552            not taken           30,036
=======================  ================  ==================  ==================

The sign-off function checks (``signoff run signoff/clu_top.toml --only
lock,design,bench,coverage,mutants``) on the frozen RTL and on commit 02d0587
gave the figures in the following table. The four missed lines and the four
surviving mutants are the same as before. The goals check was not among the
checks run, so the goal itself was not judged there. The bench figure of 625
cycles stands under its bar of 640.

=======================  ========================  ========================
Check                    Frozen RTL                Commit 02d0587
=======================  ========================  ========================
bench items              16 of 16                  16 of 16
lines                    1,220 of 1,224 (99.67%)   1,209 of 1,213 (99.67%)
branches                 502 of 510 (98.43%)       495 of 502 (98.61%)
mutants, all             27 of 30                  27 of 30
mutants, control         19 of 20                  19 of 20
=======================  ========================  ========================

Ring select from the scan register
----------------------------------

Reason: the slack item of run T17's sign-off read -0.309 ns of setup at
the slow corner on 47 endpoints, from ``u_seed_select/ring_rotate`` to the
histogram's ring entries (``u_coarse_hist/ring_valid[31]`` the worst,
TNS -5.38 ns). The entries chose between loading and turning on
``ring_load``, which combines four signals (the histogram's due flag, its
drop, the flush and seed_select's ``ring_free``, itself made from two
registers) before it fans out to the 1,200 ring flops across the spine.

Change: the entries now choose on ``ring_rotate``, which is seed_select's
scan register itself, so the wide select starts at a register. The ring's
clock still runs only on ``ring_load | ring_rotate``. Whenever that clock
runs, both selects give the same next state, because ``ring_load`` holds
``ring_free``, which is low whenever ``ring_rotate`` is high.
``make ring-select-proof`` proves with Yosys's SAT solver that the two are
never high together, on the real ``coarse_hist`` and ``seed_select`` joined as
in ``clu_top`` with every flop free, and it checks that the same proof
finds a counterexample once the histogram's ``ring_free`` is cut from
seed_select. In test mode the ring's clock runs in every cycle and an entry
with neither select now loads where it used to turn; scan capture of the
ring is the only behaviour that changes.

The sign-off function checks (``signoff run signoff/clu_top.toml --only
lock,design,bench,coverage,mutants -j 4``) on the change: bench 16 of 16,
lines 1,269 of 1,273 (99.69%), branches 500 of 507 (98.62%), mutants 27 of
30 and control 19 of 20 with the same survivors (6, 16, 18, 28 and 95 in
control) as the draw of run T17, and the workload's figures unchanged
(event_cycles 570, event_cycles_longest 625).
