========================
Run 18: release run, 1.0
========================

Run 18 is the release run of release 1.0. It built commit 9026c0a (the
frozen RTL of commit 0740f92 with the flow of commit ddce3f9) from a clean
clone with its own empty build folder by ``make signoff
SIGNOFF_FLAGS=--release``. The recipe ran ``signoff run
signoff/materon_pcs.toml -j 4 --release`` and then the project's own checks.
The pending list was empty at its start. The run took 14,986 s (249 min
46 s) from the start of synthesis, of which the sign-off took 14,261 s.
``make handoff handoff-cases load-test load-test-cases`` and ``make
rate-switch-test rate-switch-cases duty-cycle-cases`` ran in the same clone
on the same layout while the sign-off ran.

Flow
====

The final DEF and netlist are byte for byte those of runs 16 and 17 (equal
MD5 sums), so the flow repeated exactly from a clean build folder.

Sign-off
========

The check lines and closing lines of ``build/signoff.log``::

    N/A   lock         the clean clone has no reference lock beside it, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 70 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  structure    6 of 6 items passed, 84 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 671 s
    PASS  macros       11 of 11 items passed, 915 s
    PASS  crossings    13 of 13 items passed, 1802 s
    PASS  bench        20 of 20 items passed, 5616 s
    PASS  power        8 of 8 items passed, 5890 s
    PASS  ir           2 of 2 items passed, 7300 s
    PASS  rtl          7 of 7 items passed, 7626 s
    PASS  routing      5 of 5 items passed, 8051 s
    PASS  coverage     3 of 3 items passed, 8657 s
    PASS  gatesim      24 of 24 items passed, 8988 s
    PASS  parasitics   3 of 3 items passed, 9729 s
    PASS  electrical   19 of 19 items passed, 9729 s
    PASS  slack        60 of 60 items passed, 9736 s
    PASS  corners      14 of 14 items passed, 9737 s
    PASS  drc          3 of 3 items passed, 10034 s
    PASS  mutants      2 of 2 items passed, 10466 s
    PASS  exceptions   3 of 3 items passed, 14250 s
    PASS  clocks       24 of 24 items passed, 14253 s
    PASS  constrained  26 of 26 items passed, 14260 s
    PASS  sdc          34 of 34 items passed, 14261 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_codeword_cycles=46 bench_symbols_per_cycle=12 synth_cells=92592 die_area_um2=36579
      core_area_um2=35750 cell_area_um2=15386 wire_length_um=7.9977e+05 power_mw=140.66 period_ns=0.88889
      setup_slack_ns=0.05785 hold_slack_ns=0.00698 timed_endpoints=86315 exceptions=31
      excepted_endpoints=16856 max_delays_ns=16.17
    SIGNOFF PASS materon_pcs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock line is paraphrased: the sign-off names the folder in which it
looked for the reference lock, and found none beside the clean clone. The
report of the run (``report.json``) gives the verdict PASS with the release
bars and no check left out. Every check that applies passes, among them
record: all 15 figures of ``runs/signoff.csv`` (run 17) were measured again
and equal their recorded values. Frozen, rebuilt and faults had nothing to
judge, since the configuration lists nothing for them, levels none since no
macro is a hardened block, and antenna none since the kit has no antenna
rules.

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

Static IR drop: 1.774% on VDD (12.4 mV, at u_mac_fifo.u_regfile2) and 1.809%
on VSS (12.7 mV, at u_mac_fifo.u_regfile1), with the supply at the tile's M9
pins.

Own checks
==========

The recipe's own checks all passed: the 20 unit bench runs and the u_clocks
rate-switch bench, the four-state reset check and its injected unknown, the
scan-enable check (13,593 of 13,593 scan flops and 13 of 13 clock gates take
SE from scan_en through at most 15 buffers and inverters), the scan shift on
all 16 chains (703 to 942 flops a chain), SLVT 3.89% (4,175 of 107,194
cells), utilization 47.95% after the floorplan, 49.24% after placement and
51.29% at the end (aspect 1.3011), and the clock check in rate_a and rate_b
at SS, TT and FF. The clock check's reports are byte for byte those of run
17 (core insertion at SS 258.1 to 271.1 ps over both rates, skew 11.8 ps, root logic 50.7
and 51.2 ps, tree below the mux 219.2 and 219.9 ps, clk_fab port registers
within 5.4 ps of their mean). Every spoiled case of those checks was caught.

Hand-off
========

In the same clone, on this run's layout:

- ``make handoff handoff-cases load-test load-test-cases`` passed in 5 min
  43 s. The views agree with the netlist on 1,496 port bits, every clock pin
  of the six Liberty views carries its bounds, and every spoiled case was
  caught. All 15 view files are byte for byte those written from run 17's
  layout. The load test gave the same tile-to-tile slacks as before: pbus
  setup 441.2 ps and ring setup 449.9 ps at SS, pbus hold 69.5 ps and ring
  hold 77.3 ps at FF, in both rates, and the clock pins' least pulse width
  slack is 119.242 ps (clk_a high, SS).
- ``make rate-switch-test`` passed in 3 min 8 s: the u_clocks bench on the
  RTL and on the routed netlist (longest stop 3.878 and 4.013 ns), the
  top-level rate_switch run on the RTL (140,826 checks) and on the netlist
  (140,199 checks), and the duty cycle by STA: high phase at the mux output
  442.3 ps in rate A at SS, shortest phase at the core registers 422.1 ps
  (395.7 ps with derates) in rate A and 642.1 ps (616.3 ps) in rate B at SS.
- ``make rate-switch-cases duty-cycle-cases`` caught both spoiled cases (a
  core_clk high phase of 0.050 ns with rising-edge enables, and a renamed
  root).

Not run
=======

The flow's own LVS target, which fails as installed (the sign-off's lvs
check passed); chip-level timing with a clock distribution and wire between
tiles; any simulation with delays of the clock mux under a select that
changes near a clock edge.
