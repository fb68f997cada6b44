.. ============================================================
.. release_1_0_3.rst
.. Release 1.0.3: top RTL mends, placed scan order, UPF
.. ============================================================

=================================================================
Release 1.0.3: histogram and rail-loss mends, scan, power intent
=================================================================

Release 1.0.2 (runs P20 and T39) left two RTL faults in the top, a scan
order of the top's chains by x alone, and a delivered UPF that named
clamps the netlist no longer holds. All four changes are in the top, so
the partition was only rebuilt and the top was laid out again from its
synthesis. This record gives the cause and fix of each, the runs, and what
failed or was not checked.

Runs
====

=====  ============================================================  ==========================
Run    What ran                                                      Code
=====  ============================================================  ==========================
T42    top through placement and into the tree on trial partition    working tree of 16201ec
       views from the partition's floorplan (3 threads), to try the
       new scan order; its tree was stopped (section 3)
P21    release partition, clean clone (section 5)                    cd5eef3, then 999086e
T43    release top, in the same clone (section 5)                    999086e
T44    release top again, chain ends and clock buffers (section 7)   d00f7a4, then 1feda5e
T45    ECO stage trial on T43's route-stage output (section 6)       1feda5e's flow, see 6
=====  ============================================================  ==========================

A partition flow started in the working checkout was stopped in global
placement when the release clone was started; it has no number.

1 Coarse histogram at full rate
===============================

The merge stage of ``coarse_hist`` cleared its read while ``due`` or the
write stage's last beat was set, ahead of the forwarding from the write
stage. In the cycle after an event's last beat is written, ``due`` is 1
while the write stage already holds the next event's first beat and the
merge stage its second. A second beat that hit a coarse bin of the first
beat therefore read it as empty and wrote back its own energy alone, so
the first beat's sum, peak and bin were lost. The read now clears on the
write stage's last beat first, then forwards the write stage, and only
then clears on ``due``, ahead of the held data and the bank (commit
1cccfa6).

The bench run backtoback (commit 999086e) holds the failing input (events
A and B) and 24 pairs of short events, each second event taken at the
edge after the first one's last beat. On the RTL before the fix it stops
at event B:

.. code-block:: text

   expected 0000c02062079058  cluster index=0 x=88 y=121 energy=8290 count=3 bit62=0
   received 0200c02062079058  cluster index=1 x=88 y=121 energy=8290 count=3 bit62=0
   BENCH FAIL

A copy of the bench that counted mismatches instead of stopping found 19
wrong events on that RTL, event B and all 18 pairs whose beat 1 reuses a
coarse bin of beat 0. On the fixed RTL the run passes with all 25 second
events taken at full rate. The six pairs whose beat 2 reuses the bin were
sent correctly on both RTLs.

2 An event begun in the fourth cycle after a rail fall
======================================================

At the edge that registers ``rail_lost``, ``cell_rx`` registered
``cell_ready`` from ``start_ok``, which ``event_ctrl`` still formed from
``power_ctrl``'s old state. ``cell_ready`` was then 1 for one more cycle,
and a first beat taken at the fourth edge after the fall of ``vddp_good``
reached ``event_ctrl`` one cycle after the ``rail_lost`` pulse, when it
was no longer dropped. ``part_ready`` now falls with the synchronized
fall (``(state == ON) & part_on & ~fall``), so the link closes from the
fourth edge, and an event begun up to the third edge is dropped and
discarded (commit 1cccfa6). The interface states the third edge as the
last at which an event can begin.

The bench run rail_start offers the first beat of an event at edges -2 to
7 from the fall, with the block idle and on. On the fixed RTL, events
taken up to edge 3 are discarded and counted in DISCARDS, and the others
wait for the power-up and are sent. On the RTL before the fix:

.. code-block:: text

   rail loss 6, first beat of event 6 offered at edge 4 from the fall, not taken, expected sent after the power-up
   cell_ready is 1 at edge 4 after vddp_good fell, outside the event that was loading
   BENCH FAIL

The rail-down check of every run now requires ``cell_ready`` at 0 from the
fourth edge after a fall (it was the fifth), and rail_credits fails on the
old RTL with it too. With the old bound, the event taken at edge 4 never
ended and the run stopped at the stall limit of 6,000 cycles.

