===============================================
Timing session runtime and the mode constraints
===============================================

In the whole sign-off of run 16 each of the nine timing sessions (rate_a,
rate_b and scan_shift at SS, TT and FF, one thread each) took about 40
minutes, while the final stage of the flow times the same layout in minutes.
The mode constraints were suspected. This record measures where a timing
session spends its time on the routed layout of the run 16 flow (the build
from the same flow inputs as commit 383a35e, its ``final.odb``, ``final.v``
and ``final.def``), with the constraints of ``flow/constraints`` unchanged.

Method
======

Every session is a fresh one on one thread. The libraries of the corner and
the routed database are loaded as ``scripts/load_corner.tcl`` does, and its
``extract_layout`` procedure wrote one SPEF (108,640 nets, 7 s), which every
session reads. The constraints are read as ``read_mode`` of the same script
reads them, with ``SIGNOFF_MODE`` set and ``::clock_tree_built`` at 1. Each
step below was timed with ``clock milliseconds``:

.. code-block:: tcl

    read_spef final.spef
    read_sdc flow/constraints/rate_a.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -min_pulse_width -min_period
    report_checks -path_delay max -group_path_count 200 -format full_clock_expanded
    report_checks -path_delay min -group_path_count 200 -format full_clock_expanded

The steps ran in the router's timer on ``final.odb`` and in OpenSTA 3.1.0
(``sta -threads 1``) on ``final.v`` with the same SPEF. To split the read of
the constraints, every SDC command and every proc of ``materon_pcs.sdc`` was
wrapped in a copy of the session that adds up its wall time, its calls and
the objects given to ``-from``, ``-to`` and ``-through``. The session scripts
stayed in the build folder. A whole sign-off run shared the machine, so a
step repeated in another session differs by up to 25%.

Times
=====

Seconds of wall time per step, unmodified constraints:

============================== ====== ====== ========== ====== ======= ======= ==========
Step                           Router Router Router     Router OpenSTA OpenSTA OpenSTA
------------------------------ ------ ------ ---------- ------ ------- ------- ----------
Mode and corner                rate_a rate_b scan_shift rate_a rate_a  rate_b  scan_shift
                               SS     SS     SS         FF     SS      SS      SS
============================== ====== ====== ========== ====== ======= ======= ==========
Libraries and layout           2.0    2.0    1.5        2.0    11.6    14.2    15.1
SPEF                           3.0    2.9    2.3        2.7    21.7    23.1    24.0
Constraints (``read_sdc``)     7.2    8.8    3.7        7.0    87.6    77.5    50.0
Worst setup, first update      1.3    1.8    2.4        1.8    52.9    65.3    60.7
Worst hold                     0.0    0.0    0.0        0.0    0.0     0.0     0.0
Pulse width and period checks  0.1    0.2    0.1        0.2    0.8     0.9     1.1
200 paths a group, setup       0.2    0.3    0.1        0.3    1.1     1.6     0.8
200 paths a group, hold        0.2    0.2    0.1        0.2    0.5     0.6     0.4
Sum                            14.0   16.2   10.2       14.2   176.2   183.1   152.1
Worst setup slack (ps)         37.63  119.05 377.85     240.02 39.21   115.83  377.75
Worst hold slack (ps)          23.82  23.82  23.82      10.40  23.81   23.81   34.74
============================== ====== ====== ========== ====== ======= ======= ==========

The router's worst setup at SS and worst hold at FF equal the ``timing
final`` lines of the run 16 flow. The router counts 30,875 timed endpoints in
the functional modes and 30,882 in shift, OpenSTA 28,867 and 28,874. Memory
stayed under 1.1 GB in the router and 1.7 GB in OpenSTA.

Cause
=====

The generic steps take 10 to 16 s a session in the router and 2.5 to 3
minutes in OpenSTA, so they account for less than a tenth of the 40 minutes
of a sign-off session. Within them, the constraints cost OpenSTA about 75 s of
each functional session that the same constraints read flat would not cost (a
second arrival search and the register loops). They also hold a trap that
costs 14 minutes when the constraints are read twice in one session.

The port budgets call ``at_mean_arrival clk_fab``, the helper that the SDC
sources from the sign-off's ``sdc.tcl``. It needs clock arrival times, so the
session's first delay calculation and arrival search run inside the read of
the constraints (69.7 s of the 85.5 s read of rate_a, 5.2 s in the router).
The scan port bounds, the reset bounds and the 14 crossing bounds that follow
it make those arrivals invalid, and the first report searches again (53 to
68 s). When the same constraints are read back flat (the router's
``write_sdc`` output, whose reference pins are already resolved), delay
calculation and one search take 80.6 s together, against about 130 s for the
helper's update and the second search.

The helper is far slower when path exceptions exist at the time of its
call. With the register exceptions moved ahead of the port budgets in a copy
of the file, the read took 735.5 s (730.9 s of it in the helper in the
instrumented session). A second ``read_sdc`` of the unchanged file, in the
session that still held the exceptions of the first read, took 861.1 s, of
which 846.5 s were the helper's, against 67.8 s for its first call. The
timing after the second read is the same (39.21 ps and 23.81 ps). The file
calls the helper before any exception, so a single read in a fresh session
does not meet this, but a session that reads the constraints twice spends 14
more minutes in OpenSTA. The router takes 6.6 s for the second read. From the
log of the OpenSTA session (rate_a, SS)::

    step read_sdc                   84.91 s
    step read_sdc_again            861.06 s
      at_mean_arrival                   2 calls    914.261 s  longest  846.455 s
      clock_registers                  38 calls     23.134 s  longest    1.206 s
    step worst_max                  60.80 s

