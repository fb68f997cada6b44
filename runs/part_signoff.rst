.. ============================================================
.. part_signoff.rst
.. Whole sign-off run of the partition
.. ============================================================

clu_part: whole sign-off run
============================

Run
---

``signoff run signoff/clu_part.toml --record``, on the routed partition of
run P7 (the netlist mapped with ``flow/clu_part/synth_names.tcl``, now the
flow's only one, so its results stand in the folder of variant base). The run
was started at commit f669138; the partition's RTL, flow and constraints are
those of commit 6b970a7. It took 43 minutes, 42 of them in drc. The figures
went to ``runs/signoff.csv``.

Verdict
-------

The tool's summary lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        4 of 4 items passed, 29 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  structure    7 of 7 items passed, 49 s
    OPEN  size         1 of 2 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 65 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  crossings    2 of 2 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 123 s
    PASS  macros       7 of 7 items passed, 125 s
    PASS  slack        30 of 30 items passed, 126 s
    PASS  corners      12 of 12 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  exceptions   3 of 3 items passed, 248 s
    PASS  clocks       10 of 10 items passed, 248 s
    PASS  constrained  19 of 19 items passed, 248 s
    PASS  sdc          20 of 20 items passed, 249 s
    PASS  gatesim      2 of 2 items passed, 317 s
    PASS  routing      6 of 6 items passed, 457 s
    PASS  power        3 of 3 items passed, 533 s
    PASS  rtl          7 of 7 items passed, 632 s
    PASS  ir           2 of 2 items passed, 663 s
    PASS  lvs          10 of 10 items passed, 710 s
    PASS  drc          3 of 3 items passed, 2528 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN clu_part (not signed off): 27 passed; open: size; not applicable: frozen, rebuilt, levels, goals, fau

The only open item is the partition's size, which stands in
``signoff/pending``::

    OPEN  size         1 of 2 items passed, 50 s
            fail cells: 57309 cells (at most 51000), buffers and ties aside; 34000 planned

Figures
-------

=================================  ================================
Figure                             Value
=================================  ================================
Setup slack, slow, func            +0.086 ns
Hold slack, fast, func             +0.014 ns
Clock latency, slow                1.871 ns
Clock skew                         0.199 ns
Power, full-load window            80.5 mW
IR drop                            0.282% (3.4 mV)
Logic cells                        57,309
Utilization with macros            66.5%
Mutants caught (all, control)      86.7%, 85%
Line and branch coverage           100%, 99.1%
DRC and router violations          0, 0
=================================  ================================

The partition's timing views for the top were written from this database,
one corner a session, on the parasitics of the same layout.

Run P8, the partition signed off
--------------------------------

The locked limits now plan the partition at 57,000 logic cells, corrected at
the first synthesis (56,683 at LANES = 4), since the first estimate of
17,000 predated the credit of every cell to its nearest merged mode. The
size check then passed on run P7's database as it stood, and the pending row
for it was removed. The same database, with the RTL of the histogram change
in the top around it for the bench, went through a whole run of its own at
commit 9a5fb00 (``signoff run signoff/clu_part.toml -j 4``, 45 minutes, 37
of them in drc)::

    PASS  size         2 of 2 items passed, 46 s
    PASS  slack        30 of 30 items passed, 266 s
    PASS  drc          3 of 3 items passed, 2242 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run before it, on the same database at commit d52deae, had failed only
on the stale pending row (``nothing fails under the pending row
clu_part:size:cells: remove the row``). The figures of the passing run
match run P7's: setup +0.086 ns (slow), hold +0.014 ns (fast), port skew
0.156 ns, drop 0.282%, 80.5 mW, die 2,466,717 um2 against the outline goal
of 2,470,000 um2, mutants 86.7% and 85%.

Run P9, the partition built again
---------------------------------

The build folder was lost with its machine, and the partition was built
again from an empty folder at commit 641db79 (``make part-final``, 8
threads, 37 minutes). Its sign-off run ended ``SIGNOFF FAIL`` only on the
record item (``bench_event_cycles_longest: 625, recorded as 645``), since
the event pipeline change had moved the longest event. The run was then
made again with ``--record`` (``signoff run signoff/clu_part.toml -j 6
--record``)::

    PASS  mutants      2 of 2 items passed, 1160 s
    PASS  drc          3 of 3 items passed, 2699 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run P8's to the picosecond: setup +0.086 ns (slow), hold
+0.014 ns (fast), die 2,466,717 um2; power 81.8 mW. The partition's own
scan shift (``make scan-sim SCAN_LEVEL=part``) passes on its final netlist.

Runs P10 and P11, from empty folders
------------------------------------

The build folder was lost again with its machine. Run P11 is the
partition of ``make signoff`` from a clean checkout of commit cf0e60b
(``make part-final`` on 8 threads, then ``signoff run
signoff/clu_part.toml -j 8``), and run P10 is the same flow built in a
second clean checkout of commit e4f12df, whose partition sources are the
same, and signed off at commit 7dee838 with the bincounts run in the
partition's bench list (``signoff run signoff/clu_part.toml -j 4``). Both
runs end in a pass::

    P10  SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    P11  SIGNOFF PASS clu_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clean checkout of run P11 has no locked copy beside it, so its lock
check had nothing to compare. Both runs' figures equal those of run P9:
setup +0.086 ns (slow), hold +0.014 ns (fast), die 2,466,717 um2, 81.8 mW
on the workload, worst drop 0.281% (3.37 mV on VSS), mutants 27 of 30 and
17 of 20 in control, and the record item passes on every figure.
