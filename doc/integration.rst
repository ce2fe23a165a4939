Integration notes
=================

diadem-rsu is handed over as one chip, ``rsu_chip``, with the front end ``rsu_fe`` hardened once and
placed four times inside it (``u_fe0`` to ``u_fe3``). The chip sits in an 80-lead QFN on a square
die of 2,860 um with seal ring and fill. The ports, commands and registers are specified in the
interface specification, and the floorplan and clocking in the specification.

Hand-off views
--------------

``make views`` brings both levels to GDS (``chip-gds``, ``fe-views``) and then writes the views
below into ``build/views/``. ``make views-only`` writes the same files from the final databases as
they stand and runs no flow stage. It reads the folders that ``VIEWS_CHIP_RESULTS``,
``VIEWS_FE_RESULTS`` and ``VIEWS_FE_VIEWS`` name, by default the flow's own result folders of both
levels and the views of ``rsu_fe`` that the top was built on. It runs on the CPUs of
``VIEWS_CPUS`` (default ``CHIP_CPUS``) with one thread. On rsu_chip route 3 and rsu_fe route 3 it
took 5.7 minutes on one CPU.

Every file is rebuilt by ``make views-only``. The table names the step inside it that writes the
file. ``build/views/`` is never committed.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - file
     - made from
     - step
   * - ``gds/rsu_chip.gds``
     - the chip with seal ring and fill, the front ends and the SRAMs merged
     - copy of the ``chip-gds`` stage's ``6_final.gds``, which must be newer than the final database
   * - ``gds/rsu_fe.gds``
     - the routed front end with its SRAM merged
     - copy of the final stage's ``6_final.gds``
   * - ``lef/rsu_chip.lef``
     - the chip's final database: bond pads as pins on TopMetal2, every routing layer blocked
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/views/level_views.tcl``
   * - ``lef/rsu_fe.lef``
     - the front end's final database: pins, TopMetal1 supply pins, obstructions
     - copy of the abstract that ``make fe-views`` wrote and the top was built on
   * - ``lib/rsu_fe_slow.lib``, ``_typ``, ``_fast``
     - the front end's final database and parasitics, functional constraints without
       ``set_driving_cell``, one corner a session
     - copy of the ``make fe-views`` views, after a check that each clock pin carries its internal
       latency (``min_clock_tree_path`` and ``max_clock_tree_path``)
   * - ``lib/rsu_chip_slow.lib``, ``_typ``, ``_fast``
     - the chip's final database, the corner's parasitics below and the functional constraints
       without ``set_driving_cell``, one corner a session
     - ``write_timing_model`` in ``flow/views/chip_model.tcl``
   * - ``verilog/rsu_chip.v``, ``verilog/rsu_fe.v``
     - each level's final database, without bond pads and cells that have no signal pin
     - ``flow/checks/export_level.tcl``
   * - ``verilog/rsu_chip.pg.v``, ``verilog/rsu_fe.pg.v``
     - each level's final database, every instance with its supply pins
     - ``write_verilog -include_pwr_gnd`` in ``flow/views/level_views.tcl``
   * - ``spef/rsu_chip_slow.spef``, ``_typ``, ``_fast``, and the same for ``rsu_fe``
     - the final stage's extraction of each level (OpenRCX with the kit's rules)
     - capacitance unit scaled by 1.12, 1 and 0.88 (``VIEWS_SPEF_SCALES``)
   * - ``sdc/rsu_chip_func.sdc``, ``_shift``, and the same for ``rsu_fe``
     - the constraints of each mode exactly as signed off
     - copy of the files that each sign-off configuration lists under its modes
   * - ``reports/clock_tree_MODE_CORNER.rpt``
     - both levels' netlists and parasitics above, flat
     - ``flow/checks/clock_tree.tcl``
   * - ``reports/clock_pins_MODE_CORNER.rpt``
     - the chip's final database with the corner's parasitics and the front end's views
     - ``flow/views/clock_pins.tcl``, which runs ``flow/rsu_chip/report_final.tcl``
   * - ``reports/pad_list.rst``
     - the chip's final database
     - ``flow/views/pad_list.tcl``

The corners are those of the sign-off. The SRAM views are read from the kit and never copied.

==========  ==================  ======================  ===================  ============
corner      standard cells      pad ring                SRAMs                capacitance
==========  ==================  ======================  ===================  ============
``slow``    slow_1p08V_125C     slow_1p08V_3p0V_125C    slow_1p08V_125C      x 1.12
``typ``     typ_1p20V_25C       typ_1p2V_3p3V_25C       typ_1p20V_25C        x 1
``fast``    fast_1p32V_m40C     fast_1p32V_3p6V_m40C    fast_1p32V_m55C      x 0.88
==========  ==================  ======================  ===================  ============

The kit ships one OpenRCX rule set, so the slow and fast parasitics are the nominal extraction with
its capacitance scaled, as the sign-off's parasitics are. Resistance is not scaled.

