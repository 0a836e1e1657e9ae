#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import os
import subprocess
import sys

NAME = "handoff_manifest"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def views(level):
    """Each hand-off file of a level: its name, the build file it is copied from, and the make
    step and script that wrote that file."""
    build = "build/" + level
    rows = [
        (level + ".gds", build + "/final.gds", "gds", "flow/gds.py"),
        (level + ".lef", build + "/final.lef", "views_SS", "flow/views.tcl"),
    ]
    for corner in CORNERS:
        rows.append(("%s_%s.lib" % (level, corner), "%s/final_%s.lib" % (build, corner), "views_" + corner, "flow/views.tcl"))
    rows += [
        (level + ".v", build + "/final.v", "final", "flow/final.tcl"),
        (level + ".spef", build + "/final.spef", "final", "flow/final.tcl"),
    ]
    for mode in MODES:
        sdc = "%s_%s.sdc" % (level, mode)
        rows.append((sdc, "constraints/" + sdc, None, None))
        for corner in CORNERS:
            step = "handoff_sdc_%s_%s" % (mode, corner)
            rows.append(("%s_%s_%s.sdc" % (level, mode, corner), "%s/final_%s_%s.sdc" % (build, mode, corner), step, "flow/handoff_sdc.tcl"))
    return rows


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print("FAIL %s: %s" % (NAME, message))
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail("git %s: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Write MANIFEST in the hand-off folder, or fail when a view is missing or stale.")
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder, one subfolder a level")
    parser.add_argument("--levels", nargs="+", default=["lzm_engine", "lzm_top"])
    args = parser.parse_args()

    # Check that every view is there, and nothing else
    expected = {}
    for level in args.levels:
        for name, source, step, script in views(level):
            expected[os.path.join(level, name)] = (level, source, step, script)
    present = set()
    for level in args.levels:
        folder = os.path.join(args.handoff, level)
        if os.path.isdir(folder):
            present.update(os.path.join(level, name) for name in os.listdir(folder))
    missing = sorted(set(expected) - present)
    unknown = sorted(present - set(expected))
    print("Views: %d expected, %d present" % (len(expected), len(present & set(expected))))
    if missing:
        fail("missing in %s: %s" % (args.handoff, ", ".join(missing)))
    if unknown:
        fail("in %s but no hand-off view: %s" % (args.handoff, ", ".join(unknown)))

    # Hash each view and hold it to the build file that it was copied from
    files = []
    for path, (level, source, step, script) in expected.items():
        copy = os.path.join(args.handoff, path)
        digest = file_digest(copy)
        if not os.path.exists(source):
            fail("%s has no source %s" % (path, source))
        if file_digest(source) != digest:
            fail("%s differs from %s; run make handoff again" % (path, source))
        files.append({
            "file": path,
            "bytes": os.path.getsize(copy),
            "sha256": digest,
            "source": source,
            "step": None if step is None else "%s %s (build/%s/logs/%s.log)" % (level, step, level, step),
            "script": script,
        })
        print("  %-28s %12d  %s" % (path, files[-1]["bytes"], digest[:16]))

    # Name the commit and whether the checkout differs from it
    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain").splitlines()
    manifest = {
        "commit": commit,
        "clean": not changed,
        "changed": [line[3:] for line in changed],
        "files": files,
    }
    output = os.path.join(args.handoff, "MANIFEST")
    with open(output, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    state = "clean" if not changed else "%d paths changed" % len(changed)
    print("Wrote %s: %d files, commit %s (%s)" % (output, len(files), commit[:12], state))
    print("PASS %s" % NAME)


if __name__ == "__main__":
    main()
