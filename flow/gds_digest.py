#!/usr/bin/env python3
import hashlib
import sys

# The stream writes the time of day into every BGNLIB and BGNSTR record, so these are zeroed to
# make two streams of one layout compare equal.
TIMED_RECORDS = (0x01, 0x05)


def digest(path):
    data = bytearray(open(path, "rb").read())
    index = 0
    while index < len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4:
            sys.exit(f"{path}: bad record at byte {index}")
        if data[index + 2] in TIMED_RECORDS:
            data[index + 4:index + length] = bytes(length - 4)
        index += length
    return hashlib.sha256(data).hexdigest()


for path in sys.argv[1:]:
    print(digest(path), path)
