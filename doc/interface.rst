.. ============================================================
.. interface.rst
.. Ports, link formats and registers of Piemontite-CLU
.. ============================================================

==============================
Piemontite-CLU interface
==============================

1 Overview
==========

Piemontite-CLU is seen from outside as the top level ``clu_top``. It has two
clocks (``clk`` at 120 MHz and ``pclk`` at 30 MHz, asynchronous to each other),
two resets (``rst_n`` for the core and ``presetn`` for the APB side), a cell link
in, a cluster link out, the tower-sum pass-through, an APB slave and the board's
``vddp_good``. The partitions ``clu_part`` are internal, and their ports are
given in section 6 for integration of the hardened block.

The parameter ``LANES`` is 4. ``MODES`` is ``4 * LANES`` (16), the number of
modes and so of clusters an event can have.

2 Top-level ports
=================

2.1 Signal ports
----------------

The signal ports of ``clu_top`` are listed in the following table. Every input
named with a clock is sampled on the rising edge of that clock, and every
output named with a clock changes after that edge. The edge column gives the
die edge that holds the pin.

=================  =====  ======  ======  =========================================
Port               Width  Dir     Edge    Clock / description
=================  =====  ======  ======  =========================================
clk                1      in      west    core clock, 8.333 ns
rst_n              1      in      west    core reset, active low, asynchronous assert
scan_en            1      in      west    scan shift enable
test_mode          1      in      west    test mode, 0 in functional operation
scan_in            20     in      west    scan chain inputs
cell_valid         1      in      west    clk, cell link valid
cell_data          64     in      west    clk, two cell records
cell_ready         1      out     west    clk, cell link ready
tsum_in            192    in      west    clk, tower-sum bus in
tsum_out           192    out     east    clk, tower-sum bus out, two cycles later
cluster_valid      1      out     east    clk, cluster link valid
cluster_data       64     out     east    clk, one cluster or end record
cluster_ready      1      in      east    clk, cluster link ready
scan_out           20     out     east    scan chain outputs
pclk               1      in      south   APB clock, 33.333 ns
presetn            1      in      south   APB reset, active low, asynchronous assert
psel               1      in      south   pclk
penable            1      in      south   pclk
pwrite             1      in      south   pclk
paddr              12     in      south   pclk, byte address
pwdata             32     in      south   pclk
prdata             32     out     south   pclk
pready             1      out     south   pclk
pslverr            1      out     south   pclk
vddp_good          1      in      south   asynchronous, partition rail good
=================  =====  ======  ======  =========================================

The west and east pins lie within the spine's height, and the south pins within
200 um of the die's centre line.

2.2 Supply pins
---------------

The supply pins are listed in the following table. Each is six TopMetal2 pins,
30 um wide, on the north and south edge buses at 786, 2,358 and 3,932 um from
the west edge.

======  ===========================================================
Pin     Use
======  ===========================================================
VDD     always-on supply of the top's cells, 1.2 V
VDDP    supply of the four partitions, switched on the board
VSS     common ground
======  ===========================================================

3 Cell link
===========

3.1 Transfer
------------

A beat is transferred on a rising edge of ``clk`` where ``cell_valid`` and
``cell_ready`` are both 1. ``cell_ready`` is a register and has no
combinational path from ``cell_valid``. The source must hold ``cell_data``
while ``cell_valid`` is 1 and ``cell_ready`` is 0.

A beat carries two records, record 0 in ``cell_data[31:0]`` and record 1 in
``cell_data[63:32]``. Record 0 is earlier in the event than record 1.

3.2 Record format
-----------------

Each 32-bit record has the fields in the following table.

=======  ======  ===============================================
Bits     Name    Meaning
=======  ======  ===============================================
11:0     energy  cell energy, unsigned
20:12    x       x coordinate, 0 to 383 valid
29:21    y       y coordinate, 0 to 511
30       valid   the record holds a cell
31       last    end of event, after this record
=======  ======  ===============================================

