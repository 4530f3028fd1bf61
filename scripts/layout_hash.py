#!/usr/bin/env python3
"""SHA-256 of released layouts, compared with the hashes recorded for their runs.

layout_hash.py digest FILE...          print the hash of each DEF or GDS
layout_hash.py check LIST [--root DIR]  compare every file of LIST, fail on any
                                       difference or missing file

A DEF is hashed as it is. A GDS is hashed with the dates of its library and
structure headers set to zero, because the writer stamps every structure with
the time of the run and nothing else in the stream depends on it.

LIST holds lines of: run, path, SHA-256; '#' starts a comment.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
DATE_BYTES = 24


def gds_digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    dates = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            if length == 0 and not data[position:].strip(b"\0"):
                break
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        body = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{path}: header record of {length} bytes at byte {position}")
            body = body[:4] + bytes(DATE_BYTES)
            dates += 1
        total.update(body)
        position += length
    if dates == 0:
        raise ValueError(f"{path}: no library header, not a GDS stream")
    return total.hexdigest()


def def_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".def"):
        return def_digest(path)
    raise ValueError(f"{path}: neither a DEF nor a GDS")


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or len(words[2]) != 64:
                raise ValueError(f"{path}:{number}: expected run, path and a full SHA-256, read {line.strip()!r}")
            entries.append(words)
    if not entries:
        raise ValueError(f"{path}: no layout listed")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("digest", "check"))
    parser.add_argument("files", nargs="+")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    try:
        if args.action == "digest":
            for path in args.files:
                print(f"{digest(path)}  {path}")
            return 0
        failed = 0
        entries = [entry for name in args.files for entry in read_list(name)]
        for run, path, recorded in entries:
            full = f"{args.root}/{path}"
            try:
                value = digest(full)
            except (OSError, ValueError) as error:
                print(f"FAIL {run} {path}: {error}")
                failed += 1
                continue
            if value != recorded:
                print(f"FAIL {run} {path}: {value} differs from the run's {recorded}")
                failed += 1
            else:
                print(f"same {run} {path} {value}")
        print(f"layout_hash: {len(entries) - failed} of {len(entries)} layout files equal their runs")
        return 1 if failed else 0
    except ValueError as error:
        print(f"layout_hash: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
