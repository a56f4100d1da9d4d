=============
Release notes
=============

Each release of Materon-PCS is one routed layout, signed off by one whole
run of the ``signoff`` command from a clean clone, with the project's own
checks of what the command does not measure. A release is named by its
commit.

Release 1.2
===========

Release 1.2 is release 1.1's routed layout after a second functional ECO,
which mends two faults of the RTL seen at the ports:

- rst_core_n cleared the lane receive units, so each core reset sent every
  lane back through SEARCH and CONFIRM and cost one marker period of
  traffic. The specification (section Resets) clears the lane units with
  rst_rxN_n and rst_fab_n only.
- mac_subport loaded the tag of the word that a reset cancelled, and read 1
  for one clk_fab cycle with mac_valid low (interface description, section
  Ports).

Release 1.0's RTL, testbench, flow and configuration stay as they are, and so
do release 1.1's patch and ECO script, which build this ECO's start. The change
is a patch (``eco/reset/reset.patch``) that make applies to a copy under
``build/reset/source`` after release 1.1's patch, a script on release 1.1's
routed database (``eco/reset/eco.tcl``) and a sign-off configuration of its
own, ``signoff/materon_pcs_reset_eco.toml``: the same locked limits, the
copy's synthesis as the reference of the equivalence check, and a frozen
table against release 1.1's final DEF.

The mend
--------

In the patch,

- u_clocks makes lane_rst[1:0] from rst_rxN_n and rst_fab_n through two new
  reset synchronizers, and u_lane0 and u_lane1 take it. rx_rst, with
  rst_core_n, stays on the write sides of the lane FIFOs, so a core reset
  still clears both sides of every FIFO.
- A lane takes rx_rst as fifo_rst and reports no marker word written while
  it is asserted, because the FIFO does not hold that word.
- The synchronizers of the marker report toggles and toggle_seen are no
  longer cleared by the core reset (pcs_sync2 takes a mask of the bits that
  its reset clears), because the lanes keep their toggles through it. A
  receiver cleared alone would see a false report of a stale marker at the
  release. The lock synchronizers stay cleared; they rise after the release
  and cannot show a loss of lock.
- mac_subport's next state has the read side's reset, as mac_valid's has.

The other output registers and crossings were read for the same fault. The
ring node's outputs, the MAC and lane FIFO pointers and the counter mirror's
request and acknowledge are cleared on both sides by the same resets, and
mac_block0 and mac_block1 are datapath behind mac_valid, which the
specification leaves without reset.

The top-level testbench's resets run now reads STATUS at least every 6.7 ns
through a core reset in 1x100G, 2x50G and 1x50G, requires the lock bits to
stay 1 and each group to start on the first complete marker set after the
release, and asserts rst_core_n and then rst_fab_n while the MAC port carries
a word of sub-port 1 with another word of sub-port 1 behind it. Every test
checks mac_subport against mac_valid in every clk_fab cycle. On release 1.1's
sources the resets run fails with each fault (seeds 1 to 3), and with the
patch every run passes.

The ECO
-------

The script reads ``build/queue/pnr/final.odb`` and finds the cells by the
names of their registers. In this order it

1. adds the two synchronizers of lane_rst beside those of rx_rst, each with
   an AND2 of rst_rxN_n and rst_fab_n and an inverter between its stages,
2. moves every input of rx_rst's buffer tree whose registers all lie in the
   lane unit to the new reset, through one new buffer and one new inverter
   for each lane unit, in the polarity that the input had, and leaves the
   inputs that reach the FIFOs' write sides where they were,
3. for each of the four marker_low registers, moves every reader of its
   output outside its own next state to an OR2 with rx_rst, which is the
   marker report held while the FIFO's write side is in reset,
4. joins the reset input of the NOR2 ahead of each toggle synchronizer flop
   and toggle_seen to its data input, which leaves the inverter of the stage
   before, and renames the eight registers that lost their reset to their
   synthesized names,
5. replaces mac_subport's NOR2 by a NOR3 with the MAC FIFO's read-side
   reset, and sweeps the cells left without loads,
