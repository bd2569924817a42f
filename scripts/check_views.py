#!/usr/bin/env python3
"""Liberty view against the routed database

Usage: check_views.py LIBERTY MEASURED [USED], where MEASURED was written by scripts/check_views.tcl at the view's
corner and USED by scripts/view_top.tcl with the view loaded. check_views.py --wrapper LIBERTY NETLIST writes the top
that view_top.tcl loads.
"""
import re
import sys

TOLERANCE_NS = 0.020
PORT_LOAD_PF = 0.010
GENERATED = {"adc_clk": ("mclk", 2), "dds_clk": ("mclk", 4)}
GROUPS = {
    "bb_in": "baseband inputs", "bb_out": "baseband outputs", "adc_data": "ADC inputs", "adc_valid": "ADC inputs",
    "dds_ftw": "DDS outputs", "haddr": "AHB inputs", "hwdata": "AHB inputs", "hsel": "AHB inputs",
    "hready": "AHB inputs", "hrdata": "AHB outputs", "hreadyout": "AHB outputs", "irq": "AHB outputs",
    "adc_clk": "forwarded adc_clk", "dds_clk": "forwarded dds_clk", "mclk": "mclk tree", "hclk": "hclk tree",
}


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_liberty(path):
    """{pin: [{related, type, quantities}]}, {pin: capacitance} and the generated clocks {pin: (master, division)}"""
    with open(path) as source:
        text = source.read()
    pins = {}
    capacitances = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = group_body(text, match.start())
        capacitance = re.search(r"capacitance\s*:\s*([-\d.]+)\s*;", body)
        capacitances[match.group(1)] = float(capacitance.group(1)) if capacitance else 0.0
        arcs = []
        for timing in re.finditer(r"\btiming\(\)\s*\{", body):
            group = group_body(body, timing.start())
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            quantities = {}
            for table in re.finditer(r"\b(\w+)\((\w+)\)\s*\{", group):
                table_body = group_body(group, table.start())
                values = re.search(r'values\("([^"]*)"\)', table_body)
                index = re.search(r'index_1\("([^"]*)"\)', table_body)
                if values:
                    quantities[table.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
            arcs.append({"related": related.group(1) if related else None, "type": kind.group(1) if kind else None,
                         "quantities": quantities})
        pins[match.group(1)] = arcs
    generated = {}
    for match in re.finditer(r'\bgenerated_clock\("([^"]+)"\)\s*\{', text):
        body = group_body(text, match.start())
        master = re.search(r'master_pin\s*:\s*"([^"]+)"', body)
        division = re.search(r"divided_by\s*:\s*(\d+)", body)
        generated[match.group(1)] = (master.group(1) if master else None, int(division.group(1)) if division else None)
    return pins, capacitances, generated


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= load <= high:
            return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)
    raise ValueError(f"load {load} outside the table")


def model_value(pins, capacitances, kind, port, related, edge):
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "delay": "rising_edge",
                   "min": "min_clock_tree_path", "max": "max_clock_tree_path"}[kind]
    quantity = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
    found = [arc for arc in pins.get(port, []) if arc["type"] == timing_type and
             (kind in ("min", "max") or arc["related"] == related)]
    if len(found) != 1 or quantity not in found[0]["quantities"]:
        return None
    return at_load(found[0]["quantities"][quantity], PORT_LOAD_PF + capacitances.get(port, 0.0))


def write_wrapper(liberty, netlist):
    """A top named chip with one port for each pin of the model, wired straight to it"""
    with open(liberty) as source:
        text = source.read()
    widths = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in
              re.finditer(r'type \("(\w+)"\)\s*\{[^}]*bit_from : (\d+);\s*bit_to : (\d+);', text)}
    cell = text[text.index('cell ("cmcu")'):]
    ports = []
    for match in re.finditer(r'\n    (pin|bus)\("([^"\[]+)"\)\s*\{\s*(?:bus_type : \w+;\s*)?direction : (\w+);', cell):
        kind, name, direction = match.groups()
        if name in ("VDD", "VSS"):
            continue
        if kind == "bus":
            high, low = widths[name]
            ports.append((name, f"  {direction} [{high}:{low}] {name};"))
        else:
            ports.append((name, f"  {direction} {name};"))
    with open(netlist, "w") as out:
        out.write(f"module chip ({', '.join(name for name, _ in ports)});\n")
        out.write("\n".join(declaration for _, declaration in ports) + "\n")
        out.write(f"  cmcu u_cmcu ({', '.join(f'.{name}({name})' for name, _ in ports)});\nendmodule\n")
    print(f"wrote {netlist} with {len(ports)} ports")


