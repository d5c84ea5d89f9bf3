#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git_show(commit, path):
    result = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


def main():
    parser = argparse.ArgumentParser(
        description="Write the RTL of an earlier commit with every module and package renamed, "
                    "so that it can be simulated beside the current RTL.")
    parser.add_argument("out", help="folder for the renamed copy and its file list files.f")
    parser.add_argument("--commit", default="f6d94a6", help="commit of the reference (release 1.2)")
    parser.add_argument("--suffix", default="r12", help="inserted after dcu in every name")
    args = parser.parse_args()

    check = subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}"],
                           capture_output=True, text=True)
    if check.returncode != 0:
        print(f"REFERENCE FAIL: commit {args.commit} is not in the repository")
        return 1

    design = git_show(args.commit, "design.json")
    if design is None:
        print(f"REFERENCE FAIL: commit {args.commit} has no design.json")
        return 1
    files = [f for f in json.loads(design)["files"] if f.startswith("rtl/")]
    if not files:
        print(f"REFERENCE FAIL: design.json of {args.commit} lists no RTL file")
        return 1

    sources = {}
    for path in files:
        text = git_show(args.commit, path)
        if text is None:
            print(f"REFERENCE FAIL: {path} is listed in design.json of {args.commit} but missing there")
            return 1
        sources[path] = text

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

    os.makedirs(args.out, exist_ok=True)
    written = []
    for path in files:
        text = pattern.sub(lambda match: renamed(match.group(1)), sources[path])
        target = os.path.join(os.path.abspath(args.out), renamed(os.path.splitext(os.path.basename(path))[0]) + ".sv")
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"REFERENCE PASS: {len(written)} files of {args.commit}, {len(names)} names renamed to dcu_{args.suffix}*, "
          f"listed in {os.path.join(args.out, 'files.f')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
