==============================================================
Runs 9 to 11: supply grid, port buffers and the clock mux root
==============================================================

All three runs take the frozen RTL of commit 0740f92 (the netlist of run 8)
to a routed GDS. Run 10 had the whole sign-off run.

Run 9 (flow of commit c8d8355)
==============================

- Supply grid: M5 and M6 straps at 5.4 um and M7 at 10.8 um (each half the
  pitch of run 7), and M6 straps over each register file joined to M7.
  ``signoff run ... --only ir`` read 4.03% on VDD and 3.90% on VSS (7.44% and
  6.52% in run 7). The standard cells were then within 13 mV; the rest fell
  inside the register-file feed, where each file's 3.6 mA ran up to 10 um
  along one M7 strap to the M8 straps at 21.6 um.
- The cells of the core clock mux (its gates, enable flops and select
  synchronizers) stand beside the clk_a and clk_b pins: ``make clock-check``
  read a root logic of 46.9 ps in both rates (85.6 and 94.6 ps in run 8).
- A buffer at each port whose net met logic: 762 buffers.

Run 10 (flow of commit b6d6a0c)
===============================

M8 straps at 10.8 um and M7 straps at 5.4 um over each register file. Global
route: +36.2 ps setup, +8.3 ps hold after the scan-shift hold stage, no
overflow; detailed route: no marker.

``make signoff SIGNOFF_FLAGS=--record`` ran ``signoff run
signoff/materon_pcs.toml -j 4 --record`` on it (started 16:41, over four
hours at four cores). Excerpts of its log::

    PASS  bench        20 of 20 items passed
    PASS  crossings    13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row materon_pcs:ir: remove the row
    OPEN  electrical   15 of 19 items passed
            fail slew/rate_a/SS: 9 pins over; worst u_clocks/u_gate_a/_1_/A 0.4235 ns (at most 0.32)
            fail port_buffers: 32 ports meet logic with no buffer or pad between: clk_a, clk_b, ring_in_data[0], ...
    FAIL  slack        60 of 61 items passed
            fail pending/hold/scan_shift/*: nothing fails under the pending row materon_pcs:slack:hold/scan_shift/*: remove the row
    FAIL  clocks       21 of 24 items passed, 15861 s
            fail tree/rate_a: clk_a, clk_b: drives 5 registers with no tree between
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row materon_pcs:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL materon_pcs (not signed off): 24 passed; failed: ir, slack, clocks, record; open: electrical

The run took 15,871 s. Power at the workload: 140.17 mW.

The two failures on pending rows mean that the misses those rows named are
gone (IR drop 1.77% VDD and 1.81% VSS; scan-shift hold +8.8 ps at FF); the
sign-off command read the list at its start, and the rows were removed during
the run. Worst slack by the timing reports of that run, in ps:

========== ====== ====== ====== ======
Mode       setup  setup  hold   hold
           SS     FF     SS     FF
========== ====== ====== ====== ======
rate_a     +48.5  +232.3 +22.8  +3.3
rate_b     +58.8  +232.3 +22.8  +3.3
scan_shift +505.1 +700.2 +22.8  +8.8
========== ====== ====== ====== ======

``make clock-check`` on run 10, extracted, without derates, SS: core
insertion 238.9 to 255.9 ps (skew 16.9), root logic 43.8 ps in rate_a and
44.4 ps in rate_b, tree below the mux 212.8 ps; clk_fab 194.3 to 203.3 ps and
its 1,322 port registers within 4.7 ps of their mean.

The slew misses lie on the nets that bring the mux's select and the
synchronizer inputs from u_clocks' other cells in the west to the mux at the
east edge, on an INVx1. The placement estimate gave these nets no wire
capacitance (report_net: 0.00), so repair passed them by. The port misses:
the clock ports meet their root gates directly since the tree stage hangs
them on the port nets (which the clocks check also fails: clk_a and clk_b
drive the mux's 5 flops with no tree between), and repair removed the port buffers of ring_in,
rx0_valid and ten scan_in ports again.

Run 11 (flow of commit 04828a6)
===============================

The port buffers and a new buffer on each clock port are marked dont-touch,
and each net of the moved mux cells that spans more than 30 um gets a BUFx4
beside its driver (21 nets). Global route: +21.3 ps setup, +7.4 ps hold after
the scan-shift hold stage; detailed route: no marker. No sign-off run has
judged it, so the files of record stay those of run 10.

A clean clone rebuilt run 10's DEF and netlist bit for bit with ``make gds``,
and ``make handoff`` wrote every view there (views agree: 1,496 ports in the
netlist, the LEF and six Liberty files; the FF view's clock-to-output on
mac_valid starts at 160 ps against 284 ps at SS).
