rsu_chip route 17
=================

Route 17 lays out the top after two more ``acq`` repairs. A block is coherent only when -Zb lies
within 63.4 degrees of the positive real axis, so a steady tone is no longer declared as a
preamble, and the lag product's k2 is subtracted and the block sums are 39 bits, so y at
(-32768, -32768) no longer wraps them. The tree stage moves fine clock gates to their registers,
aims the front ends 0.05 ns above the balancing target and can take delay buffers back, and the
ECO's first functional round can take back a delay chain ahead of front ends whose latest
register nears the insertion limit. The block is rsu_fe route 7, built again in an empty build
folder at this commit (SIGNOFF PASS, setup +0.5298 ns and hold +0.041851 ns, as recorded). The
run uses the repository's make targets::

    make fe-fill fe-views FE_CPUS=0-3
    make chip-gds CHIP_CPUS=4-11 CHIP_THREADS=8

The top synthesizes to 38,914 cells (route 16: 38,685). Synthesis to detailed route took
52 minutes.

Tree stage
----------

The fine-gate move took 39 gates to their registers and copied one across a macro (FLW 992).
The first balancing pass aimed at 3.163 ns in ``shift`` (route 16: 3.363 ns) and the second at
3.174 ns, with 468 delay buffers in all. No delay buffer was taken back (FLW 969). After the
stage's repair, slow, ``func``:

=========  ==========================  ==========================
domain     route 16, insertion (skew)  route 17, insertion (skew)
=========  ==========================  ==========================
core_clk   3.015 to 3.423 (0.409)      2.792 to 3.292 (0.500)
=========  ==========================  ==========================

The skew is the front ends' own latency range (0.43 ns from their snapshot memory to their
latest register) with the top's registers inside it. Setup -0.01 ns and hold +0.03 ns.
``runs/rsu_chip_route_17_clocks.png`` shows the tree stage's clock cells and trunks
(``make chip-clock-image``).

Global and detailed route
-------------------------

Overflow 0 and 3.343 m of wire at the global route::

    fresh route after_repair: slow max worst slack -0.085 tns -0.116
    fresh route after_repair: slow min worst slack -0.055 tns -0.055
    fresh route after_repair: fast min worst slack -0.018 tns -0.018
    core_clk     all         5008   2.735   3.082   3.246  skew 0.511
    core_clk     all         5322   2.735   3.079   3.246  skew 0.511   (shift)

The detailed route ended with no violation and 2.572 m of wire in 26 minutes.

Clocks on the routed database
-----------------------------

The ECO's first round extracted the routed database (setup +0.129 ns, hold -0.005 ns slow and
-0.024 ns fast). On that extraction, scaled as the sign-off scales it, the top's report by the
front ends' views and the flat check (``flow/checks/clock_tree.tcl`` on netlists written from the
routed database and rsu_fe's final one) gave, slow:

========================  ============================  ============================
domain                    top's report, views           flat
========================  ============================  ============================
core_clk, ``func``        2.880 to 3.437 (0.557)        2.938 to 3.492 (0.554)
scan_clk, ``shift``       2.830 to 3.437 (0.607)        2.905 to 3.492 (0.587)
========================  ============================  ============================

Both flat figures pass, insertion by 8 ps. The latest flat sink is u_fe1's
``u_snap.ram_read_enable`` register at 3.492 ns, which its view puts at 3.403 ns: the views give
the block's clock latency from an extraction at nominal capacitance. The earliest are the table
memory's clock pin (2.938 ns) and u_fe3's snapshot memory in ``shift`` (2.905 ns). The top's own
latest registers are ``u_demod.branch_held`` at 3.437 ns.

The ECO rounds were stopped in their first round and started again with a step that takes back
the first buffer of a balancing delay chain that drives front ends alone, where their latest
register with 0.1 ns added for the views lies above 3.45 ns and their earliest sink less the
buffer's delay stays above the rest of the domain. On this database it takes back
``clock_delay_230_0`` (0.124 ns) ahead of u_fe0 and u_fe1's core clock and keeps the two chains
ahead of u_fe2 and u_fe3. By the views u_fe0 and u_fe1 then lie 0.1 ns lower.

That start stopped in the functional round's load repair with EST-0104 (inconsistent parasitics
state), since the net destroyed by hand had no estimate. The round now estimates every net and
reads the scaled extraction again after a take-back, and the third start of the ECO stage ran
through.

ECO rounds
----------

The functional round took back ``clock_delay_230_0``, added no useful-skew buffer (no endpoint
under 0.1 ns of setup slack), added 221 cells and routed 1,494 nets again in 27 minutes::

    before: slow max worst slack 0.129 tns 0.000
    before: slow min worst slack -0.005 tns -0.005
    before: fast min worst slack -0.024 tns -0.106
    after: slow max worst slack 0.103 tns 0.000
    after: slow min worst slack 0.118 tns 0.000
    after: fast min worst slack 0.026 tns 0.000

