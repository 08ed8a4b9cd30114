#!/usr/bin/env python3
"""Where the cells that the flow added to the synthesized netlist went"""

import argparse
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


class BudgetError(Exception):
    pass


def dump(source, path, environment, work):
    log = work / f"{source}.log"
    with open(log, "w") as stream:
        code = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/cell_budget.tcl")],
                              env=dict(os.environ, CELL_SOURCE=source, CELL_TABLE=str(path), **environment),
                              stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
    if code:
        raise BudgetError(f"the {source} session exited with {code}, see {log}")


def read(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[-1].startswith("# end "):
        raise BudgetError(f"{path} is incomplete")
    rows = {}
    for number, line in enumerate(lines[:-1], start=1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BudgetError(f"{path}:{number}: {len(fields)} fields")
        rows[fields[0].replace("\\", "")] = (fields[1], fields[2], float(fields[3]), fields[4], fields[5])
    if len(rows) != int(lines[-1].split()[2]):
        raise BudgetError(f"{path}: {len(rows)} instances, the end line says {lines[-1].split()[2]}")
    return rows


# Added cells by the step that made them, from the names that each step gives
def category(name, master, kind, scan_tree):
    leaf = name.rsplit("/", 1)[-1]
    if name in scan_tree:
        return "scan_en tree"
    if kind == "CORE_ANTENNACELL":
        return "antenna diodes"
    if kind.startswith("CORE_WELLTAP") or kind.startswith("ENDCAP"):
        return "tap cells"
    if leaf.startswith(("clkbuf", "clkload", "clkinv", "delaybuf", "split")) or "_clone" in leaf or "_clk" in leaf:
        return "clock tree (buffers, gate copies)"
    if leaf.startswith("hold"):
        return "hold repair"
    if leaf.startswith(("cts_skew", "grt_skew")):
        return "useful skew, tree and global route"
    if leaf.startswith("eco_skew"):
        return "useful skew delay cells (ECO)"
    if leaf.startswith("eco_clock"):
        return "clock-pin buffers (ECO)"
    if leaf.startswith(("input", "output", "scan_in_buf", "scan_out_buf")):
        return "port buffers"
    if leaf.startswith("eco_sram_out"):
        return "SRAM output buffers (ECO)"
    if "tie" in master:
        return "tie cells"
    return "electrical and setup repair"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=ROOT / "build/pet_trainer/1_synth.v", type=Path)
    parser.add_argument("--odb", default=ROOT / "build/pet_trainer/6_final.odb", type=Path)
    parser.add_argument("--work", default=ROOT / "build/cell_budget", type=Path)
    args = parser.parse_args()

    lefs = [PDK / "libs.ref/sg13g2_sram/lef" / f"{sram}.lef" for sram in SRAMS]
    tech = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    for path in [args.netlist, args.odb, tech / "sg13g2_tech.lef", tech / "sg13g2_stdcell.lef", *lefs]:
        if not Path(path).is_file():
            raise BudgetError(f"no file {path}")
    args.work.mkdir(parents=True, exist_ok=True)
    synthesized, final = args.work / "netlist.tsv", args.work / "final.tsv"
    for path in (synthesized, final):
        path.unlink(missing_ok=True)
    dump("netlist", synthesized, {"TECH_LEF": str(tech / "sg13g2_tech.lef"),
                                  "CELL_LEFS": " ".join(str(path) for path in [tech / "sg13g2_stdcell.lef", *lefs]),
                                  "NETLIST": str(args.netlist.resolve()), "DESIGN_NAME": "pet_trainer"}, args.work)
    dump("final", final, {"ODB": str(args.odb.resolve())}, args.work)
    before, after = read(synthesized), read(final)

    # Buffers and inverters fed from the scan_en port, level by level
    by_input = defaultdict(list)
    for name, (master, _, _, input_net, output_net) in after.items():
        if "_buf_" in master or "_inv_" in master:
            by_input[input_net].append((name, output_net))
    scan_tree, nets = set(), ["scan_en"]
    while nets:
        net = nets.pop()
        for name, output_net in by_input.get(net, []):
            if name not in scan_tree:
                scan_tree.add(name)
                nets.append(output_net)
    if not scan_tree:
        raise BudgetError("no buffer on the scan_en port's net")

    # Cells kept, resized and removed
    counts, areas = defaultdict(int), defaultdict(float)
    resized = 0
    for name, (master, kind, area, _, _) in after.items():
        if kind == "CORE_SPACER":
            continue
        if kind == "BLOCK":
            key = "SRAM macros"
        elif name in before:
            key = "synthesized, kept"
            if before[name][0] != master:
                resized += 1
        else:
            key = category(name, master, kind, scan_tree)
        counts[key] += 1
        areas[key] += area
    removed = [name for name in before if name not in after]
    if not counts["synthesized, kept"]:
        raise BudgetError("no synthesized instance is in the database by name")

    placed = sum(counts.values())
    print(f"synthesized netlist {args.netlist}: {len(before)} instances, "
          f"{sum(row[2] for row in before.values()):.0f} um2")
    print(f"final database {args.odb}: {placed} placed instances without fill, "
          f"{sum(areas.values()):.0f} um2")
    print(f"synthesized instances removed: {len(removed)}, kept: {counts['synthesized, kept']} "
          f"(of which resized: {resized})")
    print()
    print(f"{'instances':<36} {'count':>8} {'area um2':>11}")
    for key in sorted(counts, key=lambda key: -counts[key]):
        print(f"{key:<36} {counts[key]:8d} {areas[key]:11.0f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, subprocess.TimeoutExpired) as error:
        print(f"cell_budget: ERROR: {error}", file=sys.stderr)
        sys.exit(2)
