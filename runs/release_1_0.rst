.. ============================================================
.. release_1_0.rst
.. Releases 1.0 and 1.0.1 as the README gave them
.. ============================================================

======================================
Releases 1.0 and 1.0.1, README history
======================================

This record keeps the README's account of releases 1.0 and 1.0.1, its
status section and its weaknesses as they stood at release 1.0.1 (commit
f5d3513), when the README was cut to the current release. The text below
is that account unchanged; the sections named in it are the README's of
that commit.

Releases
========

=======  =======  ================================  ====================================  ==========================================
Version  Commit   Runs                              What changed                          Open
=======  =======  ================================  ====================================  ==========================================
1.0      a8c9007  P16 and T26 (``make signoff``     first release: both levels signed     stricter antenna deck on the top's merged
                  from a clean checkout), P14 and   off from one ``make signoff``, and    layout, 23 gates over the ratio of 200
                  T24 (hand-off)                    ``--release`` passing at both         (pending row antenna_strict), so ``make
                                                                                          signoff`` exits with a failure
1.0.1    5d6e3f6  P19 and T33 (``make signoff``     stricter antenna deck closed at its   hold at fast +0.0017 ns, little margin; the
                  from a clean checkout, the        cause (diodes, antenna values in the  route stage does not repeat exactly (T30
                  ECO stage in it), their           abstracts, stricter diode rounds),    and T33 differ); top views and datasheet
                  ``--release`` runs and hand-off   ECO stage, extra DRC rules on the     figures partly still release 1.0's
                                                    top (pass)
=======  =======  ================================  ====================================  ==========================================

Release 1.0 is the tree at commit a8c9007. Its layouts are runs P16 and T26,
byte-equal in netlists and DEF to runs P14 and T24, on which the hand-off
views were made.

Release 1.0.1 is the tree at commit 5d6e3f6; its runs are P19 and T33,
from one ``make signoff`` in a clean checkout of that commit, which exited
with success (record release_1_0_1, section on the release runs). It
closes the stricter antenna deck at its cause and holds the top to the
kit's extra DRC rules. What changed after release 1.0:

- A diode beside each gate that a partition input drives; antenna values
  (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``) in the partition's abstract
  and in both hand-off abstracts, taken from the layout
  (``scripts/antenna_lef.py``), and a hand-off check that fails an abstract
  without them.
- ``scripts/strict_antenna.py``, which reckons each gate's antenna ratio on
  the routed wires as the kit's stricter deck counts it (on run T26 it
  lists all 11 flagged pins, within 2.4% of the deck), and diode rounds in
  the top's routing session for every gate at 180 or more
  (``flow/clu_top/strict_diodes.tcl``).
- The top's VSS and VDDP edge buses 30 um wide (commit 6d09505), since the
  extra DRC rules (``make top-drc-extra``) found 22 markers of Slt.c.TM2
  on the 40 um buses of run T26.
- Incremental routings and OpenROAD's antenna rounds after the routing
  stage's repair allow congestion (commits 5a3e843 and 326b0d4), after
  runs T28 and T29 stopped there.
- An ECO stage on the finished top (``make top-eco``,
  ``flow/clu_top/eco_stage.tcl``), which ``make signoff`` runs after
  ``top-route`` from commit 0a800c1; sign-off, the own checks, the extra
  DRC rules and the hand-off judge its variant ``eco``.
- ``make signoff`` runs the top's sign-off run and the own checks side
  by side once the top's layout exists (target ``signoff-checks``); each
  step records its exit status, and the target fails for each step that
  failed. Flat timing and the stricter antenna deck wait for the top's
  sign-off run.

Release runs (P19 and T33, one clean checkout of commit 5d6e3f6 beside
the locked limits, ``make signoff NUM_CORES=8`` from an empty build
folder):

- ``SIGNOFF PASS clu_part: 30 passed`` (run P19, byte-equal to run P18)
  and ``SIGNOFF PASS clu_top: 31 passed`` (run T33), the lock and the
  record included; every own check passed: scan shift at both levels,
  clamps, four-state, flat timing in every mode and corner, the ring
  proof, and the stricter antenna deck (``ANTENNA PASS: no item in any
  rule``).
- Run T33: setup +0.0512 ns, hold +0.0017 ns (fast), power 433.3 mW, drop
  0.738% on VDD, port skew 0.258 ns, 67,189 placed cells without fill of
  which 1,818 antenna diodes and 4,097 hold cells.
- ``signoff run signoff/clu_part.toml --release`` on run P19: ``SIGNOFF
  PASS clu_part: 30 passed``; ``make handoff-part``: ``HANDOFF PASS
  clu_part: 0 failed`` with antenna values on every signal pin.
