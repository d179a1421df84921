#!/usr/bin/env python3
import argparse
import json
import os
import sys

from register_reads import check_register_reads, read_register_reads

# Register reads that a case states, each against the word the host read at
# that count.


def main(argv=None):
    parser = argparse.ArgumentParser(description='Register reads against the values a case states.')
    parser.add_argument('run_dir')
    parser.add_argument('--expect', default='{}', help="the case's registers section, as JSON")
    args = parser.parse_args(argv)
    expect = json.loads(args.expect)
    reads = read_register_reads(os.path.join(args.run_dir, 'reads.txt'))
    failures, lines = [], []
    wanted = expect.get('reads', [])
    if not wanted:
        failures.append('the case states no register reads')
    check_register_reads(reads, wanted, failures, lines)
    if failures:
        print('registers: FAILED: ' + '\n'.join(failures + lines))
        return 1
    for line in lines:
        print(f'  {line}')
    print(f'registers: {len(lines)} register reads as stated')
    return 0


if __name__ == '__main__':
    sys.exit(main())