The chip's Liberty view models the pad boundary in ``func``. Inputs have setup and hold arcs
against the clock pads that capture them, outputs have clock-to-output arcs from the clock pads that
launch them, and each clock pad carries its insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``. The forwarded clock ``host_tx_clk`` and the data beside it are written as
outputs of ``host_clk``, because a generated clock on an output port gives that port arcs that refer
to the port itself. ``shift`` has no Liberty view.

The constraints of ``rsu_fe`` read the sign-off's ``sdc.tcl`` (``source /opt/signoff/sdc.tcl``)
for ``at_mean_arrival``, so a tool that reads them needs the installed ``signoff`` command.

Pads and bonding order
----------------------

Pads are numbered counter-clockwise seen from above, starting with the west end of the south side,
and package lead n bonds to pad n. The place counts west to east on the south and north sides and
south to north on the east and west sides. x and y give the bond pad's centre in um from the die's
south-west corner. Signal pads name their port. Supply pads name the net that they bond to, which is
the core rail (``VDD``, ``VSS``, 1.2 V) or the pad ring's rail (``IOVDD``, ``IOVSS``, 3.3 V).

``flow/views/pad_list.tcl`` reads the pads from the final database and compares every row below with
it. ``make views-only`` runs it and fails on any difference. It also writes the database's table to
``build/views/reports/pad_list.rst``, from which this one is refreshed after a change of the pad ring.