A record with ``valid`` = 0 holds no cell, and its other fields are ignored
except ``last``. A record with ``last`` = 1 ends the event, with or without a
cell of its own. An event can be empty (a single record with ``valid`` = 0 and
``last`` = 1). When record 0 has ``last`` = 1, record 1 of the same beat is
ignored. A cell with ``x`` of 384 or more is dropped and counted in
DROP_RANGE. An event has at most 1,024 cells. Longer events are outside this
specification, because the histogram's 22-bit energy sums are sized for
1,024 cells of the highest energy.

3.3 Flow control
----------------

Events are loaded alternately into two halves of the lane memories. Inside an
event ``cell_ready`` stays 1 until the beat with ``last`` has been taken,
because every partition takes two writes a cycle. ``cell_ready`` can fall only
at an event boundary, and this holds on a loss of the partition rail too
(section 8).

At an event boundary ``cell_ready`` is 0 in each of the following cases:

- The half that the next event loads into is still held by the event loaded
  two events earlier, which frees it when every partition has ended its credit
  sweep.
- The partitions are not on, or CTRL.part_on is 0 (section 8).
- A rail loss is signalled in this cycle, or an event is still being taken and
  dropped after one.
- End records of discarded events have not all been handed to the link
  transmitter.
- A finished event waits for the histogram's seed bank, which takes one event
  at a time and is still busy with an earlier one.
- It is the cycle after a one-beat event.

3.4 Reset
---------

``cell_ready`` is 0 while ``rst_n`` is asserted. After ``rst_n`` is released
the link opens only once the partitions are on. With ``vddp_good`` at 1 and
CTRL.part_on at its reset value of 1, that takes the reset synchronizer (two
cycles), the ``vddp_good`` synchronizer (two cycles) and the power-up sequence
(section 8), and the first beat can be taken at the 25th rising ``clk`` edge
after the release.

The first record accepted after a core reset starts a new event. A source that
was in the middle of an event when ``rst_n`` was asserted must restart its
event from its first record. Records of events that were loading, in process
or waiting to be sent when ``rst_n`` was asserted are lost, and the cluster
link sends nothing for them.

4 Cluster link
==============

4.1 Transfer
------------

A beat is transferred on a rising edge of ``clk`` where ``cluster_valid`` and
``cluster_ready`` are both 1. ``cluster_valid`` is a register and does not
depend on ``cluster_ready``, and once it is 1 the beat is held until it is
taken. ``cluster_valid`` and ``cluster_data`` are 0 while ``rst_n`` is
asserted. ``cluster_ready`` can be held low for any time, and the block then
holds the cell link once its internal queues are full.

4.2 Records
-----------

Each event gives its cluster records, one for each merged mode, in order of
decreasing energy (ties to the lower mode index), then one end record. Events
are sent in the order in which they were received. Bit 63 tells the two kinds
apart. The cluster record is given in the following table.

=======  ==========  ==========================================================
Bits     Name        Meaning
=======  ==========  ==========================================================
11:0     x           mode x position in units of 1/8 count
23:12    y           mode y position in units of 1/8 count
45:24    energy      summed energy of the cells credited to the mode
56:46    count       number of cells credited to the mode
61:57    index       mode index, partition x LANES + lane (bit 61 is 0)
62       0
63       0           cluster record
=======  ==========  ==========================================================

The end record is given in the following table.

=======  ============  ========================================================
Bits     Name          Meaning
=======  ============  ========================================================
21:0     unclustered   summed energy of the stored cells credited to no mode
32:22    uncounted     number of those cells
37:33    clusters      number of cluster records sent for the event
45:38    event         end record number, modulo 256, from 0 after a core reset
61:46    0
62       discarded     the event was lost to a partition rail loss
63       1             end record
=======  ============  ========================================================

A discarded event gives its end record alone, with ``discarded`` = 1 and every
other field but ``event`` zero. The event number counts every end record,
discarded or not, so the events received since a core reset are numbered 0, 1,
2 and on in the order received, modulo 256.

5 Tower-sum bus
===============

``tsum_out`` is ``tsum_in`` delayed by exactly two ``clk`` cycles, in every mode
but scan shift, whatever the state of the partitions and of ``rst_n``. The bus
has no reset.

6 Partition ports
=================

Every partition port but the scan ports is registered inside ``clu_part`` at
its edge. Every output of a partition reaches the top's logic through a clamp
(section 8). Multi-bit channels are packed with channel 0 in the low bits. The
ports are listed in the following table.

