rsu_chip route 20
=================

Route 20 lays out the top with the block test's turn balance in ``acq`` (0b17868), the ECO rule
that lowers a front end's sinks after each delay buffer taken back (6718233), and ``acq``'s octant
step assigned below its declaration (821e013). Route 19 had laid out the same logic and was
stopped twice in its ECO (run record rsu_chip route 19). A steady tone that the front end puts
within about 361 kHz of either FSK tone had passed the old block test and was declared like a
preamble, and the chip bench's ``folded`` test shows it: at the RTL before the mend it stops on a
frame declared on the tone alone at ADC sample 5,792, and at this RTL it passes with every report
exact. The block is rsu_fe route 7, unchanged::

    make chip-gds CHIP_CPUS=4-11 CHIP_THREADS=8      (821e013)

Flow
----

The top synthesizes to 40,531 cells (route 18: 38,914). The floorplan, placement, tree stage and
detailed route gave the same databases as route 19, byte for byte. The global route's database
differs, with the same figures (overflow 0, 3.415 m), and the detailed route ended with no
violation and 2.624 m of wire. Synthesis to detailed route took 40
minutes, the ECO rounds 58 and the delay stage, final database and GDS 25, 2 hours 4 minutes in
all. At the global route::

    fresh route after_repair: slow max worst slack -0.014 tns -0.014
    fresh route after_repair: slow min worst slack 0.019 tns 0.000
    fresh route after_repair: fast min worst slack 0.010 tns 0.000

The functional round took back one front-end delay buffer and kept the one in series behind it::

    eco: clock_delay_262_0 (0.124 ns) ahead of u_fe2/core_clk, u_fe3/core_clk, from 3.140 to 3.519 ns
         with the views' allowance, rest of the domain from 3.010 ns: taken back
    eco: clock_delay_28_0 (0.125 ns) ahead of u_fe2/core_clk, u_fe3/core_clk, from 3.017 to 3.396 ns
         with the views' allowance, rest of the domain from 3.010 ns: kept
    core_clk     all         5199   2.920   3.287   3.440  skew 0.520

Slow corner unless marked, worst slack in ns:

=============  ==============  ==============  ==============  ===========================
round          setup before    setup after     hold after      cells added, nets rerouted
=============  ==============  ==============  ==============  ===========================
func           +0.437          +0.447          +0.075 (fast    258, 1,494
                                               +0.011)
shift          (shift mode)    (shift mode)    +0.017 (fast    67, 366
                                               +0.016)
shift_held     (shift mode)    (shift mode)    +0.081 (fast    3, 6
                                               +0.050)
func_held      +0.466          +0.465          +0.114 (fast    8, 66
                                               +0.050)
=============  ==============  ==============  ==============  ===========================

The delay-cell stage added no cell (two nets routed again). ``runs/rsu_chip_route_20.png`` is the
final layout and ``runs/rsu_chip_route_20_grid.png`` the same with its supply grid
(``flow/rsu_chip/image.tcl`` on ``6_final.odb``).

Sign-off
--------

signoff 1.6d at each level:

- rsu_fe SIGNOFF PASS, 29 checks, run with ``--record`` at a76ad3a (setup +0.5298 ns and hold
  +0.041851 ns, the figures of rsu_fe route 7).
- rsu_chip SIGNOFF FAIL, 27 checks passing, run with ``--record``, which wrote its figures to
  ``runs/signoff.csv`` (cell area 729,383 um2, wire 2.6340 m, power 52.117 mW, setup
  +0.465139 ns, hold +0.050454 ns, 40,508 synthesized cells, 32,049 of them logic). DRC, LVS,
  gatesim, equivalence, clocks, slack, IR and the bench (``folded`` included) pass. IR: 0.237% on
  VDD and 0.256% on VSS (route 18: 0.243% and 0.227%). Open, on pending rows: routing, the tool
  row (64 bond pads on TopMetal2, tried again), and mutants (25 of 30, survivors 4, 8, 9, 32
  and 34). Failed::

      fail synchroniser/u_cmd.command_done_toggle: u_fe1.snap_wcount_gray[8] to
      u_snap_seq.g_element[1].g_bit[8].u_sync.first: stage 1 of 2 (...) must feed one flip-flop of
      its own clock and nothing else, and feeds scan_lockup_3_host_clk, u_snap_seq.g_element[1].g_bit[8].u_sync.q

  Chain 3's core_clk segment ends on that first stage, whose output then feeds the host_clk lockup
  latch. The stitch in placement counts a flip-flop as a first stage when it samples a pad or
  another clock tree, and not when it samples a front end's output. Route 18's placement had put
  no such flip-flop at a segment end. The crossing now stands on a pending row.
- The scan shift passed, 4 of 4 chains, 11,097 flip-flops, and rsu_fe's chain of 1,401. The
  four-state reset simulation passed.

Own checks
----------

On the final layout and the sign-off's parasitics:

- clocks (``make check-clocks``) miss at the slow corner:

  ====================  =========================  =========================
  domain                slow, insertion (skew)     fast, insertion (skew)
  ====================  =========================  =========================
  adc_clk               2.712 to 3.206 (0.494)     1.181 to 1.442 (0.261)
  core_clk              2.992 to 3.515 (0.522)     1.260 to 1.549 (0.289)
  host_clk              2.716 to 3.077 (0.361)     1.135 to 1.335 (0.200)
  scan_clk, ``shift``   2.929 to 3.515 (0.585)     1.232 to 1.549 (0.317)
  ====================  =========================  =========================

  The latest core_clk sink is u_fe0's ``u_snap.ram_read_enable`` register, 15 ps over the 3.5 ns
  insertion limit. The only delay chain ahead of u_fe0 and u_fe1, clock_delay_27_0 (0.238 ns), also
  feeds u_fe2 and u_fe3, and the rule kept it because its removal would have put their earliest
  sink below the rest of the domain;
- flat timing: pass in both modes at both corners;
- flat utilization 53.20%, which the check rounds to the 53% target (route 18: 52.61%);
- hold cells 0.92% (rsu_chip) and 1.07% (rsu_fe);
- idle power 12.02% of full load, idle 4.945 mW against 41.156 mW (route 18: 12.64%);
- current density: rsu_chip 71.57% of the limit on VDD, a Metal1 rail at (1465.38, 2498.58) um
  under the clock pads, and 37.43% on VSS; rsu_fe 7.01% and 8.92%;
- no signal or clock wire above Metal5 in 41,589 nets;
- strict antenna deck: no gate over the kit's ratio;
- wide-line space: no TM2.bR marker in 2,282,152 um2 of TopMetal2.

Both misses are mended in the ECO's first functional round at dd90b8c, which rsu_chip route 21
runs on this routed database. On route 20's final database the new scan step moves chain 3's
segment end to the synchronizer's second stage, and the new delay rule takes back
clock_delay_27_0 (the domain then spans 2.902 to 3.440 ns with the views' allowance) and keeps
clock_delay_262_0.

Before and after
----------------

==========================  ================  ================
figure                      route 18          route 20
==========================  ================  ================
logic cells at the top      30,807            32,049
setup, sign-off             +0.1971           +0.4651
hold, sign-off              +0.0506           +0.0505
core_clk insertion (skew)   3.443 (0.460)     3.515 (0.522)
scan_clk skew, ``shift``    0.548             0.585
crossings                   pass              1 fail
IR drop, VDD                0.243%            0.237%
wire                        2.591 m           2.634 m
flat utilization            52.61%            53.20%
==========================  ================  ================
