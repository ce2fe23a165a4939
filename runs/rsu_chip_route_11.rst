rsu_chip route 11
=================

Route 11 is one ``make signoff`` in a clean clone with an empty build folder. The clone was taken
at commit 7f7f251 and ran ``make fe-fill fe-views`` for the block. It was then brought to commit
45ad3a5 before the top's first stage, and ran ``make signoff``. The two commits differ only in the
top's flow files (``flow/Makefile.chip``, ``flow/rsu_chip/antenna_cells.tcl``,
``flow/rsu_chip/scan_stitch.tcl``, ``flow/rsu_chip/snap_place.tcl``), none of them an input of a
block stage. Every block stage's stamp held when ``make signoff`` started, so the block stages did not
run again. The block's views are byte for byte those of rsu_fe route 6 (route 10's block). The chip
flow ran on 8 threads (``CHIP_CPUS=8-14``, ``CHIP_THREADS=8``), and rsu_fe on its 4
(``FE_CPUS=8-11``).

Cause
-----

Route 10 missed two own checks: flat utilization (53.53%, limit under 53.50%) and the strict
antenna deck (8 gate polygons at 234.4).

Utilization. The top's placement repair found 336 slew violations on route 10 and inserted 2,281
buffers in 408 nets. On route 9 it found 141 and inserted 1,855 in 209 nets. After placement repair,
route 10 had 656 long-wire buffers (``wire*``) and route 9 had 225. Both runs had the same synthesis,
floorplan and macro places, and the block's abstract was the same. Only the block's timing views had
changed slightly. The global placements still differed, so the half-perimeter wire length after
global placement rose from 2.320 m to 2.520 m.
Among nets over 800 um, 159 were driven by a front-end output on route 10 and 41 on route 9, and
114 of the 159 are the snapshot read buses (``snap_rd_data``, 4 x 32 bits). On route 9 the snapshot
sequencer's read multiplexer, 64 ``a22oi`` gates and 32 ``nand2`` gates in front of the
32-bit ``sample_data`` register, stood mostly in the channel between the front ends' two columns,
where these pins are. On route 10 the placer had drawn it to the top band beside that register, 0.9
to 1.9 mm north of the pins. On route 10, 114 long-wire buffers sat on the read-bus nets that keep
their names, against 6 on route 9. The buffers on nets without names were not traced to their
sources.

Antenna. Route 10's record gives the finding: the block's own diode for ``coef_data[10]`` joins
its pin on Metal4, above the top's Metal3 wire, so only the top's diode in front of the pin, which
c04b299 had taken off, protected those gates.

Fix (45ad3a5)
-------------

- ``flow/rsu_chip/snap_place.tcl``, sourced after global placement: it finds the gates on the four
  read buses and the gates they feed, up to the register, by their connections. It removes the
  buffers that the timing-driven placer kept on those nets, which was 86 on this run. It moves each
  gate on a read bus into the channel's rows, to the middle of the front-end pins that feed it. Each
  gate behind those goes to the middle of its data nets (eight pins at most, so the selects are left
  out) within the channel. Placement repair and legalization follow. 32 nets then leave the channel
  instead of 128.
- ``flow/rsu_chip/antenna_cells.tcl`` puts a diode in front of each front-end input again, as up
  to route 9 (204 diodes on this run, with 176 at the loads of front-end outputs).

A region (``dbRegion``, as for the host link) was tried first. The global placer counts the
channel's soft blockage as full. It set the region's density to -2.85 and diverged (GPL-0305), so
that version was not kept.

Trials
------

Both trials ran on CPUs 0-6 with 8 threads, on copies of a build folder. They ran only the placement
and tree stages.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - long-wire buffers after placement repair
     - top's standard-cell area after placement
     - setup after placement (ideal clocks)
   * - route 9
     - (reference)
     - 225
     - 594,904 um2
     - (not read)
   * - route 10
     - (reference)
     - 656
     - 607,477 um2
     - -0.335 ns, 2 endpoints
   * - t14
     - route 10's inputs with ``snap_place.tcl``
     - 389
     - 601,085 um2
     - -0.426 ns, 1 endpoint
   * - t15
     - t14 with ``GPL_KEEP_OVERFLOW=0`` (the timing-driven placer keeps no buffers)
     - 1,073
     - 588,258 um2
     - -1.028 ns, 14 endpoints

