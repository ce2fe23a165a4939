# diadem-rsu

diadem-rsu is the baseband receiver chip of a four-element 5.8 GHz roadside unit for electronic toll
collection (GB/T 20851 active-OBU uplink). It mixes and decimates the 10-bit IF samples of four antenna
elements, finds uplink bursts, removes their frequency offset, measures the angle of arrival, combines
the elements, demodulates FM0 FSK at 512 kbit/s, keeps a table of 256 transponders and queues frame
reports to a host over a nibble link. It is built in IHP SG13G2 at a 118 MHz core clock as an 80-pad
chip: the top `rsu_chip` with the pad ring and three SRAMs, and four copies of the hardened front end
`rsu_fe`, each with its snapshot SRAM.

![rsu_chip routed, rsu_chip route 2 before its ECO](runs/rsu_chip_route_2.png)

The chip is not signed off. `rsu_fe` is routed to GDS and passes its whole sign-off (SIGNOFF PASS,
both modes, rsu_fe route 3, figures recorded). The top's whole sign-off has run once, on the trial
die of 2,800 um (rsu_chip route 1), and failed: setup -0.398 ns, clock slew, fill density and the
scan and crossing declarations, as `signoff/pending` lists. The changes that follow from it are in
the flow. Their run on the frozen die (rsu_chip route 2) is routed; its ECO was still routing at
the last record, so that layout has no GDS and no sign-off yet. That run's ECO estimate leaves
setup at -0.700 ns behind a path that only an RTL change shortens, and its tree stage cannot meet
the 3.5 ns insertion (runs/rsu_chip_route_2.rst).

RTL freeze is declared at the commit that adds this sentence. The outline is a square die of
2,860 um with a core of 2,149.44 x 2,147.04 um, which brings the cells of all levels and the SRAMs
of rsu_chip route 1 to 52.8% of the core (specification, Die and core size). Later RTL changes need
a reason from a report, a review or a failing test. The gate-level failure of the windows and
commands tests came from synthesis, not the RTL: the clock gates that synthesis adds now take the
scan enable. rsu_chip route 2 gives the first reason from a report: the snapshot sequencer's
availability and backlog compares feed its training counter through 44 cells (setup -0.700 ns).

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off, rsu_fe | SIGNOFF PASS, both modes | SIGNOFF PASS (30 checks; DRC, LVS, antenna, IR, slack, clocks, gatesim), figures recorded in `runs/signoff.csv` | `signoff run signoff/rsu_fe.toml --record` after rsu_fe route 3 | ec97965 |
| sign-off, rsu_chip | SIGNOFF PASS, both modes | SIGNOFF FAIL, both modes run in full (10 checks pass; slack, clocks, electrical, drc, routing, structure, crossings, equiv, rtl and gatesim fail) | rsu_chip route 1 | 14b9584 |
| setup at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | WNS >= 0 | rsu_fe +0.426 ns routed and extracted; rsu_chip -0.398 ns routed and extracted (16 endpoints), route 2 -0.700 ns at the ECO's estimate | rsu_fe route 3, rsu_chip routes 1 and 2 | ec97965, 14b9584 |
| hold at slow and fast | >= 0 | rsu_fe +0.053 ns; rsu_chip +0.027 ns | rsu_fe route 3, rsu_chip route 1 | ec97965, 14b9584 |
| constraints by mode, uncertainty, port budgets, drivers, loads | locked limits | rsu_fe sdc, constrained and exceptions pass; rsu_chip early sign-off PARTIAL with all of them passing | `make fe-early chip-early` | 4a93415, b0708d8 |
| front-end output rate | <= 8 ADC cycles per output | 8 | rsu_fe bench, workload run | 4a93415 |
| replay throughput | <= 3.0 core cycles per element sample | 3.0 | rsu_chip bench, workload run | cb2baa0 |
| standard cells | about 32,000 | 71,057 logic cells (4 x 10,463 + 29,205 at the top), `FIR_TAPS` = 12 | cell count record | b0708d8 |
| core utilization | 53% flat, at RTL freeze | 53.41% on the frozen 2,860 um die, routed levels before the top's ECO (the script's bound of 53.00% reports a miss); 55.91% on the trial 2,800 um die | `make check-utilization CHECKS_STAGE=5_route`, rsu_chip route 2, rsu_fe route 3 | ec97965 |
| static IR drop | 3% per rail, 1.0% in rsu_fe | rsu_fe 0.043%; rsu_chip passes its sign-off ir check (trial die's source points; the frozen die's are in the configuration, not yet judged) | rsu_fe route 3, rsu_chip route 1 | ec97965, 14b9584 |
| current density | DC limits of the technology LEF | rsu_fe 10.4%, rsu_chip 25.1% of the limit at most | `make check-current`, rsu_chip route 1 | 14b9584 |
| skew 0.6 ns, insertion 3.5 ns | per domain, SRAM pins included | flat, func, slow: adc_clk 2.033 ns skew and 4.229 ns insertion, core_clk 1.326 ns and 4.165 ns, host_clk 0.359 ns and 3.385 ns (miss); other modes and corners not run | `make check-clocks`, rsu_chip route 1 | 14b9584 |
| hold buffers | under 8% of cell area | rsu_fe 1.5%, rsu_chip 1.74% | `make check-hold`, rsu_chip route 1 | 14b9584 |
| idle power | at most 15% of full load | 6.56% indicative (placed netlists, part of the load window) | `flow/checks/idle_power.py` | 56cb212 |
| scan | four chains on host pads | four chains flushed on the routed netlist (10,308 flip-flops), rsu_fe's chain on its routed netlist | `make scan-shift`, rsu_chip route 1 | 14b9584 |
| signal and supply layers | Metal1 to Metal5, grid on TopMetal1/2 | rsu_fe routed within them; rsu_chip no routed signal wire above Metal5 (own check; sign-off's item also counts the bond pads and stays open as a tool row) | `make check-signal-layers`, rsu_chip route 1 | 14b9584 |

Every open item stands in `signoff/pending` with its figure. One row is the command's own limit
(reason starting with 'tool:'): at the top, its routing item counts the chip's ports, which are the
bond pads' TopMetal2 squares, against the Metal5 limit for signal routing. The own script
`flow/checks/signal_layers.tcl` stands in for it.

## Running

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs a level off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2
kit in `$PDK_ROOT`, Yosys with read_slang, Verilator, KLayout and Python 3 with numpy.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, both levels' design, bench, mutant and coverage checks (90% of lines
and branches), rsu_fe through detailed placement with its floorplan, scan and placement checks, and
early sign-off on the placed rsu_fe and on the top's synthesized netlist. Other targets:

| target | what it does |
|---|---|
| `make bench` | sign-off design, bench, mutant and coverage checks at both levels |
| `make mutants` | mutant checks at both levels |
| `make fe-place fe-timing fe-check fe-place-check fe-views` | rsu_fe flow and its checks, views for the top |
| `make chip-place chip-timing chip-check chip-place-check chip-early` | rsu_chip flow on rsu_fe's views |
| `make cases` | regenerate `tests/cases` and `rtl/fe_coef_pkg.sv` from the model |

Flow stages rerun when the content of their inputs changes. `build/` holds every result; it may be a
link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the rsu_fe and rsu_chip testbenches |
| `model/` | reference model, case and coefficient generators, model self-test |
| `tests/cases/` | generated test inputs (`tests/cases/README.rst`) |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis script, own Tcl stages and checks per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions for the sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
