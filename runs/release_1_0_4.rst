.. ============================================================
.. release_1_0_4.rst
.. Release 1.0.4: partition clock buffers in the ECO stage
.. ============================================================

===========================================================
Release 1.0.4: a clock buffer at each partition's clock pin
===========================================================

Release 1.0.3 (runs P21 and T44) left one own check open: flat timing
of T44 failed by 0.070 ns at slow on one func-mode path out of a
partition (record release_1_0_3, section 7). This record gives the cause,
the change of the ECO stage that mends it, the run, and what was and was
not checked. The RTL, the partition and the top up to its route stage
are those of release 1.0.3.

Runs
====

=====  ============================================================  ==========================
Run    What ran                                                      Code
=====  ============================================================  ==========================
T46    the ECO stage (``make top-eco NUM_CORES=8``) again on run     29cec44
       T44's route-stage output, in T44's clone (section 2)
=====  ============================================================  ==========================

1 Cause
=======

Each partition's clock pin was driven by its clock gate alone
(``g_part[N].u_part_gate``, an ``sg13g2_slgcp_1``, the kit's only clock
gate with a scan enable). The pin's load is 0.137 pF, so on run T44's
final database the gate's output reached the pin with a slew of 0.866 ns
at slow, and the partition's first tree buffer (``clkbuf_0_clk``) took
0.442 ns with that input.

The partition's timing views are written from the partition's functional
SDC without its driving cells (``flow/clu_part/views.tcl``), so their
arcs count from an ideal edge at the clock pin, and their clock-to-output
tables have only output load as an index. The top's sign-off run, which
times each partition by its view, therefore read the partitions' outputs
as if the pin's edge were sharp. The flat timing check, which reads both
levels' netlists and sign-off parasitics, read 4.247 ns from the pin to
the partition's ``scan_out[1]`` where the view gives 4.033 ns, and
missed setup by 0.070 ns at the top's port ``scan_out[1]``, which
sign-off read at +0.094 ns.

2 Change and run T46
====================

``flow/clu_top/part_clock_buffers.tcl`` puts one ``sg13g2_buf_16``
(``ECO_PART_CLOCK_BUFFER`` in the top's configuration) at each partition
clock gate, beside the partition's clock pin, and lets it drive the pin;
both nets of the gate's output are clock nets. The ECO stage
(``flow/clu_top/eco_stage.tcl``) inserts them in its first round after the
register clock buffers, so that the round's repair, routing and
extraction work on the partitions' new clock arrival. A pin that such a
buffer already drives is left as it is, so the stage still runs on its
own output.

Run T46 is ``make top-eco NUM_CORES=8`` at commit 29cec44 in the clone of
run T44 (record release_1_0_3, section 7), whose variant ``eco`` was
first moved aside. The stage reads T44's route-stage output (variant
``base``), which did not change, and writes variant ``eco`` again. The
stage's log (FLW-0952 and following):

