rsu_chip route 10
=================

Route 10 is one ``make signoff`` from a clean clone of commit c04b299 in an empty build folder:
rsu_fe and rsu_chip from synthesis to GDS, the sign-off at both levels, the scan shift, the reset
simulation and the own checks. The chip flow ran on 8 threads (``CHIP_CPUS=8-14``,
``CHIP_THREADS=8``), rsu_fe on its 4 (``FE_CPUS=8-11``). Both levels changed, so every stage ran
again; the block is rsu_fe route 6.

Cause
-----

On route 9's layout the strict antenna check (``flow/checks/antenna_strict.sh``) found 20 gate
polygons over the kit's ratio of 200 for cumulative metal without diffusion. Route 9's record
matched them to nets by the nearest pin and named two front-end inputs without a diode; that was
wrong. The router's own verbose antenna report (``check_antennas -verbose``) on the routed
databases gives each net's cumulative ratio per layer, and adding the SRAM pin's own ratio from its
abstract (``ANTENNAMAXAREACAR``, the SRAM's wiring from the pin to its first gate) gives the deck's
figure to within 0.5% for every marker:

.. list-table::
   :header-rows: 1

   * - marker (strict deck)
     - pin
     - router's ratio + the pin's own
   * - 266.2, inside the front end
     - ``u_snap_ram`` ``B_ADDR[4]`` (rsu_fe)
     - 265.9 (on Metal3)
   * - 247.4, ``u_frame_q``
     - ``A_ADDR[5]``
     - 180.1 + 67.0 = 247.1
   * - 227.1, 209.7, 206.5, inside the front end
     - ``u_snap_ram`` ``A_ADDR[8]``, ``A_ADDR[7]``, ``A_ADDR[6]`` (rsu_fe)
     - 226.8, 209.4, 206.2
   * - 217.0, ``u_frame_q``
     - ``A_ADDR[4]``
     - 216.6
   * - 211.4, ``u_frame_q``
     - ``B_BIST_DIN[28]``
     - 195.1 + 15.9 = 211.1
   * - 205.3, ``u_table_data``
     - ``A_DIN[51]``
     - 195.1 + 9.8 = 204.9
   * - 200.3, ``u_frame_q``
     - ``A_BM[27]``
     - 190.4 + 9.5 = 199.9
   * - 200.3, ``u_array.u_rotate.product[30]``
     - its ``D`` input
     - 199.4 (a standard cell, no own ratio)

The four front-end markers are gates of the block's snapshot SRAM; the deck runs hierarchically and
lists a gate inside the block once, at ``u_fe1``. The router's check passed every one of these
nets, since it leaves out the SRAM pins' own ratios, and it had no margin for its small difference
from the deck on standard cells. The gates behind the front ends' input pins were not among the
markers: the block puts a diode beside each of its input pins (``flow/rsu_fe/ports.tcl``).

The top's route stage also put a diode in front of each front-end input pin. For the pins on the
core's edge or in the channels between the front ends there are no free rows in front, and on
route 9 24 of these diodes stood 602 to 849 um from their pins, which lengthened their nets.

Fix (c04b299)
-------------

- ``flow/common/antenna_margin.tcl``, at the end of each ECO round of the top and of the block's
  ECO stage: the router's verbose report of every input, plus the SRAM pin's own ratio, on each
  layer where the gate's island has no diffusion; a diode beside each input over 180 (10% under
  the kit's 200), in front of a macro pin beyond its halo or at a standard cell; legalized with
  every other cell held; its net routed again; the check repeated, up to four times.
- The top's route stage no longer puts diodes at the front ends' inputs (``antenna_cells.tcl``);
  the diodes at the gates that the front ends drive stay.

Before the commit the step ran on its own on route 9's final databases: at the top 33 diodes, then
2 more on nets whose new routes had risen over the margin (``tx_data[2]`` reached 304.5), then none
(worst 179.6); in the block 9, then 2 (``B_MEN`` reached 256.6), then none (worst 176.1).

Trial t13
---------

Trial t13 ran the new ECO stage on a copy of route 9's build folder (8 threads, CPUs 0-7), with the
block and the top's route stage as in route 9, then the final stage, the layout and the strict
check.

.. list-table::
   :header-rows: 1

   * - round
     - before (own extraction, slow corner unless named)
     - after
     - route 9
   * - functional
     - setup -0.060 ns; hold -0.037 ns, -0.073 ns fast
     - diodes: 33, then 2 (a rerouted net at 350.0), then none (worst 179.6); setup -0.014 ns;
       hold +0.017 ns, -0.010 ns fast
     - setup -0.006 ns; hold +0.019 ns, -0.007 ns fast
   * - shift
     - hold -0.643 ns
     - no diode needed (worst 179.6); hold -0.020 ns, +0.039 ns fast
     - -0.020 ns, +0.023 ns fast
   * - shift, cells held
     - hold -0.020 ns
     - hold +0.090 ns, +0.050 ns fast
     - +0.123 ns, +0.051 ns fast
   * - functional, cells held
     - setup -0.016 ns
     - setup +0.103 ns; hold +0.115 ns, +0.050 ns fast
     - setup +0.118 ns

The strict check on t13's GDS (``make check-antenna-strict``, 28 minutes): 8 gate polygons, all
four pairs of the block's snapshot SRAM (266.2 to 206.5), and none at the top, where route 9 had
12. The block's fix is not in t13, since t13 keeps route 9's block. Its sign-off (signoff 1.6d,
``-j 7``): SIGNOFF OPEN with 30 checks passing and only routing open (the tool row); setup
+0.1033 ns, hold +0.0500 ns, electrical 19 of 19, DRC with the coverage windows and LVS pass, power
56.13 mW, top cell area 689,060 um2, 3.118 m of wire.

ECO rounds
----------

Route 10's own layout before the ECO had setup -0.471 ns at the slow corner (route 9: -0.060 ns).

.. list-table::
   :header-rows: 1

   * - round
     - before (own extraction, slow corner unless named)
     - changes
     - after
   * - functional
     - setup -0.471 ns; hold +0.017 ns, -0.082 ns fast
     - 223 cells, 1,445 nets routed again; diodes: 52 (worst 219.3), then 6 (a rerouted net at
       365.5), then none (worst 178.6)
     - setup +0.026 ns; hold +0.078 ns, +0.031 ns fast
   * - shift
     - hold -0.646 ns (TNS -5.634), -0.011 ns fast
     - 44 cells, 211 nets; 1 diode (187.5), then none
     - hold -0.061 ns, +0.039 ns fast
   * - shift, cells held
     - hold -0.061 ns
     - 5 cells, 10 nets; no diode needed
     - hold +0.058 ns, +0.033 ns fast
   * - functional, cells held
     - setup +0.125 ns
     - 9 cells, 49 nets; no diode needed
     - setup +0.126 ns; hold +0.082 ns, +0.040 ns fast

The block's ECO stage added 9 diodes, then 2 (``u_snap_ram`` ``B_MEN`` at 256.6 after its net was
routed again), then none (worst 176.1), as in the run on route 9's block before the commit.

