Release 1.0
===========

Release 1.0 of diadem-rsu is the chip ``rsu_chip`` on the frozen 2,860 um die, with four copies of
the hardened front end ``rsu_fe``, as one ``make signoff`` built it from a clean checkout of commit
ecfb5b2 in an empty build folder (rsu_fe route 5, rsu_chip route 7). The tag ``v1.0`` marks the
commit that adds this run's records to that checkout. The recipe stopped when the top's sign-off
returned SIGNOFF FAIL, and its last steps (scan shift, reset simulation, own checks) were run by hand
with its own commands on the same build folder. The chip is not signed off.

Sign-off
--------

The sign-off command (signoff 1.6d) ran at both levels on the release run's databases, once as the
recipe runs it and once with ``--release``.

==========  ==========================  ===================================================
level       verdict                     open or failed
==========  ==========================  ===================================================
rsu_fe      SIGNOFF PASS, 30 checks     nothing
rsu_chip    SIGNOFF FAIL, 25 checks     setup (3 endpoints), electrical (3 SRAM inputs, 7
                                        pins over 300 fF), routing (the command counts the
                                        bond pads against Metal5), record
==========  ==========================  ===================================================

In the recipe's run the top also failed crossings and clocks, only because their pending rows were
stale. Nothing fails under them, and the rows are removed. With ``--release`` the top gives the same
verdict and the same items.

Views
-----

``make signoff`` writes the hand-off views into ``build/views/`` (integration notes, Hand-off views):
the GDS of both levels with seal ring and fill, the LEF abstracts, the Liberty views of ``rsu_fe`` at
the slow, typical and fast corners with their clock pins' internal latency and of the chip's pad
boundary, the Verilog netlists with and without supply pins, the SPEF of both levels at each corner
and the SDC of each mode as signed off. The views are built, never committed, and ``make views-only``
writes them again from the final databases.

Figures
-------

The figures below are the release run's, rsu_fe route 5 and rsu_chip route 7, from the sign-off
command and the own checks that ``make signoff`` runs. The README's table gives the targets.

=====================================  =================================================
figure                                 release run
=====================================  =================================================
setup at the slow corner               rsu_fe +0.319 ns, rsu_chip -0.0757 ns (3 endpoints)
hold, both modes                       rsu_fe +0.080 ns, rsu_chip +0.035 ns
insertion at the slow corner           adc_clk 3.644 ns, core_clk 4.012 ns, host_clk 3.212 ns
skew at the slow corner                adc_clk 0.763 ns, core_clk 1.237 ns, host_clk 0.243 ns
insertion and skew at the fast corner  1.701 ns and 0.471 ns at most
flat utilization                       54.22%
top's standard-cell area               729,265 um2 (rsu_fe 208,387 um2)
static IR drop                         rsu_chip 0.255%, rsu_fe 0.040%
hold cells                             rsu_chip 2.01%, rsu_fe 2.43% of cell area
idle power                             11.89% of full load (6.032 and 50.727 mW)
current density                        rsu_chip 32.39%, rsu_fe 9.05% of the limit
scan                                   four chains flushed, 10,318 flip-flops
four-state reset                       no control output unknown after reset
=====================================  =================================================

Open items
----------

Each item stands in ``signoff/pending`` with its figure and cause, and the run record of rsu_chip
route 7 gives the trials made on it.

- Setup at the slow corner, -0.0757 ns on three endpoints in ``u_array.u_rotate``. A third ECO round
  on the routed layout reached -0.054 ns in a trial.
- Three data inputs of ``u_table_data`` over the SRAM's slew limit (0.84 ns against 0.595 ns) and
  seven long-wire buffers over 300 fF.
- Clock insertion and skew of ``adc_clk`` and ``core_clk`` at the slow corner, after five attempts.
- Flat utilization, 54.22% against 53%.
- The cell count, 71,057 logic cells against about 32,000.
- The sign-off command's routing item, which counts the bond pads on TopMetal2 as signal routing
  above Metal5. The own check ``flow/checks/signal_layers.tcl`` stands in for it.
- Two alignment figures of the chip bench's case generator, the search's restart after a frame, are
  fitted to the RTL's behaviour and not derived from the interface specification.
