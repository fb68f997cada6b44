.. ============================================================
.. integration.rst
.. Integration datasheet of Piemontite-CLU
.. ============================================================

==============================
Piemontite-CLU integration
==============================

1 Design
========

Piemontite-CLU is delivered as the hardened top ``clu_top`` in IHP SG13G2.
The top holds four copies of the hardened partition ``clu_part`` on the
switched rail VDDP, and its own logic on the always-on rail VDD. VSS is
common. This document gives what a chip integrator needs to place, power,
time and test the block. Ports, link formats, registers and sequences are
those of the Piemontite-CLU interface, and the power scheme is that of the
Piemontite-CLU specification, section 7.

Except where a figure names another run, the partition's figures come from
run P20, whose whole sign-off run ends ``SIGNOFF PASS``; its rebuild P21,
the partition of release 1.0.3, gives the same sign-off figures. The top's
figures come from run T46 (release 1.0.4), the repaired top (variant
``eco``), whose sign-off run ends ``SIGNOFF PASS``. The views are
built by ``make handoff`` from the final database of each level, with the
sign-off parasitics of both levels (section 7).

2 Outline and pins
==================

2.1 Top outline
---------------

The top is a rectangle of 4,717.68 by 2,785.62 um (13.14 mm2), with its
origin at the lower left corner. The spine runs the full width between
y = 1,092.42 and 1,689.66 um (158 rows, 597.24 um). The partitions take the
corners, each with its pin edge on the spine. Their placement in run T46 is
given in the following table.

==========  ===========  ==============================  ===================  ==================================
Instance    Orientation  Lower left, upper right (um)    Pin edge             Pins along the edge (x, um)
==========  ===========  ==============================  ===================  ==================================
u_part0     R0           29.76, 1,689.66 to 2,343.84,    south, y = 1,689.66  1,068.48 to 1,305.60
                         2,755.62
u_part1     R0           2,373.60, 1,689.66 to           south, y = 1,689.66  3,412.32 to 3,649.44
                         4,687.68, 2,755.62
u_part2     MX           29.76, 26.46 to 2,343.84,       north, y = 1,092.42  1,068.48 to 1,305.60
                         1,092.42
u_part3     MX           2,373.60, 26.46 to 4,687.68,    north, y = 1,092.42  3,412.32 to 3,649.44
                         1,092.42
==========  ===========  ==============================  ===================  ==================================

The abstract ``clu_top.lef`` of run T46 is class BLOCK with 644 signal pins
and the three supply pins of section 3. Its obstructions cover the whole
outline on every layer from Metal1 to TopMetal2, so no wire of the parent
may cross the block.

2.2 Top pin map
---------------

The signal pins lie on three edges. The link inputs, the tower-sum input and
the test controls are on the west edge on Metal3, the link outputs on the
east edge on Metal3, and the APB and board pins on the south edge on Metal2,
within 200 um of the centre line (x = 2,358.84 um). Pin positions are the
centres of the pin shapes along their edge, as written by ``make handoff``
into the pin map of run T46. They are given in the following table.

=============  =====  =====  ======  ============================
Port group     Pins   Edge   Layer   Position along the edge (um)
=============  =====  =====  ======  ============================
clk            1      west   Metal3  y = 1,660.26
rst_n          1      west   Metal3  y = 1,155.42
scan_en        1      west   Metal3  y = 1,677.90
test_mode      1      west   Metal3  y = 1,673.70
scan_in        20     west   Metal3  y = 1,097.46 to 1,684.62
cell_valid     1      west   Metal3  y = 1,339.38
cell_data      64     west   Metal3  y = 1,152.06 to 1,639.26
cell_ready     1      west   Metal3  y = 1,336.02
tsum_in        192    west   Metal3  y = 1,098.30 to 1,348.62
tsum_out       192    east   Metal3  y = 1,098.30 to 1,353.66
cluster_valid  1      east   Metal3  y = 1,408.26
cluster_data   64     east   Metal3  y = 1,145.34 to 1,609.86
cluster_ready  1      east   Metal3  y = 1,404.90
scan_out       20     east   Metal3  y = 1,097.46 to 1,684.62
pclk           1      south  Metal2  x = 2,546.40
presetn        1      south  Metal2  x = 2,515.68
psel           1      south  Metal2  x = 2,514.72
penable        1      south  Metal2  x = 2,552.16
pwrite         1      south  Metal2  x = 2,511.84
paddr          12     south  Metal2  x = 2,159.52 to 2,556.96
pwdata         32     south  Metal2  x = 2,161.44 to 2,512.80
prdata         32     south  Metal2  x = 2,509.92 to 2,557.92
pready         1      south  Metal2  x = 2,516.64
pslverr        1      south  Metal2  x = 2,513.76
vddp_good      1      south  Metal2  x = 2,510.88
=============  =====  =====  ======  ============================

