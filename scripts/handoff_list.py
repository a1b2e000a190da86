#!/usr/bin/env python3
"""Manifest of a level's hand-off folder, with the run that made it."""
import datetime
import hashlib
import os
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def expected_files(design):
    files = {
        f"{design}.gds": "GDS layout with filler cells",
        f"{design}.lef": "LEF abstract",
    }
    for mode in MODES:
        for corner in CORNERS:
            files[f"{design}_{mode}_{corner}.lib"] = f"Liberty timing model, {mode} mode, {corner} corner"
    files[f"{design}.v"] = "final netlist (Verilog)"
    files[f"{design}.spef"] = "extracted parasitics (SPEF)"
    for mode in MODES:
        files[f"{design}.{mode}.sdc"] = f"SDC constraints of the {mode} mode"
    files[f"{design}.rules.rpt"] = "rule report of the final database"
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=REPOSITORY, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    for name in ("HANDOFF", "DESIGN", "OUT"):
        if not os.environ.get(name):
            sys.exit(f"manifest: {name} is not set")
    handoff = Path(os.environ["HANDOFF"])
    design = os.environ["DESIGN"]
    database = Path(os.environ["OUT"]) / "6_final.odb"
    manifest = handoff / "MANIFEST.txt"

    # A failed check leaves no manifest behind, so an old one is removed first
    if manifest.exists():
        manifest.unlink()

    expected = expected_files(design)
    missing = [name for name in expected if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    if missing:
        sys.exit(f"manifest: {len(missing)} of {len(expected)} files missing or empty in {handoff}: {', '.join(missing)}")
    if not database.is_file():
        sys.exit(f"manifest: no final database {database}")

    # Run that made the views
    commit = git("rev-parse", "--short", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += " with local changes"
    stamp = datetime.datetime.fromtimestamp(database.stat().st_mtime).astimezone()
    made = stamp.isoformat(sep=" ", timespec="seconds")

    others = sorted(path.name for path in handoff.iterdir() if path.name not in expected and path != manifest)
    width = max(len(name) for name in [*expected, *others])
    lines = [
        f"Hand-off views of {design}",
        f"Made from commit {commit}, final database 6_final.odb of {made}",
        "Written by scripts/handoff_list.py; each line gives the file, its SHA-256 and what it is",
        "",
    ]
    lines += [f"{name:<{width}}  {sha256(handoff / name)}  {description}" for name, description in expected.items()]
    lines += [f"{name:<{width}}  {sha256(handoff / name)}  not part of the hand-off set" for name in others]
    manifest.write_text("\n".join(lines) + "\n")

    extra = f", {len(others)} other" if others else ""
    print(f"manifest: {len(expected)} files{extra} for {design}, commit {commit}, 6_final.odb of {made}: {manifest}")


if __name__ == "__main__":
    main()
