=====================
Unit interfaces
=====================

This is the internal interface between the units of ``materon_pcs``. Every
reset below is active high, synchronous and already synchronized into the
domain of the unit that takes it (u_clocks makes them). Per-lane arrays are
packed, lane 0 in the low bits. S = 12, B = 46 and BEAT_W = 120 come from
``pcs_pkg``. "Static" signals come from the configuration registers and change
only while the port is quiesced and the core is idle.

Clocks and resets (u_clocks, pcs_clocks)
========================================

================== ===== ==================================================
Signal             Dir   Meaning
================== ===== ==================================================
clk_a, clk_b       in    core clock sources
clk_fab, scan_clk  in    fabric clock, scan clock
rx_clk0, rx_clk1   in    SerDes clocks
test_mode          in    1 puts every output clock on scan_clk
select_b           in    from CONTROL (clk_fab domain): 1 selects clk_b
rst_core_n         in    pins, asynchronous
rst_fab_n          in
rst_rx0_n          in
rst_rx1_n          in
core_clk           out   glitch-free mux output, test mux folded in
fab_clk            out   clk_fab after its test mux
rx0_clk, rx1_clk   out   rx clocks after their test muxes
b_selected         out   mux state, 1 while clk_b is the enabled source (core_clk
                         domain is not implied, treat as asynchronous)
core_rst           out   core domain: rst_core_n or rst_fab_n, held until the
                         mux has settled on the source that select_b asks for
core_lane_rst[1:0] out   core domain: rst_rxN_n or rst_core_n or rst_fab_n
rx_rst[1:0]        out   rxN domain: rst_rxN_n or rst_core_n or rst_fab_n,
                         for the write sides of the lane FIFOs
lane_rst[1:0]      out   rxN domain: rst_rxN_n or rst_fab_n, for u_laneN
fab_rst            out   fab domain: rst_fab_n
fab_core_rst       out   fab domain: rst_core_n or rst_fab_n
================== ===== ==================================================

Lane receive (pcs_lane_rx, u_lane0 and u_lane1), rx clock
=========================================================

====================== ===== ===============================================
Signal                 Dir   Meaning
====================== ===== ===============================================
clk, rst               in    rxN_clk, lane_rst[N]
fifo_rst               in    rx_rst[N], the reset of the FIFOs' write sides
rx_data[63:0]          in    port word
rx_valid               in
two_lane               in    static, port_mode is 2x50G
marker_period[10:0]    in    static, MARKER_PERIOD
fifo_wr_en[1:0]        out   physical lane 2N+i writes a word
fifo_wr_data[127:0]    out   64 bits a lane
fifo_wr_ptr[15:0]      in    8 bits a lane, pointer of the next write
locked[1:0]            out   1 while the physical lane is LOCKED
marker_toggle[1:0]     out   flips once for each marker report
marker_ptr[15:0]       out   8 bits a lane, pointer of the marker word, held
marker_lane[3:0]       out   2 bits a lane, logical lane number, held
marker_seq[15:0]       out   8 bits a lane, sequence number, held
====================== ===== ===============================================

The held fields change only in the cycle in which the toggle flips and stay
until the next report, at least 85 lane words later. A marker word written
while fifo_rst is asserted is not reported, because the FIFO does not take
it.

Lane FIFO (pcs_lane_fifo, u_lane_fifo0 to 3)
============================================

================== ===== ====================================================
Signal             Dir   Meaning
================== ===== ====================================================
wr_clk, wr_rst     in    rx clock of the lane, rx_rst of its SerDes lane
wr_en              in
wr_data[63:0]      in
wr_ptr[7:0]        out   binary pointer of the next write
rd_clk, rd_rst     in    core_clk, core_lane_rst of its SerDes lane
rd_load            in    load the read pointer
rd_load_ptr[7:0]   in
rd_en              in    read the word at the read pointer and advance it
rd_data[63:0]      out   valid two cycles after rd_en
rd_fill[7:0]       out   synchronized write pointer minus read pointer
================== ===== ====================================================