2.3 Partition outline and pins
------------------------------

The partition is 2,314.08 by 1,065.96 um (2.467 mm2). All 248 signal pins
lie on its south edge on Metal2, between x = 1,038.72 and 1,275.84 um, in
the order of the following table (run P20).

=============================================  =====  ============================
Port groups                                    Pins   Position along the edge (um)
=============================================  =====  ============================
wr_valid, wr_addr, wr_data                     80     x = 1,038.72 to 1,114.56
scan_in, scan_en, test_mode, rst_n, clk        8      x = 1,115.52 to 1,122.24
ev_slice, ev_clear, ev_clear_half, ev_start,   6      x = 1,123.20 to 1,128.00
ev_start_half
seed_valid, seed_lane, seed_x, seed_y          28     x = 1,128.96 to 1,154.88
mode_valid, mode_lane, mode_live, mode_x,      55     x = 1,155.84 to 1,207.68
mode_y, mode_weight
merged_valid, merged_index, merged_live,       31     x = 1,208.64 to 1,237.44
merged_x, merged_y
credit_valid, credit_index, credit_energy,     36     x = 1,238.40 to 1,272.00
credit_count, credit_last, ev_done
scan_out                                       4      x = 1,272.96 to 1,275.84
=============================================  =====  ============================

The partition's supply pins are its TopMetal1 straps, 10 um wide and
1,065.96 um long: 46 VDD straps centred from x = 41.34 to 2,291.34 um and
46 VSS straps from x = 16.34 to 2,266.34 um, both at a 50 um pitch. In the
top, the partition's VDD pin is joined to VDDP and its VSS pin to VSS.

3 Power
=======

3.1 Supplies and taps
---------------------

Each supply enters the top at six TopMetal2 taps, three on the north edge
bus and three on the south one, at x = 786, 2,358 and 3,932 um. The taps are
the supply pins of the abstract, and the top's sign-off run feeds its static
drop analysis at the same points. They are given in the following table
(run T39).

======  ============================  ============================  ============
Supply  Tap centre, south (y, um)     Tap centre, north (y, um)     Tap size (um)
======  ============================  ============================  ============
VDD     11.00                         2,774.62                      30 x 20
VSS     51.00                         2,734.62                      30 x 30
VDDP    96.00                         2,689.62                      30 x 30
======  ============================  ============================  ============

The die has no power switch. The board switches VDDP and tells the top that
the rail is good through ``vddp_good`` (section 5).

3.2 Currents
------------

The currents in the following table are the power of the workload's
full-load window (27,920 to 30,052 ns) at the typical corner, from the top's
whole sign-off run on run T46, divided by 1.20 V. That run counts each
partition at the 81.86 mW (68.2 mA) of the partition's own sign-off run
(run P21) over the same window at the same corner, so the 327.4 mW drawn
from VDDP is four times that figure, and the top's own 102.7 mW is drawn
from VDD. For the top's own logic run T44 (release 1.0.3) gave
102.6 mW, run T39 (release 1.0.2) 105.5 mW and run T24 (release 1.0)
104.7 mW. The
mean per tap assumes that the six taps of a supply share its current evenly,
which no analysis has checked. The sizing load is 1.25 times full load, the
load at which the specification's drop limit of 2% applies.

======  ==============  ============  ==============  ====================
Supply  Power (mW)      Current (mA)  Mean per tap    At the sizing load
                                      (mA)            (mA)
======  ==============  ============  ==============  ====================
VDD     102.7           85.6          14.3            107.0
VDDP    327.4           272.9         45.5            341.1
VSS     430.1           358.4         59.7            448.0
======  ==============  ============  ==============  ====================

