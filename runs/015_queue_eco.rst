===============================================
Run 19: the syndrome-queue ECO, judged in parts
===============================================

Run 19 is the first layout of release 1.1: release 1.0's routed database
(final DEF MD5 cd4b71ab7e46, as in runs 16 to 18) after ``make queue-eco``,
judged by ``signoff run signoff/materon_pcs_queue_eco.toml --only`` in
groups, each with its own ``--out``, and by the project's own checks. It was
made on commit 850333f's sources, with the ECO script of that commit, and is
no sign-off: the whole run of the ECO configuration from a clean clone is the
next step.

The ECO
=======

The script removed the 307 tail flops, tail_valid and the tail gate, and the
sweep then took 638 cells that were left without loads. It changed 500 pins
and moved no cell. A second run of the script on the same database wrote the
same final DEF (MD5 cf5022fbb5cb), so the ECO repeats exactly. From a clean
clone of commit b4b48be with its own empty build folder, ``make queue-synth
queue-gds queue-except`` rebuilt release 1.0 to its final DEF (MD5
cd4b71ab7e46) and the ECO to the same DEF in 9 min 33 s.

::

    eco: removed 307: tail flop
    eco: removed 1: tail clock gate
    eco: removed 21: clock buffer of the tail gate's subtree
    eco: removed 156: hold buffer on a scan link or input of a removed flop
    eco: removed 461: gate or buffer left without loads: head mux, tail select, tail_valid next state
    eco: removed 1: tail_valid
    eco: removed 947 cells in all, reconnected 500 pins
    eco: 791 nets rerouted
    eco: added 1754 fill and decap cells in the freed sites, no other cell
    eco: moved 0 cells
    timing eco: rate_a setup 37.6 ps, hold 10.1 ps
    timing eco: rate_b setup 115.4 ps, hold 10.1 ps
    timing eco: scan_shift setup 378.0 ps, hold 10.1 ps

The timing lines are the flow's own extraction, as the final stage of
release 1.0 prints them (37.6, 119.1 and 377.8 ps of setup and 10.4 ps of
hold there). The incremental detailed route needed five passes (102, 49, 24,
3, 1 and then 0 violations). No hold or slew repair was needed.

The first version of the chain trace followed only BUF, HB and INV cells and
stopped in chain 9, because the resizer had put a CKINVDCx20 inverter on one
scan link. The script's trace and closure now pass CKINV cells too, as
``scripts/scan_chains.py`` does.

Sign-off in parts
=================

============================== ====== ======================================
Checks                         Result Notes
============================== ====== ======================================
lock, design, bench            PASS   ``make queue-test``, bench 46 cycles a codeword
structure                      PASS   6 of 6
frozen                         PASS   8 of 8, keep with netlist added, 1,447 names
rtl                            PASS   7 of 7, 903 of 42,290 points on 20,000 random cycles
routing                        PASS   5 of 5, 795,640 um of wire
coverage, gatesim              PASS   24 of 24 gate runs
mutants                        PASS   survivors 15 and 19
size, placement, grid, macros  PASS   synthesized cells 91,308
crossings                      PASS   13 of 13
lvs, drc                       PASS   drc on 75 of 374 windows
power, ir                      PASS   140.5 mW, goal 140.66 mW
antenna                        N/A    the kit has no antenna rules
equiv                          ERROR  undecided registers, see below
slack, electrical              PASS   60 of 60 and 19 of 19
============================== ====== ======================================

The frozen check first failed with keep set to ports, pins, pin_order,
outline, placement and clock_tree: the 500 names of reconnected
cells "match no change", since those keeps see only the removed cells. With
netlist kept as well, every removed and every reconnected cell is a change
that the list names, and the check passed: 1,377 netlist changes, 947
placement changes and 330 clock-tree changes allowed. A line for the fill
placed in the freed sites matched no change and was dropped, because the
checks leave fill out.

The goals check ran in the layout group without the bench and reported
bench_codeword_cycles as not measured; power_mw and cells_moved were within
their bounds.

Mutant 15 (``u_syndrome.reserved[0]`` stuck at 0) survives the top-level
bench. The patched unit bench catches it at cycle 189 (case
``syndrome_queue_reserved_low_bit`` of the patch). Mutants 14 and 22 of
release 1.0 lay in the removed tail.

