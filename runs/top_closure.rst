.. ============================================================
.. top_closure.rst
.. Closure runs of the top from run T15 on
.. ============================================================

clu_top: closure from run T15 on
================================

Causes read from run T12
------------------------

Run T12's database, routed afresh in a probe without its antenna diodes,
read -0.125 ns of setup at slow, and every failing path of the core clock
ended in the histogram's read registers or entry gates::

  u_coarse_hist/g_coarse[13].write_second -> u_coarse_hist/read_peak[9]       -0.125 ns
  u_coarse_hist/g_coarse[35].write_second -> .../g_coarse[35].u_entry_gate     -0.049 ns
  u_binner/bin_coarse_hit[85]             -> u_coarse_hist/read_peak[17]      -0.008 ns

The first path spends 7.7 ns in one cycle: the forwarding compare of a
beat's 48 one-hot hits against the write stage's, a fanout to 36 multiplexer
selects, and the read registers, across the histogram's 1.5 mm of spine.
The second spends 4.1 ns in buf_1 and buf_2 fanout trees with up to 1.18 ns
of slew. In the stage itself the antenna diodes' incremental routing took
the first path to -0.979 ns; 625 nets broke the antenna rule after global
routing, most of them long wires on one layer. Run T10's detailed routing
stalled with the histogram's gcells at about 1.3 times capacity.

Changes
-------

The following changes went into runs T15 and T16.

- The histogram reads in a group stage and a merge stage, with its
  forwarding compares made a cycle early (run record rtl_freeze, commit
  54eeef7). No stage carries a select or a read line across the bank.
- The spine grew from 132 to 158 rows (597.24 um), which keeps the die at
  13.14 mm2 within the outline goal of 13.2 mm2 and gives the histogram a
  fifth more tracks and area.
- Placement's repair buffers every net longer than 500 um
  (``repair_design -max_wire_length 500``). In run T15 that inserted 4,593
  buffers on 2,330 nets.
- Run T16 also holds the event pipeline change (run record rtl_freeze) and
  places each partition's clock gate at its partition's clock pin after
  global placement. In run T15 the placer had put the gates by their
  enables, up to 1.75 mm from their pins, which gave the gated clocks 4.1 ns
  of slew and 0.66 pF, and the tree builder balanced the register tree to
  that late branch: the top's registers sat at 6.75 ns at slow against 4.72
  ns in run T12. With the gates at their pins run T16's registers sat at
  4.49 ns.

Results at global routing
-------------------------

The routed estimate (slow corner, fitted layer parasitics) is given in the
following table for the three runs.

========================================  ==============  ==============  ==============
Figure                                    T12             T15             T16
========================================  ==============  ==============  ==============
setup after the tree (ns)                 -0.231          -0.506          -0.173
setup, first global routing (ns)          -1.454          -1.093          -0.946
repair round 1 (ns)                       -0.192          -0.332          -0.145
repair round 2 (ns)                       -0.132          -0.188          -0.010
repair round 3 (ns)                       -0.241          -0.101          -
antenna violations after the rounds       625             44              238
diodes inserted                           1,084           128             373
setup at the end of the stage (ns)        -0.979          -0.101          -0.012
TNS at the end of the stage (ns)          -6.43           -0.101          -0.019
hold at the end of the stage (ns)         -0.019          +0.046          +0.045
overflow                                  0               0               0
wire length (m)                           7.93            8.68            8.60
========================================  ==============  ==============  ==============

Run T16's second round ended within 0.1 ns, so the stage ran two rounds.

Detailed routing of run T15
---------------------------

Run T15 was routed in detail on 7 threads while run T16 was built, as a
test of the taller spine. Its violations fell faster than run T10's, as the
following table gives, and it was stopped after five passes, once run T16
had reached the end of global routing.

=====  ============  ============
Pass   T10           T15
=====  ============  ============
0      52,101        39,509
1      24,028        16,527
2      21,869        15,219
3      9,343         2,202
4      5,454         1,089
5      4,532         stopped
6      3,857         -
=====  ============  ============

Detailed routing of run T16
---------------------------

Run T16 went on from the end of its global routing (no overflow, setup
-0.012 ns and TNS -0.019 ns on the routed estimate, hold +0.045 ns) to
detailed routing on 12 threads, which converged in about 20 minutes. The
violation counts after the router's passes, from its log, were 35,105,
11,408, 10,316 and 468, and none at the end. The antenna check after it
found 4,637 and then 129 violations, each mended by a round of diodes and
routing, and none after the second round. Fill, the flow's final report and
the GDS followed. The flow's own drop analysis reported a worst drop of
20.2 mV (1.68%) on VDD; it feeds the grid from every top strap, unlike
sign-off, whose sources are the design's taps.

Run T16's build folder was lost before its sign-off run, with the machine
that held it. Its figures above come from the flow's logs as they were read
at the time; no report of them is kept. The partition and the top were then
built again from an empty build folder at commit 641db79, whose flow and RTL are those of run T16 (runs P9 and T17).

Run T17, signed off
-------------------

