#!/usr/bin/env python3
import json
import sys

expected_file, strict_file, sweep_file = sys.argv[1:4]
expected = sorted(line.strip() for line in open(expected_file) if line.strip())
failures = []

# STRICT PROOF
# A difference at every expected point and at nothing else
strict = json.load(open(strict_file))
comparison = strict.get("comparison", {})
witnessed = sorted(d["golden"] for d in comparison.get("differences", []) if d["golden"] == d["candidate"])
if strict.get("verdict") != "NOT-EQUIVALENT":
    failures.append(f"strict proof: verdict {strict.get('verdict')}, NOT-EQUIVALENT expected")
if comparison.get("differences_truncated", True):
    failures.append("strict proof: the list of differences is cut short")
if witnessed != expected:
    failures.append(f"strict proof: {len(witnessed)} points differ, and the expected {len(expected)} differ by "
                    f"{sorted(set(witnessed) ^ set(expected))[:8]}")

# SWEEP
# No point left undecided, so that every point but the expected ones is proved equal
sweep = json.load(open(sweep_file))
diagnosis = sweep.get("diagnosis", {})
swept = sorted(d["golden"] for d in diagnosis.get("failing", []))
if diagnosis.get("undecided") != 0:
    failures.append(f"sweep: {diagnosis.get('undecided')} points undecided")
if swept != expected:
    failures.append(f"sweep: {len(swept)} unequal points, the expected {len(expected)} differ by "
                    f"{sorted(set(swept) ^ set(expected))[:8]}")

for point in witnessed:
    print(f"unequal: {point}")
if failures:
    for failure in failures:
        print(f"FAIL unequal points: {failure}")
    sys.exit(1)
print(f"PASS unequal points: exactly the {len(expected)} expected points differ, every other point is equal")
