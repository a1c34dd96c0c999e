#!/usr/bin/env python3
"""Merge a routed extraction with estimates for the nets that an ECO changed.

The ECO's timing passes read the routed database's extraction, in which a net that an earlier
pass added has no parasitics and a net whose pins changed keeps the wires of its old pins. This
script keeps every net of the extraction whose pins in the database are still the pins that the
extraction lists, and takes every other net from a placement estimate of the same database.

Inputs: the extraction (--base), the estimate written by estimate_parasitics -spef_file
(--estimate), and the database's nets with their pins, one net a line, tab-separated
(--pins: net name, its signal type, then "instance:pin" or "P:port" for each connection).

The estimate's wires are calibrated on the nets that both files hold with the same pins: for
clock nets and for the others apart, each estimated net's capacitance is scaled by the ratio of
the extracted to the estimated wire capacitance summed over those nets, and its resistance by the
ratio of the summed resistances. On build/top_s10 a leaf's input net of 66 um came out with
22.9 fF estimated against 32.0 fF extracted after its route.
"""

import argparse
import re
import sys

UNITS = {
    "C": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9},
    "R": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6},
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Return header lines, name map, other lines and the D_NET sections in order."""
    header = []
    name_map = {}
    body = []
    sections = []
    units = {}
    with open(path) as file:
        lines = file.read().split("\n")
    index = 0
    # Header up to the name map, ports or first net
    while index < len(lines) and not re.match(r"\*(NAME_MAP|PORTS|D_NET)\b", lines[index]):
        line = lines[index]
        match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            kind, value, unit = match.groups()
            if unit.upper() not in UNITS[kind]:
                sys.exit(f"spef_merge: unknown {kind} unit {unit} in {path}")
            units[kind] = float(value) * UNITS[kind][unit.upper()]
        header.append(line)
        index += 1
    if set(units) != {"C", "R"}:
        sys.exit(f"spef_merge: no C_UNIT or R_UNIT in the header of {path}")
    if index < len(lines) and lines[index].startswith("*NAME_MAP"):
        index += 1
        while index < len(lines):
            line = lines[index]
            match = re.match(r"\*(\d+)\s+(\S+)\s*$", line)
            if match:
                name_map[match.group(1)] = match.group(2)
                index += 1
            elif line.strip() == "":
                index += 1
            else:
                break
    while index < len(lines):
        line = lines[index]
        if line.startswith("*D_NET"):
            start = index
            while index < len(lines) and lines[index].strip() != "*END":
                index += 1
            if index >= len(lines):
                sys.exit(f"spef_merge: unterminated D_NET at line {start + 1} of {path}")
            sections.append(lines[start:index + 1])
        else:
            body.append(line)
        index += 1
    return header, name_map, body, sections, units


def resolve(token, name_map):
    """Full name of a reference (*12, *12:A, name:A), escaped as in the file."""
    match = re.match(r"\*(\d+)(.*)$", token)
    if match:
        if match.group(1) not in name_map:
            sys.exit(f"spef_merge: no name map entry for {token}")
        return name_map[match.group(1)] + match.group(2)
    return token


def section_net(section, name_map):
    fields = section[0].split()
    if len(fields) < 3:
        sys.exit(f"spef_merge: malformed line {section[0]!r}")
    return unescape(resolve(fields[1], name_map))


def section_pins(section, name_map):
    pins = set()
    inside = False
    for line in section[1:]:
        stripped = line.strip()
        if stripped == "*CONN":
            inside = True
            continue
        if stripped.startswith("*CAP") or stripped.startswith("*RES") or stripped == "*END":
            inside = False
            continue
        if not inside or not stripped:
            continue
        fields = stripped.split()
        if fields[0] == "*I":
            pins.add(unescape(resolve(fields[1], name_map)))
        elif fields[0] == "*P":
            pins.add("P:" + unescape(resolve(fields[1], name_map)))
        else:
            sys.exit(f"spef_merge: unparsed connection line {line!r}")
    return pins


def totals(section):
    """Summed capacitance (the D_NET figure) and resistance of a section, in its file's units."""
    cap = float(section[0].split()[2])
    res = 0.0
    part = None
    for line in section[1:]:
        stripped = line.strip()
        if stripped in ("*CONN", "*CAP", "*RES", "*END"):
            part = stripped
            continue
        if part == "*RES" and stripped:
            res += float(stripped.split()[-1])
    return cap, res


