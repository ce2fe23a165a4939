rsu_chip route 7
================

The release run: ``make signoff`` from a clean checkout of commit ecfb5b2 in an empty build folder,
with the Makefile's own settings (rsu_fe on 4 threads, CPUs 0-3; rsu_chip on 8 threads, CPUs 0-7).
It builds rsu_fe route 5 and rsu_chip route 7 from the RTL to GDS, writes the hand-off views, runs
the sign-off at both levels and the own checks. The flow is that of route 6, whose run did not get
past the ECO's shift round before its build folder was lost with the machine, so route 7 is also the
first routed sign-off of the second insertion attempt. From the start of synthesis to the end of
the top's sign-off the run took 3 hours and 24 minutes.

Both levels repeated their earlier runs at the same thread counts: rsu_fe route 5 gives route 4's
slack (+0.319 ns setup, +0.080 ns hold) and cell area (208,387 um2), and rsu_chip route 7's tree
stage and global route give route 6's figures to the picosecond (core_clk 3.055 to 4.048 ns after
the tree stage's repair, setup -0.450 ns after repair at global route).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - rsu_fe route 5, synthesis to views and fill
     - setup +0.319 ns, hold +0.080 ns; the ECO had nothing to repair
     - 28 minutes (4 threads)
   * - rsu_chip tree stage
     - 252 tree nets split, 671 group buffers, 490 balancing buffers to one target of 3.504 ns in shift;
       after repair, slow, placement parasitics: adc_clk 3.011 to 3.641 ns (skew 0.629), core_clk 3.055
       to 4.048 ns (0.993), host_clk 3.129 to 3.414 ns (0.285); setup -1.17 ns (TNS -2.29)
     - 20 minutes (8 threads)
   * - global route
     - setup -0.560 ns before repair and -0.450 ns after (TNS -3.984), hold -0.027 ns slow and
       -0.021 ns fast after; overflow 0, 3.89 m of wire
     - 12 minutes
   * - detailed route
     - 0 violations, no antenna violation
     - 28 minutes
   * - ECO, functional round
     - before: setup -0.064 ns, hold -0.050 ns slow and -0.116 ns fast; 35 load buffers, 15 cells
       resized, 153 hold buffers, 247 cells in all and 1,401 nets routed again; after: setup -0.076 ns
       (TNS -0.212), hold +0.134 and +0.029 ns
     - 25 minutes
   * - ECO, shift round
     - before: hold -0.430 ns slow (TNS -3.019) and -0.023 ns fast; load repair on global routes
       stopped with ``RSZ-0074`` and ran on placement parasitics; 42 cells, 93 nets; after: hold
       +0.142 and +0.035 ns, seven long-wire buffers at 0.32 to 0.36 pF in the round's own extraction
     - 14 minutes
   * - final stage, layout, views
     - GDS with seal ring and fill, hand-off views, pad table check (80 rows as in the database)
     - about 20 minutes

Sign-off
--------

The recipe ran ``signoff run signoff/rsu_fe.toml -j 8`` and ``signoff run signoff/rsu_chip.toml -j 8``
(signoff 1.6d). rsu_fe: SIGNOFF PASS, 30 checks. rsu_chip: SIGNOFF FAIL, 25 checks pass, in 45
minutes (DRC 2,741 s). The top's exit status stopped the recipe there, so the scan shift, the reset
simulation and the own checks were then run by hand with the recipe's own commands, from the same
checkout and build folder. The recipe was changed afterwards to run every step and fail at the end.

- DRC (591 rules with density and the coverage windows), LVS, antenna, IR (0.255% on VSS), gatesim,
  equivalence, bench, mutants, coverage, power (61.92 mW on the workload) and structure pass.
- crossings and clocks pass every item. They fail only on their pending rows, under which nothing
  fails, so the rows are removed. The stitch's change cured route 5's crossing, and no clock pin
  is over the typical clock slew.