t14's placement equals route 11's: the two ``3_place.odb`` files compare equal. t15 lost its
placement gain at the tree stage. Its top's standard-cell area after the tree was 680,699 um2
against route 11's 679,696 um2, with 864 hold buffers against 637 and setup -1.000 ns against
-0.651 ns, so it was not taken. The buffers that the timing-driven placer keeps do timing work that
repair otherwise does with more cells.

After the tree stage the top's standard cells covered 679,696 um2 on route 11, 683,905 um2 on
route 10 and 671,130 um2 on route 9. The routed top then
had 380 diodes from the route stage, against 176 on route 10, and 3.090 m of wire after detailed
routing, against 3.239 m on route 10 and 3.102 m on route 9.

ECO rounds
----------

Before the ECO, route 11's own layout had setup -0.443 ns at the slow corner. Route 10 had -0.471 ns
and route 9 -0.060 ns.

.. list-table::
   :header-rows: 1

   * - round
     - before (own extraction, slow corner unless named)
     - changes
     - after
   * - functional
     - setup -0.443 ns; hold -0.090 ns, -0.131 ns fast
     - 273 cells, 1,615 nets routed again; diodes: 48 (worst 215.7), then 1, 1 and 1 on the same
       net (a flip-flop's ``D`` input at 187.8, then 185.6 on Metal2), which stayed over 180
       after four passes (FLW-0976)
     - setup +0.115 ns; hold +0.089 ns, +0.017 ns fast
   * - shift
     - hold -0.733 ns (TNS -6.566), -0.079 ns fast
     - 41 cells, 170 nets; diodes 1, 1 and 1 on that net, which then read 178.7
     - hold -0.034 ns, +0.017 ns fast
   * - shift, cells held
     - hold -0.034 ns
     - 8 cells, 25 nets; no diode needed
     - hold +0.075 ns, +0.017 ns fast
   * - functional, cells held
     - setup +0.115 ns
     - 14 cells, 63 nets; no diode needed
     - setup +0.115 ns; hold +0.123 ns, +0.018 ns fast

The margin step added six diodes to one net, ``u_cmd.from_host``'s ``D`` input, before the net
read under 180. The ratio it judged was on Metal2, and the step does not choose the layer on which
the router joins a new diode to its net. A diode joined above Metal2 does not lower that layer's
ratio, so the step can spend diodes without effect. This weakness of the margin step is listed
here, not fixed. The net was at 187.8 before the first of the six diodes, under the kit's 200.

Sign-off
--------

``make signoff`` (signoff 1.6d):

- rsu_fe SIGNOFF PASS, 30 checks. Its figures are route 6's, since its stages did not run again.
- rsu_chip SIGNOFF OPEN with 29 checks passing and two items open:
  - routing: the tool row (its top_layer item counts the 64 signal bond pads on TopMetal2).
  - record: 19 of 20 items passed. ``excepted_endpoints`` was 754, and route 9's row holds 744.
    The tool printed "within 0.02" and failed the item, under the pending row that route 10 had
    left.
- DRC with the coverage windows passed in 2,525 s, and LVS in 1,311 s.

The figures:

- slack: setup +0.1151 ns (slow, func) and hold +0.0179 ns (fast, shift); hold at slow, func was
  +0.1234 ns. Removal and recovery passed in both modes, 42 of 42 items.
- electrical: 19 of 19 items.
- power: 55.84 mW on the workload (route 10: 55.48 mW). IR drop 0.239% (2.87 mV).
- the top's cell area: 695,525 um2 (route 10: 697,110 um2), 42,941 placed cells and 3.105 m of
  wire (route 10: 3.251 m).

Then ``signoff run signoff/rsu_chip.toml --record -j 6`` ran on the same build folder, from a clone
at 45ad3a5 with its own output folder. It wrote route 11's row of ``runs/signoff.csv`` and reported
SIGNOFF FAIL for one reason only: "nothing fails under the pending row rsu_chip:record: remove the
row". The row is removed.

A third run, ``signoff run signoff/rsu_chip.toml -j 10``, used the same clone and build folder with
its own output folder. It read route 11's row and the pending list without the record row, and gave
SIGNOFF OPEN with 30 checks passing. Only routing was open, on the tool row. No clean ``make
signoff`` has run against route 11's row yet.

Own checks
----------

These ran on route 11's final databases, with the sign-off's parasitics. The utilization, hold and
signal-layer checks ran by hand with ``make -k`` and the recipe's targets, as soon as the layout was
written. They used a folder of their own. The clock, timing and current checks ran the same way once
the sign-off's parasitics and drop analysis existed. The strict antenna check ran by hand with
``make check-antenna-strict``. The recipe then ran the scan shift, the reset simulation and the own
checks itself, and its strict antenna check also found no gate over the ratio. The idle power figure
is the recipe's. The recipe exited with status 2, because the clock check missed as listed below.

.. list-table::
   :header-rows: 1

   * - check
     - route 11
     - route 10
   * - flat utilization
     - 53.498% (pass, 91 um2 under the limit of 53.50%; the check prints 53.50)
     - 53.53% (miss)
   * - insertion at the slow corner, adc_clk, core_clk, host_clk
     - 3.708, 4.141, 3.391 ns (miss for adc_clk and core_clk)
     - 3.753, 4.169, 3.390 ns
   * - skew at the slow corner, adc_clk, core_clk, host_clk
     - 0.510, 1.014, 0.383 ns (miss for core_clk); scan_clk 4.141 and 1.014 ns
     - 0.675, 1.016, 0.395 ns
   * - fast corner, both modes
     - pass (core_clk 1.761 ns, skew 0.404 ns at most)
     - pass
   * - flat timing
     - pass in both modes at both corners: func slow setup +0.115 ns, hold +0.123 ns; func fast
       hold +0.018 ns; shift slow hold +0.075 ns, shift fast hold +0.018 ns
     - pass
   * - hold cells, rsu_chip and rsu_fe
     - 2.23% and 2.43%
     - 2.03% and 2.43%
   * - signal layers
     - no signal or clock wire above Metal5 in 42,234 nets
     - 0 of 42,423
   * - idle power
     - 11.09% (idle 4.937 mW, full load 44.522 mW)
     - 11.05%
   * - current density, rsu_chip and rsu_fe
     - 26.20% and 9.07% of the limit at most
     - 28.77% and 9.07%
   * - scan shift
     - 4 of 4 chains, 10,318 flip-flops; rsu_fe 1 chain, 1,401 flip-flops
     - the same
   * - reset simulation
     - pass: output pads and registers 0x00 to 0x0d known after reset
     - pass
   * - strict antenna deck
     - no gate over the ratio (0 gate polygons)
     - 8 gate polygons, all 234.4

Left open
---------

- routing: the tool row, in which the bond pads on TopMetal2 count as signal routing.
- Clock insertion for adc_clk and core_clk, and skew for core_clk, at the slow corner. They stay
  pending after five attempts, with the cause given in ``signoff/pending``.
- The cell count against the plan's 32,000.
- Flat utilization meets its limit by 91 um2, about 17 diodes. The next change that adds cells at
  the top, or that moves the placement, can take it over. The 61 long-wire buffers on the NAND
  outputs that run north from the channel to the ``sample_data`` register are the next place to
  look.
- The margin step's diodes can join their net above the layer that they are meant to protect, as on
  ``u_cmd.from_host``.
- The block's stages ran at 7f7f251 and the top's at 45ad3a5 in the same clone. A clean checkout
  of 45ad3a5 gives the same block, since no block stage's input differs between the two commits,
  but that is not the same as one run.
