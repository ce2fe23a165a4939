# diadem-rsu

diadem-rsu is the baseband receiver chip of a four-element 5.8 GHz roadside unit for electronic toll
collection (GB/T 20851 active-OBU uplink). It mixes and decimates the 10-bit IF samples of four antenna
elements, finds uplink bursts, removes their frequency offset, measures the angle of arrival, combines
the elements, demodulates FM0 FSK at 512 kbit/s, keeps a table of 256 transponders and queues frame
reports to a host over a nibble link. It is built in IHP SG13G2 at a 118 MHz core clock as an 80-pad
chip: the top `rsu_chip` with the pad ring and three SRAMs, and four copies of the hardened front end
`rsu_fe`, each with its snapshot SRAM.

![rsu_chip final layout, rsu_chip route 21](runs/rsu_chip_route_21.png)

The chip is not signed off. rsu_chip route 21, the layout of this commit's RTL and flow built by the
make targets on rsu_fe route 7, gives SIGNOFF FAIL with 27 checks passing. The routing tool row and the top's mutants
(25 of 30) stand on pending rows. The full run also failed the crossing check, because its pending
row for route 20's miss had nothing left to cover. With that row removed,
`signoff run --only crossings` passes (8 of 8 items). rsu_fe gives SIGNOFF PASS (run at a76ad3a,
the block unchanged since). Route 21 is route 20's routed database through the ECO of dd90b8c:
route 20 (821e013) had ended a scan segment on a synchronizer's first stage, which failed sign-off's
crossing check, and missed the insertion target by 15 ps (core_clk 3.515 ns). The ECO's first
functional round now trades such a segment end with the flip-flop ahead of it and takes back the
delay buffer ahead of all four front ends, and route 21 meets the clock targets at both corners and
in both modes, checked flat on the sign-off's parasitics (core_clk 2.934 to 3.416 ns with 0.482 ns
of skew at the slow corner, scan_clk 0.501 ns of skew in `shift`). The core ring keeps the kit's
recommended space beside wide TopMetal2 lines (TM2.bR), which the own check
`flow/checks/wide_space.sh` measures because the sign-off's DRC runs the kit's form of that rule,
which gives no marker between two wide lines. The picture and the table below are of route 21 (run
records rsu_chip route 20 and route 21).

The top's RTL carries eleven repairs since route 13, each with a run of the chip bench that failed
before it: a host-link `RESET` acts while a command is unanswered, so a host can always bring the
link back (`recovery`); pass 2 is decoded from its first chip (`late_search`); the front ends stop
only after the search has confirmed a stop without a declaration (`drain`); the replay figures count
to catch-up (`replay`); a `CTRL` write that clears `search_en` waits for the samples in flight, so
that a burst declared against it finishes (`search_off`, route 15); `acq` no longer takes the
rounding of a weak noise floor for coherence, and `demod` needs eight decoded bits for the flag
(`noise_floor`, route 16); `acq`'s block test turns away a steady tone whose square does not turn as
a preamble's within 361 kHz does (`interferer`), its lag product no longer wraps when the previous
square is (-32768, -32768) (`saturate`), and its block sums have the 39 bits that such squares need
(`carrier`, route 17); and the block test needs the turns of the unsquared samples to balance over
two blocks, so that a steady tone that the front end puts within 361 kHz of either FSK tone is no
longer declared like a preamble (`folded`, route 20). The ECO's first functional round can take
back a clock delay buffer ahead of front ends by a rule in the flow (`flow/rsu_chip/eco.tcl`). On
route 21 it took back the buffer ahead of all four front ends. Chains are judged from the one ahead
of the most front ends down, each buffer taken back lowers its sinks before the next is judged, and
a buffer goes only when the domain's spread without it stays within 0.55 ns (route 19 lost two in
series and missed the skew target, route 20 kept the shared one and missed the insertion target).
The same round mends a scan segment that ends on a synchronizer's first stage, which the stitch in
placement does not see when the stage samples a front end's output. No ECO patch or metal change stands beside the flow: every result comes from `make`.

