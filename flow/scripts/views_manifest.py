import argparse
import datetime
import hashlib
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = {"SS": ("0.63", "100"), "TT": ("0.7", "25"), "FF": ("0.77", "0")}
MODES = ["func", "shift", "capture"]
SOURCE_FOLDERS = ("rtl/", "designs/", "constraints/", "flow/")
# The top has a Liberty view for each mode, the partition one for them all.
MODE_MODELS = {"fxm_top"}


def liberty_views(level):
    if level in MODE_MODELS:
        return [(f"Liberty {mode} {corner}", f"{level}_{mode}_{corner}.lib", corner)
                for mode in MODES for corner in CORNERS]
    return [(f"Liberty {corner}", f"{level}_{corner}.lib", corner) for corner in CORNERS]


def views(level):
    rows = [("GDS", f"{level}.gds"), ("LEF abstract", f"{level}.lef")]
    rows += [(kind, name) for kind, name, _ in liberty_views(level)]
    rows += [("Verilog netlist", f"{level}.v"), ("SPEF, SS TT FF", f"{level}.spef")]
    rows += [(f"SDC {mode}", f"{level}_{mode}.sdc") for mode in MODES]
    if level == "fxm_top":
        rows.append(("Scan chains", "fxm_top_scan_chains.txt"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


# COLLECT
def collect(arguments):
    source = Path(arguments.source)
    target = Path(arguments.to)
    database = Path(arguments.database)
    problems = []
    if not database.is_file():
        problems.append(f"{database} is missing")
    for kind, name in views(arguments.level):
        if name in arguments.written:
            continue
        path = source / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{kind}: {path} is missing or empty")
        elif database.is_file() and path.stat().st_mtime < database.stat().st_mtime:
            problems.append(f"{kind}: {path} is older than {database}")
    if problems:
        for problem in problems:
            print(f"VIEWS FAIL {arguments.level}: {problem}")
        return 1
    target.mkdir(parents=True, exist_ok=True)
    for kind, name in views(arguments.level):
        if name not in arguments.written:
            shutil.copy2(source / name, target / name)
    print(f"VIEWS {arguments.level}: {len(views(arguments.level)) - len(arguments.written)} views from {source}")
    return 0


# CHECKS
def liberty_header(path):
    with open(path, errors="replace") as handle:
        head = handle.read(4000)
    name = re.search(r"library\s*\(\s*\"?([\w.]+)", head)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    return [match.group(1) if match else None for match in (name, voltage, temperature)]


def liberty_problems(folder, level):
    problems = []
    digests = {}
    for _, file_name, corner in liberty_views(level):
        voltage, temperature = CORNERS[corner]
        path = folder / file_name
        if not path.is_file():
            continue
        name, nominal_voltage, nominal_temperature = liberty_header(path)
        if name != path.stem:
            problems.append(f"{path.name} names its library {name}")
        if nominal_voltage is None or float(nominal_voltage) != float(voltage) or \
                nominal_temperature is None or float(nominal_temperature) != float(temperature):
            problems.append(f"{path.name} is at {nominal_voltage} V and {nominal_temperature} C, "
                            f"not at {corner}'s {voltage} V and {temperature} C")
        digests.setdefault(sha256(path), []).append(path.name)
    for names in digests.values():
        if len(names) > 1:
            problems.append(f"the Liberty views {' and '.join(names)} are one file")
    return problems


def extraction_models(rules):
    text = Path(rules).read_text(errors="replace")
    return len(re.findall(r"^DensityModel\s+\d+", text, re.MULTILINE))


def lef_geometry(path):
    text = Path(path).read_text(errors="replace")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value), 3) for value in words[1:5])))
        pins[name] = shapes
    return (tuple(float(value) for value in size.groups()) if size else None), pins


def signoff_partition_files(config, variables):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    values = dict(settings.get("vars", {}))
    words = variables.split()
    for index, word in enumerate(words[:-1]):
        if word == "-D" and "=" in words[index + 1]:
            name, value = words[index + 1].split("=", 1)
            values[name] = value
    macro = next(entry for entry in settings["macro"] if entry["name"] == "fxm_partition")

    def resolve(text):
        return re.sub(r"\$(\w+)", lambda match: values[match.group(1)], text)

    files = {"fxm_partition.lef": resolve(macro["lef"])}
    for corner, key in (("SS", "slow"), ("TT", "typical"), ("FF", "fast")):
        files[f"fxm_partition_{corner}.lib"] = resolve(macro["lib"][key])
    return files


