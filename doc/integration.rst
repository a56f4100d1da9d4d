=================
Integration notes
=================

The switch places 256 copies of ``materon_pcs``, one for each SerDes lane
pair, in columns. Each copy passes the packet-buffer bus and the management
ring from the tile above to the tile below, so a column is built by abutment
of pbus_out to the next tile's pbus_in and of ring_out to ring_in.

Figures of run 18, the release run of release 1.0, were measured on the
routed layout that ``make signoff SIGNOFF_FLAGS=--release`` built from a
clean clone of commit 9026c0a, and on the views that ``make handoff`` wrote
from it in the same clone. That layout is byte for byte the one of runs 16
and 17. Figures marked *snapshot* were
measured on a routed layout of the run 11 flow, and the command that made
each of them is named with it, so that the same command on a later layout
replaces them.

Release 1.1 is release 1.0's layout after the syndrome-queue ECO, which
removed 947 cells inside the core and moved none. On its layout (run 19) the
views, their port check and load test, the clock check, the scan checks and
the rate-switch test were run again. Their figures equal run 18's but for
the scan chains (section Scan), the core tree's sinks and skew (10,008 core
sinks, 255.5 to 269.8 ps, skew 14.3 ps at SS in rate A, against 10,316
sinks and 11.8 ps) and the final utilization (50.79% against 51.29%). The
load test read the same tile-to-tile slacks within 0.1 ps, and the timed
rate-switch bench and the duty cycle gave the same phases as on run 18's
layout.

Placement in the chip
=====================

The tile is a block of 167.67 x 218.16 um (LEF class BLOCK). The SerDes lanes
enter on the west edge, lane 0 in the upper half and lane 1 in the lower half,
each with its rx_clk beside its data pins. The clocks, resets, test controls,
scan ports and the MAC port leave on the east edge, the clocks near its
center. The packet-buffer bus and the ring enter on the north edge within the
west 50 um and leave on the south edge straight below, bit for bit, so the
abutted tiles need no routing between them. The tile's signals are routed on
M1 to M7, and its supply pins are on M8 and M9.

Pins
----

The table is read from the LEF abstract that ``make handoff`` wrote from the
layout of run 18. Offsets run from the tile's lower left corner.

============= ====== ===== ==================== ==============================
Pins          Edge   Layer Count                Position (um)
============= ====== ===== ==================== ==============================
rx1_data,     west   M4    64, 1, 1, 1          y 52.51 to 65.18
rx1_valid,
rx_clk1,
rst_rx1_n
rx0_data,     west   M4    64, 1, 1, 1          y 149.71 to 162.38
rx0_valid,
rx_clk0,
rst_rx0_n
mac_block1    east   M4    66                   y 91.63 to 104.11
scan_out,     east   M4    16, 16               y 105.31 to 112.80
scan_in
clk_fab,      east   M4    one each             y 108.38 to 109.73
clk_b, clk_a,
scan_clk,
scan_en,
test_mode,
rst_core_n,
rst_fab_n
mac_block0,   east   M4    66, 1, 1             y 114.00 to 126.86
mac_subport,
mac_valid
pbus_in       north  M7    300                  x 1.15 to 48.13
pbus_in       north  M5    276                  x 1.20 to 48.00
ring_in_*     north  M5    8 data, valid        x 48.14 to 49.30
ring_in_*     north  M7    8 data, sop          x 48.26 to 49.28
pbus_out      south  M7    300                  x 1.15 to 48.13
pbus_out      south  M5    276                  x 1.20 to 48.00
ring_out_*    south  M5    8 data, valid        x 48.14 to 49.30
ring_out_*    south  M7    8 data, sop          x 48.26 to 49.28
VDD           die    M9    8 straps, 1.6 um     x 13.68, pitch 21.6
VDD           die    M8    20 straps, 1.6 um    y 8.28, pitch 10.8
VSS           die    M9    8 straps, 1.6 um     x 11.08, pitch 21.6
VSS           die    M8    20 straps, 1.6 um    y 5.68, pitch 10.8
============= ====== ===== ==================== ==============================

Every pbus_out and ring_out bit has exactly the x position and layer of its
pbus_in or ring_in bit, so two tiles placed 218.16 um apart in y meet pin to
pin. The M9 straps run the whole core height and the M8 straps its whole
width. The chip's grid joins them from above.

Clocks
======

clk_a, clk_b and clk_fab come from chip PLLs and must be balanced at the
tile's pins across the column. rx_clk0 and rx_clk1 come from the SerDes and
are asynchronous to every other clock. scan_clk is used in scan shift only.
All functional clocks must run while any reset is asserted.

========= ================= ========== ============================
Clock     Period (ps)       Pin        Reaches
========= ================= ========== ============================
clk_a     888.888           east       the core in rate A
clk_b     1333.333          east       the core in rate B
clk_fab   833.333           east       the ring, the feedthrough and
                                       the MAC port
rx_clk0   1204.819 (A),     west       lane 0 receive
          2409.638 (B)
rx_clk1   1204.819 (A),     west       lane 1 receive
          2409.638 (B)
scan_clk  5000              east       every register, in shift
========= ================= ========== ============================

Insertion and skew
------------------

