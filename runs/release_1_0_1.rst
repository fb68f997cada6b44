.. ============================================================
.. release_1_0_1.rst
.. Release 1.0.1: the stricter antenna deck at its cause, antenna values
.. in the abstracts, the top's extra DRC rules
.. ============================================================

===============================================
Release 1.0.1: antennas across levels, full DRC
===============================================

Release 1.0 (commit a8c9007, runs P16 and T26) left one own check failing
in ``make signoff``: the stricter copy of the kit's antenna deck (``make
antenna-strict``) found 23 gate shapes over the ratio of 200 on the top's
merged layout. This record gives their cause, the changes of the flow, the
probes that tested them and the release run.

The 23 gate shapes of run T24
=============================

The deck's report (``build/checks/antenna/clu_top/antenna.lyrdb`` of run
T26, whose layout is byte-equal to run T24's) holds 115 items: each gate
shape once for each metal from the layer of its long wire up. A gate's two
or three shapes (its n and p transistors) carry the same ratio, so the 23
shapes are 11 input pins. Each shape was placed in the top's final
database by its centre (``openroad -python``, the top's instances and the
partitions' outlines); none lies inside a partition. The layer of the long
wire is the one whose metal the deck adds; the layer on which a diffusion
(a driver's output or a diode) first joins the gate's wire was taken from
the deck's per-layer values and confirmed on the router's wires by
``scripts/strict_antenna.py`` (below).

===================================================  ===  ==============================  =====  =========  ===============  ==================================
Gate pin (level: top)                                Sh.  Net                             Ratio  Long wire  Diffusion joins  Nearest diode
===================================================  ===  ==============================  =====  =========  ===============  ==================================
``g_part[3].u_part_clamp/g_bit[75].u_and/u_cell/A``  2    ``raw_mode_x[38]``              236.3  Metal3     Metal4 (diode)   ``part_diode_833``, 2.2 um, Metal4
``hold22249/A``                                      2    ``g_coarse[32].write_first``    203.5  Metal2     Metal3 (driver)  none on the net
``u_coarse_hist/g_coarse[10].entry_sum[4]/SCD``      2    ``g_coarse[35].entry_sum[4]``   202.3  Metal4     Metal5 (driver)  none on the net
``u_binner/s1_bin[4]/SCD``                           2    ``u_binner/count[350]``         201.9  Metal2     Metal3 (driver)  none on the net
``u_event_ctrl/g_credit[1].records[152]/SCD``        2    ``g_credit[2].records[204]``    201.3  Metal2     Metal3 (driver)  none on the net
``hold22238/A``                                      2    ``g_coarse[13].entry_sum[10]``  201.3  Metal2     Metal3 (driver)  none on the net
``g_part[0].u_write_queue/wr_data[59]/SCD``          2    ``bin_coarse_hit[34]``          201.1  Metal4     Metal5 (driver)  none on the net
``hold22701/A``                                      2    ``g_read[0].group_sum[81]``     201.0  Metal4     Metal5 (driver)  none on the net
``u_coarse_hist/_21261_/A1`` (``a22oi_1``)           2    ``u_coarse_hist/net11602``      200.7  Metal2, 3  Metal4 (driver)  none on the net
``u_coarse_hist/ring_sum[307]/SCD``                  2    ``g_coarse[40].entry_sum[3]``   200.2  Metal4     Metal5 (driver)  none on the net
``wire20087/A`` (``buf_4``)                          3    ``wr_data[66]``                 200.0  Metal3     Metal4 (driver)  none on the net
===================================================  ===  ==============================  =====  =========  ===============  ==================================

(Sh.: gate shapes of the pin; the ``u_coarse_hist/``, ``u_event_ctrl/``
and ``u_binner/`` prefixes of the nets are left out, and the registers'
``$_DFF_P_`` suffixes.)

By class:

* Partition input gates behind a top wire: none in run T24. Run T20 had
  one (the hold buffer on ``merged_x[11]`` inside ``u_part3``, 230.7).
* Top gates driven by a partition output: one, the clamp gate on
  ``raw_mode_x[38]`` (``u_part3/mode_x[2]``). The deck adds the top's 26.0
  um2 of Metal3 and the partition's own 19.2 um2 of Metal3 between the pin
  and its driver, which joins only on Metal4 inside the partition. The
  top's diode beside the gate, 2.2 um away, was joined by the router
  through a Metal4 jog, so it too counts only from Metal4.
* Spine gates with a long wire of their own: ten, six of them scan inputs
  (``SCD``) on the stitched chains, three hold buffers and one buffer. Each
  net's driver joins it one layer above the long wire; none has a diode.

Cause
-----

OpenROAD's antenna check credits a driver's diffusion on every layer of
its net. On run T26's ``5_route.odb``, ``check_antennas -verbose`` gives
``hold22238/A`` a cumulative Metal2 ratio of 200.36 against a required
ratio of 12,648 (the kit's ``ANTENNACUMDIFFAREARATIO`` for the driver's
diffusion), and ``repair_antennas -ratio_margin 10`` finds no violation.
The kit's deck, as the stricter copy runs it, credits a diffusion only on
the layers from the one on which it joins. Neither the flow's rounds nor
the sign-off command's antenna check can see these gates, whatever margin
is given. The partition's abstract had no antenna values, so the top's
router and check could not see the partition's gates or the wire inside
it either.

The earlier record of run T20 named the attempt of a 10% ratio margin on
run T23's routed database. It found no gate for the reason above, not for
want of global routes.

The stricter reckoning: scripts/strict_antenna.py
=================================================

``scripts/strict_antenna.py`` reckons each gate's ratio on a routed
database as the stricter deck counts it: for each metal layer it joins the
net's wire pieces by the segments and vias at or below that layer, and adds
the layer's metal over the gate area only where no diffusion is joined.
The router writes each segment as a path of its own and records no pins in
its wires, so pieces join where they lie, and a pin joins the wire points
on its shapes (a pin reached at two points joins them on its own Metal1).
With ``--summary`` it writes, for each port of a block, the metal of each
layer joined to the port inside the block, the gate area and whether a
diffusion is joined, and the top's reckoning adds that at each partition
pin (``clu_part_antenna.json`` beside the partition's views).

On run T26's top, with run P16's partition summary (15 s on one thread):

* it lists all 11 pins of the table at 196.2 to 235.7, against the deck's
  200.0 to 236.3: each within 2.4% of the deck and all but one under it
  (235.7 against 236.3 on the clamp gate, 201.6 against 203.5 on
  ``hold22249``, 200.2 against 200.0 on ``wire20087``);
* its worst without the partition summary was 202.7: the clamp gate read
  135.8 without the partition's own Metal3, which is why the summary is
  taken;
* 166 gate pins read 180 or more, 504 read 150 or more. It leaves out via
  area, the router's patches and the cells' own Metal1 (0.6 to 3.9 of
  ratio in the deck's items), which is why the flow acts from 180.

Before it matched, two errors of the script were seen and fixed: with the
wires' junctions taken as their joins it found no pin at all (every ratio
0), and with a pin joined at one point it split nets whose driver the
router reached at two points (a ratio of 449 on
``u_coarse_hist/fanout9987/A``, which the deck does not flag).

Flow changes
============

* Partition (``flow/clu_part/global_route.tcl``): before global routing,
  besides the diode at each input pin, a ``sg13g2_antennanp`` abuts each
  gate that an input drives (146 on run P16's clock-tree database, one for
  each read input), so that the router joins it to the gate by the
  shortest wire, on the lowest routing layer. The partition's own antenna
  rounds stay.
* Partition views (``part-views``): ``scripts/antenna_lef.py`` writes
  ``ANTENNAGATEAREA`` on each input pin and ``ANTENNADIFFAREA`` on each
  output pin of ``clu_part.lef`` from the partition's final database, and
  ``scripts/strict_antenna.py --summary`` writes the port summary. The
  hand-off LEFs of both levels get the same values, and the hand-off check
  fails a LEF without them.
* Top (``flow/clu_top/strict_diodes.tcl``, sourced by ``eco.tcl`` in the
  routing session): rounds of the reckoning on a copy of the routed
  database, each gate at or over 180 getting a diode abutting its cell (a
  partition input, one in the spine's row beside the pin), only the diodes
  legalised, their nets routed again from new global routes. One pass of
  up to two rounds runs before the repair on the extracted wiring, so that
  the repair times the rerouted nets, and one of up to three after it, for
  the nets that the repair added or changed, followed by OpenROAD's own
  antenna rounds. The top's diodes beside the partition pins and the clamp
  gates, placed before global routing, stay.

What was not done: a diode joined on Metal1 itself. The router's lowest
routing layer is Metal2, and a Metal1 wire drawn by the flow between a
diode and a gate was not tried; the diodes abut the gates instead, and the
reckoning after routing judges where they joined.

Run T27, the diode rounds on run T26's routed top
=================================================

``flow/clu_top/strict_diodes.tcl`` was first run as a probe on a copy of
run T26's routed database (``5_2_route.odb``, variant ``strict``, 8
threads), after a fresh global routing for its incremental mode, with run
P16's partition summary (commit 441039c's scripts but for the pass split,
which came after). The reckoning's log:

======  ======================  ======================  ==================================
Round   Gates at 180 or more    Worst before the round  Detailed routing after the diodes
======  ======================  ======================  ==================================
1       166                     235.7 (clamp gate)      0 violations
2       3                       195.1                   0 violations
3       2                       229.4                   0 violations
final   0                       179.9                   (check_antennas: 0 violations)
======  ======================  ======================  ==================================

171 diodes in all, legalised without a placement violation, each round's
routing taking 2 to 7 minutes. Rerouting a net from new global routes can
raise another gate on it (``u_coarse_hist/hold23821/A`` read 229.4 after
round 2), which the next round catches; the flow therefore runs up to two
rounds before the repair on the extracted wiring and up to three after it.
The probe's database was then filled, reported and streamed with the
partition's GDS of run P16 (the flow's ``do-5_3_fillcell do-5_route
do-finish do-gds`` on variant ``strict``), and the stricter deck ran on
its merged layout (``make antenna-strict`` with that GDS, 4 threads)::

    INFO 31 rules in the report
    ANTENNA PASS: no item in any rule

So the 171 diodes clear all 23 gate shapes of runs T24 and T26 and add
none. The probe was not signed off; the release run below is.

The top's extra DRC rules on run T26
====================================

``make top-drc-extra`` (the top's sign-off configuration with
``extra_rules = true``, ``--only drc``, its own output folder, 4 cores) ran
once on run T26's layout, the layout of release 1.0, in 5,695 s::

    FAIL  drc          3 of 4 items passed, 5695 s
            fail rule/Slt.c.TM2: 22 of 'Max. TopMetal2 width without requiring a slit = 30.00'
            note: black boxes, not checked inside: clu_part (passed in build/signoff/clu_part/report.json)
            note: density was not checked

The 22 markers are the pieces of the VSS and VDDP edge buses on TopMetal2,
40 um wide, north and south (for example x = 0 to 928.1 um, y = 26 to
66 um); the VDD bus, 20 um wide, and the 12 um spine straps pass. The kit
wants a slit in TopMetal2 wider than 30 um. From commit 6d09505 the two
buses are 30 um wide, each keeping the edge that lies over the partitions'
TopMetal1 straps, where the grid joins them, and giving up its outer 10 um.
On run T26's tap-cell database the new grid's step gave the buses at
y = 36 to 66 and 81 to 111 um (south) and 2,674.62 to 2,704.62 and
2,719.62 to 2,749.62 um (north), 472 VSS and 368 VDDP vias between
TopMetal1 and TopMetal2 (424 and 368 before), and the taps at the new bus
centres, which the top's sign-off configuration now gives as its power
sources. The release run's layout is the one that the extra rules judge
below.

Run P17 and run T28: make signoff from a clean checkout, stopped at the top
===========================================================================

``make signoff NUM_CORES=8`` ran from an empty build folder in a clean
checkout of commit 8193b38, brought to commit 6d09505 (the edge buses of
the section above) during the partition's sign-off run, before any step of
the top. Between the two commits only the top's grid, the top's sign-off
configuration and records changed.

The partition, run P17, ends ``SIGNOFF PASS clu_part: 29 passed`` (lock
not applicable, as in every clean checkout without the locked limits
beside it), the record matched:

======================================  ==============  ==============
Figure (sign-off)                       P16             P17
======================================  ==============  ==============
setup slack, slow                       +0.086 ns       +0.190 ns
hold slack, fast                        +0.014 ns       +0.014 ns
power (typ, workload window)            81.84 mW        81.80 mW
static drop, VSS                        0.281%          0.281%
placed cells without fill               70,554          70,702
of which antenna diodes                 219             366
hold cells                              105             106
wire length                             2.916 m         2.924 m
======================================  ==============  ==============

The 147 further diodes are the 146 beside the gates that the inputs drive
and one more from the antenna rounds. The views step wrote the antenna
values into ``clu_part.lef`` (146 inputs with gate areas of 0.1092 to
1.4508 um2, 7 unread inputs with their diodes' diffusion, 95 outputs with
0.7068 to 0.7086 um2) and the port summary for the top.

The top, run T28, stopped in its routing stage. The global routing stage
found 276 antenna violations on its first round (run T24: 235), now that
the partition's inputs carry gate areas. After detailed routing the first
pass of diode rounds placed 166 diodes (162, then 4; the worst before them
201.8 on ``hold22087/A``, the last at 180.0). On the extracted wiring the
routed top then read setup -0.062 ns and hold -0.202 ns (run T24: +0.023
and -0.126 ns); the repair changed 910 cells and 1,821 nets and read setup
+0.052 and hold +0.050 ns on its estimates. The incremental global routing
of those 1,821 nets then ended with congestion, and OpenROAD stopped the
stage::

    [INFO FLW-0989] Nets routed again after the repair: 1821.
    [ERROR GRT-0116] Global routing finished with congestion.

Every later step of ``make signoff`` failed for want of the top's layout.
Incremental routing keeps every other net where it lies, so it can't clear
a crowded region as a full routing can. From commit 5a3e843 the two
incremental routings of the routing session allow congestion, and the
detailed router, which can move the wires near it, clears what is left.

Run T29: the top's routing stage again, stopped
===============================================

In run T28's checkout, brought to commit 5a3e843, ``make top-route
NUM_CORES=8`` ran the routing stage again from run T28's global routing.
It repeated run T28 pass for pass up to the repair (166 diodes before it,
the same 910 cells and 1,821 nets). The incremental global routing of those
nets then ended with a warning in place of the error (GRT-0115), and the
detailed router routed them to 0 violations in 10 minutes. OpenROAD's
antenna check then found 24 violations; ``repair_antennas`` placed 26
diodes with an incremental global routing of its own, which does not allow
congestion, and the detailed router refused the guides that it left::

    [INFO GRT-0012] Found 24 antenna violations.
    [INFO GRT-0015] Inserted 26 diodes.
    [ERROR DRT-0352] Input route guides are congested.

So the stage stopped again, in the antenna rounds that follow the
repair's rerouting, and no top of release 1.0.1 was built in this run of
work. What was not tried: taking those antenna rounds out in favour of the
diode rounds of ``strict_diodes.tcl`` that follow them (a gate under 180 on
the stricter reckoning, which credits no diffusion, is under the kit's
cumulative ratio of 200 on OpenROAD's check too, but OpenROAD's via and
partial ratios would still need a check), or a repair that adds fewer
cells where the first diode pass rerouted nets (run T28's repair changed
910 cells against run T24's 629, since the pass's 166 rerouted nets read
setup -0.062 ns and hold -0.202 ns on the extracted wiring against run
T24's +0.023 and -0.126 ns).

Run P18 and run T30: make signoff from a clean checkout
=======================================================

``make signoff NUM_CORES=8`` ran from an empty build folder in a clean
checkout of commit 326b0d4 (OpenROAD's antenna rounds after the repair's
rerouting allow congestion), placed beside the locked limits, so that the
sign-off command's lock check applies.

The partition, run P18, ends ``SIGNOFF PASS clu_part: 30 passed``, the
record matched, with run P17's figures to the last digit (setup +0.190 ns,
hold +0.014 ns at fast, 70,702 placed cells without fill, 81.80 mW, drop
0.281%). In the same checkout ``signoff run signoff/clu_part.toml
--release`` (its own output folder, 6 threads) ends ``SIGNOFF PASS
clu_part: 30 passed``, and ``make handoff-part`` ends ``HANDOFF PASS
clu_part: 0 failed``.

The top, run T30, passed its routing stage for the first time in this
release. It repeated run T28 up to the repair (166 diodes in the first
pass, 910 cells and 1,821 nets changed), and the detailed router then
routed the changed nets to 0 violations. OpenROAD's antenna rounds after
them, now allowing congestion, found 28, 2, 1, 1 and 1 violations and
placed 32, 2, 1, 1 and 1 diodes; the sixth check found none. The second
pass of the stricter reckoning found 22 gates at 180 or more (the worst
201.9 on ``hold24667/A``), gave them 22 diodes in one round and then found
none. The repair's own extraction read setup -0.060 ns, TNS -0.060 ns and
hold -0.005 ns after the rerouting.

The top's sign-off run inside ``make signoff`` ended ``SIGNOFF FAIL
clu_top (not signed off): 30 passed; failed: slack``, the record matched:

- setup -0.0598 ns at slow, in modes func and sum_only, on one endpoint:
  ``u_binner/bin_coarse_hit[7]`` to ``u_coarse_hist/g_read[0].group_sum[20]``;
- hold -0.0050 ns at slow (``u_event_ctrl/credit_head[6]`` to
  ``g_credit[2].records[95]/SCD``, and -0.0008 ns on one more endpoint);
- hold -0.0071 ns at fast on the input port path ``cell_data[39]`` to
  ``u_cell_rx/rec_energy[19]`` (and -0.0013 ns from ``cell_data[26]``),
  in every mode.

Its other figures: power 433.2 mW (run T24: 432.0 mW), drop 0.737% on VDD
(0.724%), port skew 0.257 ns (0.253 ns), 67,113 placed cells without fill,
of which 1,826 antenna diodes and 4,013 hold cells (``scripts/cell_classes.py``
on the final database). The setup miss and the slow hold misses are the
ones that the repair's extraction read; the repair runs once, and its
rerouting of 1,821 nets moved them. ``make signoff`` went on to its own
checks: scan shift passed through the partition's 4 chains and, on run
T30's netlist, the top's 20 (``SCAN PASS`` both). ``make signoff`` was
stopped during the top's scan shift, which ran on to its end, since its
top would not be signed off; the other own checks ran on the repaired top
below.

Run T31: the ECO stage on run T30
=================================

The misses were left to a scripted ECO stage on the finished top
(``make top-eco``, ``flow/clu_top/eco_stage.tcl``, commit d233a61): a copy
of run T30's ``6_1_fill.odb`` as variant ``eco``; the wiring extracted from
a copy in a process of its own, scaled at each corner as sign-off scales
it; ``repair_timing`` for setup and hold to the route stage's margins of
0.05 ns; new and resized cells legalised alone; the changed nets' wires
destroyed and routed again with congestion allowed; OpenROAD's antenna
rounds and the stricter diode rounds as in the route stage; fill; and the
flow's final report and GDS steps. Nothing is extracted in the session
that writes the database, so the router's patches stay.

The stage resized 3 cells, swapped the pins of one and inserted 49 hold
buffers (73 cells, 146 nets), then placed 2 diodes in OpenROAD's rounds
and 2 in the stricter ones (the worst 190.0 on ``hold25053/A``). Its
extraction after the repair read setup +0.058 ns and hold 0.000 ns.
``signoff run signoff/clu_top.toml -D variant=eco`` (own output folder)
ended ``SIGNOFF FAIL clu_top (not signed off): 30 passed; failed:
slack``, routing and drc among the passes: setup +0.0735 ns, slow hold
met, but hold at fast -0.0075 ns from ``cell_data[39]`` and -0.0016 ns from
``cell_data[26]``, in every mode. The stricter antenna deck on run T31's
merged layout (``make antenna-strict`` on variant ``eco``, 4 threads)::

    INFO 31 rules in the report
    ANTENNA PASS: no item in any rule

Cause of the fast-corner miss: the input ports' budgets count from the
register nearest the mean clock arrival (``at_mean_arrival``), which the
SDC picks when it is read. Sign-off reads it at one corner at a time on
the final wiring and picked ``u_event_ctrl/g_credit[2].records[350]`` at
fast; the flow's ``6_1_fill.sdc`` holds the pick made on the global
route's estimate, ``u_binner/bin_coarse_hit[23]``, and on it the stage read
those two paths above 0.046 ns. From commit 0a800c1 the stage reads the
SDC again on the extracted wiring, and the extraction after it.

Run T32: the ECO stage with the SDC read again
==============================================

The same stage at commit 0a800c1 on run T30, as variant ``eco2``, in the
same checkout. With the SDC read again its extraction read hold -0.024 ns
before the repair (setup -0.060 ns); the pick in its two-corner session
stayed ``u_binner/bin_coarse_hit[23]`` for ``clk`` (the register whose
larger offset from the two corners' means is the smallest), so the pick
itself did not change; which of the SDC's settings read anew moved the
reading from -0.005 to -0.024 ns was not traced. It resized 2 cells, swapped the
pins of one and inserted 49 hold buffers (82 cells, 164 nets), and placed
4 diodes in OpenROAD's rounds and 2 in the stricter ones. Its extraction
after the repair read setup +0.074 ns and hold 0.000 ns.

``signoff run signoff/clu_top.toml -D variant=eco2`` (own output folder,
5 threads) ends ``SIGNOFF PASS clu_top: 31 passed; not applicable: frozen,
rebuilt, faults``, the lock and the record included (record figures within
their 2%: setup +0.0735 ns against the recorded +0.0422, power 433.28 mW
against 432.01, 456 excepted endpoints as recorded):

======================================  ==============  ==============
Figure (sign-off)                       T24             T32
======================================  ==============  ==============
setup slack, slow                       +0.042 ns       +0.0735 ns
hold slack, all corners                 +0.039 ns       +0.00005 ns
worst hold path                         \-              ``u_event_ctrl/position[5]``
                                                        to ``entry_x[5]``, fast
hold at slow                            \-              +0.0027 ns
power (typ, workload window)            432.0 mW        433.3 mW
static drop VDD, VDDP, VSS              0.724, 0.114,   0.738, 0.143,
                                        0.384%          0.420%
port skew (slow)                        0.253 ns        0.258 ns
placed cells without fill               \- (a)          67,199
of which antenna diodes                 \- (a)          1,832
hold cells                              \- (a)          4,093
======================================  ==============  ==============

(a) Not taken from run T24 for this table. Run T32's counts are
``scripts/cell_classes.py`` on its final database; run T30's were 67,113,
1,826 and 4,013.

The hold slack of +0.00005 ns at fast is met but carries no margin: the
stage's hold repair, asked for 0.05 ns, ended with its worst hold at
+0.050 ns, and its extraction after rerouting read that endpoint at
0.000 ns, as sign-off does (0.05 ps above zero).

A probe found why. It ran the stage's first part (load, extraction, SDC,
setup and hold repair, no routing) on run T30's finished top again, as
variant ``probe`` in the same checkout, with ``report_checks -path_delay
min -corner fast`` to ``u_event_ctrl/entry_x[5]`` before and after each
repair (log ``6_probe.log``). Before the hold repair the path read
+0.0024 ns, with 0.064 pF on the net ``u_event_ctrl/position[5]`` from the
extraction (sign-off on run T30: +0.0024 ns). After it the same path read
+0.068 ns, with 0.0998 pF on that net: the repair had left the net on a
placement estimate in place of its extracted parasitics, so it counted
the endpoint as met and did not buffer it. Run T32's final netlist has the
net as before, with the same four pins and the same wire (132.8 um for the
capture clock's leaf net, unchanged), so its extraction reads the old
0.064 pF again and the slack goes back to zero. A hold repair that reads
the extraction again for the nets it left unchanged, and then repairs
once more, would see such endpoints; it was not tried in this release.

A second pass of the stage over run T32's own output (variant ``eco3``,
the unchanged script on a copy of run T32's ``6_1_fill.odb``) stopped
before it changed anything: ``[ERROR EST-0104] inconsistent parasitics
state`` in ``repair_timing -hold`` when its setup repair found no
violation, and in ``repair_timing -setup`` itself when asked for a setup
margin of 0.1 ns. OpenROAD raises that error when a repair starts while
nets wait for their parasitics to be updated; which of the stage's steps
before the repair leaves them so on that input was not traced. The stage
has so far run only on a top with setup misses (runs T31 and T32), and a
top that reaches it with none may stop there in the same way.

Own checks on run T32 (variant ``eco2``, each in its own folder), from
the same checkout:

- clamp check: 90 of 95 output bits of every partition clamped, 5
  unloaded; four-state run with unknown partition outputs: ``FOURSTATE
  PASS``;
- scan shift through the partition's 4 chains: ``SCAN PASS``; the ring
  proof: ``PASS (proved; the cut pair fails as it should)``;
- the stricter antenna deck on run T32's merged layout (``make
  antenna-strict``, 3 threads): ``INFO 31 rules in the report``,
  ``ANTENNA PASS: no item in any rule``;
- flat timing on sign-off's exported netlists and parasitics of runs T32
  and P18: ``FLAT PASS`` in every mode at slow and fast, setup +0.063 ns
  (func, slow), hold +0.000 ns at fast (three decimals) and +0.003 ns at
  slow, and the cut-parasitics input fails as it should;
- ``make handoff`` with run T32's database, its sign-off parasitics and
  exported layout (``HANDOFF_TOP_DB``, ``HANDOFF_TOP_PARASITICS``,
  ``HANDOFF_TOP_VIEW_DB``): ``HANDOFF PASS clu_part: 0 failed`` and
  ``HANDOFF PASS clu_top: 0 failed``, with ``LEF antenna values on every
  signal pin`` at both levels (the top's abstract: 299 inputs with
  ``ANTENNAGATEAREA``, 312 outputs with ``ANTENNADIFFAREA``, 644 signal
  pins; the partition's: 146 and 102), 65,420 nets in each top SPEF and a
  mean clock-to-output of 2.104, 3.097 and 4.892 ns at fast, typical and
  slow (release 1.0: 2.068, 3.042 and 4.797 ns);
- ``signoff run signoff/clu_top.toml -D variant=eco2 --release`` (own
  output folder, 5 threads): ``SIGNOFF PASS clu_top: 31 passed; not
  applicable: frozen, rebuilt, faults``, with the partition's release run
  of run P18 beside it;
- scan shift through the top's 20 chains on run T32's netlist (32,427 of
  32,427 scan flops on a chain, 6,762 shift cycles): ``SCAN PASS``;
- the extra DRC rules (``make top-drc-extra`` on variant ``eco2``, 5
  cores): ``PASS  drc  3 of 3 items passed, 5888 s``, 862 rules, with the
  notes that the partition is a black box (passed in its own run) and that
  density was not checked. No Slt.c.TM2 marker is left on the 30 um edge
  buses. One raw marker stands in the deck's output, M3.d (Metal3 area
  under 0.144 um2) on x = 1,115.52 to 1,116.09 um, y = 1,091.06 to
  1,091.26 um, inside ``u_part2`` 1.2 um from its edge: in the GDS that
  the top's run checks, the black-boxed partition keeps a band of metal at
  its edge but not its via cells, so the router's patch rectangle at the
  ``Via2_YX``/``Via3_XY`` stack on input ``wr_data[29]`` stands alone at
  0.114 um2, where in the partition's own GDS it merges with the
  ``Via3_XY`` enclosure. The command does not count that marker, being
  inside the black box, and the partition's own drc, with the main and
  extra rules (862 rules, run P18), passes on the shape.

CI (``.ci/run`` in a clean clone of commit ee5a0d5, empty HOME, 4 cores)
passed in about 12 minutes, after the Makefile and the top's sign-off
configuration moved to variant ``eco``.

The picture of run T32's routed top is ``doc/img/clu_top_t32.png``,
drawn by ``flow/clu_top/snapshot.tcl`` in ``make top-eco``.

Release runs P19 and T33: make signoff from a clean checkout
=============================================================

``make signoff NUM_CORES=8`` ran from an empty build folder in a clean
clone of commit 5d6e3f6 placed beside the locked limits (so the lock check
applies), with an empty HOME. That commit runs the ECO stage inside ``make
signoff`` and the top's sign-off run beside the own checks (target
``signoff-checks``). Every step ended with success, and ``make signoff``
with it:

