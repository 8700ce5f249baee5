#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# a whole run keeps every check; --only timing keeps these and lists the rest as not run
TIMING_CHECKS = ("corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["failed_verdict", "partial_run"])
    parser.add_argument("run", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    report = json.loads((arguments.run / "report.json").read_text())
    if report["verdict"] != "PASS" or report["not_run"]:
        print(f"{arguments.run} is no passing whole run, so its copy would show nothing")
        return 1
    copy = {key: report[key] for key in ("version", "name", "top", "verdict", "release", "not_run", "figures")}
    copy["checks"] = {name: {"status": check["status"]} for name, check in report["checks"].items()}

    if arguments.fault == "failed_verdict":
        copy["verdict"] = "FAIL"
        copy["checks"]["record"] = {"status": "fail"}
    else:
        copy["verdict"] = "PARTIAL"
        copy["not_run"] = [name for name in copy["checks"] if name not in TIMING_CHECKS]
        copy["checks"] = {name: copy["checks"][name] for name in TIMING_CHECKS if name in copy["checks"]}

    # the timing reports are the run's own, so the fault is in report.json alone
    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "report.json").write_text(json.dumps(copy, indent=1))
    timing = arguments.output / "timing"
    timing.unlink(missing_ok=True)
    timing.symlink_to((arguments.run / "timing").resolve(), target_is_directory=True)
    print(f"wrote {arguments.output}: {arguments.fault}, verdict {copy['verdict']}, {len(copy['not_run'])} checks not run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
