.. ============================================================
.. index.rst
.. Table of the flow runs and their records
.. ============================================================

============
Flow runs
============

Each run that decided something has a record in this folder. The figures are
taken at the slow corner for setup and at the fast corner for hold, from the
flow's own reports unless the sign-off command is named. Cells are counted
without buffers and ties. A dash means that the stage was not reached or the
figure was not taken.

The partition's runs are given in the following table.

=====  ======================  ================  ==========  =========  =========  =========  ======  ========================  ====================
Run    Stage reached           Variant / RTL     WNS (ns)    TNS (ns)   Hold (ns)  Overflow   DRC     Area                      Record
=====  ======================  ================  ==========  =========  =========  =========  ======  ========================  ====================
P1     synthesis               base, first RTL   -           -          -          -          -       56,683 cells              p1_first_synthesis
P2     detailed placement      base, first RTL   -0.507      -10.724    -          -          -       2,314 x 1,066 um die      p2_divider_timing
P3     detailed placement      base, radix-4     -0.002      -0.002     -          0 (probe)  -       54.2% placed utilization  p3_partition_placed
P4     synthesis               abc0, radix-4     -           -          -          -          -       54,537 cells              p4_partition_size
P5     global route probe      base              -           -          -          0          -       -                         part_grt_probe
P6     GDS, sign-off           base              +0.001      0          +0.017     0          0       1,014,135 um2 cells       part_cts, part_route
P7     GDS, sign-off           names             +0.086      0          +0.014     0          0       1,021,360 um2 cells       part_signoff
P8     sign-off, PASS          names             +0.086      0          +0.014     0          0       2,466,717 um2 die         part_signoff
P9     sign-off, PASS          names             +0.086      0          +0.014     0          0       rebuilt from empty        part_signoff
P10    sign-off, PASS          names             +0.086      0          +0.014     0          0       rebuilt from empty        part_signoff
P11    sign-off, PASS          names             +0.086      0          +0.014     0          0       make signoff, clean       part_signoff
P12    sign-off, PASS          names             +0.086      0          +0.014     0          0       make signoff, clean       top_closure
P13    sign-off, PASS          names             +0.086      0          +0.014     0          0       make signoff, clean       top_closure
P14    sign-off, PASS          names             +0.086      0          +0.014     0          0       make signoff, clean       top_closure
P16    sign-off, PASS          names             +0.086      0          +0.014     0          0       make signoff, clean       top_closure
P17    sign-off, PASS          names             +0.190      0          +0.014     0          0       gate diodes, clean        release_1_0_1
P18    sign-off, PASS          names             +0.190      0          +0.014     0          0       also --release, clean     release_1_0_1
P19    sign-off, PASS          names             +0.190      0          +0.014     0          0       release 1.0.1, = P18      release_1_0_1
P20    sign-off, PASS          names             +0.221      0          +0.045     0          0       hold margin 0.05, clean   release_1_0_2
P21    sign-off, PASS          names             +0.221      0          +0.044     0          0       release 1.0.3             release_1_0_3
=====  ======================  ================  ==========  =========  =========  =========  ======  ========================  ====================

The top's runs are given in the following table.

