=========================
Materon-PCS specification
=========================

Materon-PCS is the receive tile of one SerDes lane pair in a 25.6 Tb/s
Ethernet switch. It takes two SerDes lanes of 64-bit words, recovers four FEC
lanes, decodes RS(544,514) over GF(2^10), transcodes 257b blocks back to 66b
blocks, descrambles them and hands two blocks per fabric cycle to the MAC. A
576-bit packet-buffer bus and the 16-bit management ring pass through the tile
from north to south. The switch places 256 tiles. The tile is one flat level,
``materon_pcs``, on ASAP7 at 1.125 GHz, with about 50,000 placed instances and
11 SRAM macros.

The ports, the ring protocol and the register map are given in the interface
description. This document defines the line format, the function of each
unit, the clocks and resets, and the sizes and margins that follow from them.

Configurations
==============

============= ====== ========= ==================== ============ ======================
Configuration Rate   Sub-ports FEC lanes a sub-port Lane rate    Codeword interval
============= ====== ========= ==================== ============ ======================
1x100G        A      1         4 (both SerDes)      26.5625 Gb/s 51.2 ns, 57.6 clk_a
2x50G         A      2         2 (sub-port n on     26.5625 Gb/s 102.4 ns each,
                               SerDes lane n)                    57.6 clk_a combined
1x50G         B      1         4                    13.28 Gb/s   102.4 ns, 76.8 clk_b
============= ====== ========= ==================== ============ ======================

The configuration is selected by the CONTROL register. It can be changed only
while the port is quiesced. The 4-lane format (1x100G, 1x50G) follows the
symbol distribution of IEEE 802.3 Clause 91, and the 2-lane format (2x50G)
that of Clause 134.

Line format
===========

Field and code
--------------

Symbols are 10 bits in GF(2^10), defined by the primitive polynomial
x^10 + x^3 + 1 with alpha a root. A codeword has 544 symbols c_0 to c_543, in
order of transmission, and stands for the polynomial
c(x) = sum of c_k x^(543-k). The first 514 symbols carry the message and the
last 30 the parity, so that c(x) is a multiple of
g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^29).
The code corrects up to t = 15 symbol errors.

The message is 5140 bits m_0 to m_5139. Symbol c_k holds m_10k (its least
significant bit) to m_10k+9.

Transcoding
-----------

The message holds 20 slots of 257 bits, slot q at m_257q to m_257q+256. Each
slot carries four 66b blocks as in Clause 91:

- Bit 0 set: all four blocks are data blocks, and bits 1 to 256 hold their
  64-bit payloads, block j at bits 1+64j to 64+64j, payload bit 0 first.
- Bit 0 clear: bit 1+j is set when block j is a data block and clear when it
  is a control block. Bits 5 to 256 hold the payloads in block order, with
  payload bits 4 to 7 of the first control block left out.

The payloads on the line are scrambled. The transmitter scrambles the payload
bits of one sub-port as one stream, block by block and bit 0 first, with the
self-synchronous scrambler 1 + x^39 + x^58 (s_n = u_n xor s_n-39 xor s_n-58).
Sync headers are not scrambled. The bits left out in a slot are scrambled bits
too. The receiver restores them from the block type. It descrambles payload
bits 0 to 3 of the first control block, which give the low nibble of the
block type field, looks the type up in the table below, and scrambles the
high nibble again with the descrambler state to recover the missing bits.

=========== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Low nibble  1     2     3     4     5     6     7     8     9     A     B     C     D     E     F
Block type  0xE1  0xD2  0x33  0xB4  0x55  0x66  0x87  0x78  0x99  0xAA  0x4B  0xCC  0x2D  0x1E  0xFF
=========== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

A low nibble of 0 is not a valid block type. It restores a high nibble of 0.
A slot with bit 0 clear and all four flags set is invalid. Its payloads are
laid out as if block 0 were the first control block, and its four blocks are
delivered with sync header 2'b11.

A 66b block at the MAC port has its sync header in bits 1:0, bit 0 first in
time, and its descrambled payload in bits 65:2, payload bit 0 in bit 2. Data
blocks carry sync header 2'b10 and control blocks 2'b01.

Marker codewords
----------------

Every MP codewords of a sub-port, the codeword starts with a marker. Its slots
0 to 4 (1285 bits) are the marker area and carry no blocks, so a marker
codeword delivers 60 blocks and any other codeword 80. MP is four times the
MARKER_PERIOD register, 4096 after reset.

Each logical FEC lane carries its own 64-bit marker word as the first 64 bits
that the lane carries of a marker codeword. The transmitter fills the marker
area so that this holds after symbol distribution. The remaining bits of the
marker area are zero and are ignored on receive.

