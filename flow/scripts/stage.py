#!/usr/bin/env python3
"""Run one flow stage when the hash of its inputs differs from its stamp."""
import argparse
import hashlib
import os
import pty
import subprocess
import sys
import time
import tty


def digest_file(path, sha):
    sha.update(path.encode())
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="level build folder")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--after", default="", help="stage whose stamp is an input")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="NAME=VALUE settings that are inputs too")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stamp = os.path.join(args.dir, args.stage + ".stamp")
    log = os.path.join(args.dir, "logs", args.stage + ".log")
    os.makedirs(os.path.dirname(log), exist_ok=True)

    sha = hashlib.sha256()
    sha.update(" ".join(command).encode())
    for setting in sorted(args.env):
        sha.update(setting.encode())
    if args.after:
        previous = os.path.join(args.dir, args.after + ".stamp")
        if not os.path.exists(previous):
            sys.exit(f"stage {args.stage}: {args.after} has not been built")
        digest_file(previous, sha)
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage {args.stage}: input {path} is missing")
        digest_file(path, sha)
    key = sha.hexdigest()

    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(stamp) and open(stamp).read().strip() == key:
        print(f"{args.stage}: up to date")
        return

    # A failed or interrupted run must not leave a stamp behind.
    if os.path.exists(stamp):
        os.remove(stamp)
    environment = dict(os.environ)
    environment.update(setting.split("=", 1) for setting in args.env)
    print(f"{args.stage}: running, log in {log}", flush=True)
    start = time.time()
    # The tool writes to a pseudo-terminal, so that its output is line
    # buffered and the log shows a long stage's progress as it runs.
    master, slave = pty.openpty()
    tty.setraw(slave)
    with open(log, "wb", buffering=0) as handle:
        process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=slave, stderr=slave,
                                   env=environment)
        os.close(slave)
        while True:
            try:
                block = os.read(master, 65536)
            except OSError:
                break
            if not block:
                break
            handle.write(block.replace(b"\r", b""))
        os.close(master)
        result = process.wait()
    minutes = (time.time() - start) / 60
    if result != 0:
        subprocess.run(["tail", "-n", "30", log])
        sys.exit(f"{args.stage}: failed after {minutes:.1f} min (exit {result}), see {log}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{args.stage}: finished without {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.stage}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