- Before the repair, on the flow's extraction scaled as sign-off's: setup
  +0.0934 and hold -0.0031 ns, 7 register clock pins over 140 ps at
  typical, the worst 155.1 ps (as in T44's stage).
- Round 1: the same three register clock buffers as in T44, then the four
  partition clock buffers (``eco_part_clock_u_part0_23606`` to
  ``_u_part3_23609``). Read with the new nets estimated, setup went from
  +0.0934 to +0.1289 ns: the path to ``scan_out[1]`` was no longer the
  worst. Hold stayed at -0.0031 ns. The same six endpoints as in T44 got
  a hold cell of their own, which brought hold to +0.0503 ns; 16 cells
  were new, resized or moved and 32 nets were routed again. Routed and
  extracted: setup +0.1289, hold +0.0415 ns.
- Round 2: one hold cell, two nets; hold +0.0502 ns.
- After the fill, on the final extraction: setup +0.1289, hold +0.0502
  ns; register clock slews at typical 0 pins over 140 ps, the worst
  139.2 ps. 17 cells new, resized or moved in all. The stricter antenna
  reckoning found no gate at or over 180 in either round.

Lines of the stage's log (``6_eco.log``):

.. code-block:: text

   [INFO FLW-0952] Before the repair, extracted: setup 0.0934 ns, TNS 0.000 ns, hold -0.0031 ns, slew 0, capacitance 0.
   [INFO FLW-1003] Partition u_part0: eco_part_clock_u_part0_23606 (sg13g2_buf_16) at (1152.7, 1680.2) drives its clock pin, after g_part\[0\].u_part_gate/u_cell.
   [INFO FLW-1003] Partition u_part1: eco_part_clock_u_part1_23607 (sg13g2_buf_16) at (3479.8, 1680.2) drives its clock pin, after g_part\[1\].u_part_gate/u_cell.
   [INFO FLW-1003] Partition u_part2: eco_part_clock_u_part2_23608 (sg13g2_buf_16) at (1166.2, 1101.9) drives its clock pin, after g_part\[2\].u_part_gate/u_cell.
   [INFO FLW-1003] Partition u_part3: eco_part_clock_u_part3_23609 (sg13g2_buf_16) at (3478.8, 1101.9) drives its clock pin, after g_part\[3\].u_part_gate/u_cell.
   [INFO FLW-0952] Round 1: 4 partition clock buffers added, 14 changed nets estimated: setup 0.1289 ns, TNS 0.000 ns, hold -0.0031 ns, slew 0, capacitance 0.
   [INFO FLW-0952] Round 1, routed and extracted: setup 0.1289 ns, TNS 0.000 ns, hold 0.0415 ns, slew 0, capacitance 0.
   [INFO FLW-0959] ECO stage: 17 cells new, resized or moved in all rounds.
   [INFO FLW-0952] After the repair, flow extraction scaled as sign-off's: setup 0.1289 ns, TNS 0.000 ns, hold 0.0502 ns, slew 0, capacitance 0.

``scripts/cell_classes.py`` on the final databases of T44 and T46 counts
the same cells in every class but the buffers (14,439 against 14,435,
the four partition clock buffers) and the fill (141,814 against
141,820). ``make top-scan-length`` on T46's final database gives T44's
figures: 10,095 hops, 265,045 um pin to pin, 2,476 buffers and delay
cells on them.

In the flat run (section 3) the gate now drives the buffer's input with a
slew of 0.159 ns and a delay of 0.246 ns (0.716 ns in T44), the buffer
reaches the partition's pin with 0.055 ns of slew, and the partition's
first tree buffer takes 0.260 ns; the register that launches the path to
``scan_out[1]`` is clocked at 4.786 ns against 5.276 ns in T44.

3 Checks of run T46
===================

In the same clone, once the ECO stage had ended: the top's sign-off run
with ``--record`` (8 jobs), since the figures of the record moved from
T44's, beside ``make -j 4 -O signoff-scan-part signoff-scan-top
signoff-clamps signoff-fourstate signoff-ring``; then ``make flat-timing``
and ``make antenna-strict``, as ``signoff-checks`` orders them; the
``--release`` run in its own output folder (6 jobs) and ``make handoff``
beside them.

- Sign-off run: ``SIGNOFF PASS clu_top: 30 passed; not applicable:
  frozen, rebuilt, faults, record``, the record written to
  ``runs/signoff.csv``. Setup +0.1289 ns at slow, func, between registers
  (``u_binner/bin_coarse_hit[57]`` to
  ``u_coarse_hist/g_read[1].group_peak[6]``); the worst output port path
  +0.370 ns (``u_power_ctrl/clamp_release`` to ``scan_out[8]``). Hold
  +0.0502 ns at fast. Register clock slew 139.2 ps at typical (the limit
  150 ps), port skew 0.174 ns (func, slow; 0.183 ns in shift against
  1.2 ns), power 430.12 mW, drop 0.716% VDD, 0.143% VDDP, 0.407% VSS,
  36,858 own cells (buffers and ties aside), wire 5.905 m, mutants 90%
  and 95% (control), coverage 99.7% of lines and 98.6% of branches, 456
  excepted endpoints, event rate 570 cycles mean and 625 longest.
- ``--release`` run (``signoff run signoff/clu_top.toml --release``, own
  output folder, 6 jobs), once the record had been written: ``SIGNOFF
  PASS clu_top: 31 passed``, the record compared (19 of 19 figures).
- Four-state check: ``FOURSTATE PASS``, ``scan_out`` never unknown.
- Clamp check: ``CLAMPS PASS`` (90 of 95 bits of each partition, 5
  unloaded). Ring proof: ``PASS``. Partition scan shift: ``SCAN PASS``.
- Top scan shift: ``SCAN PASS``, all 20 chains (6,762 shift cycles at
  40 ns).
- Flat timing: ``PASS`` in every mode and corner. Setup +0.129 ns at slow
  and hold +0.044 ns at fast, worst of all modes; through the partitions'
  outputs setup +0.420 ns at slow (T44 -0.070) and hold +0.280 ns at fast
  (T44 +0.375); through their inputs setup +0.906 ns at slow (T44 +1.344)
  and hold +0.182 ns at fast (T44 +0.073). The run with the partition's
  parasitics cut to one net fails, as it should.
  The func-mode lines of ``make flat-timing``:

  .. code-block:: text

     func slow: PASS setup WNS 0.129 ns, TNS 0.000 ns
     func slow: PASS hold WNS 0.144 ns, TNS 0.000 ns
     func slow: INFO setup through partition outputs: worst slack 0.420 ns
     func slow: INFO hold through partition outputs: worst slack 0.866 ns
     func slow: INFO setup through partition inputs: worst slack 0.906 ns
     func slow: INFO hold through partition inputs: worst slack 0.840 ns
     func fast: PASS setup WNS 2.832 ns, TNS 0.000 ns
     func fast: PASS hold WNS 0.044 ns, TNS 0.000 ns
     func fast: INFO setup through partition outputs: worst slack 3.027 ns
     func fast: INFO hold through partition outputs: worst slack 0.280 ns
     func fast: INFO setup through partition inputs: worst slack 3.224 ns
     func fast: INFO hold through partition inputs: worst slack 0.182 ns

- Stricter antenna deck on T46's GDS (``make antenna-strict``, 3
  threads): ``ANTENNA PASS: no item in any rule``.
