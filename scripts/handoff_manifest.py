#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(folder):
    run = json.loads((folder / "report.json").read_text())
    return f"signoff {run['version']} whole run {folder} ({run['verdict']})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    if subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout:
        commit += " with uncommitted changes"

    runs = {}
    for level, folder, stage in (("brr_top", arguments.top, "top"), ("brr_beam", arguments.partition, "beam")):
        runs[f"{level}.gds"] = f"make {stage}-gds, {folder}/7_eco.gds"
        runs[f"{level}.v"] = f"make {stage}-eco, {folder}/7_eco.v"
        for corner, name in CORNERS.items():
            runs[f"{level}_{corner}.spef"] = f"{signoff_run(arguments.signoff / level)}, parasitics/{name}.spef"
        for mode in ("func", "shift"):
            for corner in CORNERS:
                runs[f"{level}_{mode}_{corner}.sdc"] = f"make handoff, scripts/handoff_sdc.tcl on {folder}/7_eco.odb"
    runs["brr_top.lef"] = f"make handoff, flow/handoff_lef.tcl on {arguments.top}/7_eco.odb"
    runs["brr_beam.lef"] = f"make beam-abstract, {arguments.partition}/brr_beam.lef"
    for corner in CORNERS:
        runs[f"brr_top_{corner}.lib"] = f"make handoff, flow/abstract.tcl on {arguments.top}/7_eco.odb"
        runs[f"brr_beam_{corner}.lib"] = f"make beam-abstract, {arguments.partition}/brr_beam_{corner}.lib"
        runs[f"brr_top_port_slews_{corner}.tcl"] = f"make handoff, flow/port_slews.tcl on {arguments.top}/7_eco.odb"
        runs[f"brr_beam_port_slews_{corner}.tcl"] = (f"make beam-abstract, "
                                                     f"{arguments.partition}/brr_beam_port_slews_{corner}.tcl")
    runs["check.txt"] = "make handoff, scripts/check_handoff.py"

    present = sorted(path.name for path in arguments.folder.iterdir() if path.is_file() and path.name != "manifest.tsv")
    unknown = sorted(set(present) - set(runs))
    missing = sorted(set(runs) - set(present))
    if unknown or missing:
        print(f"manifest: unknown files {' '.join(unknown) or 'none'}, missing {' '.join(missing) or 'none'}")
        return 1
    with open(arguments.folder / "manifest.tsv", "w") as stream:
        stream.write("file\tbytes\tsha256\tcommit\trun\n")
        for name in present:
            path = arguments.folder / name
            stream.write(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{commit}\t{runs[name]}\n")
    print(f"wrote {arguments.folder / 'manifest.tsv'} with {len(present)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