Run T17 is the flow of commit 779cba8 from an empty build folder
(``make top-route`` on 12 threads, after the partition's run P9 and its
views), signed off with ``signoff run signoff/clu_top.toml -j 8`` (17
minutes)::

    OPEN  slack        51 of 63 items passed
    FAIL  electrical   nothing fails under the pending row clu_top:electrical: remove the row
    FAIL  clocks       nothing fails under the pending row clu_top:clocks: remove the row
    ERROR ir           power.sources: ['TopMetal2', 786.0, 2641.34] lies on no wire of VSS
    FAIL  levels       build/signoff/clu_part/report.json says FAIL
    FAIL  record       9 of 19 items passed
    SIGNOFF FAIL clu_top (not signed off): 25 passed

The slack items read setup -0.309 ns at slow on 47 endpoints
(``u_seed_select/ring_rotate`` to ``u_coarse_hist/ring_valid[31]``, TNS
-5.38 ns), output setup -0.096 ns from ``clamp_release`` to ``scan_out[1]``,
and hold -0.189 ns at slow, -0.092 ns at typ and -0.077 ns at fast on 242
to 323 scan data pins between distant registers. Electrical and clocks pass
(the pending rows for them were removed), as do drc, lvs, antenna, routing,
equiv, gatesim, crossings and mutants. The north supply taps moved up with
the taller spine, so ``[power]`` in ``signoff/clu_top.toml`` now holds the
taps as the floorplan's log prints them; ``signoff run ... --only ir`` then
passed with a worst drop of 8.59 mV (0.716%). The levels item failed
because the partition's run of the same day failed only on its record,
which its run with ``--record`` then wrote (run P9, record part_signoff).
The record item compares against run T7's recorded figures, and no run of
the top has been made with ``--record`` since.

Own checks on run T17's final netlist: ``make clamp-check`` passes (90 of
95 output bits of each partition clamped, 5 unloaded), ``make fourstate``
passes, ``make scan-sim SCAN_LEVEL=top`` passes (32,427 scan flops on
their chains), and ``make flat-timing`` with run P9's netlists fails:
setup -0.510 ns at slow and hold -0.271 ns at slow and -0.123 ns at fast
in every mode, with hold through the partitions' inputs at +0.106 ns and
through their outputs at +0.423 ns (fast).

Repair of the routed top
------------------------

``make top-eco`` (``flow/clu_top/eco_stage.tcl``) repairs a copy of run
T17's routed top on sign-off's parasitics as variant ``eco``. Its first
start stopped in OpenSTA's fanout count (a crash in CheckFanouts), which
the stage no longer reports. On its second start it read setup -0.309 ns
and hold -0.189 ns before the repair, inserted 17 buffers for fanout, 509
hold buffers and 10 resized cells, left setup in the histogram's ring path
at about the same figure, and sent 1,069 nets back to the router, whose
passes reached no violations. The variant has not been through the final
report, the GDS or a sign-off run, so its figures are not results.

Ring select and run T19
-----------------------

The worst path of run T17 ran from seed_select's scan register through the
combined ``ring_load`` into the select of the histogram's 1,200 ring flops.
The ring now selects on ``ring_rotate`` itself (run record rtl_freeze,
commit cf0e60b, with ``make ring-select-proof``). Run T19 is ``make
signoff`` from a clean checkout of that commit on 8 threads, after the
partition's run P11. Run T18 was the same flow on 6 threads in the working
checkout; it was stopped in its antenna rounds once run T19 had passed it.
The routed estimate at the end of global routing is given in the following
table against run T16.

========================================  ==============  ==============  ==============
Figure                                    T16             T18             T19
========================================  ==============  ==============  ==============
repair round 1, routed afresh (ns)        -0.145          +0.003          -0.109
repair round 2, routed afresh (ns)        -0.010          -               -0.004
setup at the end of the stage (ns)        -0.012          +0.003          +0.006
hold at the end of the stage (ns)         +0.045          +0.029          +0.044
port registers at slow (ns)               -               4.540 to 4.749  4.342 to 4.447
========================================  ==============  ==============  ==============

Run T19's detailed routing passes left 33,817, 11,946, 10,172, 403, 29 and
then 4 to 1 violations, and none after its twelfth pass. The antenna rounds
after it ended with no violation.

Sign-off's extraction of run T19 (``signoff run signoff/clu_top.toml
-D variant=base --only slack``) read setup +0.006 ns and a hold miss on
scan data pins in every mode::

    fail hold/func/slow_1p08V_125C: -0.027501 ns (at least 0),
      u_coarse_hist/g_coarse[21].entry_peak[4]$_DFF_P_/Q to
      u_coarse_hist/read_sum[0]$_SDFF_PP0_/SCD; 6 of 20752 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.017214 ns (at least 0), same path,
      1 of 20752 endpoints miss

The launching register hangs on the clock gate of coarse entry 21, whose
branch passes 14 delay buffers before the gate, and the capturing scan flop
sits on the ungated tree, so the path's hold rests on the balance of two
tree branches that sign-off's extraction sets about 0.06 ns apart from the
flow's estimate.