The loops of ``register_clocks`` and ``clock_registers`` take 13.5 s of
OpenSTA time and 4.5 s in the router. ``clock_registers`` is called 19 times
(14 crossings, 5 reset domains), and each call walks every register data pin
(42,416) or asynchronous pin (28) of the design in Tcl to pick those of one
clock and one name pattern, 607,588 name queries in all. Creating the
exceptions themselves is cheap:

============================== ===== ========================== ====== =======
Part of the rate_a read, SS    Calls Objects                    Router OpenSTA
============================== ===== ========================== ====== =======
``at_mean_arrival``            1     1,448 input and 1,456      5.2    69.7
                                     output delays on its pin
``register_clocks``            1     13,635 clock pins          1.9    1.7
``clock_registers``            19    42,416 data pins a call    2.6    11.8
``set_max_delay``              20    45,610 ``-to``, 46         0.06   0.79
                                     ``-from``
``set_false_path``             18    45,594 ``-to``, 30         0.03   0.34
                                     ``-from``
Rest of the file                                                0.2    1.2
Whole read                                                      10.0   85.5
============================== ===== ========================== ====== =======

Of the 38 exception commands of rate_a the timer keeps the 20 bounds and
merges the 18 false paths into 5, and ``write_sdc`` gives 95,728 lines for
each functional mode and 16,708 for shift (95,726 and 16,706 in the sign-off's
``effective.sdc``). In shift the hold exception of the scan flops' D inputs
takes 13,631 ``-to`` objects and 0.02 s to create, and it adds nothing
measurable to a search (shift without any register exception: first update 3.3
s in the router, against 2.4 s with them).

The exceptions slow a whole update only a little. With the flat file,
OpenSTA's first update takes 80.6 s with the exceptions and 72.3 s without
them. Ten path searches with ``-through`` a register output took 6.6 to
10.6 s with the exceptions and 5.8 to 6.5 s without them. A first slack query
at a pin costs about 8 ms with or without the exceptions (16.1 s and 17.3 s
for 2,000 pins), and a repeated one nothing.

Proposed fix
============

The constraints are unchanged by this record. Two changes are proposed for
``materon_pcs.sdc``:

- ``register_clocks`` also gathers the data and asynchronous pins of every
  register by instance name, in one pass each, and ``clock_registers`` picks
  the instances of its clock with ``lsearch -glob`` and takes their pins from
  that table, instead of walking every register pin again on each call. The
  clocks of a register still come from its clock pin under the mode's case
  analysis. ``all_registers -clock`` is no substitute, because it ignores case
  analysis: with it, the rate_a reset bound of the core's reset synchronizer
  took the clk_b period (1,333.333 ps) in place of clk_a's (888.888 ps), and
  the D pins of the two mux enable registers went to each other's crossing
  bound.
- The port budgets stay ahead of every path exception, and a session that has
  read the constraints must not read them again without first removing its
  exceptions, because the helper's cost grows tenfold with exceptions in
  place. ``repair_electrical`` of the flow reads the constraints again in its
  session, which costs the router nothing but would cost OpenSTA 14
  minutes.

No change is proposed for the shift hold exception or for the pin lists of the
crossing bounds, whose size costs under a second.

Demonstration
=============

The first change was made on a copy of the constraints in the build folder.
Read into the router, the copy gives the same constraints as the original:
the sorted output of ``write_sdc`` differs in no line in rate_a, rate_b and
scan_shift at SS and in rate_a at FF. Worst setup, worst hold and the count
of endpoints are the same before and after in every session:

======================== ========== ========= ========= ============ ===========
Mode, corner and timer   Setup (ps) Hold (ps) Endpoints Loops before Loops after
                                                        (s)          (s)
======================== ========== ========= ========= ============ ===========
rate_a SS, router        37.63      23.82     30,875    4.5          1.3
rate_b SS, router        119.05     23.82     30,875    4.4          2.0
scan_shift SS, router    377.85     23.82     30,882    4.8          4.9
rate_a FF, router        240.02     10.40     30,875    not split    not split
rate_a SS, OpenSTA       39.21      23.81     28,867    13.5         2.9
scan_shift SS, OpenSTA   377.75     34.74     28,874    not split    not split
======================== ========== ========= ========= ============ ===========

The loops are ``register_clocks`` and every ``clock_registers`` call. In shift
almost all of it is the first clock query, which runs the delay calculation of
the clock network (3.9 s). The change saves about 10 s of each functional
session in OpenSTA and 2.4 to 3.2 s in the router. The second change was not
demonstrated.

Not measured
============

- The 40 minutes themselves. The run log gives only the end time of each
  check, and the sign-off's own scripts were not read, so what its timing
  session does beyond the steps above (its report holds 205,607 rows for
  rate_a at SS, 108,992 of them pulse widths and 57,838 slacks) was not
  looked at. Whether it reads the constraints twice in one session is not
  known.
- The exception audit, TT, FF in OpenSTA, and rate_b in OpenSTA with the
  changed copy.
- Removing the exceptions before a second read, which the second change
  relies on. OpenSTA 3.1.0 has no ``reset_path``, and its
  ``unset_path_exceptions`` stopped the session because it needs ``-from``,
  ``-through`` or ``-to``, so no removal was timed.
- Why OpenSTA reads hold in shift at SS as 34.74 ps where the router reads
  23.82 ps, and why the sign-off reads setup 20 ps higher than both (57.8 ps
  in rate_a).
