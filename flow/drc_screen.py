#!/usr/bin/env python3
"""Find which windows the sign-off DRC sample draws for each seed, without running the deck.

Each seed's DRC check is started alone into a folder of its own and stopped
as soon as the deck starts on the first window, once every clipped window
GDS has been written. The windows are then located as in
picture_drc_windows.py, written to LEVEL_sSEED.windows, and the stopped
start's folder is removed. A stopped start is not a draw: the seeds chosen here
are run through in full by 'make drc-draws'. With --choose, the seeds are
picked greedily so that together with the finished draws they reach every
window.
"""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from picture_drc_windows import grid, locate, read_draw, window_of

TIMEOUT = 900          # seconds to wait for the clipped windows of one seed


def start(signoff, config, seed, folder, threads):
    folder.parent.mkdir(parents=True, exist_ok=True)
    log = open(folder.parent / f"{folder.name}.log", "w")
    return subprocess.Popen([signoff, "run", config, "--only", "drc", "--seed", str(seed), "--out", str(folder),
                             "-j", str(threads)], stdout=log, stderr=subprocess.STDOUT, start_new_session=True)


def clipped(folder):
    """True once the deck has started on a window, so that every window GDS exists."""
    drc = folder / "drc"
    return drc.is_dir() and any(drc.glob("window*.log"))


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGTERM)
    except ProcessLookupError:
        pass
    process.wait()


def windows_of(folder):
    files = sorted((folder / "drc").glob("window*.gds"))
    if not files:
        raise SystemExit(f"{folder}: no window GDS")
    indices = set()
    die = None
    for gds in files:
        width, height, box = window_of(gds)
        if die is None:
            die = (width, height)
            columns, rows, pitch_x, pitch_y = grid(width, height)
        elif (width, height) != die:
            raise SystemExit(f"{gds}: die {width} x {height} um differs from {die}")
        indices.add(locate(gds, columns, pitch_x, pitch_y, rows, box))
    if len(indices) != len(files):
        raise SystemExit(f"{folder}: {len(files)} window files map to {len(indices)} windows")
    return indices, columns * rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder for the stopped starts")
    parser.add_argument("--parallel", type=int, default=4, help="starts at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each start")
    parser.add_argument("--done", nargs="*", type=Path, default=[], help="folders of finished draws")
    parser.add_argument("--choose", action="store_true", help="pick seeds that reach every window")
    args = parser.parse_args()

    level = Path(args.config).stem
    pending = [seed for seed in args.seeds if not (args.out / f"{level}_s{seed}.windows").exists()]
    running = {}
    while pending or running:
        while pending and len(running) < args.parallel:
            seed = pending.pop(0)
            folder = args.out / f"{level}_s{seed}"
            running[seed] = (start(args.signoff, args.config, seed, folder, args.threads), folder, time.time())
        time.sleep(5)
        for seed, (process, folder, began) in list(running.items()):
            finished = process.poll() is not None
            if clipped(folder) or finished:
                if not finished:
                    time.sleep(2)
                stop(process)
                del running[seed]
                if not clipped(folder):
                    raise SystemExit(f"seed {seed}: the check ended before the deck started, see {folder}.log")
                indices, total = windows_of(folder)
                (args.out / f"{level}_s{seed}.windows").write_text(" ".join(map(str, sorted(indices))) + "\n")
                shutil.rmtree(folder)          # the clipped windows take 1.7 GB a seed on the top
                print(f"seed {seed}: {len(indices)} windows", flush=True)
            elif time.time() - began > TIMEOUT:
                stop(process)
                raise SystemExit(f"seed {seed}: no window clipped within {TIMEOUT} s")

    # COVER
    covered = set()
    total = None
    for folder in args.done:
        read_draw(folder)
        indices, total = windows_of(folder)
        covered |= indices
    screened = {}
    for seed in args.seeds:
        text = (args.out / f"{level}_s{seed}.windows").read_text().split()
        screened[seed] = {int(index) for index in text}
    if total is None:
        raise SystemExit("no finished draw given, so the number of windows is unknown")
    print(f"finished draws cover {len(covered)} of {total} windows")
    if not args.choose:
        return 0
    chosen = []
    while len(covered) < total:
        seed = max(screened, key=lambda s: (len(screened[s] - covered), -s))
        gain = screened[seed] - covered
        if not gain:
            break
        chosen.append(seed)
        covered |= gain
        print(f"choose seed {seed}: {len(gain)} new, {len(covered)} of {total}")
    missing = sorted(set(range(total)) - covered)
    print(f"chosen seeds: {' '.join(map(str, chosen))}")
    print(f"still never drawn: {' '.join(map(str, missing)) if missing else 'none'}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
