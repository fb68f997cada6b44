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

The ports of ``clu_top`` are listed in the following table. Every input is
sampled on the rising edge of the clock named in the last column, and every
output changes after that edge.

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

3 Cell link
===========

3.1 Transfer
------------

A beat is transferred on a rising edge of ``clk`` where ``cell_valid`` and
``cell_ready`` are both 1. ``cell_ready`` does not depend on ``cell_valid``. The
source must hold ``cell_data`` while ``cell_valid`` is 1 and ``cell_ready`` is 0.
``cell_ready`` is 0 while ``rst_n`` is asserted and in the first cycle after it
is released.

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
ignored. An event has at most 1,024 cells. Longer events are outside this
specification, because the histogram's 22-bit energy sums are sized for
1,024 cells of the highest energy.

3.3 Flow control
----------------

Events are loaded alternately into two halves of the lane memories. The first
record of an event is accepted only when the half that it loads into is free,
that is when the event loaded two events earlier has finished its credit
sweep. Until then ``cell_ready`` is 0. Inside an event ``cell_ready`` stays 1,
because every partition takes two writes a cycle.

``cell_ready`` is also 0 at an event boundary in the following cases: while the
partitions are off or being switched (section 8), in the cycle after a
one-beat event, while the histogram's seed bank still holds the previous
finished event, and while end records of discarded events are waiting. It
falls only at an event boundary, except on an unexpected loss of the partition
rail.

3.4 Reset
---------

After a core reset the first record accepted starts a new event. A source that
was in the middle of an event when ``rst_n`` was asserted must restart its event
from its first record. Records of events that were loading, in process or
waiting to be sent when ``rst_n`` was asserted are lost, and the cluster link
sends nothing for them.

4 Cluster link
==============

4.1 Transfer
------------

A beat is transferred on a rising edge of ``clk`` where ``cluster_valid`` and
``cluster_ready`` are both 1. ``cluster_valid`` does not depend on
``cluster_ready``, and once it is 1 the beat is held until it is taken.
``cluster_valid`` is 0 while ``rst_n`` is asserted. ``cluster_ready`` can be
held low for any time, and the block then holds the cell link once its
internal queues are full.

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
61:57    index       mode index, partition x LANES + lane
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
45:38    event         event number, modulo 256, from 0 after a core reset
61:46    0
62       discarded     the event was lost to a partition rail loss
63       1             end record
=======  ============  ========================================================

A discarded event gives its end record alone, with ``discarded`` = 1 and every
other field but ``event`` zero.

5 Tower-sum bus
===============

``tsum_out`` is ``tsum_in`` delayed by exactly two ``clk`` cycles, in every mode
but scan shift, whatever the state of the partitions and of ``rst_n``. The bus
has no reset.

6 Partition ports
=================

Every partition port is registered inside ``clu_part`` at its edge. Every output
of a partition reaches the top's logic through a clamp (section 8). Multi-bit
channels are packed with channel 0 in the low bits. The ports are listed in the
following table.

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
mode_x                12     out  mode x in units of 1/8 count
mode_y                12     out  mode y in units of 1/8 count
mode_weight           26     out  weight sum of the last iteration
merged_valid          1      in   one entry of the merged mode list
merged_index          5      in   mode index of the entry
merged_live           1      in   the entry is a merged mode
merged_x              12     in   merged mode x
merged_y              12     in   merged mode y
credit_valid          1      out  one credit record
credit_index          5      out  mode index, or 31 for the uncredited total
credit_energy         20     out  energy credited by this partition
credit_count          8      out  cells credited by this partition
credit_last           1      out  the record with the uncredited total, last
====================  =====  ===  ==========================================================

6.1 Partition protocol
----------------------

The top clears a half with ``ev_clear`` before the first write of an event
into it. Writes go to the half in the address. When both channels are valid the
partition writes channel 0 through port A and channel 1 through port B in the
same cycle.

Seeds for the next event can be sent at any time after the previous
``ev_start``. A lane that gets no seed before ``ev_start`` keeps no mode. The
partition answers ``ev_start`` with exactly ``LANES`` mode records, lane 0 first,
one per cycle. It then waits for the merged mode list, which the top sends as
``MODES`` entries, index 0 first, one per cycle, to every partition at once.
After the credit sweep it sends ``MODES`` credit records, index 0 first, and
then the record with ``credit_last`` = 1, then pulses ``ev_done``. The records
follow the last read of the sweep, so the half of that event is free from its
first credit record, and the top may clear it and load a later event into it
while the records are sent. ``ev_start`` is sent only after the ``ev_done`` of
the previous event, and the merged list only after the mode records.

