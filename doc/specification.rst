.. ============================================================
.. specification.rst
.. Piemontite-CLU block specification
.. ============================================================

================================
Piemontite-CLU specification
================================

1 Design
========

Piemontite-CLU finds the energy clusters of one 60-degree sector of the
endcap calorimeter in every event, by Gaussian mean shift over the event's
cells. The sector is four 15-degree slices. The top level ``clu_top`` receives
the cells, drops each into a bin of its slice, copies the edge columns to the
neighbouring slice as halo, and builds a coarse energy histogram from which it
picks seeds. One partition ``clu_part`` per slice moves each of its seeds to a
mode in six iterations, with ``LANES`` lanes that work in parallel, each on its
own SRAM copy of the slice's cells. The top merges the modes, the partitions
credit every cell to its nearest merged mode, and the top sorts the clusters by
energy and sends them out. The top also carries the sum block's 192-bit
tower-sum bus from the west edge to the east edge with a fixed latency of two
cycles.

The kernel table, the shared divider and the per-lane memory copies follow "A
Scalable RC Architecture for Mean-Shift Clustering" (Craciun et al., ASAP
2013), sections III.B and III.C. The block is built in IHP SG13G2 with
OpenROAD-flow-scripts. Ports and registers are specified in the Piemontite-CLU
interface document, which this document does not repeat.

2 Levels, clocks and modes
==========================

The design is hardened in two levels, listed in the following table. The
planned sizes are in logic cells (section 8.4).

=========  ========  ==================  ============================  =====================
Level      Module    Instances           Planned size                  Supply
=========  ========  ==================  ============================  =====================
partition  clu_part  u_part0 to u_part3  57,000 cells, 4 SRAMs         VDDP, board switched
top        clu_top   1                   26,000 cells of its own       VDD, always on
=========  ========  ==================  ============================  =====================

``LANES`` is 4. Clusters per event (``MODES = 4 x LANES``) and the macro count
(16) follow it. The clocks are listed in the following table.

=====  ===========  =========  ======================================
Clock  Port         Period     Use
=====  ===========  =========  ======================================
clk    clk          8.333 ns   core, both levels
pclk   pclk         33.333 ns  APB handshake, asynchronous to clk
shift  clk, pclk    40 ns      scan shift
=====  ===========  =========  ======================================

The top has three timing modes: func (partitions on), sum_only (partition rail
off, clamps asserted) and shift (test_mode = 1, scan_en = 1). The partition has
func and shift. Every scan chain stays within one clock domain.

3 Cell format, bins and memory map
==================================

3.1 Bins
--------

A cell has a 12-bit energy ``E`` and coordinates ``x`` (0 to 383) and ``y`` (0
to 511). A bin is 16 counts of x by 64 counts of y. The global bin column is
``x >> 4`` (0 to 23) and the bin row is ``y >> 6`` (0 to 7). The slice is the
column divided by 6, and the local column in the slice's memory is
``column - 6 x slice + 1`` (1 to 6). Columns 0 and 7 of a slice's memory hold
copies of the neighbours' edge columns (halo): a cell in local column 1 of
slice s > 0 is also written to local column 7 of slice s - 1, and a cell in
local column 6 of slice s < 3 to local column 0 of slice s + 1. The outer halo
columns of slices 0 and 3 stay empty.

A cell with ``x`` of 384 or more is dropped and counted in DROP_RANGE.

3.2 Slots
---------

A bin has four slots. The top allocates them per event in arrival order
(record 0 of a beat before record 1), and the halo copy takes the same slot as
the cell itself. A cell that finds its bin full is dropped from the partitions,
still counts in the histogram, and is counted in DROP_FULL. A slice holds at
most 192 own cells and 64 halo cells in an event.

3.3 Lane memory
---------------

Each lane memory is one RM_IHPSG13_2P_512x32_c2_bm_bist. Its word holds
``{2'b00, y, x, E}``. The address is ``{half, row[2:0], column[2:0],
slot[1:0]}``. All lanes of a partition are written alike. Port A writes the
loading event and port B reads the event in process. When two writes are
pending, port A takes channel 0 and port B takes channel 1, and every lane of
the partition skips its read in that cycle. A lone write takes port A from
either channel. A partition thus takes two writes a
cycle, the most that one beat can bring it, so the cell link never waits on the
memories. The two ports never address the same half in one cycle.

