=====================
Run 17: run of record
=====================

Run 17 is the frozen RTL of commit 0740f92 with the flow of commit ddce3f9,
built from a clean clone of commit 383a35e with its own empty build folder
by ``make signoff SIGNOFF_FLAGS=--record``. The recipe ran ``signoff run
signoff/materon_pcs.toml -j 4 --record`` and then the project's own checks.
The pending list was empty at its start. The run took 15,106 s from the
start of synthesis, of which the sign-off took 14,470 s.

Flow
====

The layout is the same as that of run 16. Its final DEF and netlist are
byte for byte those of an earlier build from the same flow inputs (equal
MD5 sums), so the flow repeats exactly at eight threads. The final stage
printed::

    timing before: rate_a setup 38.2 ps, hold 10.4 ps
    eco: every mode meets its targets, no change
    timing final: rate_a setup 37.6 ps, hold 10.4 ps
    timing final: rate_b setup 119.1 ps, hold 10.4 ps
    timing final: scan_shift setup 377.8 ps, hold 10.4 ps

Sign-off
========

Excerpts of ``build/signoff.log``::

    PASS  equiv        6 of 6 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 663 s
    PASS  crossings    13 of 13 items passed, 1132 s
    PASS  power        8 of 8 items passed, 7421 s
    PASS  bench        20 of 20 items passed, 8868 s
    PASS  drc          3 of 3 items passed, 10653 s
    PASS  electrical   19 of 19 items passed, 10671 s
    PASS  slack        60 of 60 items passed, 10676 s
    PASS  gatesim      24 of 24 items passed, 10695 s
    PASS  mutants      2 of 2 items passed, 11214 s
    PASS  clocks       24 of 24 items passed, 14464 s
    PASS  exceptions   3 of 3 items passed, 14465 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle
            paths, or false paths inside one clock, at flow/constraints/materon_pcs.sdc:171
    PASS  constrained  26 of 26 items passed, 14469 s
    PASS  sdc          34 of 34 items passed, 14470 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_codeword_cycles=46 bench_symbols_per_cycle=12 synth_cells=92592 die_area_um2=36579
      core_area_um2=35750 cell_area_um2=15386 wire_length_um=7.9977e+05 power_mw=140.66 period_ns=0.88889
      setup_slack_ns=0.05785 hold_slack_ns=0.00698 timed_endpoints=86315 exceptions=31
      excepted_endpoints=16856 max_delays_ns=16.17
    SIGNOFF PASS materon_pcs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that applies passes. Lock was not applicable because the clean
clone has no reference lock beside it, record because the run writes the
figures, and the others because the configuration lists nothing for them.
The run's ``runs/signoff.csv`` is committed with this record, and every later
run compares its figures with it.

The exception at line 171 is the scan_shift hold false path at the scan
flops' D pins. Its proof is the scan-enable check, which traces every SE pin
of the routed netlist to scan_en (13,593 of 13,593 scan flops and 13 of 13
clock gates, at most 15 buffers and inverters deep), together with the scan
shift simulation of all 16 chains. The scan-enable check was added after
commit 383a35e, so ``make signoff`` of this run did not run it. It passes on
this run's ``final.v``.

Worst paths of the sign-off's timing reports, in ps:

========== ====== ======= ================================================================
Mode       Corner Slack   Path
========== ====== ======= ================================================================
rate_a     SS     +57.8   u_chien.evaluator[8][8] to u_chien.eval_numerator[8][9], setup
rate_b     SS     +120.6  pbus_in[197] to u_feedthrough.pbus_stage[197], setup
scan_shift SS     +385.8  u_ring.port_mode[1] to u_clocks/u_sync_a.stage1[1], setup
rate_a     SS     +23.1   u_chien.evaluator[5][4] to u_kes.result_omega[52], hold
rate_b     SS     +23.1   u_chien.evaluator[5][4] to u_kes.result_omega[52], hold
scan_shift SS     +23.1   u_chien.evaluator[5][4] to u_kes.result_omega[52], hold
rate_a     FF     +238.6  pbus_in[197] to u_feedthrough.pbus_stage[197], setup
rate_b     FF     +238.6  pbus_in[197] to u_feedthrough.pbus_stage[197], setup
scan_shift FF     +654.3  u_ring.port_mode[1] to u_clocks/u_sync_a.stage1[1], setup
rate_a     FF     +7.0    pbus_in[104] to u_feedthrough.pbus_stage[104], hold
rate_b     FF     +7.0    pbus_in[104] to u_feedthrough.pbus_stage[104], hold
scan_shift FF     +9.9    u_syndrome.tail[45] to u_kes.result_omega[22] (scan path), hold
========== ====== ======= ================================================================

Before and after
================

================================ ================ ================
Figure in runs/signoff.csv       Run 10           Run 17
================================ ================ ================
Setup slack                      +48.5 ps         +57.8 ps
Hold slack                       +3.3 ps          +7.0 ps
Power                            140.17 mW        140.66 mW
Cell area                        15,482.5 um2     15,386.3 um2
Wire length                      789,405 um       799,766 um
Exceptions                       30               31
Excepted endpoints               3,343            16,856
================================ ================ ================

The other eight figures are unchanged.

Own checks
==========

The recipe's own checks all passed on the same layout: the unit benches
and the u_clocks rate-switch bench, the four-state reset check (and its
injected unknown), the scan shift on all 16 chains (13,593 flops, 703 to
942 a chain), SLVT 3.89% (4,175 of 107,194 cells), utilization 47.95% after
the floorplan, 49.24% after placement and 51.29% at the end (aspect 1.3011),
and the clock check in rate_a and rate_b at SS, TT and FF. At SS the core
tree spans 258.1 to 269.9 ps in rate A with 11.8 ps of skew, the root logic
takes 50.7 ps (51.2 ps in rate B), the longest core tree below the mux is
219.2 ps (219.9 ps in rate B), and the clk_fab tree spans 191.4 to 200.2 ps,
with its 1,322 port registers within 5.4 ps of their mean. Every spoiled case of
those checks was caught.

On the same layout, after the run: ``make handoff handoff-cases load-test
load-test-cases`` with the clock pin bounds of the views (5 min 22 s) passed,
as did the scan-enable check and its spoiled case.

Not run
=======

The release run, which compares with this record, and ``make handoff`` in
its own clone. The rate-switch test on the routed netlist was not part of
this run (run 16's record has it on the same layout).