====================  =====  ===  ==========================================================
Port                  Width  Dir  Description
====================  =====  ===  ==========================================================
clk                   1      in   gated partition clock
rst_n                 1      in   synchronous reset from power_ctrl, active low
scan_en               1      in   scan shift enable
test_mode             1      in   test mode
scan_in               4      in   scan chain inputs
scan_out              4      out  scan chain outputs
wr_valid              2      in   write channel valid, one bit per channel
wr_addr               18     in   two 9-bit addresses {half, row, column, slot}
wr_data               60     in   two 30-bit cells {y, x, energy}
ev_slice              2      in   slice number of this partition, static
ev_clear              1      in   clear the occupancy counts of half ev_clear_half
ev_clear_half         1      in   half for ev_clear
ev_start              1      in   start the event held in half ev_start_half
ev_start_half         1      in   half for ev_start
ev_done               1      out  one-cycle pulse after the last credit record
seed_valid            1      in   a seed for the next event
seed_lane             3      in   lane of the seed
seed_x                12     in   seed x in units of 1/8 count
seed_y                12     in   seed y in units of 1/8 count
mode_valid            1      out  one mode record
mode_lane             3      out  lane of the mode
mode_live             1      out  the lane kept a mode
mode_x                12     out  mode x in units of 1/8 count, 0 if not live
mode_y                12     out  mode y in units of 1/8 count, 0 if not live
mode_weight           26     out  weight sum of the last iteration, 0 if not live
merged_valid          1      in   one entry of the merged mode list
merged_index          5      in   mode index of the entry
merged_live           1      in   the entry is a merged mode
merged_x              12     in   merged mode x, bits 2:0 unused
merged_y              12     in   merged mode y, bits 2:0 unused
credit_valid          1      out  one credit record
credit_index          5      out  mode index, or 31 for the uncredited total
credit_energy         20     out  energy credited by this partition
credit_count          8      out  cells credited by this partition
credit_last           1      out  the record with the uncredited total, last
====================  =====  ===  ==========================================================

The top reads no ``credit_index``, since the order of the records gives the
index, so those five outputs of each partition are unloaded in the top's
layout and have no clamp (run T7).

The supply pins of the partition are VDD and VSS, each 46 TopMetal1 straps
10 um wide across the block's full height. The top joins the partition's VDD
to VDDP.

6.1 Partition protocol
----------------------

The top clears a half with ``ev_clear`` two cycles before the first write of
an event into it. Writes go to the half in the address. A lone write takes
memory port A from either channel. When both channels are valid the partition
writes channel 0 through port A and channel 1 through port B in the same
cycle, and every lane skips its read in that cycle.

Seeds for the next event can be sent at any time after the previous
``ev_start``. A lane that gets no seed before ``ev_start`` keeps no mode. The
partition answers ``ev_start`` with exactly ``LANES`` mode records, lane 0
first, one per cycle. It then waits for the merged mode list, which the top
sends as ``MODES`` entries, index 0 first, one per cycle, to every partition
at once. The sweep starts once ``MODES`` entries have arrived. After the
credit sweep the partition sends ``MODES`` credit records, index 0 first, and
then the record with ``credit_last`` = 1, then pulses ``ev_done``. The records
follow the last read of the sweep, so the half of that event is free from its
first credit record, and the top may clear it and load a later event into it
while the records are sent. The top sends ``ev_start`` only after the
``ev_done`` of the previous event from every partition, and the merged list
only after the mode records of all four.

The partition resolves inputs that meet as given in the following table.

==========================================  =====================================================
Inputs in one cycle                         Result
==========================================  =====================================================
ev_clear and a write to the same half       the counts restart from that cycle's writes
seed_valid and ev_start                     the seed is kept for the event after this one
two seeds for one lane before ev_start      the later seed replaces the earlier
ev_start while an event is in process       ignored (the top never sends it)
==========================================  =====================================================

While ``rst_n`` is 0, and in the first cycle after its release, the partition
drives every registered output to 0 from the first clock edge, holds no state
of an event and ignores every input but ``ev_slice``. The reset needs the
clock, which ``power_ctrl`` runs through the 16 reset cycles of the power-up
sequence.

