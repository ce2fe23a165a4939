Integration notes
=================

diadem-rsu is handed over as one chip, ``rsu_chip``, with the front end ``rsu_fe`` hardened once and
placed four times inside it. The pad list with its bonding order is the Pads table of the
specification, and the ports, commands and registers are in the interface specification.

Hand-off views
--------------

=================  =========================================================================
view               content
=================  =========================================================================
GDS                the chip with seal ring and fill, ``rsu_fe`` and the SRAMs merged
LEF                ``rsu_fe`` abstract (pins, TopMetal1 supply pins, obstructions) and the
                   chip abstract
Liberty            ``rsu_fe`` timing views at the slow and fast corners, one corner a file
netlist            final Verilog of each level
SPEF               extracted parasitics of each level at each corner
SDC                the constraints of each level in ``func`` and ``shift``
reports            insertion and skew per domain with the SRAM clock pins, idle and
                   full-load power with the activity window used
=================  =========================================================================

The Makefile is to build these views from a clean checkout with the installed tools. So far it
writes the LEF and Liberty views of the placed ``rsu_fe`` (``make fe-views``), which the top's
placement reads. The other views wait for the routing stages. The SRAM views are read from the kit at
run time and never copied into the repository.

Clocks and constraints
----------------------

The constraints are kept by level and mode in ``constraints/``, grouped by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - clocks and constraints
   * - ``func``
     - ``core_clk`` 8.474 ns, ``adc_clk`` 30.517 ns and ``host_clk`` 20.0 ns on their pads,
       asynchronous to each other. ``host_tx_clk`` is generated on its output port from
       ``host_clk``. Setup uncertainty is 3% of each period (0.255, 0.916 and 0.6 ns), hold
       uncertainty 50 ps, derates 5% early and late. ADC inputs 2 to 13 ns, host inputs 2 to 10 ns,
       host outputs 9 ns and -1 ns against ``host_tx_clk`` into 10 pF. Every crossing between the
       clocks is bounded by a maximum delay of 8.4 ns without clock latency and has no hold check.
       ``test_mode`` and ``scan_en`` are held at 0 by case analysis.
   * - ``shift``
     - ``scan_clk`` 40 ns on the ``core_clk`` pad reaches every register through the test
       multiplexers, with ``test_mode`` at 1. ``adc_clk`` and ``host_clk`` are not defined. Scan
       inputs and outputs are timed at 2 to 10 ns and 9 ns and -1 ns against ``scan_clk``.

Port budgets count from the mean clock arrival at the registers. ``rsu_fe`` has its own budgets at its
ports, chosen so that every boundary path is one wire at either level.

Running the checks
------------------

The Makefile targets below run from the repository root.

======================  ==================================================================
target                  what it does
======================  ==================================================================
``make model``          self-test of the reference model
``make cases``          regenerates the default coefficients and the test cases from the
                        model
``make reset-x``        the four-state reset simulation (Icarus) in which no control output
                        is unknown after reset
``make bench``          sign-off's design, bench, mutant and coverage checks of ``rsu_fe``
                        and ``rsu_chip`` on the RTL
``make mutants``        the mutant runs of both levels
``make fe-place``       ``rsu_fe`` through detailed placement, with ``fe-timing``,
                        ``fe-check``, ``fe-place-check`` and ``fe-early``
``make chip-place``     ``rsu_chip`` through detailed placement on the placed ``rsu_fe``,
                        with ``chip-timing``, ``chip-check``, ``chip-place-check`` and
                        ``chip-early``
``make scan-shift``     scan shift through every chain of the laid-out netlists
``make ci``             what CI runs (model, reset simulation, benches, ``rsu_fe`` through
                        placement with its checks, and the early sign-off of both levels)
======================  ==================================================================

