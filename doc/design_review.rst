=============
Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and a second set of cases was worked through the plan afterwards. Each
finding below has the case that fails, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
Findings DR1 to DR11 come from the first review and R1 to R5 from the second. R6 came from the mutant survivors of the frozen RTL.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - 1x100G at line rate: the correction of codeword k and the search of
       k+1 overlap, and 9 errors late in k with 8 early in k+1 need 17
       entries in one list.
     - serious
     - Separate error lists used in rotation. R5 raised the count to three.
     - bench run burst
   * - DR2
     - At 300 ns of skew the earliest lane's marker word is overwritten
       8.4 ns after the last lane's marker arrives, and a full flag from the
       synchronized read pointer loses a word.
     - serious
     - Writes never stall. The deskew starts in the cycle after the last
       report and the budget is derived in the specification (FIFO latency
       budget), 6.86 ns against 8.4 ns.
     - bench run skew (1x100G and 2x50G, rx phases swept)
   * - DR3
     - A reset of one domain alone leaves the other side of a two-clock FIFO
       with a stale pointer (MAC FIFO at 40 and 38 shows 90 entries), and
       rst_fab_n alone changes the configuration under running logic.
     - serious
     - Every reset is asserted asynchronously into each domain it reaches
       and clears both sides of each FIFO it touches. rst_fab_n resets the
       whole tile. Minimum length 7.3 ns for each reset. The counter mirror
       replaces the per-read handshake.
     - bench runs resets and reset_all
   * - DR4
     - AND-OR gating skews the clk_a duty cycle by about 10 ps at SS, and a
       flat netlist has no u_clocks for the switch bench.
     - serious
     - NAND-NAND mux with the test input in its output stage, u_clocks kept
       as a module through synthesis and layout, the 444 ps bound checked at
       zero delay and the physical duty cycle by STA.
     - rate-switch bench of u_clocks on RTL and netlist, STA of the mux output
   * - DR5
     - A lane that relocks with a one-bit slip leaves every later codeword
       uncorrectable, because nothing carries lock state to the core.
     - serious
     - Lock state and marker reports cross to the core. A lost lock, a lane
       overflow or three uncorrectable codewords in a row realign the
       group.
     - bench run slip
   * - DR6
     - Root logic of about 124 ps plus a 260 to 300 ps tree exceeds the
       350 ps insertion limit.
     - serious
     - Root logic budgeted at 80 ps and the tree at 270 ps, the mux in low-Vt
       cells at the pins, the trunk on upper layers.
     - first clock tree run, insertion and skew script in every mode
   * - DR7
     - A goal fixed at 46 cycles fails S = 10 and 11 and passes a slow S = 16.
       A run only up to 30% fast may not backlog the decoder.
     - moderate
     - The goal is ceil(544/S), 46 at the chosen S = 12. The throughput run
       feeds the rx clocks exactly 30% fast and is the only run that prints
       the figures.
     - bench run throughput
   * - DR8
     - The size check with cells = 100000 accepts 150,000 cells.
     - moderate
     - None. The limit is a ceiling, and the die is sized from the real scan
       netlist at 48% utilization.
     - cell count at the first synthesis
   * - DR9
     - Limits rounded the loose way, and clk_a and clk_b had no entry in
       scan_shift.
     - minor
     - Periods rounded down and uncertainties up, clk_a and clk_b listed in
       scan_shift.
     - signoff early run and timing in every mode
   * - DR10
     - In 2x50G the second of two codewords that finish together waits for
       the solver and the search, so its buffer half holds more beats.
     - minor
     - The bound is recomputed with the real depths in the specification.
       Halves released at the end of a read held the deskew back by up to 24
       beats at line rate (decoder unit test), so both sub-ports now share
       five segments of 46 beats, released when the correction read starts.
     - bench run split
   * - DR11
     - A miscorrecting Lambda with one root in a pad slot passes the root
       count test.
     - minor
     - A root in a pad slot makes the codeword uncorrectable.
     - unit test of the search with a pad-slot root
   * - R1
     - A realign that falls between lane 0's and lane 1's marker k pairs
       lane 1's marker k with lane 0's marker k+1, 128 words apart, and both
       lanes stay locked.
     - serious
     - Markers carry a sequence number. A group starts only on a full set of
       one sequence number, and a newer report replaces an older one. Three
       uncorrectable codewords in a row also realign.
     - bench run slip
   * - R2
     - rst_fab_n alone clears the configuration within a cycle while the
       core still decodes with it, and the core clock can switch before the
       port is quiet.
     - serious
     - rst_fab_n also resets the core and both lanes, and the core stays in
       reset until the mux has settled on clk_a.
     - bench run resets
   * - R3
     - A counter read needs a handshake of about eight fabric cycles on a
       ring that cannot stall, so a following packet collides with the
       reply, and a core reset during the read leaves the reply undefined.
     - serious
     - The node has a fixed four-cycle delay and answers from a mirror of
       the counters that a free-running handshake refreshes. Reads while
       the mirror is not valid end with an error operation.
     - bench run ring, bench run resets
   * - R4
     - The error pattern g(x)/(x - 1) leaves only S_0 nonzero. Lambda ends
       as a nonzero constant, no root is found, and 30 wrong symbols pass
       as corrected.
     - serious
     - The solver keeps the register length L, and a codeword with L over 15
       or deg Lambda unequal to L is uncorrectable.
     - bench run uncorrectable, unit test of the solver
   * - R5
     - Backlogged at 46 cycles, codewords N and N+2 share one of two lists,
       which N needs for 96 cycles while N+2 takes it after 92.
     - serious
     - Three error lists in rotation.
     - bench runs burst and throughput (errors in the first and last beats)
   * - R6
     - The syndrome queue has two entries, but the solver pops within a
       cycle of a codeword's end and the search takes a result at most once
       in 46 cycles, so at most two ended codewords wait and the second
       entry (307 flops behind its own clock gate) is never filled. Its
       valid term and enable can change no output, and mutants there
       survive every bench.
     - minor
     - One queue entry is enough. Release 1.0 kept the frozen RTL, and
       release 1.1 removes the tail by a functional ECO on release 1.0's
       routed database (section Release 1.1 change below).
     - release 1.0: syndrome-queue unit bench (assertion over about 105,000
       codewords), mutant survivors 14 and 22; release 1.1: the patched
       unit bench and the sign-off of the ECO configuration

