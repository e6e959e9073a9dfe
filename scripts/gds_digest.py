"""SHA-256 of a GDSII stream with the dates in its BGNLIB and BGNSTR records cleared."""

import hashlib
import struct
import sys

DATED_RECORDS = {0x01, 0x05}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise SystemExit(f"{path}: stream ends inside a record header")
            length, record = struct.unpack(">HB", header[:3])
            if length < 4:
                raise SystemExit(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"{path}: stream ends inside a record")
            if record in DATED_RECORDS:
                body = bytes(len(body))
            sha.update(header)
            sha.update(body)
            if record == 0x04:
                break
    return sha.hexdigest()


if __name__ == "__main__":
    print(digest(sys.argv[1]))