def read_measured(path):
    values = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "corner":
                continue
            if len(words) != 5:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            values[tuple(words[:4])] = float(words[4])
    return values


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--wrapper":
        write_wrapper(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    liberty, measured = sys.argv[1:3]
    pins, capacitances, generated = read_liberty(liberty)
    print(f"{liberty}: {len(pins)} pins")
    checks = 0
    misses = []
    seen = set()

    # Generated clocks
    for port, (master, division) in GENERATED.items():
        checks += 1
        found = generated.get(port)
        result = "pass" if found == (master, division) else "MISS"
        print(f"  generated clock {port:10s} expected {master} / {division}, model {found}  {result}")
        if result != "pass":
            misses.append(f"generated clock {port}")

    # Arcs
    print(f"  {'arc':34s} {'model':>9s} {'database':>9s} {'difference':>10s}  result (tolerance {TOLERANCE_NS} ns)")
    corner = None
    with open(measured) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "corner":
                corner = words[1]
                continue
            if len(words) != 5 or words[0] not in ("setup", "hold", "delay", "tree"):
                sys.exit(f"{measured}:{number}: cannot read '{line.strip()}'")
            kind, port, related, edge, value = words
            if kind == "tree":
                kind, related = related, None
            database = float(value)
            model = model_value(pins, capacitances, kind, port, related, edge)
            label = f"{kind} {port} {edge}" + (f" from {related}" if related else "")
            checks += 1
            seen.add(GROUPS[re.sub(r"\[\d+\]$", "", port)])
            if model is None:
                print(f"  {label:34s} {'none':>9s} {database:9.3f} {'-':>10s}  MISS (no such arc)")
                misses.append(label)
                continue
            difference = model - database
            result = "pass" if abs(difference) <= TOLERANCE_NS else "MISS"
            print(f"  {label:34s} {model:9.3f} {database:9.3f} {difference:10.3f}  {result}")
            if result != "pass":
                misses.append(label)
    if corner is None or not liberty.endswith(f"_{corner}.lib"):
        sys.exit(f"{measured} is not of the corner of {liberty}")
    # The model as the chip's timer uses it
    if len(sys.argv) == 4:
        database = read_measured(measured)
        used = read_measured(sys.argv[3])
        print(f"  {'arc in use at the chip':34s} {'chip':>9s} {'database':>9s} {'difference':>10s}  result")
        for key, value in sorted(used.items()):
            kind, port, related, edge = key
            label = f"{kind} {port} {edge} from {related}"
            checks += 1
            if key not in database:
                print(f"  {label:34s} {value:9.3f} {'none':>9s} {'-':>10s}  MISS (not measured)")
                misses.append(f"{label} in use")
                continue
            difference = value - database[key]
            result = "pass" if abs(difference) <= TOLERANCE_NS else "MISS"
            print(f"  {label:34s} {value:9.3f} {database[key]:9.3f} {difference:10.3f}  {result}")
            if result != "pass":
                misses.append(f"{label} in use")
        if not used:
            misses.append("no arc measured in use")

    missing = sorted(set(GROUPS.values()) - seen)
    if missing:
        misses.append("no arc compared for " + ", ".join(missing))
    if misses:
        print(f"VIEW CHECK FAIL at {corner}: {len(misses)} of {checks} checks missed: " + "; ".join(misses))
        sys.exit(1)
    print(f"VIEW CHECK PASS at {corner}: {checks} checks")


if __name__ == "__main__":
    main()
