import struct
import sys

if len(sys.argv) != 3:
    sys.exit("usage: clear_gds_dates.py GDS OUT")

# The library's and each structure's first record carry the time the file was written, the
# only bytes in which two writes of the same layout differ. They are set to zero, as KLayout
# writes them when told to leave out timestamps.
source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATED_LENGTH = 28

# RECORDS
position = 0
cleared = 0
ended = False
while position + 4 <= len(data):
    length, kind = struct.unpack_from(">HH", data, position)
    if length < 4 or position + length > len(data):
        sys.exit(f"FAIL {source}: record of {length} bytes at byte {position}")
    if kind in (BGNLIB, BGNSTR):
        if length != DATED_LENGTH:
            sys.exit(f"FAIL {source}: dated record of {length} bytes at byte {position}")
        data[position + 4:position + DATED_LENGTH] = bytes(DATED_LENGTH - 4)
        cleared += 1
    position += length
    if kind == ENDLIB:
        ended = True
        break

if not ended:
    sys.exit(f"FAIL {source}: no ENDLIB record")

open(target, "wb").write(data)
print(f"{target}: dates of {cleared} records cleared")
