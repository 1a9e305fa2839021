#!/usr/bin/env python3

import argparse
import os
import shutil
import subprocess
import sys


def fail(message):
    print(f"FAIL release inputs: {message}")
    sys.exit(1)


def git(*args, check=True):
    environment = dict(os.environ, GIT_LITERAL_PATHSPECS="1")
    try:
        result = subprocess.run(["git", *args], capture_output=True, text=True, env=environment, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"git {args[0]} did not run: {error}")
    if check and result.returncode != 0:
        fail(f"git {' '.join(args[:3])} failed: {result.stderr.strip() or result.returncode}")
    return result


def has_commit(commit):
    return git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}", check=False).returncode == 0


# RELEASE COMMIT
# A shallow clone, as CI may make, lacks the release commit. It is fetched
# alone from each remote, and then with the whole history, before the check
# gives up.
def find_release(commit):
    if has_commit(commit):
        return
    shallow = git("rev-parse", "--is-shallow-repository").stdout.strip() == "true"
    remotes = git("remote").stdout.split()
    if shallow:
        for remote in remotes:
            print(f"release commit {commit[:7]} is not in this shallow clone, fetching it from {remote}")
            git("fetch", "--quiet", "--no-tags", "--depth=1", remote, commit, check=False)
            if has_commit(commit):
                return
            git("fetch", "--quiet", "--no-tags", "--unshallow", remote, check=False)
            if has_commit(commit):
                return
    where = "a shallow clone" if shallow else "this clone"
    hint = " with no remote to fetch from" if not remotes else ""
    fail(f"commit {commit} is not in {where}{hint}; fetch the history (git fetch --unshallow) and run again")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True, help="full hash of the release commit")
    parser.add_argument("paths", nargs="+", help="files and folders that the release builds from")
    args = parser.parse_args()
    paths = sorted(set(args.paths))

    if shutil.which("git") is None:
        fail("git is not installed")
    top = git("rev-parse", "--show-toplevel").stdout.strip()
    if os.path.realpath(top) != os.path.realpath(os.getcwd()):
        fail(f"run from the repository's top folder {top}, not {os.getcwd()}")
    git("rev-parse", "--verify", "HEAD^{commit}")
    find_release(args.commit)
    short = args.commit[:7]

    # LISTED PATHS
    # Every path must name a file or folder, at the release or now, so that a
    # mistyped list can't pass by matching nothing.
    released = git("ls-tree", "-r", "--name-only", args.commit, "--", *paths).stdout.split("\n")
    released = [name for name in released if name]
    current = git("ls-files", "--cached", "--others", "--exclude-standard", "--", *paths).stdout.split("\n")
    present = set(released) | {name for name in current if name}
    empty = [path for path in paths if not any(name == path or name.startswith(path + "/") for name in present)]
    for path in empty:
        print(f"no file: {path}")
    if empty:
        fail(f"{len(empty)} listed paths name no file at {short} or in the checkout")

    # COMMITTED AND UNCOMMITTED CHANGES
    changed = []
    committed = git("diff", "--no-renames", "--name-status", args.commit, "HEAD", "--", *paths).stdout
    for line in committed.splitlines():
        status, name = line.split("\t", 1)
        changed.append(f"committed   {status:2} {name}")
    uncommitted = git("status", "--porcelain=v1", "--untracked-files=all", "--no-renames", "--", *paths).stdout
    for line in uncommitted.splitlines():
        changed.append(f"uncommitted {line[:2].strip():2} {line[3:]}")
    for line in changed:
        print(line)

    if changed:
        count = f"{len(changed)} change" + ("s" if len(changed) > 1 else "")
        fail(f"{count} to the {len(paths)} input paths ({len(released)} files) since {short}")
    print(f"PASS release inputs: {len(paths)} input paths ({len(released)} files) unchanged since {short}, "
          f"none changed in the checkout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
