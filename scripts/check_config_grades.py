#!/usr/bin/env python3
# ============================================================================
# check_config_grades.py
# Speed grade of each sign-off configuration
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path, PurePosixPath

ROOT = Path(__file__).resolve().parent.parent
CONFIGURATIONS = [
    "mrr_slice", "mrr_top", "mrr_slice_eco", "mrr_top_eco",
    "mrr_slice_fast", "mrr_top_fast", "mrr_slice_fast_eco", "mrr_top_fast_eco",
]
NAME = re.compile(r"(mrr_slice|mrr_top)(_fast)?(_eco)?")


class Unreadable(Exception):
    pass


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def as_list(value):
    return value if isinstance(value, list) else [value]


# Included files add up, so their includes, modes and macros count as the
# configuration's own
def gather(config, seen):
    includes = as_list(config.get("include", []))
    modes = list(config.get("mode", []))
    macros = list(config.get("macro", []))
    for include in list(includes):
        if include in seen:
            continue
        seen.add(include)
        part_includes, part_modes, part_macros = gather(load(ROOT / include), seen)
        includes += part_includes
        modes += part_modes
        macros += part_macros
    return includes, modes, macros


def check(name, path):
    match = NAME.fullmatch(name)
    if not match:
        return [f"{name} names no level and grade"], ""
    level, fast, eco = match.group(1), bool(match.group(2)), bool(match.group(3))
    grade = "1.25" if fast else "1.0625"
    suffix = "_fast" if fast else ""

    config = load(path)
    includes, modes, macros = gather(config, set())
    problems = []

    # Limits and port budgets of the grade
    for kind in ("limits", "ports"):
        wanted = f"signoff/{level}{suffix}.{kind}.toml"
        found = [include for include in includes if include.endswith(f".{kind}.toml")]
        if found != [wanted]:
            problems.append(f"includes {', '.join(found) or 'no ' + kind + ' file'}, not {wanted}")

    # Grade of each mode
    if not modes:
        problems.append("no [[mode]]")
    for mode in modes:
        value = mode.get("vars", {}).get("SPEED_GRADE")
        allowed = ["1.25"] if fast else [None, "1.0625"]
        if value not in allowed:
            text = "no SPEED_GRADE" if value is None else f"SPEED_GRADE {value}"
            problems.append(f"mode {mode.get('name', '?')} has {text}, not {grade}")

    # The slice under a top, at the same grade and revision
    summary = f"{grade} GHz in {len(modes)} modes, {level}{suffix} limits and ports"
    if level == "mrr_top":
        report = f"build/signoff/mrr_slice{suffix}{'_eco' if eco else ''}/report.json"
        folder = "mrr_slice_eco" if eco else "mrr_slice"
        slices = [macro for macro in macros if macro.get("name") == "mrr_slice"]
        if len(slices) != 1:
            problems.append(f"{len(slices)} mrr_slice macros, not 1")
        for macro in slices:
            if macro.get("report") != report:
                problems.append(f"slice report {macro.get('report')}, not {report}")
            if not macro.get("lib"):
                problems.append("slice macro has no lib")
            views = [macro.get("lef"), macro.get("gds")] + list(macro.get("lib", {}).values())
            for view in views:
                if view is None or PurePosixPath(view).parts[:2] != ("build", folder):
                    problems.append(f"slice view {view} not under build/{folder}")
        summary += f", slice verdict {report}"
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", metavar="FILE",
                        help="check these files, each as the configuration its name begins with")
    args = parser.parse_args()

    if args.files:
        targets = []
        for file in args.files:
            stem = Path(file).name.split(".")[0]
            names = [name for name in CONFIGURATIONS if stem == name or stem.startswith(name + "_")]
            targets.append((max(names, key=len) if names else stem, file))
    else:
        paths = sorted(path for path in (ROOT / "signoff").glob("mrr_*.toml") if path.name.count(".") == 1)
        targets = [(path.stem, f"signoff/{path.name}") for path in paths]

    verdicts = []
    if not args.files:
        present = {name for name, _ in targets}
        verdicts = [(False, name, f"signoff/{name}.toml missing") for name in CONFIGURATIONS if name not in present]
    for name, file in targets:
        path = Path(file) if args.files else ROOT / file
        try:
            problems, summary = check(name, path)
            text = summary if not problems else f"{file}: {', '.join(problems)}"
        except Unreadable as error:
            problems, text = [error], f"unreadable {error}"
        except (AttributeError, TypeError) as error:
            problems, text = [error], f"{file}: not laid out as a configuration, {error}"
        verdicts.append((not problems, name, text))

    for ok, name, text in verdicts:
        print(f"{'pass' if ok else 'FAIL':<6} {name:<20} {text}")
    failures = sum(not ok for ok, _, _ in verdicts)
    if failures:
        print(f"CONFIG_GRADES FAIL {failures} of {len(verdicts)} configurations")
        return 1
    print(f"CONFIG_GRADES PASS {len(verdicts)} configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
