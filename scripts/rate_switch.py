#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as cases
import netlist as nl
import sdf_arcs

DEFAULT_NETLIST = "build/flow/results/asap7/rca/base/1_2_yosys.v"
LINKS = 8
SEED = 2024
SIM_SECONDS = 6 * 3600


def check(name, value, limit, passed):
    print(f"CHECK {name} {value} {limit} {'pass' if passed else 'FAIL'}")
    return passed


def stop(run, message):
    print(f"rate: {message}")
    check(f"rate_{run}", 0, 1, False)
    sys.exit(1)


def port_clock(path):
    """Net at the clock pin of the desc_tready register in a prepared netlist, or None."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*\w+\s+\\u_ingress[./]desc_tready\S*\s+\((.*?)\)\s*;", text, re.S | re.M)
    pins = dict(nl.PIN.findall(match.group(1))) if match else {}
    return nl.normal(pins["CLK"]) if "CLK" in pins else None


# CASE
def build_case(work, round_trips, burst):
    case = cases.Case("rate_switch", SEED)
    links = cases.make_links(case, LINKS)
    case.config_global(3)

    # Commands opened before a switch and finished after it carry seen bytes across the switch.
    def open_commands():
        commands = [link.new_command(cases.NVME_WRITE if link.index % 2 else cases.NVME_READ, 8192)
                    for link in links]
        for command in commands:
            command.link.capsule(command)
        return commands

    def close_commands(commands):
        for command in commands:
            if command.nvme_opcode == cases.NVME_READ:
                command.link.write_message(command, 0, command.length)
            else:
                first, _ = command.link.read_request(command.address, command.key, command.length)
                command.link.read_responses(first, command.length)
            command.link.response(command.cid)

    cases.Workload(case, links).run(burst, active=LINKS)
    for _ in range(round_trips):
        for half in (1, 0):
            pending = open_commands()
            case.drain(8)
            case.op(cases.OP_RATE, half)
            case.readback_pairs(range(LINKS))
            case.readback_counters()
            close_commands(pending)
            cases.Workload(case, links).run(burst, active=LINKS)
    case.readback_counters()
    records = case.build(work)
    if any(alternative is not None for _, alternative, _ in records):
        raise SystemExit("rate: the generated case has a record with two outcomes")
    completions = sum(1 for record, _, _ in records if record.value >> 124 == 2)
    readbacks = sum(1 for record, _, _ in records if record.value >> 124 == 5)
    return len(records), len(case.items), completions, readbacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--odb", default="", help="placed or routed database, whose netlist and SDF are written")
    parser.add_argument("--spef", default="", help="parasitics of --odb; without it they are estimated from placement")
    parser.add_argument("--sdf", default="", help="delays to take, or 'written' for the SDF written from --odb")
    parser.add_argument("--corner", default="SS", choices=("SS", "FF"), help="corner of the written SDF")
    parser.add_argument("--period-scale", type=float, default=1.0, help="stretches every clock of the run")
    parser.add_argument("--pulse-only", action="store_true", help="switches with the link idle, no descriptors")
    parser.add_argument("--start", default="random", choices=("random", "x"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "rate"))
    parser.add_argument("--round-trips", type=int, default=20)
    parser.add_argument("--burst", type=int, default=1000)
    parser.add_argument("--fault", default="", choices=("", "mux"))
    arguments = parser.parse_args()
    run = ("sdf_" + arguments.corner if arguments.sdf else "zero") + ("_x" if arguments.start == "x" else "") + \
        ("_relaxed" if arguments.period_scale != 1.0 else "") + ("_pulses" if arguments.pulse_only else "") + \
        ("_" + arguments.fault if arguments.fault else "")
    work = os.path.abspath(os.path.join(arguments.work, run))
    os.makedirs(work, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(run, f"{tool} is not on PATH")

    # NETLIST AND DELAYS
    if arguments.odb:
        odb = arguments.odb if os.path.isabs(arguments.odb) else os.path.join(ROOT, arguments.odb)
        if not os.path.isfile(odb):
            stop(run, f"no database at {odb}")
        if arguments.sdf == "written":
            # Netlist, SDF and arc edges from one session with the corner's libraries.
            base = os.path.join(work, "database")
            environment = dict(os.environ, RATE_CORNER=arguments.corner, RATE_OUT=base, RATE_ODB=odb,
                               RATE_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "")
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                                     os.path.join(ROOT, "scripts", "rate_delays.tcl")],
                                    capture_output=True, text=True, env=environment)
            for line in result.stdout.splitlines():
                if line.startswith("delays:"):
                    print(line)
            if result.returncode != 0 or not os.path.isfile(base + ".sdf"):
                print(result.stdout[-2000:] + result.stderr[-2000:])
                stop(run, f"openroad could not write the delays of {odb}")
            source = base + ".v"
            arguments.sdf = base + ".sdf"
        else:
            source = os.path.join(work, "database.v")
            nl.write_views(odb, source)
        print(f"rate: netlist written from {arguments.odb}" +
              (f", delays at {arguments.corner} with "
               f"{'parasitics from ' + arguments.spef if arguments.spef else 'parasitics estimated from placement'}"
               if arguments.sdf else ""))
    else:
        source = arguments.netlist or DEFAULT_NETLIST
        source = source if os.path.isabs(source) else os.path.join(ROOT, source)
        if arguments.sdf == "written":
            stop(run, "--sdf written needs --odb")
    if not os.path.isfile(source):
        stop(run, f"no netlist at {source}; give RATE_NETLIST= or RATE_ODB=")
    sdf = None
    if arguments.sdf:
        edges_file = os.path.splitext(arguments.sdf)[0] + ".arcs"
        for path in (arguments.sdf, edges_file):
            if not os.path.isfile(path):
                stop(run, f"no {path}")
        sdf = sdf_arcs.Sdf(arguments.sdf)
        if not sdf.arcs:
            stop(run, f"no delays read from {arguments.sdf}")
        edges = sdf_arcs.read_edges(edges_file)

    if arguments.fault == "mux":
        # Both gate enables follow rate_sel straight away, so a switch cuts a pulse short.
        with open(source) as handle:
            text = handle.read()
        copy = os.path.join(work, "faulty.v")
        planted, count = re.subn(r"(ICGx\w+\s+\\u_clock\.u_gate_([ab])\.u_cell\s*\([^;]*?\.ENA\()([^)]*)(\))",
                                 lambda m: m.group(1) + ("rate_sel" if m.group(2) == "b" else "~rate_sel") + m.group(4),
                                 text)
        if count != 2:
            stop(run, f"the mux fault found {count} of the two source gates")
        with open(copy, "w") as handle:
            handle.write(planted)
        source = copy
        print("rate: fault planted, the source gates follow rate_sel without the synchronizers")

    records, items, completions, readbacks = build_case(work, arguments.round_trips, arguments.burst)
    print(f"rate: {items} case items, {records} records, {completions} completions, {readbacks} readbacks, "
          f"{2 * arguments.round_trips} switches")

    # Four-state pessimism can keep a register unknown through its reset, so
    # the run starts every flop at a random value; the all-X start is the
    # reset check's own.
    prepared = os.path.join(work, "netlist.v")
    seed = SEED if arguments.start == "random" else None
    output_delays, input_delays = {}, {}
    if sdf is not None:
        # The core root's arcs depend on its other inputs' state (scan_clk among them), so it gets its
        # conditional entries, and every other cell its default ones.
        parsed = nl.Netlist(source)
        root = [name for name in parsed.instances if re.search(r"u_clock[./]u_root$", name)]
        output_delays, input_delays, counts = sdf_arcs.delays(sdf, edges, parsed, set(root))
        print(f"rate: {counts['arcs']} cell arcs moved to their inputs ({counts['non_unate']} non-unate at their larger "
              f"delay, {counts['multi_output']} inputs with arcs to two outputs, {counts['conditional_arcs']} arcs with "
              f"conditional entries at their default), {counts['wires']} wire delays at the sink pins, "
              f"{sum(len(pins) for pins in output_delays.values())} register and macro outputs, "
              f"{counts['no_arcs']} logic cells without an arc")
    netlist, count = nl.prepare(source, prepared, output_delays, seed, input_delays, "1ns/1fs")
    root_pin = f"dut.{nl.root_pin(netlist)}"
    if sdf is not None:
        for name in root:
            arcs, net = sdf_arcs.conditional_model(prepared, sdf, name)
            root_pin = f"dut.{nl.escaped(net)}"
            print(f"rate: {name} takes its {arcs} arcs by state, pulses measured on its net {net}")
    parser_clock = port_clock(prepared)
    if parser_clock is None:
        stop(run, f"no clock pin of the desc_tready register in {prepared}")
    print(f"rate: descriptors driven and desc_tready sampled on {parser_clock}")
    print(f"rate: {len(netlist.instances)} cells, start state "
          f"{'random (seed ' + str(SEED) + ')' if seed is not None else 'unknown (all X)'}")
    watchdog = (200000.0 + 6.0 * items * 1.28) * arguments.period_scale
    with open(os.path.join(work, "paths.vh"), "w") as handle:
        handle.write(f"`define CORE_ROOT {root_pin} \n"
                     f"`define PARSER_CLOCK dut.{nl.escaped(parser_clock)}\n"
                     f"`define RUN_NAME \"{run}\"\n"
                     f"`define DESC_FILE \"{os.path.join(work, 'rate_switch.desc.hex')}\"\n"
                     f"`define REC_FILE \"{os.path.join(work, 'rate_switch.rec.hex')}\"\n"
                     f"`define RECORDS {0 if arguments.pulse_only else records}\n"
                     f"`define SWITCHES {2 * arguments.round_trips}\n"
                     f"`define PERIOD_SCALE {arguments.period_scale}\n"
                     + ("`define PULSE_ONLY\n" if arguments.pulse_only else "") +
                     f"`define WATCHDOG_NS {watchdog:.1f}\n")
    command = ["iverilog", "-g2012", "-o", os.path.join(work, "rate.vvp"), "-s", "rate_switch_tb", "-I", work,
               os.path.join(ROOT, "scripts", "rate_switch_tb.sv"), prepared] + nl.macro_models(ROOT) + nl.kit_models()
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print("\n".join(line for line in result.stderr.splitlines() if "Timing checks" not in line)[-3000:])
        stop(run, "iverilog failed")
    # The log is written as the run goes, for its progress lines.
    log = os.path.join(work, "rate.log")
    with open(log, "w") as handle:
        try:
            subprocess.run(["vvp", "-n", os.path.join(work, "rate.vvp")], stdout=handle, stderr=subprocess.STDOUT,
                           timeout=SIM_SECONDS, cwd=work)
        except subprocess.TimeoutExpired:
            handle.write("rate: simulation timed out\n")
    with open(log) as handle:
        output = handle.read()
    lines = output.splitlines()
    for line in lines:
        if line.startswith("CHECK ") or line.startswith("rate:"):
            print(line)
    checks = [line for line in lines if line.startswith("CHECK ")]
    passed = len(checks) == 5 and "RATE DONE" in output and not any(line.endswith("FAIL") for line in checks)
    check(f"rate_{run}", 1 if passed else 0, 1, passed)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