Sign-off
--------

``make signoff`` (signoff 1.6d): rsu_fe (route 6) SIGNOFF PASS, 30 checks; setup +0.305 ns, hold
+0.077 ns, cell area 208,447 um2 (route 5: +0.319 ns, +0.080 ns, 208,387 um2). rsu_chip SIGNOFF FAIL
with 29 checks passing, DRC with the coverage windows in 2,378 s and LVS in 1,215 s among them.
Open: routing (the tool row: its top_layer item counts the 64 signal bond pads on TopMetal2).
Failed: record, whose wire length item compares with route 9's row in ``runs/signoff.csv``
(3.251 m against 3.119 m, within 0.062 m); no ``--record`` run was made on route 10. The figures:

- slack: setup +0.1260 ns (slow, func), hold +0.0396 ns, removal and recovery pass in both modes;
  42 of 42 items;
- electrical: 19 of 19 items;
- power 55.48 mW on the workload (route 9: 56.15 mW), IR drop 0.233% (2.80 mV);
- top cell area 697,110 um2 (route 9: 688,917 um2), 42,930 placed cells, 3.251 m of wire.

Trial t13's sign-off, with route 9's row still fitting its figures, passed record.

Own checks
----------

From route 10's final databases and the sign-off's parasitics. The utilization, clock, timing and
hold checks ran by hand with ``make -k`` and the recipe's targets into a folder of their own while
the sign-off's DRC was still running; the strict antenna check ran by hand with
``flow/checks/antenna_strict.sh`` on the final GDS as soon as it was written.
The recipe then ran the scan shift, the reset simulation and the same own checks itself.