6. places each new cell in the run of fill cells nearest its loads, checks
   that no input is left undriven, traces the 16 chains, reroutes every net
   that lost or gained a pin, fills the rest of each opened run, checks that
   no cell moved, and times every mode on its own extraction.

It writes the same files as release 1.1's script, and its except list is
committed as ``eco/reset/frozen_except.toml`` and compared with the written
one by ``make reset-except``.

======================================== ==========
Change                                   Cells
======================================== ==========
reset synchronizer flops                 4
their AND2 and inverters                 4
lane reset buffer and inverter           4
marker report OR2                        4
mac_subport NOR3                         1
added in all                             17
removed (mac_subport's NOR2)             1
fill cells replaced                      21 removed, 24 added
pins reconnected                         78
registers renamed                        8
cells moved                              0
nets rerouted                            55
======================================== ==========

Run and figures
---------------

Release 1.2 is built from commit b03f208. Run 21 made its layout from a
clean clone of c1fcf85 with ``make -j 4 signoff SIGNOFF_FLAGS=--record``
(run record Run 21: the whole run of release 1.2), and ended in SIGNOFF OPEN:
27 checks passed, equiv stays open on its pending row (section Equivalence),
and every own check passed. b03f208 adds tests to the top-level bench of
the reset patch and changes nothing else. Run 22 made it from a clean clone
with ``make -j 4 signoff``, whose record check compared its figures with run
21's (run record Run 22: release 1.2's whole run with the new tests): the
same synthesis, final DEF (MD5 a6494ab2d4b1) and views, SIGNOFF OPEN with 28
checks passed, record among them, and every own check passed. Release 1.2 is
therefore not signed off.

============================== =================== ===================
Figure                         Release 1.1, run 20 Release 1.2, run 21
============================== =================== ===================
Flops (routed netlist)         13,316              13,320
Clock gates, flops behind them 12, 2,512           12, 2,512
Cells, synthesized             91,308              91,374
Setup rate_a, rate_b, SS       +57.85, +120.0 ps   +57.87, +118.3 ps
Hold, FF                       +6.97 ps            +7.13 ps
Power, workload                140.50 mW           140.51 mW
Static IR drop, worst rail     1.81%               1.81%
Core clock skew, SS            14.3 ps             14.3 ps
============================== =================== ===================

Equivalence
-----------

The sign-off's equiv check leaves 43 of 13,320 registers undecided in run
21 (41 of ``u_chien.eval_numerator``, 2 of ``u_syndrome.accumulator``), the
same kind of XOR networks as release 1.1's 46 (section Equivalence of
release 1.1), 36 of them the same registers. None lies in the logic that the
ECO changed, and the rtl check proves the routed netlist against the patched
RTL. The row in ``signoff/pending`` names it a limit of the command
('tool:'). The own cone proof now takes every register of the two arrays,
720 in all, from ``eco/reset/cone_registers.txt``, so that it does not hang
on which of them a run leaves open:

- ``make cone-proof`` proves all 720 next states by their algebraic normal
  forms in about 20 s;
- ``make cone-points`` fails if the run's equiv check leaves open any
  register that the list does not name;
- ``make cone-proof-cases``: a complemented XOR cell, two exchanged D nets
  and a list without the first undecided register each fail.

Release 1.1's ``make queue-cone-proof``, ``queue-cone-points`` and
``queue-cone-proof-cases`` run the same targets on release 1.1's netlists and
its list of 46.

Open items
----------

- equiv: 43 of 13,320 registers undecided, on the 'tool:' row, with the own
  cone proof standing in. Under ``--release`` an open item fails, so release
  1.2 cannot end in SIGNOFF PASS with the release bars while the command
  leaves them undecided. The ``--release`` run after run 21 has not been
  made.
- Mutant 108 of the draw survives the top-level bench in runs 21 and 22
  (section Known limits).
- The project's own equivalence check of an ECO'd netlist ends without an
  answer (INCONCLUSIVE), as for release 1.1; a listed miss.

Hand-off files
--------------

