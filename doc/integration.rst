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

============================= ==================================================
View                          Use
============================= ==================================================
GDS                           the tile's layout, merged with the kit's cells
LEF abstract                  the chip floorplan, pins on M5 and M7, supply on
                              M8 and M9
Liberty, rate_a and rate_b,   chip timing, one view a corner, written without
SS and FF                     the port driving cell
Verilog netlist               chip simulation and equivalence
SPEF                          chip timing with parasitics
SDC by mode                   the tile's own constraints
============================= ==================================================

Every memory in the tile has a typical view only, so the tile's Liberty
rests partly on derated typical figures. Timing figures that depend on the
memories are estimates.