Release 1.1 (the release note in doc/) is one `make signoff` from a clean checkout of commit 8f860bb
in an empty build folder, which built rsu_fe route 6 and rsu_chip route 12 with SIGNOFF OPEN at the
top and missed the clock targets. Release 1.2, which rebuilds the clock trees of both levels to the
specification's insertion budget (run records rsu_fe route 7, rsu_chip tree 1 and rsu_chip route 13
to route 21), is not tagged yet. Route 21 meets the clock targets and TM2.bR, and the release waits
for one `make signoff` from a clean checkout. Release 1.0
was rsu_chip route 7 from commit ecfb5b2. `runs/runs.rst` lists every run with its record.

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
| sign-off, rsu_fe | SIGNOFF PASS, both modes | SIGNOFF PASS, 29 checks, recorded (setup and hold as rsu_fe route 7's row) | rsu_fe route 7 | a76ad3a |
| sign-off, rsu_chip | SIGNOFF PASS, both modes | SIGNOFF FAIL, 27 checks pass (DRC with the coverage windows, LVS, antenna, IR, gatesim, equivalence, clocks); failed only crossings, on the pending row of route 20's miss, which had nothing left to cover (removed; --only crossings then passes); open: routing (tool row) and mutants (25 of 30), both on pending rows; figures recorded in runs/signoff.csv | rsu_chip route 21 | dd90b8c |
| setup at slow, 1.08 V, 125 C, 5% OCV, 3% uncertainty | WNS >= 0 | rsu_fe +0.530 ns; rsu_chip +0.4394 ns routed and extracted (route 20: +0.4651 ns) | rsu_chip route 21 | dd90b8c |
| hold at slow and fast | >= 0 | rsu_fe +0.042 ns; rsu_chip +0.0501 ns | rsu_chip route 21 | dd90b8c |
| constraints by mode, uncertainty, port budgets, drivers, loads | locked limits | sdc, constrained and exceptions pass at both levels | rsu_chip route 21 | dd90b8c |
| clock-domain crossings | every crossing through a listed scheme | every crossing passes at both levels (`--only crossings` at rsu_chip once the pending row of route 20's miss was removed; route 20 ended a scan segment on a synchronizer's first stage) | rsu_chip route 21 | dd90b8c |
| front-end output rate | <= 8 ADC cycles per output | 8 | rsu_fe bench, workload run | 4a93415 |
| replay throughput | <= 3.0 core cycles per element sample | 3.0 | rsu_chip bench, workload run | dd90b8c |
| standard cells | about 32,000 | 73,901 logic cells (4 x 10,463 + 32,049 at the top), `FIR_TAPS` = 12 | sign-off's size check, rsu_chip route 21 | dd90b8c |
| core utilization | 53% flat, at RTL freeze | 53.20%, which the check rounds to 53%, final databases (route 18: 52.61%) | `make check-utilization`, rsu_chip route 21 | dd90b8c |
| static IR drop | 3% per rail, 1.0% in rsu_fe | rsu_fe 0.031% (0.369 mV on VDD); rsu_chip 0.237% (2.84 mV on VDD) and 0.256% on VSS at the frozen die's 4 source points a rail | sign-off's ir check, rsu_chip route 21 | dd90b8c |
| current density | DC limits of the technology LEF | rsu_fe 8.92%, rsu_chip 71.61% of the limit at most (a Metal1 rail on VDD at (1465.38, 2498.58) um, under the clock pads; the worst VSS rail 37.89%) | `make check-current`, rsu_chip route 21 | dd90b8c |
| skew 0.6 ns, insertion 3.5 ns | per domain, SRAM pins included | met at both corners and in both modes: slow core_clk 2.934 to 3.416 ns (skew 0.482 ns), scan_clk 2.928 to 3.428 ns (0.501 ns) in `shift`, adc_clk 3.211 and 0.501 ns, host_clk 3.078 and 0.327 ns; fast 1.536 ns and 0.282 ns at most (route 20 missed: core_clk 3.515 ns) | `make check-clocks`, rsu_chip route 21 | dd90b8c |
| hold buffers | under 8% of cell area | rsu_fe 1.07%, rsu_chip 0.90% | `make check-hold`, rsu_chip route 21 | dd90b8c |
| idle power | at most 15% of full load | 12.02%: idle 4.947 mW, full load 41.161 mW (clock trees 75.4% of idle and 51.2% of load), one burst period of the sustained workload, typical parasitics of sign-off (route 18: 12.64%) | `make check-power`, rsu_chip route 21 | dd90b8c |
| scan | four chains on host pads | four chains flushed on the routed netlist (11,097 flip-flops), rsu_fe's chain on its routed netlist (1,401) | `tests/scan_shift/run.sh`, rsu_chip route 21 | dd90b8c |
| signal and supply layers | Metal1 to Metal5, grid on TopMetal1/2 | rsu_fe routed within them; rsu_chip no routed signal wire above Metal5 in 41,583 nets (own check; sign-off's item also counts the bond pads and stays open as a tool row) | `make check-signal-layers`, rsu_chip route 21 | dd90b8c |
| antenna, kit's deck with diffusion counted per layer | no gate over the kit's ratios | no gate over the ratio | `make check-antenna-strict`, rsu_chip route 21 | dd90b8c |
| TopMetal2 space beside wide lines (the kit's recommended TM2.bR) | 5 um beside a line of 5 um or wider over a parallel run of more than 50 um | no marker in 2,282,152 um2 of TopMetal2 (route 17's ring, 12 um rings 3 um apart: 2 markers, on a floorplan with that ring) | `make check-wide-space`, rsu_chip route 21 | dd90b8c |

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

It runs the model's self-test, the wide-line space check on test layouts that break and keep its
rule, both levels' design, bench, mutant and coverage checks (90% of lines and branches), rsu_fe
through detailed placement with its floorplan, scan and placement checks, and early sign-off on the
placed rsu_fe and on the top's synthesized netlist. Other targets:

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
| `model/` | reference model, case and coefficient generators, model self-test, operating figures |
| `tests/cases/` | generated test inputs (`tests/cases/README.rst`) |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis script, own Tcl stages and checks per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions for the sign-off |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table, run records and layout pictures |