Insertion delay runs from the clock pin to the register clock pins, with
extracted parasitics and propagated clocks, one corner loaded at a time and
without OCV derates. Skew is the spread of that delay over the tree. The
figures are those of run 18, from ``make clock-check CLOCK_CORNERS="SS TT
FF"``, which ``make signoff`` runs. The limits are 350 ps of insertion and
80 ps of skew for the core and clk_fab trees (the specification, section
Floorplan).

========= ======== ========= ==================== ========= ========
Clock     Corner   Registers Insertion (ps)       Mean (ps) Skew (ps)
========= ======== ========= ==================== ========= ========
clk_a     SS       10,316    258.1 to 269.9       263.1     11.8
clk_a     TT       10,316    193.7 to 204.5       199.4     10.8
clk_a     FF       10,316    156.7 to 169.9       165.1     13.2
clk_b     SS       10,316    259.3 to 271.1       264.4     11.8
clk_b     TT       10,316    194.6 to 205.4       200.3     10.8
clk_b     FF       10,316    157.6 to 170.8       166.0     13.2
clk_fab   SS       1,888     191.4 to 200.2       196.8     8.8
clk_fab   TT       1,888     146.8 to 153.9       150.9     7.1
clk_fab   FF       1,888     122.8 to 128.9       126.3     6.1
rx_clk0   SS       705       116.1 to 119.5       117.9     3.4
rx_clk0   TT       705       85.9 to 90.3         88.4      4.4
rx_clk0   FF       705       69.4 to 74.5         72.4      5.1
rx_clk1   SS       705       119.5 to 122.9       121.0     3.4
rx_clk1   TT       705       88.4 to 92.8         91.0      4.4
rx_clk1   FF       705       71.4 to 77.1         74.9      5.7
scan_clk  SS       13,614    271.8 to 442.3       n/a       170.5
scan_clk  TT       13,614    201.7 to 309.3       n/a       107.6
scan_clk  FF       13,614    161.9 to 234.9       n/a       73.0
========= ======== ========= ==================== ========= ========

clk_a and clk_b reach the core through the glitch-free mux in u_clocks. Its
root logic (port to mux output) takes 50.7 ps in rate A and 51.2 ps in rate
B at SS, against 80 ps, and the tree below the mux 219.2 and 219.9 ps,
against 270 ps. Each clock port drives one buffer beside its pin, which feeds
the root gates and the mux's own five flops on that source (21.8 ps at SS).
The clk_fab and rx figures are the same in rate A and rate B. In scan shift
all four trees run on scan_clk, so its skew is the spread between the trees
(core 276.8, rx0 368.6, rx1 362.3 and fabric 438.9 ps mean at SS). That mode
is only reported.

The clk_fab port registers (both feedthrough ranks, the ring ranks and the MAC
output rank, 1,322 in all) set the tile's port timing. Their mean insertion is
197.2 ps at SS, 151.2 ps at TT and 126.5 ps at FF, and none lies more than
5.4, 4.4 and 3.7 ps from that mean, against 30 ps. Every tile of a column has
the same insertion, so the chip's clk_fab distribution must deliver one edge
to every tile's clk_fab pin. The skew that it may leave between two abutted
tiles is set by the tile-to-tile paths of the load test below (69.5 ps at FF,
with the lower tile late).

Duty cycle of the core clock
----------------------------

The mux is built from NAND gates, so that each edge passes one rising and one
falling transition. The high phase at a pin is half the period plus its fall
latency less its rise latency. The figures are those of run 18, from ``make
duty-cycle``, which times the layout in each rate at
SS, TT and FF, one corner a session, with extracted parasitics. The clock
source is taken as exactly 50%. Latencies are without derates, given as the
early to the late arrival of the edge.

==== ====== ============ ============ ============== ============== =============== ==============
Rate Corner Mux rise     Mux fall     Register rise  Register fall  High phase, mux High phase,
            (ps)         (ps)         (ps)           (ps)           output (ps)     registers (ps)
==== ====== ============ ============ ============== ============== =============== ==============
A    SS     45.2 to 50.7 43.4 to 48.6 242.8 to 269.9 240.8 to 275.7 442.3           441.3 to 451.9
A    TT     33.7 to 37.5 31.7 to 35.3 182.3 to 204.5 182.4 to 208.2 442.3           444.9 to 449.2
A    FF     27.5 to 30.3 25.1 to 28.0 148.8 to 169.9 149.5 to 174.1 442.2           445.1 to 448.9
B    SS     45.9 to 51.2 42.3 to 47.0 244.2 to 271.1 239.4 to 273.7 662.5           660.3 to 670.9
B    TT     34.3 to 38.0 30.9 to 34.2 183.4 to 205.4 181.5 to 206.9 662.9           664.9 to 669.2
B    FF     28.0 to 30.8 24.6 to 27.2 149.8 to 170.8 148.8 to 173.1 663.1           665.5 to 669.3
==== ====== ============ ============ ============== ============== =============== ==============

The high phases of the table take the late arrival of both edges. The duty
cycle at the core registers thus lies between 49.64% and 50.84% in rate A and
between 49.52% and 50.32% in rate B over the three corners. Taking instead
the early arrival of the closing edge against the late arrival of the opening
edge at the same register, the shortest phase is 422.1 ps in rate A and
642.1 ps in rate B at SS, and 395.7 and 616.3 ps with the SDC's 5% derates.
Both edges pass the same cells, so these are bounds, and the phases of the
table lie nearer the real ones.