=========== ==================================================
Bits        Marker word field
=========== ==================================================
47:0        48'hC16A_9E53_B0D7
49:48       logical FEC lane number (0 or 1 within the sub-port in 2x50G)
55:50       zero
63:56       marker sequence number, one more than at the last marker, modulo 256
=========== ==================================================

Bit 0 of the marker word is first in time.

Symbol distribution
-------------------

In the 4-lane format symbol c_k goes to logical FEC lane k mod 4, and in the
2-lane format to logical lane k mod 2 of its sub-port. A lane carries its
symbols in order of k, each least significant bit first, so a lane carries
1360 bits of each codeword in the 4-lane format and 2720 in the 2-lane format.
The marker spacing on a lane is therefore 85 words of 64 bits for each unit of
MARKER_PERIOD in the 4-lane format and 170 in the 2-lane format.

SerDes lane n carries two physical FEC lanes, bit interleaved: bit 2i of an
rx word belongs to physical lane 2n and bit 2i+1 to physical lane 2n+1, with
bit 0 of the word first in time. The physical lanes may carry the logical
lanes in any order, which the marker's lane number resolves. In 2x50G
sub-port n is carried by physical lanes 2n and 2n+1 and the two lanes of a
sub-port may be swapped.

Uncorrectable codewords
-----------------------

Every 66b block of an uncorrectable codeword is delivered with sync header
2'b11, whatever the slot header says. Its payloads are laid out by the slot
headers as received.

Datapath
========

The decoder width is the parameter ``SYMBOLS_PER_CYCLE`` (S), set to 12. A beat
is S symbols and a codeword is B = ceil(544/S) = 46 beats. Beat b holds, at
position s, symbol c_k with k = bS + s - P, where P = BS - 544 = 8. Positions
with k below 0 are pad slots and hold zero, which leaves every syndrome and
every Chien sum unchanged. Bits 10s+9 to 10s of a beat hold position s.

The decoder accepts a new codeword only at the start of a beat stream, and a
codeword's 46 beats can enter in 46 consecutive cycles, so the decoder reaches
one codeword every 46 core cycles. At S = 12 it carries 11.8 symbols a cycle
against the 9.44 that 1x100G needs at the line, a margin of 25%.

Size
----

The estimate of about 50,000 placed instances was made before the design.
The frozen RTL at S = 12 synthesizes to 92,603 cells, and the placed layout
holds about 105,000 instances with the port, repair and hold buffers and the
clock tree, so the planned size is 92,600 cells after synthesis. S = 10 gave
85,927 cells (run 1 in the run records), and no S in the accepted range
comes near the estimate. The solver holds 46 processing elements of two
general GF(2^10) multipliers each, and the syndrome and search stages are
sized by S, so these three take about two thirds of the cells at any S.

The cells by unit come from ``scripts/cells_by_unit.py`` on the synthesized
netlist of the frozen RTL. A gate counts with the unit of the nearest
register or register file that it feeds.

================== ====== ========= =====
Unit               Cells  Registers Share
================== ====== ========= =====
u_kes              27,321 1,713     29.5%
u_chien            20,926 2,621     22.6%
u_syndrome         11,573 1,274     12.5%
u_deskew           9,036  1,447     9.8%
u_transcode        5,076  1,188     5.5%
u_correct          3,471  352       3.7%
u_lane0, u_lane1   5,275  1,030     5.7%
u_feedthrough      1,728  1,152     1.9%
u_counters         1,574  515       1.7%
u_ring             1,094  420       1.2%
Memory wrappers    3,781  1,851     4.1%
u_clocks and top   145    41        0.2%
Gates to ports     1,603  0         1.7%
Total              92,603 13,604
================== ====== ========= =====

The memory wrappers are the four lane FIFOs, the codeword buffer and the MAC
FIFO, each with its register file and pointers.

Lane receive (u_lane0, u_lane1)
-------------------------------

Each unit registers its SerDes word on rx_clk, splits it into its two physical
FEC lanes of 32 bits, and runs a marker lock for each physical lane. Words with
rx_valid low are ignored.

The lock searches 32 bit offsets of a 96-bit window for the 54 fixed bits of
a marker word (bits 55:50 and 47:0). In SEARCH the first match moves the lane
to CONFIRM at that offset. CONFIRM expects the next marker exactly one marker
spacing later at the same offset. A match there moves the lane to LOCKED and a
miss back to SEARCH. In LOCKED a miss at an expected marker position counts one,
a match clears the count, and the third miss in a row moves the lane to
SEARCH, which clears its lock.

In CONFIRM and LOCKED the lane writes its aligned stream into its lane FIFO,
one 64-bit word every two 32-bit chunks, with the marker word at a word
boundary. Each matched marker in CONFIRM and LOCKED is reported to the core
with the FIFO pointer of its marker word, its logical lane number and its
sequence number. Writes never stall, because the SerDes cannot be held.

Lane FIFOs (u_lane_fifo0 to 3)
------------------------------

