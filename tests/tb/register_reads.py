import os


def read_register_reads(path):
    """The R lines of a run's reads.txt: (count, address) -> word."""
    reads = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == 'R':
                    reads[(int(fields[1]), int(fields[2], 16))] = int(fields[3], 16)
    return reads


def check_register_reads(reads, expected, failures, report):
    """The register reads a case states, as (count, address, value, mask), each against its read."""
    for count, address, value, mask in expected:
        got = reads.get((count, int(address, 16)))
        if got is None:
            failures.append(f'register {address} was not read at count {count}')
        elif got & int(mask, 16) != int(value, 16):
            failures.append(f'register {address} at count {count} read {got:08x}, expected {value} under mask {mask}')
        else:
            report.append(f'register {address} at count {count} reads {got:08x} as expected')