- partition (run P19): ``SIGNOFF PASS clu_part: 30 passed; not
  applicable: frozen, rebuilt, levels, faults``. Its netlist, DEF, SDC and
  timing views are byte-equal to run P18's, so its figures are run P18's:
  setup +0.190 ns, hold +0.014 ns, 70,702 placed cells, 81.80 mW, drop
  0.281%;
- top (run T33, variant ``eco``): ``SIGNOFF PASS clu_top: 31 passed; not
  applicable: frozen, rebuilt, faults``, the lock and the record included;
- own checks, each step's exit status 0: scan shift through the
  partition's 4 chains and the top's 20 (``SCAN PASS`` twice), clamp check
  (90 of 95 output bits of every partition clamped, 5 unloaded), four-state
  run (``FOURSTATE PASS``), ring proof (``PASS (proved; the cut pair fails
  as it should)``), flat timing in every mode at slow and fast (``FLAT
  PASS`` in each; setup +0.051 ns at func slow, hold +0.002 ns at fast),
  and the stricter antenna deck on run T33's merged layout: ``INFO 31 rules
  in the report``, ``ANTENNA PASS: no item in any rule``.

Run T33 is not byte-equal to run T30 and run T32. Its route stage matched
run T30's log line for line up to the end of the repair (910 cells,
1,821 nets, the same slacks), but the incremental global routing of the
changed nets that follows, with congestion allowed, gave 598,104 route
guides where run T30's gave 598,108, and from there the detailed routing
and the antenna rounds differ (26 and 1 diodes in OpenROAD's first rounds
after the repair against 32, 2, 1 and 1; 18 diodes in the stricter rounds
against 22). The same commit's code, the same thread count and the same
inputs gave two results, so this stage does not repeat exactly; its cause
inside the incremental global router was not traced.

