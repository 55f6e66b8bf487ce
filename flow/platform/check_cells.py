#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_cells.py  Instance masters against the approved cell list
# ---------------------------------------------------------------------------
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DEFAULT_LIST = ROOT / "build" / "platform" / "approved_cells.txt"

VERILOG_TOKENS = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\"[^\"\n]*\"", re.S)
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
KEYWORDS = {
    "assign", "wire", "input", "output", "inout", "reg", "logic", "supply0", "supply1", "tri",
    "parameter", "localparam", "genvar", "specify", "defparam", "always", "initial", "function",
    "task", "integer", "real", "time", "generate", "endgenerate", "timeunit", "timeprecision",
}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Verilog netlists
# ---------------------------------------------------------------------------
def read_text(path):
    try:
        if path.name.endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        return path.read_text(errors="replace")
    except OSError as error:
        raise Unreadable(str(error))


def strip_comments(text):
    def keep(match):
        token = match.group(0)
        if token.startswith("\\"):
            return token
        if token.startswith("/*") or token.startswith("(*"):
            return " "
        if token.startswith("//"):
            return ""
        return token
    return VERILOG_TOKENS.sub(keep, text)


def verilog_masters(path):
    text = strip_comments(read_text(path))
    modules = {}
    for match in MODULE.finditer(text):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise Unreadable(f"module {name} has no port list end")
        children = Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in KEYWORDS or word.startswith("`"):
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise Unreadable(f"module {name}: statement not understood: {statement[:60]}")
            children[found.group(1)] += 1
        modules[name] = children
    if not modules:
        raise Unreadable("no module found")

    # A module without instances that another module instantiates is a
    # black box, so it is counted as a master of its own.
    used = set()
    for children in modules.values():
        used.update(children)
    leaves = {name for name, children in modules.items() if not children and name in used}
    cache = {}

    def flatten(name):
        if name in cache:
            return cache[name]
        total = Counter()
        for child, count in modules[name].items():
            if child in modules and child not in leaves:
                for master, inner in flatten(child).items():
                    total[master] += inner * count
            else:
                total[child] += count
        cache[name] = total
        return total

    masters = Counter()
    for top in sorted(set(modules) - used):
        masters.update(flatten(top))
    return masters


# ---------------------------------------------------------------------------
# DEF and OpenROAD databases
# ---------------------------------------------------------------------------
def def_masters(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    masters = Counter()
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"component not understood: {entry.strip()[:60]}")
        masters[words[2]] += 1
    return masters


def odb_masters(path):
    script = (
        f"read_db {{{path}}}\n"
        "set block [ord::get_db_block]\n"
        "if {$block eq \"NULL\"} { puts \"NO_BLOCK\"; exit 1 }\n"
        "set counts [dict create]\n"
        "foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }\n"
        "dict for {name count} $counts { puts \"MASTER $name $count\" }\n"
        "puts \"END_OF_LIST\"\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script_path],
            capture_output=True, text=True, timeout=1800,
        )
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"openroad: {error}")
    finally:
        os.unlink(script_path)
    if result.returncode != 0 or "END_OF_LIST" not in result.stdout:
        raise Unreadable(f"openroad exit {result.returncode}: {(result.stderr or result.stdout).strip()[-200:]}")
    masters = Counter()
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            _, name, count = line.split()
            masters[name] = int(count)
    return masters


def read_masters(path):
    name = path.name.removesuffix(".gz")
    if not path.is_file():
        raise Unreadable("no such file")
    if name.endswith((".v", ".sv")):
        return verilog_masters(path)
    if name.endswith(".def"):
        return def_masters(path)
    if name.endswith(".odb"):
        return odb_masters(path)
    raise Unreadable("unknown file type")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check every instance master against the approved cell list.")
    parser.add_argument("files", nargs="+", type=Path)
    parser.add_argument("--list", type=Path, default=DEFAULT_LIST)
    parser.add_argument("--block", action="append", default=[], help="hardened block checked in its own netlist")
    args = parser.parse_args()

    try:
        approved = {line.strip() for line in args.list.read_text().splitlines() if line.strip()}
    except OSError as error:
        print(f"FAIL  approved list {args.list}: {error}")
        return 1
    if not approved:
        print(f"FAIL  approved list {args.list} is empty")
        return 1

    failed = False
    for path in args.files:
        try:
            masters = read_masters(path)
        except Unreadable as error:
            print(f"FAIL  {path}: {error}")
            failed = True
            continue
        if not masters:
            print(f"FAIL  {path}: no instances")
            failed = True
            continue

        print(f"{path}")
        print(f"  {'master':<32} {'count':>9}  status")
        outside = 0
        for master in sorted(masters):
            if master in approved:
                status = "approved"
            elif master in args.block:
                status = "block"
            else:
                status = "NOT APPROVED"
                outside += masters[master]
            print(f"  {master:<32} {masters[master]:>9}  {status}")
        print(f"  {'total':<32} {sum(masters.values()):>9}")
        if outside:
            print(f"FAIL  {path}: {outside} instances outside the approved list")
            failed = True
        else:
            print(f"PASS  {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
