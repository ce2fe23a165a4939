rsu_chip route 9
================

Route 9 is one ``make signoff`` from a clean clone of commit f6c3210 in an empty build folder:
rsu_fe and rsu_chip from synthesis to GDS, the sign-off at both levels, the scan shift, the reset
simulation and the own checks. The chip flow ran on 8 threads (``CHIP_CPUS=8-14``,
``CHIP_THREADS=8``), rsu_fe on its 4 (``FE_CPUS=8-11``). The clone was made from 3a5cc52 and run to
the end of detailed routing (``make chip-route``) while trial t12 tested the new ECO rounds; it was
brought to f6c3210 before ``make signoff`` started. The two commits differ only in the ECO stage's
inputs (``flow/rsu_chip/eco.tcl``, ``flow/rsu_chip/eco_rounds.sh``, ``flow/Makefile.chip``) and the
pending list, and the stages rerun by the content of their inputs, so the build equals one
``make signoff`` from f6c3210.

Cause
-----

Route 8 left three misses, all on nets that its last ECO round routed again and that no round
judged on their extraction afterwards:

- a removal check in shift mode at the slow corner, ``rst_n`` to
  ``u_clk_rst.u_core_reset_sync.first`` ``RESET_B``, -0.0202 ns;
- ``u_frame_q`` ``A_DIN[18]`` at 0.638 ns of slew against 0.595 ns;
- the SRAM output ``u_frame_q`` ``B_DOUT[29]`` at 68.9 fF against its 64 fF. The long-net step
  skipped SRAM outputs, since it can't resize their driver.

Fix (f6c3210)
-------------

- Two last ECO rounds, shift and then functional, run the same repairs as the first two on the
  extraction of the layout before them, with every cell that they leave unchanged held in place
  during legalization (``CHIP_ECO_HOLD_CELLS``). They add about a dozen cells each, so only those
  cells' nets are routed again.
- The long-net step puts a ``buf_8`` at an SRAM output that breaks its load limit when the output's
  setup slack is 1 ns or more (``B_DOUT[29]`` feeds the host transmitter with 11 ns to spare).
- The rounds are listed in ``flow/rsu_chip/eco_rounds.sh``, which is an input of the ECO stage, so a
  change of rounds reruns it.

ECO rounds
----------

Trial t12 ran the four rounds on a copy of route 8's build folder (8 threads, CPUs 0-6) from route
8's routed database. Route 9 gave the same figures in every round, and its routed database before
the ECO has the same size as route 8's, byte for byte (78,263,858 bytes); its placement and tree
databases are identical to route 8's.

.. list-table::
   :header-rows: 1

   * - round
     - before (own extraction, slow corner unless named)
     - changes
     - after
   * - functional
     - setup -0.060 ns; hold -0.037 ns, -0.073 ns fast
     - 4 skew buffers at 3 registers, 149 and 5 hold buffers, 21 long nets of which 7 SRAM outputs
       (0.067 to 0.080 pF); 270 cells, 1,685 nets routed again, 29 diodes
     - setup -0.006 ns; hold +0.019 ns, -0.007 ns fast; ``A_DIN[19]`` 0.64 ns and ``u_table_data``
       ``A_DIN[55]`` 0.62 ns
   * - shift
     - hold -0.643 ns (TNS -4.412)
     - 19 hold buffers, 1 long net; 27 cells, 85 nets
     - hold -0.020 ns (the removal check), +0.023 ns fast; ``A_DIN[18]`` 0.62 ns
   * - shift, cells held
     - as above
     - 7 hold buffers, 5 load buffers; 12 cells, 22 nets; new cells moved up to 132.8 um in
       legalization
     - hold +0.123 ns, +0.051 ns fast; no slew or load miss
   * - functional, cells held
     - setup -0.008 ns; the slew of one fanout buffer's net at 1.62 ns against the functional
       constraints' 1.0 ns, which the shift constraints do not set
     - 2 skew buffers, 9 load buffers, 9 cells resized; 11 cells, 54 nets
     - setup +0.118 ns; hold +0.123 ns, +0.051 ns fast

The ECO's own report after the last round lists one fanout buffer, ``fanout15090``, with 12 pins on
its output against a fanout limit of 8: four of them are antenna diodes that the round's antenna
repair put on the net after load repair had left 8 loads. Sign-off's electrical check passes every
fanout item, and the ECO does not judge fanout after antenna repair.

Sign-off
--------

``make signoff`` (signoff 1.6d): rsu_fe SIGNOFF PASS, 30 checks. rsu_chip SIGNOFF OPEN, 29 checks
pass, DRC with the coverage windows in 2,331 s and LVS in 1,174 s among them. Open: routing (the
tool row: its top_layer item counts the 64 signal bond pads on TopMetal2) and record, whose pending
row the recipe's checkout still held. The figures:

- slack: setup +0.1182 ns (slow, func), hold +0.0511 ns (fast, shift), removal and recovery pass in
  both modes; 42 of 42 items;
- electrical: 19 of 19 items, no SRAM pin over its slew or load limit;
- power 56.15 mW on the workload (route 8: 56.14 mW), IR drop 0.2415% (2.90 mV);
- top cell area 688,917 um2 (route 8: 688,284 um2), 42,479 placed cells, 3.119 m of wire, no router
  violation.

``signoff run signoff/rsu_chip.toml -j 7 --record`` on route 9's build folder, with the record row
taken off the pending list, gave SIGNOFF OPEN with 29 checks passing and routing open, and wrote the
top's row of ``runs/signoff.csv``.

Own checks
----------

From route 9's final databases and the sign-off's parasitics, by the ``make signoff`` recipe
(``tests/scan_shift/run.sh`` at both levels, ``tests/reset_x/run.sh``, ``make -k own-checks``).

.. list-table::
   :header-rows: 1

   * - check
     - route 9
     - route 8
   * - flat utilization
     - 53.35% (pass)
     - 53.34%
   * - insertion at the slow corner, adc_clk, core_clk, host_clk
     - 3.649, 4.019, 3.295 ns (miss for adc_clk and core_clk)
     - 3.650, 4.018, 3.295 ns
   * - skew at the slow corner, adc_clk, core_clk, host_clk
     - 0.756, 1.139, 0.346 ns (miss for adc_clk and core_clk); scan_clk 4.019 and 1.139 ns
     - 0.754, 1.137, 0.346 ns
   * - fast corner, both modes
     - pass (core_clk 1.704 ns, skew 0.455 ns at most)
     - pass
   * - flat timing
     - pass in both modes at both corners: func slow setup +0.118 ns, hold +0.123 ns; func fast hold
       +0.051 ns; shift slow hold +0.124 ns, shift fast hold +0.051 ns
     - shift slow hold -0.020 ns (miss)
   * - hold cells, rsu_chip and rsu_fe
     - 2.05% and 2.43%
     - 2.03% and 2.43%
   * - signal layers
     - no signal or clock wire above Metal5 in 41,830 nets
     - 0 of 41,797
   * - idle power
     - 11.58% (idle 5.190 mW, full load 44.816 mW)
     - 11.58%
   * - current density, rsu_chip and rsu_fe
     - 36.27% and 9.05% of the limit (VSS)
     - 36.18% and 9.05%
   * - scan shift
     - 4 of 4 chains, 10,318 flip-flops; rsu_fe 1 chain, 1,401 flip-flops
     - the same
   * - reset simulation
     - pass: output pads and registers 0x00 to 0x0d known after reset
     - not run again

Trial t12 ran the final stage, the layout, the full sign-off and the own checks on its copy too,
with the same results (SIGNOFF OPEN, 29 checks pass; idle power 11.58%, current density 36.27%).
Its final netlist and DEF equal route 9's byte for byte.

Antenna rules of the kit, stricter copy
---------------------------------------

The sign-off's antenna check reads the router's view, and the kit's own antenna deck counts a driver
that only a higher metal joins. The stricter copy of the deck that counts only real diodes was
run by hand on trial t12's GDS (the same layout as route 9), 28 minutes on one thread, and its
report was read by ``flow/checks/antenna_report.py``: 20 gate polygons over the ratio of 200 for
cumulative metal without a diode, worst 266.2 (Metal1 to Metal3) inside ``u_fe1`` near
(379, 555) um, 247.4 inside ``u_frame_q``'s SRAM near (2163, 2330) um and 227.1 inside ``u_fe1``
near (408, 555) um; the rest from 200.3 to 217.0 inside ``u_fe1``, ``u_frame_q``, ``u_table_data``
and at ``u_array.u_rotate.product[30]``. Of the 204 front-end input nets, two have no
``sg13g2_antennanp`` on them, both at ``u_fe1`` (``adc_data[5]`` and ``adc_data[8]``, the latter
on a net that the ECO made), near the worst gates; the SRAM input nets carry no diode, since the
route stage puts them only at the front ends. Which net each marker lies on was found by the
nearest pin, not traced. The check is now ``make check-antenna-strict``, part of the own checks.
Its first run from the make target on route 9's build folder stopped without a report, because
KLayout wrote the relative report path elsewhere; the script now makes the folder absolute, and
was not run again. Nothing has been repaired yet.

Left open
---------

- routing: the tool row (the bond pads on TopMetal2 counted as signal routing).
- Clock insertion and skew for adc_clk and core_clk at the slow corner, pending after five attempts
  with the cause in ``signoff/pending``.
- The cell count against the plan's 32,000.