3.3 Static drop
---------------

The drops in the following table were taken over the full-load window by the
sign-off runs named, with ideal supplies at the taps of section 3.1 for the
top and at the partition's own straps for the partition. The limits are the
specification's shares of its 1.6% at full load.

====================  =====================  ========  ==========================
Supply and level      Worst drop             Limit     Run
====================  =====================  ========  ==========================
VDD, top              0.716% (8.59 mV)       1.0%      T46
VDDP, top             0.143% (1.71 mV)       1.0%      T46
VSS, top              0.407% (4.88 mV)       1.0%      T46
VDD, inside the       0.265% (3.18 mV)       0.6%      P20
partition
VSS, inside the       0.281% (3.38 mV)       0.6%      P20
partition
====================  =====================  ========  ==========================

In run T46, as in run T44, the worst VDD drop of the top lies at a clock
buffer in the spine (``clkbuf_7_109_0_clk_regs``), the worst VSS drop at
another (``clkbuf_7_111_0_clk_regs``) and the worst VDDP drop at
``u_part3``. In
run T39 (release 1.0.2) they lay at a hold delay cell (``hold23318``), a
clock-tree load buffer (``clkload50``) and ``u_part3``, at 0.732, 0.143
and 0.413%. In run
T33 (release 1.0.1) the worst VDD drop lay at a clock buffer in the spine
(``clkbuf_leaf_30_u_event_ctrl/credit_clk[2]``), the worst VSS drop at a
clock delay buffer (``delaybuf_160_clk``) and the worst VDDP drop at
``u_part3``, at 0.738, 0.143 and 0.420%. Release 1.0's run T24 read
0.724, 0.114 and 0.384%.

4 Timing views and modes
========================

4.1 Corners
-----------

Each level has a Liberty view and SPEF at three corners, given in the
following table. Each Liberty view is written by an OpenROAD run that loads
its corner alone, because with several corners loaded ``write_timing_model``
gives every view the slow corner's clock-to-output. Without a sign-off run's
parasitics, ``make handoff`` extracts with the flow's rules, which are
nominal, and scales the extracted capacitance by the factor in the table.
The flow, the sign-off runs, flat timing and the hand-off views all read the
flow platform's copy of the standard-cell Liberty, revision 0.1.3, whose
revision the table gives with each corner. The kit itself holds revision
0.1.4, in which nine cells have other pin capacitances and ten have other
delay, transition or constraint tables, among them the flops sg13g2_dfrbpq
and sg13g2_sdfrbp at both drives.

======  =========================  ====================  ======================  ===========
Corner  Cells (Liberty revision)   Supply, temperature   SRAM view               Capacitance
======  =========================  ====================  ======================  ===========
slow    slow_1p08V_125C (0.1.3)    1.08 V, 125 C         slow_1p08V_125C         1.12
typ     typ_1p20V_25C (0.1.3)      1.20 V, 25 C          typ_1p20V_25C           1.00
fast    fast_1p32V_m40C (0.1.3)    1.32 V, -40 C         fast_1p32V_m55C         0.88
======  =========================  ====================  ======================  ===========

The views are timed in the functional mode, from the level's functional SDC
with its ``set_driving_cell`` lines left out, because ``write_timing_model``
counts a port's driving cell into every arc. Clocks are propagated and their
source latency is 0, so that the parent's tree sees this level's insertion
delay from the view. The partition's view has no shift or sum-only mode, and
the top's view times paths into the partitions by their own views, so paths
inside a partition are not in it.

The clock insertion delays written into the partition's views (rising edge,
earliest and latest register) are given in the following table, from run
P20.

=========  =====  ==================  ==================  ==================
Level      Clock  slow (ns)           typ (ns)            fast (ns)
=========  =====  ==================  ==================  ==================
clu_part   clk    1.232 to 1.804      0.815 to 1.192      0.585 to 0.857
=========  =====  ==================  ==================  ==================

