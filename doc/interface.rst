===================================
Materon-PCS interface description
===================================

The tile has one flat level, ``materon_pcs``. Every input is driven by
BUFx4_ASAP7_75t_R and every output is loaded with 10 fF. Budgets other than
the west count from the mean clock arrival at the port registers, and the
minimum input and output delays are 0.

Ports
=====

========================= ===== ========= ======== =============================================
Port                      Dir   Clock     Edge     Function
========================= ===== ========= ======== =============================================
rx_clk0                   in              west     SerDes lane 0 clock, 830 MHz (A), 415 MHz (B)
rx0_data[63:0]            in    rx_clk0   west     SerDes lane 0 word, bit 0 first in time
rx0_valid                 in    rx_clk0   west     rx0_data holds a word
rst_rx0_n                 in    async     west     lane 0 reset, active low
rx_clk1                   in              west     SerDes lane 1 clock
rx1_data[63:0]            in    rx_clk1   west     SerDes lane 1 word
rx1_valid                 in    rx_clk1   west     rx1_data holds a word
rst_rx1_n                 in    async     west     lane 1 reset, active low
clk_a                     in              east     core clock in rate A, 1.125 GHz
clk_b                     in              east     core clock in rate B, 750 MHz
clk_fab                   in              east     fabric clock, 1.2 GHz
scan_clk                  in              east     scan shift clock, 200 MHz
rst_core_n                in    async     east     core reset, active low
rst_fab_n                 in    async     east     fabric reset, active low
test_mode                 in    static    east     1 puts every clock on scan_clk
scan_en                   in    scan_clk  east     1 shifts the scan chains
scan_in[15:0]             in    scan_clk  east     scan chain inputs
scan_out[15:0]            out   scan_clk  east     scan chain outputs
mac_block0[65:0]          out   clk_fab   east     first 66b block, sync header in bits 1:0
mac_block1[65:0]          out   clk_fab   east     second 66b block
mac_subport               out   clk_fab   east     sub-port of both blocks
mac_valid                 out   clk_fab   east     both blocks are valid
pbus_in[575:0]            in    clk_fab   north    packet-buffer bus from the tile above
pbus_out[575:0]           out   clk_fab   south    pbus_in two cycles later
ring_in_data[15:0]        in    clk_fab   north    management ring word
ring_in_sop               in    clk_fab   north    first word of a packet
ring_in_valid             in    clk_fab   north    the ring word is valid
ring_out_data[15:0]       out   clk_fab   south    ring word to the next tile
ring_out_sop              out   clk_fab   south    first word of a packet
ring_out_valid            out   clk_fab   south    the ring word is valid
========================= ===== ========= ======== =============================================

=============== =========================================================
Ports           Timing budget
=============== =========================================================
rx0_*, rx1_*    input 45% of the rx period, against the rx_clk pin
mac_*           output 330 ps
pbus_in         input 450 ps
pbus_out        output 420 ps
ring_in_*       input 375 ps
ring_out_*      output 375 ps
=============== =========================================================

rx_valid may be low in any cycle. A word with rx_valid low is ignored. mac_valid
is high for exactly the cycles in which the MAC FIFO is read, and both blocks
then belong to the sub-port that mac_subport gives (always 0 outside 2x50G).
mac_subport is 0 while mac_valid is low.
The blocks of each sub-port leave in line order. In 2x50G the order between
the two sub-ports is the order in which their codewords finish decoding.

pbus_out equals pbus_in two clk_fab cycles earlier, in every cycle and in
every reset. scan_out is driven by the scan chains, which exist only in the
netlist after scan insertion, and the RTL ties it low.

Latency
-------

The latency of a codeword runs from the rx_clk edge that samples the SerDes
word carrying its last bit, on the lane that finishes last, to the clk_fab
edge that samples mac_valid with its first two blocks. Without a backlog the
decoder takes a fixed number of core cycles, so the latency follows the core
clock. The bounds hold while the decoder has no backlog and rx_valid stays
high, and the bench checks them for every codeword that it decodes in the
runs named below.

============= =================== ================ ==============================
Configuration Bound (core cycles) Bound (ns)       Measured (ns), bench run
============= =================== ================ ==============================
1x100G        112 to 130          99.6 to 115.6    100.7 to 112.0, workload
2x50G         112 to 176          99.6 to 156.4    101.0 to 153.1, split
1x50G         112 to 130          149.3 to 173.3   150.8 to 168.1, rate_b
============= =================== ================ ==============================

