#!/usr/bin/env python3
"""Broken inputs for first_difference.py, made from the outputs of a rejected job."""

import json
import sys
from pathlib import Path

import yaml


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: first_difference_cases.py JOB_FOLDER OUT_FOLDER")
    job, out = Path(sys.argv[1]), Path(sys.argv[2])
    settings = yaml.safe_load((job / "job.yaml").read_text())
    report = json.loads((job / settings["report_json"]).read_text())
    frames = report["comparison"]["differences"][0]["frames"]

    # TRACE WITHOUT THE FRAME OF THE DIFFERENCE
    # The trace and its report end one frame early, where the designs agree.
    with open(job / settings["trace_vcd"]) as trace, open(out / "short.vcd", "w") as short:
        for line in trace:
            if line.strip() == f"#{frames - 1}":
                break
            short.write(line)
        else:
            raise SystemExit(f"the trace has no frame {frames - 1}")
        short.write(f"#{frames - 1}\n")
    report["comparison"]["differences"][0]["frames"] = frames - 1
    (out / "short.json").write_text(json.dumps(report, indent=1))

    # REPORT WITHOUT ITS COMPARISON
    del report["comparison"]
    (out / "no_comparison.json").write_text(json.dumps(report, indent=1))


if __name__ == "__main__":
    main()