====  ======  ======  =======  =======  ================  ====================  ==========  =====
pad   side    place   x, um    y, um    signal            cell                  direction   rail
====  ======  ======  =======  =======  ================  ====================  ==========  =====
1     south   1       389.0    105.0    adc2_data[0]      sg13g2_IOPadIn        input
2     south   2       498.0    105.0    adc2_data[1]      sg13g2_IOPadIn        input
3     south   3       607.0    105.0    adc2_data[2]      sg13g2_IOPadIn        input
4     south   4       716.0    105.0    adc2_data[3]      sg13g2_IOPadIn        input
5     south   5       825.0    105.0    adc2_data[4]      sg13g2_IOPadIn        input
6     south   6       934.0    105.0    adc2_data[5]      sg13g2_IOPadIn        input
7     south   7       1043.0   105.0    IOVDD             sg13g2_IOPadIOVdd     power       I/O
8     south   8       1152.0   105.0    IOVSS             sg13g2_IOPadIOVss     ground      I/O
9     south   9       1261.0   105.0    VDD               sg13g2_IOPadVdd       power       core
10    south   10      1370.0   105.0    VSS               sg13g2_IOPadVss       ground      core
11    south   11      1479.0   105.0    adc0_data[0]      sg13g2_IOPadIn        input
12    south   12      1588.0   105.0    adc0_data[1]      sg13g2_IOPadIn        input
13    south   13      1697.0   105.0    adc0_data[2]      sg13g2_IOPadIn        input
14    south   14      1806.0   105.0    adc0_data[3]      sg13g2_IOPadIn        input
15    south   15      1915.0   105.0    adc0_data[4]      sg13g2_IOPadIn        input
16    south   16      2024.0   105.0    adc0_data[5]      sg13g2_IOPadIn        input
17    south   17      2133.0   105.0    adc0_data[6]      sg13g2_IOPadIn        input
18    south   18      2242.0   105.0    adc0_data[7]      sg13g2_IOPadIn        input
19    south   19      2351.0   105.0    adc0_data[8]      sg13g2_IOPadIn        input
20    south   20      2460.0   105.0    adc0_data[9]      sg13g2_IOPadIn        input
21    east    1       2755.0   389.0    host_tx_data[0]   sg13g2_IOPadOut16mA   output
22    east    2       2755.0   498.0    host_tx_data[1]   sg13g2_IOPadOut16mA   output
23    east    3       2755.0   607.0    host_tx_data[2]   sg13g2_IOPadOut16mA   output
24    east    4       2755.0   716.0    host_tx_data[3]   sg13g2_IOPadOut16mA   output
25    east    5       2755.0   825.0    host_tx_data[4]   sg13g2_IOPadOut16mA   output
26    east    6       2755.0   934.0    IOVDD             sg13g2_IOPadIOVdd     power       I/O
27    east    7       2755.0   1043.0   IOVSS             sg13g2_IOPadIOVss     ground      I/O
28    east    8       2755.0   1152.0   host_tx_data[5]   sg13g2_IOPadOut16mA   output
29    east    9       2755.0   1261.0   host_tx_data[6]   sg13g2_IOPadOut16mA   output
30    east    10      2755.0   1370.0   host_tx_data[7]   sg13g2_IOPadOut16mA   output
31    east    11      2755.0   1479.0   host_tx_valid     sg13g2_IOPadOut16mA   output
32    east    12      2755.0   1588.0   host_tx_clk       sg13g2_IOPadOut16mA   output
33    east    13      2755.0   1697.0   irq               sg13g2_IOPadOut16mA   output
34    east    14      2755.0   1806.0   VDD               sg13g2_IOPadVdd       power       core
35    east    15      2755.0   1915.0   VSS               sg13g2_IOPadVss       ground      core
36    east    16      2755.0   2024.0   host_rx_valid     sg13g2_IOPadIn        input
37    east    17      2755.0   2133.0   host_rx_data[0]   sg13g2_IOPadIn        input
38    east    18      2755.0   2242.0   host_rx_data[1]   sg13g2_IOPadIn        input
39    east    19      2755.0   2351.0   host_rx_data[2]   sg13g2_IOPadIn        input
40    east    20      2755.0   2460.0   host_rx_data[3]   sg13g2_IOPadIn        input
41    north   20      2460.0   2755.0   time_tick         sg13g2_IOPadIn        input
42    north   19      2351.0   2755.0   uplink_win        sg13g2_IOPadIn        input
43    north   18      2242.0   2755.0   scan_en           sg13g2_IOPadIn        input
44    north   17      2133.0   2755.0   test_mode         sg13g2_IOPadIn        input
45    north   16      2024.0   2755.0   rst_n             sg13g2_IOPadIn        input
46    north   15      1915.0   2755.0   IOVSS             sg13g2_IOPadIOVss     ground      I/O
47    north   14      1806.0   2755.0   IOVDD             sg13g2_IOPadIOVdd     power       I/O
48    north   13      1697.0   2755.0   VSS               sg13g2_IOPadVss       ground      core
49    north   12      1588.0   2755.0   VDD               sg13g2_IOPadVdd       power       core
50    north   11      1479.0   2755.0   host_clk          sg13g2_IOPadIn        input
51    north   10      1370.0   2755.0   core_clk          sg13g2_IOPadIn        input
52    north   9       1261.0   2755.0   adc_clk           sg13g2_IOPadIn        input
53    north   8       1152.0   2755.0   adc2_data[9]      sg13g2_IOPadIn        input
54    north   7       1043.0   2755.0   adc2_data[8]      sg13g2_IOPadIn        input
55    north   6       934.0    2755.0   adc2_data[7]      sg13g2_IOPadIn        input
56    north   5       825.0    2755.0   adc2_data[6]      sg13g2_IOPadIn        input
57    north   4       716.0    2755.0   adc3_data[9]      sg13g2_IOPadIn        input
58    north   3       607.0    2755.0   adc3_data[8]      sg13g2_IOPadIn        input
59    north   2       498.0    2755.0   adc3_data[7]      sg13g2_IOPadIn        input
60    north   1       389.0    2755.0   adc3_data[6]      sg13g2_IOPadIn        input
61    west    20      105.0    2460.0   IOVSS             sg13g2_IOPadIOVss     ground      I/O
62    west    19      105.0    2351.0   IOVDD             sg13g2_IOPadIOVdd     power       I/O
63    west    18      105.0    2242.0   VSS               sg13g2_IOPadVss       ground      core
64    west    17      105.0    2133.0   VDD               sg13g2_IOPadVdd       power       core
65    west    16      105.0    2024.0   adc3_data[5]      sg13g2_IOPadIn        input
66    west    15      105.0    1915.0   adc3_data[4]      sg13g2_IOPadIn        input
67    west    14      105.0    1806.0   adc3_data[3]      sg13g2_IOPadIn        input
68    west    13      105.0    1697.0   adc3_data[2]      sg13g2_IOPadIn        input
69    west    12      105.0    1588.0   adc3_data[1]      sg13g2_IOPadIn        input
70    west    11      105.0    1479.0   adc3_data[0]      sg13g2_IOPadIn        input
71    west    10      105.0    1370.0   adc1_data[9]      sg13g2_IOPadIn        input
72    west    9       105.0    1261.0   adc1_data[8]      sg13g2_IOPadIn        input
73    west    8       105.0    1152.0   adc1_data[7]      sg13g2_IOPadIn        input
74    west    7       105.0    1043.0   adc1_data[6]      sg13g2_IOPadIn        input
75    west    6       105.0    934.0    adc1_data[5]      sg13g2_IOPadIn        input
76    west    5       105.0    825.0    adc1_data[4]      sg13g2_IOPadIn        input
77    west    4       105.0    716.0    adc1_data[3]      sg13g2_IOPadIn        input
78    west    3       105.0    607.0    adc1_data[2]      sg13g2_IOPadIn        input
79    west    2       105.0    498.0    adc1_data[1]      sg13g2_IOPadIn        input
80    west    1       105.0    389.0    adc1_data[0]      sg13g2_IOPadIn        input
====  ======  ======  =======  =======  ================  ====================  ==========  =====

Constraints per mode
--------------------

