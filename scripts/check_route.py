#!/usr/bin/env python3
# ==============================================================================
# check_route.py: router markers, open nets and slack after routing
# ==============================================================================

import argparse
import sys

SLACK_KEYS = [f"{kind}_slack_{scene}_ps" for scene in ("slow", "fast", "shift_slow", "shift_fast")
              for kind in ("setup", "hold")]
TNS_KEYS = ["setup_tns_ps", "hold_tns_ps"]
COUNT_KEYS = ["route_violations", "unrouted_nets"]

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--key-prefix", default="", help="prefix of the pending keys of a derivative, such as ime5_")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Every line must be a known key and a number. A missing file, line or value
# fails the gate.
values = {}
problems = []
try:
    with open(args.summary) as summary:
        lines = summary.read().splitlines()
except OSError as error:
    sys.exit(f"check_route: cannot read {args.summary}: {error}")

for number, line in enumerate(lines, 1):
    words = line.split()
    if not words:
        continue
    if len(words) != 2:
        problems.append(f"line {number} unparsed: {line!r}")
        continue
    key, text = words
    if key == "modes":
        values[key] = text
        continue
    if key not in SLACK_KEYS + TNS_KEYS + COUNT_KEYS:
        problems.append(f"line {number} has an unknown key: {line!r}")
        continue
    try:
        values[key] = (int(text) if key in COUNT_KEYS else float(text), text)
    except ValueError:
        problems.append(f"line {number} has no number: {line!r}")

for key in ["modes"] + SLACK_KEYS + TNS_KEYS + COUNT_KEYS:
    if key not in values:
        problems.append(f"no line {key}")
if values.get("modes") not in (None, "func,shift"):
    problems.append(f"modes {values['modes']}, expected func,shift")

if problems:
    for problem in problems:
        print(f"check_route: {args.summary}: {problem}", file=sys.stderr)
    sys.exit(1)

# ------------------------------------------------------------------------------
# Pending rows
# ------------------------------------------------------------------------------

try:
    with open(args.pending) as pending:
        pending_keys = {line.split()[0] for line in pending if line.split() and not line.startswith("#")}
except OSError as error:
    sys.exit(f"check_route: cannot read {args.pending}: {error}")

# ------------------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------------------

# A value of -0.000 still counts as negative, so the sign is read from the text.
def negative(key):
    number, text = values[key]
    return number < 0 or text.startswith("-")


failures = []
waived = []


def judge(key, bad, text):
    if not bad:
        print(f"ok       {text}")
    elif key in pending_keys:
        print(f"pending  {text} ({key})")
        waived.append(text)
    else:
        print(f"FAIL     {text}")
        failures.append(text)


for key in COUNT_KEYS:
    count = values[key][0]
    judge(args.key_prefix + "route_drc", count != 0, f"{key} {count}")
for key in SLACK_KEYS + TNS_KEYS:
    judge(args.key_prefix + "route_slack", negative(key), f"{key} {values[key][1]}")

if failures:
    print(f"check_route: {len(failures)} failed", file=sys.stderr)
    sys.exit(1)
print(f"check_route: passed, {len(waived)} pending")