3 Scan order
============

``flow/clu_top/scan_stitch.tcl`` sorted the top's clk scan flops by x and
dealt them to chains 16 to 18 in turn. The spine is 4,718 um wide and
597 um tall, so consecutive flops of a chain were close in x and anywhere
in the spine's height. Each of chains 16 to 18 now takes one band of the
spine by y, in the order of its scan input pin, and runs it in an odd
number of strips (seven here), west to east and back, so that it still
ends at the east scan outputs. Within each 20 um window of a strip the
flops of the clock-gate group that the chain is on come first. Chain 19
(``pclk``, 49 flops) is ordered nearest neighbour from its scan input.

The stitching script logs both orders on the same global placement. On
that of the release's top (run T43, equal in these lines to trial run
T42) the hops of chains 16 to 18 sum as given in the following table,
flop centre to flop centre from the scan input pin to the scan output pin.

=============================================  ==============  ===============
Order                                          Length (mm)     Ratio
=============================================  ==============  ===============
x order dealt in turn (release 1.0.2)          1,682           1
bands in seven strips (this release)           205             0.12
=============================================  ==============  ===============

.. code-block:: text

   Scan: chain 16 holds 3349 flops, 1228 clock-gate changes, 69514 um placed, 557388 um in x order
   Scan: chain 17 holds 3349 flops, 857 clock-gate changes, 68698 um placed, 563670 um in x order
   Scan: chain 18 holds 3348 flops, 1232 clock-gate changes, 66891 um placed, 561054 um in x order

Flops of different clock-gate groups lie mixed in the spine, so a chain
still changes group at about one hop in three.

Run T42 took its partition views from the partition's floorplan, whose
clock is not yet a tree. Its tree builder balanced the top's registers to
that view and put them at 76.7 ns at slow (6,154 delay buffers), so the
run was stopped in the tree and gave no hold figures. The release's top
(section 5) gives the hold cells and the routed hop length.

4 Power intent against the netlist
==================================

The UPF named 380 clamps (95 of each partition) by their RTL hierarchy and
``u_power_ctrl/clamp_release`` as the isolation signal. The final netlist
holds 360, because the flow removes the clamps on the unloaded
``credit_index`` outputs, and every clamp's enable is ``clamp_release |
test_mode``, one net for each partition. The hand-off check compared the
UPF only with its source.

The source UPF now has one strategy for each partition, with the RTL's
enable. ``flow/handoff/upf.py`` writes the delivered UPF from the
delivered netlist: exactly its clamps, and as isolation signal the net
that drives their enable pins, traced back through buffers. On run T42's
placed netlist it found 360 clamps in four strategies, each on the net
``g_part[p].u_part_clamp/enable``, which a NAND of the inverted
clamp_release and test_mode drives. The hand-off check now compares the
UPF with its source outside the isolation section and its isolation
instances and signals with the delivered netlist. ``tests/unit/test_upf.py``
(in ``make ci``) shows the check failing on a missing clamp, an extra
instance, the old signal name and a changed domain.

5 Release runs
==============

The release runs build both levels in a clean clone of commit cd5eef3,
beside the locked limits, with an empty HOME and an empty build folder,
from ``make signoff NUM_CORES=8``. The clone was brought to commit 999086e
(scan order, UPF, bench) during the partition's flow; the two differ in
the top's flow, the hand-off, the bench and records, not in the
partition's inputs. Once the partition's sign-off run had written its
parasitics and only its drc remained, ``make signoff`` was stopped and its
remaining steps (``make part-views``, ``make top-route``, ``make
top-eco``, ``make -j 6 -O signoff-checks``) were started by hand in the
same clone, one after another, so that the top did not wait for the
partition's extra DRC rules (about an hour on one core). The partition's
sign-off run went on by itself to its end.

- Run P21: ``SIGNOFF PASS clu_part: 30 passed``; setup +0.2209 ns (slow),
  hold +0.0445 ns (fast), power 81.855 mW, drop 0.281% (VSS), as run P20.
- ``signoff run signoff/clu_part.toml --release`` on run P21 (own output
  folder, 3 jobs): ``SIGNOFF PASS clu_part: 30 passed``.