7 Registers
===========

7.1 Access
----------

The APB slave follows AMBA APB with wait states. The registers are held in the
``clk`` domain, so every access passes a four-phase handshake. The request
crosses a two-flop synchronizer into ``clk``, the core performs the access in
one ``clk`` cycle, and its acknowledge crosses a two-flop synchronizer back to
``pclk``. The slave takes the request at the first ``pclk`` edge with ``psel``
= 1, so the access starts in the setup phase. At the nominal clocks an access
takes five ``pclk`` cycles including its setup phase (three wait states), and
up to six when it directly follows another access, because a request waits
for the previous acknowledge to fall. ``pclk`` may run at 33.333 ns or any
longer period, in any phase to ``clk``. The access lengths above are those at
33.333 ns.

A write takes effect in the ``clk`` cycle in which the core performs it,
before ``pready`` is returned. ``pready`` is 1 for one ``pclk`` cycle, and
``prdata`` and ``pslverr`` are valid in that cycle. A write also returns data
in ``prdata``, which is the register's value before the write. Reads return 0
in reserved bits. An access to an address not in the table completes with
``pslverr`` = 1 and ``prdata`` = 0, and a write there has no effect. A write
to a read-only register completes without error and has no effect.
Addresses are byte addresses of 32-bit words, and ``paddr[1:0]`` is ignored.
Only bit 0 of ``pwdata`` is used.

``pready`` is 0 while ``presetn`` is asserted. After its release the slave
takes a request from the fifth ``pclk`` edge on, after the reset synchronizer
and two cycles in which the acknowledge of an abandoned access settles. An
access that the core has already performed when ``rst_n`` is asserted completes
within three ``pclk`` cycles. Any other access waits, with ``pready`` 0, until
the core leaves reset, and then completes. Every register is reset by ``rst_n`` alone, and
``presetn`` resets only the APB side of the handshake.

7.2 Register map
----------------

The registers are listed in the following table.

=======  ==============  ======  ===========  =============================================
Offset   Name            Access  Reset        Fields
=======  ==============  ======  ===========  =============================================
0x000    ID              RO      0x434C5504   bits 7:0 LANES, bits 31:8 "CLU"
0x004    CTRL            RW      0x00000001   bit 0 part_on
0x008    STATUS          RO      0x00000001   bit 0 off, bit 1 on, bit 2 vddp_good, bit 3 lost
0x00C    EVENTS          RO      0            events received, wraps
0x010    DROP_RANGE      RO      0            cells dropped for x of 384 or more, saturates
0x014    DROP_FULL       RO      0            cells dropped for a full bin, saturates
0x018    DISCARDS        RO      0            events discarded on a rail loss, saturates
0x01C    CLUSTERS        RO      0            cluster records sent, saturates
0x020    FLAGS           R/W1C   0            bit 0 lost
=======  ==============  ======  ===========  =============================================

7.3 Fields
----------

The fields are described in the following table. Every counter is 32 bits and
counts in ``clk``.

================  ==========================================================================
Field             Behaviour
================  ==========================================================================
CTRL.part_on      1 requests the partitions on, 0 requests them off (section 8)
STATUS.off        1 in OFF, with the clamps asserted, the partition reset held and the
                  clock stopped, so that the rail may be dropped
STATUS.on         1 in ON, with the clamps released
STATUS.vddp_good  ``vddp_good`` after its two-flop synchronizer, 0 for two cycles after a
                  core reset
STATUS.lost       equals FLAGS.lost
EVENTS            adds 1 for every event whose last record is taken, including empty
                  events and events dropped after a rail loss
DROP_RANGE        adds 1 for every valid record with x of 384 or more, 2 when both records
                  of a beat are such
DROP_FULL         adds 1 for every in-range cell that finds its bin's four slots taken, 2
                  when both records of a beat do
DISCARDS          adds 1 when the end record of a discarded event is handed to the
                  link transmitter
CLUSTERS          adds 1 for every cluster record taken by the sink, end records aside
FLAGS.lost        set by a rail loss in ON or DRAIN (section 8), cleared by writing 1
================  ==========================================================================

