#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

NOC_INPUTS = ["noc_ar_valid", "noc_ar_id", "noc_ar_addr", "noc_ar_len", "noc_ar_size",
              "noc_ar_burst", "noc_r_ready"]
NOC_OUTPUTS = ["noc_ar_ready", "noc_r_valid", "noc_r_id", "noc_r_data", "noc_r_resp",
               "noc_r_last"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/qos_part.json")
parser.add_argument("--out", default="build/noc_boundary")
args = parser.parse_args()

# ELABORATE
# Macros and the clock gate are read as black boxes from the platform's Liberty.
design = json.load(open(args.design))
top = design["top"]
libs = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
liberty = [os.path.join(libs, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")]
liberty += [os.path.join(libs, macro + ".lib") for macro in design["macros"]]

os.makedirs(args.out, exist_ok=True)
netlist = os.path.join(args.out, top + ".json")
script = [f"read_liberty -lib {path}" for path in liberty]
script += [
    f"read_slang -D SYNTHESIS --top {top} " + " ".join(design["files"]),
    f"hierarchy -top {top}",
    "proc",
    "flatten",
    "opt_clean",
    f"write_json {netlist}",
]
log = open(os.path.join(args.out, "yosys.log"), "w")
result = subprocess.run(["yosys", "-p", "; ".join(script)], stdout=log, stderr=subprocess.STDOUT,
                        env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
if result.returncode != 0:
    print(f"NOC BOUNDARY FAIL: yosys exited with {result.returncode}, see {log.name}")
    sys.exit(1)

# CONNECTIONS
# Bits are numbered after yosys has merged every alias, so a bit's readers and drivers are
# all the cell pins on its net.
module = json.load(open(netlist))["modules"][top]
readers = {}
drivers = {}
for name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"][pin]
        for bit in bits:
            if isinstance(bit, int):
                table = readers if direction == "input" else drivers
                table.setdefault(bit, []).append((name, cell["type"], pin))
for name, port in module["ports"].items():
    if port["direction"] == "output":
        for bit in port["bits"]:
            if isinstance(bit, int):
                readers.setdefault(bit, []).append((name, "output port", name))

# WALK
failures = 0
for name in NOC_INPUTS + NOC_OUTPUTS:
    port = module["ports"].get(name)
    expected = "input" if name in NOC_INPUTS else "output"
    if port is None or port["direction"] != expected:
        print(f"{name:14s} FAIL: no {expected} port of that name")
        failures += 1
        continue
    wrong = []
    flops = set()
    constants = 0
    for index, bit in enumerate(port["bits"]):
        if expected == "input":
            pins = readers.get(bit, [])
            if not pins:
                wrong.append(f"[{index}] has no reader")
            for cell, kind, pin in pins:
                if kind == "$dff" and pin == "D":
                    flops.add(cell)
                else:
                    wrong.append(f"[{index}] reaches {kind} {cell} pin {pin}")
        elif not isinstance(bit, int):
            constants += 1
        else:
            pins = drivers.get(bit, [])
            if len(pins) == 1 and pins[0][1] == "$dff" and pins[0][2] == "Q":
                flops.add(pins[0][0])
            elif not pins:
                wrong.append(f"[{index}] has no driver")
            else:
                for cell, kind, pin in pins:
                    wrong.append(f"[{index}] driven by {kind} {cell} pin {pin}")
    width = len(port["bits"])
    if wrong:
        failures += 1
        print(f"{name:14s} FAIL: {len(wrong)} connections off a flop, first {wrong[0]}")
        for line in wrong[1:8]:
            print(f"{'':14s}       {line}")
    else:
        side = "D" if expected == "input" else "Q"
        note = f", {constants} constant" if constants else ""
        print(f"{name:14s} pass: {width} bits on the {side} pins of {len(flops)} $dff cells{note}")

if failures:
    print(f"NOC BOUNDARY FAIL: {failures} of {len(NOC_INPUTS + NOC_OUTPUTS)} ports")
    sys.exit(1)
print(f"NOC BOUNDARY PASS: {len(NOC_INPUTS + NOC_OUTPUTS)} ports")