Each level has one SDC file for each mode, ``func`` and ``shift``, and the hand-off copies them as
the sign-off read them. Every mode derates cell and net delays by 5% early and late. Port budgets of
``rsu_chip`` count from the clock pad. Those of ``rsu_fe`` count from the mean clock arrival at the
block's registers (``at_mean_arrival``), so each boundary path is one wire at either level.

Clocks
~~~~~~

=========  ===============  ========================================  ===========  ==========  ========
level      mode             clock and source                          period, ns   setup, ns   hold, ns
=========  ===============  ========================================  ===========  ==========  ========
rsu_chip   ``func``         ``core_clk`` on port ``core_clk``         8.474        0.255       0.05
rsu_chip   ``func``         ``adc_clk`` on port ``adc_clk``           30.517       0.916       0.05
rsu_chip   ``func``         ``host_clk`` on port ``host_clk``         20.0         0.6         0.05
rsu_chip   ``func``         ``host_tx_clk``, generated on output      20.0         0.6         0.05
                            port ``host_tx_clk`` from ``host_clk``
rsu_chip   ``shift``        ``scan_clk`` on port ``core_clk``         40.0         1.2         0.05
rsu_fe     ``func``         ``adc_clk`` on port ``adc_clk``           30.517       0.916       0.05
rsu_fe     ``func``         ``core_clk`` on port ``core_clk``         8.474        0.255       0.05
rsu_fe     ``shift``        ``scan_clk`` on ports ``core_clk`` and    40.0         1.2         0.05
                            ``adc_clk``
=========  ===============  ========================================  ===========  ==========  ========

The setup and hold columns are the clock uncertainties. In ``func`` the clocks are asynchronous to
each other. In ``shift`` the test multiplexers route the ``core_clk`` pad into the ADC and host
trees, so one scan clock reaches every register.

Port budgets
~~~~~~~~~~~~

Every input of both levels is driven by ``sg13g2_buf_4``. The chip's outputs drive 10 pF, the front
end's 0.02 pF.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 14 13 13

   * - level
     - mode
     - ports
     - clock
     - max, ns
     - min, ns
   * - rsu_chip
     - ``func``
     - ``adc0_data`` to ``adc3_data``
     - ``adc_clk``
     - 13.0
     - 2.0
   * - rsu_chip
     - ``func``
     - ``host_rx_data``, ``host_rx_valid``
     - ``host_clk``
     - 10.0
     - 2.0
   * - rsu_chip
     - ``func``
     - outputs ``host_tx_data``, ``host_tx_valid``, ``irq``
     - ``host_tx_clk``
     - 9.0
     - -1.0
   * - rsu_chip
     - ``shift``
     - ``adc0_data`` to ``adc3_data``, ``host_rx_data``, ``host_rx_valid``, ``uplink_win``,
       ``time_tick``, ``rst_n``
     - ``scan_clk``
     - 10.0
     - 2.0
   * - rsu_chip
     - ``shift``
     - outputs ``host_tx_data``, ``host_tx_valid``, ``host_tx_clk``, ``irq``
     - ``scan_clk``
     - 9.0
     - -1.0
   * - rsu_fe
     - ``func``
     - ``fe_run``, ``fe_clear``, ``coef_we``, ``coef_addr``, ``coef_data``, ``coef_commit``,
       ``adc_rst_n``, ``scan_in``
     - ``adc_clk``
     - 18.0
     - 0.0
   * - rsu_fe
     - ``func``
     - ``adc_data``
     - ``adc_clk``
     - 18.0
     - -0.5
   * - rsu_fe
     - ``func``
     - outputs ``coef_ack``, ``snap_wcount_gray``
     - ``adc_clk``
     - 18.0
     - 0.0
   * - rsu_fe
     - ``func``
     - ``snap_rd_en``, ``snap_rd_addr``, ``core_rst_n``
     - ``core_clk``
     - 4.5
     - 0.0
   * - rsu_fe
     - ``func``
     - outputs ``snap_rd_data``, ``scan_out``
     - ``core_clk``
     - 4.5
     - 0.0
   * - rsu_fe
     - ``shift``
     - every input but the clocks, ``test_mode`` and ``scan_en``
     - ``scan_clk``
     - 20.0
     - 0.0
   * - rsu_fe
     - ``shift``
     - every output
     - ``scan_clk``
     - 20.0
     - 0.0

The host outputs are timed against the forwarded clock at its pin. They launch on the ``host_clk``
edge that also forwards ``host_tx_clk``.

Exceptions
~~~~~~~~~~