.. list-table::
   :header-rows: 1

   * - check
     - route 10
     - route 9
   * - flat utilization
     - 53.53% (miss: the specification's 53% allows under 53.50%)
     - 53.35%
   * - insertion at the slow corner, adc_clk, core_clk, host_clk
     - 3.753, 4.169, 3.390 ns (miss for adc_clk and core_clk)
     - 3.649, 4.019, 3.295 ns
   * - skew at the slow corner, adc_clk, core_clk, host_clk
     - 0.675, 1.016, 0.395 ns (miss for adc_clk and core_clk); scan_clk 4.169 and 1.016 ns
     - 0.756, 1.139, 0.346 ns
   * - fast corner, both modes
     - pass (core_clk 1.772 ns, skew 0.406 ns at most)
     - pass
   * - flat timing
     - pass in both modes at both corners: func slow setup +0.126 ns, hold +0.082 ns; func fast
       hold +0.040 ns; shift slow hold +0.082 ns, shift fast hold +0.040 ns
     - pass
   * - hold cells, rsu_chip and rsu_fe
     - 2.03% and 2.43%
     - 2.05% and 2.43%
   * - signal layers
     - no signal or clock wire above Metal5 in 42,423 nets
     - 0 of 41,830
   * - idle power
     - 11.05% (idle 4.883 mW, full load 44.168 mW)
     - 11.58%
   * - current density, rsu_chip and rsu_fe
     - 28.77% (VDD) and 9.07% (VSS) of the limit at most
     - 36.27% and 9.05%
   * - scan shift
     - 4 of 4 chains, 10,318 flip-flops; rsu_fe 1 chain, 1,401 flip-flops
     - the same
   * - reset simulation
     - pass: output pads and registers 0x00 to 0x0d known after reset
     - pass
   * - strict antenna deck
     - 8 gate polygons, all 234.4 (Metal3), behind ``coef_data[10]`` in the four front ends
     - 20 gate polygons, worst 266.2

Utilization
-----------

The top's final database holds, against route 9's: 338 more long-wire buffers from repair
(``wire*``, 770 against 432, +7,144 um2), 376 more placement repair buffers (``place*``, +3,023
um2), and 128 fewer diodes (-696 um2). Flat utilization rose from 53.35% to 53.53%. The top's
stages all ran again on the block's new views; why repair added these buffers was not analysed in
this run.

Antenna
-------

The 8 gate polygons are the input gates of ``hold3900``, a hold buffer right behind the front end's
input pin ``coef_data[10]`` on its east edge, in all four front ends, each at 234.4. The top's net
``coef_data[10]`` reaches the four pins, and its Metal3 island joins the four gates without any
diffusion; the block's own diode for the pin (``port_diode_coef_data_10_``) stands 60 um from it,
at (730.1, 26.5) um inside the block, and joins the net on Metal4. The router's report inside the
block gives 138.4 on Metal3 for that gate, without the top's wire. Route 9 still had the top's
diodes in front of the front-end inputs, and no marker on this net. The change in c04b299 that took
those diodes off therefore rested on too few cases: the block's port diodes protect only where
they join their pins below the top's wire. The top's margin step can't judge these pins, since
the front end's abstract has no antenna areas.

Left open
---------

- routing: the tool row (the bond pads on TopMetal2 counted as signal routing).
- Clock insertion and skew for adc_clk and core_clk at the slow corner, pending after five attempts
  with the cause in ``signoff/pending``.
- Flat utilization 53.53%, over the specification's 53% by 0.03 points, cause not analysed.
- Strict antenna: ``coef_data[10]`` at the four front ends (234.4). The next step is antenna areas
  on the front end's input pins in its abstract, so that the top's margin step judges them, or a
  top diode in front of each front-end input that has free rows before it.
- The cell count against the plan's 32,000.
