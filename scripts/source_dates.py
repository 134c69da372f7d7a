#!/usr/bin/env python3
# Tracked files whose content the last flow call saw get back the dates they had then
#
# The flow's make rules judge stages by file date, so a new checkout next to an old build folder
# would run every stage again. The manifest in the build folder keeps each tracked file's sum and
# date; a file with the same sum gets its old date back, and a changed file keeps its new one, so
# only the stages behind changed content run again.
import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--manifest", required=True)
args = parser.parse_args()

# Outside a git checkout, every file but the build folder's counts as tracked
listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True)
if listing.returncode == 0:
    names = [name.decode() for name in listing.stdout.split(b"\0") if name]
else:
    names = []
    for folder, subfolders, files in os.walk("."):
        subfolders[:] = [sub for sub in subfolders if folder != "." or sub not in ("build", ".git")]
        names += [os.path.relpath(os.path.join(folder, name)) for name in files]
if not names:
    sys.exit("source_dates: no source files found")

previous = {}
if os.path.exists(args.manifest):
    with open(args.manifest) as handle:
        for line in handle:
            fields = line.rstrip("\n").split(" ", 2)
            if len(fields) != 3:
                sys.exit(f"source_dates: unparsed line in {args.manifest}: {line.strip()}")
            previous[fields[2]] = (fields[0], int(fields[1]))

restored = 0
lines = []
for name in names:
    if os.path.islink(name) or not os.path.isfile(name):
        continue
    sha = digest(name)
    status = os.stat(name)
    date = status.st_mtime_ns
    old = previous.get(name)
    if old and old[0] == sha and old[1] < date:
        os.utime(name, ns=(status.st_atime_ns, old[1]))
        date = old[1]
        restored += 1
    lines.append(f"{sha} {date} {name}\n")

os.makedirs(os.path.dirname(os.path.abspath(args.manifest)), exist_ok=True)
with open(args.manifest + ".new", "w") as handle:
    handle.writelines(lines)
os.replace(args.manifest + ".new", args.manifest)
print(f"source_dates: {restored} of {len(lines)} tracked files given their dates of the last flow call")
