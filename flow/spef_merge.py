"""Merge placement estimates into an extracted SPEF for the nets it lacks.

    python3 spef_merge.py BASE.spef ESTIMATE.spef NETS.txt OUT.spef

BASE is the extraction of the routed database, ESTIMATE a SPEF that OpenROAD
wrote from placement estimates of the present database, and NETS the present
database's signal nets, one a line: the net's name, then its pins as INST:PIN
or PORT. A net of two or more pins that BASE lacks, or whose pins differ from
BASE's, takes its section from ESTIMATE: OUT is BASE without the sections of
those nets, followed by their sections from ESTIMATE, converted to BASE's
units. Both files may use a name map. Such a net that ESTIMATE lacks is an
error, and so is a unit that this script does not know.
"""
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    sys.exit(f"spef_merge: {message}")


def unescape(name):
    return name.replace("\\", "")


def read_header(path):
    """Units and name map of a SPEF, and the line where its nets start."""
    units = {}
    names = {}
    with open(path) as handle:
        in_map = False
        for number, line in enumerate(handle):
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                key, value, unit = line.split()[:3]
                if unit.upper() not in UNITS:
                    fail(f"{path}: unit {unit} unknown")
                units[key] = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET") or line.startswith("*R_NET"):
                return units, names, number
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1].strip())
                else:
                    in_map = False
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                in_map = False
    fail(f"{path}: no net section")


def net_name(token, names):
    return names.get(token, unescape(token))


def sections(path, start):
    """Yield (net, lines) for each net section of a SPEF, from line start."""
    with open(path) as handle:
        for _ in range(start):
            next(handle)
        current, lines = None, []
        for line in handle:
            if line.startswith("*D_NET") or line.startswith("*R_NET"):
                current, lines = line.split()[1], [line]
            elif current is not None:
                lines.append(line)
                if line.startswith("*END"):
                    yield current, lines
                    current, lines = None, []


def connections(lines, names):
    pins = set()
    for line in lines:
        if line.startswith("*I ") or line.startswith("*P "):
            token = line.split()[1]
            base, _, pin = token.partition(":")
            pins.add(net_name(base, names) + (":" + pin if pin else ""))
    return pins


def expand(line, names):
    """Write a line of ESTIMATE with its mapped names in full."""
    out = []
    for token in line.split():
        if token.startswith("*") and token[1:].split(":")[0].isdigit():
            base, _, pin = token.partition(":")
            token = names.get(base, base) + (":" + pin if pin else "")
        out.append(token)
    return out


def convert(lines, names, cap_scale, res_scale):
    result = []
    part = None
    for line in lines:
        fields = expand(line, names)
        if not fields:
            result.append("\n")
            continue
        head = fields[0]
        if head in ("*D_NET", "*R_NET"):
            fields[2] = f"{float(fields[2]) * cap_scale:.6g}"
            part = None
        elif head.startswith("*"):
            part = head
        elif part == "*CAP":
            fields[-1] = f"{float(fields[-1]) * cap_scale:.6g}"
        elif part == "*RES":
            fields[-1] = f"{float(fields[-1]) * res_scale:.6g}"
        result.append(" ".join(fields) + "\n")
    return result


def main():
    if len(sys.argv) != 5:
        fail("usage: spef_merge.py BASE ESTIMATE NETS OUT")
    base, estimate, nets_file, out = sys.argv[1:]
    present = {}
    for line in open(nets_file):
        fields = line.split()
        if len(fields) >= 3:
            present[unescape(fields[0])] = {unescape(pin) for pin in fields[1:]}
    base_units, base_names, base_start = read_header(base)
    est_units, est_names, est_start = read_header(estimate)
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in base_units or key not in est_units:
            fail(f"{key} missing in a header")
    cap_scale = est_units["*C_UNIT"] / base_units["*C_UNIT"]
    res_scale = est_units["*R_UNIT"] / base_units["*R_UNIT"]
    described = {}
    for token, lines in sections(base, base_start):
        described[net_name(token, base_names)] = connections(lines, base_names)
    wanted = {name for name, pins in present.items() if described.get(name) != pins}
    new = sum(1 for name in wanted if name not in described)
    # An ECO round changes a few percent of the nets. Far more means that the
    # two files name nets or pins differently, and the merge would replace
    # the extraction with estimates.
    if len(wanted) > 0.25 * len(present):
        fail(f"{len(wanted)} of {len(present)} nets differ from the extraction: names do not match")

    dropped = 0
    with open(out, "w") as handle:
        with open(base) as source:
            for number, line in enumerate(source):
                if number == base_start:
                    break
                handle.write(line)
        for token, lines in sections(base, base_start):
            if net_name(token, base_names) in wanted:
                dropped += 1
                continue
            handle.writelines(lines)
            handle.write("\n")
        added = set()
        for token, lines in sections(estimate, est_start):
            name = net_name(token, est_names)
            if name in wanted:
                handle.writelines(convert(lines, est_names, cap_scale, res_scale))
                handle.write("\n")
                added.add(name)
    missing = wanted - added
    if missing:
        fail(f"{len(missing)} listed nets have no estimate, for example {sorted(missing)[0]}")
    print(f"spef_merge: {len(added)} nets from the estimate ({new} new, {dropped} with other pins than in the extraction)")


main()
