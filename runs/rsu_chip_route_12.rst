rsu_chip route 12
=================

Route 12 is one ``make signoff`` from a clean clone of commit 8f860bb in an empty build folder::

    make signoff FE_CPUS=8-11 CHIP_CPUS=8-14 CHIP_THREADS=8

It started at 03:20, wrote the chip GDS at 06:58 and the top's sign-off report at 07:36, and ended
at 08:14 (4 h 54 min with the own checks). It ran on CPUs 8 to 14, beside trial t16 on CPUs 0 to 7.
The block's flow ran on 4 threads and the top's on 8, as for route 11. Route 11 ran its block
stages at 7f7f251 and its top at 45ad3a5 in one clone; route 12 runs every stage at one commit,
whose flow files are those of 45ad3a5.

Same layout as route 11
-----------------------

Every database of the run equals route 11's byte for byte: the block's final database and views
(rsu_fe route 6), and the top's synthesis, placement, routed and final databases (``1_synth.odb``,
``3_place.odb``, ``5_route.odb``, ``6_final.odb``). The two chip GDS files differ only in the dates
that the library header and each structure header carry: with the dates of those 419 records left
out, the two files give the same hash (a short script over the GDS records, not part of the
repository). The layout picture, ``runs/rsu_chip_route_12.png``, is the same file as route 11's.
Route 12's figures are therefore route 11's, and the run record of rsu_chip route 11 gives the
causes, fixes and ECO rounds behind them.

Sign-off
--------

``make signoff`` (signoff 1.6d):

- rsu_fe SIGNOFF PASS, 30 checks.
- rsu_chip SIGNOFF OPEN, 30 checks passing, one item open: routing, the tool row (its
  ``top_layer`` item counts the 64 signal bond pads on TopMetal2).
- The record item passed, 20 of 20 figures, against the row that route 11's ``--record`` run wrote:
  setup +0.11515 ns, hold +0.017921 ns, cell area 695,520 um2, wire 3.1054 m, power 55.839 mW,
  754 excepted endpoints of 28,737 timed.
- DRC with the coverage windows passed in 1,893 s, and LVS in 874 s (route 11: 2,525 s and 1,311 s).
- The scan shift passed at both levels (4 of 4 chains, 10,318 flip-flops; rsu_fe 1 chain, 1,401
  flip-flops), and so did the reset simulation (output pads and registers 0x00 to 0x0d known after
  reset).

Own checks
----------

The utilization, hold, signal-layer and strict antenna checks ran by hand with ``make -k`` and the
recipe's targets in a folder of their own once the GDS was written, and the clock, timing, power
and current checks once the top's sign-off had written its parasitics and drop analysis. The
recipe then ran its own checks in ``build/own_checks/6_final`` and gave the same figures, and it
exited with status 2 because the clock check missed as listed below; every other step passed. Every
figure equals route 11's:

- flat utilization 53.498% (the check prints 53.50; pass);
- clocks at the slow corner: insertion adc_clk 3.708 ns, core_clk 4.141 ns, host_clk 3.391 ns;
  skew 0.510, 1.014 and 0.383 ns; scan_clk 4.141 and 1.014 ns in shift (miss: insertion for adc_clk
  and core_clk, skew for core_clk and scan_clk); fast corner: pass in both modes (1.761 ns and
  0.404 ns at most);
- flat timing: pass in all four runs, func slow setup +0.115 ns and hold +0.123 ns, func fast hold
  +0.018 ns, shift slow hold +0.075 ns, shift fast hold +0.018 ns;
- hold cells 2.23% (rsu_chip) and 2.43% (rsu_fe);
- idle power 11.09% of full load (idle 4.937 mW, full load 44.522 mW);
- current density 26.20% (rsu_chip) and 9.07% (rsu_fe) of the limit at most;
- no routed signal or clock wire above Metal5 in 42,234 nets;
- strict antenna deck: no gate over the ratio.

The hand-off views' reports (``build/views/reports/``) equal route 11's line for line, apart from
the tools' banners.

Findings
--------

- One pair of strong buffers on a clock net drives nothing: ``wire13687`` (``sg13g2_buf_16``)
  feeds only ``wire13686`` (``sg13g2_buf_16``), whose output has no load, on a branch of
  ``clock_root_tap_8``. They are 90.7 um2, as much as the utilization margin. They first appear in
  the tree stage's database (``4_1_cts.odb``); which of its steps leaves them was not traced. The
  flat clock reports list ``wire13686`` among the drivers without parasitics: 948 dummy loads, 160
  unused SRAM data outputs, 53 input ports, 11 output pads' bond pad pins and this buffer.
