.. ============================================================
.. top_signoff.rst
.. Whole sign-off run of the top
.. ============================================================

clu_top: whole sign-off run
===========================

Run
---

``signoff run signoff/clu_top.toml -D variant=unrepaired --record``, on the
routed top of run T7 as it stood before the repair of its routed wiring
(``make top-unrepaired``, run record top_route). The partition inside is the
signed-off layout of run P7 with its one-corner timing views. The run was
started at commit 08a37a5 and took 19 minutes, most of them in drc and the
mutants. Its figures went to ``runs/signoff.csv``.

A first run at commit 4afa01b found three faults of the project, which
commit 08a37a5 mended before this one.

- The shift mode bound ``rst_n``, ``presetn`` and ``vddp_good`` to 8.333 ns
  from their pins, on top of the shift port budget of 16 ns, which no path
  can meet (recovery -21.5 ns on 1,567 reset pins). In test mode the resets
  pass straight to the registers' reset pins, so shift now times the three
  as shift-clock inputs within the port budget, and the bounds stand in
  ``constraints/clu_top_async.sdc`` for the other modes and the flow.
- The structure check found 33 APB inputs that no register reads:
  ``paddr[1:0]`` and ``pwdata[31:1]``. The interface has word addresses and
  two one-bit writable fields, so they are listed under ``[[allow]]`` with
  that reason.
- Twenty rows of ``signoff/pending`` stood for checks that now pass, and were
  removed.

Verdict
-------

The tool's summary lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  crossings    10 of 10 items passed, 124 s
    PASS  antenna      1 of 1 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  grid         9 of 9 items passed, 279 s
    PASS  parasitics   3 of 3 items passed, 305 s
    OPEN  electrical   9 of 28 items passed, 381 s
    OPEN  slack        51 of 63 items passed, 392 s
    PASS  macros       7 of 7 items passed, 396 s
    PASS  corners      15 of 15 items passed, 397 s
    PASS  power        4 of 4 items passed, 481 s
    PASS  routing      6 of 6 items passed, 510 s
    PASS  gatesim      24 of 24 items passed, 543 s
    PASS  exceptions   3 of 3 items passed, 623 s
    PASS  constrained  26 of 26 items passed, 624 s
    OPEN  clocks       22 of 24 items passed, 624 s
    PASS  sdc          30 of 30 items passed, 625 s
    PASS  rtl          7 of 7 items passed, 628 s
    PASS  ir           3 of 3 items passed, 662 s
    PASS  lvs          10 of 10 items passed, 765 s
    PASS  drc          3 of 3 items passed, 1006 s
    PASS  mutants      2 of 2 items passed, 1123 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN clu_top (not signed off): 26 passed; open: slack, clocks, electrical, levels

The drc check ran the kit's main rules, as a release run over 10,000 cells
does (``extra_rules = false`` in ``signoff/clu_top.toml``); the partition's
own run held its GDS to the extra rules as well. lvs took the partition as a
black box on the strength of its own passing run.

Open items
----------

Each stands in ``signoff/pending`` with its figure.

============  ================================================================
Check         Miss
============  ================================================================
slack         setup -5.633 ns at slow in func and sum_only (1,694 endpoints,
              histogram reads such as ``u_binner/bin_coarse_hit[6]`` to
              ``u_coarse_hist/read_sum[20]``); hold -0.156 ns at slow and
              -0.129 ns at fast from ``cell_data`` into ``u_cell_rx`` (46
              endpoints at fast), in every mode; output setup -0.454 ns from
              ``u_power_ctrl/clamp_release`` to ``scan_out[11]``. Shift setup
              and recovery pass.
electrical    1,259 pins over the slew limit at slow (worst 7.96 ns on
              ``u_coarse_hist/_18384_/A2``, a net that carries antenna
              diodes), 520 over capacitance (worst 921.6 fF on a histogram
              fanout buffer), and 12 scan ports that meet logic with no
              buffer (``scan_in[19]``, ``scan_out[12]`` to ``scan_out[15]``
              and 7 more).
