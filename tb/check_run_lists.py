"""Fails when the bench runs of tb/runs.txt and the sign-off's design descriptions differ."""
import json
import sys

runs = []
for line in open("tb/runs.txt"):
    line = line.strip()
    if line and not line.startswith("#"):
        runs.append(" ".join(line.split()[1:]))
status = 0
for path in ("design.json", "designs/dpc_beam.json"):
    listed = json.load(open(path))["bench"]["plusargs"]
    if listed != runs:
        missing = [run for run in runs if run not in listed]
        extra = [run for run in listed if run not in runs]
        print(f"check_run_lists: {path} differs from tb/runs.txt; missing {missing}, extra {extra}")
        status = 1
if status == 0:
    print(f"check_run_lists: {len(runs)} runs, the same in tb/runs.txt, design.json and designs/dpc_beam.json")
sys.exit(status)
