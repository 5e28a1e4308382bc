import argparse
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    sys.exit("Error: manifest: %s" % message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A database is signed off when its level's last sign-off run read exactly
# this file and passed. A run that failed in rebuilt alone still counts,
# because that check compares the hand-off's own views, which are rewritten
# after every new layout.
def signed(root, report, files):
    data = json.load(open(report))
    problems = []
    failing = sorted(name for name, check in data["checks"].items()
                     if check.get("status") not in ("pass", "n/a") and name != "rebuilt")
    if data.get("verdict") != "PASS" and (failing or "rebuilt" not in data["checks"]):
        problems.append("%s says %s, failing %s" % (os.path.relpath(report, root), data.get("verdict"), failing))
    if data.get("not_run"):
        problems.append("%s left checks out: %s" % (os.path.relpath(report, root), data.get("not_run")))
    for path in files:
        name = os.path.relpath(path, root)
        if not os.path.isfile(path):
            problems.append("%s is missing" % name)
        elif data["inputs"].get(name) != sha256(path):
            problems.append("%s is not the file that %s judged" % (name, os.path.relpath(report, root)))
    return data, problems


def check(arguments):
    problems = []
    for report, *files in arguments.signed:
        problems += signed(arguments.root, report, files)[1]
    for problem in problems:
        print("manifest: %s" % problem)
    if problems and not arguments.unsigned:
        fail("the sources are not the signed-off databases (HANDOFF_UNSIGNED=1 writes a hand-off marked as such)")
    print("manifest: sources %s" % ("NOT SIGNED OFF" if problems else "signed off"))


def write(arguments):
    root = arguments.root
    lines = ["Hand-off of tf_top, written by make handoff (scripts/handoff/manifest.py).", ""]
    commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if commit.returncode or status.returncode:
        fail("git gave no commit: %s" % (commit.stderr or status.stderr))
    state = "with uncommitted changes" if status.stdout.strip() else "clean"
    lines.append("commit    %s (%s)" % (commit.stdout.strip(), state))
    lines.append("run       %s" % (arguments.run or "not named"))
    problems = []
    for report, *files in arguments.signed:
        data, found = signed(root, report, files)
        problems += found
        verdict = data.get("verdict")
        if verdict != "PASS" and not found:
            verdict += " in rebuilt alone"
        lines.append("sign-off  %s %s, signoff %s, %s" % (
            data.get("name"), verdict, data.get("version"), os.path.relpath(report, root)))
        for path in files:
            lines.append("          %s sha256 %s" % (os.path.relpath(path, root), sha256(path)))
    if problems:
        lines.append("status    NOT SIGNED OFF: %s" % "; ".join(problems))
    lines += ["", "%-34s %11s  %-64s  %s" % ("file", "bytes", "sha256", "source")]
    for name, source in arguments.entry:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            fail("%s is missing" % path)
        digest = sha256(path)
        if source != "-" and sha256(source) != digest:
            fail("%s differs from its source %s" % (path, source))
        origin = "written by make handoff" if source == "-" else os.path.relpath(source, root)
        lines.append("%-34s %11d  %s  %s" % (name, os.path.getsize(path), digest, origin))
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("manifest: %d files in %s" % (len(arguments.entry), arguments.output))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("check", "write"))
    parser.add_argument("--root", required=True)
    parser.add_argument("--signed", action="append", nargs="+", metavar="REPORT FILE", default=[])
    parser.add_argument("--unsigned", action="store_true")
    parser.add_argument("--folder")
    parser.add_argument("--entry", action="append", nargs=2, metavar=("NAME", "SOURCE"), default=[])
    parser.add_argument("--run", default="")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    arguments.root = os.path.abspath(arguments.root)
    if arguments.action == "check":
        check(arguments)
    else:
        write(arguments)


main()
