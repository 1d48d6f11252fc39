"""Fails when the bench runs of tb/runs.txt and those that sign-off runs differ.

Sign-off runs the design description's bench (twelve runs at most) and the
configuration's extra bench, in that order.
"""
import json
import sys
import tomllib

runs = []
for line in open("tb/runs.txt"):
    line = line.strip()
    if line and not line.startswith("#"):
        runs.append(" ".join(line.split()[1:]))
status = 0
for design, configuration in (("design.json", "signoff/talus_dpc.toml"), ("designs/dpc_beam.json", "signoff/dpc_beam.toml")):
    listed = list(json.load(open(design))["bench"]["plusargs"])
    with open(configuration, "rb") as handle:
        for extra in tomllib.load(handle).get("extra_bench", []):
            listed += extra["plusargs"]
    if listed != runs:
        missing = [run for run in runs if run not in listed]
        extra = [run for run in listed if run not in runs]
        print(f"check_run_lists: {design} and {configuration} differ from tb/runs.txt; missing {missing}, extra {extra}")
        status = 1
if status == 0:
    print(f"check_run_lists: {len(runs)} runs, the same in tb/runs.txt and in both levels' sign-off")
sys.exit(status)