Deskew (pcs_deskew), core clock
===============================

==================== ===== ====================================================
Signal               Dir   Meaning
==================== ===== ====================================================
clk, rst             in    core_clk, core_rst
lane_rst[1:0]        in    core_lane_rst
port_mode[1:0]       in    static
marker_period[10:0]  in    static
quiesce              in    synchronized CONTROL.quiesce
locked[3:0]          in    raw from both lane units (asynchronous)
marker_toggle[3:0]   in    raw, asynchronous
marker_ptr[31:0]     in    held, qualified by the toggle
marker_lane[7:0]     in    held
marker_seq[31:0]     in    held
fifo_rd_load[3:0]    out
fifo_rd_load_ptr     out   [31:0], 8 bits a lane
fifo_rd_en[3:0]      out
fifo_rd_data[255:0]  in
fifo_rd_fill[31:0]   in
beat_valid           out   one beat this cycle
beat_data[119:0]     out
beat_first           out   first beat of a codeword
beat_last            out   last beat (beat 45)
beat_subport         out
beat_marker          out   with beat_first: marker codeword
beat_start           out   with beat_first: first codeword after a start
beat_abort           out   with beat_last: the codeword was aborted
decoder_ready[1:0]   in    a sub-port may start a codeword this cycle
result_valid         in    one codeword's decoding result
result_subport       in
result_uncorrectable in
aligned[1:0]         out   sub-port group running
idle                 out   no codeword in progress and every group stopped
==================== ===== ====================================================

In 1x100G and 1x50G only sub-port 0 is used. A codeword, once started, gets
all 46 beats, with gaps allowed between them. The synchronizers of
marker_toggle and their last stage (toggle_seen) are not cleared by rst or
lane_rst, because a lane unit keeps its toggle through a core reset, and a
receiving side cleared alone would see a report that never came.

Syndrome (pcs_syndrome), core clock
===================================

Takes the beat stream, writes the codeword buffer and holds the one-entry
syndrome queue.

====================== ===== ==================================================
Signal                 Dir   Meaning
====================== ===== ==================================================
clk, rst               in
scan_en                in    top pin, holds the queue's clock gate open
two_lane               in    static
beat_*                 in    from the deskew
decoder_ready[1:0]     out
buffer_wr_en           out
buffer_wr_addr[7:0]    out
buffer_wr_data[127:0]  out   beat in bits 119:0, bits 127:120 zero
buffer_release         in    a correction read issues beat 0, its segment is free
buffer_release_subport in    not used, segments come back in order
queue_valid            out   the syndrome queue's entry is full
queue_syndromes[299:0] out   S_j in bits 10j+9:10j
queue_subport          out
queue_marker           out
queue_start            out
queue_abort            out
queue_base[7:0]        out   buffer address of beat 0, 46 times the segment
queue_pop              in
busy                   out   a codeword in progress or queued
====================== ===== ==================================================

Key-equation solver (pcs_kes), core clock
=========================================

==================== ===== ====================================================
Signal               Dir   Meaning
==================== ===== ====================================================
clk, rst             in
scan_en              in    top pin, holds the solver's clock gates open
queue_*              in    from the syndrome queue, queue_pop out
result_valid         out   Lambda and Omega of one codeword, held until taken
result_lambda[159:0] out   Lambda_i in bits 10i+9:10i, i = 0 to 15
result_omega[149:0]  out   Omega_i, i = 0 to 14
result_length[4:0]   out   register length L
result_subport       out
result_marker        out
result_start         out
result_abort         out
result_base[7:0]     out
result_take          in    the search takes the result this cycle
busy                 out
==================== ===== ====================================================

