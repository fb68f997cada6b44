.. ============================================================
.. mutant_survivors.rst
.. Why the surviving mutants escape the bench
.. ============================================================

Surviving mutants
=================

The sign-off command's mutants check leaves four survivors of the top's draw
and seven of the partition's. Runs ``signoff run signoff/clu_top.toml --only
mutants`` and ``signoff run signoff/clu_part.toml --only mutants`` on commit
8ca2dfb gave the same survivors as before (top 27 of 30, control 19 of 20;
partition 26 of 30, control 17 of 20). For each, the mutated bit was found in
the check's own mutated netlist and traced through the RTL, to look for an
input sequence that would change a cluster record or a register. None was
found. The reasons are given in the following tables. They come from reading
the RTL and are not proofs, so the survivors stay listed as a weakness of the
tests.

The top's survivors are given in the following table.

========  ===============================  ==============================================
Mutant    Where                            Why no port-level test sees it
========  ===============================  ==============================================
5         mode_merge, line 202             The copy pairs partition 0's mode 3 with
                                           partition 3's mode 14, which merge only
                                           through a chain of touching modes in ten
                                           bin columns; the two middle partitions
                                           have eight lanes.
16        apb_regs, line 140               The constant matters only once DROP_FULL
                                           saturates, after 2^32 dropped cells.
18        part_clamp, line 45              The bit is partition 1's ``credit_last``,
                                           which the event controller reads only
                                           with ``credit_valid``, clamped on its own.
94        lane, line 362 (partition 0)     Lane 3 is granted last, and the extra
                                           divider request of a lane with no weight
                                           moves only a lane that has no mode.
========  ===============================  ==============================================

The partition's survivors are given in the following table.

========  ===============================  ==============================================
Mutant    Where                            Why no port-level test sees it
========  ===============================  ==============================================
7         lane, line 509                   Extra reloads of the best-point registers
                                           fall before the half of the cell that
                                           reads them.
18        div_pipe, line 57                The bit needs a weighted sum of 2^33; the
                                           largest sum over any window is 8.0e9.
23        lane, line 202                   The three-bit token register is shifted
                                           clear in the 16 reset cycles that follow
                                           every power-up and core reset.
26        part_ctrl, line 223              Both bins read lie in slice 0's empty
                                           outer halo, whose counts are always 0.
90, 110   part_ctrl, line 214              Each event's half is cleared before its
                                           first write, so the reset value is never
                                           read.
92        lane, line 484                   Credit reads are two cycles apart, so the
                                           energy taken a cycle late is the same
                                           cell's.
========  ===============================  ==============================================