Repair of run T19 (variant eco)
-------------------------------

``make top-eco`` repaired run T19's routed top on sign-off's parasitics. It
read setup -0.028 ns and hold -0.028 ns before the repair, changed 64 nets
and ended with setup +0.243 ns and hold +0.025 ns on the flow's
extraction. Its whole sign-off run met setup (+0.009 ns) and hold (+0.021
ns) in every mode, but failed routing on 16,208 Metal2, 2,657 Metal3 and
930 Metal4 minimum-area shapes and 3 narrow Metal3 shapes, and drc on the
same 6 narrow Metal3 shapes (M3.a). The stage's detailed routing pass takes
in the whole routed top and writes every net back without the router's
minimum-area patches: run T19's base DEF holds 98,091 patch rectangles and
the repaired one 6. The repaired variant is therefore not signed off, and
``make signoff`` signs off the base variant.

Run T20, hold margin
--------------------

Run T19's hold misses lie on scan paths whose launching register hangs on a
gated branch and whose capturing flop hangs on the ungated tree. The flow
repaired hold to 0.05 ns on its routed estimate, and sign-off's extraction
read up to 0.06 ns less on those paths. Run T20 repairs hold to 0.12 ns in
the repair rounds after global routing (``HOLD_SLACK_MARGIN``, now 0.12 in
``flow/clu_top/config.mk``). It takes run T19's database after the clock
tree, which that setting does not touch, and runs global routing, detailed
routing and the final steps on 8 threads. The first start was stopped by
mistake during its first repair round and was started again from the same
database.

The repair found 880 endpoints under the margin in its first round and
inserted 12 hold buffers, and 103 and 1 in its second. The routed estimate
ended at setup +0.065 ns and hold +0.084 ns, against +0.006 ns and +0.044 ns
in run T19. Detailed routing converged to no violations after 20 passes,
and its antenna rounds after 3.

