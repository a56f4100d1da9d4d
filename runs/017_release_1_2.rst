=========================================
Run 21: the whole run of release 1.2
=========================================

Run 21 is the whole sign-off of ``signoff/materon_pcs_reset_eco.toml`` with
``--record``, from a clean clone of main with its own empty build folder, on
the layout of release 1.2: release 1.1's routed database after the
lane-reset ECO. It ran at -j 4 for make and for the sign-off (15 cores, 47
GB; the memory in use read 15 to 20 GB whenever it was looked at, with CI and
other checks beside the run).

Why
===

Two faults of the RTL were seen at the ports of release 1.1. rst_core_n
alone sent every lane back through SEARCH and CONFIRM, because
``rtl/materon_pcs.sv`` clocked u_lane0 and u_lane1 with rx_rst, the reset of
the lane FIFOs' write sides, which includes rst_core_n. STATUS bits 3:0 read
0 for about 246 ns after the release, and each group started on the second
complete marker set after it. mac_subport had no reset term, so a reset that
cancelled a word of sub-port 1 left it at 1 for one clk_fab cycle with
mac_valid low.

Judged in parts first
=====================

Before the whole run, the ECO's layout was judged with ``--only`` in the
working build, each group with its own ``--out``: rtl 7 of 7, structure 6 of
6, crossings 13 of 13, gatesim 24 of 24 and frozen 8 of 8 passed, and equiv
left 43 of 13,320 registers undecided. The first frozen run failed on two
counts, both in the except list: the eight renamed registers change the
connection of every cell that reads them (12 cells), and removed fill cells
are no change to the check, so listing them failed. The script now lists the
readers and leaves fill out. The first run of the own layout checks in the
copy failed in the timed rate-switch bench, whose netlist copy expects a fixed
number of reset synchronizer flops in u_clocks (14, now 18); the patch
corrects the figure, and the bench then passed at SS and FF with its three
cases caught. The first clone of this run had started before that fix; it was
stopped three minutes in and the run was started again on the corrected
commit.

How it ran
==========

The clone was made at 18:25 UTC of commit c1fcf85, and ``make -j 4 signoff
SIGNOFF_FLAGS=--record`` started in it. Make built release 1.0's routed
database (final DEF MD5 cd4b71ab7e46, as in runs 16 to 20), release 1.1's
copy, synthesis and ECO (final DEF MD5 cf5022fbb5cb, as in runs 19 and 20),
release 1.2's copy and its synthesis (91,374 cells by the sign-off's count,
13,320 registers), the ECO (final DEF MD5 a6494ab2d4b1) and the GDS, in about
six minutes. The sign-off took 6,131 s and all of make 110 min 26 s (20:15
UTC), and make exited 0. It wrote 15 figures for materon_pcs_reset_eco to
``runs/signoff.csv``, which the commit of this record carries.

Sign-off report
===============

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 240 s
    PASS  frozen       8 of 8 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  crossings    13 of 13 items passed, 2293 s
    PASS  macros       11 of 11 items passed, 3003 s
    PASS  bench        20 of 20 items passed, 3246 s
    PASS  coverage     3 of 3 items passed, 3297 s
    OPEN  equiv        5 of 6 items passed, 3420 s
    PASS  rtl          7 of 7 items passed, 3692 s
    PASS  power        8 of 8 items passed, 3789 s
    PASS  ir           2 of 2 items passed, 3970 s
    PASS  parasitics   3 of 3 items passed, 4302 s
    PASS  electrical   19 of 19 items passed, 4303 s
    PASS  slack        60 of 60 items passed, 4306 s
    PASS  corners      14 of 14 items passed, 4306 s
    PASS  routing      5 of 5 items passed, 4570 s
    PASS  gatesim      24 of 24 items passed, 4573 s
    PASS  drc          3 of 3 items passed, 4845 s
    PASS  mutants      2 of 2 items passed, 5221 s
    PASS  clocks       24 of 24 items passed, 6129 s
    PASS  exceptions   3 of 3 items passed, 6129 s
    PASS  constrained  26 of 26 items passed, 6131 s
    PASS  sdc          34 of 34 items passed, 6131 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN materon_pcs_reset_eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

