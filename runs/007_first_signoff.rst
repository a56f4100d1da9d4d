=================================
Run 7: first whole sign-off run
=================================

Run 7 took the RTL of commit f038205, without clock gates, through the clock
tree, routing, fill and the GDS merge with the flow of commit 10d5b65, and ran
``signoff run signoff/materon_pcs.toml -j 4`` on it. The run took 12,457 s.
Run 8 repeated the layout on the clock-gated RTL with the flow of commit
bd76e04 and was judged by the project's own checks only.

Routing
=======

The first detailed route of run 7 left 3,328 markers, nearly all on M4 at the
pin edges of the register files. The router reached each pin with a via up to
M5 inside the macro edge and ran M5 along the edge, into the neighbouring
pins, and its M4 patches reached the macros' own supply bars 48 nm inside the
edge::

    violation type: Short
        srcs: net:_014110_ net:VSS
        bbox = (92.1180, 101.6160) - (92.1370, 101.6400) on Layer M4

An M5 blockage along each pin edge (0.6 um outside, 0.3 um inside) left 2
markers, both M4 spacing between the stacked MAC FIFO macros, whose height is
off the track grid. A gap of at least 72 nm in that stack cleared them.
Global routing has no overflow, and detailed routing ends with no marker in
run 7 and run 8.

Sign-off of run 7
=================

======================== ============================================ ==========================
Check                    Result                                       Cause
======================== ============================================ ==========================
bench, gatesim, mutants  pass (28 of 30, 20 of 20)
equiv, rtl, structure    pass
drc, lvs, routing        pass, 0 markers beyond the stock ones
placement, grid, macros  pass
power                    144.1 mW (93.0 mW of it the 11 macros)
setup, rate_a            +46.4 ps at SS
setup, rate_b            +88.9 ps at SS
hold, rate_a and rate_b  +4.9 ps at FF, +18.0 ps at SS
clocks                   pass: latency 324.5 ps, skew 63.8 ps with OCV,
                         port registers within 7.0 ps
crossings                fail: 463 crossings without an entry          entries written since
hold, scan_shift         fail: -36.7 ps at FF, 91 endpoints            no hold repair in shift
electrical, slew         fail: 7 pins, 0.455 ns against 0.32          constant net not repaired
electrical, port buffers fail: 32 ring_in ports                        not mended
ir                       fail: 7.44% VDD, 6.52% VSS                    macro feed
record                   fail: no runs/signoff.csv row                 not run with --record
======================== ============================================ ==========================

The scan shift misses lie on paths between domains, for example
``u_lane_fifo0.wr_gray[1]`` to ``u_lane_fifo0.u_wr_gray_sync.stage1[1]``. In
shift every domain runs on scan_clk, and the rx tree (141 ps) meets the core
tree (214 ps at FF) there. A flow stage now repairs hold with the scan_shift
constraints after global routing. In run 8 it found 132 endpoints and added
724 buffers, and the estimate then read +8.8 ps.

The slew misses are on the select net that ``~test_mode`` drives across the
die to the three root muxes. Case analysis holds it constant in every mode
that the flow reads, so repair passed it by. The tree stage now repairs such
nets with the case analysis of test_mode and scan_en lifted.

The drop peaks at ``u_mac_fifo.u_regfile1``, 52.1 mV on VDD. Each register file
is counted at 2.5 mW and is fed only through the macro grid's M5 bars from the
M9 pins. No change has been tried yet.

Run 8, clock-gated RTL
======================

The 13 clock gates first pushed the core tree to 352 ps by the tree builder's
estimate. The builder had also balanced the mux's own flops and first gates
against the core registers, which put two buffers on each port net. These now
take their clock from the port net, and the tree uses SLVT buffers. Figures of
``make clock-check`` on the routed layout, extracted, without derates:

=========================== ======== ======== ======
Figure                      rate_a   rate_b   Limit
=========================== ======== ======== ======
Core insertion, SS          277.2    n/a      350
Core skew, SS               16.0              80
clk_fab insertion, SS       193.9             350
clk_fab port registers      4.1               30
Core root logic, SS         85.6     94.6     80
Core tree below the mux     191.6             270
=========================== ======== ======== ======

The core root logic misses its budget, because the mux gates stand about
130 um from the clk_a pin. Placing them beside the pins shortened the root
but lengthened the tree by the flow's estimate, and was taken back untried in
routing. The scan shift simulation passes on the routed netlist (16 chains,
1,006 bits each), the SLVT share is 7.49%, and utilization is 47.95% at the
floorplan and 51.06% routed. No whole sign-off run has been made on run 8.
