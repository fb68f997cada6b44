.. ============================================================
.. mutant_survivors.rst
.. Why the surviving mutants escape the bench
.. ============================================================

Surviving mutants
=================

The sign-off command's mutants check draws 30 mutants over all modules and 20
in control logic, for the top and for the partition. The partition's check runs
the partition inside the top-level bench, with the bench list of
``designs/clu_part.json``. The runs in the following table were made with
``signoff run signoff/clu_top.toml --only lock,design,bench,coverage,mutants
-j 4`` and the same command on ``signoff/clu_part.toml``.

===============  ==================  ==============  ==============  ===============
Level            Commit              Bench list      Mutants caught  Control caught
===============  ==================  ==============  ==============  ===============
top, before      d52deae             12 runs         27 of 30        19 of 20
top, after       d07eb29             12 runs         27 of 30        19 of 20
partition,       d52deae's RTL,      workload        26 of 30        17 of 20
before           workload alone
partition,       d07eb29             workload,       27 of 30        17 of 20
after                                edges,
                                     sweep_writes
===============  ==================  ==============  ==============  ===============

The top's list after the change holds rail_credits in place of smoke. The
partition's survivors of run d52deae were run again by hand with that run's
mutated build through all 13 runs of the top-level bench. Survivor 26
(``part_ctrl.sv:223``, bin 8 of the event half read as bin 24) failed random,
edges and power, because a halo bin of local column 0 in slices 1 to 3 then
takes its occupancy from another row. It is caught by edges in the partition's
new list and is number 27 in the new draw. The new draw differs from the old
one in one mutant (``part_ctrl.sv:484`` out, ``lane.sv:154`` in), so the
partition's survivors carry new numbers.

Every survivor of run d07eb29, at both levels, was then run by hand with that
run's mutated builds through all 14 runs of the top-level bench, and passed
every one, as did the builds with no mutant switched on. For each, the mutated bit was traced
through the RTL to look for an input sequence that would change a cluster
record or a register. The reasons below come from that reading and from the
sequences listed, and are not proofs, so the survivors stay listed as a
weakness of the tests.

1 Top
=====

The top's survivors of run d07eb29 are given in the following table.

========  =====================  =========================================  ===========================
Mutant    Where                  Why no port-level test sees it             Sequences tried
========  =====================  =========================================  ===========================
5         mode_merge, line 202   Mode 3 (partition 0) would no longer be    modes (dense, far-apart
                                 beaten by mode 14 (partition 3). They      and tied modes), edges
                                 meet only in one merged group, which       (showers across every
                                 needs touching modes in every bin column   slice edge)
                                 from 7 to 16, because partition 0's modes
                                 lie in columns 0 to 6 and partition 3's
                                 in 17 to 23. Those ten columns hold only
                                 the eight lanes of partitions 1 and 2.
16        apb_regs, line 140     The constant is the saturated value of     fullbins (DROP_FULL read
                                 DROP_FULL, reached after 2^32 - 1 drops,   at the end of every run)
                                 at two a cycle at most about 2.1e9 cycles
                                 (18 s at 120 MHz). No register write can
                                 preset the counter.
18        part_clamp, line 45    The bit is partition 1's credit_last,      power, rail_credits (five
                                 unclamped with test_mode at 0. The event   losses, among them one
                                 controller reads it only with              while credit records
                                 credit_valid, which has its own clamp,     arrive)
                                 and the partition drives 0 in reset. With
                                 test_mode at 1 the mutant would clamp it,
                                 and a rail loss in the cycle of the last
                                 credit record would then discard the
                                 event. The specification gives no
                                 function for a rail loss in test mode,
                                 and no run sets test_mode.
94        lane, line 362         Lane 3 of partition 0 with no weight       zeroweight (lane 3 of
          (partition 0)          would request for one cycle, since it      slice 0 keeps no mode
                                 leaves REQUEST_X in that cycle anyway.     beside three lanes that
                                 Lane 3 is granted last, so no other lane   do), modes
                                 waits, and the quotient goes to the
                                 position of a lane without a mode, which
                                 the merge, the credit and the records
                                 never read.
========  =====================  =========================================  ===========================

2 Partition
===========

The partition's survivors of run d07eb29 are given in the following table.
Numbers in parentheses are those of run d52deae.

==========  =====================  =========================================  ===========================
Mutant      Where                  Why no port-level test sees it             Sequences tried
==========  =====================  =========================================  ===========================
8 (7)       lane, line 509         Lane 0 would reload its best-point         all 14 runs of d07eb29's
                                   registers in cycles without a cell. The    top-level bench
                                   two halves of a cell come in consecutive
                                   cycles, so the first half's load is
                                   always read by the second half before an
                                   extra reload.