Port budgets
============

Every input of the tile is timed as driven by BUFx4_ASAP7_75t_R and every
output as loaded with 10 fF. Budgets other than the west count from the mean
clock arrival at the port registers, and the minimum input and output delays
are 0, so hold at the tile's ports is met with no delay outside.

=============== ========= =============================================
Ports           Clock     Budget outside the tile
=============== ========= =============================================
rx0_*, rx1_*    rx clock  input 45% of the rx period, at the rx_clk pin
mac_*           clk_fab   output 330 ps
pbus_in         clk_fab   input 450 ps
pbus_out        clk_fab   output 420 ps
ring_in_*       clk_fab   input 375 ps
ring_out_*      clk_fab   output 375 ps
=============== ========= =============================================

Between two abutted tiles the output budget of the upper one and the input
budget of the lower one share one clk_fab period. For the packet-buffer bus
they leave 420 + 450 - 833.3 = 36.7 ps for the wire and the clk_fab skew
between the tiles. The ring budgets add up to less than the period (375 + 375
- 833.3 = -83.3 ps), so they compose only through the tile's own slack on
those paths, which the load test reads.

Resets
======

The resets are active low. Each is asserted asynchronously into every domain
that it reaches and released in step with that domain's clock through a
two-flop synchronizer, so the chip may drive them from any clock or none.
Every clock must run during a reset.

========== ================================================ ================
Reset      What it clears                                   Minimum length
========== ================================================ ================
rst_rx0_n  lane 0 receive, lane FIFOs 0 and 1 on both sides 7.3 ns
           and the deskew group that uses them
rst_rx1_n  lane 1 receive, lane FIFOs 2 and 3 on both sides 7.3 ns
           and the deskew group that uses them
rst_core_n the core, both sides of all seven two-clock      7.3 ns
           FIFOs, and the counter mirror
rst_fab_n  the whole tile but the feedthrough, and the      7.3 ns
           configuration, which returns to quiesced in
           1x100G on clk_a
========== ================================================ ================

The minimum length is three cycles of the slowest clock that the reset
clears, the rx clock at 415 MHz in rate B. The core stays in reset until the
clock mux has settled on clk_a after rst_fab_n. While a reset is asserted the
port behind it accepts nothing: rx words are ignored, the ring node forwards
nothing and drives ring_out_valid low, and mac_valid is low. pbus_out keeps
following pbus_in two clk_fab cycles later through every reset.

Management ring
===============

Tiles are addressed by hop count. The ring master sends a request with the
hop count of the target tile (0 for the first tile on the ring), and every
tile it passes lowers the count by one. The answer returns on the same ring
with operation 2 (done) or 3 (error). Every tile adds four clk_fab cycles of
latency, so a column of n tiles adds 4n cycles. The packets and the registers
are given in the interface description (sections Management ring and
Registers). CONTROL holds quiesce in bit 0 and port_mode in bits 2:1, and
STATUS reads quiesced in bit 6 and clk_b selected in bit 7.

Bring-up
--------

1. Start clk_a, clk_b, clk_fab and both rx clocks, and hold test_mode and
   scan_en low.
2. Assert rst_fab_n, rst_core_n, rst_rx0_n and rst_rx1_n for at least 7.3 ns
   and release them. The tile then reads quiesced, in 1x100G on clk_a, with a
   MARKER_PERIOD of 1024.
3. Read STATUS until bit 6 (quiesced) is 1.
4. Write MARKER_PERIOD if the line uses another marker period.
5. Write CONTROL with quiesce set and the port_mode of the line (0x1 for
   1x100G, 0x3 for 2x50G, 0x5 for 1x50G). For 1x50G, read STATUS until bit 7
   is 1.
6. Let the SerDes deliver the lane rate of that mode.
7. Write CONTROL with quiesce clear and the same port_mode.
8. Read STATUS until bits 3:0 (FEC lanes locked) are 0xF and bits 5:4
   (sub-ports aligned) are 01, or 11 in 2x50G. Counter reads return an error
   until bit 8 (counter mirror valid) is 1.

Rate switch
-----------

A change between 1x50G and the rate A modes switches the core clock between
clk_b and clk_a. Both clocks must keep running through the switch.

1. Write CONTROL with quiesce set and the old port_mode.
2. Read STATUS until bit 6 is 1, which takes at most 400 core cycles.
3. Write CONTROL with quiesce set and the new port_mode.
4. Read STATUS until bit 7 shows the new clock (1 for clk_b).
5. Let the SerDes deliver the new lane rate.
6. Write CONTROL with quiesce clear and the new port_mode, then wait for the
   lock and alignment bits as in bring-up.

The core clock may stop for up to three cycles of each source while the mux
switches. At zero delay no core clock phase is then shorter than a phase of
its source. With the layout's delays the clk_a high phase is shorter than
half the clk_a period, which misses the specification's 444 ps target: 442.3
ps at the mux output by STA at SS, 437.0 ps in the timed bench at SS, and
422.1 ps at the shortest core register (section Duty cycle of the core
clock). A write of port_mode while STATUS.quiesced is 0 ends in an error and
changes nothing.

Power and supply
================