- ``make handoff-part`` on run P21: ``HANDOFF PASS clu_part: 0 failed``.
- Run T43, placement: 57,294 cells at 39.5% of the spine; the tree's
  repair inserted 1,155 hold buffers and ended at setup -0.226 and hold
  +0.048 ns on the flow's estimates; the global routing stage's repair
  ended at setup +0.019 and hold +0.093 ns (FLW-0995). Its first detailed
  routing wrote 5.90 m of wire, against 7.49 m in release 1.0's run T24.
- Run T43, route stage (FLW-0946): routed, before its repair, setup
  -0.009 and hold -0.032 ns; repaired on the estimates +0.145 and +0.050
  (89 cells new, resized or moved, 180 nets); routed again after the
  repair +0.145 and +0.014 ns. The stricter antenna rounds added 81, 5 and
  3 diodes.
- Run T43, ECO stage (FLW-0952, -0954, -0966): before the repair setup
  +0.1486 and hold +0.0137 ns on the flow's extraction. The hold repair's
  two passes (20 nets changed) left the worst endpoint there, so seven endpoints
  under 0.05 ns got a cell at their pin (``sg13g2_buf_1``), the worst
  ``u_event_ctrl/g_credit[1].records[50]$_DFF_P_/SCD`` at +0.0137 ns, which
  brought the stage's reading to +0.0501 ns (17 cells and 34 nets changed).
  Round 1 routed and extracted read setup +0.1486 and hold +0.0501 ns,
  round 2 found nothing to repair, and after the fill the final
  extraction, scaled as sign-off's, read setup +0.1486 and hold +0.0501
  ns. The stage's report, GDS and picture steps were running when these
  records were closed.
- From synthesis to the end of the route stage the top took four hours,
  three of them in the route stage. Its first detailed routing reached no
  violation in about 40 minutes. The flow's own antenna repair then routed
  again five times, the last four for one net that it did not mend, about
  seven minutes each, and the incremental routing after the repair met the
  same loop twice more. The stricter antenna rounds that follow mended
  those nets. Fewer rounds of the flow's repair (its iteration limit is 5)
  were not tried.

The scan hops and hold cells of the route stage's output (``make
top-scan-length`` and ``scripts/cell_classes.py`` on its ``6_final.odb``)
are given in the following table, against the figures of the x order.

==================================  ======================  ======================
Figure                              x order                 bands (T43, route)
==================================  ======================  ======================
scan hops, flop centres, placed     1,682 mm (T43 log)      205 mm
scan hops, pin to pin, routed       not measured            264 mm
hold cells (``hold*``)              3,484 (T24, final)      2,571
of which on scan hops               not measured            2,395 cells
hold buffers of the tree's repair   2,499 (T24)             1,155
total wire                          7.49 m (T24)            5.90 m
==================================  ======================  ======================

The hops are about one eighth as long, and the hold cells fell by about a
quarter, but most of those left still sit on scan hops. Neighbouring flops
of a band often hang on different leaves or gated branches of the tree, so
a hop still meets the skew between them. An order taken after the tree,
by leaf clock net, was not tried.

- Run T43, four-state check (``make fourstate`` on the ECO stage's
  netlist, started by ``signoff-checks``): ``FOURSTATE FAIL``, with
  ``scan_out unknown 3324 times, first at 8.334 ns``; every other output
  passed. Chain 16 now ends on ``u_event_ctrl/g_credit[1].records[32]``, a
  register without reset (its ``RESET_B`` is tied), whose value stays
  unknown in the functional run, and ``scan_out[16]`` shows it. Chains 17
  to 19 end on registers with a reset (``u_cluster_tx/cluster_data[13]``
  and ``[1]``, ``u_apb_regs/prdata[29]``). The x order had ended every
  chain at its easternmost flop, which lay among the reset registers of
  the cluster link. The mend, not made in this release, is to end each
  chain on a register that the reset clears; it needs a new layout of the
  top.

- Other own checks of ``signoff-checks`` on runs P21 and T43: ring proof
  ``PASS``, clamps ``CLAMPS PASS`` (90 of 95 bits of each partition
  clamped, 5 unloaded), partition scan shift ``SCAN PASS`` (4 chains).