19 (18)     div_pipe, line 57      The bit is set only for a window sum of    workload (full bins of
                                   2^33 (8.59e9) or more. The largest sum     cells of high energy)
                                   found by a search over window positions,
                                   with four cells of energy 4095 at the
                                   best point of every bin, is 8.0e9 (y
                                   axis, near the sector's top edge).
24 (23)     lane, line 202         The three-bit token register of lane 3     core_reset, power,
                                   is shifted clear within three cycles, and  rail_credits, sumonly
                                   every partition reset lasts 16 cycles
                                   with the partition clock running.
90, 110     part_ctrl, line 214    Each event's half is cleared with its      core_reset, power,
                                   first beat, before any write or read of    rail_credits, sumonly
                                   it. A loading event that a rail loss
                                   drops writes nothing and never starts, so
                                   the reset value of the counts is never
                                   read.
92          lane, line 484         Lane 1 would load its cell registers in    sweep_writes (48 port-B
                                   every cycle. Between two credit reads      writes in partition 1's
                                   the macro keeps its read data, since a     sweep, each in the cycle
                                   port-B write has the read enable at 0, so  between two reads of
                                   the extra load takes the same cell.        lane 1)
==========  =====================  =========================================  ===========================

3 Unchecked points
==================

Mutant 18 of the top is the only survivor with a difference at the ports, and
only in test mode. The bound in mutant 19 of the partition comes from a search
over window positions, not from a proof. The sweep_writes run catches no
survivor, and it stays in the partition's list for the port-B writes that it
places between credit reads.

4 Draw of run T17 and run P9
============================

The sign-off runs of run T17 (top, commit 779cba8) and run P9 (partition,
commit 641db79) drew again after the histogram and event pipeline changes.
The top's survivors are 6 (mode_merge, line 202), 16 (apb_regs, line 140),
18 (part_clamp, line 45) and 95 in control (lane, line 362), the same
points as 5, 16, 18 and 94 above, and one new one: 28, bit 1 of the
occupancy count of bin 310 of partition 0 held at 0 (``part_ctrl``, its
memory write). Survivor 28 is traced in section 5. The partition's survivors are 7,
18, 23, 90, 92 and 110, the same points as 8, 19, 24, 90, 92 and 110 above.

5 Occupancy counts
==================

Survivor 28 of the top's draw of run T17 holds bit 1 of entry 24 of
partition 0's occupancy count at 0 in the count's write. The mutants check
names it ``occupancy_next[310]``, the bit of the flattened array that Yosys's
SystemVerilog reader gives it, and bits 309 to 311 of that array come from
``g_bin[24]``, half 0, row 3, column 0. Column 0 of partition 0 and column 7 of
partition 3 are the outer halo columns of the sector. The binner makes a halo
copy only across an edge between two slices, so no cell is ever written into
those bins, their counts stay 0 in every event, and a bit held at 0 there
cannot change anything at the ports or in a register. Survivor 28 stays
listed, for that reason.

The trace showed a real gap beside it. A count bit of a halo bin that does
take cells also escaped the bench, since no run put a count with that bit
set into a halo bin that a lane then read. The bincounts run (``make sim
TEST=bincounts``, 8 events) fills every bin to 3 cells and then to 4 in both
halves, with showers across every slice edge, and its generator checks in
the model that every count bit of every written bin changes the clusters
when cut. ``make occupancy-sweep`` builds the bench once with partition
control's count write taken from ``tests/occupancy_sweep/fault_part_ctrl.py``,
whose plusargs write one chosen bit of one entry of one partition as 0, and
runs every one of the 1,536 faults. The results are given in the following
table.

=========================================  ==========  ===============================
Bench runs                                 Survivors   Which
=========================================  ==========  ===============================
the 14 runs before bincounts, in order     198         96 in the outer halo columns,
                                                       102 in written halo bins
bincounts alone                            96          the outer halo columns alone
=========================================  ==========  ===============================

The bincounts row is from ``make occupancy-sweep`` at the commit that added
it. The first row was run by hand with a build that faults the count write
in the same way, through the 14 earlier runs, stopping at the first run that
failed (``make occupancy-sweep SWEEP_TESTS="..."`` with those runs repeats
it). bincounts is in the partition's
sign-off bench list. The top's list is at its limit of twelve runs, so it is
run by ``make sim`` and the sweep but not by the top's mutants check.