The ECO stage on run T33's routed top read setup -0.058 ns and hold
-0.019 ns on its extraction before the repair; it resized 1 cell, swapped
the pins of one and inserted 59 hold buffers (85 cells, 170 nets), placed
5 diodes in OpenROAD's rounds and 1 in the stricter ones, and its
extraction after the repair read setup +0.051 ns and hold +0.002 ns.

======================================  ==============  ==============
Figure (sign-off)                       T32             T33 (release)
======================================  ==============  ==============
setup slack, slow                       +0.0735 ns      +0.0512 ns
hold slack, fast                        +0.00005 ns     +0.0017 ns
hold slack, slow                        +0.0027 ns      +0.0078 ns
power (typ, workload window)            433.3 mW        433.3 mW
static drop VDD, VDDP, VSS              0.738, 0.143,   0.738, 0.143,
                                        0.420%          0.420%
port skew (slow)                        0.258 ns        0.258 ns
placed cells without fill               67,199          67,189
of which antenna diodes                 1,832           1,818
hold cells                              4,093           4,097
logic cells (command's count)           37,296          37,296
======================================  ==============  ==============

Run T33's cell counts are ``scripts/cell_classes.py`` on its final
database; its logic cells by that script are 37,276, where the sign-off
command counts 37,296 (the difference is explained in the README's
status). Its hold at fast, +0.0017 ns, is met with little margin; the
cause found by the probe above (a net left on a placement estimate in the
hold repair) applies to this stage as well.

The extra DRC rules on run T33's layout (``make top-drc-extra``, 4 cores,
own folder): ``PASS  drc  3 of 3 items passed, 5100 s``, with the notes
that the partition is a black box (passed in its own run) and that
density was not checked.

