=========================================
Run 20: the whole run of release 1.1
=========================================

Run 20 is the whole sign-off of ``signoff/materon_pcs_queue_eco.toml`` with
``--record``, from a clean clone of main with its own empty build folder, on
the layout of release 1.1: release 1.0's routed database after the
syndrome-queue ECO. It ran at -j 4 for make and for the sign-off (15 cores,
47 GB; the memory in use peaked at 30.0 GB with CI running beside it),
as release 1.0's runs did.

How it ran
==========

The clone was made at 04:00 UTC, in the session's first five minutes, of
commit b6b0b6d, and ``make -j 4 signoff SIGNOFF_FLAGS="--record --release"``
started in it. Make built release 1.0's routed database, which came out equal
to run 18's (final DEF MD5 cd4b71ab7e46), the patched copy and its synthesis
(91,319 cells, 13,316 registers), the ECO (final DEF MD5 cf5022fbb5cb, as in
run 19) and the GDS. The sign-off then refused the pair of flags::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so that ``--record`` and ``--release`` take two runs, one after the other.
The own checks that follow the sign-off in ``make signoff`` ran and passed
(13 min 38 s for all of make).

In the same clone and build folder, moved to commit d1ade59 (which adds the
own proof of the undecided registers and restates the pending row of equiv
as a limit of the command), ``make -j 4 signoff SIGNOFF_FLAGS=--record``
started at 04:22 UTC. Make rebuilt only the patched copy, whose copied
Makefile had changed; the copy's synthesis, the ECO and both layouts stayed
as they were, with the same DEF MD5s.

The run ended in SIGNOFF OPEN: 27 checks passed, equiv is open on its
pending row, and lock, antenna, rebuilt, levels, faults and record had
nothing to judge. The sign-off took 14,880 s and all of make 257 min 10 s
(08:39 UTC), and make exited 0. It wrote 15 figures for
materon_pcs_queue_eco to ``runs/signoff.csv``, which this commit carries.

Sign-off report
===============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 145 s
    PASS  size         2 of 2 items passed, 154 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  structure    6 of 6 items passed, 177 s
    PASS  design       14 of 14 items passed, 283 s
    PASS  frozen       8 of 8 items passed, 487 s
    PASS  lvs          7 of 7 items passed, 742 s
    PASS  crossings    13 of 13 items passed, 5159 s
    PASS  macros       11 of 11 items passed, 5286 s
    PASS  coverage     3 of 3 items passed, 5679 s
    PASS  power        8 of 8 items passed, 7440 s
    PASS  bench        20 of 20 items passed, 8554 s
    PASS  ir           2 of 2 items passed, 8555 s
    PASS  parasitics   3 of 3 items passed, 9633 s
    PASS  electrical   19 of 19 items passed, 9634 s
    PASS  slack        60 of 60 items passed, 9645 s
    PASS  corners      14 of 14 items passed, 9648 s
    OPEN  equiv        5 of 6 items passed, 9718 s
    PASS  routing      5 of 5 items passed, 9860 s
    PASS  rtl          7 of 7 items passed, 10650 s
    PASS  gatesim      24 of 24 items passed, 11467 s
    PASS  drc          3 of 3 items passed, 11853 s
    PASS  mutants      2 of 2 items passed, 12498 s
    PASS  exceptions   3 of 3 items passed, 14874 s
    PASS  clocks       24 of 24 items passed, 14874 s
    PASS  constrained  26 of 26 items passed, 14878 s
    PASS  sdc          34 of 34 items passed, 14880 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN materon_pcs_queue_eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

The equiv check left the same 46 registers undecided as in run 19 (42 of
``u_chien.eval_numerator``, 4 of ``u_syndrome.accumulator``), now on the
row that names it a limit of the command. The rtl check rests 903 of 42,290
points on 20,000 random cycles, as in run 19. Mutants: 28 of 30 caught
(93.3%), control 100%; survivors 15 (``u_syndrome.reserved[0]`` stuck at 0,
caught by the patched unit bench) and 19 (the clock mux interlock, caught by
the u_clocks bench). The frozen check counts 1,746 rerouted nets, where the
ECO counts the 791 nets that it rerouted by name: the check also counts the
nets whose wires the router moved beside them.

Own checks
==========

All passed after the sign-off in the same make, each with its spoiled cases
(35 caught):

- ``make queue-cone-points``: ``eco/queue/undecided_registers.txt`` names
  the 46 registers that this run's equiv check left undecided;
- ``make queue-cone-proof``: PASS, 46 of 46 registers proved; its three
  cases (complemented XOR, exchanged D nets, a list one register short)
  caught;
- scan enables: every SE pin follows scan_en; scan chains: 16 chains of 703
  to 942 flops, 13,285 flops; scan shift: 16 chains gave 1,006 bits back;
- SLVT 3.91% (4,153 of 106,247 cells); utilization 47.95%, 49.24%, 50.79%;
- clock check in all three modes at SS, TT and FF, core skew 14.3 ps;
- counts: 12 clock gates, 2,512 of 13,316 flops behind them; the except
  list equals the ECO's (1,447 names);
- the four-state reset run and the patch's unit benches in the copy;
- the rate-switch test: u_clocks bench, top-level rate_switch on RTL and
  routed netlist, timed bench at SS and FF (PASS), duty cycle 422.1 ps at
  SS;
- the views (every one written from the ECO'd layout in the empty build
  folder, release notes, section Hand-off files), their port check and the
  load test in rate_a, rate_b and scan_shift at SS and FF.

Release 1.0's database in the same build folder has the final DEF MD5
cd4b71ab7e46, as in runs 16 to 18. CI (``.ci/run``, a clean clone of d1ade59
with an empty HOME, three jobs) passed in 1,262 s beside this run.

Before and after
================

================================ ============== ==============
Figure                           Release 1.0    Run 20
================================ ============== ==============
Cells, synthesized               92,592         91,308
Flops, routed netlist            13,624         13,316
Clock gates, flops behind them   13, 2,819      12, 2,512
Power, workload                  140.66 mW      140.50 mW
Setup rate_a, rate_b, scan, SS   +57.8, +120.6, +57.85, +120.0,
                                 +385.8 ps      +386.1 ps
Hold FF, functional and scan     +7.0, +9.9 ps  +6.97, +9.4 ps
Static IR drop, worst rail       1.81%          1.81%
Wire                             799,766 um     795,641 um
Core chains 0 to 11, flops       858 or 859     769 to 859
Core clock skew, SS              11.8 ps        14.3 ps
Utilization, final               51.29%         50.79%
================================ ============== ==============

Removed: 307 tail flops, tail_valid, the tail gate, 21 clock buffers, 156
hold buffers and 461 gates and buffers (947); added: 1,754 fill and decap
cells, no logic; moved: none.

Not checked
===========

- The ``--release`` run after this one: not made. It takes as long as this
  run, and ends in SIGNOFF FAIL on the open equiv item while it stands.
- equiv for the 46 registers: by the own cone proof only, which pairs the
  cones' leaves by name.
- lock: not applicable in the run, since the clean clone has no reference
  lock beside it.
