#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git_show(commit, path):
    result = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


def read_file(path):
    full = path if os.path.isabs(path) else os.path.join(ROOT, path)
    try:
        with open(full) as handle:
            return handle.read()
    except OSError:
        return None


def patch_targets(text):
    # The files that a unified diff changes, as named on its +++ lines without the a/ or b/ level.
    targets = []
    for line in text.splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            if name == "/dev/null":
                continue
            targets.append(name.split("/", 1)[1] if "/" in name else name)
    return targets


def apply_patch(sources, name, text):
    """Applies one patch to the sources in a scratch folder. Returns None or the reason it did not apply."""
    targets = patch_targets(text)
    if not targets:
        return "it changes no file"
    outside = sorted(set(t for t in targets if t not in sources))
    if outside:
        return f"it changes files that are not in the RTL list: {', '.join(outside)}"
    with tempfile.TemporaryDirectory(prefix="reference_rtl.") as scratch:
        for path, content in sources.items():
            os.makedirs(os.path.join(scratch, os.path.dirname(path)), exist_ok=True)
            with open(os.path.join(scratch, path), "w") as handle:
                handle.write(content)
        # Every hunk must apply where its context says, with no fuzz, and a patch that is already
        # in the sources (reversed) is refused rather than skipped.
        options = ["patch", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-p1", "-d", scratch]
        for dry in (True, False):
            result = subprocess.run(options + (["--dry-run"] if dry else []), input=text,
                                    capture_output=True, text=True)
            if result.returncode != 0:
                output = (result.stdout + result.stderr).strip().replace("\n", "; ")
                return f"patch exit {result.returncode}: {output}"
        for path in targets:
            with open(os.path.join(scratch, path)) as handle:
                sources[path] = handle.read()
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Write the RTL of an earlier commit, or of the working tree, with every module and package "
                    "renamed, so that it can be simulated beside the current RTL.")
    parser.add_argument("out", help="folder for the renamed copy, its file list files.f and manifest.txt")
    parser.add_argument("--commit", default="f6d94a6", help="commit of the reference (release 1.2)")
    parser.add_argument("--worktree", action="store_true",
                        help="take the files on disk instead of a commit: the RTL of design.json, or --files")
    parser.add_argument("--files", nargs="+", metavar="FILE",
                        help="with --worktree: the RTL files in compile order, for example a changed copy")
    parser.add_argument("--patch", action="append", default=[], metavar="PATCH",
                        help="a patch of the same source (git show COMMIT:PATCH, or the file on disk with "
                             "--worktree), applied with patch -p1 and no fuzz before renaming; may be repeated")
    parser.add_argument("--change", action="append", default=[], metavar="PATCH",
                        help="a patch in the working tree that carries a later change of the design into the "
                             "reference, applied after the --patch ones in the same way; may be repeated")
    parser.add_argument("--suffix", default="r12", help="inserted after dcu in every name")
    args = parser.parse_args()

    if args.files and not args.worktree:
        print("REFERENCE FAIL: --files needs --worktree; a commit's files come from its design.json")
        return 1
    if not re.fullmatch(r"[A-Za-z0-9]+", args.suffix):
        print(f"REFERENCE FAIL: suffix '{args.suffix}' is not letters and digits")
        return 1

    if args.worktree:
        source = "the working tree"
        fetch = read_file
        if args.files:
            files = list(args.files)
        else:
            design = read_file("design.json")
            if design is None:
                print("REFERENCE FAIL: the working tree has no design.json")
                return 1
            files = [f for f in json.loads(design)["files"] if f.startswith("rtl/")]
    else:
        check = subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}"],
                               capture_output=True, text=True)
        if check.returncode != 0:
            print(f"REFERENCE FAIL: commit {args.commit} is not in the repository")
            return 1
        source = f"commit {args.commit}"
        fetch = lambda path: git_show(args.commit, path)
        design = git_show(args.commit, "design.json")
        if design is None:
            print(f"REFERENCE FAIL: commit {args.commit} has no design.json")
            return 1
        files = [f for f in json.loads(design)["files"] if f.startswith("rtl/")]
    if not files:
        print(f"REFERENCE FAIL: no RTL file listed in {source}")
        return 1

    sources = {}
    for path in files:
        text = fetch(path)
        if text is None:
            print(f"REFERENCE FAIL: {path} is listed but missing in {source}")
            return 1
        sources[path] = text
    digests = {path: hashlib.sha256(text.encode()).hexdigest() for path, text in sources.items()}

    # PATCHES
    # Each patch comes from the same source as the RTL and must apply as it stands, or no copy is written.
    # Changes come from the working tree and follow them.
    patched = []
    for name, origin, read in [(n, source, fetch) for n in args.patch] + \
                              [(n, "the working tree", read_file) for n in args.change]:
        text = read(name)
        if text is None:
            print(f"REFERENCE FAIL: patch {name} is missing in {origin}")
            return 1
        reason = apply_patch(sources, name, text)
        if reason is not None:
            print(f"REFERENCE FAIL: patch {name} of {origin} does not apply: {reason}")
            return 1
        patched.append(f"{name} ({', '.join(patch_targets(text))})")

    # NAMES
    # Only the names that the files declare are renamed, so signals and kit cells keep theirs.
    names = set()
    for text in sources.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(?:automatic\s+|static\s+)?(\w+)", text, re.MULTILINE))
    outside = sorted(name for name in names if name != "dcu" and not name.startswith("dcu_"))
    if outside:
        print(f"REFERENCE FAIL: names outside the dcu prefix: {', '.join(outside)}")
        return 1

    def renamed(name):
        return f"dcu_{args.suffix}" + name[len("dcu"):]

    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    targets = {}
    for path in files:
        target = os.path.join(os.path.abspath(args.out), renamed(os.path.splitext(os.path.basename(path))[0]) + ".sv")
        if target in targets.values():
            print(f"REFERENCE FAIL: two files of the list would both be written to {target}")
            return 1
        targets[path] = target

    os.makedirs(args.out, exist_ok=True)
    for path in files:
        with open(targets[path], "w") as handle:
            handle.write(pattern.sub(lambda match: renamed(match.group(1)), sources[path]))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(targets[path] for path in files) + "\n")
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write(f"source {source}\n")
        handle.write(f"patches {'; '.join(patched) if patched else 'none'}\n")
        handle.write(f"suffix {args.suffix}\n")
        for path in files:
            handle.write(f"{digests[path]}  {path}  ->  {os.path.basename(targets[path])}\n")
    print(f"REFERENCE PASS: {len(files)} files of {source}"
          f"{', patched with ' + '; '.join(patched) if patched else ''}, {len(names)} names renamed to "
          f"dcu_{args.suffix}*, listed in {os.path.join(args.out, 'files.f')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