The top's sign-off run with ``--release`` on run T20 (commit aff4b8b's
configuration, with run T19's pending row still in place) gave::

    FAIL  slack        63 of 64 items passed
            fail pending/*: nothing fails under the pending row clu_top:slack: remove the row
    FAIL  record       18 of 19 items passed
            fail excepted_endpoints: 452, recorded as 456 (within 0.02)
    SIGNOFF FAIL clu_top (not signed off): 29 passed; failed: slack, record

Every slack item passes: setup +0.041 ns at slow
(``u_coarse_hist/g_read[1].now_second`` to ``read_peak[16]``), hold
+0.004 ns at slow and +0.003 ns at fast on scan data pins in the merge and
the tower-sum stages. The record item compares with run T19's record, whose
count of excepted endpoints differs by 4. The pending row was removed, and
the top was signed off again with ``--record`` to write run T20's record.

======================================  ==============  ==============
Figure (sign-off)                       T19             T20
======================================  ==============  ==============
setup, slow (ns)                        +0.006          +0.041
hold, worst corner (ns)                 -0.028          +0.003
hold misses (slow, typ, fast)           6, 1, 1         0, 0, 0
power, typical (mW)                     431.7           431.9
worst drop, VDD                         0.721%          0.721%
port skew, slow (ns)                    0.101           0.111
placed cells but fill                   64,237          65,229
======================================  ==============  ==============

With the pending row removed, ``signoff run signoff/clu_top.toml -j 14
--record`` at commit 1e6f5db on run T20 ended::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks (clamps, four-state run, scan shift, flat timing) were run on
run T19's netlists and not yet on run T20's.

The release run that followed, ``signoff run signoff/clu_top.toml
--release -j 14`` at commit cd4f26b on run T20, compared the new record and
ended::

    SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Flat timing on run T20, cause of the misses
-------------------------------------------

Flat timing of run T19 failed (setup -0.186 ns, hold -0.105 ns at slow) on
paths inside the top alone, which sign-off passed or read far less short.
Run T20's worst setup path, ``u_coarse_hist/g_read[1].now_second`` to
``read_peak[16]``, read -0.137 ns in the flat session and +0.041 ns in
sign-off's. The flat session linked the kit's own copy of the standard
cells' Liberty (``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4), while the
flow and sign-off read the flow platform's copy (revision 0.1.3); the two
differ in 4,898 lines, among them the pins' capacitance ranges. Read with
the platform's views, the same flat session gives +0.041 ns of setup and
+0.004 ns of hold at slow, equal to sign-off's. ``scripts/flat_timing.tcl``
now reads the platform's views.

The 24,456 drivers without parasitics in each flat session are the
partitions' unused ``Q_N`` outputs, the clock trees' dummy loads, the
memories' unread data outputs and 33 unread APB input bits. The script now
fails if any driver without parasitics has a load or if any driver is
annotated in part. With the partition's SPEF cut to one net it fails on
both (``make flat-timing-bad-input``, run by ``make flat-timing``: 965
drivers annotated in part, 280,544 loaded drivers without parasitics).

``make flat-timing`` on run T20 with run P10's partition netlists ends
``FLAT PASS`` in every mode and corner:

==========  ===========  ===========  ===========  ===========
Mode        setup, slow  hold, slow   setup, fast  hold, fast
==========  ===========  ===========  ===========  ===========
func        +0.041       +0.004       +2.902       +0.003
sum_only    +0.041       +0.004       +2.902       +0.003
shift       +3.603       +0.004       +6.641       +0.003
==========  ===========  ===========  ===========  ===========

Through the partitions' outputs the worst slacks are +0.469 ns (setup,
slow) and +0.416 ns (hold, fast), and through their inputs +1.120 ns and
+0.122 ns. In sum_only no path leaves a partition.

The hand-off views of the top now read the layout that the sign-off
command exports with its SPEF (``layout/final.odb``) rather than the flow's
``6_final.odb``, whose escaped names of the gated clocks' nets the SPEF
does not match. ``make handoff`` on runs P10 and T20 then annotates every
loaded net of the top from the sign-off SPEF at all three corners and ends
``HANDOFF PASS`` at both levels.

Stricter antenna deck on run T20
--------------------------------

The partition's abstract carries no antenna values, so neither the router
nor the sign-off command's antenna check sees a top wire that ends on a gate
inside a partition, and the kit's own antenna deck credits a driver's
diffusion that only a higher metal joins. ``make antenna-strict`` runs a
copy of the kit's deck, written into the build folder at run time, in which
a diode counts only on the layers up to which it is joined, on the top's
merged layout (32 minutes on 6 threads, 5.2 GB). On run T20 it reports 6
gates over the ratio of 200 (each gate once for each metal from the layer
of its long wire up, 62 items in all):

========================================================  =====  =========
Gate (net)                                                Ratio  Long wire
========================================================  =====  =========
``u_part3/hold18423`` (partition input ``merged_x[11]``)  230.7  Metal2
``u_event_ctrl/g_credit[3].records[254]`` (D)             200.7  Metal2
``u_mode_merge/g_group[3].group_weight[8]`` (D)           200.4  Metal2
``u_coarse_hist/_22369_`` (a22oi_1, B2)                   203.0  Metal3
``hold21375`` (``u_mode_merge/above[90]``)                203.5  Metal4
``u_mode_merge/g_group[1].group_weight[9]``               200.8  Metal4
========================================================  =====  =========

The partition's layout alone passes the same deck (run P10, 12 minutes).
The gate inside ``u_part3`` is the hold buffer on partition input
``merged_x[11]``; the partition's own diode on that net and the top's diode
beside the pin are both joined above Metal2, so the top's and the
partition's Metal2 on the net add up with no diode. The five gates in the
spine lie just over the ratio, which OpenROAD's antenna check, whose rounds
after detailed routing repair with no margin, passes. They stand in the
pending row ``antenna_strict``. Neither a ratio margin in the rounds after
detailed routing nor diodes joined on Metal1 beside each partition input
gate has been tried yet.

Run T21, make signoff with the routed hold margin on the tree too
-----------------------------------------------------------------

``make signoff NUM_CORES=8`` ran from a clean checkout of commit bb8b35b,
brought to commit dd9e5b1 during the partition's sign-off run (the two
differ in the own checks' scripts and the records, not in any input of the
flow). Its partition, run P12, ends ``SIGNOFF PASS`` (29 checks) with the
figures of runs P10 and P11. Its top, run T21, is the first run built with
``HOLD_SLACK_MARGIN = 0.12`` from the start, so that the repair on the
built tree held hold to 0.12 ns as well as the routed rounds:

========================================  ==============  ==============
Figure (flow)                             T19 (0.05)      T21 (0.12)
========================================  ==============  ==============
setup after the repair on the tree (ns)   -0.062          -0.098
setup at global routing, before repair    -0.665          -0.847
setup after the routed rounds (ns)        +0.006          -0.007
hold after the routed rounds (ns)         +0.044          +0.095
========================================  ==============  ==============

The top's sign-off run ended::

    FAIL  antenna      0 of 1 items passed, 79 s
            fail nets: 1 nets break an antenna rule: u_coarse_hist/ring_sum[495] on Metal2
              at hold22815/A (ratio 215.32, at most 200.00)
    FAIL  slack        58 of 63 items passed, 209 s
            fail setup/func/slow_1p08V_125C: -0.070844 ns (at least 0),
              u_binner/bin_coarse_hit[76]$_DFF_PN0_/Q to u_coarse_hist/g_read[1].group_sum[50]$_DFF_P_/D;
              9 of 20758 endpoints miss, by 0.235 ns in all
            fail hold/func/slow_1p08V_125C: -0.002454 ns (at least 0),
              u_event_ctrl/g_credit[0].records[214]$_DFF_P_/Q to u_event_ctrl/swept_mask[2]$_DFFE_PN0P_/SCD
    SIGNOFF FAIL clu_top (not signed off): 28 passed; failed: antenna, slack

The tree's repair at the routed margin put hold buffers on paths whose
estimate before routing is far from sign-off's, and setup paid for them
through every later stage. The repair on the built tree now keeps its own
margin of 0.05 ns (``CTS_HOLD_SLACK_MARGIN`` in ``flow/clu_top/config.mk``,
used by ``post_cts.tcl``), and the routed rounds keep 0.12 ns, which is the
flow of run T20 (run T19's tree, 0.12 ns from global routing). Run T21 is
not signed off and is not used.

Run T22, make signoff on run T20's flow, stopped
------------------------------------------------

``make signoff NUM_CORES=7`` ran from a clean checkout of commit 1e1e71a,
whose flow is run T20's: hold repaired to 0.05 ns on the built tree and to
0.12 ns in the rounds after global routing, every flow stage on 8 threads.
Its partition (run P13) was built again, its sign-off run ends ``SIGNOFF
PASS`` (29 checks), and its views equal those of runs P10 and P12 byte for
byte. Its top did not repeat run T19's tree:

========================================  ==============  ==============
Figure (flow)                             T19             T22
========================================  ==============  ==============
placement area after global placement     +71.21%         +66.85%
setup after the repair on the tree (ns)   -0.062          -0.594
setup at global routing, before repair    -0.665          -0.847 (T21)
                                                          -0.767 (round 1)
setup after the routed rounds (ns)        +0.006          -0.587
hold after the routed rounds (ns)         +0.044          +0.113
========================================  ==============  ==============

The setup repair stayed at -0.73 to -0.59 ns on one endpoint,
``u_binner/bin_slot[3]``, through the repair on the tree and three routed
rounds, so the run was stopped during detailed routing and not signed off.

The top's runs do not repeat. Runs T19, T21 and T22 were built from the
same synthesised netlist (equal but for the source paths in its
attributes), the same partition views and the same floorplan database
(equal checksums of ``2_1_floorplan.odb``), yet the database after the
placement of the partitions (``2_2_floorplan_macro.odb``) already has a
different checksum in each run, and global placement's first iteration
differs (HPWL 6,956,374,502 in T19 against 6,954,686,866 in T21). The
partition's runs, on the same machine and thread count, repeat exactly.

Two runs of the partitions' placement from the same floorplan database gave
different databases, whose DEFs differ only in the member order of the
clamp regions' groups. ``floorplan.tcl`` sorted the clamps with ``lsort
-unique`` on their odb handles, whose text carries the memory address, so
the order followed the allocator from run to run; ``global_route.tcl``
(the port registers' clock moves) and ``tsum.tcl`` (the tower-sum stages)
sorted handles the same way. All three now sort by instance name (commit
b40bd01), and two runs of the partitions' placement then give byte-equal
databases. Run T20's layout, which sign-off passes, was built from run
T19's tree and is not rebuilt by one ``make signoff``; that stands in the
pending row ``make_signoff_top``.

The own checks of ``make signoff`` ran on run T21's netlists to the end:
the partition's and the top's scan shift, the clamp check, the four-state
run and the ring proof pass, and flat timing fails with setup -0.071 ns and
hold -0.002 ns at slow in func, the figures of run T21's sign-off run, with
every loaded driver annotated. Its bad-input run failed as it should.

Release runs at commit 9facd5c
------------------------------

On run P10's partition and run T20's top, in the working checkout at commit
9facd5c (with the pending rows ``antenna_strict`` and
``make_signoff_top``, which are the project's own and not the sign-off
command's), the release runs ended::

    signoff run signoff/clu_part.toml --release -j 6
    SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/clu_top.toml --release -j 7
    SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup is +0.041 ns and hold +0.003 ns at the top, and +0.086 ns and
+0.014 ns in the partition.

Run T23, the top on the sorted flow
-----------------------------------

Run T23 builds the top with commit b40bd01's flow (instances sorted by
name) in the clean checkout of run T22, brought to that commit, on run
P13's partition, whose views equal P10's. It was started by ``make
top-route`` from an empty top folder and is to be followed by the top's
sign-off run. The flow's figures are the following:

========================================  ==============
Figure (flow)                             T23
========================================  ==============
placement area after global placement     +69.69%
setup after the repair on the tree (ns)   -0.198
setup at global routing, before repair    -0.893
setup after the routed rounds (ns)        -0.091
hold after the routed rounds (ns)         +0.057
========================================  ==============

The routed rounds stop once setup is within 0.1 ns (``post_global_route.tcl``),
so run T23 left its one round at -0.091 ns. Detailed routing then took
several antenna rounds, each routing the top again. The top's sign-off run
(``signoff run signoff/clu_top.toml -j 7``) passed 20 checks, among them
antenna, routing, electrical, clocks and power, and failed slack::

    FAIL  slack        52 of 63 items passed, 310 s
            fail setup/func/slow_1p08V_125C: -0.47625 ns (at least 0),
              u_binner/bin_coarse_hit[26]$_DFF_PN0_/Q to u_coarse_hist/g_read[0].group_peak[24]$_DFF_P_/D;
              24 of 20759 endpoints miss, by 1.782 ns in all
            fail hold/func/slow_1p08V_125C: -0.1104 ns (at least 0),
              u_coarse_hist/ring_sum[259]$_DFF_P_/Q to u_binner/bin_energy[4]$_DFF_P_/SCD;
              115 of 20752 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.067142 ns (at least 0),
              u_coarse_hist/ring_corner[5]$_DFF_P_/Q to u_binner/s1_addend[3]$_DFF_P_/SCD;
              143 of 20752 endpoints miss

The run was stopped during its drc check to land, so it has no verdict.
Its misses lie between the binner and the histogram, as in run T22, and
sign-off read 0.39 ns less setup than the round's estimate, against 0.0 to
0.06 ns in runs T19 to T21; the cause of that gap has not been read. The
next attempts, not yet run, are to keep the routed rounds going until setup
meets its margin and to read the paths between the binner and the
histogram in runs T22 and T23.

Run T23, cause of the gap between the routed estimate and sign-off
------------------------------------------------------------------

Read from run T23's routed-estimate database (``5_1_grt.odb`` with
``layer_rc.tcl`` and ``estimate_parasitics -global_routing``, slow corner),
the flow's own extraction of its final layout (``6_final.spef``) and the
sign-off run's reports and SPEF files.

* The clock is not the cause. On the worst setup path the launch register
  (``u_binner/bin_coarse_hit[26]``, leaf ``clkbuf_leaf_95``) is clocked
  0.54 ns after the capture register (``group_peak[24]``, leaf
  ``clkbuf_leaf_60``) on the estimate and 0.49 ns after it at sign-off.
* The data path is. Its delay is 7.575 ns on the estimate and 7.993 ns at
  sign-off, and every stage's load grew: the ``nand4_1`` of the read tree,
  for one, drives 94.5 fF (slew 1.70 ns, delay 1.51 ns) on the estimate,
  102.7 fF in the flow's own extraction and 114.1 fF (slew 2.04 ns, delay
  1.76 ns) at sign-off. Nine of the path's ten cells are ``_1`` drives, with slews
  of 0.4 to 2.0 ns, so a load error of a tenth moves the path by 0.4 ns.
* The sign-off command scales the kit's extracted capacitance by 1.12 at
  the slow corner and 0.88 at the fast one (``*C_UNIT 1.12 PF`` and
  ``0.88 PF`` in its SPEF files); the flow's extraction is nominal. On the
  flow's extraction the same path has +0.124 ns of slack.
* The per-layer fit is not biased: refitted on run T23 (``fit_layer_rc.py``
  on its final DEF and the sign-off slow SPEF, 28,039 nets, R2 0.926) it
  gives Metal2 to Metal5 0.197, 0.224, 0.213 and 0.212 fF/um against
  0.206, 0.208, 0.246 and 0.233 in ``layer_rc.tcl``. The rest of the gap
  is the scatter of single nets, about 8 % more routed length than global
  routing on the ``nand4_1`` net, on drivers that magnify it.
* Hold: on ``ring_sum[259]`` to ``u_binner/bin_energy[4]/SCD`` the gated
  ring branch is clocked 0.49 ns before the binner's leaf on the estimate
  (+0.107 ns of hold) and 0.69 ns before it at sign-off (-0.110 ns).

Fix, in commit 9fa2669:

* ``eco.tcl`` runs by default after detailed routing, in the routing
  session. ``eco_repair.tcl`` extracts the routed wiring, writes it with the
  two corners' capacitance scale and annotates each corner with its copy,
  repairs every violating endpoint (setup margin 0.05 ns, TNS 100 %) and
  hold (margin 0.05 ns), and legalises the new and resized cells alone. The
  changed nets are routed again, then antenna rounds, then a second
  extraction reports the result.
* The routed rounds of ``post_global_route.tcl`` go on until setup meets on
  the routed estimate, at most five rounds, where they stopped at -0.1 ns.

The repair was tried on run T23's routed database in a session of its own
(its routing left out). The extraction read the sign-off run's figures::

    [INFO FLW-0946] Routed, before the repair: setup -0.476 ns, TNS -1.782 ns, hold -0.130 ns, slew 0, capacitance 0.
        final |       4 |       7 |        3 |      0 |     2 |    +0.0% |    0.014 | ...
    [INFO RSZ-0032] Inserted 536 hold buffers.
    [INFO FLW-0948] Repair: 556 cells new, resized or moved; 1116 nets changed.
    [INFO FLW-0946] Repaired, on the routed wiring and the changed nets' estimates: setup 0.014 ns, TNS 0.000 ns, hold 0.050 ns, slew 0, capacitance 0.

Setup needed four buffers removed, seven cells sized up, three buffers and
two pin swaps; hold needed 536 buffers, on the 549 endpoints under the
margin of 0.05 ns. The routing of the 1,116 changed nets was not part of
that trial.

Stricter antenna deck, a ratio margin in the antenna rounds
-----------------------------------------------------------

The first of the two fixes named for the pending row ``antenna_strict`` was
tried on run T23's routed database (``5_route.odb``) in a session of its
own: ``check_antennas`` finds no violation, and ``repair_antennas
-ratio_margin 10`` finds none either, twice::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [INFO GRT-0012] Found 0 antenna violations.
    repair_antennas -ratio_margin 10 returned 0

So no gate is within 10 % of OpenROAD's ratio, although the stricter deck
found gates over it on run T20's layout. OpenROAD's check credits the
driver's diffusion to a gate's wires on every layer, where the stricter
deck counts a diode only on the layers up to where it joins; a margin on
OpenROAD's ratio does not reach those gates, and the rounds were not added
to the flow. Diodes joined on Metal1 beside the gates, which the stricter
deck would count, have not been tried.

Run T25, the routed rounds and the repair on the extracted wiring
-----------------------------------------------------------------

Run T25 is run T23 taken on from its clock tree (``4_cts.odb``) with commit
9fa2669's flow, in the same checkout, on run P13's partition, 8 threads.
Its first routed round equals run T23's, and the rounds then went on:

========================================  ==========  ==========  ==========
Routed round (estimate)                   1           2           3
========================================  ==========  ==========  ==========
setup (ns)                                -0.093      -0.029      +0.056
TNS (ns)                                  -0.548      -0.029      0
hold (ns)                                 +0.042      +0.109      +0.104
========================================  ==========  ==========  ==========

Detailed routing converged (34,862 violations at its first pass, 0 at its
16th), two antenna rounds added 213 and 11 diodes, and the repair on the
extracted wiring followed::

    [INFO FLW-0946] Routed, before the repair: setup 0.023 ns, TNS 0.000 ns, hold -0.126 ns, slew 0, capacitance 0.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 626 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 594 hold buffers.
    [INFO FLW-0948] Repair: 629 cells new, resized or moved; 1260 nets changed.
    [INFO FLW-0989] Nets routed again after the repair: 1260.
    [INFO FLW-0946] Routed again after the repair: setup 0.032 ns, TNS 0.000 ns, hold 0.038 ns, slew 0, capacitance 0.

The router took the 1,260 nets from 10,476 violations to none in eight
passes, and one antenna round added 32 diodes (route stage 73 minutes in
all). On the extraction with the sign-off command's spread, setup met
before the repair and the repair's work was hold, on the 626 endpoints
under 0.05 ns.

The finished top had lost the router's patch rectangles: its DEF holds 26
``RECT`` shapes, against 98,899 in run T20's. In a session of its own,
``extract_parasitics`` on run T23's routed database took its DEF from
99,587 ``RECT`` shapes to 26, so OpenRCX rewrites the wires that it
extracts without their patches; this is also why the repair stage on the
finished top (``make top-eco``) lost run T19's patches. Run T25 was not
signed off. From commit 829b4a5, ``eco_repair.tcl`` extracts in an
openroad process of its own on a copy of the database, which gave the
same figures on run T23's routed database (setup -0.476 ns, TNS -1.782 ns,
hold -0.130 ns).

Run T24, make signoff from a clean checkout
-------------------------------------------

``make signoff NUM_CORES=8`` ran from an empty build folder in a clean
checkout of commit 9fa2669, brought to commit 829b4a5 during the top's
first detailed routing pass, before the routing stage read the repair's
scripts. The two commits differ in ``eco_repair.tcl`` (the extraction in a
process of its own), in ``FLOW_VARIANT``'s default in the top's
``config.mk`` (which changes no stage of a build from an empty folder), in
a comment of ``top.mk`` and in the records. Its partition, run P14, ends
``SIGNOFF PASS clu_part: 29 passed`` with views byte-equal to run P13's.
Its top repeats run T25 pass for pass up to the repair (the same routed
rounds, the same 34,862 to 0 violations of the first detailed routing, the
same 629 cells and 1,260 nets changed), and then keeps its patches
(100,012 ``RECT`` shapes in its DEF)::

    [INFO FLW-0995] Repair round 1, routed afresh: setup -0.093 ns, TNS -0.548 ns, hold 0.042 ns.
    [INFO FLW-0995] Repair round 2, routed afresh: setup -0.029 ns, TNS -0.029 ns, hold 0.109 ns.
    [INFO FLW-0995] Repair round 3, routed afresh: setup 0.056 ns, TNS 0.000 ns, hold 0.104 ns.
    [INFO FLW-0946] Routed, before the repair: setup 0.023 ns, TNS 0.000 ns, hold -0.126 ns, slew 0, capacitance 0.
    [INFO FLW-0948] Repair: 629 cells new, resized or moved; 1260 nets changed.
    [INFO FLW-0989] Nets routed again after the repair: 1260.
    [INFO FLW-0946] Routed again after the repair: setup 0.042 ns, TNS 0.000 ns, hold 0.039 ns, slew 0, capacitance 0.

The router took the changed nets from 10,334 violations to none in seven
passes, and one antenna round added 31 diodes; the route stage took 70
minutes. The top's sign-off run in ``make signoff`` passed 29 checks and
failed one::

    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 456, recorded as 452 (within 0.02)
    SIGNOFF FAIL clu_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The record (``runs/signoff.csv``) held run T20's figures. The extra
endpoints were read from sign-off's own layout of both runs with the func
constraints: the paths from ``rst_n`` end at 4 pins in run T20 and at 5 in
run T24, the fifth being ``ANTENNA_165/A``, the input of a diode that the
antenna rounds put on the ``rst_n`` net. A diode's input has no timing arc,
so it counts as an endpoint of the exceptions on ``rst_n``
(``clu_top_async.sdc``, the bound and the hold false path, in two modes);
no exception changed. ``signoff run signoff/clu_top.toml --record`` on run
T24 then wrote its figures to the record.

========================================  ===================  ===================
Figure (sign-off)                         T20                  T24
========================================  ===================  ===================
setup, slow (ns)                          +0.041               +0.042
hold, slow and fast (ns)                  +0.004, +0.003       +0.054, +0.039
power, full-load window, typical (mW)     431.9                432.0
static drop VDD, VDDP, VSS (%)            0.721, 0.114, 0.382  0.724, 0.114, 0.384
port skew, clk, slow (ns)                 0.111                0.253
excepted endpoints                        452                  456
========================================  ===================  ===================

Run T24, own checks
-------------------

``make signoff`` went on with the own checks on run T24's netlists and
layouts (its partition is run P14):

* ``make scan-sim``: the partition's 4 chains and the top's 20 chains
  (32,427 scan flops, 6,762 shift cycles at 40 ns) shift every bit as
  shifted in (``SCAN PASS`` at both levels).
* ``make clamp-check``: 90 of 95 output bits of each partition clamped, 5
  unloaded (``credit_index``), each enable on the always-on register
  (``CLAMPS PASS``).
* ``make fourstate``: no top output unknown with every partition output
  unknown, rail loss and power-up sequences as specified (``FOURSTATE
  PASS``).
* ``make ring-select-proof``: proved, and the cut pair fails as it should.
* ``make flat-timing``: ``FAIL`` at slow in the functional and sum-only
  modes, setup -0.032 ns (TNS -0.070 ns) on ``cluster_ready`` to
  ``u_cluster_tx/skid_data[60]``; hold and every path across the partition
  pins pass (setup through partition outputs +0.446 ns, through inputs
  +1.072 ns). The port budget's reference pin in the flat netlist was
  ``u_part2/u_ctrl.merged_mode_x[23]``, a register inside a partition,
  clocked at 4.490 ns, where the top's sign-off run, with the partitions
  as blocks, refers the same budget to the mean of the top's own registers
  (3.987 ns). The path carries the 0.651 ns hold cell ``hold24072`` that
  the repair on the extracted wiring put on the port, so the budget's
  0.5 ns shift decided it. ``flat_timing.tcl`` now gives the SDC's measure
  the top's registers alone (commit e4bdb88); on run T24 it then reads
  setup +0.042 ns at slow, as sign-off does, and hold +0.014 ns at fast
  (a partition's own hold, as in run P10), and passes in every mode and
  corner, while the input with the partition's parasitics cut to one net
  still fails as it should.
* ``make antenna-strict``: ``ANTENNA FAIL: 115 items``, 23 gates over the
  ratio of 200, the worst at 236.3 at x = 3,410 um, y = 1,143 um, on
  ``u_part3``'s pin edge, as the worst gate of run T20 (230.7). Run T20
  had 6 gates; the pending row ``antenna_strict`` gives run T24's figure.

Run T26, make signoff from a clean checkout, SIGNOFF PASS
---------------------------------------------------------

``make signoff NUM_CORES=8`` ran from an empty build folder in a clean
checkout of commit 829b4a5. It was brought to commit 1729ac1 during its
partition's flow, for run T24's record (``runs/signoff.csv``), which only
the sign-off runs read, and to commit e4bdb88 before its own checks, for
the flat-timing fix. Neither commit changes an input of the flow. Its
partition, run P16, and its top, run T26, end::

    SIGNOFF PASS clu_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS clu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's final netlist and DEF and the partition's final netlist are
byte-equal to run T24's, so its figures are run T24's: setup +0.042 ns,
hold +0.039 ns, power 432.0 mW, record matched (456 excepted endpoints).
So one ``make signoff`` from a clean checkout rebuilds both levels to
``SIGNOFF PASS``, and the pending row ``make_signoff_top`` is removed. Its
own checks then ran in the same ``make signoff``: scan shift (``SCAN
PASS`` at both levels), ``CLAMPS PASS``, ``FOURSTATE PASS``, flat timing
passing in every mode and corner (setup +0.042 ns, hold +0.014 ns, the
cut-parasitics input failing as it should), the ring proof proved, and
``ANTENNA FAIL: 115 items`` from the stricter antenna deck, as run T24.

The release runs followed in run T26's checkout at commit e4bdb88, each
with its own output folder, on runs P16 and T26::

    signoff run signoff/clu_part.toml --release -j 6
    SIGNOFF PASS clu_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/clu_top.toml --release -j 6
    SIGNOFF PASS clu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
