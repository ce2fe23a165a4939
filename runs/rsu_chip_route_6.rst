rsu_chip route 6
================

The second attempt at clock insertion and skew, at the top. The first (rsu_fe route 4) shortened the
block's trees; the top's own core tree then set the insertion (rsu_chip route 5). This run keeps
route 5's RTL, floorplan and the views of rsu_fe route 4, and changes the top's tree stage and scan
stitch (flow of commit 6e43f7e). 8 threads on CPUs 7-14, from route 5's floorplan::

    make chip-gds FE_WORK=.../build/rsu_fe_t STAMPS=build/stamps_r6 CHIP_WORK=$PWD/build/rsu_chip_r6 \
      CHIP_CPUS=7-14 CHIP_THREADS=8

Diagnosis on route 5's placement
--------------------------------

Arrivals below are at the slow corner, from the clock pad, with placement parasitics, as the tree
stage reports them (``report_clock_arrivals``). The paths were traced stage by stage on the tree
stage's database.

- The placer put the datapath root gate among its loads at (2195, 1969), 1.4 mm from the core clock
  pad. The wire from the pad's buffer to it took 0.72 ns (0.819 ns at the buffer, 1.535 ns at the
  gate's output).
- The tree builder starts a net's tree at the centre of its sinks. The root net's 639 registers lie in
  an L round the front ends, so the centre fell in the channel between them (2015, 1387). A register
  beside the clock pad, at (1487, 2378), was reached through it: twelve buffer levels, the last of them
  a 1.3 mm wire back to the north band. It arrived at 4.86 ns.
- Each fine gate was a sink at a leaf of its root net's tree (the builder's separate tree for its
  gates), so a gated register sat behind a whole tree, the gate and its own tree. Every other register
  was then padded to that depth.

Changes
-------

- Root cells under the clock pads (``flow/rsu_chip/cts_prepare.tcl``): the two root gates under the
  core clock pad, each test multiplexer under its own pad.
- Fine gates off the trees: the 112 fine gates keep their places beside their registers, which keeps
  their enables short. They leave their clock nets while the trees are built. The tree stage
  (``flow/rsu_chip/cts_repair.tcl``) drives each group of them from its net's root by a chain of its
  own, 49 chains of strong buffers 500 um apart on paths clear of the macros.
- Regional roots: every clock net whose sinks span more than a region of a 3 x 3 grid over the core
  is split by region, 57 regions in all. Each region's tree starts at its sinks' centre, from a strong
  buffer that a chain feeds from the net's root. The tree builder skips a net that a buffer drives
  (``CTS-0105``, seen in a trial), so a placeholder cell stands there while it runs.
- Root taps: each root drives its chains through taps of eight loads at most, the Liberty fanout
  limit.
- Balancing: the chains, taps and regions are balanced branch by branch. A register beside a root
  had sat on a tap with the chain to a far region and taken no delay (1.64 ns against a target of
  3.54 ns in the trial).
- Group buffers of the tree stage's fanout split: ``sg13g2_buf_4`` for a group of registers alone,
  ``sg13g2_buf_16`` where the group holds buffers, gates or block pins.
