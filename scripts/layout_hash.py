#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records that carry the time of writing: the library's and each structure's
TIMESTAMPED = {0x01, 0x05}
END_LIBRARY = 0x04


def gds_digest(path):
    # the stream writer stamps every library and structure with the time it ran, so the digest
    # zeroes those dates and keeps every other byte
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} runs past the end")
        if record in TIMESTAMPED:
            digest.update(data[position:position + 4])
            digest.update(bytes(length - 4))
        else:
            digest.update(data[position:position + length])
        position += length
        if record == END_LIBRARY:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library record")
    return digest.hexdigest()


def file_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="hashes of a layout's DEF and GDS, or their check against a record")
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--record", help="file of recorded hashes to compare with")
    parser.add_argument("--write", help="file to write the hashes to")
    args = parser.parse_args()

    try:
        found = {"def_sha256": file_digest(args.layout_def)}
        if args.gds:
            found["gds_sha256_without_dates"] = gds_digest(args.gds)
    except (OSError, ValueError) as error:
        print(f"layout_hash: {error}", file=sys.stderr)
        return 2

    lines = [f"{key} {value}" for key, value in found.items()]
    print("\n".join(lines))
    if args.write:
        Path(args.write).write_text("\n".join(lines) + "\n")
    if not args.record:
        return 0

    recorded = {}
    for line in Path(args.record).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, value = line.split()
            recorded[key] = value
    failures = 0
    for key, value in found.items():
        if key not in recorded:
            print(f"FAIL {key}: not in {args.record}")
            failures += 1
        elif recorded[key] != value:
            print(f"FAIL {key}: {value} differs from the recorded {recorded[key]}")
            failures += 1
        else:
            print(f"pass {key}: equals the record")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
