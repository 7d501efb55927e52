#!/usr/bin/env python3
import argparse
import struct
import sys

# BGNLIB and BGNSTR carry twelve 2-byte date fields
DATED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} runs past the end")
        body = data[offset + 4:offset + length]
        if kind in DATED:
            body = bytes(len(body))
        yield kind, body
        offset += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    try:
        count = 0
        for index, (left, right) in enumerate(zip_strict(records(arguments.first), records(arguments.second))):
            if left != right:
                print(f"GDS DIFFER at record {index}: kinds {left[0]:#06x} and {right[0]:#06x}")
                return 1
            count += 1
    except ValueError as error:
        print(f"GDS ERROR {error}")
        return 1
    print(f"GDS SAME {count} records, dates left out")
    return 0


def zip_strict(first, second):
    sentinel = object()
    while True:
        left = next(first, sentinel)
        right = next(second, sentinel)
        if left is sentinel and right is sentinel:
            return
        if left is sentinel or right is sentinel:
            raise ValueError("one stream has more records than the other")
        yield left, right


if __name__ == "__main__":
    sys.exit(main())
