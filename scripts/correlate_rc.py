#!/usr/bin/env python3
"""Global-route parasitics and slack against the slow corner's extraction, on the routed database of the same netlist"""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import re

import numpy as np

from fit_rc import ROOT, RcError, column_names, read_rc_file, read_table

SRAM_LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
FLOW_SETTINGS = [ROOT / "flow/config.mk", ROOT / "flow/backend.mk"]


def flow_setting(name):
    """Value of an exported make variable of the flow's settings"""
    found = []
    for path in FLOW_SETTINGS:
        if not path.is_file():
            raise RcError(f"no file {path}")
        found += re.findall(rf"^export {name} = (.+)$", path.read_text(), re.M)
    if len(found) != 1:
        raise RcError(f"{name} is set {len(found)} times in the flow's settings, not once")
    return found[0].split()


def slow_scale():
    words = flow_setting("RCX_CAP_SCALE")
    scales = dict(zip(words[::2], words[1::2]))
    try:
        return float(scales["slow"])
    except (KeyError, ValueError):
        raise RcError(f"RCX_CAP_SCALE gives no slow factor: {' '.join(words)}") from None


def run_sessions(sessions, work, threads, timeout):
    running = []
    for label, side, environment in sessions:
        log = work / f"{label}.log"
        command = ["openroad", "-exit", "-no_init", "-threads", str(threads),
                   str(ROOT / "scripts" / "correlate_rc.tcl")]
        print("running:", " ".join(command), f"RC_SIDE={side} (log {log})")
        stream = open(log, "w")
        process = subprocess.Popen(command, env=dict(os.environ, RC_SIDE=side, **environment),
                                   stdout=stream, stderr=subprocess.STDOUT)
        running.append((label, process, stream, log, time.time()))
    failures = []
    for side, process, stream, log, start in running:
        try:
            process.wait(timeout=max(1.0, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failures.append(f"{side} session timed out, see {log}")
        stream.close()
        if process.returncode:
            failures.append(f"{side} session exited with {process.returncode}, see {log}")
        else:
            print(f"{side} session: {time.time() - start:.0f} s")
    if failures:
        raise RcError("; ".join(failures))


def read_summary(path):
    path = Path(path)
    if not path.is_file():
        raise RcError(f"no summary {path}")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    try:
        return float(values["wns"]), values["endpoint"]
    except (KeyError, ValueError):
        raise RcError(f"{path}: no worst slack or endpoint") from None


def median(values):
    return float(np.median(values)) if len(values) else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt", required=True, type=Path, help="database after global route, guides present")
    parser.add_argument("--routed", required=True, type=Path,
                        help="detailed-routed database of the same netlist as --grt, before the ECO")
    parser.add_argument("--rc", default=ROOT / "flow/rc/layer_rc.tcl", type=Path, help="layer RC for the estimates")
    parser.add_argument("--sdc", default=ROOT / "constraints/func.sdc", type=Path)
    parser.add_argument("--platform", default=ROOT / "build/platform/ihp-sg13g2", type=Path)
    parser.add_argument("--rules", type=Path, help="OpenRCX rules (default: the platform's IHP_rcx_patterns.rules)")
    parser.add_argument("--libs", nargs="+", type=Path,
                        help="slow-corner Liberty (default: the platform's standard cells and the kit's SRAMs)")
    parser.add_argument("--work", default=ROOT / "build/rcfit/correlation", type=Path)
    parser.add_argument("--min-length", type=float, default=100.0, help="um of routed wire for a net to count")
    parser.add_argument("--min-share", type=float, default=0.1,
                        help="share of a net's routed length that puts it on a layer")
    parser.add_argument("--min-pairs", type=int, default=20, help="nets a layer needs to be judged")
    parser.add_argument("--cap-target", type=float, default=5.0, help="median capacitance error per layer, %%")
    parser.add_argument("--wns-target", type=float, default=0.2, help="WNS difference, ns")
    parser.add_argument("--threads", type=int, default=1, help="per session; two sessions run side by side")
    parser.add_argument("--timeout", type=float, default=3 * 3600, help="s")
    parser.add_argument("--reuse", action="store_true", help="read the tables of an earlier run in --work")
    parser.add_argument("--strict", action="store_true", help="exit 1 on a missed target")
    args = parser.parse_args()

    rules = args.rules or args.platform / "IHP_rcx_patterns.rules"
    libs = args.libs or ([args.platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
                         + sorted(SRAM_LIBS.glob("*_slow_1p08V_125C.lib")))
    for path in [args.grt, args.routed, args.rc, args.sdc, rules, *libs]:
        if not Path(path).is_file():
            raise RcError(f"no file {path}")
    if len(libs) < 2 and args.libs is None:
        raise RcError(f"no SRAM Liberty in {SRAM_LIBS}")
    layer_rc, via_rc, _ = read_rc_file(args.rc)
    scale = slow_scale()
    via_resistance = " ".join(flow_setting("RCX_VIA_RESISTANCE"))
    # The estimate's capacitance per um is the fitted one times the slow corner's factor
    layer_rc = {layer: dict(values, capacitance=values["capacitance"] * scale) if "capacitance" in values else values
                for layer, values in layer_rc.items()}
    args.work.mkdir(parents=True, exist_ok=True)

    # Sessions
    common = {"RC_LIBS": " ".join(str(Path(lib).resolve()) for lib in libs), "RC_SDC": str(args.sdc.resolve()),
              "RC_CAP_SCALE": f"{scale:g}"}
    labels = ("estimate", "extract")
    files = {label: (args.work / f"{label}.tsv", args.work / f"{label}.summary") for label in labels}
    sessions = [
        ("estimate", "estimate", dict(common, RC_DATABASE=str(args.grt.resolve()), RC_LAYER_RC=str(args.rc.resolve()),
                          RC_TABLE=str(files["estimate"][0]), RC_SUMMARY=str(files["estimate"][1]))),
        ("extract", "extract", dict(common, RC_DATABASE=str(args.routed.resolve()), RC_RULES=str(Path(rules).resolve()),
                                    RC_SPEF=str(args.work / "extracted.spef"), RC_VIA_RESISTANCE=via_resistance,
                                    RC_TABLE=str(files["extract"][0]), RC_SUMMARY=str(files["extract"][1]))),
    ]
    if not args.reuse:
        for table, summary in files.values():
            table.unlink(missing_ok=True)
            summary.unlink(missing_ok=True)
        run_sessions(sessions, args.work, args.threads, args.timeout)
    estimated, estimated_columns = read_table(files["estimate"][0])
    extracted, extracted_columns = read_table(files["extract"][0])
    # The layer table is the rules' nominal extraction, scaled here as the timer's SPEF is
    for row in extracted:
        for column in extracted_columns:
            if column == "cap" or column.startswith("cap:"):
                row[column] *= scale
    estimated_wns, estimated_end = read_summary(files["estimate"][1])
    extracted_wns, extracted_end = read_summary(files["extract"][1])
    layers = column_names(extracted_columns, "length")
    cuts = column_names(estimated_columns, "vias")
    if column_names(estimated_columns, "glength") != layers:
        raise RcError("the two databases have different routing layers")
    if column_names(estimated_columns, "gwire") != layers:
        raise RcError(f"{files['estimate'][0]} has no gcell-to-gcell length for every routing layer")

    # The timer's extracted capacitance must be the database's, which the layer split comes from
    mismatched = [row["net"] for row in extracted
                  if abs(row["sta_cap"] - row["cap"]) > 0.01 * row["cap"] + 1e-4]
    if mismatched:
        raise RcError(f"{len(mismatched)} nets hold other capacitance in the timer than in the extraction, "
                      f"for example {mismatched[0]}")

    # Both databases must hold the same nets, so that the two slacks are of one netlist
    estimated_nets = {row["net"] for row in estimated if row["type"] == "signal"}
    extracted_nets = {row["net"] for row in extracted if row["type"] == "signal"}
    only = sorted(extracted_nets - estimated_nets)
    if only:
        raise RcError(f"{len(only)} routed signal nets are not in the global-route database, for example {only[0]}: "
                      "not the same netlist")

    # Nets
    by_name = {row["net"]: row for row in estimated}
    long_nets = [row for row in extracted if row["type"] == "signal" and row["length"] > args.min_length]
    pairs = [(row, by_name[row["net"]]) for row in long_nets if row["net"] in by_name]
    missing = len(long_nets) - len(pairs)
    if not pairs:
        raise RcError(f"no signal net over {args.min_length:g} um is in both databases")
    unrouted = [grt for _, grt in pairs if sum(grt["glength:" + layer] for layer in layers) == 0]
    for layer in layers:
        if any(grt["glength:" + layer] > 0 for _, grt in pairs) and layer not in layer_rc:
            raise RcError(f"{args.rc} gives {layer} no RC, but the global route uses it")
    for cut in cuts:
        if any(grt["vias:" + cut] > 0 for _, grt in pairs) and cut not in via_rc:
            raise RcError(f"{args.rc} gives {cut} no resistance, but the global route uses it")

    # The timer keeps no resistance total of an estimated net, so the estimate's resistance is
    # rebuilt from the same lengths and vias with the RC file's values, in ohm.
    def modelled_resistance(grt):
        wires = sum(layer_rc[layer]["resistance"] * grt["glength:" + layer] for layer in layers if layer in layer_rc)
        vias = sum(via_rc[cut]["resistance"] * grt["vias:" + cut] for cut in cuts if cut in via_rc)
        return (wires + vias) * 1e3

    # Layer split
    # A net's estimate goes to the layers as the estimator builds it, capacitance per um times the
    # global route's length there. Its extraction goes as extracted, segment by segment. A net counts
    # on a layer that carries at least the minimum share of its routed length.
    errors = {layer: [] for layer in layers}
    net_errors, res_errors = [], []
    for ext, grt in pairs:
        net_errors.append((grt["cap"] - ext["sta_cap"]) / ext["sta_cap"])
        if ext["res"] > 0:
            res_errors.append((modelled_resistance(grt) - ext["res"]) / ext["res"])
        weights = {layer: layer_rc.get(layer, {}).get("capacitance", 0.0) * grt["glength:" + layer]
                   for layer in layers}
        total = sum(weights.values())
        for layer in layers:
            if ext["length:" + layer] < args.min_share * ext["length"] or ext["cap:" + layer] <= 0:
                continue
            estimate = grt["cap"] * weights[layer] / total if total > 0 else 0.0
            extracted_cap = ext["cap:" + layer] * ext["sta_cap"] / ext["cap"]
            errors[layer].append((estimate - extracted_cap) / extracted_cap)

    # Report
    lines = [
        f"global route {args.grt} with {args.rc}, capacitance times {scale:g}",
        f"extracted    {args.routed} with {Path(rules).name}, capacitance times {scale:g} (the slow corner as "
        "sign-off extracts it)",
        f"signal nets over {args.min_length:g} um: {len(long_nets)}, of which {len(pairs)} in both databases "
        f"({missing} not in the global-route database, {len(unrouted)} with no global route)",
        "",
        f"wire capacitance, estimated against extracted, median relative error (target {args.cap_target:g} %)",
        f"{'layer':<10} {'nets':>6} {'median':>8} {'abs med':>8} {'10 %ile':>8} {'90 %ile':>8}  result",
    ]
    misses, judged = [], 0
    for layer in layers:
        values = np.array(errors[layer]) * 100
        if not len(values):
            continue
        middle = median(values)
        spread = (median(np.abs(values)), np.percentile(values, 10), np.percentile(values, 90))
        if len(values) < args.min_pairs:
            result = f"not judged, fewer than {args.min_pairs} nets"
        elif abs(middle) <= args.cap_target:
            result = "PASS"
            judged += 1
        else:
            result = "FAIL"
            judged += 1
            misses.append(f"{layer} capacitance median error {middle:+.1f} %")
        lines.append(f"{layer:<10} {len(values):6d} {middle:+7.1f}% {spread[0]:7.1f}% {spread[1]:+7.1f}% "
                     f"{spread[2]:+7.1f}%  {result}")
    values = np.array(net_errors) * 100
    lines.append(f"{'net total':<10} {len(values):6d} {median(values):+7.1f}% {median(np.abs(values)):7.1f}% "
                 f"{np.percentile(values, 10):+7.1f}% {np.percentile(values, 90):+7.1f}%  not judged")
    values = np.array(res_errors) * 100
    if len(values):
        lines.append(f"{'net res':<10} {len(values):6d} {median(values):+7.1f}% {median(np.abs(values)):7.1f}% "
                     f"{np.percentile(values, 10):+7.1f}% {np.percentile(values, 90):+7.1f}%  not judged, "
                     "rebuilt from the global route")
    if judged == 0:
        raise RcError("no layer has enough nets to be judged\n" + "\n".join(lines))

    # Where the estimate's length lies: gcell-to-gcell wire, read from the guides, and the estimator's
    # wire from each pin to its gcell's centre (the rest of the global route's length), against the
    # routed length. Not judged; it tells a layer assignment that differs from the router's apart
    # from the estimator's pin model.
    lines += [
        "",
        "length by layer, nets above, um: global route = gcell-to-gcell wire + pin connections; routed",
        f"{'layer':<10} {'global':>10} {'gcell wire':>11} {'pin conn':>10} {'routed':>10} "
        f"{'wire/routed median':>19}",
    ]
    for layer in layers:
        total = sum(grt["glength:" + layer] for _, grt in pairs)
        wire = sum(grt["gwire:" + layer] for _, grt in pairs)
        routed = sum(ext["length:" + layer] for ext, _ in pairs)
        if total == 0 and routed == 0:
            continue
        # A guide may reach a gcell or more past the route's last gcell, so a layer's gcell wire can
        # exceed its global length a little (run W7: 92 um over 12 nets of Metal5, 1,244 mm in all).
        # Beyond 1% the guides were misread.
        if wire > total * 1.01 + 1e-3 * len(pairs):
            raise RcError(f"{layer}: gcell-to-gcell wire {wire:.0f} um exceeds the global route's {total:.0f} um "
                          "by more than 1%")
        ratios = [grt["gwire:" + layer] / ext["length:" + layer] - 1 for ext, grt in pairs
                  if ext["length:" + layer] >= args.min_share * ext["length"] and ext["length:" + layer] > 0]
        middle = f"{median(ratios) * 100:+.1f}% ({len(ratios)})" if ratios else "-"
        lines.append(f"{layer:<10} {total:10.0f} {wire:11.0f} {total - wire:10.0f} {routed:10.0f} {middle:>19}")
    pins = sum(grt["glength:" + layer] - grt["gwire:" + layer] for _, grt in pairs for layer in layers)
    lines.append(f"pin connections: {pins:.0f} um over {len(pairs)} nets")

    difference = estimated_wns - extracted_wns
    result = "PASS" if abs(difference) <= args.wns_target else "FAIL"
    if result == "FAIL":
        misses.append(f"WNS differs by {difference:+.3f} ns")
    lines += [
        "",
        f"worst setup slack, slow corner, one netlist (target {args.wns_target:g} ns)",
        f"  global route  {estimated_wns:+.3f} ns at {estimated_end}",
        f"  extracted     {extracted_wns:+.3f} ns at {extracted_end}",
        f"  difference    {difference:+.3f} ns  {result}",
    ]
    lines += [
        "",
        "MISSED: " + "; ".join(misses) if misses else "all targets met",
    ]
    report = "\n".join(lines)
    print(report)
    (args.work / "correlation.txt").write_text(report + "\n")
    return 1 if misses and args.strict else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RcError as error:
        print(f"correlate_rc: ERROR: {error}", file=sys.stderr)
        sys.exit(2)
