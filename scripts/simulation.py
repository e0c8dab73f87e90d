"""Tool runs and cell models shared by the simulation checks."""

import glob
import os
import re
import subprocess
import sys

name = os.path.basename(sys.argv[0])


def fail(message):
    print(f"{name}: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        with open(log) as out:
            print("".join(out.readlines()[-30:]).rstrip())
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# Yosys writes a model of every cell of the kit's SS Liberty, all three threshold voltages. It
# leaves out the clock gates, whose models are our own in sim/models.
def cell_models(path):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    library = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    pattern = r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(RVT|LVT|SLVT)_SS_nldm_\d+\.lib(\.gz)?$"
    libs = sorted(os.path.join(library, lib) for lib in os.listdir(library) if re.match(pattern, lib))
    if len(libs) != 15:
        fail(f"expected 15 Liberty files in {library}, found {len(libs)}")
    commands = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs)
    run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {path}"], path + ".log", 600)


# Our own models of the clock gates and macros
def own_models():
    models = sorted(glob.glob("sim/models/*.sv")) + sorted(glob.glob("tb/models/*.sv"))
    if not models:
        fail("no models in sim/models or tb/models")
    return models


# The clock tree and repair use clock gates of other sizes and threshold voltages than synthesis.
# Each one that a netlist instantiates without a model of ours gets sim/models/ICGx1_ASAP7_75t_R.sv
# under its own name, since all of them share that function and those pins.
def clock_gate_models(netlist, path):
    with open(netlist) as text:
        used = set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", text.read(), re.MULTILINE))
    modelled = {os.path.basename(model)[:-3] for model in own_models()}
    with open("sim/models/ICGx1_ASAP7_75t_R.sv") as template:
        body = template.read()
    if "module ICGx1_ASAP7_75t_R (" not in body:
        fail("sim/models/ICGx1_ASAP7_75t_R.sv does not declare ICGx1_ASAP7_75t_R")
    with open(path, "w") as out:
        out.write("// Written by scripts/simulation.py from sim/models/ICGx1_ASAP7_75t_R.sv\n")
        for cell in sorted(used - modelled):
            out.write(body.replace("ICGx1_ASAP7_75t_R", cell) + "\n")
    return path