At the workload of the top-level testbench on the routed netlist, with clk_a
at its period, the tile takes 140.66 mW (run 18, the power check of ``make
signoff SIGNOFF_FLAGS=--release``). The figure includes 2.5 mW for each of the
11 register files, which the sign-off configuration adds to their views.

The static drop of that run is 1.774% of the supply on VDD and 1.809% on VSS,
against a limit of 3%. The supply was taken at the tile's own pins, every M9
strap of each net being fed at the ideal voltage, so the drop of the chip's
grid and bumps down to those straps comes on top. The specification gives the
static drop as one limit of 3% of the supply and no separate budget for the
chip. Taking that 3% as the chip's whole static budget from bump to cell, the
tile's own drop uses 59% of it on VDD and 60% on VSS, which leaves 1.23% and
1.19% of the supply for the chip's grid down to the tile's M9 straps.

Scan
====

Scan uses 16 chains, each within one clock domain and ordered by location,
with scan_en on a buffer tree. Chain n runs from scan_in[n] to scan_out[n].
The SDFH flops of the kit have only an inverting output, so a chain returns
its pattern inverted when its flops and inverters add up to an odd count.
The 31 flops of u_clocks (the mux flops, the synchronizers and the reset
synchronizers) lie on no chain. The table is that of release 1.1, from the
chain report of the ECO (``build/queue/pnr/chains.txt``), which traces each
chain from scan_in to scan_out after the ECO has closed the chains around
the 308 removed flops. The scan shift of the ECO'd netlist is held to that
report (``make queue-layout-checks``).

=========== ========== =========== ========== ==========================
Chain       Domain     Flops       Inverted   Release 1.0
=========== ========== =========== ========== ==========================
0, 2, 4     core       858         no         858
1, 3, 5     core       859         yes        859
6           core       851         yes        859
7           core       788         no         858
8           core       805         yes        859
9           core       798         no         858
10          core       769         yes        859
11          core       833         yes        859
12          rx_clk0    703         yes        703
13          rx_clk1    703         yes        703
14, 15      clk_fab    942         no         942
=========== ========== =========== ========== ==========================

The ECO removed an even count from each chain it shortened, so every chain
keeps release 1.0's polarity. The chains hold 13,285 flops (13,593 in
release 1.0). To shift, hold test_mode and scan_en high and the four resets
asserted, give clk_a and clk_b a few cycles so that the core
mux enables clear, and shift on scan_clk at 200 MHz at most. test_mode puts
every clock root on scan_clk.

Hand-off views
==============

