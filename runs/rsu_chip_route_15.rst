rsu_chip route 15
=================

Route 15 lays out the top again after the repair of ``snap_seq``'s restart with ``search_en`` = 0,
which now waits for the samples in flight as the front-end stop does. It is also the first run of
the two flow fixes that route 14's sign-off misses called for: the delay-cell stage's second pass
and the scan stitch that looks for a pad through buffers. The block is rsu_fe route 7, whose stages
were all current in the build folder. The run used the repository's make targets in build/::

    make chip-gds CHIP_CPUS=0-7 CHIP_THREADS=8 FE_CPUS=0-7      (0ab9ee4)

Commits after 0ab9ee4 change documents, the bench and the model's figures only, except dcf2f07,
which takes the design file out of the synthesis stages' digest, and fbee622, the tree-stage
change below, which came after the run. The two synthesis stamps were written again by hand with
the new digest, after checking that the old digest matched the stored stamp for the RTL of
0ab9ee4. Each stamp holds the digest of the stamp before it, so ``make views`` then ran rsu_fe's
floorplan stage again and was stopped in its placement stage, before any result that the top
reads. Every later stamp of both levels was then computed again from the same inputs, and the
views ran with every stage unchanged.

The top synthesizes to 37,927 cells, 30,103 of them logic (route 14: 38,115 and 30,214). The
RTL change is one condition, and the difference comes from synthesis.

Tree stage and global route
---------------------------

The placement put part of ``u_cmd``'s registers below the data table (y = 2,030 to 2,080 um) and
part in the channel between the two table memories (y = 2,290 to 2,340 um), with their clock gate
below. The tree builder put the gate's root buffer and second level in the channel, so that the
tree stage's chains round the table stood twice on every path below it: once from the gate's
strong buffer up to the root and once from a second-level buffer down to the registers. The stage
built 21 such chains (route 14: 6), those registers became the latest sinks, and the balancing
target rose with them::

    route 14: Pass 1: target 3.098 ns in shift, earliest sink 0.723 ns, 385 delay buffers in all.
    route 15: Pass 1: target 3.348 ns in shift, earliest sink 0.769 ns, 459 delay buffers in all.

After the stage's repair, slow, ``func``, core_clk reached 2.949 to 3.596 ns (skew 0.646 ns; route
14: 2.664 to 3.217 ns, 0.553 ns). At the global route, with overflow 0 and 3.242 m of wire::

    fresh route after_repair: slow max worst slack -0.032 tns -0.068
    fresh route after_repair: slow min worst slack 0.033 tns 0.000
    fresh route after_repair: fast min worst slack -0.001 tns -0.001
    core_clk     all         4988   2.884   3.300   3.535  skew 0.651

The detailed route ended with no violation after the router's rounds of antenna repair, one
net still over its ratio, which the ECO rounds repair.

Trials t20 to t22 on the tree stage
-----------------------------------

Three trials ran the tree stage of ``flow/rsu_chip/cts_repair.tcl`` on route 15's placed database,
in build folders of their own, with the flow's ORFS target ``do-cts`` and, for t20, ``do-grt``:

- t20: below each gate's strong buffer, a tree buffer that its driver reaches only round a macro
  moves beside its driver, top down (5 buffers moved, 14 chains round a macro instead of 21). The
  balancing target fell back to 3.124 ns (pass 1).
- t21: t20 stopped after the balancing, to compare each sink's arrival and each clock cell's place
  with t20's end of the stage. The two legalizations after the balance (memory pin chains, then
  timing repair) moved clock delay buffers by up to 128 um, and registers of ``u_queue`` and
  ``u_cmd`` arrived 0.22 ns later than the balance had left them (placement estimate).
- t22: t20 with every clock cell locked through the timing repair, once the memory pin chains are
  legalized.

==========================  ================  ================  ================  ================
core_clk, slow, ``func``    route 14          route 15          t20               t22
==========================  ================  ================  ================  ================
tree stage, after repair    2.664 to 3.217    2.949 to 3.596    2.747 to 3.371    2.743 to 3.351
skew                        0.553             0.646             0.624             0.608
global route                2.634 to 3.198    2.884 to 3.535    2.702 to 3.337    not run
skew                        0.564             0.651             0.636             not run
==========================  ================  ================  ================  ================

t20's and t22's changes return most of the insertion delay, and skew stays above route 14's. In
all three trials the latest registers are ``snap_seq``'s write-count synchronizers, whose region
lies 0.11 to 0.13 ns above the balancing target after the second pass, and the registers of the
front ends remain the earliest sinks. Neither change has been carried through routing.

ECO rounds and delay-cell stage
-------------------------------

The four rounds on the extracted layout, at both corners::

    func:        before: slow max -0.274  slow min 0.035  fast min -0.033
                 after:  slow max  0.071  slow min 0.073  fast min -0.001
    shift:       before: slow min -0.638 (tns -4.596)    after: slow min -0.024
    shift_held:  after:  slow min -0.027
    func_held:   after:  slow max 0.240   slow min 0.104  fast min 0.050

