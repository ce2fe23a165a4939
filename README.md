# diadem-rsu

diadem-rsu is the baseband receiver chip of a four-element 5.8 GHz roadside unit for electronic toll
collection (GB/T 20851 active-OBU uplink). It mixes and decimates the 10-bit IF samples of four antenna
elements, finds uplink bursts, removes their frequency offset, measures the angle of arrival, combines
the elements, demodulates FM0 FSK at 512 kbit/s, keeps a table of 256 transponders and queues frame
reports to a host over a nibble link. It is built in IHP SG13G2 at a 118 MHz core clock as an 80-pad
chip: the top `rsu_chip` with the pad ring and three SRAMs, and four copies of the hardened front end
`rsu_fe`, each with its snapshot SRAM.

![rsu_chip final layout, rsu_chip route 11](runs/rsu_chip_route_11.png)

The chip is not signed off. Release 1.0 (the release note in doc/) is one `make signoff` from a clean
checkout of commit ecfb5b2 in an empty build folder, which built rsu_fe route 5 and rsu_chip route 7
(run record rsu_chip route 7). Its recipe stopped when the top's sign-off returned SIGNOFF FAIL, so
the scan shift, the reset simulation and the own checks were run by hand with the recipe's own
commands on the same build folder. `rsu_fe` passes its whole sign-off (SIGNOFF PASS, both modes, and
SIGNOFF PASS with `--release`). The top on the frozen die passes DRC with the coverage windows, LVS,
antenna, IR, gatesim, equivalence and crossings, and hold in both modes; setup misses by 0.0757 ns on
three endpoints, three SRAM data inputs miss their slew limit and seven long-wire buffers their
300 fF, as `signoff/pending` lists. Clock insertion and skew miss at the slow corner (core_clk
4.012 ns and 1.237 ns, adc_clk 3.644 ns and 0.763 ns, against 3.5 and 0.6 ns); host_clk meets both.
Five attempts at them are recorded (run records rsu_fe route 4, rsu_chip route 6 and rsu_chip
route 7), and the pending list gives the best figure and its cause.

After the release, rsu_chip route 8 (commit 3f75aa3, run record rsu_chip route 8) sizes the top's
tree buffers to their loads and repairs on the extracted layout with estimates on the nets that it
changes. Its flat utilization is 53.34%, which meets the specification, and its sign-off reads
SIGNOFF OPEN with 27 checks passing: setup (+0.0133 ns) and hold pass, and three items miss, a
removal check in shift mode by 0.0202 ns, one SRAM data input's slew and one SRAM output's load.
The same ECO on route 7's routed database (trial t9) passes every slack and electrical item but
keeps route 7's utilization. Route 8 reuses the release run's synthesis, floorplan and placement in
a build folder of its own, so it is not one `make signoff` from a clean checkout.

rsu_chip route 9 (commit f6c3210, run record rsu_chip route 9) is one `make signoff` from a clean
clone in an empty build folder. Two last ECO rounds, shift and then functional, repair with every
unchanged cell held in place, and an SRAM output over its load limit gets a buffer. rsu_fe gives
SIGNOFF PASS. rsu_chip gives SIGNOFF OPEN with 29 checks passing; only the routing item's tool row
stays open, and `--record` wrote the top's row of `runs/signoff.csv`. Setup is +0.1182 ns and hold
+0.0511 ns, and flat timing passes in both modes. Clock insertion and skew for adc_clk and core_clk
still miss, and a stricter run of the kit's antenna deck finds 20 gate polygons over the ratio of
200 (worst 266.2).

rsu_chip route 10 (commit c04b299, run record rsu_chip route 10) is again one `make signoff` from a
clean clone in an empty build folder. Both levels add antenna diodes after their ECO by the router's
ratio plus each SRAM pin's own ratio, which the router leaves out, with a 10% margin, and the top
no longer puts diodes in front of the front ends' inputs. rsu_fe (route 6) gives SIGNOFF PASS.
rsu_chip gives SIGNOFF FAIL with 29 checks passing: setup +0.1260 ns, hold +0.0396 ns, DRC and LVS
pass, the routing item's tool row stays open, and the record item fails, since `runs/signoff.csv`
still holds route 9's figures and route 10's wire length lies outside them. The strict antenna
deck finds 8 gate polygons (234.4), all on one top net, `coef_data[10]`, that joins the four front
ends' pins on Metal3 without diffusion since the top's diodes at the front-end inputs were taken
off. Flat utilization rose to 53.53% against the specification's 53% (route 9: 53.35%). Clock
insertion and skew for adc_clk and core_clk still miss.

