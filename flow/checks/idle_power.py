import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="idle standard-cell power against full load")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--block-netlists", nargs="+", required=True)
parser.add_argument("--block-spefs", nargs="+", required=True)
parser.add_argument("--folder", required=True, help="build folder for the simulation and the power sessions")
parser.add_argument("--idle-saif", help="activity of the idle window, instead of a simulation")
parser.add_argument("--load-saif", help="activity of the load window, instead of a simulation")
parser.add_argument("--figures", help="a log of the workload with its FIGURE lines, for the windows of given activity files")
parser.add_argument("--scope", default="power_window/bench/dut", help="the design's instance in the activity files")
parser.add_argument("--corner", default="typ")
parser.add_argument("--mode", default="func")
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()

root = os.getcwd()
checks = os.path.dirname(os.path.abspath(__file__))
folder = os.path.abspath(arguments.folder)
os.makedirs(folder, exist_ok=True)
for path in [arguments.top_netlist, arguments.top_spef, *arguments.block_netlists, *arguments.block_spefs,
             *[path for path in (arguments.idle_saif, arguments.load_saif, arguments.figures) if path]]:
    if not os.path.isfile(path):
        print(f"ERROR missing input {path}")
        sys.exit(2)
if bool(arguments.idle_saif) != bool(arguments.load_saif):
    print("ERROR give both activity files or neither")
    sys.exit(2)


def run(command, log, **options):
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    text = open(log).read()
    if done.returncode:
        print(text[-3000:])
        print(f"ERROR {command[0]} failed, see {log}")
        sys.exit(2)
    return text


# The chip bench under a module that writes SAIF over one window. Pads are
# directed stand-ins, since the kit's models drive their pad pins both ways.
# Cells are modelled from Liberty, because Verilator drops the specify
# blocks that the kit's flip-flop models need to clock at all. Yosys cannot
# read the clock gates' state tables, so they are written here.
WINDOW = """`timescale 1ns/1ps
module power_window;
  rsu_chip_tb bench();
  real from_ns;
  real to_ns;
  string path;
  initial begin
    if ($value$plusargs("power_saif=%s", path) && $value$plusargs("power_from_ns=%f", from_ns)
        && $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $finish;
    end
  end
endmodule
"""

PADS = """module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule
""" + "".join(f"module sg13g2_IOPad{kind} (inout iovdd, inout iovss, inout vdd, inout vss);\nendmodule\n"
              for kind in ("Vdd", "Vss", "IOVdd", "IOVss"))

