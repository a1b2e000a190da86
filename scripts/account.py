#!/usr/bin/env python3
"""Cell and power account of both levels (make account).

For each level, scripts/cell_account.tcl counts the cells of the database of
every stage that the build folder holds, by class, threshold flavour and
unit. Power by group is sign-off's, from the level's last sign-off run
(build/signoff/LEVEL/report.json): its workload, its corner and the final
netlist with extracted parasitics. The tables go to build/account/LEVEL.txt
and build/account/LEVEL.tsv.

Usage: scripts/account.py [LEVEL ...]     (default: bwl_channel bwl_top)
Fails when a level has no final database, when a stage's count does not
finish, or when an output line cannot be read.
"""
import json
import os
import subprocess
import sys

STAGES = ["2_1_floorplan", "3_4_placed", "4_1_cts", "4_cts", "5_1_grt",
          "5_2_route", "5_3_eco", "6_final"]
CLASSES = ["flop", "clock_gate", "clock_buf", "hold_buf", "repair_buf", "logic", "tie"]
POWER = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
         ("combinational logic", "combinational_power_mw"), ("macros (SRAMs, and partitions at the top)", "macro_power_mw"),
         ("leakage (all groups)", "leakage_power_mw"), ("total", "power_mw")]


def count(level, stage):
    odb = f"build/flow/{level}/{stage}.odb"
    out = f"build/account/{level}/{stage}.tsv"
    env = dict(os.environ, ODB=odb, LEVEL=level, STAGE=stage, ACCOUNT=out,
               FLOW_DIR="flow", THREADS=os.environ.get("THREADS", "4"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/cell_account.tcl"],
                            env=env, capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or f"account of {level} at {stage}" not in result.stdout:
        sys.exit(f"account: {level} {stage}: the count did not finish\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    figures = {}
    with open(out) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("figure\t"):
                continue
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 3:
                sys.exit(f"account: {out}: cannot read {line!r}")
            figures[(parts[0], parts[1])] = float(parts[2])
    return figures


def main():
    levels = sys.argv[1:] or ["bwl_channel", "bwl_top"]
    for level in levels:
        if not os.path.exists(f"build/flow/{level}/6_final.odb"):
            sys.exit(f"account: {level}: no final database")
        os.makedirs(f"build/account/{level}", exist_ok=True)
        stages = [s for s in STAGES if os.path.exists(f"build/flow/{level}/{s}.odb")]
        tables = {stage: count(level, stage) for stage in stages}
        lines = [f"Cell account of {level} (scripts/cell_account.tcl); 2_1_floorplan is the synthesized",
                 "netlist with taps; placed cells are all but macros, taps and fill, as sign-off counts them", ""]
        header = f"{'class':<22}" + "".join(f"{s:>15}" for s in stages)
        lines += [header, "-" * len(header)]
        tsv = ["figure\tkey\t" + "\t".join(stages)]
        rows = [("placed cells", ("cells", "placed"))] + [(c, ("class", c)) for c in CLASSES] \
            + [("macros", ("class", "macro")), ("physical", ("class", "physical"))]
        for label, key in rows:
            values = [tables[s].get(key, 0) for s in stages]
            lines.append(f"{label:<22}" + "".join(f"{int(v):>15,}" for v in values))
            tsv.append(f"{key[0]}\t{key[1]}\t" + "\t".join(str(int(v)) for v in values))
        lines.append("")
        lines.append("cell area, um2 (final)")
        final = tables[stages[-1]]
        for c in CLASSES + ["macro", "physical"]:
            lines.append(f"  {c:<20}{final.get(('area_um2', c), 0.0):>12.1f}")
        lines.append("")
        lines.append("threshold flavour by class (final)")
        for (figure, key), value in sorted(final.items()):
            if figure == "flavour":
                lines.append(f"  {key:<28}{int(value):>8,}")
        lines.append("")
        lines.append("cells by unit and class (final)")
        for (figure, key), value in sorted(final.items()):
            if figure == "unit":
                lines.append(f"  {key:<44}{int(value):>8,}")
        report = f"build/signoff/{level}/report.json"
        lines.append("")
        if os.path.exists(report):
            with open(report) as handle:
                data = json.load(handle)
            figures = data.get("figures", {})
            missing = [name for _, name in POWER if name not in figures]
            if missing:
                sys.exit(f"account: {report} has no {', '.join(missing)}")
            lines.append(f"power by group, mW, from sign-off ({report})")
            for label, name in POWER:
                lines.append(f"  {label:<44}{float(figures[name]):>10.2f}")
                tsv.append(f"power_mw\t{name}\t{figures[name]}")
        else:
            lines.append(f"power: no sign-off run of {level} in build/signoff: not reported")
        with open(f"build/account/{level}.txt", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(f"build/account/{level}.tsv", "w") as handle:
            handle.write("\n".join(tsv) + "\n")
        print("\n".join(lines[:len(rows) + 4]))


if __name__ == "__main__":
    main()