``make handoff`` writes the views from the routed layout. ``HANDOFF_LAYOUT``
names the layout (default ``build/queue/pnr/final.odb``, release 1.1's; release
1.0's is ``build/pnr/final.odb``) and ``HANDOFF_DIR`` the
folder (default ``build/handoff``). The GDS and the netlist are copied from
the folder of that layout. Every timed view is written in a session that has
one corner's libraries loaded, because with several corners loaded the fast
view takes the slow corner's delays. Parasitics are extracted from the routed
metal in each session with the kit's rules.

=============================== ============================================ ============== ==========
File                            Contents                                     SDC            Corner
=============================== ============================================ ============== ==========
materon_pcs.gds                 the tile's layout, merged with the kit's     none           none
                                cells
materon_pcs.lef                 abstract for the chip floorplan, signal pins none           none
                                on M4 at the east and west edges and on M5
                                and M7 at the north and south edges, supply
                                on M8 and M9
materon_pcs.v                   routed netlist, for chip simulation and      none           none
                                equivalence
materon_pcs_rate_a_CORNER.lib   timing model of the tile in rate A, with     rate_a without SS, TT, FF
                                the clock pin bounds below                   driving cell
materon_pcs_rate_b_CORNER.lib   timing model of the tile in rate B, with     rate_b without SS, TT, FF
                                the clock pin bounds below                   driving cell
materon_pcs_scan_shift\_        timing model of the tile in scan shift, with scan_shift     SS, TT, FF
CORNER.lib                      the clock pin bounds below (since release    without
                                1.0)                                         driving cell
materon_pcs_CORNER.spef         parasitics of the routed tile                none           SS, TT, FF
materon_pcs_MODE.sdc            the tile's constraints as timed after the    rate_a,        SS
                                tree, for rate_a, rate_b and scan_shift      rate_b,
                                                                             scan_shift
=============================== ============================================ ============== ==========

Each Liberty view is made in two steps. The router's timing-model writer
writes the model of one mode and corner into the ``sessions`` folder of
``HANDOFF_DIR``, and the same session writes a clock figures report from the
router's timer: each clock's period, the worst path between its registers for
each pair of launch and capture edges, the worst pulse width need of its
register pins in each phase, and the least slack of the cells' own minimum
periods. The full reports of those paths are kept beside it. A scan_shift
session at each corner does the same for scan_clk; release 1.0 did not hand
its model off, and since then it is handed off as the scan_shift view, with
its own figures as the source of its bounds. ``scripts/clock_bounds.py`` then writes the view with the bounds
of section Clock pin bounds. It stops when the model's figures are not the
timer's within 0.02 ps, when a report lacks a figure or has a line it cannot
read, and when a bound could not be met at the tile's own period. ``make
handoff-cases`` shows it stopping on a model whose clk_a minimum period is
the snapshot's 1206.5 ps (``tests/cases/bounds_*``).

The views are checked against the netlist before hand-off: every Liberty view
(nine since the scan_shift views joined) and the LEF must carry exactly the
netlist's 1,496 port bits, with the same directions.

The scan_shift view times the shift paths at the ports on scan_clk: each
scan_in bit has setup and hold arcs and each scan_out bit a clock-to-output
arc, and the pbus, ring and reset inputs are timed on scan_clk too, since
every register shifts on it. scan_en and test_mode carry no arc, as case
analysis holds them at 1. clk_a and clk_b remain clock pins with their
bounds, since the mux enables and their synchronizers stay on them in shift.

Using the timing views
----------------------

The Liberty views are written from the SDC without set_driving_cell, so that
the port driver is not counted into every arc and the chip sees the tile's
own hold margins. Each clock pin carries the tile's insertion as clock tree
path arcs (for clk_fab at SS, 172.4 ps early and 194.1 ps late), and the
clock-to-output and setup and hold arcs include that insertion. The top must
therefore be timed with propagated clocks. With ideal clocks the timer takes
the insertion back out, at its late value at launch and its early value at
capture, and every tile-to-tile slack then reads better by the spread between
the two (21.7 ps for clk_fab at SS).

Note the following limits of the views:

- Every memory in the tile has a typical view only, derated by 10% in the
  tile's constraints, so the views rest partly on typical figures. Timing
  figures that depend on the register files are estimates.
- Path exceptions given with -through or -to are left out of the model, so
  it can be tighter than the tile's own timing.
- The minimum period that the writer gives a clock pin is the least period
  of the paths between that clock's own registers, not a limit of the tile,
  and a figure above the period can come only from a path that misses setup
  in the writer's session. It was traced on the layout of run 17, the run
  of record, and the views carry other bounds in its place (section Clock pin bounds).
- ASAP7 has one set of extraction rules, so the three SPEF files hold the
  same parasitics under the names of the corners.
- The SDC files name the clk_fab port registers as reference pins at their
  mean arrival at SS.

Clock pin bounds
----------------

Every clock pin of each Liberty view carries a minimum period and a minimum
pulse width for the high and the low phase, which the chip's timing checks at
the pin (report_check_types -min_period -min_pulse_width). The minimum period
is the clock's period in the view's mode, as create_clock of the mode's
constraints gives it, so the check passes with no slack at the tile's own
period and fails at any shorter one. The tile is timed at that period alone,
and its port budgets, crossing bounds and reset bounds are absolute times set
from it. The rate modes clock nothing from scan_clk, so it carries its scan
shift period and the pulse widths of a scan_shift model of the same corner,
and it is marked as a clock pin.

========= ============ ============
Pin       Rate A (ps)  Rate B (ps)
========= ============ ============
clk_a     888.888      888.888
clk_b     1333.333     1333.333
clk_fab   833.333      833.333
rx_clk0   1204.819     2409.638
rx_clk1   1204.819     2409.638
scan_clk  5000.000     5000.000
========= ============ ============

A pulse width bound is the larger of two needs at the pin. The first is that
of the registers: the worst required pulse width of the clock's register pins
plus the part of the phase that the tile's tree takes, without the
reconvergence credit. The writer gives this need, and the timer's pulse width
checks in the same session give the same figure. The second applies to clk_a
and clk_b, whose mux enables are registered on the falling edge. The path
from the rising-edge synchronizer output (u_clocks/u_sync_a.sync_out[0] and
u_clocks/u_sync_b.sync_out[1]) to the enable flop (u_clocks/enable_a and
u_clocks/enable_b) needs a high phase of half the period less its setup
slack, and that slack includes the clock's whole setup uncertainty. The
writer counts this path only into the minimum period, as twice its need,
which holds for an exact 50% clock alone. The table gives the bounds of the
views at 0 ps of input transition. The views hold them as tables over the
transition, and the half-cycle need raises every entry that lies below it.

========= ======= ================ ================ ================
Pin       Phase   SS (ps)          TT (ps)          FF (ps)
========= ======= ================ ================ ================
clk_a     high    325.20           243.13           192.46
clk_a     low     99.03 (A),       68.63 (A),       54.57 (A),
                  59.49 (B)        38.17 (B)        27.58 (B)
clk_b     high    401.50           288.10           219.84
clk_b     low     59.61 (A),       38.28 (A),       27.70 (A),
                  95.55 (B)        66.20 (B)        52.63 (B)
clk_fab   high    83.93            59.13            44.59
clk_fab   low     93.97            68.67            56.74
rx_clk0   high    80.47            57.55            42.96
rx_clk0   low     75.43            50.30            37.86
rx_clk1   high    79.02            56.58            42.31
rx_clk1   low     75.60            51.17            38.19
scan_clk  high    122.47           89.57            70.03
scan_clk  low     120.83           78.29            60.43
========= ======= ================ ================ ================

The register files' Liberty gives rclk and wclk a min_period of 0.157 ns and
no minimum pulse width. The tightest of them, the MAC FIFO's files on
clk_fab, keeps 676.3 ps of slack in the timer's period check at SS, so the
files add no bound at the pin.

The chip's pulse width check takes the rise and fall delays of its own
distribution on the waveform of its clock, but it sees neither the
duty-cycle error of the clock source nor its jitter. The chip must check by
hand that these, added to the distortion of its own distribution, stay
within what the bounds leave of half the period. At SS that is 119.2 ps of
clk_a's high phase and 265.2 ps of clk_b's, and every other phase leaves more
than 320 ps. A view holds bounds at the pin only, so it cannot carry the
phases at the registers. The duty-cycle STA (section Duty cycle of the core
clock) takes the source as exactly 50% and gives a shortest phase of
422.1 ps in rate A and 642.1 ps in rate B at the core registers at SS. Any
duty-cycle error at the pin shortens those phases by the same amount, and
the core registers need no more of them than their own pulse widths, which
the first need above includes.

The writer's own figures were traced on the layout of run 17, the run of
record (commit 383a35e, the same file as run 16's layout). Its
minimum period of a clock is what report_clock_min_period of the router's
timer gives in the same session: the period less the worst setup slack of a
path between two registers of that clock on the same edge, or less twice the
slack of a half-cycle path, with the setup uncertainty and derates of the
SDC and without paths to or from ports. Of the figures at 0 ps and at the
pin's largest input transition (319.7 ps) it takes the larger. In every view
its figure is the timer's, which keeps every exception of the SDC, so the
exceptions that the model leaves out do not enter it, and the cells' own
minimum periods do not enter it either. It gives scan_clk neither bound and
does not mark it as a clock pin. The paths behind the SS figures are:

===== ======== ============ ============================================ ==========
Rate  Pin      Writer (ps)  Path                                         Slack (ps)
===== ======== ============ ============================================ ==========
A     clk_a    851.254      u_chien.evaluator[8][8] to                   37.634
                            u_chien.eval_numerator[8][9]
A     clk_b    803.003      u_clocks/u_sync_b.sync_out[1] to             265.165
                            u_clocks/enable_b, half cycle
A, B  clk_fab  645.317      u_ring.reply_word1 to                        188.018
                            u_ring.ring_out_data[13]
A     rx_clk0  880.526      u_lane0.rx_data_q[4] to                      324.293
                            u_lane0.g_lane[0].u_lock.use_offset[2]
A     rx_clk1  880.883      u_lane1.g_lane[1].u_lock.history1[12] to     323.937
                            u_lane1.g_lane[1].u_lock.use_offset[3]
B     clk_a    650.404      u_clocks/u_sync_a.sync_out[0] to             119.242
                            u_clocks/enable_a, half cycle
B     clk_b    864.587      u_chien.evaluator[8][8] to                   468.746
                            u_chien.eval_numerator[8][9]
===== ======== ============ ============================================ ==========

In rate B the rx figures are those of rate A plus the 36.145 ps by which
the rx setup uncertainty grows (916.671 and 917.028 ps). The TT and FF views follow the same kind of paths
with more slack, down to 346.7 ps for clk_fab at FF. The snapshot's SS views,
written from a layout of the run 11 flow, gave clk_a 1206.5 ps and clk_fab
967.2 ps. By the rule above such figures need a path between the clock's
registers that misses setup in the writer's session by 317.6 and 133.9 ps,
or by half that on a half-cycle path. That layout was not timed again, so
those paths are not named, and the view step now stops on such a figure.

Load test of the views
======================

``make load-test`` loads the views as a top level would and times two tiles
abutted north to south. It runs ``scripts/top_load_test.tcl`` in the router
once for each rate at SS and FF, with one Liberty view loaded in each
session. The script reads the kit's technology LEF and the tile's LEF, places
the upper tile 218.16 um above the lower one, and requires each of the 594
joined pin pairs (pbus_out to pbus_in, ring_out_* to ring_in_*) to meet on
one layer at the shared edge. It then joins both tiles' clk_fab pins to one
top-level clk_fab port with no wire, propagates the clock, and times every
path from the upper tile into the lower tile's pbus_in and ring_in_* pins
with the tile's clk_fab uncertainty (25 ps setup, 8 ps hold). The data nets
have no wire, only the lower tile's pin load, so the slack is what the wire
between the tiles and the clk_fab skew between them may take.

The script also creates every clock of the hand-off SDC of its mode at its
period, and scan_clk at its period in the scan_shift SDC, each on a top-level
port wired to both tiles. Every clock pin of the view, that is every pin
marked as a clock and every port that those SDCs clock, must carry a minimum
period and a pulse width for both phases, and the timer's period and pulse
width checks at those pins of both tiles must pass. The check report is read
line by line, and a line that the script cannot read, a missing check or an
empty report fails.

The script fails when a view does not load, a joined pair does not meet, a
lower tile input has no path from the upper tile, a slack is negative, or a
clock pin lacks a bound or fails it, and ``make load-test-cases`` shows each
of these on a spoiled LEF or Liberty view of ``tests/cases/load_*``, the last
on a view without clk_b's minimum period.

Since release 1.0 the test also runs in scan_shift at SS and FF on the
scan_shift views. The two tiles then form a chain: a top net joins each
scan_out bit of the upper tile to the scan_in bit of the same chain of the
lower tile, and every path into the lower tile's 16 scan_in pins must start
at the upper tile and meet setup and hold on scan_clk, with its scan_shift
uncertainty (150 ps setup, 8 ps hold); the scan pins lie on the east edge,
so no abutment is asked of them. A chip that chains the tiles in another
order joins other bits, over the same kind of arcs. ``make
load-test-cases`` shows it failing on a scan_shift view whose scan_in bit 7
has no setup arc and on one whose scan_out bit 3 is slow
(``tests/cases/load_scan_*``). On the views of run 18's layout, with the
rate views byte for byte those of run 18 and their reports unchanged:

====== ================ ===============
Corner scan setup (ps)  scan hold (ps)
====== ================ ===============
SS     4185.6           246.6
FF     4537.5           112.9
====== ================ ===============

Hold binds at FF: scan_clk may reach the lower tile at most 112.9 ps after
the upper one, before any wire between them, which only adds to hold slack.

In a clean clone of commit b51cdab with its own build folder, ``make handoff
handoff-cases load-test load-test-cases rate-switch-test rate-switch-cases
rate-switch-timed-cases`` rebuilt the layout (final DEF equal to run 18's)
and passed in 17 min 9 s, with these figures. The 15 view files of release
1.0 came out byte for byte those of run 18, beside the three new scan_shift
views.

On the views of run 16 (``make handoff load-test`` on the routed layout of
commit ddce3f9) every pair met, on M5 and M7, and the worst tile-to-tile
slacks read:

====== ====== ================ =============== ================ ===============
Rate   Corner pbus setup (ps)  pbus hold (ps)  ring setup (ps)  ring hold (ps)
====== ====== ================ =============== ================ ===============
A      SS     441.2            160.8           449.9            183.4
A      FF     631.3            69.5            635.6            77.3
B      SS     441.2            160.8           449.9            183.4
B      FF     631.3            69.5            635.6            77.3
====== ====== ================ =============== ================ ===============

The rate does not change the clk_fab paths. Setup leaves far more than the
36.7 ps that the budgets leave for the wire, since the tile's own paths to
and from its ports take much less than their budgets. Hold binds at FF: the
lower tile's clk_fab pin may see the edge at most 69.5 ps after the upper
tile's, less the 4 to 6 ps that flat timing of the top reads worse than the
tile alone (the specification, section Clocks and modes). A wire between the
tiles only adds to hold slack. The test shows that the views load and that
the budgets compose with these views. It is no chip: it has no clock tree, no
wire and no other tile's view.

The views of run 17's layout (``make handoff load-test`` with the clock
pin bounds, after the run) give the same slacks, and so do those of run 18,
the release run, which are the same files byte for byte. Their clock pins pass
every check, the period checks with no slack since each bound is the period,
and the least pulse width slack of each pin, of its two phases and both
tiles, reads:

========= ============ ============ ============ ============
Pin       A, SS (ps)   A, FF (ps)   B, SS (ps)   B, FF (ps)
========= ============ ============ ============ ============
clk_a     119.242      251.982      119.242      251.982
clk_b     265.164      446.831      265.164      446.831
clk_fab   322.697      359.927      322.697      359.927
rx_clk0   521.939      559.449      1124.349     1161.859
rx_clk1   523.389      560.099      1125.799     1162.509
scan_clk  2377.530     2429.970     2377.530     2429.970
========= ============ ============ ============ ============

The writer's views as they were, without these bounds, fail the test at
every rate and corner, since scan_clk is no clock pin there and has neither
bound.

Rate-switch test
================

``make rate-switch-test`` runs the clock switch checks that a chip's test
program can repeat. It takes the routed netlist from ``RATE_SWITCH_NETLIST``
and the layout for timing from ``HANDOFF_LAYOUT``, and writes its logs into
``RATE_SWITCH_DIR`` and ``HANDOFF_DIR``.

=========================== ====================================================
Target                      What it runs
=========================== ====================================================
rate-switch                 the u_clocks bench on the RTL of u_clocks
rate-switch-netlist         the u_clocks bench on the routed netlist
rate-switch-top             the top-level testbench's rate_switch run (50
                            switches between rate A and rate B through the
                            ring) on the RTL and on the routed netlist
rate-switch-timed           the timed u_clocks bench: 78 switches on the routed
                            netlist with the layout's delays at SS and FF, the
                            select changed within 30 ps of a synchronizer's
                            clock edge
duty-cycle                  the core clock's rise and fall latencies, duty cycle
                            and shortest phases by STA, both rates, SS, TT, FF
=========================== ====================================================

The u_clocks bench switches the core clock 50 times with both sources free
running, clk_b 0.07% slow of its period so that the sources drift through
every phase, and fails on any core clock phase under 443.5 ps, on a switch
that does not happen, on a period that is not the selected source's, and on
a stop longer than three cycles of each source. It also checks that
test_mode puts every clock root on scan_clk.

On the routed netlist the bench runs on the whole flat tile. The netlist is
first copied with every cell flavour mapped to the kit's RVT model and with a
50 ps clock-to-output delay on each flop, so that clock buffers, which have
no delay in the simulator, cannot race a register. ``scripts/clocks_wrapper.py``
then writes a ``pcs_clocks`` module that instantiates the tile with its
other inputs idle and takes the unit's outputs from its cells: the clock
roots at the outputs of u_clocks' root gates, b_selected at the enable_b
flop, and the resets at the last flops of the reset synchronizers. select_b
has no port, so the wrapper forces it at the inputs of the three
synchronizer flops that carry it in u_clocks. The top-level run reaches the
same flops through the ring and the CONTROL register. ``make
rate-switch-cases`` requires the netlist bench to fail on a netlist whose
enable flops take the rising edge (``tests/cases/rate_switch_*``).

On the routed netlist and layout of run 18 every part passed, with the
results of the table. The times are those of run 16 on the same layout; the
whole target took 3 min 8 s in run 18.

=========================== ======================================== ==========
Target                      Result                                   Time (s)
=========================== ======================================== ==========
rate-switch                 pass on the RTL, longest stop 3.878 ns   0.3
rate-switch-netlist         pass on the netlist, longest stop        14.5
                            4.013 ns
rate-switch-top             pass on the RTL (140,826 checks) and on  n/a
                            the netlist (140,199 checks)
duty-cycle                  six sessions, figures above              n/a
rate-switch-cases           rising-edge enables caught, core_clk     n/a
                            high phase of 0.050 ns
rate-switch-timed           pass at SS and FF (section Timed         n/a
                            rate-switch bench)
=========================== ======================================== ==========

The timed bench was added after release 1.0 and run on the same layout: in
a clean clone of commit b8e1f30, ``make rate-switch-test
rate-switch-timed-cases rate-switch-cases`` rebuilt the layout (its final
DEF equal to run 18's) and passed in 12 min 53 s.

The simulations above run without delays. They show that the mux switches
without a short phase and that the interlock holds on the netlist as laid
out, but no real phase: every core clock phase in them is a phase of its
source. The physical phases come from the duty cycle by STA, which in turn
takes the sources as exactly 50% and knows nothing of the chip's own clock
distribution.

Timed rate-switch bench
-----------------------

``make rate-switch-timed`` runs the clock switch with the delays of the
layout, added after release 1.0. For each of SS and FF the router's timer
reads the routed layout and its SPEF and writes a delay file
(``scripts/timed_sdf.tcl``), with the inputs driven as the mode constraints
drive them and no clocks or case analysis, so that every arc of u_clocks
keeps a delay in either rate. ``scripts/timed_copy.py`` copies the netlist
with every cell on the kit's RVT model and the delay file with the cell
types to match, and writes the list of watched clock pins. It leaves out the
timing checks of the 65 synchronizer first stages of the tile, whose inputs
change at any time by design, and the reset release checks of the 14 flops
of u_clocks' reset synchronizers, so that a sampled edge there resolves to
the old or the new value instead of an unknown; every other timing check of
the delay file stays. The simulator annotates the whole flat tile, at SS
with the delay file's late column and at FF with its early column.

The bench (``tb/unit/pcs_clocks_timed_tb.sv``) drives the sources as the
u_clocks bench does and makes 78 switches. Before each, it waits for an edge
at the clock pin of one of the three select synchronizers (on clk_a, clk_b
and the core clock, in turn) and changes select_b one period later, offset by
-30 to +30 ps in 5 ps steps, so that every synchronizer sees each offset. It
watches every phase of the core clock at the mux output and at 64 of the 7,497
core clock leaves that the mux output reaches through buffers and inverters
(every 117th by name), and fails:

- when a high or low phase at a watched pin is more than 2 ps shorter than
  the shortest phase of the same kind that the steady clocks give at that
  pin (measured over 20 ns of steady rate A, twice, and of steady rate B);
- when a watched pin goes unknown after reset, a switch does not happen
  within 40 ns, or the period after a switch is not the selected source's;
- when any timing check of the tile reports a violation after the reset
  release (``tools/timed_report.py`` reads the simulator's report), or the
  delay file was not applied to every cell.

On the routed layout of run 18 both corners passed:

====== ================================= ============= ========== ===========
Corner Steady phases at the mux output,  Least margin  Violations Violations
       ps (clk_a high/low, clk_b         of a phase    after      before
       high/low)                         over the      reset      reset
                                         steady ones
====== ================================= ============= ========== ===========
SS     437.0 / 451.0, 657.0 / 677.0      0.0 ps        0          3,014
FF     442.0 / 446.0, 663.0 / 671.0      0.0 ps        0          0
====== ================================= ============= ========== ===========

No switch made a phase at the mux output or at any watched leaf shorter than
the steady clocks make there. The violations before the reset release all
lie in the first 615 ps, while the netlist leaves its unknown start state.
The late column at SS keeps at each pin the slowest transition over every
arc into it, so the enable's slow edge at the output of the clk_a NAND also
times its clock edge: the root NAND's rise reads 23.5 ps in the delay file
against 18.3 ps in the rate A timing, where case analysis holds the enables.
The mux output's steady clk_a high phase is therefore 437.0 ps here against
442.3 ps by the duty cycle STA; the bench compares each phase only with the
steady phases of the same run. ``make rate-switch-timed-cases`` requires the
report to fail on a netlist whose enable flops take the rising edge (a high
phase of 218 ps at a leaf against 258 ps steady), on a delay file that puts
a 600 ps setup limit on the clk_a enable flop (a setup violation at
84,997 ps) and on a delay file with one cell renamed (``tests/cases/timed_*``).

The bench does not show what the simulator swallows: a pulse shorter than a
cell's delay is lost in that cell, as the delays act inertially, and a
synchronizer that samples its input on the edge takes the old or the new
value at once, with none of the settling time that the second flop is there
to give. The sources are ideal, with exactly 50% duty cycle and no jitter.
