rsu_chip route 2
================

The top on the frozen RTL and the frozen die of 2,860 um, on the views of ``rsu_fe`` route 3,
with every change that route 1 called for: clock gates added by synthesis on ``scan_en_core``,
tree nets split, the ECO on capacitance scaled as sign-off scales it and with slew repaired after
hold, metal fill, pad bars in fingers. 8 threads on CPUs 0-7.

Commands::

    make chip-gds
    make chip-check
    make check-utilization CHECKS_STAGE=5_route
    signoff run signoff/rsu_chip.toml --only gatesim -j 6 --out build/signoff/rsu_chip.gatesim

The run reached the routed database and the ECO stage. At the last record the ECO's first
round had routed its 1,343 changed nets to no violation (after 30 iterations), placed 43 antenna
diodes and routed clean again, placed 3 more and was routing once more; its second round
(``shift``), the final database, the GDS and the sign-off of this layout are not there yet.
The figures below are what the run had written by then.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (8 threads)
   * - synthesis
     - 112 clock gates added, their test enable on ``scan_en_core``
     - 1 minute
   * - floorplan, placement
     - ``make chip-check``: PASS; 2 root gates on ``test_mode``, 112 added gates on the scan
       enable, 4 chains of 1,177 to 1,180 top flip-flops and 3 lockup latches each
     - 6 minutes
   * - clock trees and repair
     - 226 tree nets split under 601 group buffers, 387 delay buffers to one target of 3.917 ns
       (shift), setup -0.54 ns, hold 0.00 ns at the flow's estimate
     - 15 minutes
   * - global route
     - overflow 0, 380 antenna cells at the front ends, 153 buffers, setup -0.214 ns after
       repair, 49 diodes and 69 jumpers
     - 17.5 minutes
   * - detailed route
     - violations 12,448, 3,660, 3,447, 212, 32 ... 0
     - 63 minutes
   * - ECO, functional round
     - see below; routing not finished at the close
     - over 2 hours

Floorplan check on a bad input: with one added gate's test enable moved to ``test_mode`` in a
copy of the placed database, ``flow/rsu_chip/check_floorplan.tcl`` reports
``MISS scan enable pad reaches the test enable of 111 of 112 added clock gates``.

Flat utilization on the routed databases (before the ECO's 363 cells), ``flow/checks/flat_utilization.tcl``::

    standard cells 90246, 1525165 um2, memories 939612 um2, core 4614934 um2
    FIGURE flat_utilization_pct 53.41
    FAIL flat utilization 53.41% above the target of 53.00%

Clock trees
-----------

Arrivals after the tree stage (slow corner, placement parasitics, ns from the clock pad)::

    clock arrivals, after repair, functional, corner slow
    adc_clk      all           71   3.191   3.411   4.108  skew 0.917
    core_clk     all         4424   3.504   3.918   4.462  skew 0.958
    host_clk     all          239   3.091   3.326   3.485  skew 0.394

The insertion target in shift, where the scan clock reaches all three trees, is 3.917 ns, above
the specification's 3.5 ns before any front-end register is counted. The front ends' clock pins
cannot reach their targets from the trunks: ``u_fe0`` and ``u_fe1`` arrive 0.45 ns late, ``u_fe2``
and ``u_fe3`` 0.13 ns late::

    u_fe0/adc_clk on adc_trunk_clk: 5 buffers, arrival 1.866 ns, target 1.415 ns.
    u_fe1/adc_clk on adc_trunk_clk: 5 buffers, arrival 1.888 ns, target 1.415 ns.
    u_fe2/adc_clk on adc_trunk_clk: 3 buffers, arrival 1.544 ns, target 1.415 ns.

The front end's own insertion is 2.30 ns (adc) and 2.09 ns (core) at the slow corner (rsu_fe
route 3). With the pad, the root gates and the trunk to the farther copies, the front-end
registers come after 3.5 ns. Meeting the target needs a shorter tree inside ``rsu_fe`` or
front-end clock pins that face the clock pads.

ECO, functional round
---------------------

Extracted and scaled as sign-off scales it, the routed database read::

    before: slow max worst slack -3.590 tns -454.787
    before: slow min worst slack -0.382 tns -7.275
    before: fast min worst slack -0.297 tns -7.138

The worst paths are the host-to-core crossings under the 8.4 ns maximum delay, from
``u_host_rx.command_bytes`` into the counters of ``u_cmd``, through placement buffers of the
weakest size on long wires (``place12390``, ``sg13g2_buf_1`` into 0.245 pF: 1.21 ns)::

    u_cmd.u_frames_ok.count[0]$_DFFE_PN0P_/D    8.03   11.62   -3.59 (VIOLATED)
    u_queue.wr_data[13]$_DFFE_PN0P_/D           11.65   13.91   -2.27 (VIOLATED)

Slew repair (165 nets), setup repair and hold repair took setup to -0.700 ns on 8 endpoints
(TNS -2.9 ns at the repair's estimate) and hold to +0.050 ns. The worst endpoint left is
``u_snap_seq.train_left[6]``: on the routed database its path runs from ``u_snap_seq.state`` through
the snapshot availability and backlog compares (``available``, ``overrun``, then ``kill`` and
``start``) into the training counter, 44 cells and 8.6 ns of logic, with the launch clock 0.48 ns
later than the capture clock. Repair cannot shorten it; it needs the compare registered in the
RTL, a change that this report is the reason for.

The round added 363 cells and routed 1,343 nets again (route 1: 131 cells, 366 nets). The router
went from 9,211 violations to 2 in 17 iterations, held at 2 for 12 more and ended at 0, over two
and a half hours; each antenna round routes again. The crowded part is the band of wires between
the table SRAMs and the frame queue SRAM, where the top's logic stands.

.. image:: rsu_chip_route_2.png

The picture is the routed database before the ECO (``5_route.odb``). The top's logic gathers
in the north between the SRAMs and along the east edge; the rest of the core beside the front
ends is empty rows.