The syndrome polynomial is S(x) = S_0 + S_1 x + ... + S_29 x^29. Lambda(x)
has its roots at X^-1 for the error locations X = alpha^(543-k) of symbols
c_k. Omega(x) is Lambda(x) S(x) modulo x^30, truncated to 15 coefficients.
Lambda and Omega may carry a common nonzero scale factor. With x = X^-1 the
error value is Omega(x) / Lambda_odd(x), where Lambda_odd(x) is the sum of the
odd terms Lambda_i x^i, which is Forney's formula for a first root of
alpha^0. A solver whose own evaluator differs (the RiBM high-order evaluator,
for example) converts it before its output.

Search and correction (pcs_chien, pcs_correct), core clock
==========================================================

pcs_chien takes the solver result, runs the search and the divider and fills
the three error lists. pcs_correct reads the codeword buffer and the lists and
delivers corrected beats. The interface between the two is internal to the
pair.

======================== ===== ================================================
Signal                   Dir   Meaning
======================== ===== ================================================
clk, rst                 in
two_lane                 in    static, for the lane of each symbol error
result_* of pcs_kes      in    result_take out
buffer_rd_en             out
buffer_rd_addr[7:0]      out
buffer_rd_data[127:0]    in    three cycles after buffer_rd_en
buffer_release           out   to the syndrome unit, with the read of beat 0
buffer_release_subport   out
out_valid                out   one corrected beat
out_data[119:0]          out
out_first, out_last      out
out_subport              out
out_marker               out   held for the whole codeword
out_start                out   held for the whole codeword
out_uncorrectable        out   held for the whole codeword
result_valid             out   to the deskew and counters, one cycle a codeword
result_subport           out
result_uncorrectable     out
result_corrected         out   at least one symbol corrected
result_lane_errors[19:0] out   5 bits a logical lane, corrected symbols
busy                     out
======================== ===== ================================================

Codeword buffer (pcs_codeword_buffer), core clock
=================================================

wr_en, wr_addr[7:0], wr_data[127:0], rd_en, rd_addr[7:0], rd_data[127:0]
(three cycles after rd_en: pin, macro and output registers). Addresses 0 to
127 are the first macro pair, 128 to
255 the second.

Transcode (pcs_transcode), core clock
=====================================

======================= ===== ================================================
Signal                  Dir   Meaning
======================= ===== ================================================
clk, rst                in
in_*                    in    the out_* beats of pcs_correct
block_valid             out   two blocks this cycle
block0[65:0], block1    out   in line order
block_subport           out
busy                    out
======================= ===== ================================================

MAC FIFO (pcs_mac_fifo)
=======================

wr_clk (core_clk), wr_rst (core_rst), wr_en, wr_data[132:0] as {subport,
block1, block0}; rd_clk (fab_clk), rd_rst (fab_core_rst); outputs mac_valid,
mac_block0, mac_block1 and mac_subport from registers at the port. rd_rst
clears mac_valid and mac_subport in the same edge.

Counters (pcs_counters), core clock
===================================

clk, rst, scan_en (the top pin, which holds the counter and mirror clock gates
open); result_* of pcs_correct; copy_request (toggle from the ring node,
asynchronous); copy_ack (toggle out); copy_data[255:0] (held from the flip of
copy_ack until the next request), counter i in bits 32i+31:32i in register map
order (CORRECTED0 first).

Ring node (pcs_ring), fabric clock
==================================

clk (fab_clk), rst (fab_rst), core_rst (fab_core_rst); the ring ports;
outputs quiesce, port_mode[1:0], marker_period[10:0]; status inputs locked[3:0]
(asynchronous), aligned[1:0] (asynchronous), core_idle (asynchronous),
b_selected (asynchronous); copy_request out, copy_ack and copy_data in.

Clock gate (pcs_clock_gate)
===========================

clk, enable, test_enable and gated_clk, the CLK, ENA, SE and GCLK pins of
ICGx1_ASAP7_75t_R. gated_clk pulses with clk in a cycle whose rising edge
finds enable or test_enable high, and stays low otherwise. Every instance
takes scan_en as test_enable.

Feedthrough (pcs_feedthrough), fabric clock
===========================================

clk, pbus_in[575:0], pbus_out[575:0].