=====  ======================  ================  ============  =========  =========  ==========  ======  ========================  ==================
Run    Stage reached           Partition views   WNS (ns)      TNS (ns)   Hold (ns)  Overflow    DRC     Area                      Record
=====  ======================  ================  ============  =========  =========  ==========  ======  ========================  ==================
T1     detailed placement      trial, placed     -0.001        -0.004     -          -           -       4,718 x 2,566 um die      (this table)
T2     detailed placement      routed base       -0.001        -0.004     -          -           -       52.0% spine utilization   top_ir
T3     clock tree              routed base       -0.841        -119.3     +0.021     -           -       60.2% spine utilization   top_cts
T4     global route, stopped   routed base       -             -          -          present     -       -                         top_cts
T5     clock tree              signed-off P7     -0.264        -1.35      +0.037     16,707 (p)  -       498.96 um spine           top_route
T6     detailed route          signed-off P7     -0.024        -          +0.012     0           0       45.5% spine utilization   top_route
T7     GDS, sign-off           signed-off P7     -5.633 (s)    -1,428     -0.156     0           0       1.105 mm2 cells           top_signoff
T8     global route, stopped   signed-off P7     -2.514 (i)    -80.9      -0.118     0           -       T7's tree                 top_route
T9     global route, stopped   signed-off P7     -0.321 (r)    -          -          0           -       6,454 placement buffers   top_route
T10    detailed route, stop    signed-off P7     -1.405 (g)    -9.56      -0.069     0           3,857   upper-layer capacity      top_route
T11    global route            signed-off P7     -1.321 (g)    -40.7      -0.275     0           -       diodes in the rounds      top_route
T12    global route            signed-off P7     -0.979 (g)    -6.43      -0.019     0           -       rebuilt from empty        top_route
T13    global route            signed-off P7     -1.300 (g)    -8.85      -0.080     0           -       routed after the diodes   top_route
T14    global route            signed-off P7     -0.993 (g)    -3.855     -0.307     0           -       a round after the diodes  top_route
T15    detailed route, stop    signed-off P7     -0.101 (g)    -0.101     +0.046     0           1,089   597.24 um spine           top_closure
T16    GDS                     signed-off P7     -0.012 (g)    -0.019     +0.045     0           0       histogram in two stages   top_closure
T17    GDS, sign-off           signed-off P9     -0.309 (s)    -5.38      -0.189     0           0       rebuilt from empty        top_closure
T18    detailed route, stop    signed-off P10    +0.003 (g)    0          +0.029     0           0       6 threads, stopped        top_closure
T19    GDS, sign-off           signed-off P11    +0.006 (s)    0          -0.028     0           0       make signoff, clean       top_closure
T20    GDS, sign-off           signed-off P11    +0.041 (s)    0          +0.003     0           0       hold margin 0.12 ns       top_closure
T21    GDS, sign-off           signed-off P12    -0.071 (s)    -0.235     -0.002     0           0       0.12 ns on the tree too   top_closure
T22    global route, stop      signed-off P13    -0.587 (g)    -1.105     +0.113     0           -       T20's flow, not repeated  top_closure
T23    GDS, sign-off, stop     signed-off P13    -0.476 (s)    -1.782     -0.110     0           0       sorted by name            top_closure
T24    GDS, sign-off           signed-off P14    +0.042 (s)    0          +0.039     0           0       make signoff, clean       top_closure
T25    detailed route          signed-off P13    +0.032 (e)    0          +0.038     0           0       lost patches, unsigned    top_closure
T26    GDS, sign-off           signed-off P16    +0.042 (s)    0          +0.039     0           0       make signoff, PASS        top_closure
T27    detailed route probe    signed-off P16    -             -          -          0           0       171 strict diodes         release_1_0_1
T28    detailed route, stop    signed-off P17    -0.062 (e)    -0.097     -0.202     -           -       GRT-0116 after repair     release_1_0_1
T29    detailed route, stop    signed-off P17    -0.062 (e)    -0.097     -0.202     -           -       DRT-0352 antenna rounds   release_1_0_1
T30    GDS, sign-off, fail     signed-off P18    -0.060 (s)    -0.060     -0.007     0           0       make signoff, clean       release_1_0_1
T31    ECO stage, sign-off     signed-off P18    +0.074 (s)    0          -0.007     0           0       variant eco, T30          release_1_0_1
T32    ECO stage, sign-off     signed-off P18    +0.074 (s)    0          +0.000     0           0       variant eco2, PASS        release_1_0_1
T33    ECO stage, sign-off     signed-off P19    +0.051 (s)    0          +0.002     0           0       release 1.0.1, PASS       release_1_0_1
T34    detailed route, stop    signed-off P19    -             -          -          0           -       T33's tree, 8 threads     release_1_0_2
T35    detailed route, stop    signed-off P19    -             -          -          0           -       twin of T34, parted       release_1_0_2
T36    ECO stage               signed-off P19    +0.051 (e)    0          +0.048     0           -       rounds, on T33's route    release_1_0_2
T37    detailed route, stop    signed-off P19    -             -          -          -           -       one thread, stopped       release_1_0_2
T38    detailed route, stop    signed-off P19    -             -          -          -           -       twin of T37, stopped      release_1_0_2
T39    ECO stage, sign-off     signed-off P20    +0.053 (s)    0          +0.051     0           0       release 1.0.2, PASS       release_1_0_2
T40    ECO stage               signed-off P20    +0.052 (e)    0          +0.050     0           -       twin of T39, parted       release_1_0_2
T41    ECO stage               signed-off P19    +0.051 (e)    0          +0.051     0           -       on T36's output, 1 cell   release_1_0_2
T42    tree, stopped           trial views       -             -          -          -           -       new scan order, placed    release_1_0_3
T43    ECO stage, sign-off     signed-off P21    +0.148 (s)    0          +0.050     0           0       clocks, record fail       release_1_0_3
T44    ECO stage, sign-off     signed-off P21    +0.094 (s)    0          +0.050     0           0       release 1.0.3, PASS       release_1_0_3
T45    ECO stage               signed-off P21    +0.148 (e)    0          +0.050     0           -       clock buffers, on T43     release_1_0_3
T46    ECO stage, sign-off     signed-off P21    +0.129 (s)    0          +0.050     0           0       release 1.0.4, PASS       release_1_0_4
=====  ======================  ================  ============  =========  =========  ==========  ======  ========================  ==================

Run T4 was stopped during the router's overflow-removal passes (21 of 30)
before it ended, so no overflow figure was printed. An overflow marked (p)
comes from a probe of five overflow passes on the placed database. T6's
slacks are those of the global routing stage's repair, on the routed
estimate, and its DRC count is the detailed router's before the antenna
rounds that follow it. T7's figures marked (s) come from the sign-off
command's run on its routed database before the repair of its routed wiring
(variant unrepaired); the repair was stopped while its routing failed to
converge.

From run T8 on, every estimate uses layer parasitics fitted to sign-off's
extraction (record top_route). A figure marked (g) is the routed estimate at
the end of the global routing stage with those parasitics, one marked (i) is the
estimate after the stage's repair and its incremental routing, and one
marked (r) is the stage's repair before its incremental routing, which did
not end.
Runs T9 to T11 share one placement and tree; T10 and T11 differ only in
where the antenna diodes go. T10's DRC figure is the detailed router's count
after its seventh pass, when the run was stopped. Run T12 was rebuilt from
an empty folder (variant ``base``).
A figure marked (e) is the repair stage's own extraction of the routed top
with the sign-off command's capacitance scale at each corner (run T25, whose
patches were lost, was not signed off). Partition run P15 does not exist:
run T25 took run P13's partition.
Run T16's build folder was lost with its machine before its sign-off run,
and runs P9 and T17 built both levels again from an empty folder (record
top_closure).