Both levels have every stage to GDS (``fe-final``, ``fe-views``, ``chip-gds``), and ``make signoff``
rebuilds both levels, runs the sign-off command at each and then the own checks. ``rsu_fe`` runs at
four threads on CPUs 0-3 (``FE_CPUS``), the top at eight on CPUs 0-7 (``CHIP_CPUS``,
``CHIP_THREADS``); a run repeats exactly only at the same thread count.
``CHIP_ECO_SKIP=1`` takes the routed top to the final stage and the GDS without the ECO, in a work
folder of its own (``CHIP_WORK``, ``STAMPS``), for the checks that do not depend on it; sign-off reads
such a folder with ``-D chip_results=FOLDER``. Its timing is never a sign-off figure.

Flow settings that the design needs
-----------------------------------

- The fine clock gates are inserted by the synthesis script by cell name, because the kit's flow
  configuration lists ``sg13g2_slgcp_1`` among the cells not to use.
- The quarter-wave sine table of ``array`` is a constant table that synthesis maps to logic, so the
  top's synthesis raises ``SYNTH_MEMORY_MAX_BITS`` to 8192.
- The snapshot SRAM of ``rsu_fe`` is placed by script at the north edge of its core box, R0, and
  fixed before the stock macro placer runs. The block is 760 x 730 um.
- The chip's floorplan places the blocks, the SRAMs and the pads as the specification's placement and
  pad tables give them, and finds every object by query. The die is a parameter of the top's flow
  configuration (``CHIP_DIE``, 2,860 um at RTL freeze, 2,800 um on the routed trial), and the core box follows from it.
- The scan chain inputs of the front ends are ANDed with ``test_mode`` at the top. The functional
  constraints set ``test_mode`` to 0, so the host pads reach no scan pin of a front end in ``func``.
- The eight north ADC nets are routed in the gap between the pad row and the core.

What is open
------------

``signoff/pending`` holds every open item with its figure; the runs it names have records in
``runs/``. In short:

- The top on the frozen die has GDS and a full sign-off in both modes (rsu_chip route 3): LVS,
  antenna, IR, gatesim, equivalence and hold pass; one setup endpoint, one crossing, six
  electrical items and the DRC items stay open (``runs/rsu_chip_route_3.rst``).
- Setup: one endpoint at -0.146 ns (route 3), the enable of a fine clock gate whose clock pin sits
  at the root of its gated branch. Route 2's snapshot-sequencer compare path (-0.700 ns at its ECO)
  was met in route 3 after the global-route stage's repair on fresh routes; the RTL change that it
  called for was not made.
- Scan: the stitch now ends every segment, not only each chain, off a synchronizer's first stage.
  Route 3 was placed before that change and fails the crossing check on one lockup latch; route 4
  carries the change, and its ECO stopped with DRT-1231 on an SRAM address pin
  (``u_frame_q.u_macro/B_ADDR[6]``), which the ECO does not yet handle: the error reaches Tcl as
  the bare code, without the pin's name.
- Clock insertion: the front end's own tree takes 2.30 ns at the slow corner, and the pad, the root
  gates and the trunk to the farther copies bring its registers past the 3.5 ns limit (route 3,
  flat, func, slow: 4.753 ns core_clk, skew 1.354 ns). It needs a shorter tree in ``rsu_fe`` or
  front-end clock pins facing the clock pads.
- Utilization: 53.88% flat on route 3, which does not round to the specification's 53%; the
  repair at global route, the lower placement density and the ECO added cells to route 2's 53.41%.
- The cell count. At ``FIR_TAPS`` = 12 the chip synthesizes to 71,057 logic cells against the
  requirement's 32,000, which the design review records as a miss.
- Mutant survivors at the top (``make bench-chip``): ``u_aborted.full`` stuck at 0 (no bench run
  saturates a 16-bit event counter), ``u_queue.drop`` stuck at 0, a trellis metric bit, a constant
  bit in ``fe_ctl``, and four control survivors on ``declare``, ``clear`` and ``start`` in
  ``snap_seq``, ``demod`` and ``acq``. In ``rsu_fe``, ``clear`` stuck at 0 in ``run || clear``.
- The acquisition path (40 of 48 cycles) and the time to pass 2 were measured in a simulation of the
  datapath RTL that has no run record. The chip bench checks the core-side part through the RTL
  assertion in every run.
- No placement region holds ``host_rx`` and ``cmd`` at the east edge. The trial placement draws them
  toward the central channel's mouth.
