"""Pairs of files that must be equal: byte for byte, or for GDS record by
record with the dates of the library and its cells left out."""

import struct
import sys

DATED = {0x0102, 0x0502}


def records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            sys.exit(f"{path}: broken record at byte {offset}")
        body = data[offset + 4:offset + length]
        yield kind, b"" if kind in DATED else body
        offset += length


def same(first, second):
    if first.endswith(".gds"):
        return list(records(first)) == list(records(second))
    return open(first, "rb").read() == open(second, "rb").read()


def main():
    paths = sys.argv[1:]
    if not paths or len(paths) % 2:
        sys.exit("same_files: give pairs of files")
    failed = 0
    for first, second in zip(paths[::2], paths[1::2]):
        if same(first, second):
            print(f"same     {second}")
        else:
            print(f"DIFFERS  {second} from {first}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