While ``rst_n`` is 0 the partition drives every output to 0, holds no state of
an event and ignores every input but ``ev_slice``.

7 Registers
===========

The APB slave follows AMBA APB with wait states. Every access takes at least
four ``clk`` cycles and four ``pclk`` cycles, because the registers are held in
the ``clk`` domain. ``pready`` is 0 while ``presetn`` is asserted. While
``rst_n`` is asserted an access waits, with ``pready`` 0, until the core
leaves reset, and then completes. A write is applied once, except that a write
which the core took just before ``rst_n`` was asserted, and whose acknowledge
had not reached the APB side, is applied again after the reset. Reads return 0 in
reserved bits. An access to an address not in the table completes with
``pslverr`` = 1, and a write there has no effect. Addresses are byte addresses
of 32-bit words, and ``paddr[1:0]`` is ignored.

The registers are listed in the following table. Every register is reset by
``rst_n`` alone. ``presetn`` resets only the APB handshake.

=======  ==============  ======  ===========  =============================================
Offset   Name            Access  Reset        Fields
=======  ==============  ======  ===========  =============================================
0x000    ID              RO      0x434C5504   bits 7:0 = LANES, bits 31:8 = "CLU"
0x004    CTRL            RW      0x00000001   bit 0 part_on: 1 requests the partitions on
0x008    STATUS          RO                   bit 0 off, bit 1 on, bit 2 vddp_good, bit 3 lost
0x00C    EVENTS          RO      0            events received, 32 bits, wraps
0x010    DROP_RANGE      RO      0            cells dropped for x of 384 or more
0x014    DROP_FULL       RO      0            cells dropped for a full bin
0x018    DISCARDS        RO      0            events discarded on a rail loss
0x01C    CLUSTERS        RO      0            cluster records sent
0x020    FLAGS           W1C     0            bit 0 lost: a rail loss discarded events
=======  ==============  ======  ===========  =============================================

STATUS.off is 1 when the partitions are clamped, reset and their clock stopped,
so that the rail may be dropped. STATUS.on is 1 when the clamps are released.
Both are 0 during a sequence. STATUS.vddp_good is the synchronized
``vddp_good``. STATUS.lost equals FLAGS.lost. The counters saturate at
0xFFFFFFFF except EVENTS, which wraps.

When the same register is written over APB and updated by the core in one
cycle (FLAGS.lost set by a rail loss as a write clears it), the update by the
core wins, so that a loss is never lost.

8 Partition power
=================

The partitions are on when CTRL.part_on is 1 and ``vddp_good`` is 1. The
sequences are in the following table, in ``clk`` cycles.

==============================  =============================================================
Event                           Sequence
==============================  =============================================================
part_on written 0               cell_ready falls at the next event boundary, events in flight
                                finish and are sent, clamps assert, the partition reset and
                                clock gate follow one cycle apart, then STATUS.off is 1
vddp_good rises, part_on is 1   after the synchronizer the partition clock runs, the partition
                                reset is held 16 cycles and released, the clamps release two
                                cycles later, STATUS.on is 1, cell_ready rises
vddp_good falls while on        clamps assert within three cycles, the partition reset and
                                clock gate follow, the loading event is received and dropped
                                up to its last record, then cell_ready stays 0
==============================  =============================================================

On a rail loss every event that was loading, in process or waiting for its
credits is discarded. Each gives an end record with ``discarded`` = 1, in
order, and adds one to DISCARDS, and FLAGS.lost is set. An event whose cluster
records had all been collected is sent normally. Traffic resumes at an event
boundary after the power-up sequence.

A reset by ``rst_n`` alone leaves the partitions off, and the power-up sequence
then runs if CTRL.part_on and ``vddp_good`` are 1. A reset by ``presetn`` alone
affects only an APB access in progress, which is abandoned; a write that had
reached the core is applied.

9 Test
======

With ``test_mode`` = 1 the partition clock gates pass the clock, the clamps
pass the partition outputs, and each partition's reset is taken from the
``rst_n`` pin. Twenty scan chains run from ``scan_in[i]`` to ``scan_out[i]``
while ``scan_en`` is 1. Chains 0 to 15 are inside the partitions (chain
``4p + k`` is chain ``k`` of ``u_part<p>``), chains 16 to 18 hold the top's
``clk`` registers and chain 19 its ``pclk`` registers.