def convert(section, c_scale, r_scale):
    """Rewrite an estimate's section in the extraction's units."""
    out = []
    part = None
    for line in section:
        stripped = line.strip()
        if stripped.startswith("*D_NET"):
            fields = stripped.split()
            fields[2] = repr(float(fields[2]) * c_scale)
            out.append(" ".join(fields))
            continue
        if stripped in ("*CONN", "*CAP", "*RES", "*END"):
            part = stripped
            out.append(line)
            continue
        if part in ("*CAP", "*RES") and stripped:
            fields = stripped.split()
            scale = c_scale if part == "*CAP" else r_scale
            fields[-1] = repr(float(fields[-1]) * scale)
            out.append(" ".join(fields))
            continue
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="write the names of the estimated nets here")
    args = parser.parse_args()

    header, name_map, body, sections, base_units = read_spef(args.base)
    _, estimate_map, _, estimate_sections, estimate_units = read_spef(args.estimate)
    c_scale = estimate_units["C"] / base_units["C"]
    r_scale = estimate_units["R"] / base_units["R"]

    database = {}
    kinds = {}
    with open(args.pins) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if not fields[0]:
                continue
            if len(fields) < 2:
                sys.exit(f"spef_merge: no signal type for {fields[0]} in {args.pins}")
            database[unescape(fields[0])] = set(unescape(pin) for pin in fields[2:])
            kinds[unescape(fields[0])] = "clock" if fields[1] == "CLOCK" else "signal"

    base_pins = {}
    for section in sections:
        base_pins[section_net(section, name_map)] = section_pins(section, name_map)

    changed = set()
    for net, pins in database.items():
        if len(pins) < 2:
            continue
        if base_pins.get(net) != pins:
            changed.add(net)
    stale = [net for net in base_pins if net not in database]

    estimates = {}
    sums = {kind: [0.0, 0.0, 0.0, 0.0] for kind in ("clock", "signal")}
    base_totals = {}
    for section in sections:
        net = section_net(section, name_map)
        if net in database and net not in changed:
            base_totals[net] = totals(section)
    for section in estimate_sections:
        net = section_net(section, estimate_map)
        if net in changed:
            estimates[net] = section
        elif net in base_totals:
            cap, res = totals(section)
            entry = sums[kinds[net]]
            entry[0] += base_totals[net][0] * base_units["C"]
            entry[1] += cap * estimate_units["C"]
            entry[2] += base_totals[net][1] * base_units["R"]
            entry[3] += res * estimate_units["R"]
    missing = sorted(changed - set(estimates))
    scales = {}
    for kind, (base_cap, estimate_cap, base_res, estimate_res) in sums.items():
        if estimate_cap <= 0 or estimate_res <= 0 or base_cap <= 0 or base_res <= 0:
            sys.exit(f"spef_merge: no {kind} nets to calibrate the estimate on")
        scales[kind] = (base_cap / estimate_cap, base_res / estimate_res)
        print(f"spef_merge: {kind} nets, extracted against estimated wire capacitance "
              f"{scales[kind][0]:.3f}, resistance {scales[kind][1]:.3f}")

    with open(args.out, "w") as file:
        file.write("\n".join(header) + "\n")
        if name_map:
            file.write("*NAME_MAP\n")
            for key, name in name_map.items():
                file.write(f"*{key} {name}\n")
            file.write("\n")
        file.write("\n".join(body).strip("\n") + "\n\n")
        kept = 0
        for section in sections:
            net = section_net(section, name_map)
            if net in changed or net not in database:
                continue
            file.write("\n".join(section) + "\n\n")
            kept += 1
        for net in sorted(estimates):
            cap_ratio, res_ratio = scales[kinds[net]]
            file.write("\n".join(convert(estimates[net], c_scale * cap_ratio, r_scale * res_ratio))
                       + "\n\n")
    if args.list:
        with open(args.list, "w") as file:
            file.write("\n".join(sorted(estimates)) + "\n")
    print(f"spef_merge: {kept} nets from the extraction, {len(estimates)} estimated "
          f"(pins changed or net new), {len(stale)} extracted nets no longer in the database, "
          f"{len(missing)} changed nets without an estimate")
    for net in missing[:10]:
        print(f"spef_merge: no estimate for {net}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