Each exception carries its reason in the SDC file. They are:

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 42

   * - level
     - mode
     - exception
     - reason
   * - both
     - ``func``
     - ``test_mode`` and ``scan_en`` held at 0 by case analysis
     - selects the functional clocks at the test multiplexers and turns scan and the forced clock
       gates off
   * - both
     - ``shift``
     - ``test_mode`` and ``scan_en`` held at 1 by case analysis
     - selects the scan clock, forces every clock gate on, bypasses the reset synchronizers and
       routes the chains to the scan outputs
   * - rsu_chip
     - ``func``
     - maximum delay of 8.4 ns without clock latency from ``uplink_win``, ``time_tick`` and
       ``rst_n``, no hold check
     - each passes a two-stage synchronizer, so only the delay to the first stage is bounded
   * - rsu_chip
     - ``func``
     - maximum delay of 8.4 ns without clock latency between ``adc_clk`` and ``core_clk`` and
       between ``core_clk`` and ``host_clk``, each direction, no hold check
     - Gray counts, toggles and the data that they qualify cross through two-stage synchronizers,
       and the bound stays under the shortest period, so a Gray count changes one bit per capture
   * - rsu_fe
     - ``func``
     - maximum delay of 8.4 ns without clock latency from ``adc_clk`` to ``core_clk``, no hold
       check
     - the scan chain runs from the ADC registers into the core registers through a lockup latch,
       and a scan data pin keeps its check while scan is off. The link carries one clock in
       ``shift``, where it is fully timed.

The input budget of ``adc_data`` in ``rsu_fe`` allows an arrival 0.5 ns before the mean register
clock, because the top's ADC tree is up to 2.8 ns long at the fast corner.

Clock insertion and skew
------------------------

The figures below come from the final databases of rsu_chip route 12 with rsu_fe route 6, as one
``make signoff`` built them from a clean checkout of commit 8f860bb, and were written by ``make
views`` into ``build/views/reports/``. Arrivals are the late rising arrival at each clock pin,
counted from the clock pad with extracted parasitics at the corner's scale. The domain table times
both levels flat (``clock_tree_MODE_CORNER.rpt``), every register and SRAM clock pin of the four
front ends included. The flat reports list 1,173 drivers without parasitics: 948 dummy loads of the
tree builder (``clkload*``), 160 unused SRAM data outputs, 53 input ports, 11 output pads' bond pad
pins and one buffer on a clock net, ``wire13686``, whose output drives nothing. No wire is left out.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 20 12 20 12

   * - domain
     - mode
     - sinks
     - slow insertion, ns
     - slow skew, ns
     - fast insertion, ns
     - fast skew, ns
   * - ``adc_clk``
     - ``func``
     - 5,507
     - 3.198 to 3.708
     - 0.510
     - 1.364 to 1.580
     - 0.216
   * - ``core_clk``
     - ``func``
     - 4,600
     - 3.127 to 4.141
     - 1.014
     - 1.356 to 1.761
     - 0.404
   * - ``host_clk``
     - ``func``
     - 239
     - 3.009 to 3.391
     - 0.383
     - 1.330 to 1.452
     - 0.122
   * - ``scan_clk``
     - ``shift``
     - 10,346
     - 3.127 to 4.141
     - 1.014
     - 1.356 to 1.761
     - 0.404

The specification (Clock structure and targets) allows 3.5 ns of insertion and 0.6 ns of skew in
each domain at the slow and fast corners, SRAM clock pins included. On rsu_chip route 12,
``adc_clk`` misses the insertion target at the slow corner and meets the skew target. ``core_clk``
misses both at the slow corner, and so does ``scan_clk`` in ``shift``, whose earliest and latest
sinks are those of ``core_clk``. ``host_clk`` meets both, and every domain meets both at the fast
corner. The earliest ``core_clk`` sink is a synchronizer's first stage in the snapshot sequencer
(``u_snap_seq``), and the latest is a register inside ``u_fe1``.

SRAM clock pins
~~~~~~~~~~~~~~~

The arrivals below come from the same flat timing. Every ``core_clk`` pin lies beyond 3.5 ns at the
slow corner, the snapshot SRAMs' ``B_CLK`` pins latest. In ``shift`` every pin takes the scan clock;
the ``core_clk`` pins see their ``func`` arrivals.

==================================  ============  ==========  ==========  ===========  ===========
pin                                 clock in      func slow,  func fast,  shift slow,  shift fast,
                                    ``func``      ns          ns          ns           ns
