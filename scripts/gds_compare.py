#!/usr/bin/env python3
"""Usage: gds_compare.py A.gds B.gds"""
import struct
import sys

# BGNLIB and BGNSTR hold the dates of writing
DATED = (0x0102, 0x0502)


def records(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    index = 0
    while index + 4 <= len(data):
        length, kind = struct.unpack('>HH', data[index:index + 4])
        if length < 4:
            break
        yield kind, data[index + 4:index + length]
        index += length


def main():
    first, second = sys.argv[1:3]
    count = dated = other = 0
    left = records(first)
    right = records(second)
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None and b is None:
            break
        count += 1
        if a is None or b is None or a[0] != b[0]:
            print(f'gds compare: FAIL, the record streams part at record {count}')
            sys.exit(1)
        if a[1] != b[1]:
            if a[0] in DATED:
                dated += 1
            else:
                other += 1
    print(f'gds compare: {count} records, {dated} date records differ, {other} other records differ')
    if other or count == 0:
        print('gds compare: FAIL')
        sys.exit(1)
    print('gds compare: PASS, equal but for dates')


if __name__ == '__main__':
    main()
