rsu_chip route 21
=================

Route 21 runs the ECO of dd90b8c on route 20's routed database. Route 20 (821e013) missed two
targets: sign-off's crossing check failed on chain 3's core_clk scan segment, which ended on the
synchronizer's first stage that takes u_fe1's write count bit 8, and core_clk's flat insertion
came to 3.515 ns at the slow corner at u_fe0's ``snap.ram_read_enable``. The ECO's first
functional round now trades such a segment end with the flip-flop ahead of it, and judges the
front-end delay chains from the one ahead of the most front ends down, taking a buffer back when
the domain's spread without it stays within 0.55 ns with the views' allowance. The RTL and every
stage before the ECO are route 20's. The run used a folder and stamps of its own, beside route 20's
sign-off, on a copy of route 20's build folder::

    make chip-gds CHIP_WORK=build/rsu_chip_r21 STAMPS=build/stamps_r21 CHIP_CPUS=0-2,12-14 CHIP_THREADS=8   (dd90b8c)

Its CPU set was widened to 13 CPUs once route 20's sign-off had ended. The thread count stayed at
8.

ECO rounds
----------

The functional round traded one segment end and took back one delay buffer::

    eco: scan segment end u_snap_seq.g_element\[1\].g_bit\[8\].u_sync.first$_DFF_PN0_ traded with
         u_snap_seq.g_element\[1\].g_bit\[8\].u_sync.q$_DFF_PN0_ ahead of scan_lockup_3_host_clk
    eco: clock_delay_27_0 (0.238 ns) ahead of u_fe2/core_clk, u_fe3/core_clk, u_fe1/core_clk,
         u_fe0/core_clk, from 3.140 to 3.545 ns with the views' allowance, rest of the domain from
         3.010 ns, domain 2.902 to 3.440 ns without it: taken back
    eco: clock_delay_262_0 (0.129 ns) ahead of u_fe2/core_clk, u_fe3/core_clk, from 2.902 to
         3.281 ns with the views' allowance, ...: kept

Slow corner unless marked, worst slack in ns:

=============  ==============  ==============  ==============  ===========================
round          setup before    setup after     hold after      cells added, nets rerouted
=============  ==============  ==============  ==============  ===========================
func           +0.437          +0.436          +0.104 (fast    257, 1,475
                                               +0.022)
shift          (shift mode)    (shift mode)    +0.011 (fast    57, 302
                                               +0.011)
shift_held     (shift mode)    (shift mode)    +0.088 (fast    5, 10
                                               +0.050)
func_held      +0.446          +0.439          +0.106 (fast    11, 64
                                               +0.050)
=============  ==============  ==============  ==============  ===========================

The delay-cell stage added no cell. The ECO took 1 hour 29 minutes on 6 and then 13 CPUs, and the
delay stage, final database and GDS 27 minutes. ``runs/rsu_chip_route_21.png`` is the final
layout and ``runs/rsu_chip_route_21_grid.png`` the same with its supply grid
(``flow/rsu_chip/image.tcl`` on ``6_final.odb``).

Sign-off
--------

signoff 1.6d, run with ``--record``, which wrote its figures to ``runs/signoff.csv``:

- rsu_chip SIGNOFF FAIL, 27 checks passing (cell area 729,264 um2, wire 2.6341 m, power
  52.122 mW, setup +0.43942 ns, hold +0.050077 ns). DRC, LVS, gatesim, equivalence, clocks, slack
  and IR (0.237% on VDD, 0.256% on VSS) pass. Open, on pending rows: routing, the tool row, and
  mutants (25 of 30, the same survivors).
- The crossing check failed in that run only on its pending row for route 20's miss::

      fail pending/synchroniser/u_cmd.command_done_toggle: nothing fails under the pending row
      rsu_chip:crossings:synchroniser/u_cmd.command_done_toggle: remove the row

  The row is removed, and ``signoff run --only crossings`` in a folder of its own then passes
  (8 of 8 items).
- rsu_fe SIGNOFF PASS, as recorded at a76ad3a (rsu_chip route 20).
- The scan shift passed, 4 of 4 chains, 11,097 flip-flops, and rsu_fe's chain of 1,401.

Own checks
----------

On the final layout and the sign-off's parasitics:

- clocks (``make check-clocks``), every check passes:

  ====================  =========================  =========================
  domain                slow, insertion (skew)     fast, insertion (skew)
  ====================  =========================  =========================
  adc_clk               2.710 to 3.211 (0.501)     1.180 to 1.444 (0.265)
  core_clk              2.934 to 3.416 (0.482)     1.263 to 1.495 (0.232)
  host_clk              2.752 to 3.078 (0.327)     1.158 to 1.335 (0.177)
  scan_clk, ``shift``   2.928 to 3.428 (0.501)     1.254 to 1.536 (0.282)
  ====================  =========================  =========================

  The latest core_clk sink is now a register of the top (``u_table.update_count[5]``), the
  earliest u_fe2's snapshot memory;
- flat timing: pass in both modes at both corners;
- flat utilization 53.20%, which the check rounds to the 53% target;
- hold cells 0.90% (rsu_chip) and 1.07% (rsu_fe);
- idle power 12.02% of full load, idle 4.947 mW against 41.161 mW;
- current density: rsu_chip 71.61% of the limit on VDD, a Metal1 rail at (1465.38, 2498.58) um
  under the clock pads, and 37.89% on VSS; rsu_fe 7.01% and 8.92%;
- strict antenna deck: no gate over the kit's ratio;
- no signal or clock wire above Metal5 in 41,583 nets;
- wide-line space: no TM2.bR marker in 2,282,152 um2 of TopMetal2.

Before and after
----------------

==========================  ================  ================  ================
figure                      route 18          route 20          route 21
==========================  ================  ================  ================
logic cells at the top      30,807            32,049            32,049
setup, sign-off             +0.1971           +0.4651           +0.4394
hold, sign-off              +0.0506           +0.0505           +0.0501
core_clk insertion (skew)   3.443 (0.460)     3.515 (0.522)     3.416 (0.482)
scan_clk skew, ``shift``    0.548             0.585             0.501
crossings                   pass              1 fail            pass
IR drop, VDD                0.243%            0.237%            0.237%
wire                        2.591 m           2.634 m           2.634 m
==========================  ================  ================  ================