- The extra DRC rules on run T33's layout (``make top-drc-extra``, 4
  cores): ``PASS drc 3 of 3 items passed, 5100 s``.
- ``signoff run signoff/clu_top.toml --release`` on run T33 (own output
  folder): ``SIGNOFF PASS clu_top: 31 passed``.
- ``make handoff`` on runs P19 and T33: ``HANDOFF PASS`` at both levels,
  with antenna values on every signal pin of both abstracts.
- Run T33 is not byte-equal to runs T30 and T32: the route stage's
  incremental global routing after its repair gave other guides from the
  same inputs, so that stage does not repeat exactly (record
  release_1_0_1).

Runs T30 to T32 (commits 326b0d4 to 0a800c1), which led to the release,
are in the same record.

Status
======

Both levels are signed off in release 1.0.1, where one ``make signoff``
from a clean checkout of commit 5d6e3f6 rebuilds them, ends ``SIGNOFF
PASS`` at both and passes every own check (runs P19 and T33, section
Releases above). The target table gives release 1.0.1's runs. The rest of
this section is release 1.0's, where the stricter antenna deck stayed
open, and comes from the following runs, each listed with its record in
``runs/index.rst``.

- Run T24 (top) and run P14 (partition): ``make signoff NUM_CORES=8`` from
  an empty build folder, in a clean checkout of commit 9fa2669 brought to
  commit 829b4a5 during the top's first detailed routing pass, before the
  routing stage read the repair's scripts (the two commits differ in
  ``eco_repair.tcl``, in a default of the top's ``config.mk`` that changes
  no stage of a build from an empty folder, and in records).

  - Partition: ``SIGNOFF PASS clu_part: 29 passed``, with views byte-equal
    to those of runs P10 to P13.
  - Top: the sign-off run inside ``make signoff`` passed 29 checks and
    failed the record, which held run T20's figures: 456 excepted
    endpoints against 452. The extra endpoints are the input of an antenna
    diode on ``rst_n``, which has no timing arc and so ends the paths of
    the exceptions on ``rst_n``; no exception changed (record
    top_closure). ``signoff run signoff/clu_top.toml --record`` on run T24
    then ends ``SIGNOFF PASS clu_top: 29 passed`` and wrote its figures to
    the record (commit 1729ac1).
  - Setup +0.042 ns at slow and hold +0.039 ns at fast, power 432.0 mW,
    static drop 0.724% on VDD.

- Run T26 (top) and run P16 (partition): ``make signoff NUM_CORES=8``
  from an empty build folder in a clean checkout of commit 829b4a5,
  brought to commit 1729ac1 (run T24's record) during its partition's
  flow and to commit e4bdb88 (the flat-timing fix) before its own checks.
  Both sign-off runs inside ``make signoff`` end ``SIGNOFF PASS``:
  ``clu_part: 29 passed`` and ``clu_top: 30 passed``, the record
  included. Its netlists and DEF are byte-equal to run T24's, so its
  figures are run T24's. Its own checks in ``make signoff`` pass but the
  stricter antenna deck (115 items, as run T24): scan shift (4 and 20
  chains), clamps, four-state, flat timing in every mode and corner
  (setup +0.042 ns, hold +0.014 ns) and the ring proof.
- Release runs in run T26's checkout at commit e4bdb88, on runs P16 and
  T26: ``signoff run signoff/clu_part.toml --release`` ends ``SIGNOFF PASS
  clu_part: 29 passed`` and ``signoff run signoff/clu_top.toml --release``
  ends ``SIGNOFF PASS clu_top: 30 passed``.

The runs above were made in checkouts with no copy of the locked limits
beside them, where the sign-off command's lock check is not applicable.
Beside the lock, ``signoff run signoff/NAME.toml --only lock`` passes at
both levels (commit 671d35d), so whole runs there count one check more:
30 at the partition and 31 at the top.

What made the top repeatable and closed (record top_closure):

- Three hook scripts sorted instances by odb handle, whose order follows
  memory addresses, so the top did not repeat from run to run (runs T19,
  T21, T22). They sort by name from commit b40bd01. Runs T23 to T26 repeat
  each other as far as their flows agree, and runs T24 and T26 end in
  byte-equal netlists and DEF.
- The flow's routed estimate read 0.39 ns more setup than sign-off on run
  T23. Sign-off scales extracted capacitance by 1.12 at slow and 0.88 at
  fast, and the worst paths ran through weak drivers with 1 to 2 ns slews.
  From commit 9fa2669 the routed repair rounds go on until setup meets on
  the routed estimate, and a repair on the extracted wiring, with the same
  scale at each corner, follows detailed routing in the routing session
  (``eco.tcl``, ``eco_repair.tcl``). It changed 629 cells (594 hold
  buffers) and 1,260 nets on run T24.
- OpenRCX drops the router's patch rectangles from the wires that it
  extracts, so the repair extracts in an openroad process of its own
  (commit 829b4a5); run T25, which extracted in the routing session, lost
  its minimum-area patches and was not signed off.

Earlier signed-off layouts: run T20 (top, SIGNOFF PASS and release PASS at
commit 9facd5c) was built from run T19's clock tree and is not rebuilt by
the current flow; run P10 is the partition of every run since.

The integration datasheet, the specification's figures and the hand-off
views give runs P10 (equal to P14) and T24. ``make handoff`` in run T24's
clean checkout ends ``HANDOFF PASS`` at both levels, with the sign-off
parasitics of both.

The own checks on run T24's netlists and layouts, from its ``make
signoff``, pass but two (record top_closure):

- Pass: scan shift through the partition's 4 chains and the top's 20
  (32,427 flops), the clamp check (90 of 95 output bits of every partition
  clamped, 5 unloaded), the four-state run with every partition output
  unknown, and the proof that the seed ring never loads and turns at once.
- Flat timing failed inside ``make signoff`` at -0.032 ns on the port path
  ``cluster_ready`` to ``u_cluster_tx/skid_data[60]``: in the flat netlist
  the SDC's port-budget measure took the partitions' registers in and moved
  the budget's reference 0.5 ns later than the top's sign-off run and
  views put it. With the measure given the top's registers alone (commit
  e4bdb88) it passes on run T24 in every mode and corner, with setup
  +0.042 ns and hold +0.014 ns.