- Scan stitch: a flip-flop whose reset comes from the reset pad counts as a synchronizer's first
  stage, so no segment ends on it (route 5's crossings miss). On route 5's placement this takes the
  six stages of the three reset synchronizers.

Trials at the tree stage
------------------------

Each trial ran the tree stage alone on route 5's placed database, without the repair
(``CHIP_CTS_NO_REPAIR=1``), in a work folder of its own. Figures are the tree stage's report of the
core_clk registers in shift right after balancing ("one insertion target"), before the macro pins'
chains and the repair.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - target (ns)
     - core_clk registers (ns)
     - result
   * - route 5
     - none (the routed run's tree stage)
     - 4.208
     - 3.710 to 4.719
     - reference
   * - e1
     - root cells under the pads
     - 4.275
     - 3.776 to 4.785
     - no gain: the root wire moved into the tree's trunk
   * - e2
     - e1 and the tree builder's buffers 600 um apart (300 in the flow)
     - 4.091
     - 3.564 to 4.552
     - 0.2 ns earlier, skew unchanged; not taken
   * - e3
     - e1 and regional roots, gates still at the leaves
     - 4.611
     - 3.239 to 4.753
     - later: each gated register sat behind a chain, a regional tree and the gate's tree; stopped
   * - e4
     - e3 with the fine gates on chains of their own
     - 3.541
     - 1.626 to 3.892
     - 0.67 ns earlier target; 239 registers unbalanced below 3.0 ns (the balancing did not enter the chains)
   * - route 6
     - e4, balancing into the chains and taps, split groups by load
     - 3.504
     - 3.036 to 3.855
     - taken

Tree stage
----------

After repair, slow corner, functional mode, placement parasitics:

.. list-table::
   :header-rows: 1

   * - domain
     - route 5
     - route 6
   * - adc_clk, registers and block pins' registers
     - 3.540 to 4.106 (skew 0.567)
     - 3.011 to 3.641 (0.630)
   * - core_clk, all sinks
     - 3.772 to 4.864 (1.092)
     - 3.055 to 4.048 (0.993)
   * - host_clk, all sinks
     - 3.419 to 3.836 (0.417)
     - 3.129 to 3.414 (0.285)
   * - setup after the tree stage's repair
     - -1.57 ns (TNS -14.65)
     - -1.17 ns (TNS -2.29)

What still limits: the chains from the datapath root to the south row's core clock pins (u_fe0,
u_fe1, about 2.1 mm) arrive at 2.08 ns against a target of 1.70 ns, so those blocks' registers reach
4.05 ns. The north row's pins arrive at 1.80 to 1.82 ns. Inside the top, the latest register groups
sit up to 0.35 ns above the target, their tree's own spread.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless named
     - route 5
     - route 6
   * - setup before repair (fresh routes)
     - -0.587 ns (TNS -4.610)
     - -0.560 ns (TNS -5.279)
   * - hold before repair, slow and fast
     - -0.241 and -0.085 ns
     - -0.015 and -0.019 ns
   * - setup after repair
     - -0.428 ns (TNS -6.484)
     - -0.450 ns (TNS -3.984)
   * - hold after repair, slow and fast
     - -0.007 and +0.001 ns
     - -0.027 and -0.021 ns
   * - overflow
     - 0
     - 0 (usage 17.05%, 3.89 m of wire)

Clock arrivals on the global route's database (placement parasitics), slow: adc_clk 3.012 to
3.641 ns, core_clk 3.055 to 4.048 ns, host_clk 3.129 to 3.414 ns in ``func``; scan_clk 3.055 to
4.048 ns in ``shift``.

With the global route's parasitics (the database and guides of the global route stage, read again
with ``estimate_parasitics -global_routing``), slow, ``func``: adc_clk 2.676 to 3.309 ns, core_clk
2.403 to 3.692 ns, host_clk 2.458 to 3.176 ns; ``shift``: core_clk 2.403 to 3.692 ns. The latest
sinks are earlier than the placement estimate says, but the spread is wider (1.29 ns in core_clk):
the balancing ran on placement parasitics with the platform's clock wire resistance, and the routed
branches differ from it by different amounts. Balancing again on the global route's parasitics is
the step that this points to.

Detailed routing reached 0 violations. The ECO's functional round, on its own extraction: setup
-0.064 ns before and -0.076 ns after (TNS -0.212 ns), hold -0.050 and -0.116 ns (slow, fast) before,
+0.134 and +0.029 ns after (route 5: setup -0.292 ns before and -0.100 ns after).

The run was in the ECO's shift round when this record was written. Its final database, GDS,
extracted clock figures and sign-off are not in it.

Next attempt
------------

The clock wires of route 5's final layout lie mostly on the lower metals: of 305 mm of clock net
wire, Metal2 holds 83 mm, Metal3 118 mm, Metal4 75 mm and Metal5 29 mm (counted from the final DEF's
routed segments of nets used as clocks, by a script run once and not kept). The flow routes clocks
on Metal2 to Metal5 (``flow/common/fastroute.tcl``), and the tree builder and the tree stage estimate
them with the platform's clock wire resistance of 2.49 ohm/um, near Metal2's and Metal3's, while
Metal4 and Metal5 have 0.63 and 0.68 ohm/um. The chains to the south row's clock pins spend about
0.25 ns on each 600 um stage. The third attempt is to route the clock trees on Metal4 and Metal5,
with the tree builder's and the stage's estimates on those layers, and to read the south row's pin
arrivals again.

Trial of the third attempt (t1)
-------------------------------

Route 6's placed database, tree stage and global route with ``CHIP_CLOCK_UPPER=1`` (clock nets on
Metal4 and Metal5, the tree stage's clock wire estimate on Metal4; commit cb7e6c6 gives the switch),
7 threads, in a work folder of its own. Tree stage after repair, placement parasitics, slow:
adc_clk 2.900 to 3.408 ns, core_clk 2.894 to 3.817 ns, host_clk 2.932 to 3.238 ns. Global route:
overflow 0, setup -0.628 ns before and -0.454 ns after repair, hold +0.042 ns slow and -0.056 ns
fast after repair. With the global route's parasitics, slow, ``func``: adc_clk 2.693 to 3.375 ns,
core_clk 2.427 to 3.638 ns, host_clk 2.762 to 3.096 ns; ``shift``: 2.427 to 3.638 ns. Against route 6
on the same basis the latest sinks come 0.05 ns earlier and the host spread narrows, but the core
spread stays at 1.2 ns: the balancing on placement estimates, not the layer, sets the skew. The
trial was not routed further.

Correction
----------

The figures above "with the global route's parasitics", for route 6 and for t1, were read from the
global route stage's database with its guide file loaded by ``read_guides``. That reading
understates the clock wires: on the fourth attempt's database it gave core_clk 2.443 to 3.600 ns,
where the global route stage reported 2.958 to 3.764 ns on its own routes (rsu_chip route 7's
record). The wide spread and the conclusion drawn from it, that the balancing basis sets the skew,
do not stand. Route 6's run did not complete: its build folder, with the ECO's shift round
unfinished, was lost with the machine. Its flow was run again as rsu_chip route 7, which repeats its figures up to that point.