rsu_chip route 11 (commit 45ad3a5, run record rsu_chip route 11) is one `make signoff` in a clean
clone with an empty build folder. The block's stages ran at 7f7f251, and the clone was then brought
to 45ad3a5, which changes only the top's flow files. The run moves the snapshot read multiplexer
into the channel between the front ends after global placement. It also puts the top's diodes in
front of the front-end inputs again. rsu_fe gives SIGNOFF PASS. rsu_chip gives SIGNOFF OPEN with 29
checks passing: setup +0.1151 ns, hold +0.0179 ns, DRC and LVS pass. Two items are open: the
routing item's tool row, and the record item, on one figure against route 9's row. A `--record` run
then wrote route 11's row of `runs/signoff.csv`. A further sign-off of the same layout, against that
row, gave SIGNOFF OPEN with 30 checks passing and only the tool row open. The strict antenna deck finds no gate over the
ratio. Flat utilization is 53.498%, under the limit of 53.50% by 91 um2. The own checks pass
except clock insertion for adc_clk and core_clk and skew for core_clk; adc_clk's skew now passes.
Each open item stands in `signoff/pending`. The table gives route 11's figures where it has them,
and earlier runs' elsewhere.

RTL freeze is declared at the commit that adds this sentence. The outline is a square die of
2,860 um with a core of 2,149.44 x 2,147.04 um, which brings the cells of all levels and the SRAMs
of rsu_chip route 1 to 52.8% of the core (specification, Die and core size). Later RTL changes need
a reason from a report, a review or a failing test. The gate-level failure of the windows and
commands tests came from synthesis, not the RTL: the clock gates that synthesis adds now take the
scan enable. rsu_chip route 2 gave the first reason from a report: the snapshot sequencer's availability and
backlog compares feed its training counter through 44 cells (setup -0.700 ns at its ECO). Route 3
met that path without an RTL change, after repair on fresh global routes, so the RTL is unchanged.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off, rsu_fe | SIGNOFF PASS, both modes | Route 6: SIGNOFF PASS (30 checks; DRC with the block's own fill, LVS, antenna, IR, slack, clocks, gatesim), in route 10 and again in route 11. Route 5: the same, and SIGNOFF PASS with `--release`; route 4's figures recorded in `runs/signoff.csv` | rsu_chip route 11 and route 10 (`make signoff`); release run (`make signoff`), rsu_fe route 5 and rsu_chip route 7 | 45ad3a5; c04b299; ecfb5b2 |
| sign-off, rsu_chip | SIGNOFF PASS, both modes | Route 11 (`make signoff`, 45ad3a5): SIGNOFF OPEN, 29 checks pass, open: routing (tool row) and record (`excepted_endpoints` 754 against route 9's 744); `--record` run then wrote route 11's row, and a sign-off of the same layout against it gave SIGNOFF OPEN, 30 checks pass, open: routing (tool row). Route 10 (`make signoff`, c04b299): SIGNOFF FAIL, 29 checks pass, failed: record, open: routing (tool row). Route 9 (`make signoff`, f6c3210): SIGNOFF OPEN, 29 checks pass, open: routing (tool row). Release run (route 7): SIGNOFF FAIL, 25 checks pass, `--release` the same | rsu_chip route 11; route 10; route 9; release run (`make signoff`) for route 7 | 45ad3a5; c04b299; f6c3210; ecfb5b2 |
| setup at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | WNS >= 0 | rsu_fe +0.305 ns (route 6; route 5: +0.319 ns); rsu_chip +0.1151 ns routed and extracted (route 11; route 10: +0.1260 ns; route 9: +0.1182 ns; route 7: -0.0757 ns) | rsu_chip route 11, route 10 and route 9 | 45ad3a5; c04b299; f6c3210 |
| hold at slow and fast | >= 0 | rsu_fe +0.077 ns (route 6; route 5: +0.080 ns); rsu_chip +0.0179 ns, both modes, removal and recovery included (route 11; route 10: +0.0396 ns; route 9: +0.0511 ns); route 8: one removal check in shift at -0.0202 ns | rsu_chip route 11, route 10 and route 8 | 45ad3a5; c04b299; 3f75aa3 |
| constraints by mode, uncertainty, port budgets, drivers, loads | locked limits | rsu_fe sdc, constrained and exceptions pass; rsu_chip early sign-off PARTIAL with all of them passing | `make fe-early chip-early` | 4a93415, b0708d8 |
| front-end output rate | <= 8 ADC cycles per output | 8 | rsu_fe bench, workload run | 4a93415 |
| replay throughput | <= 3.0 core cycles per element sample | 3.0 | rsu_chip bench, workload run | cb2baa0 |
| standard cells | about 32,000 | 71,057 logic cells (4 x 10,463 + 29,205 at the top), `FIR_TAPS` = 12 | cell count record | b0708d8 |
| core utilization | 53% flat, at RTL freeze | 53.498% on route 11, final databases (pass, 91 um2 under 53.50%); 53.53% on route 10 (miss); 53.35% on route 9; 54.22% on route 7 | `make check-utilization`, rsu_chip route 11, route 10 and route 9 | 45ad3a5; c04b299; f6c3210 |
| static IR drop | 3% per rail, 1.0% in rsu_fe | rsu_fe 0.040% (0.479 mV on VSS, route 5); rsu_chip 0.239% (2.87 mV) at the frozen die's 4 source points a rail (route 11; route 10: 0.233%) | sign-off's ir check, rsu_chip route 11; rsu_fe route 5 in the release run | 45ad3a5; ecfb5b2 |
| current density | DC limits of the technology LEF | rsu_fe 9.07%, rsu_chip 26.20% of the limit at most (route 11; route 10: 9.07% and 28.77%) | `make check-current`, rsu_chip route 11 | 45ad3a5 |
| skew 0.6 ns, insertion 3.5 ns | per domain, SRAM pins included | flat, slow: insertion adc_clk 3.708 ns, core_clk 4.141 ns, host_clk 3.391 ns, skew 0.510, 1.014 and 0.383 ns in func, scan_clk 4.141 ns and 1.014 ns in shift (miss: insertion for adc_clk and core_clk, skew for core_clk and scan_clk, after five attempts); fast: both modes pass (skew 0.404 ns at most); route 10: adc_clk 3.753 ns and 0.675 ns, core_clk 4.169 ns and 1.016 ns | `make check-clocks`, rsu_chip route 11 | 45ad3a5 |
| hold buffers | under 8% of cell area | rsu_fe 2.43%, rsu_chip 2.23% (route 10: 2.03%) | `make check-hold`, rsu_chip route 11 | 45ad3a5 |
| idle power | at most 15% of full load | 11.09%: idle 4.937 mW, full load 44.522 mW (clock trees 76% of idle and 52% of load), one burst period of the sustained workload, typical parasitics of sign-off; route 10 gave 11.05%, route 3 16.26% | `make check-power`, rsu_chip route 11 (`make signoff`) | 45ad3a5 |
| scan | four chains on host pads | four chains flushed on the routed netlist (10,318 flip-flops), rsu_fe's chain on its routed netlist (1,401) | `tests/scan_shift/run.sh`, rsu_chip route 11 (`make signoff`) | 45ad3a5 |
| signal and supply layers | Metal1 to Metal5, grid on TopMetal1/2 | rsu_fe routed within them; rsu_chip no routed signal wire above Metal5 in 42,234 nets (own check; sign-off's item also counts the bond pads and stays open as a tool row) | `make check-signal-layers`, rsu_chip route 11 | 45ad3a5 |
| antenna, kit's deck with diffusion counted per layer | no gate over the kit's ratios | no gate over the ratio on route 11 (pass); route 10: 8 gate polygons at 234.4 on one top net; route 9: 20, worst 266.2 | `make check-antenna-strict` (route 11 by hand with the recipe's target while the sign-off ran), rsu_chip route 11 | 45ad3a5 |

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
| `make views`, `make views-only` | hand-off views of both levels into `build/views` (doc/integration.rst, Hand-off views); `views-only` reads the final databases as they stand |
| `make fe-fill` | the block's own metal fill on its final layout |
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
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | run table, run records and layout pictures |