``make handoff`` writes release 1.2's views from the ECO'd layout
(``build/reset/pnr/final.odb``). Run 21 wrote them in its build folder; the
MD5 of each begins as shown. The ports are release 1.1's.

================================= ============ =============================
File                              MD5          Contents
================================= ============ =============================
materon_pcs.gds                   86f8ada823df the ECO'd layout, merged
materon_pcs.lef                   8c7846b052a2 the LEF abstract
materon_pcs.v                     cb59fb83de45 the ECO'd netlist
materon_pcs_SS.spef               1f040864c64e parasitics
materon_pcs_TT.spef               3781e82e2005 parasitics
materon_pcs_FF.spef               62841e1ca4df parasitics
materon_pcs_rate_a_SS.lib         b8801bcc7921 timing model, rate A
materon_pcs_rate_a_TT.lib         30526e4f15a1 timing model, rate A
materon_pcs_rate_a_FF.lib         e6b3ae4e2eb0 timing model, rate A
materon_pcs_rate_b_SS.lib         2c281de8671a timing model, rate B
materon_pcs_rate_b_TT.lib         c356dcd2afeb timing model, rate B
materon_pcs_rate_b_FF.lib         181dc85ea928 timing model, rate B
materon_pcs_scan_shift_SS.lib     dbf2ed9ee4d8 timing model, scan shift
materon_pcs_scan_shift_TT.lib     2f0501bd25db timing model, scan shift
materon_pcs_scan_shift_FF.lib     355579b4230a timing model, scan shift
materon_pcs_rate_a.sdc            ae65241efa07 constraints by mode
materon_pcs_rate_b.sdc            c81f235b211d constraints by mode
materon_pcs_scan_shift.sdc        c3a290e3353d constraints by mode
================================= ============ =============================

Known limits
------------

- A core reset keeps the lanes locked, and a group starts on the first
  complete marker set whose reports reach the core after its release. A
  marker that reaches a FIFO between the release of the FIFO's write side and
  that of the core is in the FIFO but is not taken, so a set that straddles
  those few cycles is passed over and the group starts on the next one. The
  bench accepts either set inside a window of -9.6 to +10.2 ns around the
  release in rate A (-19.3 to +17.6 ns in rate B).
- After rst_fab_n, MARKER_PERIOD is back at its reset value of 1024. A lane
  that finds a marker before the new value is written confirms it only 1024
  spacings later, so the line should carry nothing from rst_fab_n until
  MARKER_PERIOD is written, as the bench holds it.
- The mac_block0 and mac_block1 registers have no reset and carry the FIFO's
  read data while mac_valid is low, as the specification allows for datapath
  behind a valid.
