rsu_fe route 3
==============

The block from synthesis to GDS on the frozen RTL, with the test enable of the clock gates
that synthesis adds on ``scan_en`` (the RTL's root gate keeps ``test_mode``). Corners slow and
fast, both modes, 4 threads. The whole sign-off ran on its database twice, the second time with
``--record``, which wrote the block's row of ``runs/signoff.csv``.

Commands::

    make fe-final fe-views FE_CPUS=0-3
    make fe-check fe-final-timing fe-final-image
    signoff run signoff/rsu_fe.toml -j 6 --record
    tests/scan_shift/run.sh rsu_fe

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (4 threads)
   * - synthesis
     - 12 clock gates added, their test enable on ``scan_en``
     - under 1 minute
   * - floorplan and placement
     - ``make fe-check``: 0 misses; 1 root gate on ``test_mode``, 12 added gates on ``scan_en``,
       one chain of 1,401 flip-flops and 1 lockup latch
     - 3 minutes
   * - clock tree and repair
     - five delay cells on ``core_clk``, 202 hold buffers, setup +0.28 ns, hold +0.10 ns
     - 2.5 minutes
   * - global route
     - overflow 0, one port buffer, 5 hold buffers, 4 jumpers and 5 diodes
     - 3 minutes
   * - detailed route
     - violations 2,623, 591, 570, 0
     - 11 minutes
   * - repair after routing
     - nothing to repair (slow setup +0.468 ns, fast hold +0.063 ns)
     - under 1 minute
   * - final, GDS, views
     - ``6_final.odb``, ``6_final.gds``, views slow, fast and typ
     - 2 minutes

The whole flow took 21.6 minutes.

Clock arrival on the routed block (``make fe-final-timing``, flow extraction, memory clock pins
included, insertion from the block's clock ports)::

    adc_clk    fast   insertion 1.032 skew 0.225
    adc_clk    slow   insertion 2.304 skew 0.495
    core_clk   fast   insertion 0.894 skew 0.127
    core_clk   slow   insertion 2.090 skew 0.294
    scan_clk   slow   insertion 2.304 skew 0.509   (shift mode)

Sign-off
--------

``signoff run signoff/rsu_fe.toml`` in full, both modes: SIGNOFF PASS, 30 checks passed, frozen,
rebuilt, levels and faults not applicable. The run with ``--record`` passed the same 29 checks and
wrote the figures below. Excerpts::

    PASS  slack        42 of 42 items passed
            setup/func/slow_1p08V_125C 0.42607 ns, u_snap_ram.u_macro/B_DOUT[0] to u_snap.read_data[0]
    PASS  gatesim      12 of 12 items passed
    PASS  coverage     lines 100 % (259 of 259), branches 100 % (88 of 88)
    PASS  mutants      29 of 30 caught; survivor: rtl/rsu_fe.sv:77, clear stuck at 0 in 'run || clear'
    PASS  ir           VSS 0.043 %, VDD 0.027 % (at most 1)
    PASS  drc          862 KLayout rules; density was not checked at the block
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS rsu_fe: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - route 2
     - route 3
   * - setup WNS, slow (ns)
     - +0.476
     - +0.426
   * - hold WNS (ns)
     - +0.041
     - +0.053
   * - cell area (um2)
     - 207,433
     - 207,426
   * - wire length (um)
     - 402,975
     - 407,443
   * - power, workload (mW)
     - 5.62
     - 5.61

Own checks: the scan-shift simulation flushes the chain of 1,401 flip-flops on the routed netlist
with no mismatch. The block's gate-level tests in sign-off do not run test mode; the top's
gate-level run covers it with the front ends as RTL.

.. image:: rsu_fe_route_3.png
