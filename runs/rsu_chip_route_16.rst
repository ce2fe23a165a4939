rsu_chip route 16
=================

Route 16 lays out the top after two RTL repairs found by the noise-floor test. ``acq`` now forms
x' = x >> 2 and counts a block as coherent only with T Eb >= 256 T, so that a weak noise floor is no
longer declared as a preamble, and ``demod`` starts its flag window at all ones, so that a flag needs
eight decoded bits of pass 2. The block is rsu_fe route 7, unchanged, whose stages were all current
in the build folder. The run uses the repository's make targets in build/::

    make chip-gds CHIP_CPUS=0-7 CHIP_THREADS=8      (d62c1b5)

The top synthesizes to 38,685 cells, 30,636 of them logic (route 15: 37,927 and 30,103). The wider
squares of ``acq`` account for the difference.

Starts that were stopped
------------------------

The layout started three times before this run, each stopped for a cause that the next commit
mends:

- from 2e733df (``acq`` repair): scan stitching stopped in the placement stage (FLW 962), because
  the second quarter of the adc tree's top flip-flops held only synchronizer first stages. Each
  chain's quarter now extends to the next flip-flop that can end a segment (e90c516), which gave
  chains of 1,322, 1,328, 1,321 and 1,325 top flip-flops and 12 lockup latches.
- from e90c516: the tree stage ended with core_clk at 2.977 to 3.460 ns after its repair (skew
  0.483 ns), too close to the insertion target, and the run was stopped in its detailed route.
- from ef9242c, which sizes up the tree buffers above the latest sinks: the ``demod`` repair came
  from the noise-floor test during the tree stage, and the run was stopped to synthesize again.
- from 0f404f1 (``demod`` repair): core_clk reached 3.026 to 3.509 ns after the tree stage's
  repair, and the run was stopped at its global route.

Tree stage
----------

On this placement the latest sinks before the balance are ``u_demod.phase_bank`` registers at
3.363 ns in ``shift``. Their fine clock gate sits 250 to 430 um below them, so their gate chain runs
past the registers and the region chain comes back. Sizing up the buffers above the latest sinks
(FLW 967, 11 buffers here) barely changes that group, which holds more than the 0.5% of sinks that
the step treats as the bulk. The balance's second pass then overshot the target: chain buffers add
0.13 to 0.17 ns each, and the pass counted 0.12 ns a step and rounded to the nearest step. Trials on
this placement, ORFS ``do-cts`` in build folders of their own:

==================================================  ==========================  ========================
core_clk after the stage's repair, slow             insertion (skew), func      note
==================================================  ==========================  ========================
second pass 0.12 ns, nearest step (0f404f1)         3.026 to 3.509 (0.483)      stopped run
t27: second pass 0.15 ns, nearest step              3.020 to 3.433 (0.413)
t28: second pass 0.15 ns, above 0.65 of a step      3.015 to 3.423 (0.409)      in the flow (d62c1b5)
==================================================  ==========================  ========================

The earlier trials t23 to t26 ran on the placement of the ``acq`` repair. t23 printed the latest
sinks before the balance (the same ``phase_bank`` group), t24 set the first pass's target at the
99.5th percentile and left that group 0.17 ns above the rest after the pass, so it was stopped, t25
sized up the buffers above the latest sinks (34 buffers, first-pass target 3.349 to 3.208 ns,
core_clk 2.988 to 3.395 ns after the repair), and t26 did the same from the 98th percentile, which
raised the target to 3.233 ns. The front ends' latency ranges are taken 0.1 ns early in the balance
since e90c516, so that their snapshot memory pins are no longer the earliest sinks.

A further trial, t29 on this placement, also moves a fine clock gate that lies more than 150 um
from the centre of its registers to that centre (51 gates, ``phase_bank``'s among them). The
first pass's target fell from 3.363 to 3.186 ns, and after the stage's repair core_clk reached
2.957 to 3.364 ns (skew 0.407 ns), with setup +0.06 ns and hold +0.03 ns. The change is on branch
``tree-gate-move`` (615865d) and is not in the flow of this run, since it changes the tree stage's
inputs and ``make`` would then build the run again from that stage.

Trial t30 adds to t29 a front-end lead of 0.05 ns instead of 0.1 ns and a pass after the balance
that takes the first buffer of a delay chain back where its branch ends more than half a step
above the target (one buffer on this placement). After the stage's repair core_clk reached 2.828
to 3.304 ns (skew 0.476 ns), setup +0.05 ns and hold +0.03 ns. At t30's global route (overflow 0,
3.311 m of wire) core_clk is at 2.761 to 3.258 ns (skew 0.497 ns) in both modes, adc_clk 0.415 ns
and host_clk 0.259 ns of skew, with setup -0.017 ns and hold +0.028 ns. Route 16 rose 0.197 ns
from its global route to its routed extraction, which would put t30 at about 3.46 ns. The change
is the second commit on branch ``tree-gate-move`` (784adec). The share of each of t30's changes
was not measured apart.