The rest of ``signoff-checks`` on run T43 (the top's sign-off run, the
top's scan shift, flat timing and the stricter antenna deck) ran later, in
a new clone of commit 3e7f77b (the same flow, checks and bench as 999086e)
over the same build folder, with ``make -j 4 -O signoff-top-run
signoff-scan-top signoff-flat signoff-antennas NUM_CORES=6``:

- Top sign-off run: ``SIGNOFF FAIL clu_top (not signed off): 29 passed;
  failed: clocks, record``. The check ``clocks`` found 3 of 10,105
  register clock pins over the limit of 150 ps at typical, the worst
  162.22 ps at ``u_coarse_hist/g_coarse[13].entry_sum[21]$_DFF_P_/CLK``
  (section 6). The check ``record`` found 452 excepted endpoints against
  456 recorded and 5.8993e+06 um of wire against 7.489e+06 recorded; the
  recorded figures are release 1.0's (run T24). Its figures: setup
  +0.14764 ns, hold +0.050075 ns, power 429.85 mW.
- Top scan shift: ``SCAN PASS``, all 20 chains (``CHAINS PASS``).
- Flat timing: every mode and corner passes; func at slow setup +0.064 ns
  (through the partitions' outputs), hold +0.044 ns at fast.
- Stricter antenna deck on the top's GDS: ``ANTENNA PASS``.

6 Clock slew at long leaf nets
==============================

The three pins over the clock slew limit in run T43 hang on leaf nets of
the coarse entries' gated clocks. Each such net, driven by an
``sg13g2_buf_16``, runs to five registers up to 900 um apart, because
placement spreads one coarse entry's sum, peak and corner registers along
the adders and comparators that feed them (on
``clknet_3_3_0_u_coarse_hist/g_coarse[13].entry_clk``: the driver at
x = 1,203 um, registers at x = 1,085 to 1,955 um). At typical, on the
flow's own extraction of run T43's ECO stage, 8 pins read over 140 ps,
the worst 162.2 ps, equal to the sign-off command's 162.22 ps.

The ECO stage now reads every register clock pin's slew at typical in a
process of its own (``flow/clu_top/clock_slew.tcl``, on the typical
Liberty files and the stage's nominal extraction), and on each net with
pins over 140 ps puts an ``sg13g2_buf_8`` at the centre of those pins,
which then drives them (``flow/clu_top/clock_buffers.tcl``). The stage's
rounds then route the changed nets and repair setup and hold; after the
final extraction the stage reads the slews again and warns if any pin is
still over. The buffers go in after the round's incremental global
routing has started. In a first trial they went in before it, and one of
the five new nets (``eco_clock_net_4``) got no route guide, so the
stricter antenna reckoning stopped the stage on a net with pins and no
wire. The incremental routing reroutes what changes once it has started;
that this buffer alone did not move in legalisation is a guess that was
not checked.

Run T45, a trial of the stage on run T43's route-stage output (variant
eco2, 6 threads, in a scratch checkout with the stage's files of commit
1feda5e and a print of the nets without a route guide before detailed
routing, which listed none), put five buffers on five nets, for 8 pins
over 140 ps. Its rounds ended at setup +0.1480 and hold +0.0501 ns on the
final extraction, against +0.1486 and +0.0501 ns in T43's own ECO stage,
and its final reading of the slews was 1 pin over 140 ps, the worst
141.2 ps (``u_coarse_hist/g_coarse[44].entry_corner[0]``, 0.1412 ns, on a
net whose far pins the stage had buffered), against 162.2 ps before. The
trial's layout was not signed off.

7 Second release top (run T44)
==============================

Run T44 lays the top out again with the chain ends of commit d00f7a4 and,
from its ECO stage on, the clock buffers of commit 1feda5e (section 6).
It ran in a new clean clone (build folder outside the checkout,
empty HOME) of commit d00f7a4. Its build folder began with
copies of run P21's partition (flow results, views, sign-off and
hand-off) and of run T43's top up to ``3_2_place_iop.odb``: synthesis,
floorplan and the first placement steps, whose inputs are equal in content
between commits 999086e and d00f7a4. Their dates were set in their old
order, after the clone's files, so that make took them as made; from
global placement on, every stage ran in the clone, by ``make top-route
NUM_CORES=8`` and then ``make top-eco NUM_CORES=8`` with the clone
brought to commit 1feda5e before the ECO stage. This is not one
uninterrupted ``make signoff``.

The scan stitching logged, on T44's global placement, the chain ends that
it chose (``Scan:`` lines of ``3_3_place_gp.log``):

.. code-block:: text

   Scan: chain 16 ends on u_cluster_sort/sent\[4\]$_DFFE_PN0P_, cleared by core_rst_n, moved from place 1425 of 3349, -26.5 um added
   Scan: chain 17 ends on u_cluster_tx/cluster_data\[4\]$_DFFE_PN0P_, cleared by core_rst_n, moved from place 478 of 3349, -32.0 um added
   Scan: chain 18 ends on u_cluster_tx/cluster_data\[3\]$_DFFE_PN0P_, cleared by core_rst_n, moved from place 2392 of 3348, -19.9 um added
   Scan: chain 19 ends on u_apb_regs/prdata\[29\]$_DFFE_PN0P_, cleared by apb_rst_n, moved from place 49 of 49, 0.0 um added
   Scan: chains 16 to 19 210700 um placed, chains 16 to 18 1682112 um in x order

A first version of the rule took the last cleared register in each chain's
order; in chain 16 that lay 428 places back and added 7.3 mm of scan wire
(76,784 um against 69,514 um), so the run was stopped in placement and the
rule now takes the cleared register whose move adds the least length.

- Placement: 57,301 cells, 11,907 of them buffers.
- Tree: the partitions' clock pins came to -0.005, +0.277, +0.023 and
  +0.338 ns from the mean of the top's registers (T43: -0.007, +0.041,
  -0.012, +0.131); the repair read setup -0.480 ns and hold +0.048 ns and
  put in 1,368 hold buffers (T43: -0.226, 1,155).
