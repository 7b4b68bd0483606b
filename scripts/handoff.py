import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

NAME = "handoff"
STATUS_WORDS = {"fail": "failed", "n/a": "not applicable"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def place(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def verdict_line(report):
    statuses = {}
    for check, result in report["checks"].items():
        statuses.setdefault(result["status"], []).append(check)
    parts = [f"{len(statuses.pop('pass', []))} passed"]
    for status, checks in sorted(statuses.items()):
        parts.append(f"{STATUS_WORDS.get(status, status)}: {', '.join(checks)}")
    if report["not_run"]:
        parts.append(f"not run: {', '.join(report['not_run'])}")
    held = "" if report["verdict"] == "PASS" else " (not signed off)"
    return f"SIGNOFF {report['verdict']} {report['name']}{held}: {'; '.join(parts)}"


# SIGN-OFF REPORT
# Only the report of a whole run made on the delivered layout is taken. The
# layout files are matched by the hashes that the run recorded for them.
def signoff_problems(report_path, config_path, delivered):
    if not report_path.is_file():
        return None, [f"no sign-off report at {report_path}"]
    try:
        report = json.loads(report_path.read_text())
        verdict, name, not_run, inputs = report["verdict"], report["name"], report["not_run"], report["inputs"]
    except (ValueError, KeyError) as error:
        return None, [f"{report_path} is not a sign-off report ({error})"]
    problems = []
    expected = Path(config_path).stem
    if name != expected:
        problems.append(f"{report_path} is the report of {name}, not of {expected}")
    if not_run or verdict == "PARTIAL":
        problems.append(f"{report_path} is not a whole run (verdict {verdict}, not run: {', '.join(not_run) or 'none'})")
    with open(config_path, "rb") as handle:
        files = tomllib.load(handle)["files"]
    for key in ("def", "gds"):
        recorded = inputs.get(files[key])
        if recorded is None:
            problems.append(f"{report_path} records no hash of {files[key]}")
        elif recorded != sha256(delivered[key]):
            problems.append(f"{report_path} was made on another {files[key]} than the one delivered")
    return report, problems


def collect(args):
    into = Path(args.into)
    shutil.rmtree(into, ignore_errors=True)
    views = Path(args.results) / "views"
    failures = []
    if not views.is_dir():
        failures.append(f"no views in {views}")
    else:
        for source in sorted(views.rglob("*")):
            if source.is_file():
                place(source, into / source.relative_to(views))
    for extra in args.extra:
        source = Path(extra)
        if not source.is_file() or source.stat().st_size == 0:
            failures.append(f"{source} is missing or empty")
            continue
        if args.xor_log and source.samefile(args.xor_log) and \
                source.read_text().splitlines()[-1:] != ["check-xor: PASS"]:
            failures.append(f"{source} does not end in check-xor: PASS")
        place(source, into / source.name)

    delivered = {"def": into / "6_final.def", "gds": into / "6_final.gds"}
    record = {"revision": args.revision, "results": args.results, "report": args.report}
    if all(path.is_file() for path in delivered.values()):
        report, problems = signoff_problems(Path(args.report), args.config, delivered)
    else:
        report, problems = None, ["no DEF or GDS among the views"]
    failures += problems
    if report is not None and not problems:
        place(Path(args.report), into / "signoff" / "report.json")
        record["verdict"] = verdict_line(report)
        record["date"] = utc(Path(args.report).stat().st_mtime)
    record["failures"] = failures
    (into.parent / f".{args.revision}.json").write_text(json.dumps(record))
    for failure in failures:
        print(f"{NAME}: {args.revision}: FAIL {failure}")
    if record.get("verdict"):
        print(f"{NAME}: {args.revision}: {record['verdict']}")
    return 1 if failures else 0


# MASKS THAT A STEPPING CHANGES
# Each wire and via of the routed DEF's nets is counted by layer, net and
# place. A layer whose wires or vias differ from the base's is a changed mask.
def routed_shapes(path):
    shapes = {}
    net = None
    section = None
    with open(path) as lines:
        for raw in lines:
            words = raw.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words == ["END", section]:
                section = None
                continue
            if words[0] == "-":
                net = words[1]
                words = words[2:]
            for at, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
                    piece = words[at + 1:]
                    if "NEW" in piece:
                        piece = piece[:piece.index("NEW")]
                    layers = [piece[0]] + [word for word in piece if word.startswith("VIA") or word.startswith("via")]
                    key = hash((section, net, " ".join(piece)))
                    for layer in layers:
                        counts = shapes.setdefault(layer, {})
                        counts[key] = counts.get(key, 0) + 1
    return shapes


def masks(args):
    base, other = routed_shapes(args.base), routed_shapes(args.other)
    lines = []
    for layer in sorted(set(base) | set(other)):
        before, after = base.get(layer, {}), other.get(layer, {})
        gone = sum(max(count - after.get(key, 0), 0) for key, count in before.items())
        new = sum(max(count - before.get(key, 0), 0) for key, count in after.items())
        if gone or new:
            lines.append(f"{layer} {gone} removed {new} added")
    Path(args.out).write_text("".join(f"{line}\n" for line in lines))
    print(f"{NAME}: masks that differ from the base: {', '.join(line.split()[0] for line in lines) or 'none'}")
    return 0


# MANIFEST
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def manifest(args):
    folder = Path(args.folder)
    records = []
    for path in sorted(folder.glob(".*.json")):
        records.append(json.loads(path.read_text()))
        path.unlink()
    failures = [f"{record['revision']}: {failure}" for record in records for failure in record["failures"]]
    failures += [f"{step} failed" for step in args.failed]
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [
        f"{args.design} hand-off",
        "",
        f"commit     {git('rev-parse', 'HEAD').strip()}"
        + (f" with {len(changed)} uncommitted paths" if changed else ", working tree clean"),
        f"made       {utc(datetime.datetime.now().timestamp())}",
        f"status     {'complete' if not failures else 'INCOMPLETE'}",
    ]
    lines += [f"           {failure}" for failure in failures]
    for record in records:
        lines += ["", f"[{record['revision']}]", f"layout     {record['results']}",
                  f"sign-off   {record['report']}",
                  f"verdict    {record.get('verdict', 'none taken')}"]
        if "date" in record:
            lines.append(f"run date   {record['date']} (report.json written)")
    lines += ["", "size sha256 file"]
    for path in sorted(folder.rglob("*")):
        if path.is_file() and not path.name.startswith(".") and path.name != "manifest.txt":
            lines.append(f"{path.stat().st_size} {sha256(path)} {path.relative_to(folder)}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"{NAME}: manifest {folder / 'manifest.txt'}, status {'complete' if not failures else 'INCOMPLETE'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("collect")
    one.add_argument("revision")
    one.add_argument("--results", required=True)
    one.add_argument("--report", required=True)
    one.add_argument("--config", required=True)
    one.add_argument("--into", required=True)
    one.add_argument("--extra", action="append", default=[])
    one.add_argument("--xor-log")
    two = commands.add_parser("manifest")
    two.add_argument("folder")
    two.add_argument("--design", required=True)
    two.add_argument("--failed", nargs="*", default=[], help="steps of the hand-off that failed")
    three = commands.add_parser("masks")
    three.add_argument("base")
    three.add_argument("other")
    three.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"collect": collect, "manifest": manifest, "masks": masks}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