- slack: setup -0.0757 ns at the slow corner on 3 of 9,938 endpoints (``u_array.u_rotate.b_held[4]``
  to ``u_array.u_rotate.product[29]``, TNS -0.212 ns). Hold passes in both modes (+0.035 ns at the
  fast corner, ``u_host_tx.read_pointer[1]`` to the frame queue's ``B_ADDR[1]``).
- electrical: ``u_table_data`` ``A_DIN[31]`` at 0.84 ns and ``A_DIN[40]`` at 0.660 ns against the
  SRAM's 0.595 ns (3 pins at the slow corner, 1 at the typical), and 7 long-wire buffers over
  300 fF (``wire14853/X`` 361.2 fF).
- routing: the tool row (bond pads counted against Metal5) fails as before.
- record: the top has no row in ``runs/signoff.csv`` until it passes.

``signoff run --release`` at both levels, each into a folder of its own, on the same databases:
rsu_fe SIGNOFF PASS (30 checks); rsu_chip SIGNOFF FAIL with the same 25 passing checks and the same
items, since the release bars leave nothing open.

With the two stale rows removed, ``signoff run --only crossings,clocks,slack,electrical,routing,record``
on the same databases passes crossings and clocks and leaves slack, electrical, routing and record
open (SIGNOFF PARTIAL). Every other check passed in the full run, so a full run with the present
pending list would read SIGNOFF OPEN, not PASS; it was not run.

Scan shift flushed the four chains of the chip (10,318 flip-flops) and the block's chain (1,401) on
the final netlists, and the reset simulation passed.

Own checks, from the same run's databases and the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - route 7
     - route 5
   * - flat utilization
     - 54.22% (miss)
     - 54.64%
   * - insertion at the slow corner, adc_clk, core_clk, host_clk
     - 3.644, 4.012, 3.212 ns (miss for adc_clk and core_clk)
     - 4.079, 4.519, 3.655 ns
   * - skew at the slow corner, adc_clk, core_clk, host_clk
     - 0.763, 1.237, 0.243 ns (miss for adc_clk and core_clk)
     - 0.897, 1.260, 0.297 ns
   * - fast corner, both modes
     - pass (1.701 ns, skew 0.471 ns at most)
     - pass
   * - flat timing
     - func slow setup -0.076 ns (miss), hold +0.142 ns; func fast, shift slow and fast pass
     - func slow setup -0.100 ns
   * - hold cells, rsu_chip and rsu_fe
     - 2.01% and 2.43%
     - 2.65% and 2.43%
   * - idle power
     - 11.89% (idle 6.032 mW, full load 50.727 mW)
     - 13.64%
   * - current density, rsu_chip and rsu_fe
     - 32.39% and 9.05% of the limit
     - 23.73% and 9.05%
   * - signal layers
     - no signal or clock wire above Metal5 in 41,772 nets
     - 0 of 41,947

The flat reports list 1,161 drivers without parasitics: ports, the output pads' bond pad pins,
unused SRAM outputs, the tree builder's dummy loads and one buffer, ``wire13273``, that hangs on a
clock net and drives nothing.

ECO trials on the release run's layout
--------------------------------------

Both ran ``flow/rsu_chip/eco.tcl`` on copies of the release run's databases, 7 threads on CPUs 8-14,
and are judged by the round's own extraction, slow corner.

- t4: a third functional round on the shift round's database. Setup went from -0.076 ns (TNS
  -0.212) to -0.054 ns (TNS -0.101) with 11 cells, and five of the seven long-wire buffers came under
  300 fF (two left at 0.31 pF).
- t6: as t4, with one buffer put in front of the clock pin of each register that the extraction
  showed short by up to 0.15 ns and whose launches and input hold checks had 0.25 ns to spare (useful
  skew), before the round's repair. One register qualified (``product[29]``). Setup came to
  -0.056 ns on one endpoint (TNS -0.056). A first version, placed after the repair, found no register
  to move, because repair met every path on its estimates (+0.128 ns) before the routes took it
  back.