==================================  ============  ==========  ==========  ===========  ===========
``u_fe0/u_snap_ram.u_macro/A_CLK``  ``adc_clk``   3.210       1.379       3.491        1.500
``u_fe1/u_snap_ram.u_macro/A_CLK``  ``adc_clk``   3.234       1.391       3.514        1.512
``u_fe2/u_snap_ram.u_macro/A_CLK``  ``adc_clk``   3.220       1.364       3.501        1.485
``u_fe3/u_snap_ram.u_macro/A_CLK``  ``adc_clk``   3.232       1.368       3.513        1.489
``u_fe0/u_snap_ram.u_macro/B_CLK``  ``core_clk``  3.716       1.591       3.716        1.591
``u_fe1/u_snap_ram.u_macro/B_CLK``  ``core_clk``  3.757       1.612       3.757        1.612
``u_fe2/u_snap_ram.u_macro/B_CLK``  ``core_clk``  3.635       1.537       3.635        1.537
``u_fe3/u_snap_ram.u_macro/B_CLK``  ``core_clk``  3.672       1.551       3.672        1.551
``u_table_key.u_macro/A_CLK``       ``core_clk``  3.526       1.484       3.526        1.484
``u_table_data.u_macro/A_CLK``      ``core_clk``  3.536       1.494       3.536        1.494
``u_frame_q.u_macro/A_CLK``         ``core_clk``  3.531       1.489       3.531        1.489
``u_frame_q.u_macro/B_CLK``         ``host_clk``  3.180       1.333       3.466        1.456
==================================  ============  ==========  ==========  ===========  ===========

Front-end clock pins
~~~~~~~~~~~~~~~~~~~~

The arrival at each ``rsu_fe`` clock pin comes from the chip's final database with its parasitics,
and the block's registers follow it by the latency range of the block's timing view
(``clock_pins_MODE_CORNER.rpt``). These register ranges rest on the abstract and are estimates. The
flat figures above are the measured ones. On rsu_chip route 12 the flat figures run up to 0.15 ns
later at the slow corner (0.153 ns for the ``u_fe1`` registers on ``adc_clk`` and 0.148 ns on
``core_clk``) and up to 0.04 ns later at the fast corner. The estimate puts the slow-corner skew at
0.471 ns for ``adc_clk`` and 0.882 ns for ``core_clk``, where the flat figures are 0.510 and
1.014 ns.

==================  ========  ==============  ========  ==============
pin (``func``)      slow, ns  registers, ns   fast, ns  registers, ns
==================  ========  ==============  ========  ==============
``u_fe0/adc_clk``   1.740     3.084 to 3.530  0.758     1.358 to 1.541
``u_fe1/adc_clk``   1.764     3.108 to 3.555  0.771     1.371 to 1.553
``u_fe2/adc_clk``   1.751     3.095 to 3.542  0.744     1.344 to 1.527
``u_fe3/adc_clk``   1.763     3.107 to 3.554  0.749     1.349 to 1.531
``u_fe0/core_clk``  2.049     3.592 to 3.952  0.896     1.561 to 1.704
``u_fe1/core_clk``  2.089     3.633 to 3.993  0.918     1.582 to 1.725
``u_fe2/core_clk``  1.968     3.511 to 3.872  0.844     1.508 to 1.651
``u_fe3/core_clk``  2.006     3.549 to 3.909  0.858     1.523 to 1.665
==================  ========  ==============  ========  ==============

In ``shift`` the ``core_clk`` pins see the same arrivals as in ``func``, and each ``adc_clk`` pin
takes the scan clock through the test multiplexer, 0.28 ns later than its ``func`` arrival at the
slow corner and 0.12 ns later at the fast one.

Power
-----

Idle and full-load standard-cell power come from ``flow/checks/idle_power.py`` on the final netlists
of rsu_chip route 12 and rsu_fe route 6, with the sign-off's parasitics at the typical corner. The
activity is the sustained workload's, simulated at gate level over the windows that the
specification's clock gating section defines: one burst period (burst 1, 320.3 us) for full load and
the 40 us after the window closes for idle. Idle is 11.09% of full load, within the specification's
15%. The release run (rsu_chip route 7) gave 11.89% (idle 6.032 mW, full load 50.727 mW), route 5
13.64% and route 3 16.26%. Since route 8 the top's tree buffers are sized to their loads, which
lowered both windows' clock-tree power.

===================================  ===================  ===================
figure (rsu_chip route 12)           idle                 full load
===================================  ===================  ===================
standard cells                       4.937 mW             44.522 mW
internal, switching, leakage         3.496, 1.419, 0.022  29.623, 14.877, 0.022
clock-tree cells                     3.766 mW (76.3%)     22.992 mW (51.6%)
SRAMs, outside the figure            0.804 mW             17.107 mW
pads, outside the figure             6.282 mW             6.307 mW
``dp_clk``, ``ctl_clk``              stopped              118.0, 105.0 MHz
front-end gated adc tree             stopped              32.77 MHz
===================================  ===================  ===================

The pad clocks run at 118.0, 32.8 and 50.0 MHz in both windows. Main nets, in toggles per bit and
microsecond (idle, load): ``adc0_data`` 16.2 and 16.3, ``u_fe0/mix_i`` 0 and 16.4, ``sample_data``
0.02 and 8.9, ``u_array.rotated_re`` 0.01 and 8.1, ``combined_re`` 0.01 and 1.9, ``queue_wr_data`` 0
and 0.02. On route 3 the idle clock-tree power sat mainly in the top's group buffers on the ungated
branches (2.1 mW), the ungated core register tree (1.5 mW) and the front ends' delay buffers on their
ungated adc path (1.0 mW), which rsu_fe route 4's trees no longer have. No breakdown by cell was made
for later runs. The simulation has no delays, so glitch power is not counted, and Verilator's
activity files count one transition on every net that is high when recording starts (0.04 points of
the ratio, not corrected).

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
``make views``          both levels to GDS, then the hand-off views in ``build/views/``
``make views-only``     the hand-off views from the final databases as they stand, with
                        the pad table check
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