Global route
------------

Overflow 0 on every layer, 3.278 m of wire in 39,516 nets::

    fresh route after_repair: slow max worst slack -0.110 tns -0.310
    fresh route after_repair: slow min worst slack -0.052 tns -0.052
    fresh route after_repair: fast min worst slack -0.007 tns -0.007

    clock arrivals, global route, functional, corner slow (ns from the clock pad)
    adc_clk      all           74   2.708   2.987   3.154  skew 0.446
    core_clk     all         5002   2.951   3.196   3.362  skew 0.411
    host_clk     all          240   2.800   2.934   2.992  skew 0.192
    clock arrivals, global route, shift, corner slow
    core_clk     all         5316   2.945   3.196   3.391  skew 0.446

Route 14 went from 3.198 ns at its global route to 3.333 ns at sign-off, route 15 from 3.535 to
3.939 ns. At route 14's rise this run lands near the 3.5 ns insertion target, so the targets are
open until the flat check on the sign-off's parasitics.

The detailed route ended with no violation and no antenna violation after the router's second
optimization round, 2.506 m of wire. The run started at 19:11, finished the tree stage at 19:24,
the global route at 19:38 and the detailed route at 20:41.

Before the ECO rounds the functional round's own extraction of the routed database gives setup
+0.008 ns and hold -0.030 ns at the slow corner and hold -0.040 ns at the fast corner (route 15:
-0.274, +0.035 and -0.033 ns). The top's clock arrivals on that extraction, with the front ends'
latency ranges from their slow view (``clock_arrivals.tcl``'s report, run by hand on
``5_route.odb`` and ``eco_func_slow.spef``)::

    clock arrivals, routed, extracted, func, corner slow (ns from the clock pad)
    adc_clk      all           74   2.814   3.066   3.269  skew 0.455
    core_clk     all         5002   3.108   3.378   3.559  skew 0.451
    host_clk     all          240   2.903   2.979   3.081  skew 0.178
    clock arrivals, routed, extracted, shift
    core_clk     all         5316   3.108   3.374   3.572  skew 0.464

Skew holds the target with 0.14 ns to spare, and insertion is 0.06 to 0.07 ns over 3.5 ns. The
latest sinks are ``u_fe1``'s core clock pin, whose latest register the balance aims 0.1 ns above
the target, at 3.559 ns, and ``u_table``'s ``read_data`` and ``read_key`` registers beside the
table memories near the clock entry, at 3.540 to 3.556 ns, which reach that level only through
the delay chains that the balance put in front of them. The flat check on the sign-off's
parasitics decides. Three changes would lower the level without touching skew's margin much: a
smaller lead for the front ends, a pass that takes a delay buffer back from a branch that ends
above the target, and t29's gate move.

``runs/rsu_chip_route_16_routed.png`` is the detailed route's database (``flow/rsu_chip/image.tcl`` on
``5_route.odb``) and ``runs/rsu_chip_route_16_clocks.png`` the tree stage's clock cells and trunks
(``make chip-clock-image``'s two scripts on ``4_1_cts.odb``). The core logic fills the band below
the top memories and the east column, and the trunks reach the column's south end past the front
ends.

The ECO rounds ran from 20:41. Their own reports, slow corner, worst setup and hold::

    func:        before: max +0.008  min -0.030 (fast min -0.040)
                 after:  max -0.203  min +0.021 (fast min -0.008)
    shift:       after:  min -0.007
    shift_held:  after:  min -0.007 (fast min +0.047)
    func_held:   before: max -0.378 (tns -1.108)  min +0.059

The functional round left setup worse than it found it, and the held functional round was still
repairing at 23:10, against route 15's 13:56 for the same round. The cause was not read.

Not run
-------

The run stopped with the session in its last ECO round, and its build folder was not kept. The
delay-cell stage, the GDS, the hand-off views, the sign-off of rsu_chip, the flat clock, timing and
power checks, the strict antenna deck, the scan shift and the reset check never ran on route 16.
rsu_chip route 17 lays out the next RTL from an empty build folder. rsu_fe's sign-off ran again on
rsu_fe route 7 with SIGNOFF PASS (30 checks, setup +0.5298 ns, hold +0.041851 ns, within 2% of its
recorded row).
