#!/usr/bin/env python3
# Project checks beside signoff

import argparse
import re
import subprocess
import sys
import time

# Key of each item that a script reports on a PASS or FAIL line; a script that fails with no such line fails its own key
ITEM_KEYS = {
    "starting utilization": "utilization",
    "aspect ratio": "utilization",
    "SLVT share": "slvt_share",
    "pin sides": "pin_sides",
    "bank macros": "macro_orientation",
    "macro placement": "macro_orientation",
    "macro pins on M4 tracks": "macro_orientation",
    "macro halos": "macro_orientation",
    "keep-outs": "macro_orientation",
    "macro columns": "macro_orientation",
    "technology layers": "stack",
    "nothing above M7": "stack",
    "flow top routing layer": "stack",
    "scan chains": "scan_chains",
    "full scan": "scan_chains",
    "clock gate test enable": "scan_chains",
    "reset synchronizer": "reset_sync",
    "APB reset synchronizer": "reset_sync",
}


def pending_keys(path):
    keys = {}
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                keys[key] = reason.strip()
    return keys


def run(key, command, log):
    print(f"own_checks: {key}: {command}", flush=True)
    start = time.time()
    result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write(f"### {key}: {command}\n{result.stdout}\n")
    failed = set()
    seen = {key}
    items = 0
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL) ([^:]+):", line)
        if match:
            items += 1
            seen.add(ITEM_KEYS.get(match.group(2), key))
            if match.group(2) not in ITEM_KEYS:
                print(f"own_checks: {key}: unknown item '{match.group(2)}'", flush=True)
                failed.add(key)
            elif match.group(1) == "FAIL":
                failed.add(ITEM_KEYS[match.group(2)])
    if result.returncode != 0 and not failed:
        failed.add(key)
    tail = [line for line in result.stdout.splitlines() if line.strip()][-3:]
    for line in tail:
        print(f"    {line}", flush=True)
    print(f"own_checks: {key}: {'FAIL ' + ', '.join(sorted(failed)) if failed else 'pass'} after {time.time() - start:.0f} s"
          + (f", {items} items" if items else ""), flush=True)
    return failed, seen


def main():
    parser = argparse.ArgumentParser(description="Run the project's own checks and hold their misses to signoff/pending")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--log", required=True)
    parser.add_argument("check", nargs="+", help="KEY=COMMAND")
    arguments = parser.parse_args()

    failed = set()
    seen = set()
    with open(arguments.log, "w") as log:
        for check in arguments.check:
            key, _, command = check.partition("=")
            if not command:
                print(f"own_checks: '{check}' is not KEY=COMMAND", flush=True)
                sys.exit(2)
            check_failed, check_seen = run(key, command, log)
            failed |= check_failed
            seen |= check_seen

    listed = pending_keys(arguments.pending)
    unlisted = sorted(key for key in failed if key not in listed)
    for key in sorted(failed):
        print(f"own_checks: miss {key}: {listed.get(key, 'NOT LISTED in ' + arguments.pending)}", flush=True)
    stale = sorted(key for key in seen - failed if key in listed)
    for key in stale:
        print(f"own_checks: {key} passed but is still listed in {arguments.pending}", flush=True)
    if unlisted or stale:
        print(f"OWN CHECKS FAIL: {', '.join(unlisted + stale)}", flush=True)
        sys.exit(1)
    print("OWN CHECKS OPEN: every miss is listed" if failed else "OWN CHECKS PASS", flush=True)


main()
