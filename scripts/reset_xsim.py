#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist as nl

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEFAULT_NETLIST = "build/flow/results/asap7/rca/base/1_2_yosys.v"
RATES = ("full", "half")
SCENARIOS = ("both", "core", "trace")
CHECKS_PER_RUN = {"both": 11, "core": 9, "trace": 7}
RUN_SECONDS = 1800


def fail(message):
    print(f"CHECK xsim_setup 0 1 FAIL")
    print(f"xsim: {message}")
    sys.exit(1)


def rtl_sources(work, fault):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    if fault != "ready":
        return files
    # desc_tready loses its reset and holds its state, so it never leaves X.
    source = os.path.join(ROOT, "rtl", "rca_ingress.sv")
    with open(source) as handle:
        text = handle.read()
    planted = text.replace("desc_tready <= 1'b0;", "desc_tready <= desc_tready;", 1)
    planted = re.sub(r"desc_tready <= !sweep_valid[^;]*;", "desc_tready <= desc_tready;", planted, count=1)
    if planted == text:
        fail("the ready fault found no desc_tready register in rca_ingress.sv")
    target = os.path.join(work, "rca_ingress.sv")
    with open(target, "w") as handle:
        handle.write(planted)
    return [target if path == source else path for path in files]


def plant_ready_fault(path):
    # The flop behind desc_tready takes its own QN as D, so it keeps the X it starts with.
    netlist = nl.Netlist(path)
    drivers = netlist.drivers()
    net = netlist.resolve("desc_tready")
    for _ in range(8):
        if net not in drivers:
            fail(f"no driver found for desc_tready ({net})")
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        if nl.SEQUENTIAL.match(cell):
            break
        inputs = [value for key, value in pins.items() if key not in nl.OUTPUT_PINS]
        if len(inputs) != 1:
            fail(f"desc_tready reaches {name} ({cell}) before a flop")
        net = netlist.resolve(inputs[0])
    else:
        fail("no flop found behind desc_tready")
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"(" + re.escape(nl.escaped(name).strip()) + r"\s*\(.*?\.D\()([^)]*?)(\))", re.S)
    planted, count = pattern.subn(lambda m: m.group(1) + nl.escaped(netlist.resolve(pins["QN"])) + m.group(3),
                                  text, count=1)
    if count != 1:
        fail(f"could not rewire the D pin of {name}")
    with open(path, "w") as handle:
        handle.write(planted)
    print(f"xsim: fault planted, {name} holds its state")


def build(arguments, work):
    os.makedirs(work, exist_ok=True)
    models = nl.kit_models()
    macros = nl.macro_models(ROOT)
    if arguments.netlist == "rtl":
        sources = rtl_sources(work, arguments.fault) + macros
        root = "dut.u_clock.u_root.Y"
        print("xsim: RTL")
    else:
        path = os.path.join(ROOT, arguments.netlist) if not os.path.isabs(arguments.netlist) else arguments.netlist
        if not os.path.isfile(path):
            fail(f"no netlist at {arguments.netlist}")
        if path.endswith(".odb"):
            written = os.path.join(work, "database.v")
            nl.write_views(path, written)
            path = written
        source = path
        if arguments.fault == "ready":
            source = os.path.join(work, "faulty.v")
            shutil.copyfile(path, source)
            plant_ready_fault(source)
        prepared = os.path.join(work, "netlist.v")
        netlist, delayed = nl.prepare(source, prepared)
        root = "dut." + nl.root_pin(netlist)
        sources = [prepared] + macros
        print(f"xsim: netlist {arguments.netlist}, {len(netlist.instances)} cells, {delayed} outputs with a clock-to-output delay")
    with open(os.path.join(work, "paths.vh"), "w") as handle:
        handle.write(f"`define CORE_ROOT {root} \n")
    command = ["iverilog", "-g2012", "-o", os.path.join(work, "xsim.vvp"), "-s", "reset_xsim_tb", "-I", work,
               os.path.join(ROOT, "scripts", "reset_xsim_tb.sv")] + sources + models
    if shutil.which("iverilog") is None:
        fail("iverilog is not on PATH")
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in result.stderr.splitlines()
                if "Timing checks are not supported" not in line and "ifnone with an edge-sensitive" not in line]
    if result.returncode != 0:
        print("\n".join(messages[-30:]))
        fail("iverilog failed")


def run(work, rate, scenario, fault):
    log = os.path.join(work, f"{rate}_{scenario}.log")
    command = ["vvp", "-n", os.path.join(work, "xsim.vvp"), f"+rate={rate}", f"+resets={scenario}"]
    # The first core reset ends at the third clean edge, two short of what the core logic needs.
    if fault == "short":
        command.append("+short_edges=3")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS, cwd=work)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"CHECK xsim_{rate}_{scenario}_finished 0 1 FAIL\nxsim: time-out after {RUN_SECONDS} s\n"
    with open(log, "w") as handle:
        handle.write(output)
    return rate, scenario, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "xsim"))
    parser.add_argument("--fault", default="", choices=("", "ready", "short"))
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    if not arguments.netlist:
        if not os.path.isfile(os.path.join(ROOT, DEFAULT_NETLIST)):
            fail(f"no netlist at {DEFAULT_NETLIST}; give NETLIST=path, or NETLIST=rtl before synthesis")
        arguments.netlist = DEFAULT_NETLIST
    work = os.path.abspath(arguments.work + ("_" + arguments.fault if arguments.fault else ""))

    build(arguments, work)

    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = [pool.submit(run, work, rate, scenario, arguments.fault) for rate in RATES for scenario in SCENARIOS]
        for future in runs:
            rate, scenario, output = future.result()
            checks = [line for line in output.splitlines() if line.startswith("CHECK ")]
            for line in checks:
                print(line)
            last = output.strip().splitlines()[-1] if output.strip() else ""
            complete = len(checks) == CHECKS_PER_RUN[scenario] and "XSIM PASS" in output
            if not complete or any(line.endswith("FAIL") for line in checks):
                failed = True
                if len(checks) != CHECKS_PER_RUN[scenario]:
                    print(f"CHECK xsim_{rate}_{scenario}_lines {len(checks)} {CHECKS_PER_RUN[scenario]} FAIL")
                print(f"xsim: {rate} {scenario} failed, last line: {last}")
    print("CHECK xsim", "0" if failed else "1", "1", "FAIL" if failed else "pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
