#!/usr/bin/env python3
"""Correlation of the global-route estimate with the extracted wires, from the CSV files that
scripts/correlation.tcl writes for one block (estimate and extracted, at SS and FF).

It fits each routing layer's capacitance and resistance per um to the extraction, against each
net's length on that layer as the global-route estimate counts it, reports the same fit for the
estimate from placement, and writes:
  --report  a reStructuredText section with the figures (by layer, by net length, wire delay,
            clock insertion per branch, endpoint slack differences and their percentiles)
  --rc      a Tcl file of set_layer_rc lines with the fitted values, which the flow reads after
            the platform's where a block's settings name it (flow/common/session.tcl)
The SPEF gives each net's extracted resistance. A file, a column or a net count that is missing
stops the script with an error: no figure is left out silently.

Usage: correlation.py --block NAME --dir CSV_DIR --spef SPEF --run RUN --report OUT.rst --rc OUT.tcl
"""
import argparse
import csv
import math
import re
import sys

import numpy as np

# the platform's layer RC (its setRC.tcl), against which the fit is compared, per um:
# resistance in kohm, capacitance in fF
PLATFORM = {
    "M1": (7.04175e-02, 1e-10),
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}
# the flow's wire RC per um for the estimate from placement: the platform's signal average, and
# M5's layer RC for clock wires (flow/common/session.tcl)
FLOW_SIGNAL_RC = (3.23151e-02, 1.73323e-01)
FLOW_CLOCK_RC = (1.93005e-02, 1.71593e-01)
LENGTH_BINS = [(0, 10), (10, 25), (25, 50), (50, 100), (100, 200), (200, 1e9)]
PERCENTILES = [1, 5, 50, 95, 99]


def fail(message):
    sys.exit(f"correlation.py: {message}")


def read_csv(path, key):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no row")
    if key not in rows[0]:
        fail(f"{path} has no column {key}")
    return {row[key]: row for row in rows}