GATES = """module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def simulate():
    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
    memories = f"{kit}/sg13g2_sram/verilog"
    bench = json.load(open("designs/rsu_chip.json"))["bench"]
    with open(f"{folder}/power_window.sv", "w") as stream:
        stream.write(WINDOW)
    with open(f"{folder}/pads.v", "w") as stream:
        stream.write(PADS)
    library = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {folder}/cells.v"], f"{folder}/cells.log")
    with open(f"{folder}/cells.v", "a") as stream:
        stream.write(GATES)
    sources = [f"{memories}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", f"{memories}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{memories}/RM_IHPSG13_2P_512x32_c2_bm_bist.v", f"{memories}/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               f"{folder}/cells.v", f"{folder}/pads.v",
               "rtl/rsu_pkg.sv", "rtl/fe_coef_pkg.sv", *arguments.block_netlists, arguments.top_netlist, *bench["files"], f"{folder}/power_window.sv"]
    program = f"{folder}/obj/Vpower_window"
    # Yosys names most cells with a leading underscore, which Verilator
    # leaves out of its traces unless told.
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(arguments.threads),
         "--timescale", "1ns/1ps", "+define+FUNCTIONAL", *sources, "--top-module", "power_window", "-Mdir", f"{folder}/obj"],
        f"{folder}/build.log")

    # windows from the workload's own figures, then one run per window
    text = run([program, "+test=workload"], f"{folder}/workload.log")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    if "BENCH PASS" not in text or not all(key in figures for key in ("idle_start_ns", "idle_end_ns", "load_start_ns", "load_end_ns")):
        print(f"ERROR the workload on the netlist did not pass or print its windows, see {folder}/workload.log")
        sys.exit(2)
    saifs = {}
    runs = {}
    for window in ("idle", "load"):
        start, end = float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"])
        saifs[window] = f"{folder}/{window}_raw.saif"
        command = [program, "+test=workload", f"+power_saif={saifs[window]}", f"+power_from_ns={start}", f"+power_to_ns={end}"]
        runs[window] = (subprocess.Popen(command, stdout=open(f"{folder}/{window}.log", "w"), stderr=subprocess.STDOUT), start, end)
    for window, (process, start, end) in runs.items():
        if process.wait() or not os.path.isfile(saifs[window]):
            print(f"ERROR the {window} window's run failed, see {folder}/{window}.log")
            sys.exit(2)
        saifs[window] = prepared(saifs[window], f"{folder}/{window}.saif", start, end)
    return saifs


# Packages follow the bench as top instances of their own, which the
# timer's reader refuses, so only the wrapper's instance is kept. Verilator
# counts transitions from $dumpvars on, but its duration and time high and
# low were seen to start at zero in one run and to be wrong in another. So
# the duration becomes the window's, and every net is taken as high half the
# time, which leaves switching and internal power to the counted transitions.
def prepared(source, target, start=None, end=None):
    text = open(source).read()
    top = arguments.scope.split("/")[0]
    tops = [found.start() for found in re.finditer(r"^ \(INSTANCE \S+", text, re.M)]
    keep = [at for at in tops if text.startswith(f" (INSTANCE {top}\n", at)]
    if not keep:
        print(f"ERROR {source} holds no instance {top}")
        sys.exit(2)
    following = [at for at in tops if at > keep[0]]
    text = text[:tops[0]] + text[keep[0]:following[0] if following else text.rindex(")")] + ")\n"
    if start is not None:
        scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
        number, unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text).groups()
        ticks = round((end - start) / (int(number) * scale[unit]))
        text = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {ticks})", text)
        text = re.sub(r"\((T[01])\s+\d+\)", lambda found: f"({found[1]} {ticks // 2})", text)
    with open(target, "w") as stream:
        stream.write(text)
    return target


POWER = """source {checks}/read_flat.tcl
read_saif -scope {scope} {saif}
set power [dict create cells 0.0 macros 0.0 pads 0.0]
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {{
  set cell [$inst liberty_cell]
  if {{$cell eq "NULL"}} {{
    continue
  }}
  set name [get_name $cell]
  set kind cells
  if {{[string match RM_* $name]}} {{
    set kind macros
  }} elseif {{[string match sg13g2_IOPad* $name]}} {{
    set kind pads
  }}
  dict set power $kind [expr {{[dict get $power $kind] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}}]
  if {{$kind eq "cells"}} {{
    foreach pin [get_pins -quiet -of_objects $inst] {{
      if {{[$pin is_pwr_gnd] || [$pin net] eq "NULL"}} {{
        continue
      }}
      incr pins
      if {{[lindex [get_property $pin activity] 2] in {{saif vcd user}}}} {{
        incr annotated
      }}
    }}
  }}
}}
puts "POWER [dict get $power cells] [dict get $power macros] [dict get $power pads] $annotated $pins"
"""


def power(window, saif):
    # drivers and loads alone from the constraints, so that no clock runs at
    # the constraint's rate where the simulation stopped or gated it
    sdc = open(f"constraints/rsu_chip_{arguments.mode}.sdc").read().replace("\\\n", " ")
    with open(f"{folder}/ports.sdc", "w") as stream:
        stream.write("".join(re.findall(r"^(?:set_driving_cell|set_load) .*\n", sdc, re.M)))
    with open(f"{folder}/{window}.tcl", "w") as stream:
        stream.write(POWER.format(checks=checks, scope=arguments.scope, saif=os.path.abspath(saif)))
    environment = dict(os.environ, CHECK_CORNER=arguments.corner, CHECK_MODE=arguments.mode, CHECK_SDC=f"{folder}/ports.sdc",
                       CHECK_TOP_NETLIST=arguments.top_netlist, CHECK_TOP_SPEF=arguments.top_spef,
                       CHECK_BLOCK_NETLISTS=" ".join(arguments.block_netlists), CHECK_BLOCK_SPEFS=" ".join(arguments.block_spefs))
    text = run(["sta", "-no_init", "-exit", "-threads", str(arguments.threads), f"{folder}/{window}.tcl"],
               f"{folder}/{window}_power.log", env=environment, cwd=root)
    found = re.search(r"^POWER (\S+) (\S+) (\S+) (\d+) (\d+)$", text, re.M)
    if not found:
        print(f"ERROR no power from {folder}/{window}_power.log")
        sys.exit(2)
    if "parasitics estimated" in text:
        print("note: parasitics estimated from placement, not extracted from routing")
    cells, macros, pads = (float(value) * 1e3 for value in found.groups()[:3])
    annotated, pins = int(found[4]), int(found[5])
    print(f"{window}: standard cells {cells:.3f} mW, memories {macros:.3f} mW, pads {pads:.3f} mW, "
          f"activity from the simulation on {annotated} of {pins} cell pins ({100 * annotated / max(pins, 1):.1f}%)")
    return cells, annotated / max(pins, 1)


if arguments.idle_saif:
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", open(arguments.figures).read(), re.M)) if arguments.figures else {}
    saifs = {}
    for window, path in (("idle", arguments.idle_saif), ("load", arguments.load_saif)):
        bounds = [float(figures[key]) for key in (f"{window}_start_ns", f"{window}_end_ns") if key in figures]
        saifs[window] = prepared(path, f"{folder}/{window}.saif", *bounds[:2]) if len(bounds) == 2 else prepared(path, f"{folder}/{window}.saif")
    print(f"activity from {saifs['idle']} and {saifs['load']}")
else:
    saifs = simulate()
    print(f"activity from the workload on the netlist, {saifs['idle']} and {saifs['load']}")
idle, idle_share = power("idle", saifs["idle"])
load, load_share = power("load", saifs["load"])
if min(idle_share, load_share) < 0.95:
    print("FAIL the simulation gives the activity of fewer than 95% of the cell pins")
    sys.exit(1)
ratio = 100 * idle / load if load > 0 else float("inf")
print(f"FIGURE idle_power_pct {ratio:.2f}")
if ratio <= arguments.limit_pct:
    print(f"PASS idle standard-cell power {ratio:.2f}% of full load, at most {arguments.limit_pct:g}%")
    sys.exit(0)
print(f"FAIL idle standard-cell power {ratio:.2f}% of full load, above {arguments.limit_pct:g}%")
sys.exit(1)
