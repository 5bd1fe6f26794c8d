"""Design file of a patched source copy, with its paths from the project's root and, for a
faster grade, uclk at the grade's period in the clocks and in every bench run."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--uclk-ns")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)
design["files"] = [f"{arguments.root}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{arguments.root}/{path}" for path in design["bench"]["files"]]

if arguments.uclk_ns:
    uclk = [clock for clock in design["clocks"] if clock["port"] == "uclk"]
    if len(uclk) != 1:
        raise SystemExit("design file: no single uclk entry")
    uclk[0]["period_ns"] = float(arguments.uclk_ns)
    uclk[0]["target_ns"] = float(arguments.uclk_ns)
    design["bench"]["plusargs"] = [f"{run} +period_ns={arguments.uclk_ns}" for run in design["bench"]["plusargs"]]

with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
