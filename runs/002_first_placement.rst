========================
Run 2, first placement
========================

The netlist of the RTL after the configuration registers (94,192 cells) went
through the floorplan, the scan swap and stitching of 16 chains, timing-driven
global placement, repair_design and detailed placement.

======================== ===================
Figure                   Value
======================== ===================
Core                     164.97 x 215.19 um
Die                      167.13 x 217.35 um
Utilization at start     47.98%
Aspect ratio             1.3005
Placed instances         108,236 (6,095 taps)
Setup rate_a, ideal      +6.0 ps
Setup rate_b, ideal      +108.2 ps
Hold, ideal              -6.7 ps
======================== ===================

The layout has the lane FIFO column on the west, the codeword buffer in the
center with its two columns facing each other, the MAC FIFO column on the
east, and the feedthrough bands along the north and south edges of the west
50 um. The floorplan and scan check passed all its items.

Hold is negative before any hold repair, which belongs after the clock tree.
Global routing was not run, so congestion is unjudged.
