#!/usr/bin/env python3
"""Gather the hand-off views of one set of databases, and write its manifest."""

import argparse
import hashlib
import json
import os
import shutil
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def pairs(items):
    found = []
    for item in items:
        destination, separator, source = item.partition("=")
        if not separator or not destination or not source:
            fail(f"item {item} is not DESTINATION=SOURCE")
        found.append((destination, source))
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def section(path, title):
    """One section of a reStructuredText file, from its title to the next title of the same level."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    underline = None
    start = None
    for index in range(len(lines) - 1):
        text, below = lines[index], lines[index + 1]
        is_title = text.strip() and len(below) >= len(text) and below and len(set(below)) == 1 and below[0] in "=-~^"
        if not is_title:
            continue
        if start is None and text == title:
            start, underline = index, below[0]
        elif start is not None and below[0] == underline:
            return lines[start:index]
    if start is None:
        fail(f"{path} has no section {title}")
    return lines[start:]


def check(args):
    items = pairs(args.item)
    missing = [source for _, source in items if not os.path.isfile(source)]
    missing += [path for path in args.needs if not os.path.isfile(path)]
    if args.section:
        document = args.section.partition("=")[2].partition("#")[0]
        if not os.path.isfile(document):
            missing.append(document)
    for source in missing:
        print(f"missing: {source}")
    if missing:
        fail(f"hand-off set {args.set}: {len(missing)} missing")


def gather(args):
    check(args)
    items = pairs(args.item)
    if args.section:
        section_file, _, rest = args.section.partition("=")
        document, _, title = rest.partition("#")

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    for destination, source in items:
        target = os.path.join(args.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    if args.section:
        lines = section(document, title)
        name = "Waal-FEX register map"
        text = [name, "=" * len(name), "",
                f"This is the {title} section of the Waal-FEX interface at commit {args.commit}, as handed off.", ""]
        with open(os.path.join(args.out, section_file), "w") as stream:
            stream.write("\n".join(text + lines).rstrip() + "\n")
    print(f"{args.out}: {len(items) + bool(args.section)} items gathered")


def manifest(args):
    items = pairs(args.item)
    sources = dict(items)
    if args.section:
        section_file, _, rest = args.section.partition("=")
        document, _, title = rest.partition("#")
        sources[section_file] = f"{document}, section {title}"

    # Files that sign-off read, with the checksums it recorded
    recorded = {}
    verdicts = []
    for entry in args.signoff:
        level, _, report = entry.partition("=")
        if not os.path.isfile(report):
            fail(f"sign-off report {report} is missing")
        with open(report) as stream:
            data = json.load(stream)
        verdicts.append(f"{level} {data.get('verdict', 'none')}")
        if data.get("verdict") != "PASS":
            fail(f"sign-off of {level} says {data.get('verdict')} in {report}, not PASS")
        for path, digest in data.get("inputs", {}).items():
            recorded.setdefault(path, set()).add(digest)

    # Every file in the folder must be an item, and every item a file
    present = set()
    for root, _, files in os.walk(args.out):
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), args.out))
    present.discard("MANIFEST")
    strays = sorted(present - set(sources))
    absent = sorted(set(sources) - present)
    if strays or absent:
        fail(f"hand-off folder {args.out} differs from its items: extra {strays}, missing {absent}")

    rows = []
    for destination in sorted(sources):
        digest = sha256(os.path.join(args.out, destination))
        source = sources[destination]
        status = "-"
        if source in recorded:
            if digest not in recorded[source]:
                fail(f"{source} is not the file that sign-off read")
            status = "as signed off"
        rows.append((digest, destination, source, status))

    width = max(len(row[1]) for row in rows)
    lines = [f"Waal-FEX hand-off, set {args.set}, commit {args.commit}",
             f"Sign-off: {', '.join(verdicts)}",
             "The SDC files are written by scripts/handoff_sdc.tcl, and each names its inputs in its header.",
             "Columns: sha256, file, source, and whether sign-off read this very file",
             ""]
    for digest, destination, source, status in rows:
        lines.append(f"{digest}  {destination:<{width}}  {source}  {status}")
    with open(os.path.join(args.out, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{args.out}/MANIFEST: {len(rows)} files, {sum(row[3] != '-' for row in rows)} as signed off")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["check", "gather", "manifest"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", default="signed")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--section", help="DESTINATION=FILE#TITLE, one section of a document")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=REPORT, a sign-off report.json")
    parser.add_argument("--needs", action="append", default=[], help="a file that the set's views are made from")
    parser.add_argument("item", nargs="*", help="DESTINATION=SOURCE")
    args = parser.parse_intermixed_args()
    if args.step == "check":
        check(args)
    elif args.step == "gather":
        gather(args)
    else:
        manifest(args)


if __name__ == "__main__":
    main()
