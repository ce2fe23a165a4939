Release 1.1
===========

Release 1.1 of diadem-rsu is the chip ``rsu_chip`` on the frozen 2,860 um die, with four copies of
the hardened front end ``rsu_fe``, as one ``make signoff`` built it from a clean checkout of commit
8f860bb in an empty build folder (rsu_fe route 6, rsu_chip route 12). The tag ``v1.1`` marks the
commit that adds this run's records to that checkout. The recipe ran every step: both sign-offs,
the scan shift at both levels, the reset simulation and the own checks. It exited with status 2,
because the own clock check misses as listed below. The chip is not signed off.

Sign-off
--------

The sign-off command (signoff 1.6d) ran at both levels as the recipe runs it.

==========  ==========================  ===================================================
level       verdict                     open or failed
==========  ==========================  ===================================================
rsu_fe      SIGNOFF PASS, 30 checks     nothing
rsu_chip    SIGNOFF OPEN, 30 checks     routing (the command counts the bond pads against
                                        Metal5; a tool row in ``signoff/pending``)
==========  ==========================  ===================================================

DRC with the coverage windows, LVS, antenna, IR, gatesim, equivalence, crossings, slack and
electrical pass at the top. Nothing fails under the pending list, and the record item passes
against the row of ``runs/signoff.csv`` that rsu_chip route 11 wrote. No ``--release`` run was made
for this release: the routing item's tool row would fail it, as it did for release 1.0.

Changes since release 1.0
-------------------------

Release 1.0 was rsu_chip route 7 with rsu_fe route 5 (commit ecfb5b2). Its sign-off failed on
setup, on SRAM input slew and long-wire loads, and on the record. The runs between the releases
changed the following, each with its run record:

- The block's tree is unchanged since rsu_fe route 4. rsu_fe route 6 adds antenna diodes after the
  ECO by the router's ratio plus each SRAM pin's own ratio, with a 10% margin.
- rsu_chip route 8: the top's tree buffers are sized to their loads, and the ECO repairs on the
  extracted layout with estimates on the nets that it changes.
- rsu_chip route 9: two last ECO rounds, shift and then functional, repair with every unchanged cell
  held in place, and an SRAM output over its load limit gets a buffer.
- rsu_chip route 10: the top adds antenna diodes the same way as the block.
- rsu_chip route 11: the snapshot read multiplexer is placed in the central channel between the
  front ends after global placement, and the top's diodes stand in front of the front-end inputs
  again.

Route 12 builds the same layout as route 11: every database equals route 11's byte for byte, and the chip GDS
differs only in its header dates (run record rsu_chip route 12).

Views
-----

``make signoff`` writes the hand-off views into ``build/views/`` (integration notes, Hand-off views):
the GDS of both levels with seal ring and fill, the LEF abstracts, the Liberty views of ``rsu_fe`` at
the slow, typical and fast corners with their clock pins' internal latency and of the chip's pad
boundary, the Verilog netlists with and without supply pins, the SPEF of both levels at each corner
and the SDC of each mode as signed off. The views are built, never committed, and ``make views-only``
writes them again from the final databases. The integration notes give route 12's clock arrivals and
power.

Figures
-------

The figures below are the release run's, rsu_fe route 6 and rsu_chip route 12, from the sign-off
command and the own checks that ``make signoff`` runs. The README's table gives the targets.

=====================================  =================================================
figure                                 release run
=====================================  =================================================
setup at the slow corner               rsu_fe +0.305 ns, rsu_chip +0.1151 ns
hold, both modes                       rsu_fe +0.077 ns, rsu_chip +0.0179 ns
insertion at the slow corner           adc_clk 3.708 ns, core_clk 4.141 ns, host_clk 3.391 ns
skew at the slow corner                adc_clk 0.510 ns, core_clk 1.014 ns, host_clk 0.383 ns
insertion and skew at the fast corner  1.761 ns and 0.404 ns at most
flat utilization                       53.498% (limit under 53.50%)
top's standard-cell area               695,525 um2
static IR drop                         rsu_chip 0.239%, rsu_fe 0.040%
hold cells                             rsu_chip 2.23%, rsu_fe 2.43% of cell area
idle power                             11.09% of full load (4.937 and 44.522 mW)
current density                        rsu_chip 26.20%, rsu_fe 9.07% of the limit
antenna, strict deck                   no gate over the ratio
scan                                   four chains flushed, 10,318 flip-flops
four-state reset                       no control output unknown after reset
=====================================  =================================================

Open items
----------

Each item stands in ``signoff/pending`` with its figure and cause, and the integration notes'
Known misses give the rest.

- The sign-off command's routing item, which counts the bond pads on TopMetal2 as signal routing
  above Metal5. The own check ``flow/checks/signal_layers.tcl`` stands in for it.
- Clock insertion of ``adc_clk`` and ``core_clk`` and skew of ``core_clk`` at the slow corner, after
  five attempts.
- The cell count, 71,057 logic cells against about 32,000.
- Flat utilization meets its limit by 91 um2.
