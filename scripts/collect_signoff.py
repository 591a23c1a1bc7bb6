"""Sign-off reports for the hand-off"""

import argparse
import datetime
import hashlib
import json
import os
import sys

# Run folder suffix, report in the run, name in the hand-off
REPORTS = [
    ("", "timing/func/FF/hold.rpt", "hold_func_FF.rpt"),
    ("", "timing/shift/FF/hold.rpt", "hold_shift_FF.rpt"),
    ("", "timing/capture/FF/hold.rpt", "hold_capture_FF.rpt"),
    ("", "ir/VDD.log", "ir_func_VDD.log"),
    ("", "ir/VSS.log", "ir_func_VSS.log"),
    ("_shift", "ir/VDD.log", "ir_shift_VDD.log"),
    ("_shift", "ir/VSS.log", "ir_shift_VSS.log"),
]


def arguments():
    parser = argparse.ArgumentParser(description="Copy the hold and IR reports of the sign-off runs into the hand-off.")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--out", default="build/handoff", help="hand-off folder")
    parser.add_argument("levels", nargs="+")
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder, level):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None, f"no sign-off run in {folder} ({path} is missing)"
    with open(path) as source:
        report = json.load(source)
    if report.get("top") != level:
        return None, f"{path} is a run of {report.get('top')}, not of {level}"

    # The report carries no date, so the run is dated by its report's file
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    run = {
        "folder": folder,
        "name": os.path.basename(os.path.normpath(folder)),
        "design": report.get("name"),
        "verdict": report.get("verdict", "unknown"),
        "date": written.strftime("%Y-%m-%d %H:%M UTC"),
        "workload": "",
    }
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            run["workload"] = item.get("text", "")

    # Compare the run's inputs with the files of this checkout
    inputs = sorted(report.get("inputs", {}).items())
    run["inputs"] = len(inputs)
    run["missing"] = [name for name, digest in inputs if not os.path.isfile(name)]
    run["changed"] = [name for name, digest in inputs if os.path.isfile(name) and sha256(name) != digest]
    return run, None


def stamp(run, report):
    lines = [
        f"# Copied from {os.path.join(run['folder'], report)}",
        f"# Sign-off run {run['name']} of {run['design']}: verdict {run['verdict']}, "
        f"report.json written {run['date']}",
    ]
    if report.startswith("ir/") and run["workload"]:
        lines.append(f"# Power: {run['workload']}")
    if run["changed"]:
        lines.append(f"# Changed since the run: {', '.join(run['changed'])}")
    if run["missing"]:
        lines.append(f"# Not in this checkout: {', '.join(run['missing'])}")
    if not run["changed"] and not run["missing"]:
        lines.append(f"# All {run['inputs']} inputs of the run are unchanged")
    return "\n".join(lines) + "\n#\n"


def main():
    args = arguments()

    # Find every run and report before anything is written
    errors = []
    plan = []
    runs = {}
    for level in args.levels:
        for suffix, report, name in REPORTS:
            folder = os.path.join(args.signoff, level + suffix)
            if folder not in runs:
                runs[folder], error = read_run(folder, level)
                if error:
                    errors.append(error)
            run = runs[folder]
            if run is None:
                continue
            source = os.path.join(folder, report)
            if not os.path.isfile(source):
                errors.append(f"run {run['name']} has no {report}")
                continue
            plan.append((level, run, report, source, name))

    # A shift-mode IR report must come from the shift workload
    for folder, run in runs.items():
        if run and folder.endswith("_shift") and "test=shift" not in run["workload"]:
            errors.append(f"run {run['name']} was not run on the shift workload ({run['workload'] or 'no power figure'})")
    if errors:
        for error in errors:
            print(f"collect_signoff: {error}", file=sys.stderr)
        sys.exit(1)

    # Copy each report under its stamp
    for level, run, report, source, name in plan:
        target = os.path.join(args.out, level, "signoff", name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(source, errors="replace") as text:
            body = text.read()
        with open(target, "w") as out:
            out.write(stamp(run, report) + body)
        print(f"collect_signoff: {target} from run {run['name']} ({run['verdict']}, {run['date']})")
    for run in runs.values():
        if run["changed"]:
            print(f"collect_signoff: note: {len(run['changed'])} inputs of run {run['name']} have changed since: "
                  f"{', '.join(run['changed'])}")


if __name__ == "__main__":
    main()