The partition's views of run P20 are those that ``make signoff`` writes for
the top flow (section 7), from run P20's sign-off parasitics. Their mean
clock-to-output is 2.338, 1.516 and 1.053 ns at slow, typical and fast.
The top's views of run T24 do not hold register insertion delays, since the
top's clock ports drive its own trees. The top's views of run T46 do carry
clock tree path values (rising edge) on ``clk``, written as a minimum of
2.508 ns and a maximum of 4.621 ns at slow, and on ``pclk`` 0.683 to
0.695 ns at slow. They do not bound the registers' insertion delay: the
minimum on ``clk`` is the arrival at ``u_part2``'s clock pin, without
that partition's own tree of 1.23 ns or more, and both figures leave out
the SDC's 5% derates (record release_1_0_4, section 4; in run T44 the
maximum, a partition's pin, lay below the minimum). The clock figures of the top's
sign-off run are given in the following table, as the mean
clock arrival at the top's registers and the port skew in the functional
modes, both as the sign-off run times them with the driving cell of the
functional SDC on each clock port.

=====  ============  ==========  ==========  ==========  ========  ======
Clock  Figure        slow (ns)   typ (ns)    fast (ns)   Limit     Run
=====  ============  ==========  ==========  ==========  ========  ======
clk    mean arrival  4.588       2.934       2.031                 T46
clk    port skew     0.174       0.091       0.060       0.5 ns    T46
pclk   mean arrival  1.127       0.721       0.494                 T46
pclk   port skew     0.007       0.008       0.008       1.0 ns    T46
=====  ============  ==========  ==========  ==========  ========  ======

The top's worst register clock slew is 139.2 ps at typical against a
limit of 150 ps, over its 10,105 register clock pins (run T46, after the
ECO stage's three clock buffers). In shift, the port skew of ``clk`` is
0.183 ns at slow against 1.2 ns (run T46). Each partition's clock pin is
driven by a buffer (``sg13g2_buf_16``) after the partition's clock gate,
with 0.055 ns of slew at slow in the flat timing check of run T46, close
to the sharp edge for which the partition's views are written.

4.2 Modes
---------

The modes and their constraints are given in the following table. The
top's mode SDCs source their sibling files, which ``make handoff`` copies
beside them. Every SDC also sources the sign-off command's ``sdc.tcl``,
whose ``at_mean_arrival`` puts each port budget against the mean clock
arrival at the registers. A timer without that file can give the budgets
against the clock alone (``-clock clk``), as the file does before the clock
tree, but its port figures then move by the mean insertion delay.

========  ========  =======================  ==========================  =================================
Level     Mode      SDC                      Clocks                      Test controls
========  ========  =======================  ==========================  =================================
clu_top   func      clu_top_func.sdc         clk 8.333 ns, pclk          test_mode 0, scan_en 0
                                             33.333 ns
clu_top   sum_only  clu_top_sum_only.sdc     as func                     as func, clamp register held 0
clu_top   shift     clu_top_shift.sdc        clk and pclk 40 ns          test_mode 1, scan_en 1
clu_part  func      clu_part_func.sdc        clk 8.333 ns                none
clu_part  shift     clu_part_shift.sdc       clk 40 ns                   test_mode 1, scan_en 1
========  ========  =======================  ==========================  =================================

The top's modes share ``clu_top_common.sdc`` (uncertainty, 5% derates,
drivers, loads and the pclk to clk handshake bounds), ``clu_top_ports.sdc``
(the functional port budgets) and ``clu_top_async.sdc`` (the bounds of
``rst_n``, ``presetn`` and ``vddp_good`` outside shift). The flow's own SDC
``clu_top_flow.sdc`` is not a mode and is not handed off.

4.3 Timing at hand-off
----------------------

The view runs report the worst functional slack of each level on the
parasitics that they read, without the input drivers and with the clocks'
source latency at 0. The figures of the partition's view runs of run P20,
and of the top's view runs of run T46, each on its level's sign-off
parasitics, are given in the following table beside the sign-off figures of
the same layout, worst of all modes.

=========  ======  ===========  ===========  ===============  ===============  ======
Level      Corner  View setup   View hold    Sign-off setup   Sign-off hold    Run
                   (ns)         (ns)         (ns)             (ns)