Each FIFO is a two-clock 128x64 register file written on its lane's rx_clk and
read on the core clock. Pointers are 8 bits, the address and a wrap bit. The
write pointer crosses to the core in Gray code through a two-flop
synchronizer. The read pointer can be loaded from the core, and a read returns
its data two core cycles later. There is no full flag. The core reads a lane
whenever the synchronized write pointer shows a word, and treats a lane whose
fill (synchronized write pointer minus read pointer, modulo 256) reaches 127
as overflowed.

Deskew (u_deskew)
-----------------

The deskew groups the physical lanes by sub-port (all four in the 4-lane
format, lanes 2n and 2n+1 for sub-port n in 2x50G). For each group it keeps
the latest marker report of every lane. It starts a group when every lane of
the group has reported, all reports carry the same sequence number, and the
lane numbers are a permutation of the group's logical lanes. A report with a
newer sequence number replaces an older one, so markers from different periods
are never paired. Reports are kept only while the group waits and the port is
not quiesced, so a realign or a quiesce always waits for a complete new set.
The start loads each lane's read pointer with the address of its marker word,
maps logical to physical lanes, and begins reading in the next cycle in which
every lane's synchronized write pointer shows its marker word.

Because a newer report replaces an older one, the skew between the lanes of a
group must stay below one marker spacing. In the 4-lane format at 26.5625 Gb/s
a spacing is 204.8 ns for each unit of MARKER_PERIOD, so 300 ns of skew needs
MARKER_PERIOD of 2 or more. The reset value of 1024 is far above that.

The group then reads one word from every lane of the group whenever each lane
has a word and the gearbox has room, and gears the lane words into beats. The
first codeword after a start is a marker codeword, and every MP-th after it.
The deskew tags each codeword's first beat with the sub-port, the marker
flag and a start flag on the first codeword after a start. It starts a
codeword only when the decoder is ready for that sub-port.
Beats of the two sub-ports of 2x50G interleave at beat granularity, and beats
within one codeword may have gaps.

A group realigns, that is stops and waits for a new set of markers, when

- a lane of the group loses lock,
- a lane of the group overflows (the group stops two cycles after the fill
  shows 127),
- the decoder reports three uncorrectable codewords of the sub-port in a row
  since the group's start,
- or the port is quiesced.

A codeword in progress at a realign is completed with zero beats and marked
aborted, and the decoder delivers it as uncorrectable. Codewords that arrive
while the group waits for markers are neither delivered nor counted.

FIFO latency budget
-------------------

A lane FIFO holds 128 words, 308.4 ns of one FEC lane at 26.5625 Gb/s. With
300 ns of skew the earliest lane's marker word is overwritten 308.4 ns after it
was written, 8.4 ns after the last lane's marker word. From that last write to
the read of the earliest lane's marker word the path is

============================================ =========
Step                                         Time (ns)
============================================ =========
write of the marker word and its pointer     2.41
report handshake, two core flops and phase   2.67
start decision and pointer load              0.89
read request to the register file clock      0.89
Total                                        6.86
============================================ =========

which leaves 1.5 ns. In steady state the lanes are read in step with the
latest lane, whose words reach the core through the write pointer's
synchronizer in the same time, so the earliest lane keeps the same 1.5 ns.
The observed fill of the earliest lane at 300 ns of skew is at most 126, one
below the overflow level. In 1x50G the FIFO holds 616.8 ns and the margin is
over 300 ns.

Syndrome (u_syndrome)
---------------------

The unit computes the 30 syndromes S_j = c(alpha^j), j = 0 to 29, by Horner's
rule, S symbols a beat, with one accumulator set for each sub-port. It writes
each beat into the codeword buffer in the same cycle that it takes it. When
the last beat of a codeword has been taken, the syndromes, the sub-port, the
marker and abort flags and the codeword's buffer address load the one-entry
syndrome queue of the key-equation solver. The entry's 307 flops are clocked
through a gate enabled by codeword_end, and head_valid is set by
codeword_end and cleared by the solver's pop, the set winning when both come
in one cycle. An end while the entry is full and not popped is an overflow,
which the RTL asserts. The decoder is ready for a new codeword when a buffer
segment is free and at most two codewords are in progress or queued.

Release 1.0 had a second entry, the tail, which no legal input fills
(design review, finding R6). Release 1.1 removes it by an ECO on release
1.0's layout (section Release 1.1 in the release notes).

The single entry never overflows. Let e(j) be the cycle in which the last
beat of codeword j is taken, p(j) the cycle in which the solver pops it and
d(j) the cycle in which the search takes its result. The entry is set at
e(j) + 1, and the solver pops it in that cycle at the earliest. From a pop at
p the 30 iterations end at p + 30, the result moves at p + 31 and can be
taken at p + 32, so d(j) >= e(j) + 33. The search takes a result at most once
in 46 cycles and never waits for an error list. There are three lists, each
free 98 cycles after its take and needed again no earlier than 138 cycles
after it, and the correction read never stalls. So

    d(j) = max(e(j) + 33, d(j-1) + 46) = e(j-i) + 33 + 46 i for some i >= 0,