Known misses
------------

``signoff/pending`` holds every open item with its figure, and the runs that it names have their
records. In short, for rsu_chip route 12 with rsu_fe route 6 (release 1.1):

- The sign-off command gives rsu_fe SIGNOFF PASS and rsu_chip SIGNOFF OPEN. The top's only open item
  is the command's routing item, which counts the chip's bond pads on TopMetal2 against the Metal5
  limit for signal routing (a tool row). The own check ``flow/checks/signal_layers.tcl`` stands in
  for it and finds no routed signal or clock wire above Metal5.
- Clock insertion and skew, flat at the slow corner: insertion core_clk 4.141 ns and adc_clk
  3.708 ns against 3.5 ns, skew core_clk 1.014 ns against 0.6 ns (Clock insertion and skew above).
  At the fast corner both modes pass. Five attempts are recorded (run records rsu_fe route 4,
  rsu_chip route 6 with trial t1, and rsu_chip route 7 with trials t2 and t3). The front ends' own trees span
  0.36 ns of core_clk and 0.45 ns of adc_clk latency, the top's regional trees spread its core
  registers over about 0.7 ns, and a front end's core clock pin is reached after about 1.1 ns of
  pad, root gate and tap and 0.7 to 1.0 ns of chain. A block with its clock pins moved toward the
  clock entry has not been tried.
- The cell count. At ``FIR_TAPS`` = 12 the chip synthesizes to 71,057 logic cells against the
  requirement's 32,000, which the design review records as a miss.
- Utilization: 53.498% flat, under the limit of 53.50% by 91 um2. The next change that adds cells at
  the top, or that moves its placement, can take it over.
- One pair of strong buffers on a clock net drives nothing: ``wire13687`` feeds only ``wire13686``,
  whose output has no load (2 x ``sg13g2_buf_16``, 90.7 um2, on a branch of ``clock_root_tap_8``).
  They first appear in the tree stage's database; which of its steps leaves them was not traced.
  They cost area and clock power only. Release 1.0 had one such buffer (``wire13273``).
- The antenna margin step adds a diode where a net's ratio on a layer reads over 90% of the kit's
  limit, but it cannot choose the layer on which the router joins the diode. On route 12 it spent
  six diodes on ``u_cmd.from_host``'s ``D`` input (Metal2 ratio 187.8, under the kit's 200). The
  strict antenna deck finds no gate over the ratio.
- The ECO, which had stopped with DRT-1231 on an SRAM address pin, routes on gcell rows shifted by
  half a row, because the global router's row line ran through every ``u_frame_q`` pin 10 nm below
  its only access point. The main route has the same exposure and has not stopped so far.
