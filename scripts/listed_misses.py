#!/usr/bin/env python3
"""Listed misses of a sign-off run"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the run's verdicts
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        name = report["name"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"listed_misses: FAIL cannot read {args.report}: {error}")
        return 1

    # Read the pending rows that name this run
    listed = set()
    with open(args.pending) as handle:
        for line in handle:
            fields = line.split()
            if fields and ":" in fields[0]:
                run, check = fields[0].split(":", 1)
                if run == name:
                    listed.add(check)

    # Every check that ran must pass or be a listed miss
    failed = sorted(check for check, result in checks.items() if result.get("status") != "pass")
    ran = sorted(checks)
    if not ran:
        print(f"listed_misses: FAIL {name} ran no check")
        return 1
    unlisted = [check for check in failed if check not in listed]
    for check in ran:
        status = checks[check].get("status")
        note = " (listed in pending)" if check in failed and check in listed else ""
        print(f"listed_misses: {name} {check} {status}{note}")
    if unlisted:
        print(f"listed_misses: FAIL {name}: {', '.join(unlisted)} failed and not listed in {args.pending}")
        return 1
    print(f"listed_misses: pass {name}: {len(ran)} checks ran, {len(failed)} failed, all listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
