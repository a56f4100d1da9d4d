====
Runs
====

Each row is one run of the flow on the whole tile. Slack is at SS with 5%
OCV and the specification's uncertainty, with ideal clocks until a clock tree
exists. Area is the standard-cell area of the stage.

=== ====================== ========== ========== ========== ========== ======== ===== ============
Run Stage reached          WNS rate_a TNS rate_a WNS rate_b Hold       Overflow DRC   Area (um2)
=== ====================== ========== ========== ========== ========== ======== ===== ============
1   synthesis              -706 ps    n/a        +487 ps    n/a        n/a      n/a   12,489
2   placement              +6.0 ps    0          +108.2 ps  -6.7 ps    not run  n/a   14,083
3   synthesis              +3.9 ps    0          +487 ps    n/a        n/a      n/a   n/a
4   placement              +50.0 ps   0          +50.0 ps   -6.7 ps    not run  n/a   14,241
5   placement              +38.2 ps   0          +38.2 ps   -6.7 ps    not run  n/a   14,253
6   placement              +78.8 ps   0          +78.8 ps   -6.7 ps    not run  n/a   14,599
7   whole sign-off         +46.4 ps   0          +88.9 ps   -36.7 ps   none     0     15,479
8   routed, own checks     +64.2 ps   0          not run    +8.8 ps    none     0     n/a
9   routed, ir alone       +54.3 ps   0          not run    +7.2 ps    none     0     n/a
10  whole sign-off         +48.5 ps   0          +58.8 ps   +3.3 ps    none     0     n/a
11  routed, estimate       +21.3 ps   0          not run    +7.4 ps    none     0     n/a
12  routed, extracted      -193.4 ps  n/a        -193.4 ps  -384.1 ps  none     0     n/a
13  routed, extracted      +32.0 ps   0          +113.0 ps  +9.5 ps    none     0     n/a
14  clock tree             -44.4 ps   n/a        not run    +5.2 ps    n/a      n/a   n/a
15  routed, ECO            +46.3 ps   0          +115.4 ps  +5.7 ps    none     0     n/a
16  whole sign-off         +57.8 ps   0          +120.6 ps  +7.0 ps    none     0     15,386
17  run of record          +57.8 ps   0          +120.6 ps  +7.0 ps    none     0     15,386
18  release run            +57.8 ps   0          +120.6 ps  +7.0 ps    none     0     15,386
19  ECO, sign-off in parts +57.9 ps   0          +120.0 ps  +7.0 ps    none     0     15,208
20  ECO, whole run, record +57.9 ps   0          +120.0 ps  +7.0 ps    none     0     15,208
21  ECO 2, whole, record   +57.9 ps   0          +118.3 ps  +7.1 ps    none     0     15,210
22  ECO 2, whole, tests    +57.9 ps   0          +118.3 ps  +7.1 ps    none     0     15,210
=== ====================== ========== ========== ========== ========== ======== ===== ============

Runs 9 and 11 give the global-route estimate of the flow, run 10 the sign-off's
extracted figures. Runs 12, 13 and 15 give the flow's own extraction of the
routed layout, as the ECO and final stages print it, and run 14 the estimate
after the clock tree. The sign-off's timing of run 11, read after the table
was written, is in its record. Run 3 is synthesis only, after the pipelining that run 1 called for. A trial
synthesis at SYMBOLS_PER_CYCLE = 10 is recorded in the record of run 1.

Records
=======

- 001_first_synthesis.rst
- 002_first_placement.rst
- 004_placement.rst (and run 5)
- 006_clock_gates.rst
- 007_first_signoff.rst (and run 8)
- 008_signoff_supply_grid.rst (runs 9, 10 and 11)
- 009_closure_flow.rst (run 11 judged by sign-off, runs 12 to 15)
- 010_run16.rst
- 011_run17.rst (the run of record)
- 012_timing_runtime.rst (where a timing session of the run 16 layout spends its time)
- 013_release.rst (run 18, the release run of release 1.0)
- 014_timed_rate_switch.rst (the timed rate-switch bench on the layout of run 18)
- 015_queue_eco.rst (run 19, the syndrome-queue ECO of release 1.1, judged in parts)
- 016_release_1_1.rst (run 20, the whole run of release 1.1 with --record)
- 017_release_1_2.rst (run 21, the whole run of release 1.2, after the lane-reset ECO, with --record)
- 018_release_1_2_bench.rst (run 22, release 1.2's whole run with the tests for run 21's survivors)