def spef_resistance(path):
    """Each net's total extracted resistance in kohm (the sum of its *RES entries)."""
    names = {}
    totals = {}
    net = None
    section = None
    unit = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                fields = line.split()
                scale = {"OHM": 1e-3, "KOHM": 1.0}.get(fields[2])
                if scale is None:
                    fail(f"unknown resistance unit in {path}: {line.strip()}")
                unit = float(fields[1]) * scale
            elif line.startswith("*D_NET"):
                token = line.split()[1]
                net = names.get(token, token)
                totals[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    totals[net] += float(fields[3])
            elif line.startswith("*") and net is None and re.match(r"^\*\d+\s", line):
                token, name = line.split(None, 1)
                names[token] = name.strip().replace("\\", "")
    if unit is None or not totals:
        fail(f"{path} gives no resistance unit or no net")
    return {net: value * unit for net, value in totals.items()}


def fit(lengths, values):
    """Least squares per layer, with no layer below zero: a layer that comes out negative is
    dropped and the rest fitted again."""
    active = list(range(lengths.shape[1]))
    while True:
        coefficients, *_ = np.linalg.lstsq(lengths[:, active], values, rcond=None)
        negative = [index for index, value in zip(active, coefficients) if value < 0]
        if not negative:
            result = np.zeros(lengths.shape[1])
            result[active] = coefficients
            return result
        active = [index for index in active if index not in negative]


def percentiles(values):
    return [float(np.percentile(values, p)) for p in PERCENTILES]


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    for name in ("block", "dir", "spef", "run", "report", "rc"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--fit-dir", required=True,
                        help="the estimate's CSV files again, with the fitted RC (CORR_RC)")
    args = parser.parse_args()

    est = read_csv(f"{args.dir}/nets_estimate_ss.csv", "net")
    ext = read_csv(f"{args.dir}/nets_extracted_ss.csv", "net")
    layers = [key[2:] for key in next(iter(est.values())) if key.startswith("L_")]
    if not layers:
        fail("the estimate gives no layer lengths (run it with CORR_LAYERS)")
    used = [layer for layer in layers if layer in PLATFORM]
    resistance = spef_resistance(args.spef)

    signal, clock = [], []
    missing = 0
    for name, row in est.items():
        if name not in ext:
            missing += 1
            continue
        lengths = [float(row[f"L_{layer}"]) for layer in used]
        if sum(lengths) <= 0:
            continue
        entry = (name, lengths, float(row["wire_fF"]), float(ext[name]["wire_fF"]), resistance.get(name))
        (clock if row["clock"] == "1" else signal).append(entry)
    if len(signal) < 100:
        fail(f"only {len(signal)} signal nets with wires in both files")

    def arrays(entries):
        lengths = np.array([entry[1] for entry in entries])
        estimated = np.array([entry[2] for entry in entries])
        extracted = np.array([entry[3] for entry in entries])
        return lengths, estimated, extracted

    lengths, estimated, extracted = arrays(signal)
    cap_fit = fit(lengths, extracted)
    with_r = [entry for entry in signal if entry[4] is not None]
    if len(with_r) < 0.9 * len(signal):
        fail(f"the SPEF gives resistance for {len(with_r)} of {len(signal)} signal nets")
    r_lengths = np.array([entry[1] for entry in with_r])
    r_values = np.array([entry[4] for entry in with_r])
    res_fit = fit(r_lengths, r_values)
    flow_r = np.array([PLATFORM[layer][0] for layer in used])
    flow_c = np.array([PLATFORM[layer][1] for layer in used])
    # a layer that the block's nets hardly use keeps the platform's figure
    totals = lengths.sum(axis=0)
    for index, layer in enumerate(used):
        if totals[index] < 0.01 * totals.sum() or cap_fit[index] == 0:
            cap_fit[index] = flow_c[index]
        if totals[index] < 0.01 * totals.sum() or res_fit[index] == 0:
            res_fit[index] = flow_r[index]

    clock_ratio = None
    if clock:
        clock_lengths, clock_estimated, clock_extracted = arrays(clock)
        clock_ratio = clock_extracted.sum() / (clock_lengths @ cap_fit).sum()

    spreads = {}
    # the clock-tree stage's estimate from placement: one RC per um for signal and one for clock
    # wires (set_wire_rc), fitted as the ratio of the extracted sums to the estimated lengths
    placement = read_csv(f"{args.dir}/nets_placement_ss.csv", "net")
    wire_fit = {}
    for kind, flag, flow_rc in (("signal", "0", FLOW_SIGNAL_RC), ("clock", "1", FLOW_CLOCK_RC)):
        length_sum = cap_sum = r_length_sum = r_sum = 0.0
        count = 0
        for name, row in placement.items():
            if row["clock"] != flag or name not in ext:
                continue
            length = float(row["wire_fF"]) / flow_rc[1]
            if length <= 0:
                continue
            length_sum += length
            cap_sum += float(ext[name]["wire_fF"])
            count += 1
            if resistance.get(name) is not None:
                r_length_sum += length
                r_sum += resistance[name]
        if count < (10 if kind == "clock" else 100) or r_length_sum <= 0:
            fail(f"only {count} {kind} nets in both the placement estimate and the extraction")
        wire_fit[kind] = (r_sum / r_length_sum, cap_sum / length_sum, count, length_sum)

    out = []
    title = f"{args.block}: global-route estimate against extraction ({args.run})"
    out += [title, "~" * len(title), "",
            f".. Generated by scripts/correlation.py from {args.run}; not edited by hand.", ""]
    out += [f"Nets with wires in both the global-route estimate (5_1_global_route) and the "
            f"extraction of the detailed-routed database (5_route): {len(signal)} signal and "
            f"{len(clock)} clock; {missing} nets of the estimate are not in the extraction. "
            f"Capacitance and resistance per um of each layer are fitted by least squares to "
            f"each signal net's extracted wire capacitance and resistance, against its length "
            f"on each layer as the estimate counts it.", ""]
    rows = []
    for index, layer in enumerate(used):
        rows.append([layer, f"{totals[index]:.0f}", f"{flow_c[index]:.4f}", f"{cap_fit[index]:.4f}",
                     f"{flow_r[index] * 1e3:.1f}", f"{res_fit[index] * 1e3:.1f}"])
    out += table("Signal wires by layer", ["Layer", "Length (um)", "C platform (fF/um)",
                 "C fitted (fF/um)", "R platform (ohm/um)", "R fitted (ohm/um)"], rows)

    rows = []
    for kind in ("signal", "clock"):
        r_value, c_value, count, length_sum = wire_fit[kind]
        flow_rc = FLOW_SIGNAL_RC if kind == "signal" else FLOW_CLOCK_RC
        rows.append([kind, f"{count}", f"{length_sum:.0f}", f"{flow_rc[1]:.4f}", f"{c_value:.4f}",
                     f"{flow_rc[0] * 1e3:.1f}", f"{r_value * 1e3:.1f}"])
    out += table("Wires estimated from placement (clock-tree stage), per um",
                 ["Nets", "Count", "Estimated length (um)", "C platform (fF/um)", "C fitted (fF/um)",
                  "R platform (ohm/um)", "R fitted (ohm/um)"], rows)

    # the ratio of extracted to estimated capacitance on nets long enough to near a limit, from
    # which the slew and capacitance margins of the repairs are taken
    long_nets = lengths.sum(axis=1) >= 25
    ratio_rows = []
    placement_lengths = {}
    for name, row in placement.items():
        if row["clock"] == "0" and name in ext:
            placement_lengths[name] = float(row["wire_fF"]) / FLOW_SIGNAL_RC[1]
    placed = np.array([[length, float(ext[name]["wire_fF"])] for name, length in placement_lengths.items()
                       if length >= 25])
    for label, ratios in (
            ("clock-tree stage, platform RC", placed[:, 1] / (placed[:, 0] * FLOW_SIGNAL_RC[1])),
            ("clock-tree stage, fitted RC", placed[:, 1] / (placed[:, 0] * wire_fit["signal"][1])),
            ("global route, platform RC", extracted[long_nets] / estimated[long_nets]),
            ("global route, fitted RC", extracted[long_nets] / (lengths[long_nets] @ cap_fit))):
        values = percentiles(ratios)
        spreads[("cap", label)] = values
        ratio_rows.append([label, f"{len(ratios)}"] + [f"{value:.3f}" for value in values])

    fitted = lengths @ cap_fit
    rows = []
    for low, high in LENGTH_BINS:
        mask = (lengths.sum(axis=1) >= low) & (lengths.sum(axis=1) < high)
        if not mask.any():
            continue
        before = extracted[mask] / estimated[mask]
        after = extracted[mask] / fitted[mask]
        label = f"{low} to {high:.0f} um" if high < 1e9 else f"{low} um and over"
        rows.append([label, f"{mask.sum()}", f"{extracted[mask].sum() / estimated[mask].sum():.3f}",
                     f"{np.percentile(before, 5):.2f} to {np.percentile(before, 95):.2f}",
                     f"{extracted[mask].sum() / fitted[mask].sum():.3f}",
                     f"{np.percentile(after, 5):.2f} to {np.percentile(after, 95):.2f}"])
    out += table("Signal net capacitance by length, extracted over estimated",
                 ["Net length", "Nets", "Sum, platform RC", "5th to 95th percentile, platform RC",
                  "Sum, fitted RC", "5th to 95th percentile, fitted RC"], rows)
    if clock:
        out += [f"Clock nets: extracted wire capacitance over the estimate, {clock_extracted.sum() / clock_estimated.sum():.3f} "
                f"with the platform's RC and {clock_ratio:.3f} with the fitted signal RC (the tree's "
                f"rule of double spacing on M4 and above lowers its coupling).", ""]

    # wire delay by net length
    wires_est = read_csv(f"{args.dir}/wires_estimate_ss.csv", "pin")
    wires_ext = read_csv(f"{args.dir}/wires_extracted_ss.csv", "pin")
    net_length = {entry[0]: sum(entry[1]) for entry in signal}
    rows = []
    for low, high in LENGTH_BINS:
        pairs = [(float(row["wire_ps"]), float(wires_ext[pin]["wire_ps"]))
                 for pin, row in wires_est.items()
                 if pin in wires_ext and low <= net_length.get(row["net"], -1) < high]
        if not pairs:
            continue
        est_ps = np.array([pair[0] for pair in pairs])
        ext_ps = np.array([pair[1] for pair in pairs])
        label = f"{low} to {high:.0f} um" if high < 1e9 else f"{low} um and over"
        rows.append([label, f"{len(pairs)}", f"{est_ps.mean():.2f}", f"{ext_ps.mean():.2f}",
                     f"{np.percentile(ext_ps - est_ps, 5):+.2f} to {np.percentile(ext_ps - est_ps, 95):+.2f}"])
    out += table("Wire delay at SS by net length (loads of nets with over 1 fF of wire), platform RC",
                 ["Net length", "Loads", "Estimated mean (ps)", "Extracted mean (ps)",
                  "Extracted less estimated, 5th to 95th percentile (ps)"], rows)

    # clock insertion per branch
    rows = []
    for corner in ("ss", "ff"):
        clocks_ext = read_csv(f"{args.dir}/clocks_extracted_{corner}.csv", "pin")
        sources = [read_csv(f"{args.dir}/clocks_placement_{corner}.csv", "pin"),
                   read_csv(f"{args.dir}/clocks_estimate_{corner}.csv", "pin"),
                   read_csv(f"{args.fit_dir}/clocks_estimate_{corner}.csv", "pin")]
        branches = {}
        for pin, row in clocks_ext.items():
            if not all(pin in source for source in sources):
                continue
            parts = pin.split("/")
            branch = parts[0] if len(parts) > 2 else "the block's own level"
            if re.match(r"^[a-z_]+\[\d+\]\.", branch):
                branch = re.sub(r"\[\d+\]", "[*]", branch)
            branches.setdefault(branch, []).append(
                [float(row["arrival_ps"])] + [float(source[pin]["arrival_ps"]) for source in sources])
        for branch in sorted(branches):
            values = np.array(branches[branch])
            rows.append([corner.upper(), branch, f"{len(values)}", f"{values[:, 0].mean():.1f}"]
                        + [f"{(values[:, 0] - values[:, index]).mean():+.1f}" for index in (1, 2, 3)])
    out += table("Clock insertion per branch (clock pins grouped by their first instance level)",
                 ["Corner", "Branch", "Clock pins", "Extracted mean (ps)",
                  "Extracted less clock-tree stage's estimate (ps)",
                  "Extracted less global-route estimate, platform RC (ps)",
                  "Extracted less global-route estimate, fitted RC (ps)"], rows)

    # endpoint slack
    out += table("Signal nets of 25 um and over: extracted over estimated capacitance",
                 ["Estimate", "Nets"] + [f"{p}{'st' if p == 1 else 'th'} percentile" for p in PERCENTILES],
                 ratio_rows)
    rows = []
    for source, source_dir, source_label in (("placement", args.dir, "clock-tree stage, platform RC"),
                                             ("estimate", args.dir, "global route, platform RC"),
                                             ("fitted", args.fit_dir, "global route, fitted RC")):
      for corner, column, label in (("ss", "setup_ps", "setup at SS"), ("ff", "hold_ps", "hold at FF")):
        mode = "placement" if source == "placement" else "estimate"
        ends_est = read_csv(f"{source_dir}/ends_{mode}_{corner}.csv", "endpoint")
        ends_ext = read_csv(f"{args.dir}/ends_extracted_{corner}.csv", "endpoint")
        limit = 100.0 if column == "setup_ps" else 50.0
        for scope in ("all", "near"):
            diffs = []
            for pin, row in ends_est.items():
                if pin not in ends_ext:
                    continue
                extracted_slack = float(ends_ext[pin][column])
                if scope == "near" and extracted_slack >= limit:
                    continue
                diffs.append(float(row[column]) - extracted_slack)
            if not diffs:
                fail(f"no endpoint in both files for {label} ({scope})")
            values = percentiles(np.array(diffs))
            spreads[(source, column, scope)] = values
            name = f"{label}, all endpoints" if scope == "all" else f"{label}, extracted slack under {limit:.0f} ps"
            rows.append([source_label, name, f"{len(diffs)}"] + [f"{value:+.1f}" for value in values])
    out += table("Endpoint slack, estimated less extracted (ps)",
                 ["Estimate", "Check", "Endpoints"] + [f"{p}{'st' if p == 1 else 'th'} percentile" for p in PERCENTILES], rows)

    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")

    with open(args.rc, "w") as handle:
        handle.write(f"# generated by scripts/correlation.py from {args.run}: each routing layer's\n"
                     f"# capacitance (fF/um) and resistance (kohm/um), fitted to the extraction of\n"
                     f"# {args.block}'s detailed-routed wires against their global-route lengths\n"
                     f"# (runs/correlation.rst). Do not edit by hand.\n")
        for index, layer in enumerate(used):
            if layer == "M1":
                continue
            handle.write(f"set_layer_rc -layer {layer} -resistance {res_fit[index]:.5e} "
                         f"-capacitance {cap_fit[index]:.5e}\n")
        # the fit for the estimate from placement is reported, not written: with it, the clock-tree
        # stage's estimate put the top's tree 67 to 98 ps later than its extraction at SS, where the
        # flow's clock RC (M5's) put it 9 to 19 ps later (runs/correlation.rst)
    print(f"correlation.py: {args.block}: {len(signal)} signal nets, report {args.report}, RC {args.rc}")
    for key, values in spreads.items():
        print(f"  {' '.join(key)}: " + " ".join(f"p{p} {v:+.3g}" for p, v in zip(PERCENTILES, values)))


if __name__ == "__main__":
    main()
