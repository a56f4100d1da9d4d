=================
Integration notes
=================

The switch places 256 copies of ``materon_pcs``, one for each SerDes lane
pair, in columns. Each copy passes the packet-buffer bus and the management
ring from the tile above to the tile below, so a column is built by abutment
of pbus_out to the next tile's pbus_in and of ring_out to ring_in.

Placement in the chip
=====================

The SerDes lanes enter on the west edge, lane 0 in the upper half and lane 1
in the lower half, each with its rx_clk beside its data pins. The clocks,
resets, test controls, scan ports and the MAC port leave on the east edge,
the clocks at its center. The packet-buffer bus and the ring enter on the
north edge within the west 50 um and leave on the south edge straight below,
bit for bit, so the abutted tiles need no routing between them.

Clocks
======

clk_a, clk_b and clk_fab come from chip PLLs and must be balanced at the
tile's pins across the column. The tile's own clk_fab insertion delay is at
most 350 ps, matching its neighbours, and its clk_fab port registers lie
within 30 ps of their mean. rx_clk0 and rx_clk1 come from the SerDes and are
asynchronous to every other clock. scan_clk is used in scan shift only.

All functional clocks must run while any reset is asserted.

Ring addressing
===============

Tiles are addressed by hop count. The ring master sends a request with the
hop count of the target tile (0 for the first tile on the ring), and every
tile it passes lowers the count by one. The answer returns on the same ring
with operation 2 (done) or 3 (error). Every tile adds four clk_fab cycles of
latency, so a column of n tiles adds 4n cycles.

Rate changes
============

The port is quiesced before a change of port_mode, as the interface
description sets out. A change between 1x50G and the rate A modes also
switches the core clock. The SerDes must deliver the new lane rate before
quiesce is cleared.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the routed
layout. Every timed view is written in a session that has one corner's
libraries loaded, because with several corners loaded the fast view takes
the slow corner's delays. Parasitics are extracted from the routed metal in
each session with the kit's rules.

=============================== ============================================ ============== ==========
File                            Contents                                     SDC            Corner
=============================== ============================================ ============== ==========
materon_pcs.gds                 the tile's layout, merged with the kit's     none           none
                                cells
materon_pcs.lef                 abstract for the chip floorplan, signal pins none           none
                                on M4 at the east edge and on M5 and M7 at
                                the north and south edges, supply on M9
materon_pcs.v                   routed netlist, for chip simulation and      none           none
                                equivalence
materon_pcs_rate_a_CORNER.lib   timing model of the tile in rate A           rate_a without SS, TT, FF
                                                                             driving cell
materon_pcs_rate_b_CORNER.lib   timing model of the tile in rate B           rate_b without SS, TT, FF
                                                                             driving cell
materon_pcs_CORNER.spef         parasitics of the routed tile                none           SS, TT, FF
materon_pcs_MODE.sdc            the tile's constraints as timed after the    rate_a,        SS
                                tree, for rate_a, rate_b and scan_shift      rate_b,
                                                                             scan_shift
=============================== ============================================ ============== ==========

The Liberty views are written from the SDC without set_driving_cell, so that
the port driver is not counted into every arc and the chip sees the tile's
own hold margins. Their clock arcs carry the tile's insertion delay with
propagated clocks. Path exceptions given with -through or -to are left out
of the model, so it can be tighter than the tile's own timing. ASAP7 has one
set of extraction rules, so the three SPEF files hold the same parasitics
under the names of the corners. The SDC files name the clk_fab port
registers as reference pins at their mean arrival at SS.

The views are checked against the netlist before hand-off: every Liberty
view and the LEF must carry exactly the netlist's 1,496 port bits, with the
same directions.

Every memory in the tile has a typical view only, so the tile's Liberty
rests partly on derated typical figures. Timing figures that depend on the
memories are estimates.

Clock tree check
================

``make clock-check`` measures the clock trees of the routed layout in rate_a,
rate_b and scan_shift, at SS and at FF, one corner loaded at a time, with
extracted parasitics and propagated clocks. Latency runs from the clock port
to each clock pin. The limits are those of the specification (Floorplan) and
hold in rate_a and rate_b. In scan_shift the figures are only reported.

Insertion delay, skew and the clk_fab port registers' spread are taken from
the plain latency of the rising edge, without OCV derates. The report also
gives the skew with the SDC's derates (late maximum against early minimum)
for comparison. The core tree is the part below the mux output in u_clocks,
and its root logic runs from the port to that output. The mux's own
registers sit on the clk_a and clk_b port trees and have no limit. The clk_fab
port registers are found from the timed paths of the pbus, ring and MAC
ports. The register file clock pins are listed with their offset from the
mean of the registers on the same tree. The duty cycle of the core clock is
reported at the mux output and at the core registers from the rise and fall
latencies, for finding DR4 of the design review.

The routed layout of the flow at commit 10d5b65 gave the following figures.

========================= ============ ============ ============ ============
Figure (ps)               rate_a, SS   rate_a, FF   rate_b, SS   rate_b, FF
========================= ============ ============ ============ ============
Core insertion, mean      306.7        184.9        310.5        187.9
Core insertion, maximum   314.3        190.3        318.1        193.2
Core skew                 15.7         14.0         15.7         14.0
Core skew with derates    63.1         40.1         63.6         40.4
Core root logic           104.5        64.7         107.2        67.1
Core tree below the mux   209.8        125.5        211.0        126.2
clk_fab insertion, mean   233.6        142.1        233.6        142.1
clk_fab skew              11.5         10.5         11.5         10.5
clk_fab port registers,   7.5          7.1          7.5          7.1
furthest from the mean
High phase at the mux     444.7        445.2        665.4        666.5
output
High phase at the core    443.8 to     447.6 to     662.9 to     668.1 to
registers                 446.8        449.1        666.0        669.6
========================= ============ ============ ============ ============

The core root logic misses its 80 ps budget at SS. The tree builder put two
buffers on each of the clk_a and clk_b port nets ahead of the mux (66 ps at
SS on clk_a), because the mux's own registers share those nets, and it
delayed those registers through a chain of about ten more buffers to match
the core (about 296 ps at SS). Insertion still meets 350 ps, since the tree
below the mux needs only 210 ps of its 270. Keeping the tree builder off the
nets from the ports to the mux should recover the budget, but has not been
tried.