The flat clock check on that round's database and extraction, slow: core_clk 2.940 to 3.445 ns
(skew 0.505 ns, latest ``u_demod.branch_held[7]``, earliest the table memory's clock pin),
scan_clk 2.912 to 3.445 ns (0.533 ns, earliest u_fe0's snapshot memory), adc_clk 2.692 to
3.155 ns (0.463 ns), host_clk 2.739 to 2.958 ns (0.219 ns).

The four rounds ended after 69 minutes, slow corner unless marked, worst slack in ns:

=============  ==============  ==============  ==============  ===========================
round          setup before    setup after     hold after      cells added, nets rerouted
=============  ==============  ==============  ==============  ===========================
func           +0.129          +0.103          +0.118 (fast    221, 1,494
                                               +0.026)
shift          (shift mode)    (shift mode)    +0.039 (fast    38, 348
                                               +0.016)
shift_held     (shift mode)    (shift mode)    +0.116 (fast    13, 26
                                               +0.050)
func_held      +0.017          +0.134          +0.116 (fast    11, 37
                                               +0.050)
=============  ==============  ==============  ==============  ===========================

The shift rounds took the functional setup slack from +0.103 to +0.017 ns at ``u_queue.state``,
which the last round brought back. It left three ``u_queue.state`` registers on their clock for
want of room under the domain's latest sink (0.186 to 0.198 ns, less than a useful-skew step
and the 0.05 ns kept below that sink).

The delay-cell stage added no cell (two nets routed again), and the final database, GDS and
hand-off views followed by 09:31. ``runs/rsu_chip_route_17.png`` is the final layout and ``runs/rsu_chip_route_17_grid.png`` the same
with its supply grid (``flow/rsu_chip/image.tcl`` on ``6_final.odb``).

Clocks, flat
------------

``flow/checks/clock_tree.tcl`` on the final netlists of both levels with the sign-off's parasitics
(``make check-clocks``; the views step gave the same figures on the flow's extraction). Every check
passes:

====================  =========================  =========================
domain                slow, insertion (skew)     fast, insertion (skew)
====================  =========================  =========================
adc_clk               2.689 to 3.151 (0.461)     1.178 to 1.410 (0.232)
core_clk              2.937 to 3.434 (0.497)     1.238 to 1.515 (0.277)
host_clk              2.738 to 2.960 (0.222)     1.157 to 1.260 (0.103)
scan_clk, ``shift``   2.911 to 3.434 (0.523)     1.238 to 1.515 (0.277)
====================  =========================  =========================

The latest sink is ``u_demod.metric_size[11]``, the earliest the table memory's clock pin in
``func`` and u_fe0's snapshot memory in ``shift``. Against the routed database before the ECO
(3.492 ns), the take-back lowered the insertion by 58 ps.

Sign-off
--------

signoff 1.6d at each level:

- rsu_fe SIGNOFF PASS, 30 checks, within 2% of rsu_fe route 7's recorded row (setup +0.5298 ns,
  hold +0.041851 ns), on the block built again in the empty build folder.
- rsu_chip SIGNOFF OPEN, 28 checks passing, run with ``--record``, which wrote its figures to
  ``runs/signoff.csv`` (cell area 701,915 um2, wire 2.5781 m, power 51.516 mW, setup +0.133648 ns,
  hold +0.05026 ns, 748 excepted endpoints, 30,807 logic cells at the top). Open, each on its
  pending row: routing, the tool row (64 bond pads on TopMetal2), and mutants (25 of 30 in the
  default draw). DRC with the coverage windows, LVS (124,113 instances, 40,695 nets), gatesim,
  equivalence, crossings and clocks pass. IR: 0.236% on VDD and 0.221% on VSS.
- The scan shift passed, 4 of 4 chains, 10,906 flip-flops, and rsu_fe's chain of 1,401. The
  four-state reset simulation passed.

Own checks
----------

The targets of ``make own-checks``, on the sign-off's parasitics:

- clocks: pass at both corners in both modes, with the figures of the table above;
- flat timing: pass in both modes at both corners (func slow setup +0.134 ns and hold +0.116 ns,
  func fast hold +0.042 ns, shift slow hold +0.116 ns, shift fast hold +0.042 ns);
- flat utilization 52.60% (pass, at most 53%; route 15: 52.66%);
- hold cells 0.79% (rsu_chip) and 1.07% (rsu_fe);
- idle power 12.61% of full load, idle 5.112 mW against 40.540 mW (route 15: 13.16%);
- current density: rsu_chip 45.91% of the limit on VDD and 54.59% on VSS (route 15: 45.89% and
  50.45%), the worst a Metal1 rail at (1355.0, 2494.8) um under the clock pads; rsu_fe 7.01% and
  8.92%;
- no signal or clock wire above Metal5 in 40,162 nets;
- strict antenna deck: no gate over the kit's ratio.

Before and after
----------------

==========================  ================  ================
figure                      route 15          route 17
==========================  ================  ================
setup, sign-off             +0.2401           +0.1336
hold, sign-off              +0.0478           +0.0503
core_clk insertion (skew)   3.939 (0.704)     3.434 (0.497)
scan_clk skew, ``shift``    0.789             0.523
wire                        2.506 m           2.578 m
flat utilization            52.66%            52.60%
==========================  ================  ================