- Metal coverage: rsu_fe carries its own fill, and the sign-off DRC passes every rule with its
  800 um windows. The block alone stays under the global Metal2 and Metal3 minimum of 35% (31.0%
  and 34.2% on route 3's layout), which the top's global figure covers.
- Mutant survivors at the top: the default draw catches 25 of 30 (bar 85%) and 17 of 20 control
  mutants (``signoff/pending``). Of the five survivors, two change no pin: host_rx's reset count
  with bit 4 inverted at its register input still ends the link reset after 32 edges, and the
  queue's ``drop`` stuck at 0 writes the last written word again with its own data. ``acq``'s
  ``total_im`` is loaded at the first block of every search before it is used, so its reset is not
  seen. The saturation of ``ABORTED`` needs 65,536 aborted frames, and a trellis metric's bit 0 stuck
  at 0 shifts a metric by one LSB, which flips no decision on the bench's bursts. In ``rsu_fe``,
  ``clear`` stuck at 0 in ``run || clear`` survives because the interface holds ``fe_clear`` only
  while ``fe_run`` is high.
- The model's case generator takes its first consumed sample and decimation phase from the interface
  specification's window-start latency, and the search's restart after each frame from its search
  restart latency. The bench derives its alignment from the same latencies. The generator rejects a
  case in which a restart falls on an edge where a later sample may or may not show, so the bench's
  exact values do not depend on the phase of the core clock against the ADC clock. Every chip test
  passed in a probe at core periods from 8.465 to 8.480 ns on the current cases (Test cases, section
  Tolerances, lists the periods).
- The acquisition path (40 of 48 cycles) and the time to pass 2 were measured in a simulation of the
  datapath RTL that has no run record. The chip bench checks the core-side part through the RTL
  assertion in every run.
- A placement region holds ``host_rx`` and ``cmd`` in front of their receive pads on the east edge
  (``flow/rsu_chip/host_region.tcl``, since rsu_chip route 5), and is released once placement is
  done. Trial t16 (run record rsu_chip route 12) placed route 12's inputs without it. At placement
  the host inputs then keep 6.7 ns of setup slack at the slow corner (7.7 ns with the region), and
  the other host paths and the host-to-core crossings gain under 0.5 ns. The top's cell area falls by
  40,008 um2 to 655,517 um2 (flat utilization 52.63%), because with the region the placer spreads
  the core's logic along the whole east column. The flat clock skew then grows to 1.75 ns at the
  slow corner and misses at the fast corner too, so the region stays until the trees balance the
  compact placement.
- Hand-off views. The chip's Liberty view covers ``func`` only. Its arcs on ``host_tx_clk`` count
  from ``host_clk``, and beside the rising-edge arc it carries a falling-edge arc with negative
  delays, because the tool times the forwarded clock as data. The view does not hold the bounds of
  the crossings and the asynchronous inputs, which stand in the chip's SDC.
- The timing views of ``rsu_fe`` were written from the block's extraction at nominal capacitance
  for every corner, and their clock latency leaves the register arrivals at the slow corner up to
  0.15 ns below the flat figures. The top was built and signed off on these views.

Open at the current commit, beyond release 1.1's list:

- Scan stitch. The stitch in placement (``flow/rsu_chip/scan_stitch.tcl``) counts a flip-flop that
  samples a pad or another clock tree as a synchronizer's first stage, but not one that samples a
  front end's output. rsu_chip route 20 ended chain 3's core_clk segment on the first stage that
  takes u_fe1's ``snap_wcount_gray[8]``, and sign-off's crossing check failed it. The ECO's
  functional round trades such an end with the flip-flop ahead of it (route 21), so a new placement
  can end a segment there again and the ECO mends it.
- The ``noise_floor`` test covers one noise level (16 LSB), one SNR (14 dB), ``DET`` = 0x808, the
  default coefficients and the bench's one alignment. It polls ``STATUS`` outside the bursts only.
  Whether the ``acq`` before its repair declares noise within the test's 6 ms of noise depends on the
  draw (once in the recorded run).
- Mutants at the top, on the RTL of this commit: the default draw catches 25 of 30 (bar 85%). The
  survivors are the queue's ``drop``, the ``ABORTED`` saturation and the trellis metric's bit 0
  described above, bit 2 of a partial sum in ``acq``'s squarer, which changes y or p by one LSB only
  where their rounding is crossed, and bit 4 of ``host_rx``'s ``clear_count`` inverted in every
  cycle. The last changes no output of ``host_rx``: the counter still reaches 0 on the 32nd edge of
  the link reset, and ``tests/mutant_proof/run.sh`` proves the two equal, unbounded, where the
  sign-off's own proof stops at its time limit. ``acq``'s ``total_im`` without its reset, a survivor
  at the RTL before the turn balance, is now proved equivalent by the sign-off. No test compares
  ``acq``'s squares.
- The ``interferer`` and ``folded`` tests play one tone each (200 LSB at the IF + 2.6 MHz, 350 LSB
  at the IF + 2.8 MHz) at the bench's one alignment, and bursts at least 20 dB above the tone's
  output. Steady tones of other frequencies and levels are covered in the model only
  (``model/check_model.py``, ``model/turn_balance.py``). The turn balance of the block test relies on
  the preamble's alternating chips, so that a source whose chips do not alternate within 32 samples
  is not acquired. The ``folded`` case uses seed 114, because at five of the eight seeds from 111 to
  118 one burst's angle spreads over the alignments by more than the generator's share of the
  angle limit (test cases' description, section Chip).
- In a bench run of several tests, the report checker's printed report count carries over from the
  tests before (the run ``recovery,interferer,folded`` prints "test folded: reports 16, CRC good 8").
- The chip bench's runs take up to 51 s in all, depending on the machine's load, against the 40 s at
  which the sign-off notes that gatesim and mutants slow down.
- The kit's recommended rules. The sign-off's DRC runs the kit's TM2.bR (5 um beside a TopMetal2
  line wider than 5 um over a parallel run of more than 50 um), whose separation with shielding
  gives no marker between two wide lines. The own check ``flow/checks/wide_space.sh`` measures the
  rule without that gap on the final layout (``make check-wide-space``) and finds no marker on
  rsu_chip route 21; route 17's ring, two 12 um rings 3 um apart, had two
  (``rsu_chip:drc:rule/TM2.bR``). The sign-off's DRC also notes 873 markers that it does not count,
  inside the kit's cells where a bond pad meets its I/O cell (Pad.fR, the recommended exit length
  of Metal2 to TopMetal2); they were not examined here.
