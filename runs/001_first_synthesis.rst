=======================
Run 1, first synthesis
=======================

The whole RTL was synthesized at SS with the rate A constraints, registers
kept and flops restricted to those with a scan twin.

Result
======

============== ================== ========================================
Clock          Worst slack (ps)   Worst path
============== ================== ========================================
clk_a          -706               u_ring.port_mode to u_deskew.beat_data
rx_clk0, 1     -171, -176         pcs_lane_lock match_q to low_chunk
clk_fab        -105               u_ring stage2_valid to reply_data
clk_b          +487               mux flops only
============== ================== ========================================

The netlist held 90,226 cells and 12,991 registers. By unit, in a build that
kept the units apart: u_kes 27,917, u_chien 19,778, u_syndrome 11,204,
u_deskew 6,317, each u_lane 2,968, u_transcode 4,800, u_correct 3,661,
u_feedthrough 2,304, u_counters 2,022, u_ring 1,387, u_mac_fifo 1,144. About
18,200 cells are inverters, most of them because the DFFHQN flops have only
an inverted output and registers keep their polarity.

Cause and fix
=============

The static configuration (port_mode, marker_period) ran from the ring node's
registers into the deskew gearbox without a register in the core domain, so
the whole gearbox path was held to the crossing bound of 833 ps. Each domain
now takes a plain copy of the configuration, and its paths start at that
register. The deskew read decision, the lane lock's offset select and the
ring node's header decode were pipelined. Run 3 shows every clock positive.

Cell count against the estimate
===============================

The specification estimates about 50,000 placed instances and lets
SYMBOLS_PER_CYCLE (S) size the syndrome and search stages between 10 and 16.
A trial synthesis with S = 10, everything else equal, gave 85,927 cells
against 90,226 at S = 12. The solver alone is 28,000 cells at any S, because
each of its 46 processing elements holds two general GF(2^10) multipliers.
No S in the accepted range comes near the estimate. S stays 12 for now (see
the README for the open item).
