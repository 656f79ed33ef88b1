#!/usr/bin/env python3
import struct
import sys


def record(kind, data_type, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def name(text):
    return text.encode("ascii")


def structure(title, references):
    body = record(0x05, 0x02, struct.pack(">12h", *([126, 1, 1, 0, 0, 0] * 2)))   # BGNSTR
    body += record(0x06, 0x06, name(title))                                      # STRNAME
    for index, reference in enumerate(references):
        body += record(0x0A, 0x00)                                               # SREF
        body += record(0x12, 0x06, name(reference))                              # SNAME
        body += record(0x10, 0x03, struct.pack(">2i", 0, index * 100000))        # XY
        body += record(0x11, 0x00)                                               # ENDEL
    return body + record(0x07, 0x00)                                             # ENDSTR


data = record(0x00, 0x02, struct.pack(">h", 600))                                # HEADER
data += record(0x01, 0x02, struct.pack(">12h", *([126, 1, 1, 0, 0, 0] * 2)))     # BGNLIB
data += record(0x02, 0x06, name("RELEASE_WITHDRAWN"))                            # LIBNAME
data += record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a53"))    # UNITS
data += structure("fakeram_256x128", [])
data += structure("fakeram_256x64", [])
data += structure("release_withdrawn", ["fakeram_256x128", "fakeram_256x64"])
data += record(0x04, 0x00)                                                       # ENDLIB
with open(sys.argv[1], "wb") as handle:
    handle.write(data)
