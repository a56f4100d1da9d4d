===================================================================
Runs 11 to 15: constant nets, port buffers, hold across modes, ECO
===================================================================

All runs take the frozen RTL of commit 0740f92 and its synthesized netlist to
a routed layout. Figures marked *flow extraction* come from the flow's own
extraction of the routed layout (``extract_parasitics`` with the kit's rules,
SS and FF), which the ECO stage and the final stage print as ``timing``
lines. Sign-off's figures come from ``signoff run``.

Run 11 judged by sign-off
=========================

Run 11 (flow of commit 04828a6) was rebuilt from a clean tree and judged with
``signoff run signoff/materon_pcs.toml --only clocks,electrical,slack -j 4``
on its own output folder. After 42 minutes the timing reports of rate_a (SS,
TT, FF) and rate_b (SS) stood, and the run was stopped to free the machine
for run 16, so clocks and electrical gave no verdict. The reports::

    rate_a SS  setup -0.2949 ns  core_port_mode[0] to the deskew and lane control
    rate_b SS  setup -0.1183 ns
    rate_a FF  hold  -0.0993 ns  rx0_data[48] to u_lane0.rx_data_q[48], no cell between

The global-route estimate of run 11 had read +21.3 ps and +7.4 ps. The layout
was broken after it, in two places:

- The shift-mode hold stage repairs with only scan_clk defined, where no
  functional path is timed. To make room for its hold buffers it took out
  4,227 buffers and shrank 2,247 cells (its log: ``Removed 4227 buffers``,
  ``Resized 2259 instances: 12 up, 2247 down``), the hold buffers of every rx
  input among them (6,358 hold buffers after global route, 4,491 after the
  stage).
- Timing-driven global placement, which repairs as it goes, removed 747 of the
  762 port buffers before the script set them dont-touch. 15 reached the
  placed database.

Nets without wire in the estimate
=================================

Run 10 had left 9 pins on the select and synchronizer nets of the core clock
mux at 0.4235 ns of slew, and the estimate gave those nets no wire
(report_net: 0.00 fF). On the placed database of run 11, 1,303 nets longer
than 10 um had no wire capacitance. The cause is case analysis: the estimate
gives no wire to a net that the mode's constants hold still (scan_en and
test_mode at 0, and the mux enable registers held by the SDC), and repair then
passes those nets by, while sign-off limits their slew. With every
``set_case_analysis`` of the mode lifted, the same database had 21 such nets
left:

================================= ===== ============================================
Driver                            Nets  Kind
================================= ===== ============================================
ICGx1_ASAP7_75t_R                 13    gated clock nets before the tree
NAND2x1, NAND3x1 (clock roots)    4     clock root nets before the tree
clk_fab, rx_clk0, rx_clk1 ports   3     clock port nets before the tree
TIEHIx1_ASAP7_75t_L               1     u_clocks/net8084, 15.8 um, a constant
================================= ===== ============================================

After the clock tree only the tie net was left. It carries no transition.
repair_design now runs with the constants lifted at placement, before and
after the tree and at global route (``repair_electrical`` in
``flow/setup.tcl``). The 21 buffers that run 11 had put on every long net of
the moved mux were taken out again, since no report calls for them now.

Runs 12 to 15
=============

Run 12 lifted the constants for repair, set the port buffers dont-touch as
they are inserted, kept every hold buffer dont-touch once placed, held every
cell in the shift hold stage so that it could only add buffers, and added the
ECO stage. The shift stage then found no room (RSZ-9913) and left scan_shift
hold at -161 ps, and the ECO stage read rate_a setup at -193.4 ps *flow
extraction*. The failing path ran from u_ring.copy_request to
u_ring.mirror[29] through eight BUFx4 hold buffers (280 ps) that the shift
stage had put on the D input for the path from u_counters.copy_data, which in
shift is a path between two trees of one clock. With scan_en at 1 a scan
flop's next state is SI (the cell's function is SE ? SI : D), so in shift the
D inputs capture nothing: the scan_shift mode now drops hold at the D pin of
every scan flop, and shift hold is repaired on the chains alone. A false path
for setup as well left 724 inputs with no timed path in shift, which the
early sign-off run of CI failed (constrained, input_delay/scan_shift), so
setup to those pins stays timed.

Run 13, with that exception, gave rate_a +32.0 ps, rate_b +113.0 ps and
scan_shift +463.5 ps of setup, and +9.5 ps of hold (*flow extraction*). The
ECO stage found nothing to repair. Placement still warned of four slew misses
at the scan_out buffers: timing-driven placement had pulled each port buffer
towards its logic, so a BUFx2 drove up to 140 um of wire to its pin
(port_buffer749, scan_out[12]).

Run 14 moved each port buffer back to its pin after placement. An output's
buffer had been inserted after the net's driver, so it drove every load of
the net: the scan chain's last flop u_feedthrough.pbus_out[575] reached its
own output through the buffer of scan_out[15] on the east edge, -44.4 ps
after the tree. It was stopped there. Run 15 inserts an output's buffer before
the pin alone.

Run 15: after the tree +31.9 ps and +5.0 ps; after global-route repair +57.8
ps and +8.1 ps (estimate). The ECO stage read::

    timing before: rate_a setup 47.6 ps, hold 5.7 ps
    timing before: rate_b setup 115.5 ps, hold 5.7 ps
    timing before: scan_shift setup 370.3 ps, hold 10.1 ps
    eco: 782 nets on new, moved or resized cells rerouted

It inserted 391 hold buffers and the router left no marker. A new session on
its database read rate_a setup +46.3 ps and hold still +5.7 ps. Once the
incremental route starts, repair reads the routed estimate, which ran 2.4 ps
above extraction, and a second extraction in the same session read 70 ps
too optimistic, so the final stage now times the layout in a session of its
own. Hold repair at global route aims at 14 ps and the ECO stage at 11 ps.

Setup paths
===========

The worst rate_a path of run 15 runs inside the Chien search, from
u_chien.evaluator[8][8] to u_chien.eval_numerator[8][9] through eleven gates
(AO32, XNOR2, XOR2), with the launch clock at 277 ps and the capture clock at
236 ps: +46.3 ps. It is the path of the evaluator's GF(2^10) product into the
numerator sum, bound by logic depth, and it is the worst path at any S. rate_b
has 444 ps more period, and its worst path (+115.4 ps) is on clk_fab, common to
both modes. Run 11's fall of the global-route estimate from +36.2 to +21.3 ps
was not traced further, since the stages after it broke that layout and runs
12 to 15 replaced them.

========== ========= ========= ========= ========= ========
Run        rate_a    rate_b    shift     hold      markers
           setup     setup     setup
========== ========= ========= ========= ========= ========
11, sign-  -294.9    -118.3    not read  -155.9    0
off
12         -193.4    -193.4    +454.2    -384.1    0
13         +32.0     +113.0    +463.5    +9.5      0
15         +46.3     +115.4    +368.6    +5.7      0
========== ========= ========= ========= ========= ========

All in ps; runs 12 to 15 by *flow extraction*, hold the worst of all modes at
SS and FF.
