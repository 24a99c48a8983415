#!/usr/bin/env python3
"""Collects the hand-off views of both levels into one folder with a manifest, and checks them."""

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

COLUMNS = ["level", "view", "file", "bytes", "sha256", "source", "stage", "database", "written by", "commit", "note",
           "problem"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit_of(repository):
    """The repository's HEAD, marked when tracked files differ from it."""
    try:
        head = subprocess.run(["git", "-C", repository, "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", repository, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ValueError(f"no commit for {repository}: {error}")
    return head + ("+changes" if changes else "")


def view_of(name):
    """Level and kind of a view, from its name in the hand-off folder."""
    level, _, file = name.partition("/")
    base = os.path.basename(file)
    patterns = [
        (r".*\.gds$", "GDS"),
        (r".*\.lef$", "abstract"),
        (r".*_(slow|typical|fast)\.lib$", "Liberty, {} corner"),
        (r".*\.supplies\.v$", "netlist with supplies"),
        (r".*\.v$", "netlist"),
        (r".*_(slow|typical|fast)\.spef$", "parasitics, {} corner"),
        (r".*\.(\w+)\.sdc$", "constraints, {} mode"),
        (r".*\.(west|east|north|south)\.txt$", "pin order, {} edge"),
    ]
    for pattern, kind in patterns:
        match = re.fullmatch(pattern, base)
        if match:
            return level, kind.format(*match.groups())
    raise ValueError(f"{name}: not a hand-off view")


def stage_of(source, level):
    """Stage folder and database of a file in build/LEVEL/STAGE/."""
    folder = os.path.dirname(source)
    if os.path.basename(os.path.dirname(folder)) != level:
        return "", ""
    database = os.path.join(folder, f"{level}.odb")
    return os.path.basename(folder), database if os.path.exists(database) else ""


def liberty_problem(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    missing = [name for name in ("VDD", "VSS") if not re.search(rf'pg_pin\s*\(\s*"?{name}"?\s*\)', text)]
    if not missing:
        return ""
    plain = [name for name in missing if re.search(rf'\bpin\s*\(\s*"?{name}"?\s*\)', text)]
    if plain:
        return f"no pg_pin group for {' and '.join(missing)}: {' and '.join(plain)} written as plain pins"
    return f"no pg_pin group for {' and '.join(missing)}"


def collect(arguments):
    commit = commit_of(arguments.repository)
    notes = dict(entry.split("=", 1) for entry in arguments.note)
    rows = []
    entries = [(spec, None) for spec in arguments.copy] + [(spec, True) for spec in arguments.written]
    for spec, written in entries:
        parts = spec.split("=")
        if len(parts) != (3 if written else 2):
            raise ValueError(f"{spec}: expected NAME=SOURCE" + ("=TOOL" if written else ""))
        name, source = parts[0], parts[1]
        level, kind = view_of(name)
        target = os.path.join(arguments.out, name)
        if not os.path.isfile(source):
            raise ValueError(f"{name}: {source} does not exist")
        if written:
            if not os.path.isfile(target):
                raise ValueError(f"{name}: {target} has not been written")
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if not os.path.isfile(target) or digest(target) != digest(source):
                shutil.copyfile(source, target + ".new")
                os.replace(target + ".new", target)
        if os.path.getsize(target) == 0:
            raise ValueError(f"{name}: {target} is empty")
        stage, database = stage_of(source, level)
        problem = liberty_problem(target) if target.endswith(".lib") else ""
        note = notes.get(name, "")
        if target.endswith(".sdc"):
            with open(target) as handle:
                sourced = re.findall(r"^\s*source\s+(\S+)", handle.read(), re.M)
            note = "; ".join([text for text in [note] if text] + [f"sources {path}" for path in sourced])
        rows.append({"level": level, "view": kind, "file": name, "bytes": os.path.getsize(target),
                     "sha256": digest(target), "source": source, "stage": stage, "database": database,
                     "written by": parts[2] if written else "copied", "commit": commit,
                     "note": note, "problem": problem})

    path = os.path.join(arguments.out, "manifest.csv")
    with open(path + ".new", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(sorted(rows, key=lambda row: (row["level"], row["file"])))
    os.replace(path + ".new", path)
    print(f"wrote {path}: {len(rows)} views of commit {commit}")
    return 0


def check(arguments):
    with open(arguments.manifest, newline="") as handle:
        rows = list(csv.DictReader(handle))
    problems = []
    for row in rows:
        target = os.path.join(os.path.dirname(arguments.manifest), row["file"])
        if not os.path.isfile(target) or digest(target) != row["sha256"]:
            problems.append(f"{row['file']}: differs from the manifest")
        if row["problem"]:
            problems.append(f"{row['file']}: {row['problem']}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{'FAIL' if problems or not rows else 'PASS'} handoff: {len(rows)} views, {len(problems)} problems")
    return 1 if problems or not rows else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    collecting = commands.add_parser("collect", help="copy the views and write OUT/manifest.csv")
    collecting.add_argument("--out", required=True)
    collecting.add_argument("--repository", default=".", help="checkout whose build the views come from")
    collecting.add_argument("--copy", nargs="*", default=[], help="NAME=SOURCE: copied to OUT/NAME")
    collecting.add_argument("--written", nargs="*", default=[],
                            help="NAME=SOURCE=TOOL: already in OUT/NAME, written from SOURCE by TOOL")
    collecting.add_argument("--note", nargs="*", default=[], help="NAME=TEXT")
    checking = commands.add_parser("check", help="views against the manifest, and their problems")
    checking.add_argument("manifest")
    arguments = parser.parse_args()

    try:
        return collect(arguments) if arguments.command == "collect" else check(arguments)
    except (OSError, ValueError) as error:
        print(f"ERROR handoff: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
