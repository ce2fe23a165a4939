rsu_chip route 3
================

The top on the frozen RTL and die, on the views of ``rsu_fe`` route 3, with the two changes that
route 2 called for: the global-route stage routes again from scratch after the stock repair and
repairs on those routes (``flow/rsu_chip/post_grt.tcl``), and placement runs at a density of 0.60
in place of 0.78. Placement, tree and routing ran at commit 9666074, the ECO with the script of
commit e45c248, final stage and GDS with the Activ fill of commit 2f0d42b. 8 threads on CPUs 0-7.

Commands::

    make chip-gds
    signoff run signoff/rsu_chip.toml -j 8
    make -k check-utilization check-hold check-signal-layers
    make scan-shift
    tests/reset_x/run.sh
    make -k own-checks

The ECO's shift round stopped once with RSZ-0074 in its load repair (section ECO); it was run
again by hand with the stage's own command line after the fix, and the stage's stamp written
for the inputs it ran on.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (8 threads)
   * - synthesis, floorplan, placement
     - as route 2; placement at 0.60 (raised to 0.62 by the timing-driven mode), the top's cells
       over the north band and the east column (``make chip-image``)
     - 7 minutes
   * - clock trees and repair
     - 259 tree nets split under 725 group buffers; slow arrivals adc_clk 3.38 to 4.07 ns (skew
       0.684), core_clk 3.74 to 4.50 ns (0.760), host_clk 3.52 to 3.83 ns (0.310)
     - 17 minutes
   * - global route, stock repair
     - setup -0.479 ns after repair, hold -0.038 ns
     - 12 minutes
   * - global route again, repair on it
     - fresh routes before repair: setup -0.558 ns, hold -0.017 ns slow, -0.048 ns fast; after
       18 load buffers, 8 setup buffers and 67 hold buffers, routed again: setup -0.505 ns
       (clock gate ``_64974_``'s enable), the host-to-core crossings +0.94 ns, hold -0.055 ns
       slow and +0.025 ns fast; overflow 0
     - 3 minutes
   * - detailed route
     - violations 10,689, 3,037, 2,808, 78, 21, 9, 9, 0, then antenna rounds (2,079 ... 0, 24 ...
       0)
     - 39 minutes (route 2: 63)
   * - ECO, functional round
     - extracted before: setup -0.107 ns, hold -0.116 ns slow, -0.081 ns fast (route 2:
       -3.590, -0.382, -0.297); 252 cells, 2,043 nets routed again, 21 diodes; after: setup
       -0.147 ns (1 endpoint), hold -0.041 ns slow, -0.088 ns fast
     - 20 minutes
   * - ECO, shift round
     - before: hold -1.042 ns slow (``rst_n`` into the host reset synchronizer); 53 cells, 103
       nets; after: hold +0.116 ns slow, +0.051 ns fast
     - 15 minutes
   * - final stage, GDS with seal ring and fill
     - 717,090 um2 of the top's cells, 2.59 m of wire
     - 21 minutes

ECO
---

The shift round stopped twice in the load repair that follows hold repair, with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_62918_/Y' and net '_28481_'
    at grid (1407600, 1954800): found route to 1 pins, expected 2

once as it was, and once with the nets that hold repair split routed globally first. The repair
now falls back to placement parasitics when this happens (commit e45c248); the functional round
did not meet it and is unchanged by the fallback.

Sign-off
--------

``signoff run signoff/rsu_chip.toml -j 8``, both modes, 76 minutes (DRC the last 30)::

    SIGNOFF FAIL rsu_chip (not signed off): 24 passed; failed: clocks; open: crossings, routing,
    drc, slack, electrical, record

- clocks failed only on its pending row: the clock slew of route 2 (333 ps typical) is gone.
  The row is removed.
- slack: setup -0.146 ns at the slow corner on 1 of 9,942 endpoints, from ``u_acq.size_im[1]``
  into the enable of the clock gate ``_64974_``, whose clock pin stands at the root of its gated
  branch of ``dp_clk``. Hold passes at every corner in both modes (+0.051 ns at the least).
- crossings: ``u_fe_ctl.u_request_sync.first``, the first stage of the front-end request
  synchronizer, ends chain 2's adc segment and feeds ``scan_lockup_2_core_clk``. Route 3 was
  placed before the stitch change; route 4 has it.
- electrical: ``u_table_data``'s ``A_DIN[61]`` at 0.719 ns slew at the slow corner (SRAM limit
  0.595 ns); 5 repair buffers over 300 fF at the slow corner (337 fF on ``wire17808``), 2 at
  the typical one.