- Global routing stage: setup +0.027, hold +0.105 ns after two repair
  rounds (FLW-0995).
- Route stage (FLW-0946): routed, before its repair, setup +0.034 and hold
  -0.027 ns; repaired on the estimates +0.131 and +0.050; routed again
  +0.129 and -0.003 ns. The flow's antenna repair routed again twice (4
  nets, then 1); the stricter antenna rounds added 71 and 2 diodes. Wire
  5.914 m. The stage took 2 h 45 min.
- Route-stage output (``make top-scan-length`` and
  ``scripts/cell_classes.py`` on ``6_final.odb`` of variant base): scan
  hops 264,958 um pin to pin, 2,469 buffers and delay cells on them; 3,036
  hold cells, 36,838 logic cells.
- ECO stage: before the repair, on the flow's extraction, setup +0.0934
  and hold -0.0031 ns; 7 register clock pins over 140 ps at typical, the
  worst 155.1 ps, so three clock buffers went in (on the leaf nets of
  ``g_coarse[23]``, ``g_coarse[42]`` and ``g_coarse[43]``). Six endpoints
  got a hold cell of their own, the worst
  ``u_tsum/tsum_out[1]$_DFF_P_/SCD`` at -0.0031 ns, which brought the
  stage's reading to hold +0.0503 ns. Round 1 routed and extracted read
  setup +0.0941 and hold +0.0418 ns; round 2's hold repair (one cell, two
  nets) read +0.0502 ns. After the fill the final extraction, scaled as
  sign-off's, read setup +0.0941 and hold +0.0502 ns, and the slews at
  typical 0 register clock pins over 140 ps, the worst 139.2 ps
  (FLW-0952, -0959, -0997). 13 cells were new, resized or moved in all.

Checks of run T44, in the same clone, from a script that started them
once the ECO stage had ended: the top's sign-off run with ``--record``
(8 jobs), since the new layout moves the recorded figures of release 1.0
(wire 5.905 m against 7.489 m), beside ``make -j 4 -O signoff-scan-part
signoff-scan-top signoff-clamps signoff-fourstate signoff-ring``; then
``make flat-timing`` and ``make antenna-strict``, as ``signoff-checks``
orders them.