``signoff run signoff/clu_part.toml --release`` on run P19 (own output
folder, 4 threads): ``SIGNOFF PASS clu_part: 30 passed; not applicable:
frozen, rebuilt, levels, faults``. ``make handoff-part`` on run P19:
``HANDOFF PASS clu_part: 0 failed``, with ``LEF antenna values on every
signal pin`` and a mean clock-to-output of 1.039, 1.499 and 2.317 ns at
fast, typical and slow.

``signoff run signoff/clu_top.toml --release`` on run T33 (own output
folder, 9 threads, beside the hand-off): ``SIGNOFF PASS clu_top: 31
passed; not applicable: frozen, rebuilt, faults``.

``make handoff`` on runs P19 and T33, in the same checkout, with the
sign-off parasitics of both: ``HANDOFF PASS clu_part: 0 failed`` and
``HANDOFF PASS clu_top: 0 failed``, with ``LEF antenna values on every
signal pin`` at both levels (the top's abstract: 299 inputs with
``ANTENNAGATEAREA``, gate area 0.1092 to 2.9016 um2, 33 unread inputs
with a comment, 312 outputs with ``ANTENNADIFFAREA``, 644 signal pins),
65,424 nets in each top SPEF and a mean clock-to-output of 2.103, 3.095
and 4.889 ns at fast, typical and slow.

The picture of run T33's routed top is ``doc/img/clu_top_t33.png``, drawn
by ``flow/clu_top/snapshot.tcl`` in ``make top-eco``.
