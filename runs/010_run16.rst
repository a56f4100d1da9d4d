=======================================
Run 16: whole sign-off on a clean clone
=======================================

Run 16 is the frozen RTL of commit 0740f92 with the flow of commit ddce3f9.
``make signoff`` rebuilt synthesis and the layout in a clean clone with its
own empty build folder and then ran ``signoff run signoff/materon_pcs.toml
-j 4`` and the project's own checks. It was not started with ``--record``,
so its record check compares its figures with run 10's in
``runs/signoff.csv``. The pending list was empty at its start.

Flow
====

The final stage timed the routed layout on its own extraction::

    timing before: rate_a setup 38.2 ps, hold 10.4 ps
    eco: every mode meets its targets, no change
    timing final: rate_a setup 37.6 ps, hold 10.4 ps
    timing final: rate_b setup 119.1 ps, hold 10.4 ps
    timing final: scan_shift setup 377.8 ps, hold 10.4 ps

The ECO stage found nothing to repair, and detailed routing ended with no
marker.

Sign-off
========

Excerpts of ``build/signoff.log``::

    PASS  lvs          7 of 7 items passed, 671 s
    PASS  equiv        6 of 6 items passed, 5040 s
    PASS  crossings    13 of 13 items passed, 5094 s
    PASS  bench        20 of 20 items passed, 5438 s
    PASS  power        8 of 8 items passed, 6599 s
    PASS  ir           2 of 2 items passed, 7178 s
    PASS  coverage     3 of 3 items passed, 7278 s
    PASS  rtl          7 of 7 items passed, 7344 s
    PASS  routing      5 of 5 items passed, 8372 s
    PASS  gatesim      24 of 24 items passed, 8664 s
    PASS  electrical   19 of 19 items passed, 9694 s
    PASS  slack        60 of 60 items passed, 9699 s
    PASS  drc          3 of 3 items passed, 9734 s
    PASS  mutants      2 of 2 items passed, 10231 s

The run ended after 14,078 s::

    PASS  clocks       24 of 24 items passed, 14072 s
    PASS  exceptions   3 of 3 items passed, 14072 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle
            paths, or false paths inside one clock, at flow/constraints/materon_pcs.sdc:171
    PASS  constrained  26 of 26 items passed, 14078 s
    PASS  sdc          34 of 34 items passed, 14078 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 16856, recorded as 3343 (within 0.02)
            fail exceptions: 31, recorded as 30 (within 0.02)
    SIGNOFF FAIL materon_pcs (not signed off): 27 passed; failed: record

Every check but record passes. record compares with run 10's figures, and
the new shift exception (hold at the scan flops' D inputs, line 171, whose
proof is the cell's function, in the specification, section Clocks and
modes) adds one exception and 13,513 excepted endpoints. A run with
``--record`` writes the new figures. Power at the workload is 140.66 mW.

The electrical check, which run 10 failed on 9 slew pins of the clock mux's
select nets and on 32 ports without a buffer, passes: repair now sees those
nets, and every port buffer stays at its pin.

Worst paths of the sign-off's timing reports, in ps:

========== ====== ======= ================================================================
Mode       Corner Slack   Path
========== ====== ======= ================================================================
rate_a     SS     +57.8   u_chien.evaluator[8][8] to u_chien.eval_numerator[8][9], setup
rate_b     SS     +120.6  pbus_in[197] to u_feedthrough.pbus_stage[197], setup
scan_shift SS     +385.8  u_ring.port_mode[1] to u_clocks/u_sync_a.stage1[1], setup
rate_a     FF     +7.0    pbus_in[104] to u_feedthrough.pbus_stage[104], hold
rate_b     FF     +7.0    pbus_in[104] to u_feedthrough.pbus_stage[104], hold
scan_shift FF     +9.9    u_syndrome.tail[45] to u_kes.result_omega[22] (scan path), hold
========== ====== ======= ================================================================

Hold at SS is +23.1 ps in every mode. The worst setup path is the Chien
search's product into the numerator sum (run 15's record); the flow's own
extraction read it 20 ps lower than the sign-off.

Before and after
================

======================= ================ ================
Figure                  Run 10           Run 16
======================= ================ ================
Setup rate_a, SS        +48.5 ps         +57.8 ps
Setup rate_b, SS        +58.8 ps         +120.6 ps
Hold, FF, functional    +3.3 ps          +7.0 ps
Hold, FF, scan_shift    +8.8 ps          +9.9 ps
Slew misses             9 pins           none
Ports without buffer    32               none
Clocks check            fail             pass
======================= ================ ================

Own checks
==========

On the same layout (``make -k own-checks`` and the layout checks that ``make
signoff`` runs): unit benches, the u_clocks rate-switch bench and the
four-state reset check pass, the scan shift returns the pattern on all 16
chains (13,593 flops), SLVT is 3.89% of the cells, utilization 47.95% after
the floorplan and 51.29% at the end, and the clock check meets every target
in rate_a and rate_b at SS, TT and FF (core 258.1 to 271.1 ps and 11.8 ps of
skew at SS, root logic 50.7 and 51.2 ps). Each check failed on its spoiled
case.

Not run
=======

The run of record and the release run (see the README). The runtime is
mostly the timing runs of the slack, clocks and electrical checks, nine of
them one thread each.
