rsu_chip route 8
================

Route 8 starts from the release run's placement (rsu_chip route 7) and changes two stages: the tree
stage sizes the tree's buffers to their loads, and the ECO repairs on the extracted layout with
estimates on the nets that it changes. It ran on 8 threads (CPUs 8-14) in a build folder of its own,
with rsu_fe route 5 unchanged. Two trials on route 7's routed database, t8 and t9, ran the new ECO
beside it on CPUs 0-7.

Causes
------

Setup. Route 7's functional round read the extracted parasitics and then repaired with no estimator
loaded, so every net that repair changed lost its parasitics (``EST-0027``). Repair met +0.128 ns on
its own figures, where pin swaps on the multiplier path had made the changed nets look free, and
the routed layout missed by 0.0757 ns. The path itself loses about 0.5 ns to skew: the launch
register ``u_array.u_rotate.b_held[4]`` hangs on region 52's tree at 3.46 ns and the capture register
``product[29]`` on region 50's at 2.69 ns (OCV included), while ``product[29]`` has 4.4 ns to spare
on its own paths.

::

   3.463 ^ u_array.u_rotate.b_held[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
  10.840 v u_array.u_rotate.product[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  11.159 ^ u_array.u_rotate.product[29]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.064   slack (VIOLATED)

Electrical. Load repair judges a net by its Steiner tree. Some routed nets carry twice that
estimate, so repair passed them: ``u_table_data`` ``A_DIN[31]`` is driven by a ``buf_2`` over a net
estimated at 0.084 pF and extracted at 0.201 pF (0.644 ns of slew against the SRAM's 0.595 ns), and
five ``nand2_2`` cells drive 0.25 to 0.37 pF each into long-wire buffers. In the shift round the load
repair stopped with ``RSZ-0074`` on the global routes and fell back to placement parasitics for every
net.

Utilization. The tree builder characterizes one buffer, ``sg13g2_buf_16``, and uses it at every
level. On route 7's final layout 1,088 of its 1,221 buffers drove under 60 fF, and the top's clock
cells took about 106,000 um2 of its 729,265 um2.

Fixes
-----

- ECO estimator (``flow/rsu_chip/eco.tcl``). Each round loads placement estimates and then the
  extracted parasitics, so unchanged nets keep the extraction and changed nets get an estimate.
  Global-route estimates read -0.668 ns where the extraction read -0.064 ns on route 7's database,
  and stopped repair with ``RSZ-0074``, so they are not used. Before the load repair that follows
  hold repair, both are loaded again, since hold repair left it on the global routes.
- Useful skew in the functional round. A register whose setup slack is under 0.1 ns gets its clock
  pin behind one or two ``buf_2`` cells (about 0.15 ns each) when its own launches and its data and
  reset checks keep 0.2 ns beyond that.
- Long routed nets. After load repair, every net that still breaks a slew or load limit on its
  extracted parasitics gets a stronger driver (a buffer driver two sizes up), or a ``buf_8`` halfway
  along it at 0.2 pF and more, or a ``buf_8`` at its driver.
- A last hold repair after these, since load repair and the stronger drivers speed paths up (trial
  t8's one hold miss).
- Hold repair keeps 0.5 ns of setup slack on its own figures (see the first ECO attempts below).
- Legalization moves any cell, not only the new ones.
- Tree buffer sizes (``flow/rsu_chip/cts_repair.tcl``). After the tree is built and its wide nets
  split, each tree and group buffer that drives under 50 fF becomes ``buf_4`` and under 100 fF
  ``buf_8``; the balancing that follows measures the resized tree. 1,455 buffers were resized.

First ECO attempts on route 8
-----------------------------

Two ECO runs on route 8's routed database were stopped after their functional round.

- Hold repair with 0.0 ns of setup margin, unchanged cells held in place: a hold buffer for
  ``u_table_key`` ``A_DIN[2]`` went on the output of ``u_queue.update_id[2]``, which also feeds the
  enable of the clock gate ``_64912_``. It was legalized 200 um away, and the enable missed by
  0.262 ns once routed.
- Legalization of every cell (545 of 41,937 moved, the buffer 25 um from its load): the enable
  missed by 0.394 ns. Repair had put it at +0.015 ns on its figures, with the register's output net
  at 0.085 pF, which routed at 0.117 pF and put 0.74 ns of slew into the delay cell (1.155 ns).

::

   4.218 ^ u_queue.update_id[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   5.373 ^ hold14885/X (sg13g2_dlygate4sd3_1)
  11.134 ^ _64912_/GATE (sg13g2_slgcp_1)
  -0.394   slack (VIOLATED)

The third run, with 0.5 ns of setup margin for hold repair, is route 8.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route 8
     - route 7
   * - tree stage
     - 1,455 tree buffers resized; 519 balancing buffers to 3.556 ns in shift; after repair, slow,
       placement parasitics: adc_clk 3.013 to 3.641 ns (skew 0.627), core_clk 3.070 to 4.048 ns
       (0.977), host_clk 3.129 to 3.503 ns (0.374); top cell area 671,130 um2 of which 64,511 um2
       clock cells
     - 490 balancing buffers to 3.504 ns; adc_clk 0.629, core_clk 0.993, host_clk 0.285 ns of skew;
       712,362 um2, 106,364 um2 clock cells
   * - global route
     - setup -0.669 ns before repair, -0.592 ns after (TNS -3.598); overflow 0; 3.89 m of wire
     - -0.560 and -0.450 ns (TNS -3.984)
   * - detailed route
     - 0 violations, 28 minutes
     - 0 violations, 28 minutes
   * - ECO, functional round
     - before: setup -0.060 ns, hold -0.037 ns slow and -0.073 ns fast; 3 registers behind 4 skew
       buffers, 149 and 5 hold buffers, 14 long nets; 263 cells, 1,667 nets routed again; after:
       setup +0.013 ns, hold +0.020 ns slow and -0.007 ns fast
     - before: -0.064 ns; after: -0.076 ns (TNS -0.212)
   * - ECO, shift round
     - before: hold -0.643 ns slow (TNS -4.411); 20 hold buffers, 24 cells, 72 nets; after: hold
       -0.020 ns slow (a removal check) and +0.042 ns fast, ``u_frame_q`` ``A_DIN[18]`` at 0.64 ns
     - after: hold +0.142 ns, seven buffers at 0.32 to 0.36 pF

Sign-off
--------

``signoff run signoff/rsu_chip.toml -j 7`` (signoff 1.6d) on route 8's final databases: SIGNOFF OPEN,
27 checks pass, in 50 minutes (DRC 3,015 s, LVS 1,719 s). Open, each under its pending row:

- slack: setup passes at every corner (+0.0133 ns at the slow corner, ``u_queue.update_id[7]`` to
  the enable of ``_64912_``), and hold passes in both modes (+0.0416 ns at the fast corner in shift).
  One removal check misses in shift mode at the slow corner, ``rst_n`` to
  ``u_clk_rst.u_core_reset_sync.first`` ``RESET_B``, by 0.0202 ns.
- electrical: ``u_frame_q`` ``A_DIN[18]`` at 0.638 ns against 0.595 ns, and the SRAM output
  ``u_frame_q`` ``B_DOUT[29]`` at 68.9 fF against its 64 fF, both at the slow corner. The shift
  round's legalization moved neighbouring cells, and the nets that it routed again were never
  judged on their extraction before the round ended.
- routing: the tool row, as before.
- record: no row until the top passes.

DRC with the coverage windows, LVS, antenna, IR (0.242%), gatesim, equivalence, crossings, clocks,
bench, mutants, coverage and power (56.14 mW on the workload, 61.92 mW on route 7) pass.

Own checks
----------

From route 8's final databases and the sign-off's parasitics (``make -k own-checks``, and
``tests/scan_shift/run.sh rsu_chip``). The reset simulation reads the RTL and was not run again.

.. list-table::
   :header-rows: 1

   * - check
     - route 8
     - route 7
   * - flat utilization
     - 53.34% (pass), top cell area 688,284 um2
     - 54.22% (miss), 729,265 um2
   * - insertion at the slow corner, adc_clk, core_clk, host_clk
     - 3.650, 4.018, 3.295 ns (miss for adc_clk and core_clk)
     - 3.644, 4.012, 3.212 ns
   * - skew at the slow corner, adc_clk, core_clk, host_clk
     - 0.754, 1.137, 0.346 ns (miss for adc_clk and core_clk)
     - 0.763, 1.237, 0.243 ns
   * - fast corner, both modes
     - pass (1.704 ns, skew 0.455 ns at most)
     - pass
   * - flat timing
     - func slow setup +0.013 ns, hold +0.124 ns; shift slow hold -0.020 ns (miss, the removal check);
       func fast and shift fast pass
     - func slow setup -0.076 ns (miss)
   * - hold cells, rsu_chip and rsu_fe
     - 2.03% and 2.43%
     - 2.01% and 2.43%
   * - signal layers
     - no signal or clock wire above Metal5 in 41,797 nets
     - 0 of 41,772
   * - idle power
     - 11.58% (idle 5.190 mW, full load 44.816 mW; clock trees 77% of idle and 52% of load)
     - 11.89% (6.032 and 50.727 mW)
   * - current density, rsu_chip and rsu_fe
     - 36.18% and 9.05% of the limit (VSS)
     - 32.39% and 9.05%
   * - scan shift
     - 4 of 4 chains, 10,318 flip-flops, on the final netlist
     - the same

Trials on route 7's routed database
-----------------------------------

Both ran the ECO stage on a copy of the release run's build folder, 8 threads on CPUs 0-7, and
then the final stage, the layout and the full sign-off.

- t8: the ECO without the last hold pass, with unchanged cells held in place and no setup margin
  for hold repair. Sign-off: 27 checks pass; setup +0.1350 ns; electrical passes every item; hold
  misses by 0.0141 ns at one SRAM address input (``u_frame_q`` ``B_ADDR[4]``, after a load buffer
  that the shift round put ahead of it). Flat utilization 54.25%.
- t9: the ECO of route 8. Sign-off: 27 checks pass, slack and electrical pass every item (setup
  +0.1386 ns, hold +0.0499 ns fast, removal and recovery pass) and fail only on their pending rows;
  routing (the tool row) and record stay open. DRC 2,919 s and LVS pass. Flat utilization stays at
  route 7's level, since its tree is route 7's.

So the ECO closes slack and electrical on route 7's layout, and the sized trees meet utilization,
but no run yet has both.

Trial t10 on route 8
--------------------

t10 added to the ECO a buffer beside any SRAM output over its load limit, and a hold margin of
0.1 ns in the shift round. Its functional round buffered seven SRAM outputs and ended at -0.006 ns
of setup with two SRAM data inputs over their slew limit (``u_frame_q`` ``A_DIN[19]`` 0.64 ns,
``u_table_data`` ``A_DIN[55]`` 0.62 ns), and its shift round added 465 cells and routed 2,288 nets.
It did not converge toward fewer misses, so it was stopped before the final stage and its changes
are not kept.

Trial t11 on route 8
--------------------

t11 ran one more shift round on route 8's ECO output with unchanged cells held in place during
legalization (7 threads, CPUs 8-14), judged by the round's own extraction. It added 6 hold buffers
and 8 cells in all and routed 15 nets. Hold went from -0.020 to +0.123 ns at the slow corner and
from +0.042 to +0.051 ns at the fast corner in shift mode, and ``A_DIN[18]`` came under its limit in
load repair. ``B_DOUT[29]`` stayed at 0.07 pF, since the long-net step leaves SRAM outputs alone.
Functional timing, the final stage and the sign-off were not run on it.

Next
----

The misses left on route 8 came from nets that the last round routed again and did not judge on
the extraction. A last round that reads the extraction and repairs loads and hold with unchanged
cells held in place (t11), and a buffer beside an SRAM output over its load limit (t10), are the
next step, each judged in both modes, followed by one ``make signoff`` from a clean checkout.