clocks        port skew 0.604 ns against 0.5 ns on 4 of 583 port registers
              (``u_cell_rx/beat_last`` at 5.578 ns against a mean of
              4.973 ns, slow).
levels        the partition's own run is OPEN on its size.
============  ================================================================

The slack and electrical misses are those that the repair of the routed
database is for. On the flow's extraction it started from -4.452 ns, and its
repair (419 buffers for 131 slew, 136 fanout and 286 capacitance misses, 685
cells resized, 135 hold buffers) put 4,593 nets back to the router, which
had not converged after 90 minutes, and the run was stopped (run record
top_route).

Figures
-------

==================================  ==================================
Figure                              Value
==================================  ==================================
Die, core (spine) area              12.68 mm2, 2.354 mm2
Top's cell area                     1.105 mm2
Wire length, vias                   7,226 mm, 465,355
Power, full-load window, typical    408.0 mW (322.2 mW in the four
                                    partitions)
Static drop VDD, VDDP, VSS          0.598%, 0.112%, 0.339% (7.18 mV
                                    worst, at most 1%)
Clock latency, slow                 4.973 ns mean at the top's registers
Clock skew, port skew               0.964 ns, 0.604 ns
Setup, hold (worst, all modes)      -5.633 ns, -0.156 ns
Coverage, lines and branches        99.7%, 98.4%
Mutants, all and control            90%, 95%
==================================  ==================================

The drop maps from this run's ``ir`` check (``make top-ir-maps``) are
``doc/img/clu_top_ir_vdd.png``, ``doc/img/clu_top_ir_vddp.png`` and
``doc/img/clu_top_ir_vss.png``. VDDP reaches the top's analysis only at the
four partitions' supply pins, so its picture has four points; inside each
partition its own run measured 0.282%.

Own checks on the final netlist
-------------------------------

The own checks ran on ``6_final.v`` of the variant ``unrepaired`` and, for
flat timing, on the sign-off run's layout netlist and parasitics of both
levels.

==============================  ==============================================
Check                           Result
==============================  ==============================================
clamp check                     ``CLAMPS PASS``: 90 of 95 output bits of each
                                partition reach the top through their clamp,
                                5 unloaded (``credit_index``), the enables on
                                12 buffered nets per partition
four-state run                  ``FOURSTATE PASS``: no top output goes unknown
                                with the partitions' outputs unknown
scan shift                      ``SCAN PASS``: 20 chains traced (31,718 scan
                                flops) and 6,290 shift cycles without a wrong
                                bit, in about an hour of Icarus
flat timing                     fails in every mode; see below
==============================  ==============================================

Flat timing reads both levels' netlists and parasitics in one sta session for
each mode and corner.

========  ======  ==============  ==============  =============================
Mode      Corner  Setup WNS (ns)  Hold WNS (ns)   Into partitions, setup / hold
========  ======  ==============  ==============  =============================
func      slow    -5.738          -0.020          -0.152 / +0.249
func      fast    +2.329          -0.113          +2.329 / 0.000
sum_only  slow    -5.738          -0.020          -0.152 / +0.249
sum_only  fast    +2.329          -0.113          +2.329 / 0.000
shift     slow    +4.168          -0.020          +16.160 / +0.249
shift     fast    +6.760          -0.113          +20.744 / 0.000
========  ======  ==============  ==============  =============================

The setup and fast hold figures follow the top's own run (-5.633 ns and
-0.129 ns). Two misses are seen only here: -0.152 ns at slow on a path from
the top into a partition, which the partition's timing view leaves out, and
-0.020 ns of hold at slow. No path leaves a partition in sum_only, where the
clamps hold its outputs. The first pass of this script read the SDC once,
with ideal clocks, so the port budgets, which refer to the registers' mean
clock arrival, were put at time 0 and hold on port paths read -2.28 ns at
fast; the script now reads the SDC again over propagated clocks.