The partition keeps a 3-bit occupancy count for every bin of both halves,
counted up by its own writes and cleared by ``ev_clear``. Every read is masked
by it, because an unused slot still holds a cell from two events before.

4 Algorithm
===========

This section defines the result bit for bit. The reference model implements it
and the bench checks the block against it. Positions are unsigned 12-bit
numbers in units of 1/8 count. For a position ``(px, py)`` the integer point is
``(px >> 3, py >> 3)``, its bin column is ``px >> 7`` and its bin row is
``py >> 9``. Shifts of signed numbers round toward minus infinity.

4.1 Histogram and seeds
-----------------------

A coarse bin is 2 x 2 bins of one slice. Its index in the slice is
``3 x (row >> 1) + ((column - 6 x slice) >> 1)``, 0 to 11. For every event the
top keeps, for each coarse bin, the sum of the energies of its in-range cells
(stored or dropped for a full bin), and of its stored cells the highest energy
and the bin that holds it. A later cell replaces the highest only with a
strictly higher energy, and the first stored cell always sets it, so that a
coarse bin that holds only cells of zero energy still names a bin.

A coarse bin with at least one stored cell is a candidate. The seeds of a
slice are its ``LANES`` candidates with the highest energy sums, ties to the
lower index, given to lanes 0 upward in that order. Lanes left over get no
seed. A seed starts at the centre of the bin that holds its coarse bin's most
energetic stored cell: ``x = 8 x (16 column + 8)``, ``y = 8 x (64 row + 32)``
in units of 1/8 count. That cell then lies at most 8 kernel units away on each
axis, inside the kernel's support, so a seeded lane always has weight unless
that cell's energy is 0.

4.2 Kernel
----------

The distance between a cell ``(x, y)`` and a position ``(px, py)`` is taken
between integer points, with dy divided by 4 so that a bin is square in kernel
units:

- ``dx = x - (px >> 3)``
- ``dy = (y - (py >> 3)) >> 2``, arithmetic shift
- ``d2 = dx * dx + dy * dy``

The kernel weight ``k`` is ``K[d2 >> 4]`` for ``d2`` below 256 and 0 otherwise.
The table ``K`` is ``round(255 exp(-16 i / 72))``, a Gaussian of 6 kernel units,
given in the following table.

===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
i    0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
K    255  204  164  131  105  84   67   54   43   35   28   22   18   14   11   9
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

4.3 Iteration
-------------