The functional round added 203 cells, routed 1,625 nets again and gave 19 antenna diodes, the shift
round 82 cells, the two held rounds 27. The rounds ran from 11:58 to 13:57 (route 14: 2 h 12 min).
The delay-cell stage's first pass found one endpoint, the same as on route 14::

    delay: u_timebase.u_tick_sync.first$_DFF_PN0_/D hold slack -0.027 ns at slow

Its second pass found none, and no reset synchronizer's removal check was short. The run started at
09:57 and wrote the routed database at 11:57, the chip GDS at 14:44.

Clocks, flat
------------

``flow/checks/clock_tree.tcl`` on the final netlists of both levels, with the sign-off's parasitics
(the views step gave the same figures on the flow's extraction):

====================  =========================  =========================
domain                slow, insertion (skew)     fast, insertion (skew)
====================  =========================  =========================
adc_clk               2.844 to 3.362 (0.518)     1.224 to 1.489 (0.265)
core_clk              3.236 to 3.939 (0.704)     1.366 to 1.663 (0.297)
host_clk              2.901 to 3.188 (0.287)     1.241 to 1.347 (0.105)
scan_clk, ``shift``   3.150 to 3.939 (0.789)     1.348 to 1.663 (0.316)
====================  =========================  =========================

core_clk and scan_clk miss both targets at the slow corner (3.5 ns, 0.6 ns). The latest sink is
``u_cmd.u_dropped.count[3]``, one of the registers behind the two chains round the data table, and
the earliest are the front ends' snapshot memory pins. Route 14 had core_clk at 3.333 ns with
0.545 ns of skew. ``runs/rsu_chip_route_15.png`` is the final layout and
``runs/rsu_chip_route_15_clocks.png`` the tree stage's clock cells and trunks.

Sign-off
--------

signoff 1.6d at each level:

- rsu_fe SIGNOFF PASS, 30 checks, within 2% of rsu_fe route 7's recorded row (setup +0.5298 ns,
  hold +0.041851 ns).
- rsu_chip SIGNOFF FAIL, 26 checks passing, run with ``--record``, which wrote its figures to
  ``runs/signoff.csv`` (cell area 704,673 um2, wire 2.5060 m, power 52.311 mW, setup +0.24012 ns, hold +0.047788 ns, 754 excepted endpoints). The two failed items are the
  pending rows of route 14's misses, which the command asks to remove::

      fail pending/removal/shift/slow_1p08V_125C: nothing fails under the pending row
        rsu_chip:slack:removal/shift/slow_1p08V_125C: remove the row
      fail pending/synchroniser/time_tick: nothing fails under the pending row
        rsu_chip:crossings:synchroniser/time_tick: remove the row

  Both rows were removed after the run. Open: routing, the tool row (64 bond pads on TopMetal2),
  and mutants (25 of 30 in the default draw, the same survivors as on route 14). DRC with the
  coverage windows passed in 4,127 s and LVS in 1,805 s. IR: 0.232% on VDD and 0.230% on VSS.
- The scan shift passed, 4 of 4 chains, 10,886 flip-flops, and rsu_fe's chain of 1,401. The
  four-state reset simulation passed.

The scan stitch that looks for a pad through buffers ended no chain segment on a synchronizer's
first stage: at placement, every lockup latch's data comes from a front end, a plain register or a
synchronizer's second stage (``u_snap_seq``'s ``u_sync.q``), read through the buffers in front of
it.

Own checks
----------

The targets of ``make own-checks``, run one by one on the sign-off's parasitics:

- clocks: fail at the slow corner in both modes, with the figures of the table above; the fast
  corner passes;
- flat timing: pass in both modes at both corners (func slow setup +0.240 ns and hold +0.104 ns,
  func fast hold +0.042 ns, shift slow hold +0.104 ns, shift fast hold +0.042 ns);
- flat utilization 52.66% (pass, at most 53%; route 14: 52.45%);
- hold cells 1.14% (rsu_chip) and 1.07% (rsu_fe);
- idle power 13.16% of full load, idle 5.438 mW against 41.331 mW (route 14: 13.39%);
- current density: rsu_chip 45.89% of the limit on VDD and 50.45% on VSS (route 14: 47.70% and
  38.23%), at a Metal1 rail at (1540.3, 2498.6) um; rsu_fe 7.01% and 8.92%;
- no signal or clock wire above Metal5 in 39,702 nets;
- strict antenna deck: no gate over the kit's ratio.

Before and after
----------------

==========================  ===============  ===============
figure                      route 14         route 15
==========================  ===============  ===============
top logic cells             30,214           30,103
flat utilization            52.45%           52.66%
setup at sign-off           +0.1808 ns       +0.2401 ns
hold at sign-off            -0.037 ns        +0.0478 ns
core_clk insertion (skew)   3.333 (0.545)    3.939 (0.704)
scan_clk skew, ``shift``    0.545            0.789
scan flip-flops             10,886           10,886
strict antenna deck         0 gates          0 gates
==========================  ===============  ===============
