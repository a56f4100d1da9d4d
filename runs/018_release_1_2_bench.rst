==================================================
Run 22: release 1.2's whole run with the new tests
==================================================

Run 22 is the whole sign-off of ``signoff/materon_pcs_reset_eco.toml``
without flags, so that its record check compares the figures with run 21's
rows in ``runs/signoff.csv``, from a clean clone of commit b03f208 with its
own empty build folder, at -j 4 for make and for the sign-off. It differs from
run 21 only in the top-level testbench of the reset patch, which adds better
tests for the two mutants that survived run 21's draw.

How it ran
==========

The clone was made at 20:36 UTC. Make rebuilt release 1.0's database (final
DEF MD5 cd4b71ab7e46), release 1.1's (cf5022fbb5cb) and release 1.2's
synthesis (MD5 4e386302ef56, as in run 21) and ECO (final DEF MD5
a6494ab2d4b1, as in run 21). CI (``.ci/run`` on a clean clone of b03f208,
empty HOME, three jobs) passed in 616 s beside it. The sign-off took 6,575 s
and all of make 118 min 47 s (22:35 UTC); make exited 0. The run ended in
SIGNOFF OPEN: 28 checks passed, among them record (17 of 17), and equiv is
open on its pending row.

Sign-off report
===============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    6 of 6 items passed, 81 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 180 s
    PASS  frozen       8 of 8 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 2299 s
    PASS  crossings    13 of 13 items passed, 2646 s
    PASS  power        8 of 8 items passed, 3238 s
    PASS  bench        20 of 20 items passed, 3727 s
    PASS  ir           2 of 2 items passed, 3794 s
    OPEN  equiv        5 of 6 items passed, 4112 s
    PASS  macros       11 of 11 items passed, 4124 s
    PASS  routing      5 of 5 items passed, 4311 s
    PASS  rtl          7 of 7 items passed, 4316 s
    PASS  coverage     3 of 3 items passed, 4332 s
    PASS  parasitics   3 of 3 items passed, 4589 s
    PASS  electrical   19 of 19 items passed, 4589 s
    PASS  slack        60 of 60 items passed, 4594 s
    PASS  corners      14 of 14 items passed, 4594 s
    PASS  gatesim      24 of 24 items passed, 4785 s
    PASS  drc          3 of 3 items passed, 5340 s
    PASS  mutants      2 of 2 items passed, 5718 s
    PASS  clocks       24 of 24 items passed, 6573 s
    PASS  exceptions   3 of 3 items passed, 6573 s
    PASS  constrained  26 of 26 items passed, 6574 s
    PASS  sdc          34 of 34 items passed, 6575 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN materon_pcs_reset_eco (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults

The equiv check left the same 43 registers undecided as run 21. Every other
figure is run 21's, and the record check finds them within 2% of its rows.

Mutants
=======

The draw is run 21's, and the same four mutants survive (27 of 30, control
19 of 20). The new tests do what they were written for on emulated mutants,
but the two drawn ones are not what the emulations were:

- Mutant 21 (``u_clocks.u_rx0_lane_reset.stage2_n`` stuck at 1 in
  ``~stage2_n``). In the RTL as the sign-off reads it, that expression feeds
  only the ``rst`` term of ``searching_after`` in the two lane locks of
  u_lane0; the lock registers take their reset from ``stage2_n`` directly.
  With the mutant the align offset register loads the held offset instead of
  the search offset in the one cycle of the reset's first edge, and from the
  next cycle the cleared lock state selects the search offset again. In that
  cycle the lane writes nothing and reports nothing, because ``step`` is
  cleared with it, so no port can see the mutant. Repeated by hand, the
  resets run passes with it on and shows both lanes unlocked after
  rst_rx0_n. This is by reasoning, not by proof: the sign-off's proof did
  not decide it within its time.
- Mutant 108 lies in ``u_deskew.g_group[1]``, the group of sub-port 1 in
  2x50G. The new uncorrectable case runs in 1x100G on group 0, and its
  emulation changed the module for both groups, so it caught a mutant that
  the draw does not hold. No run restarts group 1 with codewords in the
  decoder; the better test for it is not written.

Own checks
==========

All passed after the sign-off in the same make, each with its spoiled cases
(35 caught), with run 21's figures: cone points (the 43 undecided registers
among the 720 listed) and cone proof (720 of 720); scan enables, chains and
shift (16 chains gave 1,006 bits back); SLVT 3.91%; utilization 47.95%,
49.24%, 50.80%; the clock check; counts 12 clock gates, 2,512 of 13,320
flops; the except list (121 names); the four-state reset run and the unit
benches in the copy; the rate-switch test with the timed bench at SS and FF
(steady clk_a high phase 437.0 ps at the mux output) and the duty cycle
(422.1 ps at the shortest core register at SS); the views, whose 18 files
equal run 21's byte for byte, their port check and the load test.

Not checked
===========

- The ``--release`` run: not made; it ends in SIGNOFF FAIL on the open equiv
  item while its row stands.
- equiv for the 43 registers: by the own cone proof only.
- A test that kills mutant 108 in group 1.