- The stricter antenna deck fails: 23 gates over the ratio of 200 on the
  top's merged layout, the worst at 236.3 on ``u_part3``'s pin edge
  (pending row antenna_strict).

The whole design holds 266,532 logic cells (four partitions of 57,309 and
the top's 37,296), the sign-off command's count of the synthesized
netlists with buffers and ties aside, against the requirement's estimate of
about 81,000, or 3.3 times, and 348,472 placed cells without fill
(specification, section 8.4). The final layouts, counted by cell class
(``scripts/cell_classes.py``), hold 20 fewer logic cells in the top
(37,276, whole design 266,512): the count is taken after the flow's
repairs, where the command's is taken before them. The partition's planned size is 57,000 logic cells, corrected at its
first synthesis from an estimate that predated the nearest-mode credit.

The targets are compared with the measured results in the following table.
A run named "sign-off" is the sign-off command's whole run on it.

==========================================  =====================  ========================  ==============  =======
Target                                      Limit                  Measured                  Run             Met
==========================================  =====================  ========================  ==============  =======
event rate, mean of the workload            at most 640 cycles     570 cycles                T33 sign-off    yes
event rate, longest single event            at most 640 cycles     625 cycles                T33 sign-off    yes
bench runs, coverage (top)                  pass, 90%              pass, 99.7/98.6%          T33 sign-off    yes
mutants, all and control (top)              85%, 70%               86.7%, 95%                T33 sign-off    yes
partition setup slack, slow, all modes      at least 0             +0.190 ns                 P19 sign-off    yes
partition hold slack, all corners           at least 0             +0.014 ns (fast)          P19 sign-off    yes
partition static drop (its share)           at most 0.6%           0.281% (3.37 mV, VSS)     P19 sign-off    yes
partition DRC, LVS, antennas, routing       clean                  clean (a)                 P19 sign-off    yes
partition netlist against the RTL           proved                 proved but 292 of 18,884  P19 sign-off    partly (b)
partition cells, buffers and ties aside     at most 85,500         57,309                    P19 sign-off    yes
partition outline                           at most 2.47 mm2       2.467 mm2                 P19 sign-off    yes
partition mutants, all and control          85%, 70%               90%, 85%                  P19 sign-off    yes
partition whole sign-off run                pass                   PASS, also --release      P19             yes
top own cells, buffers and ties aside       at most 39,000         37,296                    T33 sign-off    yes
top outline                                 at most 13.2 mm2       13.14 mm2                 T33 sign-off    yes
top setup slack, slow, all modes            at least 0             +0.051 ns                 T33 sign-off    yes
top hold slack, all corners                 at least 0             +0.0017 ns (fast)         T33 sign-off    yes
top slew, capacitance and fanout limits     none over              none over                 T33 sign-off    yes
top port skew                               at most 0.5 ns         0.258 ns (slow)           T33 sign-off    yes
top DRC, LVS, antennas, routing             clean                  clean (c)                 T33 sign-off    yes
top netlist against the RTL                 proved                 proved but 3 of 31,485    T33 sign-off    partly (b)
top power, workload's full-load window      reported               433.3 mW (typ)            T33 sign-off    -
top static drop, VDD, VDDP, VSS             at most 1%             0.738, 0.143, 0.420%      T33 sign-off    yes
top whole sign-off run                      pass                   PASS                      T33             yes
top from one make signoff, clean checkout   pass                   PASS (31 checks)          T33             yes
four-state run, partitions unknown          no unknown output      pass                      own, T33        yes
clamp check, top netlist                    every output           360 of 360 loaded bits    own, T33        yes
scan shift, partition chains                4 chains               4 of 4 pass               own, P19        yes
scan shift, top chains                      20 chains              20 of 20 pass             own, T33        yes
antennas across the partition edge          ratio at most 200      none over (ANTENNA PASS)  own, T33        yes
flat timing across the hierarchy            at least 0             +0.051 / +0.002 ns        own, T33        yes
seed ring load and turn exclusive           proved                 proved                    own, 829b4a5    yes
==========================================  =====================  ========================  ==============  =======

Notes to the table, from the sign-off reports of the runs named:

(a) The partition's drc ran the kit's main and extra rules; density was not
    checked (the report's note).
(b) The equivalence of the final netlist with the RTL (check ``rtl``) is not
    a full proof at either level. In the partition, 292 of 18,884 compare
    points (the lanes' distance squares, ``g_lane[*].u_lane.distance``)
    rest on 20,000 random cycles; in the top, 3 of 31,485
    (``u_cluster_sort.best_count[10]``, ``u_cluster_tx.skid_data[56]`` and
    ``[61]``). The rest is proved. Both compare with ``scan_en`` at 0, and
    leave out the partition's scan outputs ``scan_out[0]`` to ``[3]`` and
    the top's ``scan_out[16]`` to ``[19]``.
(c) The top's drc in its sign-off run ran the kit's main rules only, as
    the command does over 10,000 cells unless asked, and density was not
    checked. The extra rules ran on run T33's layout in a run of their own
    (``make top-drc-extra``: ``PASS drc 3 of 3 items passed, 5100 s``).
    Its antenna check reads the partition's abstract, which carries
    antenna values from release 1.0.1, and notes nothing ("0 nets break an
    antenna rule").

Known weaknesses of the tests are the following.

- Of the mutants drawn, four of the top's 30 and one of its 20 control
  mutants survive, and three of the partition's 30 and three of its 20
  (run record mutant_survivors). Top survivor 28 writes a count bit of a
  halo bin that never takes a cell, so no input can show it. For the others
  no input sequence was found that makes them change a cluster record or a
  register. They stay listed.
- The bincounts run, which catches every occupancy count fault in a bin
  that takes cells, is in the partition's sign-off bench list but not in
  the top's, whose list is at its limit of twelve runs.
- The top's sign-off drc runs the kit's main rules only, as a run over
  10,000 cells does, and density was not checked at either level. The
  extra rules ran on the top three times: on run T26 (22 markers on the
  edge buses, changed in the flow since), and on runs T32 and T33, where
  they pass; they are not part of ``make signoff``.
- Sign-off's equivalence check of the top compares with ``scan_en`` at 0
  and leaves out ``scan_out[16]`` to ``scan_out[19]``.
- Run T33, release 1.0.1's top, meets hold at fast by 1.7 ps, with little
  margin; its route stage does not repeat exactly (runs T30 and T33 differ
  from the incremental global routing after the repair on), so a rebuild
  may come out above or below that figure.
- Run T32, the repaired top before the release, met hold
  at fast by 0.05 ps on ``u_event_ctrl/position[5]`` to ``entry_x[5]``.
  A probe on run T30's top found the cause: the ECO stage's hold repair,
  asked for 0.05 ns, left that unchanged net on a placement estimate
  (0.100 pF against 0.064 pF extracted), read the path at +0.068 ns and
  did not buffer it (record release_1_0_1). A repair that reads the
  extraction again before a second pass was not tried.
- The ECO stage stopped with OpenROAD's EST-0104 (inconsistent parasitics
  state) at its first repair when run a second time over run T32's own
  output; the cause was not traced, and a top that reaches the stage with
  no setup miss may stop there too (record release_1_0_1).
- The fitted layer parasitics come from one layout (run T7) at the slow
  corner; the fast corner's estimates use the same values.

