rsu_chip route 18
=================

Route 18 lays out the top with the core ring's rings at the kit's recommended space beside wide
TopMetal2 lines. Route 17's two 12 um rings stood 3 um apart, and on their horizontal sides, which
are TopMetal2, that broke TM2.bR (5 um beside a line wider than 5 um over a parallel run of more
than 50 um) over 2,189.44 um at (1429.92, 337.82) and (1429.92, 2519.86) um. The sign-off's DRC
runs the kit's form of the rule, which takes the separation with shielding: a wide line's own
edges then shield it, and two wide lines side by side give no marker. The rings are now 11 um wide
and 5 um apart, 4 um from the core as before, so the outer ring keeps its place 4 um from the pad
row (3502c17). The RTL and every other input are those of route 17. The block is rsu_fe route 7,
built again in an empty build folder (SIGNOFF PASS, setup +0.5298 ns and hold +0.041851 ns, as
recorded). The run uses the repository's make targets::

    make fe-fill fe-views FE_CPUS=0-3
    make chip-gds CHIP_CPUS=4-11 CHIP_THREADS=8      (3502c17)

rsu_fe took 17 minutes to its views. The top synthesizes to 38,891 cells, 30,807 of them logic
(route 17: 38,914 and 30,807). Synthesis to detailed route took 37 minutes, the ECO rounds 52 and
the delay stage, final database and GDS 22, 1 hour 51 minutes in all.

Floorplan
---------

Before the run, the floorplan was built on the placed block's views in a folder of its own, and its
TopMetal2 supply wires were written to a layout and given to the own check
``flow/checks/wide_space.sh``:

.. list-table::
   :header-rows: 1

   * - ring: width, space, distance from the core
     - markers, pad stubs
   * - 12 um, 3 um, 4 um (route 17)
     - 2, those of route 17's layout; stubs end at the ring
   * - 12 um, 5 um, 2 um
     - 1: 27 of pdngen's stubs for west ``VSS`` pins run across the core on TopMetal2, one 4.47 um
       beside a ``VDD`` strap over 2,066 um
   * - 11 um, 5 um, 4 um (this run)
     - 0; stubs end at the ring

The run's own floorplan gave the same TopMetal2 wires as that trial. The supply source points of
``signoff/rsu_chip.toml`` come out unchanged (``flow/rsu_chip/power_sources.tcl``).

Tree stage and routes
---------------------

The tree stage matches route 17's: 39 fine gates moved to their registers, balancing targets of
3.163 and 3.174 ns in ``shift``, 468 delay buffers, none taken back, and after its repair core_clk
2.792 to 3.292 ns (skew 0.500 ns). At the global route, overflow 0 and 3.355 m of wire::

    fresh route after_repair: slow max worst slack -0.100 tns -0.124
    fresh route after_repair: slow min worst slack 0.042 tns 0.000
    fresh route after_repair: fast min worst slack 0.032 tns 0.000
    core_clk     all         5008   2.738   3.081   3.246  skew 0.508

The detailed route ended with no violation and 2.581 m of wire in 20 minutes.

ECO rounds
----------

The functional round kept all three front-end delay chains: u_fe0 and u_fe1's core clock read
3.043 to 3.450 ns with the views' allowance, not above the 3.45 ns at which the round takes the
chain back. It gave two front-end input nets a diode. Slow corner unless marked, worst slack in ns:

=============  ==============  ==============  ==============  ===========================
round          setup before    setup after     hold after      cells added, nets rerouted
=============  ==============  ==============  ==============  ===========================
func           +0.092          +0.302          +0.084 (fast    235, 1,607
                                               +0.033)
shift          (shift mode)    (shift mode)    +0.091 (fast    42, 410
                                               +0.042)
shift_held     (shift mode)    (shift mode)    +0.091 (fast    11, 22
                                               +0.051)
func_held      +0.195          +0.197          +0.097 (fast    5, 34
                                               +0.051)
=============  ==============  ==============  ==============  ===========================

