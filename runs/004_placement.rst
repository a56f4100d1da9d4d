=================
Run 4, placement
=================

Run 4 took the RTL of commit 24185a1, with the pipelining of run 3, the
shared codeword buffer and the deskew fixes, through synthesis, the floorplan,
the scan swap and stitching, placement and the equivalence check of the
placed netlist.

===================== ========== ==========
Figure                Run 2      Run 4
===================== ========== ==========
Synthesized cells     94,192     95,632
Placed instances      108,236    109,024
Utilization at start  47.98%     47.96%
Setup rate_a          +6.0 ps    +50.0 ps
clk_a in rate_a       n/a        +92.6 ps
Setup rate_b          +108.2 ps  +50.0 ps
Hold, ideal clocks    -6.7 ps    -6.7 ps
===================== ========== ==========

The worst setup path in both modes is now on clk_fab, 50 ps, so rate_a and
rate_b show the same figure. The core has 92.6 ps in rate_a and 497.3 ps in
rate_b. The worst hold paths run from pbus_in and the rx inputs into their
first registers with ideal clocks and no hold repair. The equivalence check
of the placed and stitched netlist against the RTL, with scan_en held at 0,
ended EQUIVALENT.

The early sign-off run on the placed DEF passed lock, placement (taps),
exceptions, sdc and constrained in all three modes, in 21 minutes.

Run 5
=====

Run 5 repeated the flow on commit 77961bc, whose transcoder drops the marker
area as the beats arrive. The netlist fell to 94,664 cells (107,737 placed
instances). Setup is +38.2 ps in both modes, on clk_fab, with clk_a at
+43.8 ps in rate_a and clk_b at +474.9 ps in rate_b. Hold is -6.7 ps with
ideal clocks, utilization 47.98% and aspect 1.3006. The placed netlist is
again equivalent to the RTL.

The same flow, run by CI from an empty build on commit 557fafd (the RTL of
run 4), gave run 4's slack to the picosecond, and the whole CI run took
27.5 minutes.

CI on commit aa96b92, with the RTL of run 5, repeated run 5's slack to the
picosecond and passed in 23 minutes: the test command (bench and mutants),
the unit benches, synthesis, placement, the equivalence check, the early
sign-off run (13 minutes) and the floorplan check.