- drc: Metal2 coverage under 25% in 4 windows of 800 um and Metal3 in 1, around (2000, 1600),
  among the SRAMs and front ends. No Activ or GatPoly fill rule fails any more.
- routing: the 'tool:' row (bond pads on TopMetal2).
- passed: lock, design, size, placement, structure, equiv, rtl, lvs, antenna, bench, grid,
  coverage, parasitics, corners, exceptions, constrained, sdc, macros, power, gatesim (14 of 14,
  the final netlist included), ir (0.28%, 3.36 mV), mutants, levels, goals.

Own checks on the final databases (``make -k own-checks``, ``make scan-shift``,
``tests/reset_x/run.sh``):

- flat timing (both levels' netlists, each copy's SPEF from sign-off): func slow setup -0.146 ns,
  hold +0.116 ns; func fast hold +0.051 ns; shift slow hold +0.084 ns; shift fast hold +0.051 ns.
- clock trees, slow: insertion adc_clk 4.106 ns, core_clk 4.753 ns, host_clk 3.739 ns (limit
  3.5); skew 1.222 and 1.354 ns in func, scan_clk 1.430 ns in shift (limit 0.6). Fast: func passes,
  shift skew 0.658 ns.
- flat utilization 53.88% (miss: it does not round to 53%); hold cells 2.27% of the top's cell
  area; current density at most 20.9% of the LEF limits (rsu_fe 8.0%); no signal wire above
  Metal5 (0 of 39,604 nets).
- scan shift: 4 of 4 chains, 10,318 flip-flops, no mismatch. Four-state reset: PASS.
- idle power: not finished. ``flow/checks/idle_power.py`` simulated the idle window in 4 minutes;
  the load window, which records gate-level activity over 3.79 ms, had not ended after 35
  minutes, and no figure came of it.

.. image:: rsu_chip_route_3.png

The picture is the final database. The top's logic now covers the north band and the east column
down to the south-east corner. ``rsu_chip_route_3_grid.png`` shows the same database with the
supply grid (``flow/rsu_chip/image.tcl``).

rsu_chip route 4
----------------

Route 3's settings with the scan stitch of commit 2f0d42b, which ends every segment off a
synchronizer's first stage, in a work folder of its own beside route 3 (8 threads on CPUs 8-14)::

    make chip-gds CHIP_WORK=$PWD/build/rsu_chip_r4 STAMPS=build/stamps_r4 CHIP_CPUS=8-14 CHIP_THREADS=8

The stitch did what it was for: traced back through the buffers on the routed database, the
lockup latch ``scan_lockup_2_core_clk`` now takes ``u_fe_ctl.state[4]`` (route 3:
``u_fe_ctl.u_request_sync.first``), and ``scan_lockup_0_core_clk`` takes ``u_fe_ctl.ack_start[1]``
(route 3: ``u_fe_ctl.coef_addr[0]``). No sign-off has judged it yet.

Tree stage 16 minutes, global route 17 (fresh routes after repair: setup -0.479 ns, hold +0.010 ns
slow), detailed route 55 minutes (11,020 violations down to 0, then antenna rounds). The ECO's
extraction read setup +0.033 ns, hold -0.191 ns slow and -0.118 ns fast before repair. Its first
round added 324 cells and routed 2,517 nets again, and stopped in the fourth iteration with::

    [ERROR DRT-1231] Pin u_frame_q.u_macro/B_ADDR[6] does not have access point

on an SRAM address pin. A second run of the stage with ``detailed_route`` inside a Tcl ``catch``,
meant to destroy that pin's net's wires and route again, stopped at the same place after 25
minutes: the error that reaches Tcl holds only ``DRT-1231``, not the pin's name, so the retry never
started, and the change was not kept. The ECO does not handle this error yet; the pin has to be
found another way (the pins of the nets that the round changed at the SRAMs, say) before the
router runs again. Route 4 has no final database, GDS or sign-off.