Equivalence
-----------

The equiv check compares the ECO'd netlist with the synthesis of the
patched copy. Synthesis of the patched RTL maps the XOR trees of the
syndrome, search and solver logic differently from release 1.0's synthesis,
whose gates the ECO'd netlist keeps: the cone of
``u_syndrome.accumulator[0][0]`` has 160 cells (31 XOR2, 18 XNOR2) in one
and 151 (23 XOR2, 21 XNOR2) in the other. With patience 3 the check left 656
of 13,316 registers undecided (306 accumulator and 174 head flops of
u_syndrome, 164 of u_chien, 12 of u_kes), in 2,012 s. With patience 12 it
left 46 (42 ``u_chien.eval_numerator``, 4 ``u_syndrome.accumulator``), in
3,017 s. At patience 48 the same 46 were left, in 3,246 s, so a longer time
limit does not decide them, and the configuration keeps patience 12. The
item stands in ``signoff/pending``. None of the
undecided registers lies in the logic that the ECO changed, and the rtl check,
which compares the same netlist with the patched RTL, passed.

The project's own equivalence check (``make queue-equivalence``, eqcheck with
the patched synthesis's hints) also gave no answer (INCONCLUSIVE after 18
min), while the same check proves release 1.0's routed netlist equal to its
RTL in 51 s. With release 1.0's synthesis hints in place of the patched
synthesis's it gave no answer either (18 min). The check is a listed miss.

Own checks
==========

On the ECO'd layout, from main with the layout's folder named:

- scan enables: every one of 13,285 scan flops and 12 gates takes SE from
  scan_en;
- scan shift of all 16 chains held to the ECO's chain table: PASS, 703 to
  942 flops;
- SLVT 3.91% (4,153 of 106,247 cells);
- utilization 47.95% at the floorplan, 49.24% placed, 50.79% final
  (51.29% in release 1.0);
- clock check in rate_a, rate_b and scan_shift at SS, TT and FF: every target
  met; core skew 14.3 ps (11.8 in release 1.0), 10,008 core sinks;
- register counts (``make queue-counts``): 12 clock gates, 2,512 of 13,316
  flops behind them;
- views (``make handoff``): 1,496 ports agree in the netlist, the LEF and 9
  Liberty files; load test in rate_a, rate_b and scan_shift at SS and FF
  passed, with the same tile-to-tile slacks as release 1.0's views;
- every spoiled case of these checks was caught.

The rate-switch test ran in the patched copy on the ECO'd layout: the u_clocks
bench on RTL and routed netlist, the top-level rate_switch run on both (140,826
and 140,199 checks, 0 failures), the timed bench at SS and FF (least margin
0.0 ps, no timing-check violation after the reset release, steady clk_a
phases 437.0/451.0 ps at SS as on release 1.0), and the duty cycle (shortest
core clock phase at the registers 422.1 ps at SS, as in run 18). Its four
spoiled cases and the duty-cycle case were caught. The unit benches of the
patch, their seven spoiled cases and the four-state reset check passed in
the copy (``make queue-rtl-checks``, 4 min 10 s).

Before and after
================

================================ ============== ==============
Figure                           Release 1.0    Run 19
================================ ============== ==============
Cells, synthesized               92,592         91,308
Flops, routed netlist            13,624         13,316
Clock gates, flops behind them   13, 2,819      12, 2,512
Power, workload                  140.66 mW      140.5 mW
Setup rate_a SS (sign-off)       +57.8 ps       +57.9 ps
Hold FF (sign-off)               +7.0 ps        +7.0 ps
Static IR drop                   1.77%, 1.81%   1.81% worst rail
Core chains 0 to 11, flops       858 or 859     769 to 859
Core clock skew, SS              11.8 ps        14.3 ps
Utilization, final               51.29%         50.79%
================================ ============== ==============

CI (``.ci/run`` from a clean clone with an empty HOME) passed on commit
850333f in 24 min 31 s beside the sign-off runs, and, at three jobs in place
of two, on the final commit of this change in 17 min 42 s on a quiet machine
(23 min 21 s at two jobs).

Not checked in run 19: the sign-off's corners, parasitics, clocks, sdc,
constrained, exceptions, rebuilt, levels, faults and record checks, which
the whole run makes.