STATUS reads 0x00000001 right after a core reset and 0x00000006 once the
partitions are on. Both STATUS.off and STATUS.on are 0 while a sequence runs.
The counters saturate at 0xFFFFFFFF, except EVENTS, which wraps to 0. No
register is cleared by a read. DROP_RANGE and DROP_FULL also count the cells
of an event that is being dropped after a rail loss.

8 Partition power
=================

The partitions are on when CTRL.part_on is 1 and ``vddp_good`` is 1.
``power_ctrl`` runs the states in the following table, which gives the
partitions' clamps, reset and clock in each, with lengths in ``clk`` cycles.

==========  ========  ========  =======  =======  ===========================
State       Clamps    Reset     Clock    STATUS   Length
==========  ========  ========  =======  =======  ===========================
OFF         asserted  asserted  stopped  off      until part_on and vddp_good
WAKE        asserted  asserted  running  neither  16 cycles
RELEASE     asserted  released  running  neither  2 cycles
ON          released  released  running  on       until part_on is 0
DRAIN       released  released  running  neither  until the core is idle
ISOLATED    asserted  released  running  neither  1 cycle
RESET       asserted  asserted  running  neither  1 cycle, then OFF
==========  ========  ========  =======  =======  ===========================

The core is idle when both memory halves are free, no event is loading or
being dropped, the beat register is empty and ``cell_ready`` is 0. The cell
link opens only in ON with part_on at 1. The sequences are given in the
following table.

+--------------------------------+----------------------------------------------------------------+
| Event                          | Sequence                                                       |
+================================+================================================================+
| part_on written 0              | cell_ready falls at the next event boundary, the events in the |
|                                | partitions finish their credits, the clamps assert, the        |
|                                | partition reset and clock gate follow one cycle apart, then    |
|                                | STATUS.off is 1. The finished events are sent afterwards.      |
+--------------------------------+----------------------------------------------------------------+
| vddp_good rises, part_on is 1  | After the synchronizer the partition clock runs, the partition |
|                                | reset is held 16 cycles and released, the clamps release two   |
|                                | cycles later, STATUS.on is 1 and cell_ready rises. With        |
|                                | nothing of section 3.3 holding the link, the first beat can be |
|                                | taken at the 23rd rising clk edge after vddp_good rises.       |
+--------------------------------+----------------------------------------------------------------+
| vddp_good falls in ON or DRAIN | The clamps assert within three cycles of the pin, the          |
|                                | partition reset and clock gate follow one cycle apart, and the |
|                                | loading event is received and dropped up to its last record.   |
|                                | cell_ready then stays 0 until the power-up sequence has run.   |
|                                | An event can still begin at the third rising clk edge after    |
|                                | the fall, and such an event is discarded.                      |
+--------------------------------+----------------------------------------------------------------+
| vddp_good falls in WAKE or     | The sequence goes through ISOLATED and RESET to OFF, with no   |
| RELEASE                        | event discarded and FLAGS.lost unchanged.                      |
+--------------------------------+----------------------------------------------------------------+

Once ``vddp_good`` falls, it stays low for at least three ``clk`` cycles.

On a rail loss in ON or DRAIN every event that was loading, in process or
waiting for its credits is discarded. Each gives an end record with
``discarded`` = 1, in order, and adds one to DISCARDS, and FLAGS.lost is set.
An event whose credit records had all been collected is sent normally, ahead
of the discarded ones. Traffic resumes at an event boundary after the power-up
sequence, which runs by itself once ``vddp_good`` returns if CTRL.part_on is
still 1.

A reset by ``rst_n`` alone puts ``power_ctrl`` in OFF, with the clamps
asserted and the partition clock stopped. CTRL.part_on resets to 1, so the
power-up sequence then runs if ``vddp_good`` is 1. A reset by ``presetn``
alone affects only an APB access in progress (section 9).

9 Requests that meet
====================

Where two requests meet on one register, resource or sequence, the RTL
resolves them as given in the following table.

