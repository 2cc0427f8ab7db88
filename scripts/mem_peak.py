#!/usr/bin/env python3
"""Run a command and record the peak of its process tree's resident memory.

The sum of every descendant's RSS is sampled every few seconds, since a
sign-off run holds several tools at once. Shared pages count once for each
process, so the figure errs high. The command's exit status is passed on.

    scripts/mem_peak.py --out build/r14/mem_signoff.txt -- signoff run ...
"""

import argparse
import os
import subprocess
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def tree_rss_kb(root):
    parents = children_map()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        stack.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as status:
                for line in status:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file for the peak and time line")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("FAIL mem-peak: no command given")

    start = time.time()
    try:
        process = subprocess.Popen(command)
    except OSError as error:
        sys.exit(f"FAIL mem-peak: {error}")
    peak = 0
    peak_at = 0.0
    samples = 0
    while process.poll() is None:
        rss = tree_rss_kb(process.pid)
        samples += 1
        if rss > peak:
            peak = rss
            peak_at = time.time() - start
        time.sleep(args.interval)
    elapsed = time.time() - start
    line = (f"peak {peak / 1048576:.1f} GB at {peak_at:.0f} s, {elapsed:.0f} s in all, "
            f"{samples} samples, exit {process.returncode}: {' '.join(command)}")
    with open(args.out, "w") as out:
        out.write(line + "\n")
    print(f"mem-peak: {line}", file=sys.stderr)
    if samples == 0:
        sys.exit("FAIL mem-peak: the command ended before its first sample")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
