#!/usr/bin/env python3
# design.json of a patched copy, with its sources named from the project root: eco_design.py COPY OUT
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        design = json.load(open(os.path.join(args.copy, "design.json")))
    except (OSError, ValueError) as error:
        sys.exit(f"ERROR: {args.copy}/design.json: {error}")

    # Sources that the patch may change are taken from the copy, the rest stay in the project
    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.isfile(copied):
            sys.exit(f"ERROR: {copied} is missing")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.out}: {len(design['files'])} RTL files, {len(design['bench']['files'])} bench files from {args.copy}")


if __name__ == "__main__":
    main()