The equiv check left 43 registers undecided (41 of
``u_chien.eval_numerator``, 2 of ``u_syndrome.accumulator``), the same 43 as
in the run in parts; 36 of them were among release 1.1's 46. None lies in
the logic that the ECO changed. The rtl check proved the routed netlist
against the patched RTL. The frozen check counts 25 cells added and 9
removed (the 17 new cells and the 8 renamed registers under their new and old
names, and the swept NOR2), no cell moved or resized, and 63 nets rerouted,
where the ECO rerouted 55 by name.

Mutants: 27 of 30 caught (90%), control 19 of 20 (95%), so the check passes.
The survivors are 15 (``u_syndrome.reserved[0]`` stuck at 0) and 19 (the
clock mux interlock), as in runs 19 and 20, each caught by a unit bench, and
two new ones:

- 21: ``u_clocks.u_rx0_lane_reset.stage2_n`` stuck at 1, so lane_rst[0] never
  asserts and u_lane0 is never cleared. No run of the bench checks that a
  lane reset costs the lanes their lock.
- 108 (control): in ``pcs_deskew_group.sv`` the decrement of skip reads bit 0
  of skip as 0, so a group that starts with one codeword of its sub-port in
  the decoder skips seven results instead of one before it counts
  uncorrectable codewords. No run of the bench starts a group with exactly
  one or three codewords outstanding and then sends three uncorrectable
  ones.

Own checks
==========

All passed after the sign-off in the same make, each with its spoiled cases
(35 caught):

- ``make cone-points``: the 43 registers that the run's equiv check left
  undecided are among the 720 of ``eco/reset/cone_registers.txt``;
- ``make cone-proof``: PASS, 720 of 720 registers proved; its three cases
  (complemented XOR, exchanged D nets, a list without the first undecided
  register) caught;
- scan enables: every SE pin follows scan_en; scan chains: 16 chains of 703
  to 942 flops, 13,285 flops; scan shift: 16 chains gave 1,006 bits back;
- SLVT 3.91% (4,153 of 106,263 cells); utilization 47.95%, 49.24%, 50.80%;
- clock check in all three modes at SS, TT and FF, core insertion 269.8 ps
  and skew 14.3 ps at SS;
- counts: 12 clock gates, 2,512 of 13,320 flops behind them, and the count
  fails on release 1.1's netlist; the except list equals the ECO's (121
  names);
- the four-state reset run and the unit benches in the copy;
- the rate-switch test: u_clocks bench, top-level rate_switch on RTL and
  routed netlist, timed bench at SS and FF, duty cycle 422.1 ps at the
  shortest core register at SS;
- the views, written from the ECO'd layout in the empty build folder
  (release notes, section Hand-off files), their port check and the load
  test in rate_a, rate_b and scan_shift at SS and FF.

CI (``.ci/run``, a clean clone of c1fcf85 with an empty HOME, three jobs)
passed in 560 s beside this run.

Before and after
================

================================ ================ ================
Figure                           Run 20 (1.1)     Run 21 (1.2)
================================ ================ ================
Cells, synthesized               91,308           91,374
Flops, routed netlist            13,316           13,320
Clock gates, flops behind them   12, 2,512        12, 2,512
Power, workload                  140.50 mW        140.51 mW
Setup rate_a, rate_b, scan, SS   +57.85, +120.0,  +57.87, +118.3,
                                 +386.1 ps        +386.1 ps
Hold FF, functional and scan     +6.97, +9.4 ps   +7.13, +9.39 ps
Static IR drop, worst rail       1.81%            1.81%
Wire                             795,641 um       795,975 um
Core clock skew, SS              14.3 ps          14.3 ps
Utilization, final               50.79%           50.80%
================================ ================ ================

Added: 17 cells (4 flops, 2 AND2, 2 inverters between stages, a buffer and
an inverter for each lane unit's reset, 4 OR2 and a NOR3); removed: the NOR2
of mac_subport's old next state; reconnected: 78 pins; renamed: 8
registers; moved: none.

Not checked
===========

- The ``--release`` run after this one: not made. It ends in SIGNOFF FAIL on
  the open equiv item while that row stands.
- equiv for the 43 registers: by the own cone proof only, which pairs the
  cones' leaves by name.
- Mutants 21 and 108 survive the top-level bench; the tests written for them
  after this run are judged in run 22 (run record Run 22).
- lock: not applicable in the run, since the clean clone has no reference
  lock beside it.