- Mutants 15 and 19 survive the top-level bench as in release 1.1, each
  caught by a unit bench. Of the draw's two new survivors, mutant 21 changes
  the lane's align offset for one cycle at a lane reset's first edge, in
  which the lane writes and reports nothing, so no port shows it (by
  reasoning; the sign-off's proof did not decide it). Mutant 108 lets group
  1 skip seven decoder results instead of one after a start; the resets and
  uncorrectable runs now test the lock loss of a lane reset and the skipped
  results after a start of group 0, but no run restarts group 1 with
  codewords in the decoder (run record Run 22).
- Release 1.1's and release 1.0's other known limits stay, among them the
  rate A duty cycle: the 444 ps core clock phase target is missed (442.3 ps
  at the mux output and 422.1 ps at the shortest core register at SS).

Release 1.1
===========

Release 1.1 is release 1.0's routed layout after a functional ECO that
removes the syndrome queue's tail (design review, finding R6). The RTL,
testbench, flow and sign-off configuration of release 1.0 stay as they are
and rebuild its database byte for byte. The change is a patch of the RTL, the
unit bench and its spoiled cases (``eco/queue/queue.patch``), which make
applies to a copy under ``build/queue/source``, and a script on the routed
database (``eco/queue/eco.tcl``). The sign-off configuration of the release
is ``signoff/materon_pcs_queue_eco.toml``: the same locked limits, the
patched copy as the design, its synthesis as the reference of the
equivalence check, and a frozen table against release 1.0's final DEF.

The ECO
-------

The script reads release 1.0's ``build/pnr/final.odb`` and finds the queue's
cells by name. In this order it

1. connects the D pin of each head flop to the net at the D pin of the tail
   flop of the same bit, which carries the new entry in the polarity the
   head stores (the head's own mux input is the complement on 210 bits),
2. connects the head gate's enable to the net that enabled the tail gate,
   codeword_end,
3. closes each scan chain around the flops to be removed, by connecting
   each following scan input to the net at the scan input of the first
   removed flop of the run,
4. removes the 307 tail flops and the tail gate, and then every cell left
   without loads, over and over,
5. removes tail_valid. The one gate that still reads it (an AO32 of
   head_valid's next state) sees a constant 1 in an AND term, so that pin
   joins another input of the same term, which gives head_valid the
   patch's next state. A second sweep follows.
6. fails if any input pin is left without a driver, traces the 16 chains
   from scan_in to scan_out and writes their lengths and polarities,
7. reroutes every net that lost or gained a pin (incremental global route,
   then detailed route), fills the freed sites with fill and decap, checks
   that no cell moved, and times every mode on its own extraction.

It writes the layout (``final.odb``, ``final.def``, ``final.v``,
``final.spef``), the chain table (``chains.txt``), a report of each removed
cell and reconnected pin (``eco_report.txt``) and the except list of the
frozen check, which is committed as ``eco/queue/frozen_except.toml`` and
compared with the written one by ``make queue-except``.

======================================== ==========
Change                                   Cells
======================================== ==========
tail flops                               307
tail_valid                               1
tail clock gate                          1
clock buffers of the tail gate's subtree 21
hold buffers on scan links               156
head muxes, select and next-state gates  461
and their buffers
removed in all                           947
pins reconnected                         500
cells added (fill and decap only)        1,754
cells moved                              0
nets rerouted                            791
======================================== ==========

The 500 pins are the 307 head D pins, the head gate's enable, 191 scan
inputs after removed flops and one input of head_valid's next-state gate.

Run and figures
---------------

Release 1.1 is built from commit d1ade59 (the layout, the ECO and the
sign-off configuration are those of commit b6b0b6d, and the later commits up
to it add only the own proof of the undecided equivalence points). Run 20
made it from a clean clone with its own build folder: ``make -j 4 signoff
SIGNOFF_FLAGS=--record``, which ran ``signoff run
signoff/materon_pcs_queue_eco.toml -j 4 --record`` and then the own checks
(run record Run 20: the whole run of release 1.1). The sign-off refused
``--record`` and ``--release`` in one run. Run 20 ended in
SIGNOFF OPEN: 27 checks passed, equiv stays open on its pending row (section
Equivalence), and every own check passed. Release 1.1 is therefore not
signed off.

============================== ============== ================================
Figure                         Release 1.0    Release 1.1, run 20
============================== ============== ================================
Flops (routed netlist)         13,624         13,316
Clock gates, flops behind them 13, 2,819      12, 2,512
Cells, synthesized             92,592         91,308
Setup rate_a, rate_b, SS       +57.8, +120.6  +57.85, +120.0 ps
Hold, FF                       +7.0 ps        +6.97 ps
Power, workload                140.66 mW      140.50 mW
Static IR drop, worst rail     1.81%          1.81%
Core clock skew, SS            11.8 ps        14.3 ps
Core chains 0 to 11            858 or 859     769 to 859 (integration notes)
============================== ============== ================================

Run 19 judged the same layout before, in groups with ``--only``, with the
same figures (run record Run 19: the syndrome-queue ECO, judged in parts).

Equivalence
-----------

The sign-off's equiv check compares the ECO'd netlist with the synthesis of
the patched copy, register by register. It leaves 46 of 13,316 registers
undecided (42 of ``u_chien.eval_numerator``, 4 of
``u_syndrome.accumulator``): 656 at patience 3, 46 at patience 12 and the
same 46 at patience 48 (run 19), and the same 46 again in run 20. Synthesis misses the 833 ps estimate of its
clock in both releases and then aims at the period in reach, so its netlist
shifts with any small change: the patched copy's worst path moved from
u_chien (-79.6 ps) to u_transcode (-177.2 ps), and its XOR trees were mapped
anew. The ECO keeps release 1.0's gates. None of the 46 lies in the logic
that the ECO changed.

The next state of each of the 46 is linear over GF(2) in the search or
syndrome registers, with the enable and start terms as products: the XOR of
up to 69 register bits, which a solver that works clause by clause finds hard
to prove equal when the two trees pair the bits differently. The check's
proof does not decide them at any patience tried, so the item stands in
``signoff/pending`` as a limit of the command ('tool:'), and an own check
stands in for these 46 registers alone:

- ``make queue-cone-proof`` (``scripts/cone_proof.py``) reads both netlists
  and the kit's Liberty, pairs registers and ports by name, holds scan_en at
  0, and writes the next state of each listed register as its algebraic
  normal form, the XOR of products of registers and ports, which is unique
  for each function. Equal forms prove equal next states. It proved all 46
  (each form is of degree 2 or 5, of 43 to 137 terms) in about 30 s, in run 20
  as before it.
- ``make queue-cone-points`` checks that ``eco/queue/undecided_registers.txt``
  names exactly the registers that the run's equiv check left undecided, so
  that a later run that leaves others open fails it.
- ``make queue-cone-proof-cases``: a copy of the ECO'd netlist with one XOR
  cell of ``u_chien.eval_numerator[10][4]``'s cone complemented, one with the
  D nets of two listed registers exchanged, and a list one register short
  each fail.

The own proof covers the next state of the 46 registers only; the sign-off's
check proved all else (ports, outputs, clocks, resets, macros and the other
13,270 registers). Its pairing by name is the weaker part: it relies on the
leaves of each cone keeping their names in both netlists. 13,284 of the
13,316 registers have the same name in both; the other 32 belong to the clock
unit, which synthesis keeps as a module and the layout flattens, so that they
differ by the unit's prefix, and none of them is a leaf of the 46 cones (a
leaf without a partner would make the forms differ). A probe of the same proof on all 720 registers of
the two arrays, 674 of which the sign-off proved, passed as well.

The project's own equivalence check with the equivalence checker (``make
queue-equivalence``) ends without an answer (INCONCLUSIVE) with the hints of
either synthesis, while it proves release 1.0's routed netlist in under a
minute; it stays a listed miss.

Open items
----------

- equiv: the sign-off's check leaves the next states of 46 of 13,316
  registers undecided (section Equivalence above). The row in
  ``signoff/pending`` names it a limit of the command ('tool:'), and the own
  cone proof stands in for the 46. Under ``--release`` an open item fails,
  so release 1.1 cannot end in SIGNOFF PASS with the release bars while the
  command leaves them undecided.
- The ``--release`` run after run 20 has not been made; it takes as long as
  run 20, and ends in SIGNOFF FAIL on the open equiv item while that row
  stands.
- The project's own equivalence check of the ECO'd netlist (``make
  queue-equivalence``) ends without an answer (INCONCLUSIVE), with the hints
  of either synthesis; a listed miss.
- Run 19's views were partly stale: its checks were run with ``-o`` on the
  ECO's layout files, so make did not redo the views' netlist and GDS, and
  the folder held release 1.0's ``materon_pcs.v`` and ``materon_pcs.gds``
  beside release 1.1's LEF, Liberty and parasitics. The port check passed
  there because both releases have the same ports. Run 20 wrote every view
  from the ECO'd layout in an empty build folder (Hand-off files below).

Hand-off files
--------------

``make handoff`` writes release 1.1's views from the ECO'd layout
(``build/queue/pnr/final.odb``). Run 20 wrote them in its build folder; the
MD5 of each begins as shown. The LEF, Liberty, parasitics and constraints
equal those that run 19 wrote from the same layout.

================================= ============ =============================
File                              MD5          Contents
================================= ============ =============================
materon_pcs.gds                   03f8fc72567e the ECO'd layout, merged
materon_pcs.lef                   7e6bd4aacb23 the LEF abstract
materon_pcs.v                     d02d2174b1f5 the ECO'd netlist
materon_pcs_SS.spef               596122a23c63 parasitics
materon_pcs_TT.spef               81f79d68b4a8 parasitics
materon_pcs_FF.spef               93e9308856e9 parasitics
materon_pcs_rate_a_SS.lib         941b2eb8c630 timing model, rate A
materon_pcs_rate_a_TT.lib         18537dddacd0 timing model, rate A
materon_pcs_rate_a_FF.lib         1df5395ede89 timing model, rate A
materon_pcs_rate_b_SS.lib         2d87d5dadf9f timing model, rate B
materon_pcs_rate_b_TT.lib         cdbb9436dd79 timing model, rate B
materon_pcs_rate_b_FF.lib         993e559b972e timing model, rate B
materon_pcs_scan_shift_SS.lib     821961599c7e timing model, scan shift
materon_pcs_scan_shift_TT.lib     89920438fb9c timing model, scan shift
materon_pcs_scan_shift_FF.lib     a06b64409d4b timing model, scan shift
materon_pcs_rate_a.sdc            ac2a8beacb9b constraints by mode
materon_pcs_rate_b.sdc            a2f685460de7 constraints by mode
materon_pcs_scan_shift.sdc        4eef07857991 constraints by mode
================================= ============ =============================

Known limits
------------

- The syndrome queue's single entry holds only because the search never
  waits for an error list. A later change that stalls the search would
  overflow it (specification, section Syndrome (u_syndrome)).
- Two mutants of the sign-off's draw survive the top-level testbench in runs
  19 and 20 (the mutants check passes with them). Mutant 15 holds the admission
  count's low bit (``u_syndrome.reserved[0]``) at 0; the patched unit bench
  catches it at cycle 189 (case ``syndrome_queue_reserved_low_bit``).
  Mutant 19 breaks the clock mux interlock, as in release 1.0, and only the
  rate-switch bench of u_clocks catches it. Mutants 14 and 22 of release
  1.0 lay in the removed tail.
- Release 1.0's known limits that the change does not touch stay: the rate
  A duty cycle, the ring's port budgets, the clock pins' minimum periods,
  the typical-only register file views and the untraced count difference.

Release 1.0
===========

Release 1.0 is commit 9026c0a: the frozen RTL of commit 0740f92 with the
flow of commit ddce3f9 and the project's checks and view generator as they
stood at that commit. Run 18, the release run, built it from a clean clone of
that commit with its own empty build folder by ``make signoff
SIGNOFF_FLAGS=--release`` (now ``make signoff-1.0``), which ran ``signoff run
signoff/materon_pcs.toml -j 4 --release`` and then the project's own checks.
It ended in SIGNOFF PASS with the release bars, every figure within the
record of run 17, and every own check passed (run record Run 18: release
run, 1.0). The pending list was empty. The run of record is run 17 on commit
383a35e, whose figures are in ``runs/signoff.csv``.

In the same clone and on the same layout, ``make handoff handoff-cases
load-test load-test-cases`` passed (5 min 43 s), and so did ``make
rate-switch-test rate-switch-cases duty-cycle-cases``. The layout, the
netlist and every view are byte for byte those of run 17. A later check of
the release, from a clean clone of main at 5ee92d8 with ``make signoff`` at
-j 4, also ended in SIGNOFF PASS with every own check passed (17,002 s, the
final DEF's MD5 beginning cd4b71ab7e46, as in runs 16 to 18).

The floorplan stage prints 24 STA-3294 warnings there (tools/README.rst,
section Log excerpts): the crossing bounds of the constraints, set_max_delay
and set_false_path -hold with -to pin lists, are dropped when the scan swap
at the end of that stage replaces the flops. The steps of the stage after the
swap are global_connect, the check that every supply pin is on its net,
check_power_grid, report_design_area and write_db, and none of them reads
timing. Every later stage reads the constraints again, so the layout is
constrained. Reading them again within the floorplan stage waits for the next
revision of the flow, which is locked for release 1.1.

Hand-off files
--------------

``make handoff HANDOFF_LAYOUT=build/pnr/final.odb`` writes release 1.0's
views from its routed layout. The integration notes, section Hand-off views,
say what each holds and how it was made.

=============================== ===============================================
File                            Contents
=============================== ===============================================
materon_pcs.gds                 the layout, merged with the kit's cells
materon_pcs.lef                 the LEF abstract
materon_pcs_rate_a_SS.lib,      timing model in rate A at SS, TT and FF, with
_TT.lib, _FF.lib                the clock pin bounds
materon_pcs_rate_b_SS.lib,      timing model in rate B at SS, TT and FF, with
_TT.lib, _FF.lib                the clock pin bounds
materon_pcs.v                   the routed netlist
materon_pcs_SS.spef, _TT.spef,  parasitics of the routed tile
_FF.spef
materon_pcs_rate_a.sdc,         the tile's constraints by mode
_rate_b.sdc, _scan_shift.sdc
=============================== ===============================================

After the release, main added the scan_shift views
(``materon_pcs_scan_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``) and their load
test, the timed rate-switch bench and the admission check of the
syndrome-queue unit bench, with no change to the RTL, the sign-off's
testbench, the constraints or the flow.

Known limits
------------

- Three mutants of the sign-off's set survive the top-level testbench
  (numbers 14, 22 and 19); the sign-off's mutants check passes with them.
  Mutants 14 and 22 change the syndrome queue's second entry, which no legal
  input fills (finding R6, removed in release 1.1). Mutant 19 breaks the
  clock mux interlock. It changes only the shape of the core clock's edges,
  which nothing at the ports shows in a simulation without delays, and the
  bench may not look inside the tile; the rate-switch bench of u_clocks
  catches it.
- Design review finding R6: the syndrome queue is one entry too large. Its
  second entry (307 flops behind their own clock gate) is never filled. The
  RTL was frozen, so the change waited for release 1.1.
- In rate A the core clock's high phase at the mux output is 442.3 ps at SS
  (run 18, ``make duty-cycle``), 2.1 ps under half the clk_a period, since the
  NAND mux rises and falls unequally. The shortest phase at a core register is
  422.1 ps at SS, 395.7 ps with the constraints' derates. The specification's
  444 ps target is missed. Only the zero-delay benches hold it, and there
  every phase is a phase of the ideal source. The views bound clk_a's high
  phase at 325.2 ps at SS, so the chip must check by hand that the source's
  duty-cycle error and jitter, with its own distribution, stay within the
  119.2 ps that leaves (265.2 ps for clk_b).
- The ring's port budgets (375 ps in, 375 ps out) add up to 83.3 ps more
  than the clk_fab period of 833.3 ps. They compose only through the tile's
  own slack on those paths: the load test of the views reads 449.9 ps of
  tile-to-tile setup slack on the ring at SS and 77.3 ps of hold at FF.
- Each clock pin's minimum period in the views is the mode's period itself,
  so the chip's period check passes with no slack, and a chip clock defined
  a rounding step shorter fails it.
- Every register file has a typical view only, derated by 10% in the
  constraints; the three SPEF files hold the same parasitics, since the kit
  has one set of extraction rules.
- The synthesized cell count of the sign-off (92,592) and the by-unit count
  of the specification (92,603) differ by 11 cells, not traced. Synthesis's
  own report of the flat netlist gives 92,603 cells, of which 11 are the
  register files, and 92,603 - 11 = 92,592; how the sign-off counts was not
  read.
- A whole sign-off run takes about four hours (14,261 s in run 18), most of
  it in nine single-thread timing sessions of about 40 minutes (run record
  Timing session runtime and the mode constraints).

Not run for release 1.0: LVS by the flow's own target (the sign-off's lvs
check passed) and a chip-level timing with a real clock distribution and wire
between tiles. The sign-off reported lock, frozen, antenna, rebuilt, levels
and faults as not applicable: the clean clone had no reference lock beside
it, the configuration freezes nothing and lists no rebuilt view and no fault,
no macro is a hardened block, and the kit has no antenna rules.
