import argparse
import json
import sys
import tomllib

LEVELS = (("design.json", "signoff/talus_dpc.toml"), ("designs/dpc_beam.json", "signoff/dpc_beam.toml"))
MOST_RUNS = 12

parser = argparse.ArgumentParser(description="Fails when the runs file and the bench of either design description differ.")
parser.add_argument("--runs", default="tb/runs.txt", help="runs file: a name, then the plusargs of the run")
arguments = parser.parse_args()

names = []
runs = []
for line in open(arguments.runs):
    fields = line.split()
    if fields and not fields[0].startswith("#"):
        names.append(fields[0])
        runs.append(" ".join(fields[1:]))

problems = []
if len(runs) > MOST_RUNS:
    problems.append(f"{arguments.runs} has {len(runs)} runs, a design description may list {MOST_RUNS}")
for name in sorted({name for name in names if names.count(name) > 1}):
    problems.append(f"{arguments.runs} names run {name} more than once")
for name, run in zip(names, runs):
    if not run.startswith("+test="):
        problems.append(f"{arguments.runs}: run {name} names no test")

# Extra bench runs are not counted at a release, so every run must be in the description.
for design, configuration in LEVELS:
    listed = list(json.load(open(design))["bench"]["plusargs"])
    if listed != runs:
        missing = [run for run in runs if run not in listed]
        extra = [run for run in listed if run not in runs]
        order = "" if missing or extra else ", the same runs in another order"
        problems.append(f"{design} differs from {arguments.runs}; missing {missing}, extra {extra}{order}")
    with open(configuration, "rb") as handle:
        if tomllib.load(handle).get("extra_bench"):
            problems.append(f"{configuration} has an extra bench, which a release does not count")

for problem in problems:
    print(f"check_run_lists: {problem}")
if problems:
    sys.exit(1)
print(f"check_run_lists: {len(runs)} runs, the same in {arguments.runs} and in both design descriptions")