=========  ======  ===========  ===========  ===============  ===============  ======
clu_part   slow    +0.27        +0.14        +0.221           +0.144           P20
clu_part   typ     +1.83        +0.08        +1.774           +0.082           P20
clu_part   fast    +2.68        +0.04        +2.648           +0.044           P20
clu_top    slow    +0.13        +0.17        +0.129           +0.171           T46
clu_top    typ     +2.05        +0.11        +2.046           +0.108           T46
clu_top    fast    +2.87        +0.05        +2.832           +0.050           T46
=========  ======  ===========  ===========  ===============  ===============  ======

In runs T44 and T46 the top's views agree with sign-off to the two
decimals of the view runs at every corner, as the partition's views (run P20) do. In run
T39 (release 1.0.2) the top's views' hold at slow and typical read above
sign-off's (+0.14 against +0.054 ns at slow). The view runs time the top
without the functional SDC's input drivers, the clock ports' among them;
T39's difference was not traced path by path.

5 Power intent and sequences
============================

5.1 UPF
-------

``clu_top.upf`` (UPF 2.1) describes both domains, given in the following
table.

=======  ==============================  ===============  ===========================
Domain   Elements                        Supply set       States
=======  ==============================  ===============  ===========================
top      the top itself (include scope)  always_on: VDD,  on in every state
                                         VSS
part     u_part0, u_part1, u_part2,      partitions:      on in func, off (CORRUPT)
         u_part3                         VDDP, VSS        in sum_only
=======  ==============================  ===============  ===========================

The isolation is the clamps already in the RTL, one AND cell (``clamp_and``)
on every partition output, in the top and on VDD. Each partition's clamps
share one enable, ``clamp_release | test_mode``, so they pass while
``power_ctrl``'s clamp_release register is 1 or ``test_mode`` is 1, and hold
0 otherwise. The UPF has one isolation strategy for each partition, with
clamp value 0, location parent and that enable as the isolation signal,
active low. The source ``upf/clu_top.upf`` names the RTL's 95 clamps of each
partition and their RTL enable. The delivered ``clu_top.upf`` is written by
``flow/handoff/upf.py`` from the delivered netlist. It lists exactly the
clamps that the netlist holds, since the flow removes those on the unloaded
``credit_index`` outputs, and names as isolation signal the net that drives
their enable pins, traced back through buffers to the OR of clamp_release and
``test_mode``. No level shifters are needed, because VDD and VDDP are the
same voltage.

5.2 Sequences
-------------

The partitions are on when CTRL.part_on is 1 and ``vddp_good`` is 1. CTRL
resets to 0x00000001, so the power-up sequence runs after reset once the
board reports a good rail. The power-down sequence is given in the following
table, in ``clk`` cycles.

====  ======  ==================================================================
Step  By      Action
====  ======  ==================================================================
1     host    writes CTRL.part_on = 0
2     block   drops ``cell_ready`` at the next event boundary, finishes and sends
              the events in flight
3     block   asserts the clamps, then the partition reset and the clock gate
              one cycle apart
4     block   sets STATUS.off = 1
5     board   may drop VDDP once STATUS.off is 1, and lowers ``vddp_good``
====  ======  ==================================================================

The power-up sequence is given in the following table.

====  ======  ==================================================================
Step  By      Action
====  ======  ==================================================================
1     board   raises VDDP and then ``vddp_good`` once the rail is good
2     host    writes CTRL.part_on = 1, unless it is still 1
3     block   after the two-flop synchronizer, runs the partition clock
4     block   holds the partition reset for 16 cycles and releases it
5     block   releases the clamps two cycles later and sets STATUS.on = 1
6     block   raises ``cell_ready``, and traffic resumes at an event boundary
====  ======  ==================================================================

When ``vddp_good`` falls while the partitions are on, the clamps assert
within three cycles and the partition reset and clock gate follow. Every
event that was loading, in process or waiting for its credits is discarded,
each with an end record whose ``discarded`` bit is 1, DISCARDS counts them
and FLAGS.lost is set. ``cell_ready`` then stays 0 until the power-up
sequence. STATUS.off and STATUS.on are both 0 during a sequence.

6 Scan
======