- The 64 long-wire buffers between the snapshot read multiplexer's NANDs in the channel and the
  ``sample_data`` register are two on each of the 32 nets: a ``sg13g2_buf_8`` in the channel and
  one east of the east front-end column, at x = 2,015 to 2,040 um (final database). The register
  stands with its loads at x = 2,205 to 2,382 um. No buffer on these nets stands between x = 1,214
  and 1,974 um, the east column of front ends, which each net crosses with about 850 um of wire, and
  repair put one buffer on each side of it. Moving the register toward the channel would move the
  long wires to its output, which feeds four to six loads beside it. Route 11's record says that these nets run north from the channel;
  they run east.

Left open
---------

- routing: the tool row, in which the bond pads on TopMetal2 count as signal routing.
- Clock insertion for adc_clk and core_clk, and skew for core_clk, at the slow corner, after five
  attempts (``signoff/pending``).
- The cell count against the plan's 32,000.
- Flat utilization meets its limit by 91 um2.
- The margin step's diodes can join their net above the layer that they are meant to protect, as on
  ``u_cmd.from_host``.
- The pair of clock buffers that drive nothing.

Trial t16: the host link without its region
-------------------------------------------

Since rsu_chip route 5, ``flow/rsu_chip/host_region.tcl`` holds ``host_rx`` and ``cmd`` (337 cells)
during placement in a region in front of their receive pads, (2,256, 1,984) to (2,505, 2,242) um,
because route 3's placer had put them 1.3 mm away at the central channel's mouth. The host port
paths and the host-to-core crossings had not been compared with and without it. Trial t16 ran route
12's inputs with the one line that sources the script taken out of ``flow/rsu_chip/pad_links.tcl``,
in a worktree of 8f860bb with a build folder copied from route 11's synthesis and block (the same
files as route 12's, byte for byte), on CPUs 0 to 7 with 8 threads. It ran the floorplan, placement,
tree, route, ECO, final and layout stages (``make chip-gds``).

Host paths at placement, ideal clocks, functional constraints, worst slack in ns (a script that
reads each placed database with the kit's Liberty and the block's views, as the placed timing
report does):

.. list-table::
   :header-rows: 1

   * - paths
     - slow, with the region (route 12)
     - slow, without (t16)
     - fast, with
     - fast, without
   * - host inputs to registers, setup
     - 7.722
     - 6.717
     - 8.707
     - 8.176
   * - host inputs to registers, hold
     - 2.562
     - 2.607
     - 2.201
     - 2.221
   * - registers to host outputs, setup
     - 3.493
     - 3.927
     - 7.343
     - 7.470
   * - registers to host outputs, hold
     - 3.459
     - 3.689
     - 0.657
     - 0.768
   * - ``host_clk`` to ``core_clk``, 8.4 ns bound
     - 1.569
     - 1.596
     - 5.644
     - 5.647
   * - ``core_clk`` to ``host_clk``, 8.4 ns bound
     - 7.269
     - 7.451
     - 7.936
     - 8.019

Without the region, ``host_rx`` stands on average 1,872 um from its receive pads and ``cmd``
1,600 um (with it: 225 and 320 um). The host inputs lose 1.0 ns of setup slack at the slow corner and
keep 6.7 ns. Every other host path and both crossings gain a little. The region buys margin on one
path group that has plenty.

