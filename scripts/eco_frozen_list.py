#!/usr/bin/env python3
# ============================================================================
# eco_frozen_list.py
# Frozen exceptions of a configuration against the ECO's list
# ============================================================================

import argparse
import sys
import tomllib


def fail(message):
    print(f"ERROR: eco_frozen_list: {message}", file=sys.stderr)
    sys.exit(2)


def committed_names(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    if "frozen" not in config:
        fail(f"{path}: no [frozen] table")
    names = config["frozen"].get("except", [])
    if not isinstance(names, list) or not all(isinstance(name, str) for name in names):
        fail(f"{path}: [frozen] except is not a list of names")
    return names


def derived_names(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with a [frozen] table")
    parser.add_argument("derived", help="frozen_except.txt written by the ECO stage")
    args = parser.parse_args()

    committed = committed_names(args.config)
    derived = derived_names(args.derived)

    # A list that repeats a name is stale as well
    repeated = sorted({name for name in committed if committed.count(name) > 1})
    for name in repeated:
        print(f"repeated in {args.config}: {name}")

    only_committed = sorted(set(committed) - set(derived))
    only_derived = sorted(set(derived) - set(committed))
    for name in only_committed:
        print(f"only in {args.config}: {name}")
    for name in only_derived:
        print(f"only in {args.derived}: {name}")

    if repeated or only_committed or only_derived:
        print(f"FROZEN LIST FAIL {args.config} against {args.derived}: "
              f"{len(only_committed)} only in the first, {len(only_derived)} only in the second, "
              f"{len(repeated)} repeated")
        return 1
    print(f"FROZEN LIST PASS {len(derived)} names in {args.config} match {args.derived}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