The delay-cell stage added no cell (two nets routed again). ``runs/rsu_chip_route_18.png`` is the
final layout and ``runs/rsu_chip_route_18_grid.png`` the same with its supply grid
(``flow/rsu_chip/image.tcl`` on ``6_final.odb``).

Sign-off
--------

signoff 1.6d at each level:

- rsu_fe SIGNOFF PASS, 30 checks, setup +0.5298 ns and hold +0.041851 ns, as rsu_fe route 7's
  recorded row.
- rsu_chip SIGNOFF OPEN, 28 checks passing, run with ``--record``, which wrote its figures to
  ``runs/signoff.csv`` (cell area 702,211 um2, wire 2.5911 m, power 51.606 mW, setup +0.197092 ns,
  hold +0.050552 ns, 746 excepted endpoints). Open, each on its pending row: routing, the tool row
  (64 bond pads on TopMetal2, tried again), and mutants (25 of 30 in the default draw, the same
  five survivors). DRC (863 rules of the kit's deck, density), LVS, gatesim, equivalence, crossings
  and clocks pass. The DRC item notes 873 markers that it does not count, inside the kit's cells
  where a bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2). IR: 0.243% on VDD and
  0.227% on VSS (route 17: 0.236% and 0.221%).
- The scan shift passed, 4 of 4 chains, 10,906 flip-flops, and rsu_fe's chain of 1,401. The
  four-state reset simulation passed.

Own checks
----------

On the final layout and the sign-off's parasitics:

- wide-line space (``make check-wide-space``): no TM2.bR marker; the deck read 2,282,152 um2 of
  TopMetal2, 2,183,997 um2 of it in lines 5 um or wider;
- clocks (``make check-clocks``), every check passes:

  ====================  =========================  =========================
  domain                slow, insertion (skew)     fast, insertion (skew)
  ====================  =========================  =========================
  adc_clk               2.670 to 3.184 (0.514)     1.177 to 1.438 (0.261)
  core_clk              2.982 to 3.443 (0.460)     1.254 to 1.506 (0.252)
  host_clk              2.723 to 2.974 (0.251)     1.151 to 1.265 (0.114)
  scan_clk, ``shift``   2.894 to 3.443 (0.548)     1.249 to 1.534 (0.285)
  ====================  =========================  =========================

  The latest core_clk sink is u_fe0's ``u_snap.ram_read_enable`` register, the earliest the table
  memory's clock pin;
- flat timing: pass in both modes at both corners (func slow setup +0.197 ns and hold +0.097 ns,
  func fast hold +0.042 ns, shift slow hold +0.091 ns, shift fast hold +0.042 ns);
- flat utilization 52.61% (at most 53%);
- hold cells 0.84% (rsu_chip) and 1.07% (rsu_fe);
- idle power 12.64% of full load, idle 5.135 mW against 40.631 mW (route 17: 12.61%);
- current density: rsu_chip 46.16% of the limit on VDD and 52.52% on VSS, each a Metal1 rail
  under the clock pads; the rings 2.94% at most (TopMetal2, 11 um); rsu_fe 7.01% and 8.92%;
- no signal or clock wire above Metal5 in 40,177 nets;
- strict antenna deck: no gate over the kit's ratio.

Before and after
----------------

==========================  ================  ================
figure                      route 17          route 18
==========================  ================  ================
TM2.bR markers (own check)  2                 0
ring width, space           12 um, 3 um       11 um, 5 um
setup, sign-off             +0.1336           +0.1971
hold, sign-off              +0.0503           +0.0506
core_clk insertion (skew)   3.434 (0.497)     3.443 (0.460)
scan_clk skew, ``shift``    0.523             0.548
IR drop, VDD                0.236%            0.243%
wire                        2.578 m           2.591 m
flat utilization            52.60%            52.61%
==========================  ================  ================

Route 17's two markers were measured on a floorplan with its ring, not on its final layout, which
the build folder no longer holds.