A marker codeword takes about 13 core cycles more than the others, because
its first blocks follow the marker area. In 2x50G a codeword that finishes
just after a codeword of the other sub-port waits for that codeword's
search, up to 46 core cycles more. The rate_switch run checks the same bounds
in both rates and reached 170.6 ns in rate B, 127.9 cycles of its clk_b,
which runs 0.07% slow there. A backlog adds the time that a codeword waits
for the ones ahead of it (up to 159.8 ns in the throughput run, whose line
runs 30% fast), and a gap in rx_valid delays the lane word that completes a
codeword.

Management ring
===============

Packets
-------

A packet is three valid words in consecutive cycles, ring_in_sop high on the
first.

==== ===========================================================
Word Contents
==== ===========================================================
0    bits 15:14 operation, 13:8 register address, 7:0 hop count
1    data bits 31:16
2    data bits 15:0
==== ===========================================================

============ ======================================================
Operation    Meaning
============ ======================================================
0            read request
1            write request
2            done: executed, data holds the read value or the write data
3            error: not executed, data is zero
============ ======================================================

Every ring word leaves the tile exactly four clk_fab cycles after it
entered, with its sop and valid bits. A request whose hop count is not zero
leaves with the hop count one lower. A request whose hop count is zero is
addressed to this tile. The tile executes it and it leaves with operation 2 or
3, hop count 0 and its register address. Packets with operation 2 or 3 pass
unchanged.

A valid word with sop starts a packet, and the valid words without sop in
the next two cycles are its data words. A write is executed when its word 2
arrives. A read is answered in words 1 and 2 as they leave. A word that is not
valid leaves as an idle word, with its data and sop as they came and valid
low. A packet that is cut off, by an invalid word or a new sop before its
word 2, leaves unchanged and is not executed. A valid word without sop outside
a packet leaves unchanged.

While rst_fab_n is asserted, and for the cycles of its synchronizer after
release, the node drives ring_out_valid, ring_out_sop and ring_out_data low
and ignores the ring input. Each port takes transfers from the third edge of
its clock after the release of the reset behind it.

Errors
------

A request ends with operation 3 and zero data when

- its address is not in the register map,
- it writes a read-only register,
- it writes MARKER_PERIOD or the port_mode field of CONTROL with a new value
  while STATUS.quiesced is 0,
- it writes MARKER_PERIOD with 0 or CONTROL.port_mode with 3,
- or it reads a counter while the counter mirror is not valid.

A write that ends in an error changes no register.

Registers
=========

Addresses are 6 bits and registers are 32 bits. Bits not listed read 0 and
ignore writes.

======= ============== ===== ========================================================
Address Name           Type  Bits
======= ============== ===== ========================================================
0x00    ID             RO    31:0 = 32'h4D50_4353
0x01    CONTROL        RW    0 quiesce (reset 1), 2:1 port_mode (reset 0)
0x02    MARKER_PERIOD  RW    10:0 marker period in units of 4 codewords (reset 1024)
0x03    STATUS         RO    3:0 physical FEC lane locked, 5:4 sub-port aligned,
                             6 quiesced, 7 clk_b selected, 8 counter mirror valid
0x10    CORRECTED0     RO    codewords of sub-port 0 with at least one corrected symbol
0x11    CORRECTED1     RO    the same for sub-port 1
0x12    UNCORRECTED0   RO    uncorrectable codewords of sub-port 0, aborted ones included
0x13    UNCORRECTED1   RO    the same for sub-port 1
0x14    SYMBOL_ERRORS0 RO    corrected symbols on logical FEC lane 0
0x15    SYMBOL_ERRORS1 RO    corrected symbols on logical FEC lane 1
0x16    SYMBOL_ERRORS2 RO    corrected symbols on logical FEC lane 2
0x17    SYMBOL_ERRORS3 RO    corrected symbols on logical FEC lane 3
======= ============== ===== ========================================================

port_mode is 0 for 1x100G, 1 for 2x50G and 2 for 1x50G, which selects clk_b.
In 2x50G the symbol error counters of sub-port n are 2n (logical lane 0) and
2n+1 (logical lane 1). A symbol error counter counts corrected symbols,
parity symbols included, of correctable codewords only. All counters are 32
bits, wrap at 2^32, and are cleared by a reset of the core. A codeword without errors counts nowhere.

