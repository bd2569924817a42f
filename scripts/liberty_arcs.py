#!/usr/bin/env python3
"""Forwarded-clock arcs for the timing model

Usage: liberty_arcs.py MODEL ARCS OUTPUT, where MODEL is the Liberty file that write_timing_model wrote and ARCS the
measurements of flow/views.tcl at the same corner.
"""
import re
import sys
import textwrap


def read_arcs(path):
    arcs = {"generated": [], "loads": None, "corner": None, "groups": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "corner" and len(words) == 2:
                arcs["corner"] = words[1]
            elif kind == "loads" and len(words) > 1:
                arcs["loads"] = words[1:]
            elif kind == "generated" and len(words) == 4:
                arcs["generated"].append((words[1], words[2], int(words[3])))
            elif kind in ("setup", "hold", "delay") and len(words) >= 5:
                port, related, quantity, values = words[1], words[2], words[3], words[4:]
                group = arcs["groups"].setdefault((port, related, kind), {})
                group[quantity] = [float(value) for value in values]
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if not arcs["loads"] or not arcs["corner"] or len(arcs["generated"]) != 2:
        sys.exit(f"{path}: corner, loads or generated clocks missing")
    return arcs


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def pin_span(text, name):
    match = re.search(r'\n(\s*)pin\("%s"\)\s*\{' % re.escape(name), text)
    if not match:
        sys.exit(f"the model has no pin {name}")
    return match.start() + 1, group_end(text, match.start()), match.group(1)


def table(name, values, loads, indent):
    if len(values) != len(loads):
        sys.exit(f"{name}: {len(values)} values for {len(loads)} loads")
    row = ", ".join(f"{value:.5f}" for value in values)
    axis = ", ".join(f"{load:.5f}" for load in loads)
    return (f"{indent}{name}(template_1) {{\n"
            f"{indent}  index_1(\"{axis}\");\n"
            f"{indent}  values(\"{row}\");\n"
            f"{indent}}}\n")


def timing_group(port, related, kind, quantities, loads, indent):
    inner = indent + "  "
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "delay": "rising_edge"}[kind]
    lines = [f"{indent}timing() {{\n", f'{inner}related_pin : "{related}";\n', f"{inner}timing_type : {timing_type};\n"]
    if kind == "delay":
        for name in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
            if name not in quantities:
                sys.exit(f"{port} from {related}: no {name}")
            lines.append(table(name, quantities[name], loads, inner))
    else:
        for name in ("rise_constraint", "fall_constraint"):
            if name not in quantities or len(quantities[name]) != 1:
                sys.exit(f"{port} {kind} against {related}: no single {name}")
            lines.append(f'{inner}{name}(scalar) {{\n{inner}  values("{quantities[name][0]:.5f}");\n{inner}}}\n')
    lines.append(f"{indent}}}\n")
    return "".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    model_path, arcs_path, output_path = sys.argv[1:]
    arcs = read_arcs(arcs_path)
    with open(model_path) as source:
        text = source.read()

    # Drop the model's arcs from each forwarded clock to itself. The writer gives each such port one arc from either
    # edge of its own clock, with the edges' latencies mixed between them and in an order that changes with the
    # libraries loaded, so neither arc can be used.
    removed = 0
    for port, _, _ in arcs["generated"]:
        start, end, _ = pin_span(text, port)
        body = text[start:end]
        position = 0
        while True:
            match = re.search(r"\n\s*timing\(\)\s*\{", body[position:])
            if not match:
                break
            group_start = position + match.start()
            group_stop = group_end(body, group_start)
            if f'related_pin : "{port}";' in body[group_start:group_stop]:
                body = body[:group_start] + body[group_stop:]
                removed += 1
            else:
                position = group_stop
        text = text[:start] + body + text[end:]
    print(f"removed {removed} arcs of the forwarded clocks to themselves")

    # Add the measured arcs at the end of each pin. The model's tables count the total load on the pin, its own
    # capacitance included, so each load that the session set on the port is moved by that capacitance.
    added = 0
    for (port, related, kind), quantities in sorted(arcs["groups"].items()):
        start, end, indent = pin_span(text, port)
        capacitance = re.search(r"capacitance\s*:\s*([-\d.]+)\s*;", text[start:end])
        if not capacitance:
            sys.exit(f"the model gives pin {port} no capacitance")
        loads = [float(load) + float(capacitance.group(1)) for load in arcs["loads"]]
        closing = text.rindex("}", start, end)
        line_start = text.rindex("\n", start, closing) + 1
        text = text[:line_start] + timing_group(port, related, kind, quantities, loads, indent + "  ") + \
            text[line_start:]
        added += 1
    print(f"added {added} arcs")

    # Declare the generated clocks ahead of the first pin
    match = re.search(r'\n(\s*)(pin|bus)\("', text)
    indent = match.group(1)
    clocks = "".join(f'{indent}generated_clock("{port}") {{\n{indent}  clock_pin : "{port}";\n'
                     f'{indent}  master_pin : "{master}";\n{indent}  divided_by : {division};\n{indent}}}\n'
                     for port, master, division in arcs["generated"])
    text = text[:match.start() + 1] + clocks + text[match.start() + 1:]

    # State what was added
    names = " and ".join(f"{port} ({master} divided by {division})" for port, master, division in arcs["generated"])
    summary = (f"Timing model of cmcu at the {arcs['corner']} corner, written by OpenROAD's write_timing_model in "
               f"flow/views.tcl. Generated by scripts/liberty_arcs.py from that session's measurements: the generated "
               f"clocks {names} with their arcs from the mclk pin, the setup and hold of the ADC inputs against "
               f"adc_clk, and the clock-to-output of dds_ftw against dds_clk at a 10 fF load on dds_clk, all of which "
               f"write_timing_model omits. The model's arcs from each forwarded clock to itself are removed.")
    header = "/* " + "\n   ".join(textwrap.wrap(summary, 110)) + " */\n"
    comment = 'comment : "generated by flow/views.tcl and scripts/liberty_arcs.py";'
    text = header + re.sub(r'comment\s*:\s*"[^"]*";', comment, text, count=1)
    with open(output_path, "w") as out:
        out.write(text)
    print(f"wrote {output_path}")


if __name__ == "__main__":
    main()
