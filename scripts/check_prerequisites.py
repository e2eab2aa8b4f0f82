#!/usr/bin/env python3
# Commands, Python packages, environment and kit files that a target needs, each by name
import argparse
import importlib.util
import os
import shutil
import subprocess
import sys


def found_in(interpreter, module):
    """Whether another Python interpreter finds a module; one that can't run finds nothing."""
    probe = f"import importlib.util, sys; sys.exit(importlib.util.find_spec({module!r}) is None)"
    try:
        return subprocess.run([interpreter, "-c", probe], capture_output=True, timeout=120).returncode == 0
    except (OSError, subprocess.TimeoutExpired):
        return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commands", nargs="*", default=[])
    parser.add_argument("--python-modules", nargs="*", default=[])
    parser.add_argument("--interpreter", help="another Python interpreter, for --interpreter-modules")
    parser.add_argument("--interpreter-modules", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    args = parser.parse_args()
    if args.interpreter_modules and not args.interpreter:
        parser.error("--interpreter-modules needs --interpreter")

    missing = []
    for command in args.commands:
        if shutil.which(command) is None:
            missing.append(f"command {command}")
    for module in args.python_modules:
        if importlib.util.find_spec(module) is None:
            missing.append(f"Python package {module} for {sys.executable}")
    for module in args.interpreter_modules:
        if not found_in(args.interpreter, module):
            missing.append(f"Python package {module} for {args.interpreter}")
    for name in args.env:
        if not os.environ.get(name):
            missing.append(f"environment variable {name}")
    for path in args.files:
        if not os.path.isfile(path):
            missing.append(f"file {path}")

    checked = len(args.commands) + len(args.python_modules) + len(args.interpreter_modules) + \
        len(args.env) + len(args.files)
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