Writes to CONTROL
-----------------

Setting quiesce asks the core to stop. The deskew groups stop at once (a
codeword in progress is aborted), the decoder finishes every codeword it
holds, and STATUS.quiesced rises once the core is idle, within 400 core
cycles. Clearing quiesce lets the deskew groups wait for the next markers.
A write that sets quiesce and changes port_mode in one packet is refused
unless STATUS.quiesced is already 1. After a port_mode write that changes
between the 4-lane and 2-lane formats, where a locked lane expects its next
marker is free, and later markers follow the new format.

A rate change is a write of CONTROL with quiesce set, a read of STATUS until
quiesced is 1, a write of the new port_mode with quiesce still set, a read of
STATUS until bit 7 shows the new clock, and a write that clears quiesce. The
core clock may stop for up to three cycles of each source while the mux
switches. STATUS bit 7 follows within that time and two clk_fab cycles, so a
STATUS read sent three cycles of each source after the first word of the
answer to the port_mode write already shows the new clock.

A rate change resets nothing. The counters keep their values, and if the
SerDes carries the same stream on at the new lane rate, the lanes keep their
lock through it. The rate_switch run makes 50 switches between 1x100G or
2x50G and 1x50G in this way, with both core clock sources running at
drifting phases, and checks the decoded blocks after each switch and the
counters after every tenth.

Writes to MARKER_PERIOD
-----------------------

MARKER_PERIOD takes a new value only while STATUS.quiesced is 1. A write of a
new value while it is 0 ends in error, and the lanes stay locked and the
decoder keeps running. Quiesce leaves the lanes locked, so a write while
quiesced reaches locked lanes. Each lane completes the spacing that it has
begun, checks its next marker at the old value and expects every later
marker at the new one. Lock is then kept or lost by the rules of lane
receive, so a line that still carries the old period costs a lane its lock
at the third expected marker in a row that the line does not carry. For a
line of period 4 and a new value of 1 that is three new spacings after the
lane's next marker, which the ring run checks for each lane. The line must
change its period with the register, while the port is quiesced.

Counter mirror
--------------

The counters count on the core clock. A handshake copies all eight counters
into a mirror on clk_fab, over and over, and a counter read returns the
mirror. Each copy is taken in one core cycle, so the counters in it are from
the same cycle. A copy is at most 40 clk_fab cycles old when it is read, in
either rate. A reset of the core clears the mirror and its valid bit, which
the first copy after the reset sets again. rst_fab_n resets the core and so
clears them too, while a rate change clears nothing. Reads of a counter while
the valid bit is 0 end in error. A count that arrives in the same cycle as a
copy is in that copy or the next one, never lost and never counted twice.

Requests that meet
==================

The run column names the bench run that shows each outcome.

============================================== ============================================== ==================
Case                                           Outcome                                        Run
============================================== ============================================== ==================
Counter increment and mirror copy together     the copy holds the value before or after, and  workload, rate_b,
                                               the next copy holds the value after            ring
Counter read and core reset                    error while the mirror is not valid, else the  ring, resets
                                               last copy from before the reset
Write of CONTROL.port_mode while running       error, nothing written                         ring
Read and write of one register, back to back   the read returns the value before the write,   ring
                                               and a read in the next packet the new value
MARKER_PERIOD write and a locked lane          the lane checks its next marker at the old     ring
                                               spacing and later ones at the new spacing
Ring packet during rst_fab_n                   dropped, nothing leaves                        resets, reset_all
rst_fab_n while clk_b is selected              the configuration returns to its reset value,  rate_switch
                                               STATUS bit 7 reads 0 after the reset, and the
                                               counters start again from 0
Quiesce and a codeword in progress             the codeword is completed as aborted and       rate_switch, split
                                               counted in UNCORRECTED, the decoder finishes
                                               the others
Markers of different periods from two lanes    the older report is replaced, and the group    slip
                                               waits for a full set of one period
Both sub-ports offer a beat in one cycle       the deskew alternates between them, starting   split
                                               with sub-port 0 after a reset
Codewords of both sub-ports at the MAC port    each codeword leaves in one run of words, in   split, resets,
                                               the order in which the codewords finish        rate_switch
                                               decoding
============================================== ============================================== ==================
