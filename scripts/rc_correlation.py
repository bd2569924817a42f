#!/usr/bin/env python3
"""Wire RC correlation report"""
import argparse
import csv
import os
import sys

import numpy as np

ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4"]
PLATFORM = {"Metal2": (2.53519, 0.169121), "Metal3": (1.54329, 0.182832), "Metal4": (0.631424, 0.166454),
            "Metal5": (0.684051, 0.0857431)}


def bare(name):
    return name.replace("\\", "")


def read_spef(path):
    """Ground cap, coupling cap (fF), total resistance (ohm) and unreached pins of every net"""
    nets = {}
    names = {}
    r_scale = c_scale = 1.0
    section = None
    current = None
    pins = nodes = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                parts = line.split()
                r_scale = float(parts[1]) * {"OHM": 1.0, "KOHM": 1000.0}[parts[2]]
            elif line.startswith("*C_UNIT"):
                parts = line.split()
                c_scale = float(parts[1]) * {"PF": 1000.0, "FF": 1.0}[parts[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                name = bare(names.get(name, name))
                current = nets[name] = [0.0, 0.0, 0.0, 0]
                pins, nodes = [], set()
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if nodes:
                    current[3] = sum(1 for pin in pins if pin not in nodes)
                section = current = None
            elif section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = parts[1]
            elif current is not None and section:
                parts = line.split()
                if section == "conn" and len(parts) >= 3:
                    pins.append(parts[1])
                elif section == "cap" and len(parts) == 3:
                    current[0] += float(parts[2]) * c_scale
                elif section == "cap" and len(parts) == 4:
                    current[1] += float(parts[3]) * c_scale
                elif section == "res" and len(parts) == 4:
                    current[2] += float(parts[3]) * r_scale
                    nodes.update(parts[1:3])
    return nets


def read_nets(path):
    with open(path) as table:
        return {bare(row["net"]): row for row in csv.DictReader(table, delimiter="\t")}


def read_paths(path):
    paths, stages = {}, {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rank = int(fields[1])
            if fields[0] == "path":
                slack, arrival, required, launch, capture, launch_at, capture_at = fields[2:9]
                paths[rank] = {"slack": float(slack), "arrival": float(arrival), "required": float(required),
                               "launch": float(launch_at) if launch_at not in ("-", "") else 0.0,
                               "capture": float(capture_at) if capture_at not in ("-", "") else 0.0}
            else:
                pin, direction, net, arrival = fields[2:6]
                stages.setdefault(rank, []).append((pin, direction, bare(net), float(arrival)))
    return paths, stages


def read_summary(path):
    """{(clock, corner, check): (wns, tns, failing)}"""
    rows = {}
    with open(path) as table:
        next(table)
        for line in table:
            clock, corner, check, wns, tns, failing = line.split()
            rows[clock, corner, check] = (None if wns == "none" else float(wns), float(tns), int(failing))
    return rows


def totals(summary, corner, check):
    values = [value for (clock, row_corner, row_check), value in summary.items()
              if row_corner == corner and row_check == check and value[0] is not None]
    return min(v[0] for v in values), sum(v[1] for v in values), sum(v[2] for v in values)


def split_delay(path, stages):
    """Cell and wire delay of a data path, in ns; the first stage counts from the launch clock arrival"""
    cell = wire = 0.0
    previous = path["launch"]
    for index, (_, direction, _, arrival) in enumerate(stages):
        if index and direction == "input":
            wire += arrival - previous
        else:
            cell += arrival - previous
        previous = arrival
    return cell, wire


def lengths(row, layers=ROUTING_LAYERS):
    return np.array([float(row[layer]) for layer in layers])


def fit(columns, values):
    coefficients = np.linalg.lstsq(np.column_stack(columns), values, rcond=None)[0]
    predicted = np.column_stack(columns) @ coefficients
    spread = ((values - values.mean()) ** 2).sum()
    return coefficients, 1.0 - ((values - predicted) ** 2).sum() / spread if spread else 1.0


class Report:
    def __init__(self, path):
        self.out = open(path, "w")

    def line(self, text=""):
        self.out.write(text.rstrip() + "\n")

    def table(self, header, rows, formats):
        def cell(value, format):
            if isinstance(value, float) and np.isnan(value):
                return "-"
            return format % value if isinstance(value, (int, float)) and format else str(value)

        cells = [header] + [[cell(value, format) for value, format in zip(row, formats)] for row in rows]
        widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
        for row in cells:
            self.line("  " + "  ".join(cell.rjust(width) if index else cell.ljust(width)
                                       for index, (cell, width) in enumerate(zip(row, widths))))
        self.line()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--routed", default="final")
    args = parser.parse_args()
    work = args.work

    def view(name):
        return os.path.join(work, name)

    print("reading the extracted and estimated SPEFs")
    extracted = {corner: read_spef(os.path.join(args.build, f"{args.routed}.{corner}.spef")) for corner in ("typ", "slow")}
    estimate = read_spef(view("global_platform/estimate_slow.spef"))
    fitted = read_spef(view("global_fitted/estimate_slow.spef"))
    steiner = read_spef(view("steiner_platform/estimate_slow.spef"))
    routed = read_nets(view("routed_platform/nets.tsv"))
    guides = read_nets(view("global_platform/nets.tsv"))
    paths = {name: read_paths(view(f"{name}/paths.tsv"))
             for name in ("routed_platform", "global_platform", "global_fitted", "steiner_platform")}
    summaries = {}
    for name in ("routed_platform", "global_platform", "global_scaled", "global_metal5", "global_unscaled",
                 "global_fitted", "global_bundled", "steiner_platform", "placed_platform", "placed_fitted"):
        summaries[name] = read_summary(view(f"{name}/summary.txt"))

    report = Report(args.out)
    report.line(f"CMCU wire RC correlation, written by scripts/rc_correlation.sh from the build of run {args.run} "
                f"({args.build}: {args.routed}.odb with {args.routed}.typ.spef and {args.routed}.slow.spef, 9_global_route.odb, "
                f"7_place.odb)")
    report.line()
    report.line("Units: capacitance fF, resistance ohm, length um, slack ns. The extracted values are OpenRCX's, "
                f"nominal in {args.routed}.typ.spef and")
    report.line(f"x1.11 in {args.routed}.slow.spef. Estimated values are the slow corner's unless marked. The estimates "
                "put coupling capacitance to ground,")
    report.line("and the timing counts it in full, so ground plus coupling is compared with the estimate.")
    report.line()

    # Compare the slack of every view and wire RC variant
    report.line("1. Slack of the extraction and of the estimates, all clocks (setup at slow and fast, hold at fast)")
    labels = {
        "routed_platform": f"extracted ({args.routed}.odb + SPEF)",
        "global_platform": "global route, platform setRC.tcl",
        "global_scaled": "global route, setRC.tcl x corner scale",
        "global_metal5": "global route, setRC.tcl x scale, Metal5 C fitted",
        "global_unscaled": "global route, fitted values, no corner scale",
        "global_fitted": "global route, flow/layer_rc.tcl",
        "global_bundled": "global route, layer_rc.tcl, Metal5 C of worst paths",
        "steiner_platform": "Steiner on 9_global_route, platform",
        "placed_platform": "placement (7_place), platform",
        "placed_fitted": "placement (7_place), flow/layer_rc.tcl",
    }
    rows = []
    for name, label in labels.items():
        slow_setup = totals(summaries[name], "slow", "setup")
        fast_setup = totals(summaries[name], "fast", "setup")
        fast_hold = totals(summaries[name], "fast", "hold")
        rows.append([label, *slow_setup, fast_setup[0], *fast_hold])
    report.table(["view", "slow WNS", "slow TNS", "failing", "fast WNS", "fast hold WNS", "hold TNS", "failing"],
                 rows, [None, "%.3f", "%.1f", "%d", "%.3f", "%.3f", "%.3f", "%d"])
    report.line("Setup WNS at the slow corner by clock")
    clocks = sorted({clock for clock, corner, check in summaries["routed_platform"]
                     if summaries["routed_platform"][clock, "slow", "setup"][0] is not None})
    rows = []
    for name in labels:
        rows.append([labels[name]] + ["%.3f/%d" % (summaries[name][clock, "slow", "setup"][0],
                                                   summaries[name][clock, "slow", "setup"][2]) for clock in clocks])
    report.table(["view"] + [f"{clock} WNS/failing" for clock in clocks], rows, [None] * (len(clocks) + 1))
    unreached = sum(1 for values in estimate.values() if values[3])
    stage = read_summary(os.path.join(args.build, "reports/9_global_route_slack.txt"))
    reloaded = summaries["global_platform"]
    report.line(f"The reloaded 9_global_route.odb leaves {sum(v[3] for v in estimate.values())} pins on "
                f"{unreached} nets without a route in the estimate (EST-0026). It reads")
    report.line("mclk at %.3f ns where the global route stage's own estimate read %.3f ns (9_global_route_slack.txt), "
                "and the missing routes" % (reloaded["mclk", "slow", "setup"][0], stage["mclk", "slow", "setup"][0]))
    report.line("are the likely cause.")
    report.line()

    # Split the change on the worst extracted paths
    report.line(f"2. The {args.paths} worst setup paths of the extraction at the slow corner, timed through the same "
                "pins on the estimates")
    report.line("   The change from the platform estimate to the extraction is split into the launch and capture "
                "clock arrivals and the data path's")
    report.line("   cell and wire delays (a later capture clock gains slack).")
    rows = []
    ext_paths, ext_stages = paths["routed_platform"]
    est_paths, est_stages = paths["global_platform"]
    fit_paths, _ = paths["global_fitted"]
    steiner_paths, _ = paths["steiner_platform"]
    for rank in range(1, args.paths + 1):
        if rank not in ext_paths or rank not in est_paths:
            rows.append([rank, "not timed"] + [""] * 10)
            continue
        ext, est = ext_paths[rank], est_paths[rank]
        ext_cell, ext_wire = split_delay(ext, ext_stages[rank])
        est_cell, est_wire = split_delay(est, est_stages[rank])
        endpoint = ext_stages[rank][-1][0]
        rows.append([rank, endpoint, ext["slack"], est["slack"],
                     fit_paths[rank]["slack"] if rank in fit_paths else float("nan"),
                     steiner_paths[rank]["slack"] if rank in steiner_paths else float("nan"),
                     ext["slack"] - est["slack"], -(ext["launch"] - est["launch"]), ext["capture"] - est["capture"],
                     -(ext_cell - est_cell), -(ext_wire - est_wire), len(ext_stages[rank]) // 2])
    report.table(["rank", "endpoint", "extracted", "estimate", "fitted", "steiner", "change", "launch", "capture",
                  "cells", "wires", "stages"], rows,
                 ["%d", None, "%.3f", "%.3f", "%.3f", "%.3f", "%.3f", "%.3f", "%.3f", "%.3f", "%.3f", "%d"])

    # List the nets of those paths
    report.line(f"3. Nets of the {args.paths} worst paths, in path order (first path that holds each)")
    report.line("   hpwl: pin box; guide: gcell centre to centre by layer M2/M3/M4/M5; routed: by layer; vias: "
                "routed V1/V2/V3/V4")
    report.line("   C est, R est: global-route estimate, platform values; C fit: with flow/layer_rc.tcl; C gnd, "
                f"C cpl, R ext: {args.routed}.slow.spef")
    rows = []
    seen = set()
    for rank in range(1, args.paths + 1):
        for pin, direction, net, _ in ext_stages.get(rank, []):
            if direction != "output" or net in seen or net not in routed:
                continue
            seen.add(net)
            row, guide = routed[net], guides.get(net)
            ext = extracted["slow"].get(net, [0.0, 0.0, 0.0, 0])
            est = estimate.get(net, [0.0, 0.0, 0.0, 0])
            rows.append([rank, net, int(row["pins"]), float(row["hpwl"]),
                         "/".join("%.0f" % value for value in lengths(guide)) if guide else "-",
                         "/".join("%.0f" % value for value in lengths(row)),
                         "/".join(row[cut] for cut in CUT_LAYERS),
                         est[0] + est[1], sum(fitted.get(net, [0.0, 0.0])[:2]), ext[0], ext[1],
                         (ext[0] + ext[1]) / (est[0] + est[1]) if est[0] + est[1] else float("nan"),
                         est[2], ext[2]])
    report.table(["path", "net", "pins", "hpwl", "guide", "routed", "vias", "C est", "C fit", "C gnd", "C cpl",
                  "ext/est", "R est", "R ext"], rows,
                 ["%d", None, "%d", "%.0f", None, None, None, "%.1f", "%.1f", "%.1f", "%.1f", "%.2f", "%.0f", "%.0f"])

    # Fit the extraction by layer
    signal = [net for net, row in routed.items() if row["type"] == "SIGNAL" and row["ndr"] == "-"
              and net in extracted["typ"] and lengths(row).sum() > 0]
    path_nets = {net for rank, stages in ext_stages.items() for _, direction, net, _ in stages
                 if direction == "output"}
    samples = [("all signal nets", signal),
               (f"nets of the {len(ext_paths)} worst paths", [net for net in signal if net in path_nets]),
               ("signal nets of 300 um or more", [net for net in signal if lengths(routed[net]).sum() >= 300]),
               ("clock nets, default rule", [net for net, row in routed.items() if row["type"] == "CLOCK"
                                            and row["ndr"] == "-" and net in extracted["typ"]
                                            and lengths(row).sum() > 0]),
               ("clock trunks, clock_trunk rule", [net for net, row in routed.items() if row["ndr"] == "clock_trunk"
                                                  and net in extracted["typ"] and lengths(row).sum() > 0])]
    report.line(f"4. Per-layer fit of the nominal extraction ({args.routed}.typ.spef) against the routed length by layer, "
                "least squares over the nets")
    report.line("   C = sum(c_layer x length) + c_pin x pins, R = sum(r_layer x length) + sum(r_via x vias)")
    rows = []
    for label, names in samples:
        routed_lengths = np.array([lengths(routed[net]) for net in names])
        vias = np.array([[float(routed[net][cut]) for cut in CUT_LAYERS] for net in names])
        pins = np.array([float(routed[net]["pins"]) for net in names])
        ground = np.array([extracted["typ"][net][0] for net in names])
        coupling = np.array([extracted["typ"][net][1] for net in names])
        resistance = np.array([extracted["typ"][net][2] for net in names])
        used = [index for index in range(len(ROUTING_LAYERS)) if routed_lengths[:, index].sum() > 0]
        used_vias = [index for index in range(len(CUT_LAYERS)) if vias[:, index].sum() > 0]
        columns = [routed_lengths[:, index] for index in used] + [pins]
        ground_fit, _ = fit(columns, ground)
        coupling_fit, _ = fit(columns, coupling)
        total_fit, total_r2 = fit(columns, ground + coupling)
        res_fit, res_r2 = fit([routed_lengths[:, index] for index in used] + [vias[:, index] for index in used_vias],
                              resistance)
        for position, index in enumerate(used):
            layer = ROUTING_LAYERS[index]
            rows.append([label if position == 0 else "", layer, routed_lengths[:, index].sum(),
                         ground_fit[position], coupling_fit[position], total_fit[position], PLATFORM[layer][1],
                         res_fit[position], PLATFORM[layer][0]])
        rows.append(["", "per pin", pins.sum(), ground_fit[-1], coupling_fit[-1], total_fit[-1], float("nan"),
                     float("nan"), float("nan")])
        for position, index in enumerate(used_vias):
            rows.append(["", CUT_LAYERS[index], vias[:, index].sum(), float("nan"), float("nan"), float("nan"),
                         float("nan"), res_fit[len(used) + position], 2.0])
        rows.append([f"  {len(names)} nets, R2 of C {total_r2:.3f}, of R {res_r2:.4f}", "", "", "", "", "", "", "",
                     ""])
    report.table(["sample", "layer", "length/count", "c ground", "c coupling", "c total", "c platform", "r",
                  "r platform"], rows,
                 [None, None, "%.0f", "%.4f", "%.4f", "%.4f", "%.4f", "%.3f", "%.3f"])
    report.line("   Per unit: c in fF/um (per pin in fF), r in ohm/um (per via in ohm). The platform's values are "
                "setRC.tcl's, nominal at every corner.")
    report.line()

    # Compare layer use and detours
    report.line("5. Length by layer over all signal nets, guides (gcell centre to centre) against routed wires")
    names = [net for net in signal if net in guides]
    routed_lengths = np.array([lengths(routed[net]) for net in names])
    guide_lengths = np.array([lengths(guides[net]) for net in names])
    hpwl = np.array([float(routed[net]["hpwl"]) for net in names])
    rows = [[layer, guide_lengths[:, index].sum(), routed_lengths[:, index].sum(),
             routed_lengths[:, index].sum() / guide_lengths[:, index].sum(),
             100.0 * routed_lengths[:, index].sum() / routed_lengths.sum()]
            for index, layer in enumerate(ROUTING_LAYERS)]
    rows.append(["all", guide_lengths.sum(), routed_lengths.sum(), routed_lengths.sum() / guide_lengths.sum(), 100.0])
    report.table(["layer", "guide", "routed", "routed/guide", "share %"], rows,
                 [None, "%.0f", "%.0f", "%.3f", "%.1f"])
    report.line("By routed net length: detours over the pin box and the guides, and the estimates against the "
                "extraction (slow)")
    total = routed_lengths.sum(axis=1)
    rows = []
    for low, high in ((0, 20), (20, 100), (100, 300), (300, 1000), (1000, 1e9), (0, 1e9)):
        mask = (total >= low) & (total < high)
        selected = [net for net, keep in zip(names, mask) if keep]

        def ratio(source, index):
            ext = sum(sum(extracted["slow"][net][i] for i in index) for net in selected)
            est = sum(sum(source[net][i] for i in index) for net in selected if net in source)
            return ext / est if est else float("nan")

        rows.append(["%d-%s" % (low, "" if high > 1e8 else "%d" % high), int(mask.sum()),
                     total[mask].sum() / hpwl[mask].sum(), total[mask].sum() / guide_lengths[mask].sum(),
                     ratio(estimate, (0, 1)), ratio(estimate, (2,)), ratio(fitted, (0, 1)), ratio(fitted, (2,)),
                     ratio(steiner, (0, 1)), ratio(steiner, (2,))])
    report.table(["length", "nets", "routed/hpwl", "routed/guide", "C ext/est", "R ext/est", "C ext/fit",
                  "R ext/fit", "C ext/steiner", "R ext/steiner"], rows,
                 [None, "%d", "%.3f", "%.3f", "%.3f", "%.3f", "%.3f", "%.3f", "%.3f", "%.3f"])

    # Fit the Steiner estimate
    report.line("6. Steiner (placement) estimate: extracted nominal C and R per um of Steiner length, the length "
                "taken from the platform estimate's")
    report.line("   capacitance over setRC.tcl's set_wire_rc value (0.173 fF/um signal, 0.145 fF/um clock)")
    rows = []
    for label, kind, ndr, unit, minimum in (("signal nets", "SIGNAL", "-", 0.173072, 0),
                                            ("signal nets of 100 um or more", "SIGNAL", "-", 0.173072, 100),
                                            ("signal nets of 300 um or more", "SIGNAL", "-", 0.173072, 300),
                                            ("clock nets, default rule", "CLOCK", "-", 0.144812, 0),
                                            ("clock trunks", "CLOCK", "clock_trunk", 0.144812, 0)):
        selected = [net for net, row in routed.items() if row["type"] == kind and row["ndr"] == ndr
                    and net in steiner and net in extracted["typ"] and lengths(row).sum() >= minimum]
        steiner_length = sum((steiner[net][0] + steiner[net][1]) / unit for net in selected)
        routed_length = sum(lengths(routed[net]).sum() for net in selected)
        rows.append([label, len(selected), steiner_length, routed_length / steiner_length,
                     sum(sum(extracted["typ"][net][:2]) for net in selected) / steiner_length,
                     sum(extracted["typ"][net][2] for net in selected) / steiner_length])
    report.table(["sample", "nets", "steiner length", "routed/steiner", "c fF/um", "r ohm/um"], rows,
                 [None, "%d", "%.0f", "%.3f", "%.4f", "%.3f"])
    report.out.close()
    print(f"report written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