Twenty mux-D scan chains run from ``scan_in[i]`` to ``scan_out[i]`` while
``test_mode`` and ``scan_en`` are 1, at a 40 ns shift clock on ``clk`` and
``pclk``. In test mode the partition clock gates pass the clock, the clamps
pass the partition outputs and each partition's reset is taken from the
``rst_n`` pin. The chains were counted from the databases of runs P21 and
T46 by ``make handoff``, which follows each chain from its scan input
through buffers, delay cells and clamps to its scan output. Every chain
keeps its polarity. The chains are given in the following table.

======  ==============================  ===============  ======  ==================
Chains  Elements                        Flops per chain  Clock   Partition chain
======  ==============================  ===============  ======  ==================
0 to 3  u_part0                         1,395, 1,396,    clk     0 to 3
                                        1,396, 1,396
4 to 7  u_part1                         as above         clk     0 to 3
8 to    u_part2                         as above         clk     0 to 3
11
12 to   u_part3                         as above         clk     0 to 3
15
16      the top's clk registers         3,349            clk
17      the top's clk registers         3,349            clk
18      the top's clk registers         3,348            clk
19      the top's pclk registers        49               pclk
======  ==============================  ===============  ======  ==================

Each chain is ordered by placement. Chains 16 to 18 each take one band of
the spine's height, in the order of their scan input pins, and run it in
seven strips west to east and back, so that each starts at the west edge
and ends at the east edge. Within a strip, flops of one clock-gate group
follow each other where they lie together. Chain 19 is ordered nearest
neighbour from its scan input.

The chains hold 32,427 scan flops, 5,583 in each partition and 10,095 in the
top, which are every scan flop of both databases. The longest chain is 3,349
flops, so one full load takes 3,349 shift cycles (134.0 us at 40 ns). The
top's ten synchronizer stages are not scan flops. The macros' BIST inputs
are tied off.

7 Views
=======

``make handoff`` builds the views of both levels and checks them together.
Its inputs are make variables, given in the following table with their
defaults under the build folder.

========================  ===============================================================
Variable                  Default
========================  ===============================================================
HANDOFF_PART_DB           clu_part/results/ihp-sg13g2/clu_part/base/6_final.odb
HANDOFF_TOP_DB            clu_top/results/ihp-sg13g2/clu_top/base/6_final.odb
HANDOFF_PART_GDS          the partition's database with .gds for .odb
HANDOFF_TOP_GDS           the top's database with .gds for .odb
HANDOFF_PART_PARASITICS   signoff/clu_part/parasitics
HANDOFF_TOP_PARASITICS    signoff/clu_top/parasitics
HANDOFF_PART_VIEW_DB      the partition's database (HANDOFF_PART_DB)
HANDOFF_TOP_VIEW_DB       signoff/clu_top/layout/final.odb, the top's layout as the sign-off
                          command exported it with its parasitics
========================  ===============================================================

Each level's views go to ``handoff/<level>/`` under the build folder, as
listed in the following table.

==============================  ===============================================================
File                            Content
==============================  ===============================================================
<level>.gds                     the level's layout, copied
<level>.lef                     abstract, bloated obstructions on the occupied layers
<level>_slow.lib, _typ, _fast   timing view of one corner (section 4.1)
<level>_slow.spef, _typ, _fast  parasitics of the routed layout
<level>.v, <level>_pg.v         final netlist without and with supply pins
sdc/                            the SDC of each mode and the files it sources
clu_top.upf                     the power intent (top only)
pin_map.txt                     pins by group, edge, layer and position, supply taps
scan_chains.txt                 each chain's ports, length, clock and the partition it crosses
notes.txt                       the database, layout and source of each corner's parasitics
logs/                           the OpenROAD logs of every step
==============================  ===============================================================

Each abstract carries antenna values, which OpenROAD's ``write_abstract_lef``
leaves out; ``scripts/antenna_lef.py`` writes them from the level's final
database after the abstract is written, and the hand-off check fails an
abstract with a signal pin that has none. For each port it follows the net
that the port drives inside the level to its instance pins:

- an input pin gets ``ANTENNAGATEAREA``, the sum of the gate areas (the
  cells' LEF ``ANTENNAGATEAREA``, default oxide) of every instance input on
  that net, antenna diodes having none;
- an input that the level does not read, whose net ends on its antenna diode
  alone, gets that diode's ``ANTENNADIFFAREA`` and no gate area; one whose
  net reaches no instance at all gets the comment ``# antenna: no gate or
  diffusion inside, the input is not read`` in place of a value;
- an output pin gets ``ANTENNADIFFAREA``, the sum of the diffusion areas of
  the outputs that drive the net. Diodes on an output net are left out,
  since a checker that reads the value credits it on every layer, and the
  kit's deck credits a diode only from the layer on which it joins.

The values carry no ``LAYER``, so that they hold on every layer, and no
partial metal area: the wire inside the level between the pin and its gate
or driver is not described. The partition's views for the top flow
(``build/clu_part/views``) also carry
``clu_part_antenna.json``, which gives for each port the metal of each
layer joined to it inside the partition, the gate area joined and whether
a diffusion is joined, as ``scripts/strict_antenna.py --summary`` reckons
them; the top's flow reads it, and an integrator's own reckoning of the
stricter deck may too.

The SPEF of a corner is copied from the sign-off command's parasitics
folder of the level when that folder exists. It must then hold all three
corners and be newer than the database, or the target fails. Otherwise the
flow's extraction writes it. ``notes.txt`` says which, and every view run
fails when a loaded net of its layout has no parasitics. The netlists
include the physical cells (fill and antenna diodes).

The target fails on any missing input and on any failed check. The checks
compare the GDS with its source, the netlists' ports, the Liberty pins and
the pin map with the abstract's pins, the supply pins with those of the
level, the Liberty voltages with their corners, the mean clock-to-output
from fast to slow (which catches a view written with several corners
loaded), the SPEF's design and nets, every mode's SDC and its sourced files,
the UPF against its source outside the isolation section and its isolation
instances and signal against the delivered netlist's clamps and their enable
net, and the scan chains against the scan inputs.

On run P10's partition and run T19's top, with the sign-off parasitics of
both runs, each of the top's view runs stopped on error FLW-0984, because
1,497 loaded nets of the flow's database (``6_final.odb``) found no
parasitics in the sign-off SPEF. The names not found are those of the clock
buffers that the tree builder names after gated clocks (such as
``clkbuf_0_u_coarse_hist/g_coarse[0].entry_clk``), which hold a slash that
the database escapes and the sign-off SPEF does not. The top's timing views
are therefore taken from the layout that the sign-off command exports beside
its parasitics (``HANDOFF_TOP_VIEW_DB``), whose net names the SPEF matches,
while its abstract, netlists, layout and scan chains still come from the
flow's database. In run T24's clean checkout, on its partition (run P14,
equal to P10) and its top, from an empty hand-off folder, ``make handoff`` annotates every loaded net of both levels
from the sign-off SPEF at all three corners and ends ``HANDOFF PASS`` for
each, with 644 signal pins in the top's abstract, Liberty and pin map, 64,719
nets in each top SPEF, 312 clock-to-output arcs in each top view, and a mean
clock-to-output of 2.068, 3.042 and 4.797 ns at fast, typical and slow. On
run P20's partition and run T39's top, ``make handoff`` annotates every
loaded net of both levels from the sign-off SPEF at all three corners, with
644 signal pins in the top's abstract, Liberty and pin map, 64,677 nets in
each top SPEF, 312 clock-to-output arcs in each top view, and a mean
clock-to-output of 2.138, 3.141 and 4.950 ns at fast, typical and slow; it
ends ``HANDOFF PASS`` at both levels, with antenna values on every signal
pin of both abstracts. On run P21's partition and run T44's top
(release 1.0.3), ``make handoff`` gives 644 signal pins in the top's
abstract, Liberty and pin map, 63,528 nets in each top SPEF, 312
clock-to-output arcs in each top view and a mean clock-to-output of 2.311,
3.377 and 5.331 ns at fast, typical and slow; its UPF isolates the 360
clamps of the delivered netlist, each on its own enable net, and it ends
``HANDOFF PASS clu_top: 0 failed``. On run P21's partition and run T46's
top (release 1.0.4), with the partition's views written again from P21's
database, ``make handoff`` gives 644 signal pins in the top's abstract,
Liberty and pin map, 63,532 nets in each top SPEF, 312 clock-to-output
arcs in each top view and a mean clock-to-output of 2.310, 3.375 and
5.327 ns at fast, typical and slow; its UPF isolates the 360 clamps of
the delivered netlist, and it ends ``HANDOFF PASS`` at both levels. The
figures of sections 2, 4.3 and 6 come from this run on T46, apart from the partition's figures of sections
2.3 and 4.3, which come from run P20.

8 Open items
============

The items in the following table are open. Those from the sign-off runs
stand in the sign-off pending list or among the known weaknesses of the
project's status. Those marked as hand-off items were found while the views
were built (section 7).

======================  ==========================================================  ======================
Item                    State                                                       Run
======================  ==========================================================  ======================
antennas across the     the stricter antenna deck on the top's merged layout        T24, T27, T33, T39
partition edge          (``make antenna-strict``) reports 23 gate shapes on 11
                        pins over the ratio of 200 on run T24, the worst at 236.3
                        on a clamp gate at ``u_part3``'s pin edge whose driver
                        inside the partition joins only on Metal4; the other
                        ten are spine gates whose drivers join one layer above
                        their long wires. The flow's diode rounds after routing
                        (``strict_diodes.tcl``) cleared all of them on run T26's
                        top (probe run T27, ``ANTENNA PASS``) and, in the flow,
                        on run T31's repaired top (``ANTENNA PASS``), and on
                        release 1.0.1's top, run T33 (``ANTENNA PASS: no item
                        in any rule``). Figures of this datasheet that name
                        runs T24 and P10 are release 1.0's. On run T39's top,
                        release 1.0.2's, the deck reports ``ANTENNA PASS: no
                        item in any rule``.
