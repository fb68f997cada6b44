.. ============================================================
.. design_review.rst
.. Findings of the plan reviews and their tests
.. ============================================================

===========================
Piemontite-CLU plan review
===========================

1 Scope
=======

The plan was reviewed against the requirements twice, before any design work,
by readers who had no part in it. They worked concrete cases through it and
reported faults that they could show. The plan was then fixed, and the
specification states the result. Each finding below names the bench run or
flow run that covers it. A run named here that has not yet passed is listed as
open in the README.

2 First review
==============

The findings of the first review are given in the following table.

====  ========  =================================================  ====================================================  ======================================
Item  Severity  Failing case                                       Fix                                                   Covered by
====  ========  =================================================  ====================================================  ======================================
R1    high      A slice-ordered event of 768 cells with four       Port B of every lane memory takes a second write      bench run workload (slice-ordered
                cells in every own bin brought two writes a        into the loading half, and the lanes skip their       full events and edge-straddling
                cycle to one partition, which took one. The        read in that cycle. A partition takes two writes      beats), FIGURE event_cycles at
                event took about 720 cycles against 640.           a cycle, so the link never waits on the memories.     most 640
R2    high      A noise cell 20 units from the only mode was       Every stored own cell is credited to its nearest      bench run modes (cells at 1, 1.5
                rejected, and a fifth deposit in a four-lane       merged mode, over all merged modes (see S2 below).    and 3 bins from the only mode)
                slice was never credited.
R3    medium    Truncated neighbour lists credited a cell twice,   Adjacent modes merge transitively into the            bench run modes (modes two bins
                and ties had no rule.                              heaviest. One partition credits each cell, from       apart, equal distances)
                                                                   the global list. Ties go to the lower index.
R4    medium    A seed whose only cell lay 21 units away gave      A lane whose weight sum is zero keeps no mode and     bench run zeroweight, divider unit
                0/0, and the lane converged on a corner.           never asks the divider.                               test at a zero divisor
R5    medium    A rail loss left the link open and the partitions  An unexpected fall enters the off state at once,      bench run power (rail dropped
                unreset, and lost events were sent as good.        discards the events in flight with a flag, and        mid-event)
                                                                   resumes after the power-up sequence.
R6    medium    A mode that drifted into a halo column lost part   The window's centre bin is clamped to the own         bench run edges
                of its window.                                     columns during iterations. The credit uses the
                                                                   global merged list, so no cell is lost.
R7    medium    The drop limit was scaled from workload power,     Power and drop are taken over a marked window of      sign-off power and ir checks at
                about three quarters of full load.                 full load in the workload run.                        both levels, IR maps
R8    medium    Five lanes did not fit the partition outline.      The floorplan is drawn after LANES is set (4).        floorplan check script in CI
====  ========  =================================================  ====================================================  ======================================

Two points were raised and left as planned. Utilization is measured as
standard-cell area over the core outside the macros and their halos, the usual
measure for a block that macros dominate and the tighter one. The floorplan
check script reports the macro-inclusive figure beside it. The macros' write
inputs need 1.03 ns of hold at the slow corner, which hold sign-off at every
corner covers.

3 Second review
===============

The second review worked five more cases through the plan. Its findings are
given in the following table.

====  ========  =================================================  ====================================================  ======================================
Item  Severity  Failing case                                       Fix                                                   Covered by
====  ========  =================================================  ====================================================  ======================================
S1    high      A coarse bin is 32 kernel units square and the     The histogram records the bin that holds each         bench run zeroweight (lone shower
                kernel reaches 16. A lone shower at x = 1 to 3,    coarse bin's most energetic stored cell, and the      at x = 1 to 3, y = 4 to 12)
                y = 4 to 12 was out of reach of a seed at the      seed starts at that bin's centre, at most 11.3
                coarse bin's centre, and the cluster was lost.     units from that cell.
S2    high      With merged modes at x = 15 and x = 63, a cell at  The window condition is dropped. Each cell is         bench run modes (the x = 15, 63, 32
                x = 32 went to the mode 31 units away rather than  compared with every merged mode, eight a cycle,       case)
                the one 17 away, or to none.                       in two cycles. The event budget becomes 619
                                                                   cycles.
S3    medium    A skipped read delays only a lane with a read      Divider requests are held until granted, in lane      divider unit test (back-to-back
                due, so two lanes could present divider requests   order, and results carry the lane and axis. A         requests), bench runs workload
                in one cycle and one was lost.                     lane starts its next window only after both of        and random
                                                                   its results return.
S4    medium    A rail loss during credit collection left an       Every event loading, in process or waiting for        bench runs power (loss during
                earlier event waiting for credits that no longer   credits is discarded, counted and flagged, and        loading) and rail_credits
                existed.                                           each gives an end record with the discard flag.       (waiting, collecting, collected)
S5    low       The event boundary after a core reset in           The source restarts its event after a core reset,     bench run core_reset
                mid-event was undefined.                           and the first record accepted starts an event.
====  ========  =================================================  ====================================================  ======================================
