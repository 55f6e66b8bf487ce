#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views.py  Hand-off views of each level from its sign-off run
# ---------------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ["binner_slice", "binner"]
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Each mode's constraints are taken as sign-off read them at the slow corner,
# where setup is signed off.
SDC_CORNER = "SS"


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def existing(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{what}: {path} is missing or empty")
    return path


# ---------------------------------------------------------------------------
# Sign-off configuration and run
# ---------------------------------------------------------------------------
def read_config(name):
    path = existing(ROOT / "signoff" / f"{name}.toml", f"{name} sign-off configuration")
    config = tomllib.loads(path.read_text())
    variables = config.get("vars", {})

    def resolve(value):
        return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), value)

    config["resolve"] = resolve
    return config


def read_run(name, folder):
    report_path = existing(Path(folder) / "report.json", f"{name} sign-off report")
    report = json.loads(report_path.read_text())
    if report.get("name") != name:
        raise Missing(f"{report_path} is the report of {report.get('name')}, not of {name}")
    if not report.get("inputs"):
        raise Missing(f"{report_path} lists no inputs, so its database cannot be identified")
    return report


def as_signed_off(report, path, what):
    """The file must be one that the sign-off run read, unchanged since."""
    path = Path(path)
    if path.is_absolute() and not path.is_relative_to(ROOT):
        raise Missing(f"{what}: {path} lies outside the project")
    key = str(path.relative_to(ROOT)) if path.is_absolute() else str(path)
    existing(ROOT / key, what)
    recorded = report["inputs"].get(key)
    if recorded is None:
        raise Missing(f"{what}: {key} is not among the inputs of the {report['name']} sign-off run")
    if sha256(ROOT / key) != recorded:
        raise Missing(f"{what}: {key} has changed since the {report['name']} sign-off run")
    return ROOT / key


def exported_database(folder):
    """The database that the sign-off run exported its netlist from."""
    script = existing(Path(folder) / "layout" / "export.tcl", "sign-off export script")
    found = re.search(r'^set ::so::odb "([^"]*)"', script.read_text(), re.M)
    if not found:
        raise Missing(f"{script} names no database")
    return Path(found.group(1)).resolve()


def extraction_corners(report):
    items = report["checks"].get("parasitics", {}).get("items", [])
    if not items:
        raise Missing(f"the {report['name']} sign-off run extracted no parasitics")
    for item in items:
        if item.get("status") != "pass":
            raise Missing(f"the {report['name']} sign-off run's extraction at {item['name']} did not pass")
    return [item["name"] for item in items]


# ---------------------------------------------------------------------------
# Abstract and timing views
# ---------------------------------------------------------------------------
def slice_views(top_config, top_report, corners):
    """The slice's LEF and Liberty, as the top's sign-off run read them."""
    entries = [macro for macro in top_config.get("macro", []) if macro.get("name") == "binner_slice"]
    if len(entries) != 1:
        raise Missing("signoff/binner.toml has no single [[macro]] binner_slice")
    resolve = top_config["resolve"]
    views = {"lef": as_signed_off(top_report, resolve(entries[0]["lef"]), "binner_slice LEF")}
    libraries = {CORNER_TAGS[corner]: path for corner, path in entries[0]["lib"].items()}
    for corner in corners:
        if corner not in libraries:
            raise Missing(f"binner_slice has no Liberty view at {corner}")
        views[corner] = as_signed_off(top_report, resolve(libraries[corner]), f"binner_slice Liberty {corner}")
    return views


def top_views(folder, database, corners):
    """The top's LEF and Liberty, written by 8_views.tcl from the signed-off database."""
    folder = Path(folder)
    stamp = existing(folder / "views.stamp", "top views stamp (make top-views)")
    hashes = {}
    for line in stamp.read_text().splitlines():
        if line.strip():
            digest, path = line.split(None, 1)
            hashes[Path(path.strip()).name] = digest
    if hashes.get("final.odb") != sha256(database):
        raise Missing(f"top views in {folder} were not written from {database.relative_to(ROOT)}")
    views = {"lef": existing(folder / "binner.lef", "binner LEF")}
    for corner in corners:
        views[corner] = existing(folder / f"binner_{corner}.lib", f"binner Liberty {corner}")
    return views