- ``make handoff``, the partition's views written again from P21's
  database: ``HANDOFF PASS clu_part: 0 failed`` and ``HANDOFF PASS
  clu_top: 0 failed``. The UPF isolates 360 instances and the netlist
  holds 360 clamps. 63,532 nets in each top SPEF; mean clock-to-output
  2.310, 3.375 and 5.327 ns at fast, typical and slow. The top's views'
  worst slack at slow, typical and fast: setup +0.13, +2.05, +2.87 ns,
  hold +0.17, +0.11, +0.05 ns.

4 The top views' clock tree path
================================

The top's views give ``clk`` a clock tree path whose values do not bound
the registers' insertion delay. In T44's slow view the minimum (3.873
ns) lay above the maximum (3.056 ns); in T46's slow view they are 2.508
and 4.621 ns (rise). A session on the slow view's own inputs (the
sign-off database, the slow SPEF of the hand-off and the view SDC, with
the clock's source latency at 0), run once for this record and not part
of the flow, gave with ``report_clock_latency -include_internal_latency``
a minimum of 2.38 ns of network latency at ``u_part2/clk`` plus 1.23 ns
of the partition's own tree from its view, and a maximum of 4.85 ns at
``u_coarse_hist/g_coarse[43].entry_sum[18]``. Divided by the SDC's 5%
early and late derates, 2.38 and 4.85 ns are the 2.508 and 4.621 ns of
the view. ``write_timing_model`` thus picks the sink by its latency with
a partition's own tree, but writes only the arrival at the sink's pin:
where a partition is the earliest sink (T46) the minimum leaves out its
1.23 ns tree, and where it was the latest (T44) the maximum left out its
tree and fell below the minimum.

5 Partition clock pins after the buffers
========================================

A second session, run once for this record and not part of the flow, read
the sign-off run's database and SPEF of one corner with the partition's
view of that corner, the sign-off command's ``sdc.tcl`` and the
functional SDC (with its 5% derates and clock port driver), and took the
late rising arrival and slew at each partition's clock pin and clock
gate, and the mean arrival over the 10,109 clock pins that
``all_registers`` gives (the top's registers and the four partitions).

==============================  ================  ================  ================  ================
Figure (ns)                     ``u_part0``       ``u_part1``       ``u_part2``       ``u_part3``
==============================  ================  ================  ================  ================
clock pin arrival, slow         2.922             3.175             2.898             3.178
clock pin slew, slow            0.079             0.082             0.078             0.082
gate clock input slew, slow     0.042             0.238             0.161             0.238
gate clock input slew, typ      0.027             0.194             0.124             0.194
==============================  ================  ================  ================  ================

The mean over the clock pins was 4.797 ns at slow (with the late
derate; sign-off's mean over the top's registers, 4.588 ns, is taken
without it). With the view's 1.456 ns from the clock pin to the
partition's registers (the figure that the tree's step takes), also
derated, the partitions' registers sit 0.35, 0.09, 0.37 and 0.09 ns
before that mean, or 0.33, 0.09, 0.35 and 0.09 ns with the derate taken
out; in run T44 the tree's step logged them 0.005 ns before and 0.277,
0.023 and 0.338 ns after (record release_1_0_3, section 7). The top's
tree was not balanced again around the new arrival.

Not run or not checked
======================

- CI (``.ci/run`` with an empty HOME, ``NUM_CORES=3``) passed in a clean
  clone of commit 29cec44; the commits after it change records and
  documents only.
- The route stage was not run again; T46's route-stage output is T44's.
  T46 is not one uninterrupted ``make signoff`` (record release_1_0_3,
  section 7, for how T44's build began).
- The drop maps in ``doc/img`` stay those of the run that
  ``runs/top_signoff.rst`` names; T46's drop figures equal T44's.
- The partition clock buffers are judged by the sign-off command's
  checks and flat timing; no own check measures the slew at the
  partitions' clock pins.
- The view's clock tree path (section 4) was traced in one session at
  slow only; the figures of section 5 come from one session a corner at
  slow and typical.