repaired top            the repair of the finished top (``make top-eco``, variant     T30, T31, T32, T39
                        ``eco``) now extracts copies in a process of their own
                        and reads the SDC again on the extracted wiring; on
                        run T30's top it met timing (run T32, ``SIGNOFF PASS
                        clu_top: 31 passed``), with hold at fast +0.00005 ns,
                        no margin. ``make signoff`` runs it from commit
                        0a800c1. Release 1.0.2's top, run T39, is the output
                        of that stage in ``make signoff`` (hold +0.051 ns at
                        fast), and this datasheet's top figures come from it
                        unless they name another run; every own check of
                        that ``make signoff`` passed, scan shift of the top
                        and the stricter antenna deck among them. Run T19's
                        repaired top, which extracted in its own session,
                        lost the router's patch rectangles and failed the
                        routing check.
top DRC rules           the top's sign-off runs the kit's main rules only (590      T24, T26, T32, T39
                        rules); the extra rules found 22 Slt.c.TM2 markers on
                        run T26's 40 um VSS and VDDP edge buses (``make
                        top-drc-extra``, 5,695 s), and pass on run T32's 30 um
                        buses (862 rules, 5,888 s). Run T39 has 30 um buses,
                        with the tap centres of section 3.1; its sign-off ran
                        the main rules only, and the extra rules were not run
                        on it
fitted parasitics       the flow's layer parasitics were fitted to run T7's         T7
                        extraction at the slow corner, and the fast corner uses
                        the same values until the repair on the extracted
                        wiring, which scales each corner as sign-off does
partition drop          the partition's drop was taken with ideal supplies at its   P20 and T24 sign-off
under the straps        own straps and not under the top's TopMetal2 straps, which
                        take the bus feed from 12 of the four partitions' 184 VSS
                        straps
tests                   mutant survivors, 4 of 30 and 1 of 20 control in the top,   T39 and P20 sign-off
                        3 of 30 and 3 of 20 control in the partition
UPF (hand-off)          no power-aware tool has read the delivered UPF, and the     T42 placed netlist
                        sign-off command does not judge it. The hand-off check
                        compares only its isolation instances and signal with
                        the delivered netlist, and the writer has run on run
                        T42's placed netlist, not yet in a hand-off of the top
Liberty (hand-off)      the supplies are written as plain input pins without arcs,  hand-off run, P10
                        not as supply pins, and no view exists for shift or
                        sum_only
SDC (hand-off)          the port budgets need the sign-off command's ``sdc.tcl``    hand-off run
                        (section 4.2)
======================  ==========================================================  ======================
