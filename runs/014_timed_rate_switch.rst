===================================================
Timed rate-switch bench on the layout of run 18
===================================================

The clock switch of u_clocks simulated on the whole routed tile with the
delays of its layout, added to ``make rate-switch-test`` after release 1.0
(the integration notes, section Timed rate-switch bench, say how it works).
It changes no design, constraint or flow file; the layout is run 18's.

Runs
====

- Layout: the release build of run 18 (commit 9026c0a), rebuilt once by the
  flow's targets in the same build folder with no change of its final DEF
  (MD5 equal to run 17's) or netlist (SHA-256 equal to the hand-off's
  ``materon_pcs.v``).
- ``make rate-switch-timed rate-switch-timed-cases`` on that layout, on
  the files of commit b8e1f30: 2 min 42 s for both corners and the three cases.
- A clean clone of commit b8e1f30 with its own build folder: ``make
  rate-switch-test rate-switch-timed-cases rate-switch-cases`` built the
  layout (final DEF MD5 equal to run 18's) and passed in 12 min 53 s with
  the same lines as below.

Closing lines
=============

::

    rate-switch-timed-SS: steady phases at the mux output: clk_a high 0.4370 low 0.4510 ns, clk_b high 0.6570 low 0.6770 ns
    rate-switch-timed-SS: shortest phases at the mux output over 78 switches: high 0.4370 low 0.4510 ns
    rate-switch-timed-SS: least margin of a phase over the steady ones, at 64 leaves and the mux output: 0.0000 ns (low phase at u_deskew.g_slot[2].u_slot.held[2][20]$_DFF_P_)
    rate-switch-timed-SS: 3014 timing-check violations before 60000 ps (unknown start state), 0 after
    rate-switch-timed-SS: PASS
    rate-switch-timed-FF: steady phases at the mux output: clk_a high 0.4420 low 0.4460 ns, clk_b high 0.6630 low 0.6710 ns
    rate-switch-timed-FF: shortest phases at the mux output over 78 switches: high 0.4420 low 0.4460 ns
    rate-switch-timed-FF: least margin of a phase over the steady ones, at 64 leaves and the mux output: 0.0000 ns (low phase at u_correct.out_data[117]$_DFFE_PP_)
    rate-switch-timed-FF: 0 timing-check violations before 60000 ps (unknown start state), 0 after
    rate-switch-timed-FF: PASS
    timed_delays_enable_setup: caught, timed_delays_enable_setup: error: $setup violation at 84997 ps on pcs_clocks_timed_tb.dut.netlist.u_clocks/enable_a$_SDFF_NP0_
    timed_delays_renamed_cell: caught, timed_delays_renamed_cell: error: the delay file was not applied whole: 106411 of 106412 cells matched, 1 not found, 0 type mismatches, 0 unresolved, 0 skipped, 0 parse errors
    timed_netlist_rising_enables: caught, timed_netlist_rising_enables: error: the bench did not pass: 2308.411 ns check failed: high phase of 0.2180 ns at core_idle$_DFF_P_, the steady clocks give 0.2580 ns

The 3,014 violations at SS all lie before 615 ps (2,860 setup, 154 hold),
while the flops still hold unknowns from the start, 29 ns before the reset
is released.

The first trial
===============

The first trial left the timing checks in place at every synchronizer but
the seven first stages of u_clocks. Repeated on the same delay file (SS,
late column), it reported 52 violations after the reset release, all at the
first stages of three synchronizers whose inputs cross from another clock by
design: ``u_counters.u_request_sync`` (24 setup, 9 hold),
``u_ring.u_ack_sync`` (11 setup, 4 hold) and ``u_ring.u_status_sync`` bit 7
(4 setup), the last at 2,259 ns. The copy now leaves out the checks of all
65 synchronizer first stages, and no violation comes after the reset
release.

The late column and the duty cycle STA
======================================

At SS the mux output's steady clk_a high phase reads 437.0 ps, against 442.3
ps by the duty cycle STA of run 18. The delay file is written without case
analysis, so the slew at the output of the clk_a NAND (net ``u_clocks/_029_``)
is the slowest over both of its arcs, and the enable's arc is the slow one.
From the router's timer on the same layout at SS, with the delay file's
settings and then with the rate A constraints read:

=============================================== ================ ==========
Figure                                          No case analysis rate_a
=============================================== ================ ==========
Rise slew at ``u_clocks/u_gate_a/_1_/Y``, late  48.65 ps         21.41 ps
Fall slew there, late                           35.05 ps         16.20 ps
Root NAND B to Y, output rising, late           23.54 ps         18.31 ps
Root NAND B to Y, output falling, late          10.60 ps         10.54 ps
=============================================== ================ ==========

Along the path from the clk_a port the late column makes the rising edge
at the mux output 7.1 ps slower than the falling one (buffer 18.11 and
19.66 ps, NAND 9.99 and 14.27 ps, root NAND 23.54 and 10.60 ps), so the high
phase is 444.4 - 7.1 = 437.3 ps, and the simulation reads 437.0 ps with the
wires. The 5.2 ps more of the root NAND's rise in the late column accounts
for most of the difference to the STA. The bench compares each phase only
with the steady phases of the same run, so this pessimism falls on both
sides of its check.
