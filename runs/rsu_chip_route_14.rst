rsu_chip route 14
=================

Route 14 lays out the top again after four repairs of its RTL: the host link's recovery while a
reply waits for room, decoding of pass 2 from its first chip, a stop of the front ends that the
search confirms, and replay figures counted to catch-up. The block is rsu_fe route 7, built again
from the same commit's flow in the same build folder (its sign-off gives the same figures as its
recorded row). The run used the repository's make targets in build/ from a clone of the commits
named below::

    make fe-fill fe-views FE_CPUS=0-3                                  (eabf12b)
    make chip-gds views CHIP_CPUS=4-11 CHIP_THREADS=8 FE_CPUS=0-3      (b762dfb, to the ECO rounds)
    make chip-gds views CHIP_CPUS=4-11 CHIP_THREADS=8 FE_CPUS=0-3      (dc8f718, delay-cell stage on)

The first top run was stopped after the ECO rounds, when their shift-mode hold miss called for the
delay-cell stage below. Its database was copied to ``6_1_eco.odb`` as the ECO stage now does, and
the second command went on from there. Every stage before the delay-cell stage has the same inputs
at both commits.

The top synthesizes to 38,115 cells, 30,214 of them logic (route 13: 29,205). The demodulator's
store for the chips of pass 2 that arrive before symbol timing and pairing are known accounts for
most of the difference (585 flip-flops).

Tree stage and routed layout
----------------------------

The tree stage's report after repair, slow, ``func``: core_clk 2.664 to 3.217 ns (skew 0.553 ns),
adc_clk 0.449 ns of skew, host_clk 0.293 ns, setup +0.15 ns and hold +0.03 ns. At the global route,
with overflow 0 and 3.249 m of wire::

    fresh route after_repair: slow max worst slack 0.051 tns 0.000
    fresh route after_repair: slow min worst slack 0.009 tns 0.000
    fresh route after_repair: fast min worst slack 0.031 tns 0.000
    core_clk     all         4988   2.634   3.002   3.198  skew 0.564

The detailed route ended with no violation.

ECO rounds
----------

The four rounds on the extracted layout, at both corners::

    func:        before: slow max 0.149  slow min -0.105  fast min -0.033
                 after:  slow max 0.085  slow min  0.053  fast min  0.010
    shift:       before: slow min -0.207 (tns -0.989)     after: slow min -0.126
    shift_held:  after:  slow min -0.127
    func_held:   after:  slow max 0.181  slow min  0.086  fast min  0.040

The functional round gave two front-end input nets a diode in front of the pin, where its hold
repair had put a buffer ahead of ``u_fe1``'s ``adc_data[5]`` and ``adc_data[6]`` (the step added for
route 13's strict antenna miss), and the margin step added 21 diodes (worst ratio 233.5, then 179.8).

Both shift rounds left ``time_tick``'s path into ``u_timebase.u_tick_sync.first`` at -0.127 ns of
hold at the slow corner: the pad drives the synchronizer through one ``sg13g2_buf_4`` and nothing
else, against a clock that arrives at 3.124 ns. ``repair_timing -hold`` reported the endpoint mended
by its estimates (final -0.126 to +0.050 ns) while no cell reached that path. The last functional
round then left four shift-mode removal checks at the reset synchronizers short, at -0.087 to
-0.017 ns, since a round judges only its own mode. The delay-cell stage (``make chip-eco-delay``,
``flow/rsu_chip/eco_delay.tcl``) puts one ``sg13g2_dlygate4sd3_1`` ahead of each endpoint still under
0.03 ns of hold in ``shift`` where setup keeps 1 ns beyond the cell. It found the five::

    delay: u_clk_rst.u_core_reset_sync.second$_DFF_PN0_/RESET_B hold slack -0.087 ns at slow
    delay: u_clk_rst.u_core_reset_sync.first$_DFF_PN0_/RESET_B hold slack -0.042 ns at slow
    delay: u_clk_rst.u_adc_reset_sync.second$_DFF_PN0_/RESET_B hold slack -0.018 ns at slow
    delay: u_clk_rst.u_adc_reset_sync.first$_DFF_PN0_/RESET_B hold slack -0.017 ns at slow
    delay: u_timebase.u_tick_sync.first$_DFF_PN0_/D hold slack -0.127 ns at slow

A trial of the stage on the shift-held database left the pad net into the new delay cell at a
cumulative antenna ratio of 210.9, so the stage repairs antennas and runs the margin step as the
rounds do.

The ECO rounds took 2 h 12 min (route 13: 55 min), most of it in the functional round, which added
193 cells and routed 1,099 nets again.

The run started at 03:24 and wrote the routed database at 04:45. The ECO rounds ended at 06:57,
the delay-cell stage at 07:19 and the chip GDS and hand-off views at 07:49.

Clocks, flat
------------

