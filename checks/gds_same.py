#!/usr/bin/env python3
import argparse
import struct
import sys

# BGNLIB and BGNSTR carry twelve 2-byte date fields
DATED = {0x0102, 0x0502}


def records(path, keep_dates=False):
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
        if kind in DATED and not keep_dates:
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
    parser.add_argument("--bytes", action="store_true",
                        help="compare the date fields too, and the files byte for byte")
    arguments = parser.parse_args()
    try:
        count = 0
        pairs = zip_strict(records(arguments.first, arguments.bytes), records(arguments.second, arguments.bytes))
        for index, (left, right) in enumerate(pairs):
            if left != right:
                what = "dates" if left[0] == right[0] and left[0] in DATED else "record"
                print(f"GDS DIFFER at record {index} ({what}): kinds {left[0]:#06x} and {right[0]:#06x}")
                return 1
            count += 1
        if arguments.bytes:
            with open(arguments.first, "rb") as first, open(arguments.second, "rb") as second:
                if first.read() != second.read():
                    print("GDS DIFFER after the end record")
                    return 1
    except ValueError as error:
        print(f"GDS ERROR {error}")
        return 1
    if arguments.bytes:
        print(f"GDS BYTES SAME {count} records, dates included")
    else:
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
