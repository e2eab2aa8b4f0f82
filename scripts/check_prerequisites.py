#!/usr/bin/env python3
# Commands, Python packages, environment and kit files that a target needs, each by name
import argparse
import importlib.util
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commands", nargs="*", default=[])
    parser.add_argument("--python-modules", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    args = parser.parse_args()

    missing = []
    for command in args.commands:
        if shutil.which(command) is None:
            missing.append(f"command {command}")
    for module in args.python_modules:
        if importlib.util.find_spec(module) is None:
            missing.append(f"Python package {module} for {sys.executable}")
    for name in args.env:
        if not os.environ.get(name):
            missing.append(f"environment variable {name}")
    for path in args.files:
        if not os.path.isfile(path):
            missing.append(f"file {path}")

    checked = len(args.commands) + len(args.python_modules) + len(args.env) + len(args.files)
    if checked == 0:
        print("PREREQUISITES FAIL: nothing was named")
        sys.exit(1)
    for item in missing:
        print(f"missing: {item}")
    if missing:
        print(f"PREREQUISITES FAIL: {len(missing)} of {checked} missing")
        sys.exit(1)
    print(f"PREREQUISITES PASS: {checked} found")


if __name__ == "__main__":
    main()