def source_levels(source):
    name = Path(source).name
    if source.startswith("flow/top/") or name.startswith("top_"):
        return {"fxm_top"}
    if source.startswith("flow/partition/") or "partition" in name:
        return {"fxm_partition"}
    return {"fxm_partition", "fxm_top"}


def stale_sources(stamps, levels):
    stale = []
    for stamp in sorted(Path(stamps).rglob("*.sha1")):
        source = stamp.relative_to(stamps).as_posix()[:-len(".sha1")]
        if not source.startswith(SOURCE_FOLDERS) or not source_levels(source) & set(levels):
            continue
        recorded = stamp.read_text().split()[0] if stamp.stat().st_size else ""
        if not Path(source).is_file():
            stale.append(f"{source} (gone from the checkout)")
        elif hashlib.sha1(Path(source).read_bytes()).hexdigest() != recorded:
            stale.append(source)
    return stale


# MANIFEST
def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines


def manifest(arguments):
    handoff = Path(arguments.handoff)
    failures = []
    notes = []
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()
               if line[3:] != arguments.output]
    source_commit = commit + (f" with {len(changed)} files changed" if changed else "")

    stale = stale_sources(arguments.stamps, arguments.levels)
    if stale:
        failures.append("the build's sources differ from the checkout: " + ", ".join(stale))

    models = extraction_models(arguments.rules)
    if models != 1:
        failures.append(f"the extraction rules hold {models} corners, and each level has one SPEF")

    level_tables = []
    digests = {}
    for level in arguments.levels:
        folder = handoff / level
        rows = []
        for kind, name in views(level):
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                failures.append(f"{level}: {kind} ({name}) is missing or empty")
                rows.append([kind, f"``{name}``", "missing", "n/a", arguments.run, source_commit])
                continue
            digest = sha256(path)
            digests[(level, name)] = digest
            rows.append([kind, f"``{name}``", f"{path.stat().st_size:,}", f"``{digest}``",
                         arguments.run, source_commit])
        failures += [f"{level}: {problem}" for problem in liberty_problems(folder, level)]
        level_tables.append((level, rows))

    # PARTITION VIEWS UNDER THE TOP
    agreement = []
    if "fxm_partition" in arguments.levels:
        tree = Path(arguments.tree_views)
        tree_database = Path(arguments.tree_database)
        try:
            signoff_files = signoff_partition_files(arguments.signoff_config, arguments.signoff_vars)
        except (OSError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
            signoff_files = {}
            failures.append(f"the top's sign-off paths of the partition's views can't be read: {error}")
        for name in ["fxm_partition.lef"] + [f"fxm_partition_{corner}.lib" for corner in CORNERS]:
            ours = digests.get(("fxm_partition", name))
            row = [f"``{name}``", f"``{ours[:16]}``" if ours else "missing"]
            for label, path in (("the top's build", tree / name),
                                ("the top's sign-off", Path(signoff_files.get(name, "")))):
                if not signoff_files and label == "the top's sign-off":
                    row.append("not resolved")
                    continue
                if not path.is_file():
                    failures.append(f"{name}: {label} reads {path}, which is missing")
                    row.append(f"``{path}`` missing")
                elif ours is None or sha256(path) != ours:
                    failures.append(f"{name}: {path}, which {label} reads, is another file")
                    row.append(f"``{path}`` differs")
                else:
                    row.append(f"``{path}`` equal")
            tree_file = tree / name
            if not tree_database.is_file():
                failures.append(f"{name}: the top's clock tree database {tree_database} is missing")
                row.append("no tree database")
            elif tree_file.is_file() and tree_file.stat().st_mtime > tree_database.stat().st_mtime:
                failures.append(f"{name}: {tree_file} is newer than {tree_database}")
                row.append("copied after the tree")
            else:
                row.append("before the tree")
            agreement.append(row)

        early = Path(arguments.early_abstract)
        handed = handoff / "fxm_partition" / "fxm_partition.lef"
        if early.is_file() and handed.is_file():
            early_size, early_pins = lef_geometry(early)
            final_size, final_pins = lef_geometry(handed)
            moved = sorted(name for name in set(early_pins) | set(final_pins)
                           if early_pins.get(name) != final_pins.get(name))
            if early_size != final_size or moved:
                failures.append(f"the top was placed on {early}, whose outline {early_size} or pins "
                                f"({len(moved)}: {', '.join(moved[:5])}) differ from the hand-off abstract")
            else:
                notes.append(f"The top's floorplan and placement read the early abstract ``{early}``, written "
                             f"from the partition's grid database: its outline ({early_size[0]} x "
                             f"{early_size[1]} um) and the shapes of all {len(final_pins)} signal pins equal "
                             f"the hand-off abstract's.")
        else:
            failures.append(f"the early abstract {early} or the hand-off abstract is missing")

    # RECORD
    verdict = "PASS" if not failures else "FAIL"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    title = f"Hand-off views ({arguments.run})"
    lines = ["=" * len(title), title, "=" * len(title), "",
             f"Generated by ``flow/scripts/views_manifest.py`` (``make views``) at {written}; "
             "do not edit, run it again.", "",
             f"Run {arguments.run}, commit {commit}"
             + (f", with these files changed from it: {', '.join(f'``{name}``' for name in changed)}"
                if changed else "") + ".",
             f"Hand-off folder ``{handoff}``, one folder a level. Verdict: **{verdict}**.", ""]
    lines += ["Parasitics", "==========", "",
              f"The kit's extraction rules hold {models} corner, and both levels extract once with it at "
              "the nominal process corner, so one SPEF a level serves SS, TT and FF. The corners differ "
              "only in their Liberty views.", ""]
    sources = dict(pair.split("=", 1) for pair in arguments.source)
    for level, rows in level_tables:
        lines += [level, "=" * len(level), ""]
        if level in sources:
            made_here = [name for _, name in views(level) if not (Path(sources[level]) / name).is_file()]
            lines += [f"Copied from ``{sources[level]}``"
                      + (f", except {', '.join(f'``{name}``' for name in made_here)}, written by ``make views`` "
                         "from the level's final database and SPEF" if made_here else "") + ".", ""]
        lines += table(["View", "File", "Bytes", "SHA-256", "Run", "Commit"], rows, [10, 18, 9, 40, 5, 12])
        lines.append("")
    if agreement:
        heading = "Partition views under the top"
        lines += [heading, "=" * len(heading), "",
                  "The hand-off abstract and Liberty views of the partition against the copies that the "
                  "top's clock tree and every later stage read, and against the files that the top's "
                  "sign-off reads with the Makefile's variables. A copy must predate the top's tree "
                  "database, so that the stages after it were built on it.", ""]
        lines += table(["File", "Hand-off SHA-256", "Top's build", "Top's sign-off", "Copy"], agreement,
                       [14, 14, 28, 28, 10])
        lines.append("")
        lines += notes + ([""] if notes else [])
    if failures:
        lines += ["Failures", "========", ""]
        lines += [f"- {failure}" for failure in failures]
        lines.append("")
    for level in arguments.levels:
        heading = f"View timing of {level}"
        target = "check-top-views" if level == "fxm_top" else "check-partition-views"
        lines += [heading, "=" * len(heading), "",
                  f"Not run on these views: ``make {target}`` writes this section.", ""]
    Path(arguments.output).write_text("\n".join(lines))

    for failure in failures:
        print(f"VIEWS FAIL {failure}")
    print(f"VIEWS {verdict}: manifest of {', '.join(arguments.levels)} in {arguments.output}")
    return 0 if not failures else 1


# VIEW TIMING
def session_lines(path, label):
    if not path.is_file():
        return None
    return [line.split(label, 1)[1].strip() for line in path.read_text(errors="replace").splitlines()
            if label in line]


def liberty_note(level):
    if level in MODE_MODELS:
        return f"the Liberty view of the mode (``{level}_MODE_CORNER.lib``)"
    return f"one Liberty view for every mode (``{level}_CORNER.lib``)"


def timing(arguments):
    level = arguments.level
    heading = f"View timing of {level}"
    target = "check-top-views" if level == "fxm_top" else "check-partition-views"
    manifest_path = Path(arguments.output)
    if not manifest_path.is_file():
        print(f"VIEWS FAIL {manifest_path} is missing: make views first")
        return 1
    logs = Path(arguments.logs)
    failures = []
    rows = []
    findings = {}
    for mode in MODES:
        for corner in CORNERS:
            label = f"VIEW {level} {mode} {corner}"
            lines = session_lines(logs / f"{mode}_{corner}.log", label)
            if lines is None:
                failures.append(f"{mode} {corner}: no log")
                rows.append([mode, corner, "not run", "n/a", "n/a", "n/a"])
                continue
            found = {}
            insertion = []
            for line in lines:
                key, _, value = line.partition(": ")
                if key in ("setup", "hold"):
                    match = re.match(r"worst slack ([-+][\d.]+) ps on (\d+) endpoints", value)
                    found[key] = f"{match.group(1)} ({match.group(2)})" if match else value
                elif key.startswith("insertion "):
                    insertion.append(f"{key.split()[1]} {value.split(',')[0]}")
                elif key == "budgets on" or line.startswith("budgets on"):
                    found["ports"] = line[len("budgets on "):]
                elif corner == "SS" and (key in ("not in the wrapper", "untimed", "model")
                                         or key.startswith(("clock ", "clocks on "))
                                         or value.startswith("supply")):
                    findings.setdefault(mode, []).append(f"{key}: {value}")
                elif "FAIL" in line:
                    failures.append(f"{mode} {corner}: {line}")
            if "done" not in lines:
                text = (logs / f"{mode}_{corner}.log").read_text(errors="replace")
                errors = [line for line in text.splitlines() if line.startswith("Error")]
                failures.append(f"{mode} {corner}: stopped: {errors[-1] if errors else 'no verdict'}")
            rows.append([mode, corner, found.get("setup", "n/a"), found.get("hold", "n/a"),
                         found.get("ports", "n/a"), "; ".join(insertion) or "n/a"])

    verdict = "PASS" if not failures else "FAIL"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [heading, "=" * len(heading), "",
             f"``make {target}`` at {written}, written here by the same script: the level's abstract and "
             "Liberty views on one instance in a wrapper netlist, in OpenSTA, under the level's hand-off "
             f"constraints of each mode, with {liberty_note(level)}. Verdict: **{verdict}**. Slack is in "
             "ps, with the endpoints timed in brackets; insertion is the model's earliest to latest clock "
             "arrival.", "",
             "The slack is reported, not judged. The budgets count from the middle of the model's insertion "
             "instead of the register that the level's constraints name, or from the clock edge where the "
             "model has no insertion for the clock (the top's shift phases, whose slack is thus off by about "
             "their insertion delay), and write_timing_model writes nominal arcs, without the constraints' "
             "derates. The verdict says that every view read, that "
             "abstract and Liberty view agree pin for pin, that the constraints matched only what the "
             "wrapper holds, that every port with a budget in a mode ends a path in the model unless its "
             "only constraint is a false path or the mode holds it by case analysis, and that the "
             "functional mode timed paths.", ""]
    lines += table(["Mode", "Corner", "Setup", "Hold", "Ports with a budget", "Insertion"], rows,
                   [8, 6, 14, 14, 18, 40])
    lines.append("")
    for mode, items in findings.items():
        lines += [f"{mode} (SS):", ""] + [f"- {item}" for item in items] + [""]
    if failures:
        lines += ["Failures:", ""] + [f"- {failure}" for failure in failures] + [""]

    text = manifest_path.read_text()
    start = text.find(f"{heading}\n{'=' * len(heading)}\n")
    if start < 0:
        print(f"VIEWS FAIL {manifest_path} has no section {heading}: make views for {level} first")
        return 1
    following = re.search(r"^(\S.*)\n=+\n", text[start + 2 * len(heading) + 2:], re.MULTILINE)
    end = start + 2 * len(heading) + 2 + following.start() if following else len(text)
    manifest_path.write_text(text[:start] + "\n".join(lines) + ("\n" + text[end:] if following else ""))
    for failure in failures:
        print(f"VIEWS FAIL {failure}")
    print(f"VIEWS {verdict}: view timing of {level} in {manifest_path}")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gather = commands.add_parser("collect")
    gather.add_argument("level")
    gather.add_argument("--source", required=True)
    gather.add_argument("--database", required=True)
    gather.add_argument("--to", required=True)
    gather.add_argument("--written", nargs="*", default=[])

    record = commands.add_parser("manifest")
    record.add_argument("levels", nargs="+")
    record.add_argument("--handoff", required=True)
    record.add_argument("--run", required=True)
    record.add_argument("--output", required=True)
    record.add_argument("--stamps", required=True)
    record.add_argument("--rules", required=True)
    record.add_argument("--tree-views", required=True)
    record.add_argument("--tree-database", required=True)
    record.add_argument("--early-abstract", required=True)
    record.add_argument("--signoff-config", required=True)
    record.add_argument("--signoff-vars", required=True)
    record.add_argument("--source", nargs="*", default=[])

    check = commands.add_parser("timing")
    check.add_argument("level")
    check.add_argument("--logs", required=True)
    check.add_argument("--output", required=True)

    arguments = parser.parse_args()
    if arguments.command == "collect":
        return collect(arguments)
    if arguments.command == "timing":
        return timing(arguments)
    if not arguments.run.strip():
        print("VIEWS FAIL the manifest needs the run's name: make views RUN_NAME=...")
        return 1
    return manifest(arguments)


if __name__ == "__main__":
    sys.exit(main())