The rest of the top, stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - route 12 (with the region)
     - t16 (without)
   * - placement
     - top's standard-cell area
     - 601,085 um2
     - 572,391 um2
   * - placement
     - buffers (placement repair's ``place*``, long-wire ``wire*``)
     - 6,736 cells, 65,191 um2 (4,683, 388)
     - 4,242 cells, 37,152 um2 (2,396, 226)
   * - placement
     - setup, ideal clocks
     - -0.49 ns, TNS -0.62 ns
     - +0.55 ns
   * - tree
     - top's standard-cell area
     - 679,696 um2
     - 639,888 um2
   * - tree
     - setup after repair
     - -0.80 ns
     - +0.05 ns
   * - tree
     - one insertion target in shift, delay buffers
     - 3.788 ns, 527
     - 3.319 ns, 536
   * - tree
     - arrivals at slow, top's estimate: core_clk registers, front-end registers
     - 3.378 to 4.219 ns (skew 0.841), 3.619 to 4.168 ns
     - 2.913 to 3.793 ns (skew 1.144), 3.380 to 4.056 ns
   * - tree
     - arrivals at slow, top's estimate: adc_clk
     - 3.206 to 3.709 ns (skew 0.503)
     - 2.866 to 3.635 ns (skew 0.769)
   * - global route
     - wire, overflow
     - 3.882 m, 0
     - 3.178 m, 0
   * - global route
     - after repair: setup slow, hold slow and fast
     - -0.600, -0.105, -0.054 ns
     - +0.045, -0.069, -0.045 ns
   * - detailed route
     - wire
     - 3.090 m
     - 2.437 m
   * - ECO, extraction before repair
     - setup slow, hold slow and fast
     - -0.443, -0.090, -0.131 ns
     - -0.229, -0.011, -0.068 ns
   * - ECO, after the four rounds
     - setup slow, hold slow and fast
     - +0.115, +0.123, +0.018 ns
     - +0.171, +0.103, +0.050 ns
   * - final
     - top's standard-cell area, flat utilization
     - 695,525 um2, 53.498%
     - 655,517 um2, 52.63%
   * - sign-off
     - verdict
     - SIGNOFF OPEN, 30 checks pass, routing (tool row) open
     - SIGNOFF FAIL, 29 checks pass, routing (tool row) open, record failed
   * - own checks
     - flat clocks at slow: insertion adc_clk, core_clk; skew adc_clk, core_clk
     - 3.708, 4.141 ns; 0.510, 1.014 ns
     - 3.655, 4.079 ns; 1.747, 1.732 ns
   * - own checks
     - flat clocks at fast: skew adc_clk, core_clk, scan_clk
     - 0.216, 0.404, 0.404 ns (pass)
     - 0.701, 0.717, 0.798 ns (miss)

The placement pictures show why (``runs/rsu_chip_route_12_place.png``, ``runs/rsu_chip_t16_place.png``).
With the region the placer spread the core's logic thinly along the whole east column down to the
south edge; without it the logic stands compactly in the north band and the upper east column, and
the south-east corner stays almost empty. Placement repair then buffered far fewer long nets, and
the top's trees became shorter: the one insertion target fell by 0.47 ns.

The trees show the cost. Each front-end clock pin hangs on a chain of strong buffers 600 um apart
along a path from its root gate, four or five buffers on t16, which is the shortest chain that the
path allows. The chains reach the pins at 1.50 to 2.10 ns at the slow corner, 0.3 to 0.6 ns
after the targets that the top's earlier registers set (1.485 ns for ``adc_clk`` and 1.512 ns for
``core_clk``; route 12: 1.830 and 1.988 ns, missed by 0.21 ns at most). The front ends' registers
thus come late against the top's, and the skew grows. Raising the top's target to what the front
ends' chains can reach would trade that skew for insertion and delay buffers; it has not been tried.

t16's sign-off (signoff 1.6d, its own output folder, the block's report of route 11) passed DRC
with the coverage windows (2,397 s), LVS (1,099 s), slack, electrical, antenna, IR, gatesim and
equivalence. The record item failed on four figures against route 11's row, as a changed layout
must: the top's cell area 655,520 against 695,520 um2, power 53.64 against 55.84 mW, wire
2.446 against 3.105 m and 744 excepted endpoints against 754. The own checks passed flat timing
in all four runs (setup +0.171 ns, hold +0.050 ns at least), hold cells (2.13%) and the signal
layers (0 of 39,031 nets above Metal5). The strict antenna deck found no gate over the ratio.
Idle power was 12.22% of full load (idle 5.160 mW, full load 42.213 mW; route 12: 11.09%, 4.937 and
44.522 mW), and current density at the top 32.91% of the limit at most (route 12: 26.20%).

The flat clock figures show the trade. The earliest sinks are four scan lockup latches at 1.908 to
2.352 ns (route 12: none under 3.0 ns); past them, ``core_clk`` starts at 2.781 ns
(``u_array.train_done``), and 685 sinks arrive before 3.0 ns. The latest stays inside the front
ends (``u_fe1`` and ``u_fe0``, 3.655 and 4.079 ns). Skew thus grows to 1.75 ns at the slow corner and
misses at the fast corner too, where route 12 passes.

t16 is not taken: it gains 40,008 um2 of the top's cell area (0.87 points of flat utilization) and
setup margin, and loses the skew target at the fast corner and 0.7 ns of skew at the slow one. The
next attempt at the clocks starts from it: drop the region, put the scan lockup latches on
balanced branches, and raise the top's balancing target to what the front ends' chains can reach.
