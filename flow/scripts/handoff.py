import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

_hashes = {}


def sha256(path):
    path = Path(path).resolve()
    if path not in _hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                digest.update(block)
        _hashes[path] = digest.hexdigest()
    return _hashes[path]


def parse_sources(pairs):
    sources = {}
    for pair in pairs:
        key, _, path = pair.partition("=")
        if not key or not path:
            raise SystemExit(f"handoff: source '{pair}' is not KEY=PATH")
        sources[key] = path
    return sources


# SDC FILES OF THE MODES
# The mode lists of the signoff configurations, with every constraints file
# that they source in turn.
def sdc_files(configs):
    found = []
    pending = []
    for config in configs:
        with open(config, "rb") as stream:
            for mode in tomllib.load(stream).get("mode", []):
                pending.extend(mode["sdc"])
    while pending:
        name = pending.pop(0)
        if name in found:
            continue
        found.append(name)
        for line in Path(name).read_text().splitlines():
            match = re.match(r"\s*source\s+(constraints/\S+)", line)
            if match:
                pending.append(match.group(1))
    return found


# SOURCES OF ONE VIEW
# Written before the view is built, so that the hashes are those of the
# databases that the session read.
def record(args):
    entries = {}
    for key, path in parse_sources(args.source).items():
        entries[key] = {"path": str(Path(path).resolve()), "sha256": sha256(path)}
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(entries, indent=1) + "\n")


# The view's own hash, once it is written
def seal(args):
    record_file = Path(args.record)
    entries = json.loads(record_file.read_text())
    entries["view"] = sha256(args.view)
    record_file.write_text(json.dumps(entries, indent=1) + "\n")


def manifest(args):
    handoff = Path(args.handoff)
    sources = Path(args.sources)
    lines = ["# view  sha256  source=sha256 (path)"]
    for view in args.views:
        file = handoff / view
        source_file = sources / (view + ".json")
        if not file.is_file():
            raise SystemExit(f"handoff: {file} is missing")
        if not source_file.is_file():
            raise SystemExit(f"handoff: {view} has no record of its sources")
        entries = json.loads(source_file.read_text())
        digest = entries.pop("view", None)
        if digest != sha256(file):
            raise SystemExit(f"handoff: {view} was changed after its session wrote it")
        fields = [f"{key}={entry['sha256']} ({entry['path']})" for key, entry in sorted(entries.items())]
        lines.append(f"{view}  {digest}  " + "  ".join(fields))
    Path(args.out).write_text("\n".join(lines) + "\n")


# CHECK
# Every expected view must be listed, present, non-empty and unchanged since
# the manifest was written. A database source must equal the database now in
# the run folder, and a copied file must equal its origin.
def check(args):
    handoff = Path(args.handoff)
    current = parse_sources(args.source)
    listed = {}
    manifest_file = handoff / "MANIFEST"
    if not manifest_file.is_file():
        raise SystemExit(f"handoff: {manifest_file} is missing")
    for line in manifest_file.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"(\S+)\s+([0-9a-f]{64})\s+(.*)$", line)
        if not match:
            raise SystemExit(f"handoff: unparsed manifest line: {line}")
        sources = re.findall(r"(\w+)=([0-9a-f]{64}) \(([^)]+)\)", match.group(3))
        if not sources:
            raise SystemExit(f"handoff: manifest line without sources: {line}")
        listed[match.group(1)] = (match.group(2), sources)

    errors = []
    for view in args.views:
        file = handoff / view
        if view not in listed:
            errors.append(f"{view}: not in the manifest")
            continue
        if not file.is_file() or file.stat().st_size == 0:
            errors.append(f"{view}: missing or empty")
            continue
        digest, sources = listed[view]
        if sha256(file) != digest:
            errors.append(f"{view}: changed since the manifest was written")
        for key, source_digest, path in sources:
            origin = current.get(key, path)
            if not Path(origin).is_file():
                errors.append(f"{view}: its source {key} ({origin}) is missing")
            elif sha256(origin) != source_digest:
                errors.append(f"{view}: built from another {key} than {origin}")
    for view in sorted(set(listed) - set(args.views)):
        errors.append(f"{view}: listed but not expected")

    for error in errors:
        print(f"handoff: {error}", file=sys.stderr)
    print(f"handoff: {len(args.views)} views checked, {len(errors)} errors")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("configs", nargs="+")

    rec = commands.add_parser("record")
    rec.add_argument("--out", required=True)
    rec.add_argument("--source", action="append", default=[], required=True)

    sealing = commands.add_parser("seal")
    sealing.add_argument("--record", required=True)
    sealing.add_argument("--view", required=True)

    man = commands.add_parser("manifest")
    man.add_argument("--handoff", required=True)
    man.add_argument("--sources", required=True)
    man.add_argument("--out", required=True)
    man.add_argument("views", nargs="+")

    chk = commands.add_parser("check")
    chk.add_argument("--handoff", required=True)
    chk.add_argument("--source", action="append", default=[])
    chk.add_argument("views", nargs="+")

    args = parser.parse_args()
    if args.command == "sdc":
        print(" ".join(sdc_files(args.configs)))
        return 0
    if args.command == "record":
        record(args)
        return 0
    if args.command == "seal":
        seal(args)
        return 0
    if args.command == "manifest":
        manifest(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
