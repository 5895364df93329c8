#!/usr/bin/env python3
"""Design description of the patched copy, with its paths under the copy."""

import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(f"{args.copy}/designs/tse.json") as handle:
        design = json.load(handle)

    def moved(path):
        return f"{args.copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [re.sub(r"\+cases=(\S+)", lambda found: f"+cases={moved(found.group(1))}", line)
                         for line in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = moved(design[key])

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