Each round gains about 0.02 ns on the worst path, and repair on estimates keeps missing what the
routes add, so neither change is taken into the flow and their code is not kept.

Trials beside the release run
-----------------------------

Two more insertion attempts ran to global route on CPUs 8-14 while the release run went on, each
from the release run's synthesized netlist and rsu_fe route 5, in work folders of their own.

Fourth attempt, t2: the south row of front ends mirrored about its horizontal axis
(``CHIP_FE_SOUTH_FLIP=1``, MX for u_fe1 and R180 for u_fe0). Each front end has its clock pins low on
its east edge, so the south row's pins sat 2.1 mm of chain from the core clock pad. Mirrored, they
sit at the middle of the 2 x 2 group, about 420 um nearer. Arrivals after the tree stage's repair,
slow, ``func``, placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - route 7
     - t2
   * - adc_clk, all sinks
     - 3.011 to 3.641 ns (skew 0.629)
     - 3.043 to 3.508 ns (0.465)
   * - core_clk, all sinks
     - 3.055 to 4.048 ns (0.993)
     - 2.972 to 3.840 ns (0.869)
   * - host_clk, all sinks
     - 3.129 to 3.414 ns (0.285)
     - 2.999 to 3.376 ns (0.377)
   * - front-end core clock pins, against their target
     - 1.798 to 2.093 ns (1.699)
     - 1.785 to 1.890 ns (1.659)
   * - setup after the tree stage's repair
     - -1.17 ns (TNS -2.29)
     - -2.61 ns (TNS -31.58)
   * - setup after repair at global route
     - -0.450 ns (TNS -3.984)
     - -0.714 ns (TNS -8.728)

The mirror takes 0.21 ns off the latest core_clk sink and 0.12 ns off its skew, but setup loses
0.26 ns at global route (``u_array.next_sum[14]``), so the switch stays off. The trial was stopped
at the start of detailed routing.

Fifth attempt, t3: t2's tree, then every branch balanced again at global route on the global
router's own parasitics, the front ends' pins and the SRAM pins counted as sinks, before the
stage's repair. The global route stage reported, slow, ``func``:

.. list-table::
   :header-rows: 1

   * - domain
     - before the balancing
     - after (191 delay buffers, target 3.654 ns in shift)
   * - adc_clk
     - 2.876 to 3.466 ns (skew 0.591)
     - 3.112 to 3.619 ns (0.507)
   * - core_clk
     - 2.958 to 3.764 ns (0.806)
     - 2.970 to 3.798 ns (0.828)
   * - host_clk
     - 3.017 to 3.345 ns (0.328)
     - 3.113 to 3.526 ns (0.413)

The balancing adds delay at the root of a branch whose latest register group is early, and the
earliest core_clk registers sit inside branches whose latest group is on time, so the core skew did
not move. The stage then stopped in the repair that follows (``EST-0104 inconsistent parasitics
state``). The attempt was not pursued and its code is not kept.

The global router's own arrivals correct a figure of route 6's record. That record gave core_clk
2.403 to 3.692 ns "with the global route's parasitics", read from the global route stage's database
with its guide file loaded by ``read_guides``. Read the same way, t2's database gives 2.443 to
3.600 ns, while the stage itself, on the routes it had just built, reported 2.958 to 3.764 ns. The
guide-file reading understates the clock wires, so the spread that it showed was not there, and the
premise of the fifth attempt (placement estimates that differ from the global routes by branch) does
not hold: the tree stage's figures stand within about 0.1 ns.

What limits, after five attempts: the front ends' own trees span 0.36 ns of core_clk latency and
0.45 ns of adc_clk latency between their earliest and latest registers (the views of rsu_fe route
5), which leaves 0.24 and 0.15 ns of the 0.6 ns skew for the top. The top's core registers spread
over 0.7 ns within their regional trees. A front end's core clock pin is reached after about 1.1 ns
of pad, root gate and tap and 0.7 to 1.0 ns of chain, so its latest registers arrive near 3.8 ns
against 3.5 ns at the slow corner.