and the solver is free for codeword j+1 once the search takes j, so
p(j+1) <= max(e(j+1) + 1, d(j)). Take the i of the formula. In the window
from e(j-i) to e(j+2), the i + 2 codewords j-i+1 to j+2 end. At most one of
them, on the other sub-port, was in progress at e(j-i) and needs at least one
beat in the window, and the other i + 1 need all 46 beats in it. With at
most one beat a cycle,

    e(j+2) >= e(j-i) + 46 (i + 1) + 1 = d(j) + 14.

Since also e(j+2) >= e(j+1) + 1, the third codeword ends no earlier than the
pop of the second, p(j+1) <= e(j+2). Where the two fall in one cycle, the
set wins and the entry takes the new codeword as the old one leaves. The
margin is B - 32 cycles, 14 at B = 46. In 1x100G and 1x50G only one codeword
is in progress at a time and the margin is 59 cycles. Rate B changes no count
of core cycles. The bound rests on the admission of at most one codeword a
sub-port at a time and on a search that never waits, not on the admission
limit: a stall below the search would overflow the single entry.

The unit bench (make unit-tests on release 1.1's sources) checks at the
unit's ports that no codeword ends while the entry is full and not popped,
compares every popped entry with the codeword that ended first, and follows
every codeword that ends in the cycle of a pop to its result. It runs
2x50G schedules with hold strategies, bursts in which both sub-ports end
15-error codewords one cycle apart, aborted codewords, resets with the entry
full, in the cycle of a pop, mid-codeword and in the cycle of a last beat,
and 1x100G and rate B pacing. In the run of make unit-tests, 15,956
codewords ended, 1,667 of them in the cycle of a pop, no overflow occurred,
and the least e(j+2) - d(j) was 14 cycles, the bound exactly. Seven spoiled
copies of the unit fail the bench (make unit-test-cases): a pop that wins
over the set, an entry never cleared (the bench's overflow error), the
admission limit taken out, the admission count's low bit held at 0, a gate
enable of codeword_end & ~head_valid, the abort flag dropped, and head_valid
loaded by a reset.

The bench also holds decoder_ready to the admission rule in every cycle. It
counts the segments in use (a first beat takes one, a buffer release gives
one back) and the codewords admitted (a first beat adds one, a solver pop
takes one away) at the unit's ports, and after each edge the ready bits
must equal "a segment free and at most two admitted", the upper bit only in
2x50G. In the run of make unit-tests the limit alone held ready low in
39,222 cycles. With the limit taken out, the bench fails at cycle 4,074
(case syndrome_queue_no_admission_limit). A run in which the limit never
holds ready low fails as well.

Key-equation solver (u_kes)
---------------------------

The solver runs the reformulated inversionless Berlekamp-Massey algorithm with
3t+1 = 46 processing elements, one iteration a cycle and 2t = 30 iterations a
codeword. It serves both sub-ports from the syndrome queue in order. Its
discrepancy and gamma are registered and broadcast to the 46 elements from
replicated registers, one copy for each group of about eight elements. It
keeps the register length L = (30 - k)/2 from the algorithm's counter k. Its
result is the error locator Lambda (16 coefficients), the error evaluator
Omega (15 coefficients) and L.

Chien search, Forney and correction (u_chien, u_correct)
--------------------------------------------------------

The search evaluates Lambda, its odd part and Omega at the S slot positions
of every beat, in the order of the beats, B cycles a codeword. A root at
position k is an error at symbol c_k. With X = alpha^(543-k) and x = X^-1 its
value is Omega(x)/Lambda_odd(x), which is Forney's formula for a first root
of alpha^0, given by one pipelined GF divider. Lambda and Omega are defined
only while L is at most 15. Roots go into one of
three error lists of 16 entries, used in rotation, so that the search of one
codeword overlaps the correction of the one before. Each list keeps the
positions and values, deg Lambda, L, the root count and the flags. Two lists
are not enough: in the backlogged case a list is needed from the start of its
search to the end of its correction, 46 + 4 + 46 = 96 cycles, while the search
of the codeword after next starts 92 cycles after its own.

A codeword is uncorrectable when

- it was aborted by the deskew,
- L is over 15,
- deg Lambda differs from L,
- the number of roots over all B·S slots differs from deg Lambda,
- or a root lies in a pad slot.

The L test catches, for example, the error pattern g(x)/(x - 1) added to a
valid codeword, whose syndromes are all zero but S_0, so that Lambda ends as a
constant with no root. After the search the codeword is read from the buffer
once, one beat a cycle, and corrected.

Transcode (u_transcode)
-----------------------

The unit drops the parity and the pad slots, skips the marker area of a marker
codeword, turns each 257-bit slot into four 66b blocks, and descrambles the
payloads with one descrambler state for each sub-port. The state of a
sub-port is cleared at the first codeword after each start of its deskew
group, so the first 58 payload bits after a start may differ from the
transmitted bits, and where the first block is a control block, so may
payload bits 62 to 65, because its restored type bits enter the descrambler
state. The unit delivers up to two blocks a cycle, which covers the 80 blocks
of a codeword in fewer than the 46 cycles of its correction. Uncorrectable codewords get sync header 2'b11 on
every block. Their payloads are the received bits, uncorrected, passed
through the descrambler, so its state follows the line.

MAC FIFO (u_mac_fifo)
---------------------

Three two-clock 64x64 register files side by side hold 192-bit words of two
blocks and the sub-port tag. The write side is the core clock, the read side
clk_fab. The FIFO is read whenever it is not empty, and every word read goes
out on the MAC port with mac_valid for one clk_fab cycle. The FIFO needs no
full flag: at most one word is written in a core cycle, and clk_fab at
1.2 GHz is faster than either core clock.

Ring node, configuration and counters (u_ring, u_counters)
----------------------------------------------------------

The ring node forwards every ring word with a fixed delay, executes packets
addressed to the tile and holds the configuration and status registers on
clk_fab. The counters count in the core domain. A free-running request and
acknowledge handshake copies all counters into a mirror on clk_fab, one copy
every handshake, so a ring read returns the mirror at once and the ring never
waits for the core. The interface description gives the packets, the
registers and the mirror's age.

Feedthrough (u_feedthrough)
---------------------------

pbus_in passes to pbus_out through exactly two register ranks on clk_fab. It
has no reset and no valid, and it passes data in every cycle, during any reset
too.

Codeword buffer
===============

The buffer is four two-port 128x64 register files, two wide and two deep, 256
beats of 128 bits on the core clock. It is used as five segments of 46 beats
(beats 0 to 229), shared by both sub-ports in every format. A codeword takes the
lowest free segment (base 46 times its number) when its first beat is
written, and gives it back in the cycle in which its correction read issues
beat 0. A new first beat can take the segment in the next cycle, and since
reads go one a cycle and writes at most one a cycle, every beat is read one
clock edge before it can be overwritten. Segments come back in the order in
which codewords finish. The decoder is ready for a codeword only when a
segment is free and the syndrome queue will have an entry for it, so the buffer
never overflows.

A segment is held from the first beat of its codeword to the start of its
correction read. The stages after the last beat take 2 cycles (syndrome tail),
32 (solver, from the queue pop to its result), then 49 from the search
taking the solver's result to the list being ready, so the read starts 83
cycles after the last beat when nothing waits. Backlogged in 1x100G a
codeword enters in 46 cycles and starts every 46, so a segment is held for
129 cycles and at most three segments are in use. In
2x50G at line rate each sub-port starts a codeword every 115.2 cycles and a
codeword enters in 115 cycles. The sub-port that waits for the other's solver
run and search (32 + 46 cycles) holds a segment for at most 115 + 83 + 78 = 276
cycles, so three segments, while the other holds a segment for at most 198 cycles,
so two. The worst case is all five segments in use and none short.

Halves of 128 beats, one for each sub-port, were the first plan. With a half
released only at the end of its read, a sub-port's third codeword then waited
up to 135 cycles for its first to be released, against a codeword interval of
115.2 cycles at the line, and the deskew fell behind by up to 24 beats.

Memories
========

=============== ================== ===== =========== ========== ==========================
Memory          Macro              Count Write clock Read clock Depth check
=============== ================== ===== =========== ========== ==========================
Lane FIFO       fakeregfile_128x64 4     rx_clk      core       308 ns at 26.5625 Gb/s
Codeword buffer fakeregfile_128x64 4     core        core       five segments of 46 beats
MAC FIFO        fakeregfile_64x64  3     core        clk_fab    reads outpace writes
=============== ================== ===== =========== ========== ==========================

Every macro sits behind a wrapper module. The kit's models have the wrong
ports or OR the write data, so the testbench has its own behavioural models.
A macro writes the bits of wdata_in whose wmask_in bit is set, at the wclk
edge, when wen_in is high. It reads at the rclk edge when ren_in is high, and
rdata_out then holds the word at raddr_in until the next read. A read of the
address being written in the same cycle returns the old word. The wrappers
register every macro input and the read data at the pins. The macros have a
typical view only, so sign-off derates them by 10%.

Clocks and modes
================

========= ================= ========= ================= =====================
Clock     Pin               Frequency SDC period (ps)   Setup uncertainty (ps)
========= ================= ========= ================= =====================
clk_a     east, center      1.125 GHz 888.888           26.667
clk_b     east, center      750 MHz   1333.333          40.000
rx_clk0   west, lane 0 pins 830 / 415 1204.819 /        36.145 / 72.290
                            MHz       2409.638
rx_clk1   west, lane 1 pins 830 / 415 1204.819 /        36.145 / 72.290
                            MHz       2409.638
clk_fab   east, center      1.2 GHz   833.333           25.000
scan_clk  east, center      200 MHz   5000.000          150.000
========= ================= ========= ================= =====================

Periods are rounded down and uncertainties up. Hold uncertainty is 8 ps on
every clock. All functional clocks are asynchronous to each other.

In scan_shift, scan_en holds every scan flop on its scan input, since the
kit's SDFH cell takes SI when SE is 1 and D otherwise. Hold is therefore not
checked at the D inputs of scan flops in that mode, and their setup stays
timed at the scan period. This false path inside scan_clk rests on two layout
checks of the routed netlist (section Layout checks). The scan-enable check
traces the SE pin of every scan flop back to the scan_en port through buffers
and inverter pairs alone, so the mode's case analysis holds each at 1. The
scan-shift check then shifts a pattern through all 16 chains and gets it
back.

Hold must be met with at least 6 ps of slack at both corners in every mode,
although the sign-off limit is 0. The switch places 256 tiles and is timed
flat at its top, where hold inside a block reads 4 to 6 ps worse than in the
block alone, because the top's clock and its parasitics at the tile's edge
differ from the tile's own constraints. The margin is taken from hold repair
alone, never from the setup slack that the slow corner needs.

====== ========= ======= ==================== ========== ========================
Mode   test_mode scan_en Core registers on    rx clocks  Corners
====== ========= ======= ==================== ========== ========================
rate_a 0         0       clk_a                830 MHz    setup SS, hold SS and FF
rate_b 0         0       clk_b                415 MHz    setup SS, hold SS and FF
scan\_ 1         1       scan_clk, every      scan_clk   setup SS, hold SS and FF
shift                    register
====== ========= ======= ==================== ========== ========================

Core clock
----------

A glitch-free mux in u_clocks selects clk_a or clk_b. The select comes from
the CONTROL register, so it changes only while the port is quiesced. Each
source is gated with an enable registered on that source's falling edge, after
a two-flop synchronizer of the other side's disable, so one source is switched
off before the other is switched on. The mux is built from NAND gates, so that
each clock edge passes one rising and one falling NAND transition and the duty
cycle stays nearly symmetric. The scan_clk test input is a third NAND in the
output stage, and test_mode forces both enables off. At zero delay no core
clock phase across a switch is shorter than a phase of its source. The
specification's target of 444 ps, half the clk_a period, is missed in the
layout, because the NAND gates rise and fall unequally: at SS the clk_a high
phase is 442.3 ps at the mux output and 422.1 ps at the shortest core register
(integration notes, section Duty cycle of the core clock). The rx and fabric
clock roots have test muxes to scan_clk. The mux flops stay on clk_a and clk_b
in every mode and, with the reset synchronizers, stay out of the scan chains.
u_clocks is kept as its own module through synthesis and layout.

Clock gating
------------

Register groups that load far less often than every core cycle are clocked
through integrated clock gates of the kit (ICGx1_ASAP7_75t_R), each behind the
wrapper pcs_clock_gate. Each group shares one enable, and the enable multiplexers
that the gate makes redundant are left out of the RTL.

=============================== ========= ============== ============================ ==========================
Group                           Gates     Flops          Enable                       Clock edges a codeword
=============================== ========= ============== ============================ ==========================
Solver array, copies, counter k 8         140 to 180     load or running              31
                                          each, 1,366
Solver result                   1         327            move                         1
Syndrome queue                  1         307            codeword_end                 1
Counters                        1         256            result_valid or rst          1, and every reset cycle
Counter mirror                  1         256            copy_now                     1 a handshake
=============================== ========= ============== ============================ ==========================

The solver has one gate for each broadcast group of about eight elements, so
that each gate can sit beside its group and drive a small subtree. In 1x100G
the array is clocked for 31 of every 57.6 core cycles at the line rate and of
every 46 when backlogged, and not at all while idle. Of the 13,316 registers
of release 1.1, 2,512 are behind one of its 12 gates (release 1.0 had 13
gates in front of 2,819 of 13,624).

Every enable comes from a register through at most a few gates, because the
latch of the gate must settle before the rising edge at the gate, which comes
earlier than at its flops by the subtree behind it. The placed netlist has at
least 396 ps of slack on every gate enable in rate A with ideal clocks, far
more than such a subtree takes.

Only the counters behind a gate have a reset, and their enable includes
core_rst, so every cycle of a reset reaches them and the reset lengths of
the section on resets still hold. The other gated registers are datapath
registers without a reset.

The test enable (SE) of every gate is the scan_en pin. In scan shift the
gates are open, so the chains reach every gated flop. In capture and in the
functional modes the gates follow their enables, and the constraints hold
scan_en at 0 outside scan shift. The clock mux in u_clocks, the synchronizers,
the feedthrough and the lane receive logic are not gated.

Crossings
---------

=============================== ============== ==========================================
Crossing                        From, to       Scheme
=============================== ============== ==========================================
Lane FIFO write pointer         rx, core       Gray code, two-flop synchronizer
Marker report                   rx, core       data held, toggle through two flops
Lane lock                       rx, core, fab  two-flop synchronizer
MAC FIFO write pointer          core, fab      Gray code, two-flop synchronizer
Counter mirror                  core, fab      request and acknowledge toggles, data held
Quiesce request and status      fab, core      two-flop synchronizers
Configuration                   fab, core, rx  static while quiesced
Clock select                    fab, u_clocks  two-flop synchronizers in the mux
Resets                          pin, domain    asynchronous assertion, two-flop release
=============================== ============== ==========================================

Resets
======

The resets rst_core_n, rst_fab_n, rst_rx0_n and rst_rx1_n are active low.
Each is asserted asynchronously into every domain that it reaches and released
in step with that domain's clock through a two-flop synchronizer. Registers
take the synchronized reset synchronously, because ASAP7 scan flops have no
asynchronous reset. Datapath registers behind a valid have no reset.

========== ================================================ ================
Reset      What it clears                                   Minimum length
========== ================================================ ================
rst_rx0_n  u_lane0, the write side of lane FIFOs 0 and 1,   7.3 ns
           and in the core their read side and the deskew
           group that uses them
rst_rx1_n  u_lane1, the write side of lane FIFOs 2 and 3,   7.3 ns
           and in the core their read side and the deskew
           group that uses them
rst_core_n the core domain, both sides of all seven         7.3 ns
           two-clock FIFOs, and the counter mirror
rst_fab_n  the whole tile but the feedthrough: the ring     7.3 ns
           node and registers, then the core and both
           lanes, held until the core clock mux has
           settled on clk_a
========== ================================================ ================

The minimum length is three cycles of the slowest clock that the reset
clears, the rx clock at 415 MHz in rate B. Every clock must run during a
reset. A FIFO touched by a reset reads empty on both sides until both sides
are out of reset, and a deskew group that loses its lanes realigns.

rst_fab_n returns the configuration to its reset value, which quiesces the
port and selects clk_a. Because the core and the lanes use the configuration
as static, rst_fab_n also resets them, and the core stays in reset until the
mux has switched. No port accepts a transfer while the logic behind it is in
reset: rx words are ignored, the ring node forwards nothing and drives
ring_out_valid low, and mac_valid is low.

Floorplan
=========

The die is a rectangle 1.3 times as tall as it is wide, sized for 48%
utilization (standard cells and macros over the core) from the scan-inserted
netlist of the frozen RTL. The cells of that netlist after the scan swap
take 14,193 um2 and the 11 macros 2,949 um2, so 48% asks for a core of
35,713 um2. With a margin of 1.08 um on each side and the core 1.3 times as
tall as the die is wide, the core comes to 165.5 x 216.0 um. Snapped to the
site and row grid, the outline fixed at RTL freeze is:

========== ============== =============== ===========
Outline    Width (um)     Height (um)     Area (um2)
========== ============== =============== ===========
Die        167.67         218.16          36,578.9
Core       165.51         216.00          35,750.2
========== ============== =============== ===========

The floorplan uses these numbers as they stand and no longer sizes the die
from the netlist. The data flows from west to east.

=================== ==========================================================
Region              Contents
=================== ==========================================================
West strip          u_lane0 in the upper half and u_lane1 in the lower half,
                    each beside its pins
West macro column   The four lane FIFOs in one column, pins facing east, lane
                    0's two above lane 1's
West core           u_deskew against the FIFO pins, then u_syndrome
Center              The codeword buffer as a 2 x 2 block, the pins of each
                    column facing a shared channel, u_kes south of it
East core           u_chien, u_correct, u_transcode, u_counters
East macro column   The three MAC FIFO macros, pins facing west, with the MAC
                    output registers between the column and the east pins
North and south,    The two feedthrough ranks and u_ring, each rank in a band
west 50 um          along its edge under its pins
=================== ==========================================================

Each pbus_out bit sits straight below its pbus_in bit, so the feedthrough
wires run straight down the west 50 um on M5 and M7. The solver stays east of
that band. Signals use M1 to M7. The grid has M1 and M2 rails and M3 to M7
straps that leave the feedthrough tracks free, with its supply pins on M8 and
M9.

The core and clk_fab trees start at the east center. The core sinks reach
175 um from the pins, so the root logic (port to mux output) is budgeted
80 ps and the tree 270 ps, within the 350 ps limit, with the mux in low-Vt
cells at high drive beside the pins and the trunk on upper layers. The clk_fab
port registers (both feedthrough ranks, the ring ranks and the MAC output
rank) must land within 30 ps of their mean at every corner. Scan uses 16
chains, each within one clock domain and ordered by location, with scan_en on
a buffer tree.

Layout checks
=============

Sign-off does not measure the scan enables, the scan shift, the share of
SLVT cells or the utilization, so four checks of the project cover them. Each prints one
result line, PASS or FAIL with its figure, and fails on an input that it
cannot read as well as on a figure out of bounds.

=============== =============== ================================================
Target          Make target     Limit
=============== =============== ================================================
Scan enables    scan-enables    every SE pin of a scan flop or clock gate driven
                                from scan_en through buffers and an even number
                                of inverters
Scan shift      scan-shift      16 chains, each returning the pattern after
                                exactly its length, all scan flops on a chain
SLVT share      slvt-share      25% of the standard cells at most
Utilization     utilization     48% within 0.5 points and aspect 1.3 within
                                0.01, after the floorplan and the scan swap
=============== =============== ================================================

The checks take the placed layout by default. SCAN_SHIFT_NETLIST (which
the scan-enable check also reads), SLVT_LAYOUT, UTILIZATION_START and
UTILIZATION_STAGES name the files of a later stage. The target layout-checks
runs all four, and make signoff runs them on the routed layout.

Scan enables
------------

Each SE pin of an SDFH flop or an ICG cell is followed back through buffer
and inverter cells to the net that drives them. That net must be the scan_en
port, reached through an even number of inverters. Any other source (a
constant, another port or a logic cell) fails the check, since case analysis
of scan_en would then not reach the pin.

Scan shift
----------

The chains are traced in the netlist itself. Each starts at a scan_in bit
and runs from the QN of one flop to the SI of the next, through any buffers
and inverters that the flow has put in between, and must end at the scan_out
bit of the same index. The trace fails on a chain that stops, forks, loops or
ends at another port, and on any flop with an SI pin that no chain reaches.
The flops of u_clocks have no SI pin and are only counted.

The testbench then runs the netlist from X with the kit's cell models, all
threshold flavours mapped to the RVT model, and with the register files'
behavioural models. It holds test_mode and scan_en high and the four resets
asserted, pulses clk_a and clk_b so that the core mux enables clear, and then
shifts a pseudo-random pattern 64 bits longer than the longest chain through
all 16 chains at once on scan_clk. The SDFH flops have only QN and invert,
so a chain returns its pattern inverted when its flops and inverters add up
to an odd count. Each scan_out must give each bit back exactly that chain's
length of edges after it entered. The flops of the simulated copy are given a
50 ps clock-to-output delay, so that clock-tree buffers, which have no delay
there, cannot race the shift.

SLVT share and utilization
--------------------------

Cells are counted by the flavour suffix of their names (_R, _L, _SL) in a DEF
or a netlist. Macros and tap, fill and decap cells are counted apart and left
out of the share.

Utilization is the area of the standard cells and macros, taken from the
LEF sizes, over the core, which is the extent of the rows. Tap cells are left
out, so the router's own figure is about 0.5 points higher. The first DEF
given must meet the limit. Later stages are only reported, and must keep the
same die.

Failing inputs
--------------

The target layout-check-cases spoils a copy of each check's input with a sed
script from tests/cases and requires the check to fail with the message of
the matching expect file.

========================== ===================================== ==============================
Case                       Edit                                  Caught by
========================== ===================================== ==============================
scan_enable_moved          SE of core_idle on rst_core_n         the scan-enable check
scan_broken_link           SI of core_idle tied low              the trace, a chain stops
scan_capture_enabled       SE of core_idle tied low              the testbench, one chain wrong
slvt_flipped_flavours      INVx1, SDFHx1, XOR2x2 and AO32x1 in   the share, 47.80%
                           SLVT
utilization_upsized_flops  SDFHx1 flops made SDFHx4              the start limit, 51.18%
========================== ===================================== ==============================

Results on the placed layout of run 5 (107,737 instances):

=========================== =====================================================
Check                       Result
=========================== =====================================================
Scan shift                  16 chains of 703 to 942 flops, 13,593 flops, every
                            pattern returned
Flops off the chains        31, all in u_clocks
SLVT share                  3.99% (4,059 of 101,620 cells), LVT 10.53%, RVT
                            85.48%, with 11 macros and 6,106 tap cells apart
Utilization                 47.98% after the floorplan, 49.41% after placement,
                            aspect 1.3006
=========================== =====================================================