- Sign-off run: ``SIGNOFF PASS clu_top: 30 passed; not applicable:
  frozen, rebuilt, faults, record``, the record written to
  ``runs/signoff.csv``. Setup +0.0942 ns (the worst at slow, func, on the
  port path ``u_part0/scan_out[1]`` to ``scan_out[1]``; +0.1289 ns between
  registers), hold +0.0502 ns at fast, register clock slew 139.2 ps at
  typical (the limit 150 ps), port skew 0.174 ns (func, slow), power
  430.03 mW, drop 0.716% VDD, 0.143% VDDP, 0.407% VSS, 36,858 own cells
  (buffers and ties aside), wire 5.905 m, mutants 90% and 95% (control),
  coverage 99.7% of lines and 98.6% of branches, 456 excepted endpoints.
- ``signoff run signoff/clu_top.toml --release`` (own output folder, 5
  jobs), once the record had been written: ``SIGNOFF PASS clu_top: 31
  passed``, the record compared (19 of 19 figures).
- Four-state check: ``FOURSTATE PASS``, ``scan_out`` never unknown.
- Clamp check: ``CLAMPS PASS`` (90 of 95 bits of each partition, 5
  unloaded).
- Ring proof: ``PASS``. Partition scan shift: ``SCAN PASS``.
- Top scan shift: ``SCAN PASS``, all 20 chains.
- Flat timing (``make flat-timing``, both levels' netlists and sign-off
  parasitics): ``FAIL`` in func at slow, setup -0.070 ns (TNS -0.070 ns,
  one endpoint); every other mode and corner passes, hold +0.044 ns at
  fast. The failing path runs from ``u_part0/g_lane[1].u_sram.read_data[16]``
  through the partition's ``scan_out[1]``, its clamp and eight wire buffers
  across the spine to the top's port ``scan_out[1]``, which the functional
  SDC budgets at 3.4 ns. Sign-off, which times the partition by its view,
  reads the same path at +0.0942 ns. In the flat run the partition's clock
  gate ``g_part[0].u_part_gate`` (``sg13g2_slgcp_1``, the kit's only
  gate size) drives the partition's clock pin with a slew of 0.866 ns at
  slow, and the partition's first tree buffer then takes 0.442 ns; the
  view's clock-to-output (3.80 to 3.95 ns at that load) is a table of
  output load alone, with no index for the slew at the clock pin, and the
  flat run reads 4.247 ns from the pin to the partition's output. Run T43 had the same gate slew (0.865 ns) and
  passed flat timing at +0.064 ns through the partition outputs. Not
  mended in this release: a buffer after each partition gate, or budgets
  that allow for the slew, needs a new ECO round and sign-off.
- Stricter antenna deck on the top's GDS (``make antenna-strict``):
  ``ANTENNA PASS: no item in any rule``.
- ``make handoff`` in the same clone (the partition's hand-off copied from
  P21 and not run again): ``HANDOFF PASS clu_top: 0 failed``. The
  delivered UPF isolates 360 instances and the netlist holds 360 clamps;
  it names each clamp's enable net as its isolation signal. 63,528 nets
  in each top SPEF; mean clock-to-output 2.311, 3.377 and 5.331 ns at
  fast, typical and slow. The top's views' worst slack at slow, typical
  and fast: setup +0.09, +1.88, +2.87 ns, hold +0.17, +0.11, +0.05 ns.

Not run or not checked
======================

- Run T43's top is not signed off (clocks, record and the four-state
  check fail), and the hand-off of its top was not run.
- The UPF writer and its check ran in ``make handoff`` on run T44's final
  netlist, on run T42's placed netlist and on the unit test's small
  netlist; no power-aware simulation or equivalence tool read the UPF.
- On run T44's final database (``make top-scan-length`` and
  ``scripts/cell_classes.py`` after the ECO stage) the scan hops measure
  265,045 um pin to pin with 2,476 buffers and delay cells on them, and
  the top holds 3,040 hold cells. T43's figures are those of its route
  stage.
- Runs T42 to T44 share the new scan order; the x order was not laid out
  again on this release's RTL, so its routed hop length and hold cells
  are not known beside T43's and T44's (the T24 figures come from
  release 1.0).
- Run T45's layout was not signed off.