``flow/checks/clock_tree.tcl`` on the final netlists of both levels, with the sign-off's parasitics
(the views step gave the same figures on the flow's extraction). Every check passes:

====================  =========================  =========================
domain                slow, insertion (skew)     fast, insertion (skew)
====================  =========================  =========================
adc_clk               2.597 to 3.068 (0.471)     1.146 to 1.363 (0.217)
core_clk              2.788 to 3.333 (0.545)     1.204 to 1.441 (0.236)
host_clk              2.683 to 2.967 (0.285)     1.132 to 1.280 (0.148)
scan_clk, ``shift``   2.788 to 3.333 (0.545)     1.204 to 1.452 (0.248)
====================  =========================  =========================

Route 13 had core_clk at 3.415 ns with 0.506 ns of skew and scan_clk 0.547 ns of skew.
``runs/rsu_chip_route_14.png`` is the final layout and ``runs/rsu_chip_route_14_clocks.png`` the tree
stage's clock cells and trunks (``make chip-clock-image``).

Sign-off
--------

signoff 1.6d at each level:

- rsu_fe SIGNOFF PASS, 30 checks, within 2% of rsu_fe route 7's recorded row (setup +0.5298 ns, hold
  +0.041851 ns).
- rsu_chip SIGNOFF FAIL, 26 checks passing, run with ``--record``, which wrote its 18 figures to
  ``runs/signoff.csv`` (cell area 694,800 um2, wire 2.5087 m, power 51.425 mW, setup +0.18081 ns,
  hold -0.036943 ns, 750 excepted endpoints). Failed: slack (one removal item) and crossings (one
  synchronizer), both below. Open: routing, the tool row (64 bond pads on TopMetal2), and mutants
  (25 of 30 in the default draw). DRC with the coverage windows passed in 4,061 s and LVS in 1,839 s.
  IR: 0.247% on VDD and 0.222% on VSS. The two failed items were listed in ``signoff/pending`` after
  this run.
- The scan shift passed, 4 of 4 chains, 10,886 flip-flops (route 13: 10,318), and rsu_fe's chain
  of 1,401. The four-state reset simulation passed.

The removal miss::

    fail removal/shift/slow_1p08V_125C: -0.036943 ns (at least 0), rst_n to
      u_clk_rst.u_host_reset_sync.second$_DFF_PN0_/RESET_B; 2 of 4987 endpoints miss, by 0.07348 ns in all

Before the delay-cell stage that check read +0.048 ns on the same extraction rules. The stage put
delay cells on the other four reset-synchronizer pins of the reset pad's net and routed that net
again, and the host synchronizer's pins, which it did not edit, came out 0.085 ns worse. The stage
now runs a second pass on its own result (commit e6f3c44, not yet run).

The crossing miss::

    fail synchroniser/time_tick: time_tick to u_timebase.u_tick_sync.first: stage 1 of 2
      (u_timebase.u_tick_sync.first) must feed one flip-flop of its own clock and nothing else, and
      feeds scan_lockup_3_host_clk, u_timebase.u_tick_sync.q

Placement put a buffer (``place11204``) between the ``time_tick`` pad and the synchronizer's first
stage, so the scan stitch did not see a pad behind it and ended chain 3's core_clk segment there, on
the lockup latch into the host_clk segment. Route 13's placement had no such buffer. The stitch now
looks for a pad through buffers, inverters and multiplexers (commit e6f3c44), which takes effect from
placement on and has not been run.

Own checks
----------

The targets of ``make own-checks``, run one by one on the sign-off's parasitics:

- clocks: pass at both corners and in both modes, with the figures of the table above;
- flat timing: func slow setup +0.181 ns and hold +0.086 ns, func fast hold +0.040 ns, shift fast
  hold +0.040 ns pass; shift slow fails on the removal miss above (-0.037 ns);
- flat utilization 52.45% (pass, at most 53%; route 13: 51.54%);
- hold cells 0.69% (rsu_chip) and 1.07% (rsu_fe);
- idle power 13.39% of full load, idle 5.411 mW against 40.423 mW (route 13: 12.52%);
- current density: rsu_chip 47.70% of the limit on VDD and 38.23% on VSS (route 13: 66.18% and
  53.75%), at a Metal1 rail at (1461.9, 2483.5) um under the clock pads; rsu_fe 7.01% and 8.92%;
- no signal or clock wire above Metal5 in 39,285 nets;
- strict antenna deck: no gate over the kit's ratio. The ECO's functional round gave the two front-end input nets that its repair had started a diode each (route 13: 2 gates at 1560.6 behind u_fe1's adc_data[2] pin).

Before and after
----------------

==========================  ===============  ===============
figure                      route 13         route 14
==========================  ===============  ===============
top standard-cell area      652,590 um2      694,797 um2
flat utilization            51.54%           52.45%
setup at sign-off           +0.326 ns        +0.1808 ns
hold at sign-off            +0.050 ns        -0.037 ns (shift)
core_clk insertion (skew)   3.415 (0.506)    3.333 (0.545)
scan flip-flops             10,318           10,886
strict antenna deck         2 gates          0 gates
==========================  ===============  ===============