A lane's window is the 3 x 3 bins around its centre bin. The centre bin's row
is the position's bin row, and its local column is the position's bin column
in local terms, clamped to 1 to 6, so that the window always lies in the
memory. Window rows outside 0 to 7 read as empty. For every stored cell of the
window (slot below the bin's occupancy count) the lane adds:

- ``w = E * k``, 20 bits
- ``Sw += w``, 26 bits
- ``Sx += w * x``, 35 bits
- ``Sy += w * y``, 35 bits

At the end of the window, if ``Sw`` is 0 the lane keeps no mode for the event.
Otherwise the new position is ``px = floor(8 Sx / Sw)`` and
``py = floor(8 Sy / Sw)``, both below 4,096. A lane runs six iterations from
its seed. Its mode is the sixth position, and the mode's weight is the sixth
window's ``Sw``.

A mode that pulls toward a neighbouring slice stops moving once its window is
centred on the edge column, because the window cannot follow it. Its position
can still lie in the halo column, but it is biased toward the slice's own cells
by up to one bin. This bias is part of the function and the model has it.

4.4 Merge
---------

Mode ``m = LANES x partition + lane`` is live if its lane kept a mode. Two live
modes are adjacent when their bin columns differ by at most 1 and their bin
rows differ by at most 1. Adjacent modes merge transitively into the mode of
highest weight in their group, ties to the lower index. The merged mode keeps
that mode's index and position. Merged modes thus stand at least two bins apart.

4.5 Credit
----------

Each stored own cell (local columns 1 to 6) of every partition is credited to
the merged mode with the lowest ``d2`` (section 4.2, without the limit of 256),
ties to the lower index. Every merged mode is considered, however far, so the
cell goes to its nearest merged mode. Only the cell's own partition credits it,
so every stored cell is credited exactly once. When an event has no merged
mode, its stored cells are uncredited and the end record gives their energy
and count.

4.6 Output
----------

Each merged mode gives a cluster record with its position, the energy and the
count of the cells credited to it, in order of decreasing energy, ties to the
lower index. The end record follows (see the interface document).

5 Units
=======

Each unit is one module in its own file. SRAMs, clock gates, clamps and
synchronizers sit behind wrappers. The units are listed in the following table.

=========  ==================  ===========================================================
Level      Unit                Function
=========  ==================  ===========================================================
partition  lane (x LANES)      window walk, kernel, accumulation, credit sweep
partition  div_pipe            pipelined divider shared by the lanes, arbitrated
partition  part_ctrl           port registers, event start, iterations, occupancy, modes,
                               merged list, credit output
partition  sram_2p             RM_IHPSG13_2P_512x32_c2_bm_bist, BIST inputs tied off,
                               A_DLY and B_DLY tied to 1
top        cell_rx             link receiver and event framing
top        binner              slice and bin, slot allocation, halo copy, drop counts
top        write_queue (x 4)   per-partition register stage, two writes a cycle out
top        coarse_hist         loading and seed histogram banks of 2 x 2 bins
top        seed_select         up to LANES seeds per slice
top        event_ctrl          event sequencing, halves, credit sums, discards
top        mode_merge          transitive merge and the merged mode list
top        cluster_sort        energy sort of one event's clusters
top        cluster_tx          output link
top        tsum_pipe           the two tower-sum flop stages
top        apb_regs            APB slave, handshake into clk, registers
top        power_ctrl          isolation and partition reset sequence
top        part_clamp (x 4)    AND clamps on every partition output
both       clock_gate          sg13g2_slgcp_1 wrapper
both       sync_bit            two-flop synchronizer
top        reset_sync          reset synchronizer, asynchronous assert
top        clamp_and           sg13g2_and2_1 wrapper
=========  ==================  ===========================================================

5.1 Divider
-----------

The divider is shared by the lanes of a partition. It takes one request a
cycle, a 38-bit dividend ``8 Sx`` or ``8 Sy`` and a 26-bit divisor ``Sw``, and
returns the 12-bit quotient eight cycles later, tagged with the lane and axis
of the request. A lane issues its x request and then its y request. Requests
that meet are granted in lane order, and a lane holds its request until it is
granted, so no request is lost even when skipped reads have shifted the lanes'
spacing. A lane starts its next window only after both of its results have
returned. A lane whose ``Sw`` is 0 issues no request.

5.2 Iteration loop
------------------

The loop from a window's last read to the next window's first read is budgeted
below, counted at the macro pins. The limit is 20 cycles without contention.

=================================================  ======
Step                                               Cycles
=================================================  ======
read data registered at the macro's pin edge       1
distance, squares, table index                     2
table, weight = energy x kernel                    1
weighted sums and accumulation                     2
divider issue, x then y                            2
pipelined divider, 12-bit quotient                 8
new centre bin, clamp, first window address        2
address register at the macro's pins               1
total                                              19
=================================================  ======

Each window is 36 reads, one per cycle, masked by occupancy, so an iteration
takes 55 cycles when no write takes port B.

5.3 Event budget
----------------

Events are ping-ponged: event N is processed from one half while event N+1
loads into the other. A full event of 1,024 cells needs 512 beats, so full
events are link paced. The half of event N is freed once every partition has
begun its credit records, which follow the last read of its credit sweep, and
event N+2 may then begin to load. Event N starts when its seeds have been sent
and event N-1 is done.

The event interval runs from the first accepted beat of event N+1 to that of
event N+2. Its worst case is budgeted in the following table, in which the
partition's whole share of event N+1 (256 writes) arrives two writes a cycle.
The limit is 640 cycles for any cell order. The measured column is the longest
interval of the workload run on commit eb9a199 (``make sim``, events 5 to 6,
625 cycles), split into steps by probes in a scratch copy of that commit. In
it the 105 reads skipped by partition 2, which the merge waited on, cost 97
cycles, and 23 port B writes cost partition 3 another 22 cycles of its sweep.

==================================================  ======  ========
Step                                                Budget  Measured
==================================================  ======  ========
first beat of event N+1 to the start of event N     21      15
port registers, seed load, staggered lane start     9       9
six iterations                                      330     330
reads skipped for port B writes, at most            128     119
mode records, merge, merged list                    42      42
credit sweep, 2 cycles a cell, 48 cells a lane      96      96
sweep drain to the first credit record              10      10
half freed to the first beat of event N+2           4       4
total                                               640     625
==================================================  ======  ========

Event N can start 22 cycles after its own last beat (histogram ring load, one
turn of 12 steps, one seed a cycle per lane), and event N+1 begins at least one
cycle after that beat. When event N waits for event N-1 instead, it starts 19
cycles after the half of event N-1 was freed, at most 15 cycles after the first
beat of event N+1. The skipped reads are those of the partition that the merge
waits on. Port B writes can also delay the sweep of another partition, but
that sweep then ends at most 96 cycles after the last write of event N+1, so
the interval stays below 630 cycles. The credit records (17 cycles) and
``ev_done`` overlap the load of event N+2. The budget meets the limit with no
margin, and like the iteration loop it leaves out contention at the divider.

The credit sweep compares each cell with eight merged modes a cycle. The lanes
of a partition split its 48 own bins, 12 each. The energy sort runs in the top
and overlaps the neighbouring events.

6 Resets
========

``rst_n`` is the core reset. It is asserted asynchronously and released through
a synchronizer. It clears all event state, the counters and the registers, and
turns the partitions off. While it is asserted ``cell_ready`` and
``cluster_valid`` are 0 and an APB access waits. After its release the
partitions run their power-up sequence before the cell link opens. Events in
flight are lost and the source restarts its event. ``presetn`` resets only the APB side of the
register handshake. The partition's ``rst_n`` is synchronous and comes from
``power_ctrl``.

7 Power
=======

The top is on VDD, always on. The four partitions share VDDP, which the board
drops in sum-only running. VSS is common. There is no power switch on the die.
Every partition output passes through an AND clamp in the top, enabled from an
always-on register in ``power_ctrl``, and ``test_mode`` holds the clamps open.
The top also gates each partition's clock and holds its reset while it is off.
The sequences are given in the interface document. The top's UPF describes
both domains, the isolation on the clamps and the power states.

7.1 Partition grid
------------------

The partition's grid is drawn on the layers in the following table. Its VDD
becomes VDDP in the top.

=========  ============================================================  ========
Layer      Shapes                                                        Nets
=========  ============================================================  ========
Metal1     followpins, 0.44 um, on every row                             VDD, VSS
Metal5     straps of 2 um at a 10 um pitch over each macro, across the   VDD, VSS
           macro's Metal4 pins VDD!, VDDARRAY! and VSS!
TopMetal1  46 straps a net, 10 um wide, across the full height, the two  VDD, VSS
           nets alternating 25 um apart
=========  ============================================================  ========

The TopMetal1 straps are the block's supply pins. They reach Metal1 through
via stacks of at most four columns and Metal5 over the macros.

7.2 Top grid
------------

The top's grid is drawn on the layers in the following table. Its standard
cells lie in the spine alone, and the partitions' area carries only
TopMetal2.

=========  ============================================================  ===============
Layer      Shapes                                                        Nets
=========  ============================================================  ===============
Metal1     followpins, 0.44 um, along the spine's rows                   VDD, VSS
TopMetal1  straps of 4 um across the spine within each partition's       VDD, VSS
           columns, 60 a net, the two nets 37.8 um apart at a 75.6 um
           pitch
TopMetal1  straps of 4 um across the spine between those, 30 at a        VDDP
           151.2 um pitch
TopMetal1  one trunk a net in each channel from die edge to die edge,    VDD, VSS
           10.88 to 11.00 um wide, VDD on the west side
TopMetal2  straps of 12 um along the spine, 15 a net, 25.2 um apart at   VDD, VSS
           a 50.4 um pitch
TopMetal2  straps of 10 um along both edges of the spine                 VDDP
TopMetal2  edge buses on the north and south edges, from the edge        VDD, VSS, VDDP
           inwards VDD (20 um), VSS (40 um) and VDDP (40 um), 5 um
           apart
TopMetal2  24 upright straps of 26 um over the partitions, four at each  VDD, VSS
           tap column on each edge, from the edge bus to the spine
=========  ============================================================  ===============

TopMetal1 and TopMetal2 are joined wherever the same net crosses. Each
partition's VDD straps, on VDDP, are thus fed at both ends, from the VDDP edge
bus and from the VDDP straps along the spine's edges, and its VSS straps from
the VSS edge bus. Each of VDD, VDDP and VSS enters at six
TopMetal2 taps of 30 um on its edge buses, at 786, 2,358 and 3,932 um from the
west edge (about one sixth, one half and five sixths of the width), on the
north and on the south. The upright straps carry VDD and VSS past the channel
trunks into the spine. They are VSS, VDD, VSS and VDD going out from each tap
column past a clearance of 60 um, westwards on the north edge and eastwards on
the south. Each VSS strap has 20 or 22 via arrays down to the partition's VSS
strap beneath it, and the shapes of the other nets that a strap crosses are
cut 5 um clear of it.

7.3 Static drop
---------------

The static drop limit is 2% at 1.25 times full-load power. Drop scales with
current, so at full-load power it is 1.6%, shared as 0.6% inside the partition
and 1.0% from the taps to the partitions' pins and the top's cells. Full load
has all lanes iterating, the next event loading and the tower-sum bus toggling
half its bits every cycle. The workload run marks a window in which that holds,
and power and drop are taken over that window alone. The measured figures are
given in the following table.

===================================  ====================================  ==============
Figure                               Value                                 Run
===================================  ====================================  ==============
partition power, full-load window    81.9 mW                               P21, sign-off
partition drop, VDD and VSS          0.265% (3.18 mV), 0.281% (3.38 mV)    P21, sign-off
whole design power, typical          430.1 mW                              T46, sign-off
top drop on VDD, VDDP, VSS           0.716%, 0.143%, 0.407%                T46, sign-off
===================================  ====================================  ==============

8 Floorplan
===========

8.1 Die
-------

The die is 4,717.68 by 2,785.62 um (13.14 mm2), an aspect of 1.69:1. It holds
four partition outlines around a horizontal spine that runs the full width at
mid-height. The partitions take the corners: ``u_part0`` north-west and
``u_part1`` north-east in R0, ``u_part2`` south-west and ``u_part3``
south-east in MX, all with their pin edge on the spine. The width is two
partition outlines and three channels, and the height two partition outlines,
the spine and two margins, so the die's aspect follows from the partition's
own (2.17:1) and the spine's height. Channels and margins are at most 30 um,
and their sizes follow from the site grid (0.48 um) and the row grid
(3.78 um). The derivation is given in the following table.

==================================  ====================================================
Size                                Value
==================================  ====================================================
partition outline                   2,314.08 x 1,065.96 um
west, centre and east channels      29.76, 29.76 and 30.00 um
die width                           2 outlines + channels = 4,717.68 um
south margin, spine, north margin   26.46 um, 597.24 um (158 rows), 30.00 um
die height                          2 outlines + spine + margins = 2,785.62 um
==================================  ====================================================

The die is larger than the plan's 3.6 by 1.9 mm, because both levels came out
about three times the plan's cell estimates (section 8.4), and the spine is
taller than planned, because routing sets its height (section 8.2).

8.2 Spine
---------

The spine is 597.24 um tall (158 rows), from 1,092.42 to 1,689.66 um. The
plan sized it for about 800 nets across its middle, about 250 um of Metal3 and
Metal5 at their capacity, but the histogram's own wiring needs more. At
378 um (100 rows), where the top's cells with scan filled 60% of the spine,
global routing of run T4 overflowed in the histogram's part of the spine
(x = 700 to 2,200 um). The congestion report of its 20th extra pass held
44,400 tracks of overflow, 23,400 of them horizontal, where the horizontal
demand on Metal3 and Metal5 ran about 30% over capacity. Run T5 grew the spine
to 132 rows, for 32% more horizontal tracks, which brings the top's cells to
about 45% of it. Placement spread over the whole histogram region (a density
of 0.52 from run T6 on) and a lower routing adjustment on Metal3 and Metal5
then let global routing converge without overflow (runs T6 and T7).
Detailed routing at 132 rows, with the histogram's gcells at about 1.3
times their capacity, stalled at 3,857 violations after seven passes (run
T10). The spine then grew to 158 rows (run T15 on), a fifth more tracks
and area for the histogram, which keeps the die within the outline goal of
13.2 mm2; with the histogram's read split into two stages, detailed
routing converged to no violations (run T16).

The spine follows the data from west to east in three placement regions:
receiver, binner, write queues and histogram up to 53% of the width, event
control, seeds, merge, APB registers and power control up to 93%, and sort and
transmitter in the rest. The histogram alone is two fifths of the top's cell
area, which sets the west region's share. Bands of 11 rows along the
partitions hold each partition's clamps at its pin cluster, the clamp enable
buffers, port buffers and repair buffers. The tower-sum stages sit at one
third and two thirds of the width. The west and east pins lie within the
spine's height, and the APB and board pins on the south edge within 200 um of
the centre line.

The routing of the top stops at TopMetal1, with Metal1 to Metal5 blocked over
each partition but for a 2 um strip along its pin edge. TopMetal2 carries
only supplies. The top's cells take 1.293 mm2, 45.9% of the spine's 2.818 mm2
(run T46, sign-off).

8.3 Partition
-------------

In the partition, with its spine edge at the bottom, two rows of two macros face
each other across the lane band. The far row is R0 and the near row MX, so every
macro's pin edge faces the lane logic, and both rows are flush with the
partition's west and east edges. The partition's ports cluster at the centre of
its spine edge. The partition routes on Metal2 to Metal5, and TopMetal1 holds
its supply straps.

Utilization is standard-cell area over the core area outside the macros and
their halos. The outline was sized at 52% by that measure from the synthesized
cell area and then held fixed, because the top is planned round it. The
derivation is given in the following table. The cell area includes the scan
flops and the tie cells of the flops' unused resets.

============================================  ==================================
Size                                          Derivation and value
============================================  ==================================
partition cell area                           912,411 um2 after synthesis
partition free core                           912,411 / 0.52 = 1,754,637 um2
partition macros with inner 20 um halos       4 x 705.49 x 239.77 um
partition core, plan's aspect ratio kept      2,306.40 x 1,058.40 um (280 rows)
partition outline, 3.84 by 3.78 um margin     2,314.08 x 1,065.96 um
============================================  ==================================

The utilization through the flow is given in the following table. The final
figure counts every placed standard cell but fill in the final database of run
P7 (1,021,360 um2) against 1,764,472 um2 of core outside the macros and
halos.

===============================  ==============  ===============  ======
Stage                            Plan's measure  Counting macros  Run
===============================  ==============  ===============  ======
floorplan                        51.9%           62.1%            P3
placed                           54.2%           63.8%            P3
final database                   57.5%           66.2%            P6
final database                   57.9%           66.5%            P7
===============================  ==============  ===============  ======

8.4 Cell counts
---------------

The first estimates were 17,000 cells a partition and 13,000 for the top's
own logic, about 81,000 cells for the design. They predate the credit of every
cell to its nearest merged mode, which needs 32 distance units in each
partition. The first synthesis (run P1) gave 56,683 logic cells a partition at
``LANES`` = 4 and 32,809 for the top, and the partition's planned size was
corrected to 57,000 logic cells. The top's planned size stays at 26,000, twice
its estimate. Logic cells are counted without buffers, hold cells, clock tree
dummy loads, ties, diodes and fill.

The placed standard cells of the whole design are given in the following table.
A whole-design figure is four times the partition's final database of run
P21 plus the top's final database of run T46 (variant eco), counted by
``scripts/cell_classes.py``.

=============================  ============  =========  ==========
Cell class                     Partition     Top T46    Whole
                               P21
=============================  ============  =========  ==========
logic cells                    57,309        36,838     266,074
of which registers             5,583         10,105     32,437
of which clock gates           0             62         62
buffers                        6,035         14,439     38,579
of which clock tree            1,096         2,245      6,629
hold cells                     128           3,040      3,552
clock tree dummy loads         393           620        2,192
tie cells                      6,491         8,556      34,520
antenna diodes                 361           1,491      2,935
fill                           89,211        141,814    498,658
all placed standard cells      159,928       206,798    846,510
all but fill                   70,717        64,984     347,852
=============================  ============  =========  ==========

The design thus holds 266,074 logic cells in its final layouts against the
estimate of about 81,000, or 3.3 times. The sign-off command counts the
synthesized netlists, before the flow's repairs, and finds 20 more in the
top (36,858, whole design 266,094). The partition's 57,309 lie 0.5% over its
planned size of 57,000. The top's 36,838 are 2.8 times its estimate of
13,000 and 1.4 times its planned 26,000. They include its 62 clock gates
and 360 clamps.
The kit's library has no tap or end cells, so none are placed.

9 Clock tree and test
=====================

9.1 Clock tree
--------------

In the partition the tree balances the registers alone, with leaf clusters of
8 and a buffer every 100 um. Each macro's clock pin then hangs on a buffer fed
from an earlier branch, about 0.5 ns ahead of the lane registers, because the
macro's read takes about 6.6 ns at the slow corner and its inputs need up to
1.03 ns of hold there.

The top's tree runs from the west pin to the spine, with leaf clusters of 8
and a buffer every 200 um. The tree builder puts the 62 clock gates (four
partition gates and 58 in the top) on one tree and the ungated registers on
another, whose head has a chain of delay buffers that balances it against the
gated branches. After the tree, each partition gate's clock input moves to the
ungated tree net that best balances the partition's registers against the
top's, allowing for the partition's insertion delay as its timing view gives
it. Each of the top's own gates moves to the net that brings its registers'
mean arrival nearest that of the ungated registers. After routing, the ECO
stage puts a buffer (``sg13g2_buf_16``) between each partition gate and its
partition's clock pin, so that the pin takes the sharp edge for which the
partition's timing views are written; the buffers count among the top's
buffers, not its tree buffers. The figures are given in the following
table, at the slow corner.

==============================================  ===============================  ================
Figure                                          Value                            Run
==============================================  ===============================  ================
partition registers                             5,583                            P21
partition tree buffers                          1,096                            P21
partition macro clock buffers                   4                                P10
partition tree dummy loads                      393                              P21
buffers in a partition register's path          13 to 14                         P6
partition insertion delay                       1.955 ns                         P21, sign-off
partition skew                                  0.204 ns                         P21, sign-off
macro clock lead over the registers             0.480 to 0.504 ns                P6
partition view, clock pin to registers          1.167 to 1.745 ns, taken 1.456   T3 (P6 views)
top tree buffers, dummy loads, clock gates      2,245, 620, 62                   T46
top hold cells                                  3,040                            T46
top insertion delay, mean at its registers      4.588 ns                         T46, sign-off
top skew                                        0.747 ns                         T46, sign-off
port register skew, at most 0.5 ns              0.174 ns on 587 port registers   T46, sign-off
==============================================  ===============================  ================

The buffer counts are taken from the final databases of runs P21 and T46 by
``scripts/cell_classes.py``.

9.2 Test
--------

Scan uses mux-D flops (sg13g2_sdfrbp in the partition, sg13g2_sdfrbpq in the
top). ``test_mode`` holds the clock gates on, the clamps open and the partition
resets at the pin. The macros' BIST inputs are tied off. The chains are given
in the interface document.