# ---------------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------------
def collect(name, run_folder, views_folder, configs, reports, cells, out):
    config = configs[name]
    report = reports[name]
    run_folder = Path(run_folder)
    files = config.get("files", {})
    for key in ("odb", "gds"):
        if key not in files:
            raise Missing(f"signoff/{name}.toml [files] has no {key}")

    database = as_signed_off(report, config["resolve"](files["odb"]), f"{name} database")
    gds = as_signed_off(report, config["resolve"](files["gds"]), f"{name} GDS")
    if exported_database(run_folder) != database.resolve():
        raise Missing(f"the netlist of {run_folder} was exported from another database than {database}")
    corners = extraction_corners(report)

    modes = [mode["name"] for mode in config.get("mode", [])]
    if not modes:
        raise Missing(f"signoff/{name}.toml has no [[mode]]")
    notes = []
    for mode in config["mode"]:
        for sdc in mode.get("sdc", []):
            try:
                as_signed_off(report, sdc, f"{name} {mode['name']} constraints")
            except Missing as problem:
                notes.append(f"note: {problem}; the handed-off SDC is the one that sign-off read")

    if name == "binner_slice":
        views = slice_views(configs["binner"], reports["binner"], corners)
    else:
        views = top_views(views_folder or database.parent, database, corners)

    # Views under their hand-off names
    plan = [(gds, f"{name}.gds"), (views["lef"], f"{name}.lef")]
    plan += [(views[corner], f"{name}_{corner}.lib") for corner in corners]
    plan.append((existing(run_folder / "layout" / "final.v", f"{name} final netlist"), f"{name}.v"))
    plan += [(existing(run_folder / "parasitics" / f"{corner}.spef", f"{name} SPEF {corner}"), f"{name}.{corner}.spef")
             for corner in corners]
    plan += [(existing(run_folder / "timing" / mode / SDC_CORNER / "effective.sdc", f"{name} {mode} SDC"), f"{name}.{mode}.sdc")
             for mode in modes]

    target = out / name
    target.mkdir(parents=True)
    manifest = [f"{'View':<28} {'SHA-256':<16}  Source"]
    for source, handed in plan:
        shutil.copyfile(source, target / handed)
        manifest.append(f"{handed:<28} {sha256(target / handed)[:16]}  {display(source)}")
        print(f"  {name}/{handed}")

    # Cell list on the hand-off netlist and the routed database
    result = target / "cell_list.txt"
    checked = subprocess.run(
        [str(ROOT / "flow" / "check" / "cell_list.sh"), str(result), str(cells),
         display(target / f"{name}.v"), display(database)],
        cwd=ROOT, capture_output=True, text=True)
    verdict = result.read_text().strip() if result.is_file() else f"cell_list FAIL exit {checked.returncode}"
    print(f"  {verdict}")

    manifest += ["", f"Sign-off run   {display(run_folder)} ({run_folder.resolve().name}), {report.get('verdict')}",
                 f"Database       {display(database)}", f"Cell list      {verdict}"]
    manifest += notes
    (target / "manifest.txt").write_text("\n".join(manifest) + "\n")
    for note in notes:
        print(f"  {note}")

    if checked.returncode != 0 or not verdict.startswith("cell_list PASS"):
        raise Missing(f"{name}: the cell-list report is not clean, see {name}.failed/cell_list.report")


def display(path):
    path = Path(path)
    try:
        return str(path.resolve().relative_to(ROOT))
    except ValueError:
        try:
            return str(path.relative_to(ROOT))
        except ValueError:
            return str(path)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def pairs(values, what):
    found = {}
    for value in values:
        name, _, path = value.partition("=")
        if name not in LEVELS or not path:
            raise SystemExit(f"views: {what} takes NAME=FOLDER with NAME one of {', '.join(LEVELS)}, not {value}")
        found[name] = Path(path)
    return found


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of both levels from their sign-off runs.")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--run", action="append", default=[], help="NAME=FOLDER, a level's sign-off run")
    parser.add_argument("--views", action="append", default=[], help="binner=FOLDER, where make top-views wrote the top's own views")
    parser.add_argument("--cells", type=Path, default=ROOT / "build" / "platform" / "approved_cells.txt")
    args = parser.parse_args()
    runs = pairs(args.run, "--run")
    view_folders = pairs(args.views, "--views")

    # Views of an earlier run go first, so that a failed run leaves none behind
    for name in LEVELS:
        shutil.rmtree(args.out / name, ignore_errors=True)
        shutil.rmtree(args.out / f"{name}.failed", ignore_errors=True)

    failed = []
    configs = {}
    reports = {}
    for name in LEVELS:
        try:
            configs[name] = read_config(name)
            if name not in runs:
                raise Missing(f"no sign-off run given for {name} (--run {name}=FOLDER)")
            reports[name] = read_run(name, runs[name])
        except (Missing, tomllib.TOMLDecodeError, json.JSONDecodeError) as problem:
            failed.append(str(problem))

    if not failed:
        args.out.mkdir(parents=True, exist_ok=True)
        for name in LEVELS:
            print(f"views: {name}")
            try:
                collect(name, runs[name], view_folders.get(name), configs, reports, args.cells, args.out)
            except (Missing, OSError, KeyError) as problem:
                failed.append(str(problem))
                if (args.out / name).exists():
                    (args.out / name).rename(args.out / f"{name}.failed")

    for problem in failed:
        print(f"views: FAIL {problem}")
    if failed:
        return 1
    count = sum(1 for path in args.out.rglob("*") if path.is_file())
    print(f"views: PASS {display(args.out)} holds {count} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
