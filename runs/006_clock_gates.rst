=====================
Run 6, clock gates
=====================

Run 6 took the RTL of commit 0740f92, which clocks the solver, the syndrome
queue entries, the counters and the counter mirror through 13 clock gates,
through synthesis, the floorplan, the scan swap and stitching, placement and
the equivalence checks of the synthesized and the placed netlist. The
figures before are those of run 5, and the synthesized cells before were
counted again on commit f038205.

======================== ============ ============
Figure                   Run 5        Run 6
======================== ============ ============
Synthesized cells        94,664       92,603
Registers                13,624       13,624
Registers behind a gate  0            2,819
Placed instances         107,737      105,452
Utilization at start     47.98%       47.95%
Aspect ratio             1.3006       1.3011
Setup rate_a, ideal      +38.2 ps     +78.8 ps
clk_a in rate_a          +43.8 ps     +80.2 ps
clk_b in rate_b          +474.9 ps    +496.9 ps
Hold, ideal              -6.7 ps      -6.7 ps
Gate enables, rate_a     n/a          +396.5 ps or more
Standard-cell area       14,253 um2   14,599 um2
Placed netlist           equivalent   equivalent
======================== ============ ============

The worst setup path is still on clk_fab in both modes, now at +78.8 ps. The
enable multiplexers that the gates make redundant went from the RTL, which
accounts for most of the 2,061 cells fewer. The gate list of the placed
netlist ends with::

    u_syndrome.u_head_clock_gate/u_icg              307  _074256_             scan_enable_0_36 u_syndrome
    u_syndrome.u_tail_clock_gate/u_icg              307  _019593_             scan_enable_0_36 u_syndrome
    13 clock gates, 2819 of 13624 flops behind them

The test enables reach scan_en through the scan enable tree and two inverter
pairs that repair added, and every gated flop lies on a chain of the core
domain (chains 0 to 11, 858 or 859 flops each).

The first floorplan failed, because the smaller netlist gave a core of
165.51 x 216.00 um, at which the placer moved the lowest MAC FIFO macro up
onto the middle one. The column now keeps to the points every 2.16 um where
rows and M4 tracks meet (commit 5f99ddd). Scan stitching needed to follow a
clock gate's clock input to find the domain of its flops (commit ccff488).

In the synthesized netlist, with ideal clocks, the worst setup slack fell
from +29.4 ps to -79.6 ps on paths inside u_chien, u_ring and u_lane1, none
of which are gated. The estimate that synthesis aims at moved by 17 ps, and
placement repaired all of it. No clock tree exists yet, so the insertion
delay behind each gate, the skew between gated and ungated flops and the
clock power saved are not measured. The early sign-off run was not repeated.
The area of run 6 is the movable cell area of detailed placement, and
whether run 5 was measured the same way is not known.