+------------------------------------+----------------------------------------------------------------+
| Requests                           | Result                                                         |
+====================================+================================================================+
| Rail loss and a write of 1 to      | FLAGS.lost stays 1, because the set is applied after the       |
| FLAGS in one clk cycle             | clear.                                                         |
+------------------------------------+----------------------------------------------------------------+
| Counter increment and a read of    | The read returns the value before that cycle's increment, and  |
| that counter in one clk cycle      | the increment is kept.                                         |
+------------------------------------+----------------------------------------------------------------+
| Write to a counter, ID or STATUS   | No effect and no error. prdata returns the register's value.   |
+------------------------------------+----------------------------------------------------------------+
| Write of 1 to FLAGS                | prdata returns the flag as it stood before the clear.          |
+------------------------------------+----------------------------------------------------------------+
| Both records of a beat dropped     | DROP_RANGE or DROP_FULL adds 2 in one cycle.                   |
+------------------------------------+----------------------------------------------------------------+
| part_on written 0 while an event   | The event loads to its last record, then the power-down        |
| loads                              | sequence of section 8 runs.                                    |
+------------------------------------+----------------------------------------------------------------+
| part_on written 0 in WAKE or       | The sequence reaches ON, STATUS.on is 1 for one cycle, then    |
| RELEASE                            | DRAIN and the power-down follow.                               |
+------------------------------------+----------------------------------------------------------------+
| part_on written 1 in DRAIN,        | The power-down completes to OFF, then the power-up starts.     |
| ISOLATED or RESET                  |                                                                |
+------------------------------------+----------------------------------------------------------------+
| part_on written 1 while vddp_good  | The partitions stay off until vddp_good rises.                 |
| is 0                               |                                                                |
+------------------------------------+----------------------------------------------------------------+
| vddp_good rises again in ISOLATED  | The sequence reaches OFF first, then the power-up starts.      |
| or RESET                           |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Rail loss in the cycle of an       | The event is taken to its last record and discarded.           |
| event's first beat                 |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Rail loss in the cycle of an       | The event is discarded.                                        |
| event's last beat                  |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Second rail loss while an event is | The event stays dropped and gives one end record.              |
| still being dropped after the      |                                                                |
| first                              |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Finished event and discarded       | The finished event is sent first, then the discarded ones in   |
| events waiting for the output      | the order received.                                            |
+------------------------------------+----------------------------------------------------------------+
| Two writes for one partition in    | Port A takes channel 0 and port B channel 1, and the           |
| one cycle                          | partition's lanes skip their read.                             |
+------------------------------------+----------------------------------------------------------------+
| Core reset (rst_n) during an APB   | An access that the core had already performed completes within |
| access                             | three pclk cycles, and any other waits and then completes      |
|                                    | (section 7.1). A write that the core had already acknowledged  |
|                                    | is either cleared by the reset or applied again after it, so   |
|                                    | the host reads the register back.                              |
+------------------------------------+----------------------------------------------------------------+
| presetn during an APB access       | The access is abandoned and must be started again. A write     |
|                                    | that the core had taken stays applied. A request still in its  |
|                                    | synchronizer reaches the core as a read of ID, because presetn |
|                                    | clears the held address and direction.                         |
+------------------------------------+----------------------------------------------------------------+

Note that ``presetn`` clears the held address, direction and write data
asynchronously while the core may be sampling them. If it is asserted in the
very ``clk`` cycle in which the core performs a write, the outcome of that
write is not defined, so ``presetn`` should not be asserted during an access.

10 Test
=======

With ``test_mode`` = 1 every clock gate passes the clock, the clamps pass the
partition outputs, each partition's reset is taken from the ``rst_n`` pin, and
both reset synchronizers pass their reset pin straight through. Twenty scan
chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` is 1.
Chains 0 to 15 are inside the partitions (chain ``4p + k`` is chain ``k`` of
``u_part<p>``), chains 16 to 18 hold the top's ``clk`` registers and chain 19
its ``pclk`` registers. Ten synchronizer flops of the top are left out of the
chains.

The chains exist only in the netlists after the flow has stitched them. In the
RTL ``clu_part`` ties its ``scan_out`` to 0 and leaves ``scan_in``,
``scan_en`` and ``test_mode`` unread, and ``clu_top`` ties ``scan_out[19:16]``
to 0.