Release 1.1 change
==================

Release 1.1 removes the syndrome queue's tail (finding R6) by a patch of the
RTL and its unit bench and by a script on release 1.0's routed database. The
plan of the change was reviewed first (E1 to E4). The patch was then
reviewed before the ECO script was written, with the requirements, the plan
and release 1.0's RTL as input. The cases worked were the queue timeline in
1x100G, 2x50G and rate B, aborted codewords, each domain's reset alone,
quiesce and the port-mode change, and scan capture. No legal sequence was
found that overflows the single entry or loses or corrupts a codeword. The
tightest 2x50G case has sub-port 0 end at cycle 0 and be popped at cycle 1,
and sub-port 1 end at cycle 1 and wait at the head until cycle 33. The next
codeword can end no earlier than cycle 47, so the margin is 14 cycles. A
lockstep run of release 1.0's unit against the patched unit showed no
difference at the ports in about 2.1 million cycles. Findings Q1 to Q4 below
concern how the change is carried out, tested and argued.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Removing the tail flops, tail_valid and the tail gate leaves the tail
       gate's clock subtree without a driver and the next-state and select
       gates of tail_valid without loads. The structure check fails and the
       layout carries floating buffers.
     - serious
     - The ECO sweeps every cell left without loads, and fails if any input
       pin is left without a driver. Each removed or reconnected cell is
       named under the frozen check's except list with its reason.
     - sign-off checks structure and frozen of the ECO configuration, the
       ECO's report of removed cells (947, of them 21 clock buffers)
   * - E2
     - The release netlist enables the head gate by
       codeword_end & (~head_valid | pop), which holds the head in the
       unreachable state head_valid = 1, pop = 0, codeword_end = 1. The
       patch loads it there, and equivalence fails on all 307 head flops.
     - serious
     - The patch enables the head gate by codeword_end alone and sets
       head_valid with priority over pop. The ECO connects the gate's enable
       to the tail gate's enable net and rebuilds head_valid's next state
       with tail_valid at 0.
     - sign-off checks equiv and rtl of the ECO configuration, the
       equivalence check of the ECO'd netlist (make queue-equivalence), the
       unit bench's overflow error and case syndrome_queue_head_enable
   * - E3
     - 13,604 counts the synthesized registers with the 11 register files and
       without the 31 flops of u_clocks. The routed netlist holds 13,624
       flops, so 13,604 - 308 fails on the layout by 20.
     - moderate
     - The targets are counted on the ECO'd netlist: 13,316 flops, 12 clock
       gates and 2,512 gated flops.
     - the count of the ECO'd netlist by make queue-counts, in the run
       record of the ECO
   * - E4
     - Closing the chains around 308 flops shortens the core chains, and a
       chain that loses an odd count changes polarity, while the
       integration notes keep 858 or 859 flops and the old inverted list.
     - moderate
     - The ECO traces each chain from scan_in to scan_out and writes its
       length and polarity. The chain table of the integration notes is
       rewritten from that report.
     - scan shift of all 16 chains of the ECO'd netlist held to the ECO's
       table (make queue-layout-checks)
   * - Q1
     - In the release netlist 210 of the 307 head muxes invert (209 OAI22,
       1 OAI21), so the mux input on the new-entry side is the complement
       of what the head must load. The net that fed the tail flop of the
       same bit has the right polarity, but for 136 bits the tail flop is
       that net's only load. Removing the tail and sweeping before the head
       is reconnected deletes those drivers, and the head stores the
       complement.
     - serious
     - The ECO connects each head flop's D to the net at the D pin of the
       tail flop of the same bit, before anything is removed, so the
       drivers keep a load and the muxes are what the sweep takes.
     - make queue-equivalence and sign-off check equiv, register by
       register
   * - Q2
     - The first patch held the RTL alone. Release 1.0's queue bench does
       not compile against it (it reads tail_valid), the case
       syndrome_queue_end_on_pop edits a line the patch removes, and the
       specification still describes two entries and 2,819 gated flops.
     - minor
     - The patch carries the new unit bench and seven spoiled cases of the
       one-entry unit, and the specification describes release 1.1.
     - make queue-rtl-checks (unit benches and their cases in the patched
       copy)
   * - Q3
     - The patch's comment on the admission rule said that the third
       codeword ends at least 14 cycles after the solver pops the entry.
       With both sub-ports ending one cycle apart while the solver is idle,
       the third ends in the very cycle of the pop.
     - minor
     - The 14 cycles count from the search taking the first codeword, by
       when the entry has been popped. The comment says so.
     - review; the unit bench prints the least e(j+2) - d(j), 14 in every
       seed
   * - Q4
     - The specification's argument bounded the search from the wrong side
       (a result taken no earlier than 33 cycles after the last beat). The
       proof needs the upper bound, which holds only because nothing below
       the search holds an error list. A bench that holds list_ready low 60
       of every 200 cycles keeps every stated premise, yet three codewords
       wait for the search at once.
     - minor
     - The specification derives the bound from
       d(j) = max(e(j) + 33, d(j-1) + 46) and states why it holds: three
       error lists, and a correction that never stalls. A stall below the
       search would overflow the single entry.
     - specification, section Syndrome (u_syndrome); the unit bench's
       measured least margin of 14 cycles

